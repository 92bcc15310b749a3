# ==============================================================================
# scan_flops_swapped.tcl : two neighbouring flops of chain 0 swapped
# ==============================================================================

# The chain report keeps its order, so the scan shift bench must find the
# two flops holding each other's bits.
set block [ord::get_db_block]

set report [open $::env(SCAN_REPORT)]
set chain0 {}
while { [gets $report line] >= 0 } {
  if { [string match "#*" $line] } { continue }
  lassign $line chain position kind name
  if { $chain == 0 } { lappend chain0 $name }
}
close $report

lassign [lrange $chain0 100 102] first second third
foreach name [list $first $second $third] {
  set inst($name) [$block findInst $name]
  if { $inst($name) eq "NULL" } {
    error "scan flop $name is not in the design"
  }
}

# before: ... -> first -> second -> third, after: ... -> second -> first -> third
set into_first  [[$inst($first) findITerm SCD] getNet]
set into_second [[$inst($second) findITerm SCD] getNet]
set into_third  [[$inst($third) findITerm SCD] getNet]
foreach name [list $first $second $third] {
  [$inst($name) findITerm SCD] disconnect
}
[$inst($second) findITerm SCD] connect $into_first
[$inst($first) findITerm SCD] connect $into_third
[$inst($third) findITerm SCD] connect $into_second
puts "Swapped $first and $second in chain 0."
