# ==============================================================================
# abstract.tcl : routed partition views for one corner
# ==============================================================================

source $::env(ABSTRACT_HOOKS)

foreach file $::env([string toupper $::env(VIEW_CORNER)]_LIB_FILES) {
  read_liberty $file
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(RESULTS_DIR)/6_final.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# The timing model counts the source latency into its arcs.
set_clock_latency -source 0 [all_clocks]
write_timing_model $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$::env(VIEW_CORNER).lib

if { $::env(VIEW_CORNER) eq "typ" } {
  write_block_abstract $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef $::env(ABSTRACT_EDGE)
}
