# ==============================================================================
# corr_part_mbist.sdc : partition constraints, memory BIST mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name clk      -period  8.5 [get_ports clk]
create_clock -name ring_clk -period 20.0 [get_ports ring_clk]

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
# The BIST engines march the SRAMs on clk at the functional period. The top
# holds test_mode and scan_en low, as in functional operation, so the reset
# synchronizers work and every scan flop takes its functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The chain inputs are tied low at the top outside the test modes.
set_case_analysis 0 [get_ports {scan_in[*]}]

# ------------------------------------------------------------------------------
# Drive and load
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# ------------------------------------------------------------------------------
# clk: sample broadcast
# ------------------------------------------------------------------------------
set broadcast [get_ports {smp_valid smp_start smp_data[*] smp_block[*]}]
set_input_delay {*}$core -max 5.0 $broadcast
set_input_delay {*}$core -min 0.0 $broadcast

# ------------------------------------------------------------------------------
# clk: code load
# ------------------------------------------------------------------------------
set code_load [get_ports {code_valid code_addr[*] code_data[*]}]
set_input_delay {*}$core -max 5.0 $code_load
set_input_delay {*}$core -min 0.0 $code_load

# ------------------------------------------------------------------------------
# clk: NCO update
# ------------------------------------------------------------------------------
set nco_update [get_ports {nco_valid nco_channel[*] nco_carrier_rate[*] nco_code_rate[*] nco_correction[*]}]
set_input_delay  {*}$core -max 5.0 $nco_update
set_input_delay  {*}$core -min 0.0 $nco_update
set_output_delay {*}$core -max 5.0 [get_ports nco_done]
set_output_delay {*}$core -min 0.0 [get_ports nco_done]

# ------------------------------------------------------------------------------
# clk: epoch dump
# ------------------------------------------------------------------------------
set dump [get_ports {dump_valid dump_channel[*] dump_index[*] dump_data[*] dump_initial}]
set_output_delay {*}$core -max 5.0 $dump
set_output_delay {*}$core -min 0.0 $dump

# ------------------------------------------------------------------------------
# clk: memory BIST
# ------------------------------------------------------------------------------
set_input_delay  {*}$core -max 5.0 [get_ports bist_start]
set_input_delay  {*}$core -min 0.0 [get_ports bist_start]
set_output_delay {*}$core -max 5.0 [get_ports {bist_done bist_fail}]
set_output_delay {*}$core -min 0.0 [get_ports {bist_done bist_fail}]

# ------------------------------------------------------------------------------
# ring_clk: register ring
# ------------------------------------------------------------------------------
set ring_in  [get_ports {ring_in_valid ring_in_data[*]}]
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay  {*}$ring -max 11.0 $ring_in
set_input_delay  {*}$ring -min  0.0 $ring_in
set_output_delay {*}$ring -max 11.0 $ring_out
set_output_delay {*}$ring -min  0.0 $ring_out

# ------------------------------------------------------------------------------
# Scan outputs
# ------------------------------------------------------------------------------
# A chain ends on whichever register the stitching put last, in either clock
# domain, and its value matters only in shift. The output is bounded to one
# core period of data-path delay instead of a budget against one clock.
set_max_delay 8.5 -ignore_clock_latency -to [get_ports {scan_out[*]}]

# ------------------------------------------------------------------------------
# Resets and straps
# ------------------------------------------------------------------------------
# rst_n and ring_rst_n are asserted asynchronously and released through a
# reset synchronizer in their own domain. Only the wire to the synchronizers is
# bounded, to one core period, with no removal check.
set_max_delay 8.5 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# part_id is tied at the top and never changes, so its paths are bounded
# without a clock.
set_max_delay 8.5 -ignore_clock_latency -from [get_ports {part_id[*]}]
set_false_path -hold -from [get_ports {part_id[*]}]

# ------------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ------------------------------------------------------------------------------
# The ring node passes requests into clk by a four-phase handshake. The request
# level crosses a two-register synchronizer and the request words are held
# until it is acknowledged, so the data path is bounded to one core period,
# with no phase relation and no hold check.
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Responses return the same way: the acknowledge level is synchronized into
# ring_clk and the response words stay held until the ring node has sent them.
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
