# ==============================================================================
# pre_global_route.tcl : routing capacity and open macro pin edges
# ==============================================================================

# ------------------------------------------------------------------------------
# Layer capacity
# ------------------------------------------------------------------------------
# The floorplan's adjustments (0.65 on Metal2, 0.5 on Metal3) left the east
# column and the port band short of tracks, and the router then led a few
# long nets far round them. One lighter adjustment on every signal layer
# serves the router here, with the tracks on the cell grid.
set_global_routing_layer_adjustment \
  $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)

# The verdict after global routing reads the router's last congestion
# report, so those of an earlier run are removed first.
foreach name {congestion congestion_post_repair_design congestion_post_repair_timing congestion_post_recover_power
              congestion_post_cap_repair} {
  file delete -force $::env(REPORTS_DIR)/$name.rpt
}

# ------------------------------------------------------------------------------
# Macro pin edges
# ------------------------------------------------------------------------------
# The routing keep-outs of the floorplan cover each macro whole, its pins
# included, so the router can reach a pin only through a short. Each keep-out
# is cut back to PIN_EDGE_CLEARANCE beyond the macro's pins on its pin edge.
# The macro's own obstructions still keep wires off everything else there.
set block     [ord::get_db_block]
set dbu       [$block getDefUnits]
set clearance [expr { round($::env(PIN_EDGE_CLEARANCE) * $dbu) }]

set trimmed 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } { continue }
  set box [$inst getBBox]

  # pin band of the macro
  set pins_y0 [$box yMax]
  set pins_y1 [$box yMin]
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } { continue }
    set pin [$iterm getBBox]
    set pins_y0 [expr { min($pins_y0, [$pin yMin]) }]
    set pins_y1 [expr { max($pins_y1, [$pin yMax]) }]
  }
  if { $pins_y1 <= $pins_y0 } { continue }
  if { $pins_y0 - [$box yMin] < [$box yMax] - $pins_y1 } {
    set y0 [expr { $pins_y1 + $clearance }]
    set y1 [$box yMax]
  } else {
    set y0 [$box yMin]
    set y1 [expr { $pins_y0 - $clearance }]
  }

  foreach obstruction [$block getObstructions] {
    set area [$obstruction getBBox]
    if { [$area xMin] != [$box xMin] || [$area xMax] != [$box xMax] ||
         [$area yMin] != [$box yMin] || [$area yMax] != [$box yMax] } {
      continue
    }
    set layer [$area getTechLayer]
    odb::dbObstruction_destroy $obstruction
    odb::dbObstruction_create $block $layer [$box xMin] $y0 [$box xMax] $y1
    incr trimmed
  }
}
puts "Macro keep-outs: $trimmed trimmed back to [expr { double($clearance) / $dbu }] um beyond the pins."
