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

  set file  [open $lef]
  set lines [split [read $file] "\n"]
  close $file
  set section ""
  set layer ""
  set trimmed 0
  set out {}
  foreach line $lines {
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
  if { $trimmed == 0 } {
    utl::error FLW 984 "The abstract has no TopMetal1 obstruction to cut back."
  }
  set file [open $lef w]
  puts -nonewline $file [join $out "\n"]
  close $file
  puts "Abstract: TopMetal1 obstruction held to $span_low to $span_high um ($trimmed shapes)."
}
