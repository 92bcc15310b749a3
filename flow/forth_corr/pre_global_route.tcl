# ==============================================================================
# pre_global_route.tcl : top routing setup, ring hops and input diodes
# ==============================================================================

source [file join [file dirname [info script]] .. common pre_global_route.tcl]

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ------------------------------------------------------------------------------
# Ring hops between partitions
# ------------------------------------------------------------------------------
# A ring output on a partition's east edge faces the ring input of its
# neighbour across the channel at the same height. Routed freely, such a
# net was led to a via beside the pin, inside the partition's edge, and left
# a spacing marker against the partition's obstruction that the router kept
# through every round and through a second route of the net, so these nets
# are kept to one straight wire on the pins' layer.
set hops {}
foreach net [$block getNets] {
  set iterms [$net getITerms]
  if { [llength $iterms] != 2 || [llength [$net getBTerms]] != 0 } { continue }
  set inside 1
  foreach iterm $iterms {
    if { [lsearch -exact $::env(BLOCK_DIODE_MASTERS) [[[$iterm getInst] getMaster] getName]] < 0 } { set inside 0 }
  }
  if { $inside } { lappend hops [$net getName] }
}
keep_nets_on_layers $hops $::env(PARTITION_HOP_LAYERS)
puts "Partition hops: [llength $hops] nets kept on $::env(PARTITION_HOP_LAYERS)."

# ------------------------------------------------------------------------------
# Antenna diodes at partition inputs
# ------------------------------------------------------------------------------
# The first whole sign-off of the top found two nets over the antenna ratio
# at partition input pins (256 and 232 against 200), where the flow's own
# check found none. Each input on a partition's north or south edge gets a
# diode beside it at the top. The inputs on the west edge come from the
# neighbour's ring outputs across the channel and are left out.
set diode_master [[ord::get_db] findMaster $::env(BLOCK_DIODE_CELL)]
set step [expr { round(2.0 * $dbu) }]
set diodes 0
foreach inst [$block getInsts] {
  if { [lsearch -exact $::env(BLOCK_DIODE_MASTERS) [[$inst getMaster] getName]] < 0 } { continue }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [[$iterm getMTerm] getIoType] ne "INPUT" } { continue }
    if { [$net getSigType] in {CLOCK POWER GROUND} } { continue }
    lassign [$iterm getAvgXY] ok x y
    if { !$ok } { continue }
    if { $y > [$box yMax] - $step } {
      set y [expr { [$box yMax] + $step }]
    } elseif { $y < [$box yMin] + $step } {
      set y [expr { [$box yMin] - 2 * $step }]
    } else {
      continue
    }
    set diode [odb::dbInst_create $block $diode_master block_diode_$diodes]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm $::env(BLOCK_DIODE_PIN)] connect $net
    incr diodes
  }
}
global_connect
detailed_placement
check_placement
puts "Partition inputs: $diodes antenna diodes placed."
