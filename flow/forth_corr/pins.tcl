# ==============================================================================
# pins.tcl : top pins by edge
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set die_w [expr { double([$die xMax]) / $dbu }]
set die_h [expr { double([$die yMax]) / $dbu }]

foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "corr_part" } {
    set part_h [expr { double([[$inst getMaster] getHeight]) / $dbu }]
  }
}
set strip_y [expr { double([$core yMin]) / $dbu + $::env(SOUTH_MARGIN) + $part_h }]
set strip   [format "%.2f-%.2f" $strip_y $die_h]

proc ports_like { patterns } {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_name $port]
    }
  }
  return $names
}

# clock and reset at the south-west corner
place_pin -pin_name clk -layer Metal2 -location {20.0 0.0} -force_to_die_boundary
set_io_pin_constraint -pin_names rst_n -region bottom:25-60

# samples from the west, into the west end of the strip
set west [ports_like {smp_*}]
set_io_pin_constraint -pin_names $west -region left:$strip

# code load and dump output on the north edge
set north [ports_like {code_* dump_*}]
set_io_pin_constraint -pin_names $north -region top:*

# register ring on the east edge, at the east end of the strip
set east [ports_like {ring_*}]
set_io_pin_constraint -pin_names $east -region right:$strip

# test access port and scan on the south edge, clear of the clock corner
set south [ports_like {jtag_* test_mode scan_*}]
set_io_pin_constraint -pin_names $south -region bottom:[format "%.2f-%.2f" 80.0 [expr { $die_w - 20.0 }]]

set assigned [concat clk rst_n $west $north $east $south]
foreach port [get_ports *] {
  if { [get_name $port] ni $assigned } {
    utl::error FLW 910 "Port [get_name $port] has no edge in the pin plan."
  }
}
