# ==============================================================================
# post_global_place.tcl : scan enable tree and checks after global placement
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------------------
# scan_en reaches every scan flop. The repair steps leave nets of ports under
# case analysis alone, so the tree is built here, by location, with at most
# SCAN_ENABLE_FANOUT loads on each buffer. The placer has removed its own
# buffers by now, so the tree stays.
set buffer [$db findMaster $::env(SCAN_ENABLE_BUFFER)]
set fanout $::env(SCAN_ENABLE_FANOUT)
set root   [[$block findBTerm scan_en] getNet]

proc pin_centre { iterm } {
  set box [[$iterm getInst] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

set loads {}
foreach iterm [$root getITerms] {
  if { [$iterm isInputSignal] } {
    lappend loads [concat $iterm [pin_centre $iterm]]
  }
}

set level 0
set buffers 0
while { [llength $loads] > $fanout } {
  # Loads are cut into strips across the die, then sorted along each strip,
  # so that each group of consecutive loads lies close together.
  set groups [expr { int(ceil(double([llength $loads]) / $fanout)) }]
  set strips [expr { max(1, int(sqrt($groups))) }]
  set per_strip [expr { int(ceil(double([llength $loads]) / $strips)) }]
  set by_y [lsort -integer -index 2 $loads]
  set next {}
  for { set s 0 } { $s < $strips } { incr s } {
    set strip [lsort -integer -index 1 [lrange $by_y [expr { $s * $per_strip }] [expr { ($s + 1) * $per_strip - 1 }]]]
    if { $s % 2 } { set strip [lreverse $strip] }
    for { set i 0 } { $i < [llength $strip] } { incr i $fanout } {
      set group [lrange $strip $i [expr { $i + $fanout - 1 }]]
      set name scan_en_tree_${level}_$buffers
      set inst [odb::dbInst_create $block $buffer $name]
      set net  [odb::dbNet_create $block ${name}_out]
      set sx 0
      set sy 0
      foreach load $group {
        lassign $load iterm x y
        $iterm disconnect
        $iterm connect $net
        incr sx $x
        incr sy $y
      }
      [$inst findITerm $::env(SCAN_ENABLE_BUFFER_OUT)] connect $net
      [$inst findITerm $::env(SCAN_ENABLE_BUFFER_IN)] connect $root
      $inst setLocation [expr { $sx / [llength $group] }] [expr { $sy / [llength $group] }]
      $inst setPlacementStatus PLACED
      lappend next [list [$inst findITerm $::env(SCAN_ENABLE_BUFFER_IN)] \
                      [expr { $sx / [llength $group] }] [expr { $sy / [llength $group] }]]
      incr buffers
    }
  }
  set loads $next
  incr level
}
global_connect
puts "Scan enable: $buffers buffers in $level levels, at most $fanout loads each."

# ------------------------------------------------------------------------------
# Constraints on the stitched netlist
# ------------------------------------------------------------------------------
# The scan chains add paths and ports, so the constraints are checked again.
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock
set gaps [utl::redirectStringEnd]
puts $gaps
if { [regexp -line {^Warning: There (is|are) [0-9]+ } $gaps] } {
  utl::error FLW 942 "The constraints leave endpoints or registers of the scan netlist untimed."
}

estimate_parasitics -placement
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
puts [format "Global placement: WNS %.3f ns, TNS %.3f ns" $wns $tns]
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end \
  > $::env(REPORTS_DIR)/3_3_place_gp_ends.rpt
