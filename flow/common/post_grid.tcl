# ==============================================================================
# post_grid.tcl : keep-outs over the macros and supply checks
# ==============================================================================

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# routing keep-outs
# Metal1 to Metal4 are closed over every macro, so that only Metal5 and the
# top metals cross them. The grid is built first because its vias land on the
# SRAMs' Metal4 supply pins.
set keepout_layers {Metal1 Metal2 Metal3 Metal4}
if { [env_var_exists_and_non_empty MACRO_KEEPOUT_LAYERS] } {
  set keepout_layers $::env(MACRO_KEEPOUT_LAYERS)
}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } { continue }
  set box [$inst getBBox]
  foreach name $keepout_layers {
    odb::dbObstruction_create $block [$tech findLayer $name] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# supply connections
# Every supply pin of every instance must sit on VDD or VSS.
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ni {POWER GROUND} } { continue }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getName] ni {VDD VSS} } {
      puts "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on VDD or VSS."
      incr open_pins
    }
  }
}
if { $open_pins > 0 } {
  utl::error FLW 930 "$open_pins supply pins are unconnected."
}

# The grid itself must be one piece from its pins to every macro.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
puts "Supply check: every supply pin is on VDD or VSS, and both grids are connected."
