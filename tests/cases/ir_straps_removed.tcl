# ==============================================================================
# ir_straps_removed.tcl : partition grid with 14 of 16 VDD straps gone
# ==============================================================================

# The outermost TopMetal1 straps of VDD stay, and the others go with their
# vias and port shapes, so that the grid stays connected but its drop must
# exceed the limit.
set block [ord::get_db_block]
set layer [[[ord::get_db] getTech] findLayer TopMetal1]
set net   [$block findNet VDD]

set straps {}
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if { ![$box isVia] && [$box getTechLayer] eq $layer } {
      lappend straps [list [$box xMin] [$box xMax] $box]
    }
  }
}
set straps [lsort -integer -index 0 $straps]
if { [llength $straps] < 3 } {
  utl::error FLW 1230 "VDD has [llength $straps] TopMetal1 straps, too few to remove any."
}

# straps and the vias that land on them
foreach strap [lrange $straps 1 end-1] {
  lassign $strap x0 x1 box
  odb::dbSBox_destroy $box
  foreach swire [$net getSWires] {
    foreach via [$swire getWires] {
      if { ![$via isVia] || [$via xMax] <= $x0 || [$via xMin] >= $x1 } { continue }
      set definition [$via getTechVia]
      if { $definition eq "NULL" } { set definition [$via getBlockVia] }
      if { [$definition getTopLayer] eq $layer } { odb::dbSBox_destroy $via }
    }
  }
}

# port shapes of the two straps left
set port [$block findBTerm VDD]
foreach pin [$port getBPins] {
  odb::dbBPin_destroy $pin
}
foreach strap [list [lindex $straps 0] [lindex $straps end]] {
  set box [lindex $strap 2]
  set pin [odb::dbBPin_create $port]
  odb::dbBox_create $pin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  $pin setPlacementStatus FIRM
}
puts "Removed [expr { [llength $straps] - 2 }] of the [llength $straps] TopMetal1 straps of VDD."
