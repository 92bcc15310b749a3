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
set x [expr { $lx + $::env(SIDE_MARGIN) }]
set y [expr { $ly + $::env(SOUTH_MARGIN) }]
foreach entry [lsort -dictionary -index 0 $partitions] {
  set inst [lindex $entry 1]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  set part_w [expr { double([[$inst getMaster] getWidth]) / $dbu }]
  set part_h [expr { double([[$inst getMaster] getHeight]) / $dbu }]
  set x [expr { $x + $part_w + $::env(PARTITION_GAP) }]
}
set strip_y [expr { $ly + $::env(SOUTH_MARGIN) + $part_h }]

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
