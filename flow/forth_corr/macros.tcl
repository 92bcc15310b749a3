# ==============================================================================
# macros.tcl : partitions in a row, loop state SRAM in the strip
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set lx [expr { double([$core xMin]) / $dbu }]
set ly [expr { double([$core yMin]) / $dbu }]
set ux [expr { double([$core xMax]) / $dbu }]
set uy [expr { double([$core yMax]) / $dbu }]

set partitions {}
set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "corr_part" } {
    lappend partitions [list [$inst getName] $inst]
  } elseif { [[$inst getMaster] isBlock] } {
    lappend srams $inst
  }
}

# partitions from u_part0 in the west to u_part3 in the east
# Each partition stands on the routing grid (0.48 um across, 0.42 um up),
# so that its pins lie on the top's tracks. Placed off the grid, the router
# reached 64 pins with 5 nm jogs that broke M2.b and M3.b, and the channels
# come to 24.96 um.
set track_x 0.48
set track_y 0.42
set gap [expr { floor($::env(PARTITION_GAP) / $track_x + 1e-6) * $track_x }]
set x [expr { floor(($lx + $::env(SIDE_MARGIN)) / $track_x + 1e-6) * $track_x }]
set y [expr { floor(($ly + $::env(SOUTH_MARGIN)) / $track_y + 1e-6) * $track_y }]
foreach entry [lsort -dictionary -index 0 $partitions] {
  set inst [lindex $entry 1]
  set part_w [expr { double([[$inst getMaster] getWidth]) / $dbu }]
  set part_h [expr { double([[$inst getMaster] getHeight]) / $dbu }]
  if { abs($part_w / $track_x - round($part_w / $track_x)) > 1e-6 } {
    utl::error FLW 973 "The partition's width $part_w um is not a whole number of tracks."
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  set x [expr { $x + $part_w + $gap }]
}
set strip_y [expr { $y + $part_h }]

# loop state SRAM in the middle of the strip
if { [llength $srams] != 1 } {
  utl::error FLW 972 "The top holds [llength $srams] SRAMs besides the partitions, not one."
}
set sram [lindex $srams 0]
set sram_w [expr { double([[$sram getMaster] getWidth]) / $dbu }]
set sram_h [expr { double([[$sram getMaster] getHeight]) / $dbu }]
set sram_x [expr { round((($lx + $ux) / 2.0 - $sram_w / 2.0) / 0.48) * 0.48 }]
set sram_y [expr { round((($strip_y + $uy) / 2.0 - $sram_h / 2.0) / 3.78) * 3.78 }]
place_macro -macro_name [$sram getName] -location [list $sram_x $sram_y] -orientation R0 -exact
$sram setPlacementStatus FIRM

puts [format "Strip: %.1f um tall above the partitions, SRAM at (%.1f, %.1f)" \
        [expr { $uy - $strip_y }] $sram_x $sram_y]
