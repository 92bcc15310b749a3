# ==============================================================================
# trunk.tcl : core clock trunk from the south-west port
# ==============================================================================

source $::env(ROUTE_HOOKS)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

proc um { value } { return [expr { double($value) / [[ord::get_db_block] getDefUnits] }] }

# ------------------------------------------------------------------------------
# Root of the tree
# ------------------------------------------------------------------------------
# The test clock mux is the root of the core clock tree. It goes to the
# middle of the strip, just north of the partitions' clk pins, so that the
# tree builder starts its balanced tree there.
set mux [$block findInst $::env(CLOCK_ROOT_CELL)]
if { $mux eq "NULL" } {
  utl::error FLW 960 "No clock root cell $::env(CLOCK_ROOT_CELL)."
}

set part_top 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "corr_part" } {
    set part_top [expr { max($part_top, [[$inst getBBox] yMax]) }]
  }
}
if { $part_top == 0 } { utl::error FLW 961 "No partition found for the clock root." }

set site_w [[[lindex [$block getRows] 0] getSite] getWidth]
set row_h  [[[lindex [$block getRows] 0] getSite] getHeight]
set root_x [expr { (([$core xMin] + [$core xMax]) / 2 / $site_w) * $site_w }]
set root_y [expr { (($part_top + round($::env(CLOCK_ROOT_OFFSET) * $dbu)) / $row_h) * $row_h }]
$mux setLocation $root_x $root_y
$mux setPlacementStatus PLACED

# ------------------------------------------------------------------------------
# Trunk buffers
# ------------------------------------------------------------------------------
# The trunk runs north in the west margin to the strip and then east to the
# root. Its buffers stand every CLOCK_TRUNK_STEP along that path. Each one is
# put at the port's end of the chain, so they are inserted from the root
# back to the port.
set port     [$block findBTerm $::env(CLOCK_ROOT_PORT)]
set port_box [$port getBBox]
set port_x   [expr { ([$port_box xMin] + [$port_box xMax]) / 2 }]
set corner_x [expr { [$core xMin] + round($::env(CLOCK_TRUNK_WEST) * $dbu) }]
set corner_y $root_y
set step     [expr { round($::env(CLOCK_TRUNK_STEP) * $dbu) }]

set places {}
set x $root_x
while { $x - $step > $corner_x } {
  set x [expr { $x - $step }]
  lappend places [list $x $corner_y]
}
set y $corner_y
while { $y - $step > [$core yMin] + $step / 2 } {
  set y [expr { $y - $step }]
  lappend places [list $corner_x $y]
}

set trunk_nets {}
set trunk_buffers {}
set index 0
foreach place $places {
  lassign $place x y
  set net [[$port getNet] getName]
  insert_buffer -net $net -buffer_cell $::env(CLOCK_TRUNK_BUFFER) \
    -buffer_name clk_trunk_$index -net_name clk_trunk_$index \
    -location [list [um $x] [um $y]]
  set buffer [lindex [get_cells clk_trunk_$index*] end]
  set_dont_touch $buffer
  lappend trunk_buffers [$block findInst [get_full_name $buffer]]
  lappend trunk_nets [get_full_name [get_nets -of_objects [get_pins [get_full_name $buffer]/X]]]
  incr index
}
lappend trunk_nets [[$port getNet] getName]

# The repairs keep the trunk as it stands, and the routers keep it on the
# upper layers. The tree builder moved unfixed trunk buffers next to the
# root, so they are fixed once they are legal.
set_dont_touch [get_nets $trunk_nets]
keep_nets_on_layers $trunk_nets $::env(CLOCK_TRUNK_LAYERS)
detailed_placement
foreach buffer $trunk_buffers {
  $buffer setPlacementStatus FIRM
}
puts [format "Clock trunk: %d buffers from %s to %s at (%.1f, %.1f)" $index \
  $::env(CLOCK_ROOT_PORT) $::env(CLOCK_ROOT_CELL) [um $root_x] [um $root_y]]
