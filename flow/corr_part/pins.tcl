# ==============================================================================
# pins.tcl : partition pins by edge
# ==============================================================================

source [file join [file dirname [info script]] bands.tcl]

set plan  [partition_bands]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set die_w [expr { double([$die xMax]) / $dbu }]
set die_h [expr { double([$die yMax]) / $dbu }]

proc ports_like { patterns } {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_name $port]
    }
  }
  return $names
}

# clock in the middle of the north edge
place_pin -pin_name clk -layer Metal2 -location [list [expr { $die_w / 2.0 }] $die_h] \
  -force_to_die_boundary

# interface to the top on the north edge
set north [ports_like {ring_clk rst_n ring_rst_n part_id* smp_* code_* nco_* dump_* bist_*}]
set_io_pin_constraint -pin_names $north -region top:*

# scan on the south edge, below the east column and clear of the SRAMs
lassign [dict get $plan east_column] column_x0 - column_x1 -
set south [ports_like {test_mode scan_en scan_in* scan_out*}]
set_io_pin_constraint -pin_names $south -region bottom:[format "%.2f-%.2f" $column_x0 $column_x1]

# ring in from the west and out to the east, level with the port band
lassign [dict get $plan port_band] - band_y0 - band_y1
set ring_span [format "%.2f-%.2f" $band_y0 $band_y1]
set_io_pin_constraint -pin_names [ports_like {ring_in_*}]  -region left:$ring_span
set_io_pin_constraint -pin_names [ports_like {ring_out_*}] -region right:$ring_span

# Every port must have an edge, so that a new port cannot fall anywhere.
set assigned [concat clk $north $south [ports_like {ring_in_* ring_out_*}]]
foreach port [get_ports *] {
  if { [get_name $port] ni $assigned } {
    utl::error FLW 910 "Port [get_name $port] has no edge in the pin plan."
  }
}
