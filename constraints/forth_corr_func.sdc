# ==============================================================================
# forth_corr_func.sdc : top level constraints, functional mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name clk      -period  8.5 [get_ports clk]
create_clock -name ring_clk -period 20.0 [get_ports ring_clk]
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
# Functional operation: test_mode low sets the test clock muxes to clk and
# ring_clk and lets the reset synchronizers work. scan_en low makes every
# scan flop take its functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The SoC ties the chain inputs low outside the test modes.
set_case_analysis 0 [get_ports {scan_in[*]}]

# ------------------------------------------------------------------------------
# Drive and load
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]
set tck  [at_mean_arrival jtag_tck]

# ------------------------------------------------------------------------------
# clk: sample input, west edge
# ------------------------------------------------------------------------------
set samples [get_ports {smp_valid smp_data[*]}]
set_input_delay {*}$core -max 3.4 $samples
set_input_delay {*}$core -min 0.0 $samples

# ------------------------------------------------------------------------------
# clk: code load, north edge
# ------------------------------------------------------------------------------
set code_in [get_ports {code_valid code_addr[*] code_data[*]}]
set_input_delay  {*}$core -max 4.3 $code_in
set_input_delay  {*}$core -min 0.0 $code_in
set_output_delay {*}$core -max 4.3 [get_ports code_ready]
set_output_delay {*}$core -min 0.0 [get_ports code_ready]

# ------------------------------------------------------------------------------
# clk: dump output, north edge
# ------------------------------------------------------------------------------
set dump_out [get_ports {dump_valid dump_last dump_data[*]}]
set_input_delay  {*}$core -max 4.3 [get_ports dump_ready]
set_input_delay  {*}$core -min 0.0 [get_ports dump_ready]
set_output_delay {*}$core -max 4.3 $dump_out
set_output_delay {*}$core -min 0.0 $dump_out

# ------------------------------------------------------------------------------
# ring_clk: register ring, east edge
# ------------------------------------------------------------------------------
set ring_in  [get_ports {ring_in_valid ring_in_data[*]}]
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay  {*}$ring -max 9.0 $ring_in
set_input_delay  {*}$ring -min 0.0 $ring_in
set_output_delay {*}$ring -max 9.0 $ring_out
set_output_delay {*}$ring -min 0.0 $ring_out

# ------------------------------------------------------------------------------
# jtag_tck: test access port, south edge
# ------------------------------------------------------------------------------
set_input_delay  {*}$tck -max 10.0 [get_ports {jtag_tms jtag_tdi}]
set_input_delay  {*}$tck -min  0.0 [get_ports {jtag_tms jtag_tdi}]
set_output_delay {*}$tck -max 10.0 [get_ports jtag_tdo]
set_output_delay {*}$tck -min  0.0 [get_ports jtag_tdo]

# ------------------------------------------------------------------------------
# Scan outputs
# ------------------------------------------------------------------------------
# A chain ends on whichever register the stitching put last, in any clock
# domain, and its value matters only in shift. The output is bounded to one
# core period of data-path delay instead of a budget against one clock.
set_max_delay 8.5 -ignore_clock_latency -to [get_ports {scan_out[*]}]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------
# rst_n, ring_rst_n and jtag_trst_n are asserted asynchronously and released
# through a reset synchronizer in their own domain at each level. Only the wire
# to the synchronizers is bounded, to one core period, with no removal check.
set_max_delay 8.5 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n jtag_trst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n jtag_trst_n}]

# The partitions' timing views check their reset pins against the clock of
# each, so the reset ports carry a zero input delay on that clock. The
# maximum delay above still sets the bound.
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_input_delay 0.0 -clock ring_clk [get_ports ring_rst_n]

# ------------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ------------------------------------------------------------------------------
# The ring nodes pass requests into clk by a four-phase handshake. The request
# level crosses a two-register synchronizer and the request words are held
# until it is acknowledged, so the data path is bounded to one core period,
# with no phase relation and no hold check.
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Responses return the same way: the acknowledge level is synchronized into
# ring_clk and the response words stay held until the ring node has sent them.
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# ------------------------------------------------------------------------------
# Crossings between clk and jtag_tck
# ------------------------------------------------------------------------------
# The memory BIST start command leaves the TAP as a level that is synchronized
# into clk, so its path is bounded to one core period, with no hold check.
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks jtag_tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks jtag_tck] -to [get_clocks clk]

# The BIST status bits are synchronized into jtag_tck before the TAP captures
# them, and they change only at the start and the end of a run, so the path is
# bounded to one core period, with no hold check.
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks jtag_tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks jtag_tck]
