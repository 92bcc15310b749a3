# ==============================================================================
# taps.tcl : supply taps on TopMetal2 at north and south edges
# ==============================================================================

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set layer [$tech findLayer TopMetal2]
set width  [expr { round(10.0 * $dbu) }]
set clear  [expr { round(4.0 * $dbu) }]

# TopMetal2 straps of a net, as boxes
proc straps { net layer } {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [$box getTechLayer] eq $layer } {
        lappend boxes $box
      }
    }
  }
  return $boxes
}

# The strap of a net nearest an edge, as its y range.
proc edge_strap { net layer edge } {
  set best {}
  foreach box [straps $net $layer] {
    if { $best eq "" || ($edge eq "north" && [$box yMax] > [lindex $best 1])
         || ($edge eq "south" && [$box yMin] < [lindex $best 0]) } {
      set best [list [$box yMin] [$box yMax]]
    }
  }
  if { $best eq "" } {
    utl::error FLW 980 "Net [$net getName] has no TopMetal2 strap."
  }
  return $best
}

# Cuts a window into the straps of a net, with the vias inside it, so that a
# tap of the other net can pass to the edge.
proc cut_window { net layer x0 x1 y0 y1 } {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1 } { continue }
      if { [$box isVia] } {
        set via [$box getTechVia]
        if { $via eq "NULL" } { set via [$box getBlockVia] }
        if { [$via getTopLayer] eq $layer } { odb::dbSBox_destroy $box }
        continue
      }
      if { [$box getTechLayer] ne $layer } { continue }
      set bx0 [$box xMin]
      set by0 [$box yMin]
      set bx1 [$box xMax]
      set by1 [$box yMax]
      set shape [$box getWireShapeType]
      odb::dbSBox_destroy $box
      if { $bx0 < $x0 } { odb::dbSBox_create $swire $layer $bx0 $by0 $x0 $by1 $shape }
      if { $bx1 > $x1 } { odb::dbSBox_create $swire $layer $x1 $by0 $bx1 $by1 $shape }
    }
  }
}

# supply ports
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set port($name) [$block findBTerm $name]
  if { $port($name) eq "NULL" } {
    set port($name) [odb::dbBTerm_create $net $name]
  }
  $port($name) setIoType INOUT
  $port($name) setSigType [$net getSigType]
  $port($name) setSpecial
  set wire($name) [odb::dbSWire_create $net ROUTED]
}

# Three taps of each net on each edge, VDD and VSS side by side at one sixth,
# one half and five sixths of the width. The centres keep to a 10 nm grid,
# or the tap edges fall off the manufacturing grid.
set die_w [$die dx]
set count 0
foreach edge {north south} {
  set vdd_range [edge_strap [$block findNet VDD] $layer $edge]
  set vss_range [edge_strap [$block findNet VSS] $layer $edge]
  foreach share {0.1667 0.5 0.8333} {
    set centre [expr { round($share * $die_w / 10.0) * 10 }]
    foreach name {VDD VSS} other {VSS VDD} shift {-20 20} {
      set x0 [expr { $centre + round($shift * $dbu) - $width / 2 }]
      set x1 [expr { $x0 + $width }]
      set range [expr { $name eq "VDD" ? $vdd_range : $vss_range }]
      if { $edge eq "north" } {
        set y0 [lindex $range 0]
        set y1 [$die yMax]
      } else {
        set y0 [$die yMin]
        set y1 [lindex $range 1]
      }
      cut_window [$block findNet $other] $layer [expr { $x0 - $clear }] [expr { $x1 + $clear }] $y0 $y1
      odb::dbSBox_create $wire($name) $layer $x0 $y0 $x1 $y1 STRIPE
      set pin [odb::dbBPin_create $port($name)]
      set pin_y0 [expr { $edge eq "north" ? [$die yMax] - $width : [$die yMin] }]
      odb::dbBox_create $pin $layer $x0 $pin_y0 $x1 [expr { $pin_y0 + $width }]
      $pin setPlacementStatus FIRM
      incr count
    }
  }
}
puts "Taps: $count supply taps on TopMetal2, three of each net on the north and south edges."

source [file join [file dirname [info script]] joins.tcl]
source [file join [file dirname [info script]] .. common post_grid.tcl]

# partition keep-outs
# A partition's abstract closes its layers by itself and keeps its own
# shapes along its edges, where its pins are. The keep-outs over the
# partitions also covered their south pins, and the router left 57 shorts
# there, so they are taken off again.
set removed 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "corr_part" } { continue }
  set box [$inst getBBox]
  foreach obstruction [$block getObstructions] {
    set area [$obstruction getBBox]
    if { [$area xMin] == [$box xMin] && [$area yMin] == [$box yMin] &&
         [$area xMax] == [$box xMax] && [$area yMax] == [$box yMax] } {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
}
puts "Partition keep-outs: $removed removed."

