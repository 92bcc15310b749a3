# ==============================================================================
# pre_detail_route.tcl : detailed routing only on a good global route
# ==============================================================================

set verdict_file $::env(REPORTS_DIR)/5_1_grt_verdict.txt
if { ![file exists $verdict_file] } {
  utl::error FLW 970 "No global route verdict in $verdict_file, so detailed routing does not start."
}
set stream [open $verdict_file]
set lines [split [string trim [read $stream]] "\n"]
close $stream
if { [lindex $lines 0] ne "route" } {
  utl::error FLW 971 "Detailed routing refused by the global route verdict: [join [lrange $lines 1 end] {; }]"
}
puts "Global route verdict: route in detail."
