# ==============================================================================
# grid.tcl : top grid with TopMetal2 over the whole core
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set core_h [expr { double([$core dy]) / $dbu }]

# TopMetal1 pairs
# The VSS straps of the south margin and over the partitions' ends were
# joined to nothing, since the TopMetal1 straps that fell into the channels
# were cut short by the partitions' halo. The strap pitch now divides the
# partitions' pitch, to the manufacturing grid, so that a VDD and VSS pair
# stands in the middle of every channel and of both side margins and runs
# the whole height.
set edges {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "corr_part" } {
    lappend edges [[$inst getBBox] xMin] [[$inst getBBox] xMax]
  }
}
set edges [lsort -integer $edges]
set part_pitch   [expr { double([lindex $edges 2] - [lindex $edges 0]) / $dbu }]
set grid_step    [expr { double([[ord::get_db_tech] getManufacturingGrid]) / $dbu }]
set strap_pitch  [expr { $part_pitch / round($part_pitch / $::env(STRAP_PITCH)) }]
set strap_pitch  [expr { round($strap_pitch / $grid_step) * $grid_step }]
set channel_x    [expr { ([lindex $edges 1] + [lindex $edges 2]) / 2.0 / $dbu }]
set strap_offset [expr { fmod($channel_x - 4.5 - double([$core xMin]) / $dbu, $strap_pitch) }]

# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Rails rise to TopMetal1 straps, which stop at the partitions except in
# the channels and side margins. TopMetal2 straps cross the whole core and
# land on the partitions' TopMetal1 pins wherever they cross them. With
# TopMetal2 over the strip and the south margin only, the first whole
# sign-off read 21 mV on VDD against the top's 0.8% (9.6 mV), since the
# partitions' current came along their straps from both ends. TopMetal2
# carries no signal here, so its straps take 60% of the layer (the rule's
# ceiling is 70%): with 10 um straps the taps' current spread along the
# edge straps lost 5 mV before it reached the first TopMetal1 straps.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0  -spacing 4.0 -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer TopMetal2 -width 15.0 -spacing 10.0 -pitch 50.0 -offset 12.5
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# partitions
# Their supply pins are TopMetal1 straps, joined where TopMetal2 crosses.
define_pdn_grid -name partitions -macro -cells {corr_part} -grid_over_boundary \
  -voltage_domains CORE -starts_with POWER
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# SRAM
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_boundary \
  -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width 1.60 -pitch 30.24 -offset 1.89
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
