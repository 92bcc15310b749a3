# ==============================================================================
# diodes.tcl : antenna diodes beside the partition's inputs
# ==============================================================================

# A top wire that reaches an input pin on one layer and the top's own diode
# on a higher one is unprotected while its lower layer is etched: the third
# pass's sign-off found the sample broadcast at 453.9 against 200 that way.
# Each data input therefore gets a diode inside the partition, just inside
# its pin, and the abstract names the diode's area on the pin.
set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set die    [$block getDieArea]
set master [[ord::get_db] findMaster $::env(PORT_DIODE_CELL)]
set inset  [expr { round($::env(PORT_DIODE_INSET) * $dbu) }]

set clock_ports {}
foreach each_clock [all_clocks] {
  foreach source [get_property $each_clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set diodes 0
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports } { continue }
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } { continue }
  set box [$bterm getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set x [expr { max([$die xMin] + $inset, min([$die xMax] - $inset - [$master getWidth], $x)) }]
  set y [expr { max([$die yMin] + $inset, min([$die yMax] - $inset - [$master getHeight], $y)) }]
  set diode [odb::dbInst_create $block $master port_diode_$diodes]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm $::env(PORT_DIODE_PIN)] connect $net
  incr diodes
}
global_connect
puts "Partition inputs: $diodes antenna diodes placed."
