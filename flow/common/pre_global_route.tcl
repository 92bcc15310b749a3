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

set block     [ord::get_db_block]
set dbu       [$block getDefUnits]

# ------------------------------------------------------------------------------
# Layers of the clock trunks and of long nets
# ------------------------------------------------------------------------------
# In the reroute on the ring node RTL the router led clock trunks and long
# port nets over Metal2 and round the crowded bands: at global route the
# latest clock sink moved from 1.81 to 2.68 ns, the skew from 0.15 to
# 0.78 ns, and the net from bist_start to the BIST controller (1.1 mm) took
# 2.1 ns of wire, 13 times its delay on the upper layers. Clock nets and
# signal nets longer than LONG_NET_LENGTH (by their bounding box) are
# therefore kept on LONG_NET_LAYERS.
source $::env(ROUTE_HOOKS)

proc net_span { net dbu } {
  set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if { !$ok } {
      set box [[$iterm getInst] getBBox]
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
    set x0 [expr { min($x0, $x) }]; set x1 [expr { max($x1, $x) }]
    set y0 [expr { min($y0, $y) }]; set y1 [expr { max($y1, $y) }]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set x0 [expr { min($x0, [$box xMin]) }]; set x1 [expr { max($x1, [$box xMax]) }]
    set y0 [expr { min($y0, [$box yMin]) }]; set y1 [expr { max($y1, [$box yMax]) }]
  }
  if { $x1 < $x0 } { return 0.0 }
  return [expr { double(($x1 - $x0) + ($y1 - $y0)) / $dbu }]
}

set clock_nets {}
set long_nets {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } { continue }
  if { [$net getITermCount] + [$net getBTermCount] < 2 } { continue }
  set span [net_span $net $dbu]
  if { [$net getSigType] eq "CLOCK" } {
    if { $span >= $::env(CLOCK_NET_LENGTH) } { lappend clock_nets [$net getName] }
  } elseif { $span >= $::env(LONG_NET_LENGTH) } {
    lappend long_nets [$net getName]
  }
}
keep_nets_on_layers [concat $clock_nets $long_nets] $::env(LONG_NET_LAYERS)
puts [format "Upper layers %s: %d clock nets of %.0f um or more, %d signal nets of %.0f um or more." \
  $::env(LONG_NET_LAYERS) [llength $clock_nets] $::env(CLOCK_NET_LENGTH) [llength $long_nets] $::env(LONG_NET_LENGTH)]

# Setup repair on the global routes may give long late nets wider spacing.
widen_late_nets

# ------------------------------------------------------------------------------
# Macro pin edges
# ------------------------------------------------------------------------------
# The routing keep-outs of the floorplan cover each macro whole, its pins
# included, so the router can reach a pin only through a short. Each keep-out
# is cut back to PIN_EDGE_CLEARANCE beyond the macro's pins on its pin edge.
# The macro's own obstructions still keep wires off everything else there.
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
