# ==============================================================================
# synth.tcl : gatesyn script for both levels
# ==============================================================================

proc setting { name { default "" } } {
  if { [info exists ::env($name)] && [string trim $::env($name)] ne "" } {
    return [string trim $::env($name)]
  }
  return $default
}

set top     [setting SYNTH_TOP]
set out     [setting SYNTH_OUT]
file mkdir $out

# libraries
# The slow corner comes first because the first file sets the units, and the
# SRAM and block views come last.
set_thread_count [setting NUM_CORES 1]
read_liberty -dont_use [setting SYNTH_DONT_USE] {*}[setting SYNTH_LIBS]
foreach lef [setting SYNTH_LEFS] {
  read_lef $lef
}

# registers and polarity
# Registers stay one to one with the RTL so that sign-off and equivalence
# checks can pair them, even where two of them always hold equal values.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_tie_cells -per_port

# sources
set options {}
foreach box [setting SYNTH_BLACKBOXES] {
  lappend options -blackbox $box
}
foreach dir [setting SYNTH_INCLUDES] {
  lappend options -include $dir
}
read_rtl -top $top -ignore_assertions {*}$options {*}[setting SYNTH_FILES]

# constraints
# The constraints may source helpers from the sign-off installation.
set sdc_options {}
foreach dir [setting SYNTH_SDC_DIRS] {
  lappend sdc_options -read_dir $dir
}
read_sdc {*}$sdc_options [setting SYNTH_SDC]

# layout margin
# Paths between registers are built against a late derate this much above
# the constraints' own, because the placed wires, the scan flops and the
# repairs take time that the estimate leaves out.
set_layout_estimate -figures [list derate [setting SYNTH_DERATE 0.05]]

# build
synthesize -effort [setting SYNTH_EFFORT medium] -stages $out/stages

# results
write_netlist $out/$top.v
write_register_record $out/registers.tsv
report_results             > $out/results.rpt
report_cell_usage          > $out/cells.rpt
report_estimate            > $out/estimate.rpt
report_checks -path_count 20 > $out/paths.rpt
report_check_types -violators > $out/limits.rpt
report_memories            > $out/memories.rpt
report_self_check          > $out/self_check.rpt
