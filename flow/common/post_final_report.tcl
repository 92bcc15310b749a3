# ==============================================================================
# post_final_report.tcl : routed figures and the verdict on the views
# ==============================================================================

source [file join [file dirname [info script]] stage_report.tcl]

set figures [report_stage 6_final]

# router markers of the last detailed routing pass
set markers 0
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
if { ![file exists $drc_report] } {
  utl::error FLW 972 "No detailed routing report in $drc_report, so the routed result cannot be judged."
}
set stream [open $drc_report]
foreach line [split [read $stream] "\n"] {
  if { [string match "violation type:*" [string trim $line]] } { incr markers }
}
close $stream
set antennas [check_antennas]

# The partition's views are taken from the routed database only when it is
# clean and meets setup and hold at every corner. Otherwise the placed views
# stay in use.
set faults {}
if { $markers > 0 } { lappend faults "$markers routing markers" }
if { $antennas > 0 } { lappend faults "$antennas nets break the antenna rules" }
foreach corner $::env(CORNERS) {
  foreach check {setup hold} {
    set slack [dict get $figures ${check}_wns_ns.$corner]
    if { $slack < 0.0 } { lappend faults "$check WNS $slack ns at $corner" }
  }
}

set verdict [open $::env(REPORTS_DIR)/6_final_verdict.txt w]
puts $verdict [format "%-20s %s" routing_markers $markers]
puts $verdict [format "%-20s %s" antenna_nets $antennas]
if { [llength $faults] == 0 } {
  puts $verdict "good"
  puts "Routed verdict: good, the views may be written from the routed database."
} else {
  puts $verdict "not good"
  foreach fault $faults {
    puts $verdict $fault
    puts "Routed verdict: $fault"
  }
}
close $verdict
