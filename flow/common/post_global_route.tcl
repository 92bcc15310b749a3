# ==============================================================================
# post_global_route.tcl : figures and verdict before detailed routing
# ==============================================================================

source [file join [file dirname [info script]] stage_report.tcl]

# ------------------------------------------------------------------------------
# Capacitance after timing repair
# ------------------------------------------------------------------------------
# The flow repairs capacitance on the global routes before it repairs timing,
# and timing repair then removes, resizes and adds buffers without the
# capacitance margin. That left two nets 0.5% and 1.7% over the limit in the
# routed result, and 12.6% and 7.3% over at sign-off. Design repair is
# therefore run again on the final global routes, and the guides rewritten.
global_route -start_incremental
repair_design -cap_margin $::env(CAP_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_cap_repair.rpt
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide

set figures [report_stage 5_1_grt]

# congestion left over the adjusted capacity
# The router stops on overflow of the real tracks by itself. What is left
# over the capacity that the layer adjustments leave is taken from the
# congestion report of its last pass and only recorded.
set excess 0
set gcells 0
foreach name {congestion_post_cap_repair congestion_post_recover_power congestion_post_repair_timing congestion_post_repair_design congestion} {
  set file $::env(REPORTS_DIR)/$name.rpt
  if { ![file exists $file] } { continue }
  set stream [open $file]
  foreach line [split [read $stream] "\n"] {
    if { [regexp {congestion:(\d+)} $line -> tracks] } {
      incr excess $tracks
      incr gcells
    }
  }
  close $stream
  break
}
set summary [open $::env(REPORTS_DIR)/5_1_grt_summary.txt a]
puts $summary [format "%-40s %s" congested_gcells $gcells]
puts $summary [format "%-40s %s" tracks_over_adjusted $excess]
close $summary
puts "Global route: $excess tracks over the adjusted capacity in $gcells congested gcells."

# Detailed routing starts only from a global route whose timing is within
# ROUTE_SETUP_LIMIT and ROUTE_HOLD_LIMIT of closure at every corner.
set faults {}
foreach corner $::env(CORNERS) {
  set setup [dict get $figures setup_wns_ns.$corner]
  set hold  [dict get $figures hold_wns_ns.$corner]
  if { $setup < -$::env(ROUTE_SETUP_LIMIT) } {
    lappend faults "setup WNS $setup ns at $corner is beyond -$::env(ROUTE_SETUP_LIMIT) ns"
  }
  if { $hold < -$::env(ROUTE_HOLD_LIMIT) } {
    lappend faults "hold WNS $hold ns at $corner is beyond -$::env(ROUTE_HOLD_LIMIT) ns"
  }
}

set verdict [open $::env(REPORTS_DIR)/5_1_grt_verdict.txt w]
if { [llength $faults] == 0 } {
  puts $verdict "route"
  puts "Global route verdict: route in detail."
} else {
  puts $verdict "stop"
  foreach fault $faults {
    puts $verdict $fault
    puts "Global route verdict: $fault"
  }
}
close $verdict
