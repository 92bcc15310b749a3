# ==============================================================================
# forth_corr_shift.sdc : top level constraints, scan shift mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
# With test_mode high the test clock muxes drive the core and ring trees from
# jtag_tck, so jtag_tck is the only clock. clk and ring_clk stop at the muxes.
create_clock -name jtag_tck -period 40.0 [get_ports jtag_tck]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Shift: test_mode selects jtag_tck at the test clock muxes and holds the
# synchronized resets released, and scan_en selects the chain input of every
# scan flop.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Drive and load
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set tck [at_mean_arrival jtag_tck]

# ------------------------------------------------------------------------------
# jtag_tck: test access port and scan chains, south edge
# ------------------------------------------------------------------------------
set test_in  [get_ports {jtag_tms jtag_tdi scan_in[*]}]
set test_out [get_ports {jtag_tdo scan_out[*]}]
set_input_delay  {*}$tck -max 10.0 $test_in
set_input_delay  {*}$tck -min  0.0 $test_in
set_output_delay {*}$tck -max 10.0 $test_out
set_output_delay {*}$tck -min  0.0 $test_out

# ------------------------------------------------------------------------------
# jtag_tck: functional ports under the tester
# ------------------------------------------------------------------------------
set tester_in  [get_ports {smp_valid smp_data[*] code_valid code_addr[*] code_data[*] \
                           dump_ready ring_in_valid ring_in_data[*]}]
set tester_out [get_ports {code_ready dump_valid dump_last dump_data[*] \
                           ring_out_valid ring_out_data[*]}]
set_input_delay  {*}$tck -max 10.0 $tester_in
set_input_delay  {*}$tck -min  0.0 $tester_in
set_output_delay {*}$tck -max 10.0 $tester_out
set_output_delay {*}$tck -min  0.0 $tester_out

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------
# rst_n, ring_rst_n and jtag_trst_n still reach the first stage of their
# synchronizers, asynchronously, although test_mode holds the synchronized
# resets released. Only that wire is bounded, with no removal check.
set_max_delay 8.5 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n jtag_trst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n jtag_trst_n}]

# The partitions' timing views check their reset pins against their clock
# pins, which carry jtag_tck in this mode, so the reset ports carry a zero
# input delay on it. The maximum delay above still sets the bound.
set_input_delay 0.0 -clock jtag_tck [get_ports {rst_n ring_rst_n}]
