# ==============================================================================
# corr_part_shift.sdc : partition constraints, scan shift mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
# The top's test clock mux puts jtag_tck on the clk pin in the test modes,
# and the partition's ring clock mux passes clk to the ring tree, so one clock
# of 40 ns on clk reaches both trees. The ring_clk pin is unused and carries
# no clock.
create_clock -name clk -period 40.0 [get_ports clk]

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
# Shift: test_mode holds the synchronized resets released, and scan_en selects
# the chain input of every scan flop.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Drive and load
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# ------------------------------------------------------------------------------
# clk: scan chains
# ------------------------------------------------------------------------------
set_input_delay  {*}$core -max 20.0 [get_ports {scan_in[*]}]
set_input_delay  {*}$core -min  0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 20.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min  0.0 [get_ports {scan_out[*]}]

# ------------------------------------------------------------------------------
# clk: functional ports from and to the top's registers
# ------------------------------------------------------------------------------
set from_top [get_ports {smp_valid smp_start smp_data[*] smp_block[*] \
                         code_valid code_addr[*] code_data[*] \
                         nco_valid nco_channel[*] nco_carrier_rate[*] nco_code_rate[*] nco_correction[*] \
                         bist_start}]
set to_top   [get_ports {nco_done dump_valid dump_channel[*] dump_index[*] dump_data[*] dump_initial \
                         bist_done bist_fail}]
set_input_delay  {*}$core -max 5.0 $from_top
set_input_delay  {*}$core -min 0.0 $from_top
set_output_delay {*}$core -max 5.0 $to_top
set_output_delay {*}$core -min 0.0 $to_top

# ------------------------------------------------------------------------------
# clk: register ring
# ------------------------------------------------------------------------------
set ring_in  [get_ports {ring_in_valid ring_in_data[*]}]
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay  {*}$core -max 11.0 $ring_in
set_input_delay  {*}$core -min  0.0 $ring_in
set_output_delay {*}$core -max 11.0 $ring_out
set_output_delay {*}$core -min  0.0 $ring_out

# ------------------------------------------------------------------------------
# Resets and straps
# ------------------------------------------------------------------------------
# rst_n and ring_rst_n still reach the first stage of their synchronizers,
# asynchronously, although test_mode holds the synchronized resets released.
# Only the wire to the synchronizers is bounded, with no removal check.
set_max_delay 8.5 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# part_id is tied at the top and never changes, so its paths are bounded
# without a clock.
set_max_delay 8.5 -ignore_clock_latency -from [get_ports {part_id[*]}]
set_false_path -hold -from [get_ports {part_id[*]}]
