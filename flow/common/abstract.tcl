# ==============================================================================
# abstract.tcl : routed partition views for one corner
# ==============================================================================

source $::env(ABSTRACT_HOOKS)

foreach file $::env([string toupper $::env(VIEW_CORNER)]_LIB_FILES) {
  read_liberty $file
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(RESULTS_DIR)/6_final.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# The timing model counts the source latency into its arcs.
set_clock_latency -source 0 [all_clocks]
write_timing_model $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$::env(VIEW_CORNER).lib

# ------------------------------------------------------------------------------
# Pins clear of the obstructions
# ------------------------------------------------------------------------------
# The abstract merges the block's own shapes near its edge into obstructions,
# and one of them covered the inner end of a ring pin on Metal3, so that the
# top's router reached it only with a spacing marker. Metal within the
# minimum spacing of a pin can only belong to the pin's own net, so every
# obstruction is cut back to that spacing round each signal pin of its layer.
proc subtract_box { box cut } {
  lassign $box x0 y0 x1 y1
  lassign $cut cx0 cy0 cx1 cy1
  if { $cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0 } { return [list $box] }
  set pieces {}
  if { $cx0 > $x0 } { lappend pieces [list $x0 $y0 $cx0 $y1] }
  if { $cx1 < $x1 } { lappend pieces [list $cx1 $y0 $x1 $y1] }
  set mx0 [expr { max($x0, $cx0) }]
  set mx1 [expr { min($x1, $cx1) }]
  if { $cy0 > $y0 } { lappend pieces [list $mx0 $y0 $mx1 $cy0] }
  if { $cy1 < $y1 } { lappend pieces [list $mx0 $cy1 $mx1 $y1] }
  return $pieces
}

proc clear_pins { file } {
  set tech [[ord::get_db] getTech]
  set dbu  [$tech getDbUnitsPerMicron]
  set stream [open $file]
  set lines [split [read $stream] "\n"]
  close $stream

  # pin shapes by layer
  set section ""
  foreach line $lines {
    if { [regexp {^\s*PIN\s} $line] } { set section pin }
    if { [regexp {^\s*USE\s+(POWER|GROUND)\s*;} $line] } { set section supply }
    if { [regexp {^\s*OBS\s*$} $line] } { set section obs }
    if { [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name] } { set layer $name }
    if { $section eq "pin" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1] } {
      set space [expr { double([[$tech findLayer $layer] getSpacing]) / $dbu }]
      lappend cuts($layer) [list [expr { $x0 - $space }] [expr { $y0 - $space }] \
                                 [expr { $x1 + $space }] [expr { $y1 + $space }]]
    }
  }

  # obstructions cut back
  set out {}
  set section ""
  set cut_count 0
  foreach line $lines {
    if { [regexp {^\s*PIN\s} $line] } { set section pin }
    if { [regexp {^\s*OBS\s*$} $line] } { set section obs }
    if { [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name] } { set layer $name }
    if { $section ne "obs" || ![info exists cuts($layer)] ||
         ![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1] } {
      lappend out $line
      continue
    }
    set pieces [list [list $x0 $y0 $x1 $y1]]
    foreach cut $cuts($layer) {
      set next {}
      foreach piece $pieces { lappend next {*}[subtract_box $piece $cut] }
      set pieces $next
    }
    if { [llength $pieces] == 1 && [lindex $pieces 0] eq [list $x0 $y0 $x1 $y1] } {
      lappend out $line
      continue
    }
    incr cut_count
    foreach piece $pieces {
      lassign $piece px0 py0 px1 py1
      if { $px1 - $px0 < 1e-6 || $py1 - $py0 < 1e-6 } { continue }
      lappend out [format "%sRECT %.3f %.3f %.3f %.3f ;" $indent $px0 $py0 $px1 $py1]
    }
  }
  set stream [open $file w]
  puts -nonewline $stream [join $out "\n"]
  close $stream
  puts "Abstract: $cut_count obstructions cut back from the pins."
}

if { $::env(VIEW_CORNER) eq "typ" } {
  write_block_abstract $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef $::env(ABSTRACT_EDGE)
  clear_pins $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
