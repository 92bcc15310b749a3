# ==============================================================================
# outline.tcl : top outline from the partition row
# ==============================================================================

if { [env_var_exists_and_non_empty DIE_AREA] } {
  puts "Outline: kept as configured, die $::env(DIE_AREA)"
  return
}

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

# partitions and SRAM
set partitions {}
set sram_h 0.0
set own_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getName] eq "corr_part" } {
    lappend partitions $inst
    set part_w [expr { double([$master getWidth]) / $dbu }]
    set part_h [expr { double([$master getHeight]) / $dbu }]
  } elseif { [$master isBlock] } {
    set sram_h [expr { max($sram_h, double([$master getHeight]) / $dbu) }]
  } else {
    set own_area [expr { $own_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  }
}
if { [llength $partitions] != 4 } {
  utl::error FLW 970 "The top holds [llength $partitions] partitions, not four."
}

# width from the row of partitions, height from the aspect ratio
set site "NULL"
foreach lib [$db getLibs] {
  if { [$lib findSite $::env(PLACE_SITE)] ne "NULL" } {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set site_w   [expr { double([$site getWidth]) / $dbu }]
set row_h    [expr { double([$site getHeight]) / $dbu }]
set margin_x [expr { ceil($::env(CORE_MARGIN) / $site_w) * $site_w }]
set margin_y [expr { ceil($::env(CORE_MARGIN) / $row_h) * $row_h }]

set core_w [expr { 4.0 * $part_w + 3.0 * $::env(PARTITION_GAP) + 2.0 * $::env(SIDE_MARGIN) }]
set core_w [expr { ceil($core_w / $site_w) * $site_w }]
set die_w  [expr { $core_w + 2.0 * $margin_x }]
set core_h [expr { floor(($die_w / $::env(ASPECT_RATIO) - 2.0 * $margin_y) / $row_h) * $row_h }]
set die_h  [expr { $core_h + 2.0 * $margin_y }]

set strip_h [expr { $core_h - $::env(SOUTH_MARGIN) - $part_h }]
if { $strip_h < $sram_h + 40.0 } {
  utl::error FLW 971 [format "The strip is %.1f um tall and cannot hold the %.1f um SRAM." $strip_h $sram_h]
}

set ::env(DIE_AREA)  [format "0 0 %.2f %.2f" $die_w $die_h]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
                        [expr { $margin_x + $core_w }] [expr { $margin_y + $core_h }]]

set free [expr { $core_w * $core_h - 4.0 * $part_w * $part_h }]
puts [format "Outline: partitions %.2f x %.2f um, strip %.1f um tall" $part_w $part_h $strip_h]
puts [format "Outline: die %.2f x %.2f um (%.3f), top cells %.0f um2 on %.0f um2 outside the partitions" \
        $die_w $die_h [expr { $die_w / $die_h }] $own_area $free]
