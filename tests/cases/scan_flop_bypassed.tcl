# ==============================================================================
# scan_flop_bypassed.tcl : one flop of chain 1 left out
# ==============================================================================

# The chain is one flop shorter than its report, so scan_out runs one shift
# early and the bench must see it.
set block [ord::get_db_block]

set report [open $::env(SCAN_REPORT)]
set chain1 {}
while { [gets $report line] >= 0 } {
  if { [string match "#*" $line] } { continue }
  lassign $line chain position kind name
  if { $chain == 1 } { lappend chain1 $name }
}
close $report

lassign [lrange $chain1 200 201] skipped next
set into_skipped [[[$block findInst $skipped] findITerm SCD] getNet]
set next_pin [[$block findInst $next] findITerm SCD]
$next_pin disconnect
$next_pin connect $into_skipped
puts "Left $skipped out of chain 1."
