# ==============================================================================
# abstract.tcl : routed partition views for one corner
# ==============================================================================

source $::env(ABSTRACT_HOOKS)

foreach file $::env([string toupper $::env(VIEW_CORNER)]_LIB_FILES) {
  read_liberty $file
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(RESULTS_DIR)/6_final.sdc

# Each corner's parasitics, as sign-off extracts them
read_spef $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$::env(VIEW_CORNER).spef
set_propagated_clock [all_clocks]

# The timing model counts the source latency into its arcs.
set_clock_latency -source 0 [all_clocks]

# mean register arrival of the core clock
# The top sets its own registers at the partitions' mean arrival, which
# the timing model does not give, so it is written beside the model.
set block [ord::get_db_block]
set sum 0.0
set count 0
foreach pin [all_registers -clock $::env(CLOCK_ROOT_PORT) -rise_clock $::env(CLOCK_ROOT_PORT) -clock_pins] {
  set inst [$block findInst [get_full_name [$pin instance]]]
  if { [[$inst getMaster] isBlock] } { continue }
  # The ring registers stand behind the ring tree's mux, which the list
  # counts on both clocks while case analysis blocks clk there.
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if { ![regexp "\\($::env(CLOCK_ROOT_PORT) \\^\\) r (\\S+):(\\S+)" $text -> early late] } {
    continue
  }
  set sum [expr { $sum + ($early + $late) / 2.0 }]
  incr count
}
if { $count == 0 } { utl::error FLW 986 "No registers on $::env(CLOCK_ROOT_PORT)." }
set stream [open $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_clock_$::env(VIEW_CORNER).txt w]
puts $stream [format "clock_mean_ns %.4f" [expr { $sum / $count }]]
puts $stream [format "clock_registers %d" $count]
close $stream
puts [format "Abstract: %d registers on %s, mean arrival %.3f ns" $count $::env(CLOCK_ROOT_PORT) [expr { $sum / $count }]]

write_timing_model $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$::env(VIEW_CORNER).lib

if { $::env(VIEW_CORNER) eq "typ" } {
  set lef $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
  write_block_abstract $lef $::env(ABSTRACT_EDGE)

  # supply pin ends
  # The TopMetal1 obstruction is cut back to the span that every supply strap
  # covers, so that the top can draw each strap on past the block's edge.
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set span_low  -1e12
  set span_high 1e12
  foreach name {VDD VSS} {
    foreach pin [[$block findBTerm $name] getBPins] {
      foreach box [$pin getBoxes] {
        if { [[$box getTechLayer] getName] ne "TopMetal1" } { continue }
        set span_low  [expr { max($span_low,  double([$box yMin]) / $dbu) }]
        set span_high [expr { min($span_high, double([$box yMax]) / $dbu) }]
      }
    }
  }
  if { $span_low >= $span_high } {
    utl::error FLW 983 "No TopMetal1 supply straps in [$block getName]."
  }

  # input diodes
  # The diodes inside the block stand on the abstract's input pins, so that
  # the top's antenna checks count them.
  set diode_area [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { $net eq "NULL" } { continue }
    foreach iterm [$net getITerms] {
      if { [string match port_diode_* [[$iterm getInst] getName]] } {
        foreach entry [[$iterm getMTerm] getDiffArea] {
          lassign $entry area diode_layer
          dict set diode_area [$bterm getName] [list $area [$diode_layer getName]]
        }
      }
    }
  }

  set placed 0
  foreach inst [$block getInsts] {
    if { [string match port_diode_* [$inst getName]] } { incr placed }
  }
  if { $placed != [dict size $diode_area] } {
    utl::error FLW 988 "$placed input diodes, but [dict size $diode_area] of them on a pin's own net."
  }

  set file  [open $lef]
  set lines [split [read $file] "\n"]
  close $file
  set section ""
  set layer ""
  set trimmed 0
  set out {}
  # pins that the abstract already gives a diode area
  set pin ""
  set marked {}
  foreach line $lines {
    regexp {^\s*PIN\s+(\S+)\s*$} $line -> pin
    if { [regexp {^\s*ANTENNADIFFAREA\s} $line] } { lappend marked $pin }
  }
  set pin ""
  set diodes 0
  foreach name [lsort -unique $marked] {
    if { [dict exists $diode_area $name] } { incr diodes }
  }
  foreach line $lines {
    regexp {^\s*PIN\s+(\S+)\s*$} $line -> pin
    if { [regexp {^(\s*)DIRECTION\s+INPUT\s*;} $line -> indent] && [dict exists $diode_area $pin] && $pin ni $marked } {
      lassign [dict get $diode_area $pin] area diode_layer
      lappend out $line
      set line [format "%sANTENNADIFFAREA %.4f LAYER %s ;" $indent $area $diode_layer]
      incr diodes
    }
    if { [regexp {^\s*OBS\s*$} $line] } { set section OBS }
    if { [regexp {^\s*END\s*$} $line] } { set section "" }
    regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer
    if { $section eq "OBS" && $layer eq "TopMetal1" &&
         [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> lead x0 y0 x1 y1] } {
      set y0 [expr { max($y0, $span_low) }]
      set y1 [expr { min($y1, $span_high) }]
      set line [format "%s%g %g %g %g ;" $lead $x0 $y0 $x1 $y1]
      incr trimmed
    }
    lappend out $line
  }
  if { $diodes != [dict size $diode_area] } {
    utl::error FLW 987 "[dict size $diode_area] input pins with diodes, but $diodes of them marked in the abstract."
  }
  if { $trimmed == 0 } {
    utl::error FLW 984 "The abstract has no TopMetal1 obstruction to cut back."
  }
  set file [open $lef w]
  puts -nonewline $file [join $out "\n"]
  close $file
  puts "Abstract: TopMetal1 obstruction held to $span_low to $span_high um ($trimmed shapes), $diodes input pins with diodes."
}
