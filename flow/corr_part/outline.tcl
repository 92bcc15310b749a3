# ==============================================================================
# outline.tcl : partition outline sized from the netlist
# ==============================================================================

# The outline follows the netlist until it is frozen: DIE_AREA and CORE_AREA
# in the configuration then win.
if { [env_var_exists_and_non_empty DIE_AREA] } {
  puts "Outline: kept as configured, die $::env(DIE_AREA)"
  return
}

# cell and macro area
set block  [ord::get_db_block]
set db     [ord::get_db]
set dbu    [$block getDefUnits]
set std_area   0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set std_area [expr { $std_area + $area }]
  }
}

# scan growth
# Every flop that the scan swap will replace grows by the difference between
# the two masters, so that the outline holds the scan netlist.
set scan_growth 0.0
foreach pair $::env(SCAN_CELLS) {
  lassign [split $pair :] plain scan
  set plain_master [$db findMaster $plain]
  set scan_master  [$db findMaster $scan]
  set step [expr { double([$scan_master getWidth] - [$plain_master getWidth]) \
                   * [$plain_master getHeight] / $dbu / $dbu }]
  set count 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq $plain } { incr count }
  }
  set scan_growth [expr { $scan_growth + $count * $step }]
}

# tie cells
# The floorplan step gives every tied pin a tie cell of its own, so each load
# of a tie cell beyond the first adds one more.
set tie_growth 0.0
foreach pair [list $::env(TIEHI_CELL_AND_PORT) $::env(TIELO_CELL_AND_PORT)] {
  lassign $pair tie_name tie_pin
  set tie_master [$db findMaster $tie_name]
  set tie_area [expr { double([$tie_master getWidth]) * [$tie_master getHeight] / $dbu / $dbu }]
  foreach inst [$block getInsts] {
    if { [$inst getMaster] ne $tie_master } { continue }
    set net [[$inst findITerm $tie_pin] getNet]
    if { $net eq "NULL" } { continue }
    set loads [expr { [llength [$net getITerms]] - 1 }]
    set tie_growth [expr { $tie_growth + max(0, $loads - 1) * $tie_area }]
  }
}

# core size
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

set netlist_area [expr { $std_area + $scan_growth + $tie_growth }]
set placed_area  [expr { $netlist_area * (1.0 + $::env(PLACE_GROWTH)) }]
set core_area   [expr { $macro_area + $placed_area / $::env(CELL_UTILIZATION) }]

# The die, not the core, keeps the aspect ratio (height over width).
set ratio  $::env(ASPECT_RATIO)
set k      [expr { 2.0 * $ratio * $margin_x - 2.0 * $margin_y }]
set core_w [expr { (-$k + sqrt($k * $k + 4.0 * $ratio * $core_area)) / (2.0 * $ratio) }]
set core_w [expr { ceil($core_w / $site_w) * $site_w }]
set core_h [expr { ceil(($ratio * ($core_w + 2.0 * $margin_x) - 2.0 * $margin_y) / $row_h) * $row_h }]
set die_w  [expr { $core_w + 2.0 * $margin_x }]
set die_h  [expr { $core_h + 2.0 * $margin_y }]

set ::env(DIE_AREA)  [format "0 0 %.2f %.2f" $die_w $die_h]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
                        [expr { $margin_x + $core_w }] [expr { $margin_y + $core_h }]]

puts [format "Outline: cells %.0f um2, scan growth %.0f um2, tie cells %.0f um2, macros %.0f um2" \
        $std_area $scan_growth $tie_growth $macro_area]
puts [format "Outline: die %.2f x %.2f um (%.3f), core %.2f x %.2f um" \
        $die_w $die_h [expr { $die_h / $die_w }] $core_w $core_h]
puts [format "Outline: planned cell utilization %.1f %%, %.1f %% before growth" \
        [expr { 100.0 * $placed_area / ($core_w * $core_h - $macro_area) }] \
        [expr { 100.0 * $netlist_area / ($core_w * $core_h - $macro_area) }]]
