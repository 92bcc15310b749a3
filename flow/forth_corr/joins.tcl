# ==============================================================================
# joins.tcl : partition supply straps joined to the top's straps
# ==============================================================================

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDefUnits]
set tm1   [$tech findLayer TopMetal1]
set tm2   [$tech findLayer TopMetal2]
set space [$tm1 getSpacing]
set reach [expr { round(1.0 * $dbu) }]

# grid via of a TopMetal1 strap across a TopMetal2 strap
proc strap_via { net width height } {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] } { continue }
      set via [$box getBlockVia]
      if { $via eq "NULL" || [[$via getTopLayer] getName] ne "TopMetal2" } { continue }
      if { [$box getDX] == $width && [$box getDY] == $height } { return $via }
    }
  }
  utl::error FLW 981 "Net [$net getName] has no TopMetal2 via of $width by $height."
}

# TopMetal1 supply shapes
set shapes {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [$box getTechLayer] eq $tm1 } {
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

proc clear_of { shapes x0 y0 x1 y1 space } {
  foreach shape $shapes {
    lassign $shape sx0 sy0 sx1 sy1
    if { $sx1 + $space > $x0 && $sx0 - $space < $x1 && $sy1 + $space > $y0 && $sy0 - $space < $y1 } {
      return 0
    }
  }
  return 1
}

# joins
# Each supply strap of a partition is drawn on past both ends of the
# partition to the nearest TopMetal2 strap of its net, with a via where the
# two cross. Without them the south margin and the strip reached the
# partitions' straps only through the pairs in the channels and side margins,
# and the top's drop was twice its share.
set joins 0
set skipped 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "corr_part" } { continue }
  if { [$inst getOrient] ne "R0" } {
    utl::error FLW 982 "Partition [$inst getName] is not placed R0."
  }
  set bbox [$inst getBBox]
  lassign [$inst getLocation] origin_x origin_y

  foreach name {VDD VSS} {
    set net   [$block findNet $name]
    set swire [odb::dbSWire_create $net ROUTED]
    set straps {}
    foreach net_wire [$net getSWires] {
      foreach box [$net_wire getWires] {
        if { ![$box isVia] && [$box getTechLayer] eq $tm2 && [$box getDX] > [$box getDY] } {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }

    foreach mpin [[[$inst getMaster] findMTerm $name] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if { [$geometry getTechLayer] ne $tm1 } { continue }
        set x0 [expr { [$geometry xMin] + $origin_x }]
        set x1 [expr { [$geometry xMax] + $origin_x }]
        set pin_low  [expr { [$geometry yMin] + $origin_y }]
        set pin_high [expr { [$geometry yMax] + $origin_y }]

        foreach end {south north} {
          set best {}
          foreach strap $straps {
            lassign $strap sx0 sy0 sx1 sy1
            if { $sx0 > $x0 || $sx1 < $x1 } { continue }
            if { $end eq "south" && $sy1 <= [$bbox yMin] && ($best eq "" || $sy1 > [lindex $best 3]) } {
              set best $strap
            }
            if { $end eq "north" && $sy0 >= [$bbox yMax] && ($best eq "" || $sy0 < [lindex $best 1]) } {
              set best $strap
            }
          }
          if { $best eq "" } {
            incr skipped
            continue
          }
          lassign $best sx0 sy0 sx1 sy1
          if { $end eq "south" } {
            set y0 $sy0
            set y1 [expr { $pin_low + $reach }]
            set free [clear_of $shapes $x0 $y0 $x1 $pin_low $space]
          } else {
            set y0 [expr { $pin_high - $reach }]
            set y1 $sy1
            set free [clear_of $shapes $x0 $pin_high $x1 $y1 $space]
          }
          if { !$free } {
            incr skipped
            continue
          }
          odb::dbSBox_create $swire $tm1 $x0 $y0 $x1 $y1 STRIPE
          set via [strap_via $net [expr { $x1 - $x0 }] [expr { $sy1 - $sy0 }]]
          odb::dbSBox_create $swire $via [expr { ($x0 + $x1) / 2 }] [expr { ($sy0 + $sy1) / 2 }] STRIPE
          lappend shapes [list $x0 $y0 $x1 $y1]
          incr joins
        }
      }
    }
  }
}
puts "Partition joins: $joins strap ends joined, $skipped left, where another supply shape stands in the way."
