# ==============================================================================
# report_placement.tcl : utilization, timing and worst paths after placement
# ==============================================================================

set block   [ord::get_db_block]
set dbu     [$block getDefUnits]
set reports $::env(REPORTS_DIR)

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------
# Cell area over core area less macro area, with no fill cells. Hardened
# partitions count as macros.
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] / $dbu / $dbu }]
set cell_area  0.0
set macro_area 0.0
set cells 0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { ![$master isFiller] } {
    set cell_area [expr { $cell_area + $area }]
    incr cells
    if { [$master isSequential] } { incr flops }
  }
}
set utilization [expr { 100.0 * $cell_area / ($core_area - $macro_area) }]

# ------------------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------------------
# The largest fanout of any net between scan_en and the scan flops, followed
# through every cell with one input and one output (buffers and inverters).
proc single_stage { master } {
  if { [$master isSequential] } { return 0 }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni {SIGNAL CLOCK} } { continue }
    if { [$mterm getIoType] eq "INPUT" } { incr inputs }
    if { [$mterm getIoType] eq "OUTPUT" } { incr outputs }
  }
  return [expr { $inputs == 1 && $outputs == 1 }]
}

set tree_cells 0
set tree_fanout 0
set pending [list [[$block findBTerm scan_en] getNet]]
while { [llength $pending] > 0 } {
  set pending [lassign $pending net]
  set loads 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    incr loads
    set inst [$iterm getInst]
    if { [single_stage [$inst getMaster]] } {
      foreach out [$inst getITerms] {
        if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
          lappend pending [$out getNet]
          incr tree_cells
        }
      }
    }
  }
  set tree_fanout [expr { max($tree_fanout, $loads) }]
}

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------
set wns  [sta::worst_slack -max]
set tns  [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]

set summary [open $reports/placement_summary.txt w]
foreach { key value } [list \
    design           [$block getName] \
    cells            $cells \
    registers        $flops \
    cell_area_um2    [format %.0f $cell_area] \
    macro_area_um2   [format %.0f $macro_area] \
    core_area_um2    [format %.0f $core_area] \
    utilization_pct  [format %.1f $utilization] \
    scan_en_buffers  $tree_cells \
    scan_en_fanout   $tree_fanout \
    wns_ns           [format %.3f $wns] \
    tns_ns           [format %.3f $tns] \
    hold_ns          [format %.3f $hold]] {
  puts $summary [format "%-16s %s" $key $value]
  puts [format "Placement: %-16s %s" $key $value]
}
close $summary

# worst paths
# One line for each of the twenty worst endpoints, then the five worst paths
# in full, for the RTL owners.
set worst [open $reports/3_place_worst.txt w]
puts $worst [format "%8s  %-60s  %s" slack startpoint endpoint]
foreach path [find_timing_paths -path_delay max -group_path_count 20 -sort_by_slack] {
  puts $worst [format "%8.3f  %-60s  %s" [get_property $path slack] \
                 [get_full_name [get_property $path startpoint]] \
                 [get_full_name [get_property $path endpoint]]]
}
close $worst

report_checks -path_delay max -group_path_count 5 -sort_by_slack \
  -fields {slew cap input fanout} -digits 3 > $reports/3_place_paths.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 3 > $reports/3_place_hold.rpt
