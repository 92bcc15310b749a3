# ==============================================================================
# check_macros.tcl : macros legal, fixed and inside the core
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}

set faults 0
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    puts "Macro $name is [$inst getPlacementStatus], not fixed."
    incr faults
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    puts "Macro $name lies outside the core."
    incr faults
  }
  foreach other $macros {
    if { $other eq $inst || [$other getName] < $name } { continue }
    set obox [$other getBBox]
    # Two macros may abut, but never overlap.
    if { [$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
         [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax] } {
      puts "Macros $name and [$other getName] overlap."
      incr faults
    }
  }
}

# SRAM pin edges
# Every SRAM has its pins on the bottom edge of its own frame, so that edge
# (the south edge in R0, the north edge in MX) must face at least
# SRAM_PIN_BAND of free core, where the capture registers are placed.
set band [expr { round($::env(SRAM_PIN_BAND) * $dbu) }]
foreach inst $macros {
  if { ![string match RM_IHPSG13_* [[$inst getMaster] getName]] } { continue }
  set box [$inst getBBox]
  switch [$inst getOrient] {
    R0 - MY { set y0 [expr { [$box yMin] - $band }]; set y1 [$box yMin] }
    MX - R180 { set y0 [$box yMax]; set y1 [expr { [$box yMax] + $band }] }
    default {
      puts "SRAM [$inst getName] is [$inst getOrient], which turns its pins sideways."
      incr faults
      continue
    }
  }
  if { $y0 < [$core yMin] || $y1 > [$core yMax] } {
    puts "SRAM [$inst getName] has its pins against the core edge."
    incr faults
    continue
  }
  foreach other $macros {
    if { $other eq $inst } { continue }
    set obox [$other getBBox]
    if { [$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && $y0 < [$obox yMax] && [$obox yMin] < $y1 } {
      puts "SRAM [$inst getName] has its pins against [$other getName]."
      incr faults
    }
  }
}

if { $faults > 0 } {
  utl::error FLW 920 "$faults macro placement faults."
}
puts "Macro check: [llength $macros] macros fixed, inside the core and apart, SRAM pins facing free core."
