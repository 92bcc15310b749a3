# ==============================================================================
# eco.tcl : timing and load repair on the routed database
# ==============================================================================

source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] corner_rules.tcl]
source $::env(ROUTE_HOOKS)

# With ECO_CORNER_RULES = 1 the repair extracts each sign-off corner as
# sign-off does (corner_rules.tcl): setup is repaired on the slow corner's
# capacitance and hold on the fast corner's. Otherwise it extracts nominal
# values and scales the data wires' delay by ECO_WIRE_LATE and
# ECO_WIRE_EARLY.
set corner_rules [expr { [info exists ::env(ECO_CORNER_RULES)] && $::env(ECO_CORNER_RULES) == 1 }]

# ------------------------------------------------------------------------------
# Libraries and layout
# ------------------------------------------------------------------------------
foreach file [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
  read_liberty $file
}
read_db $::env(RESULTS_DIR)/6_1_fill.odb
source $::env(LAYER_PARASITICS_FILE)

# ------------------------------------------------------------------------------
# Modes and scenes
# ------------------------------------------------------------------------------
# The flow repairs in the functional mode alone, where clk and ring_clk are
# bounded without a hold check. In the test modes both trees take the test
# clock and those paths are timed for hold, so the repair sees every mode
# that sign-off judges for hold, each at the corner where it binds. The
# functional scenes keep the corner names, which the stage reports use.
set ::clock_tree_built 1
set scenes {}
foreach { mode sdc corners } $::env(ECO_SCENES) {
  set_mode $mode
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  # Sign-off scales the nominal capacitance by 1.12 at slow and 0.88 at
  # fast, while the repair extracts nominal values, so the data wires are
  # scaled to the later and the earlier corner. A clock's launch and
  # capture paths share a corner at sign-off, so the clock wires keep the
  # 5% derate alone: scaled as well, they read the top's test-mode hold
  # 2.3 ns worse than sign-off (capture, third pass's flow, -2.27 against
  # -0.90 ns), where a 3.4 mm trunk carries the clock.
  if { !$corner_rules } {
    set_timing_derate -late  -net_delay -data [expr { 1.05 * $::env(ECO_WIRE_LATE) }]
    set_timing_derate -early -net_delay -data [expr { 0.95 * $::env(ECO_WIRE_EARLY) }]
    set_timing_derate -late  -net_delay -clock 1.05
    set_timing_derate -early -net_delay -clock 0.95
  }
  foreach corner [split $corners ,] {
    set scene [expr { $mode eq "func" ? $corner : "${mode}_$corner" }]
    define_scene $scene -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES)
    lappend scenes $scene
  }
}
set_mode func

set rules $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
if { $corner_rules } {
  set rules_slow [write_corner_rules $rules $::env(RESULTS_DIR)/eco_slow.rules $::env(ECO_SLOW_CAP)]
  set rules_fast [write_corner_rules $rules $::env(RESULTS_DIR)/eco_fast.rules $::env(ECO_FAST_CAP)]
}

# Setup of every scene as the slow corner's extraction gives it, hold as
# the fast corner's does; with nominal extraction, both from one.
proc report_scenes { label } {
  global corner_rules rules rules_slow rules_fast scenes
  set setup [dict create]
  set hold  [dict create]
  foreach { side file } [expr { $corner_rules ? [list max $rules_slow min $rules_fast] : [list both $rules] }] {
    extract_parasitics -for_timing -ext_model_file $file
    foreach scene $scenes {
      if { $side in {max both} } { dict set setup $scene [sta::worst_slack -max -scene $scene] }
      if { $side in {min both} } { dict set hold  $scene [sta::worst_slack -min -scene $scene] }
    }
  }
  foreach scene $scenes {
    puts [format "ECO %-7s %-14s setup %7.3f  hold %7.3f" $label $scene [dict get $setup $scene] [dict get $hold $scene]]
  }
}

# The worst endpoints of each scene, setup as the slow extraction reads
# them and hold as the fast one does, for the comparison with sign-off's
# timer (eco-agreement).
proc write_worst_endpoints { path count } {
  global corner_rules rules rules_slow rules_fast scenes
  set stream [open $path w]
  puts $stream "# scene check endpoint slack_ns (eco.tcl, [expr { $corner_rules ? "corner rules" : "nominal rules and wire scales" }])"
  foreach { side file } [expr { $corner_rules ? [list max $rules_slow min $rules_fast] : [list max $rules min $rules] }] {
    extract_parasitics -for_timing -ext_model_file $file
    foreach scene $scenes {
      foreach path [find_timing_paths -path_delay $side -scene $scene -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        puts $stream [format "%s\t%s\t%s\t%.4f" $scene [expr { $side eq "max" ? "setup" : "hold" }] \
          [get_full_name [get_property $path endpoint]] [get_property $path slack]]
      }
    }
  }
  close $stream
}

if { $corner_rules } {
  extract_parasitics -for_timing -ext_model_file $rules_slow
} else {
  extract_parasitics -for_timing -ext_model_file $rules
}
report_stage 6_2_eco_before
report_scenes before

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# The repair extracts, repairs, routes again and keeps a round only where it
# gains.
remove_fillers

# Input cells at their pins
# A partition's timing views fold the wire from an input pin to the input's
# first cell into that input's setup and hold tables, which are read between
# index points of the input slew, so a long wire there makes the view differ
# from flat timing (make timing-model-check). The placer pulls a port buffer
# towards its loads. With ECO_PORT_CELL_REACH set, the first cell of every
# data input that lies further than that from its pin (um, pin centre to pin
# centre) is therefore moved to the pin, the placement legalized and the
# changed nets routed, before any repair; the repairs below then see its
# longer output net. The pins' nets are then kept from the repairs, so that
# no repair cell comes between a pin and its first cell and each input's
# antenna diode stays on its pin's net (the abstract requires it). An input
# with more than one cell on its pin's net, or whose first cell is fixed,
# stops the stage.
if { [info exists ::env(ECO_PORT_CELL_REACH)] && $::env(ECO_PORT_CELL_REACH) ne "" } {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set core  [$block getCoreArea]
  set reach [expr { $::env(ECO_PORT_CELL_REACH) * $dbu }]
  set clock_ports {}
  foreach each_clock [all_clocks] {
    foreach source [get_property $each_clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  proc port_cell_distance { bterm iterm } {
    set box [$bterm getBBox]
    lassign [$iterm getAvgXY] - x y
    return [expr { abs($x - ([$box xMin] + [$box xMax]) / 2.0) + abs($y - ([$box yMin] + [$box yMax]) / 2.0) }]
  }
  global_route -start_incremental
  set moved {}
  set farthest 0.0
  foreach bterm [$block getBTerms] {
    if { [$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports } { continue }
    set net [$bterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } { continue }
    set loads {}
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } { continue }
      if { [info exists ::env(PORT_DIODE_CELL)] &&
           [[[$iterm getInst] getMaster] getName] eq $::env(PORT_DIODE_CELL) } { continue }
      lappend loads $iterm
    }
    if { [llength $loads] != 1 } {
      utl::error FLW 1221 "Input [$bterm getName] has [llength $loads] cells on its pin's net, not one."
    }
    $net setDoNotTouch 1
    set iterm [lindex $loads 0]
    set inst  [$iterm getInst]
    set distance [port_cell_distance $bterm $iterm]
    set farthest [expr { max($farthest, $distance) }]
    if { $distance <= $reach } { continue }
    if { [$inst isFixed] || [[$inst getMaster] isBlock] } {
      utl::error FLW 1222 "Input [$bterm getName]: first cell [$inst getName] lies [expr { round($distance / $dbu) }] um from its pin and cannot be moved."
    }
    set box    [$bterm getBBox]
    set master [$inst getMaster]
    set x [expr { round(([$box xMin] + [$box xMax] - [$master getWidth]) / 2.0) }]
    set y [expr { round(([$box yMin] + [$box yMax] - [$master getHeight]) / 2.0) }]
    set x [expr { max([$core xMin], min([$core xMax] - [$master getWidth], $x)) }]
    set y [expr { max([$core yMin], min([$core yMax] - [$master getHeight], $y)) }]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend moved [list $bterm $iterm $distance]
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
  set after 0.0
  foreach entry $moved {
    lassign $entry bterm iterm before
    set distance [port_cell_distance $bterm $iterm]
    set after [expr { max($after, $distance) }]
    puts [format "Input cells: %-24s %-28s %6.1f um -> %6.1f um from its pin" [$bterm getName] \
      [[$iterm getInst] getName] [expr { $before / $dbu }] [expr { $distance / $dbu }]]
  }
  puts [format "Input cells: %d moved to their pins (reach %.1f um); farthest before %.1f um, moved cells now at most %.1f um" \
    [llength $moved] $::env(ECO_PORT_CELL_REACH) [expr { $farthest / $dbu }] [expr { $after / $dbu }]]
}

# Slew and capacitance are repaired first with the margin that the 11%
# of sign-off's slow extraction needs, and the changed nets routed again.
if { $corner_rules } {
  extract_parasitics -for_timing -ext_model_file $rules_slow
}
global_route -start_incremental

# Long clock leaves
# Register clock pins more than ECO_CLOCK_LEAF_REACH um from their leaf
# driver get a buffer of their own beside them. On the top of release 1.1
# a leaf of 250 um gave its two far registers 194 ps of clock slew at the
# typical corner, against 150 ps.
if { [info exists ::env(ECO_CLOCK_LEAF_REACH)] && $::env(ECO_CLOCK_LEAF_REACH) ne "" } {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set reach [expr { $::env(ECO_CLOCK_LEAF_REACH) * $dbu }]
  set split 0
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" } { continue }
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } { set driver $iterm }
    }
    if { $driver eq "NULL" } { continue }
    lassign [$driver getAvgXY] - driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK" } { continue }
      if { [string match $::env(CLOCK_GATE_CELLS) [[[$iterm getInst] getMaster] getName]] } { continue }
      lassign [$iterm getAvgXY] - x y
      if { abs($x - $driver_x) + abs($y - $driver_y) > $reach } {
        lappend far [list [[$iterm getInst] getName]/CLK $x $y]
      }
    }
    if { [llength $far] == 0 } { continue }
    set xs [lmap entry $far { lindex $entry 1 }]
    set ys [lmap entry $far { lindex $entry 2 }]
    if { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
         [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > $reach } {
      puts "Clock leaves: [$net getName] has far registers on several sides, left as it is"
      continue
    }
    set x [expr { ([tcl::mathop::+ {*}$xs]) / double([llength $xs]) / $dbu }]
    set y [expr { ([tcl::mathop::+ {*}$ys]) / double([llength $ys]) / $dbu }]
    set stem [regsub -all {[^A-Za-z0-9_]+} [$net getName] _]_far
    insert_buffer -load_pins [get_pins [lmap entry $far { lindex $entry 0 }]] \
      -buffer_cell $::env(ECO_CLOCK_LEAF_BUFFER) -buffer_name $stem -net_name ${stem}_net -location [list $x $y]
    [$block findNet [get_full_name [get_nets -of_objects [get_pins [get_full_name [lindex [get_cells $stem*] end]]/X]]]] setSigType CLOCK
    incr split
    puts "Clock leaves: [llength $far] registers of [$net getName] behind a buffer at ([format %.1f $x], [format %.1f $y]) um"
  }
  puts "Clock leaves: $split nets split"
}

repair_design -cap_margin $::env(ECO_LOAD_MARGIN) -slew_margin $::env(ECO_LOAD_MARGIN)
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)

# Setup, hold and loads on the slow corner's extraction, then hold again
# on the fast corner's. The fast extraction reads setup better than the
# slow one, so the second repair keeps the setup margin plus that
# difference, as read on the worst slow scene before it. A first repair
# of setup alone lost every round on the top, since each one worsened
# the test-mode hold that it did not mend.
proc repair_timing_rounds {} {
  global corner_rules rules rules_slow rules_fast
  if { !$corner_rules } {
    repair_routed_layout $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) $rules \
      $::env(MIN_ROUTING_LAYER) $::env(MAX_ROUTING_LAYER)
    return
  }
  repair_routed_layout $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) $rules_slow \
    $::env(MIN_ROUTING_LAYER) $::env(MAX_ROUTING_LAYER)
  extract_parasitics -for_timing -ext_model_file $rules_slow
  set setup_slow [sta::worst_slack -max]
  extract_parasitics -for_timing -ext_model_file $rules_fast
  set setup_fast [sta::worst_slack -max]
  set hold_setup_margin [expr { $::env(ECO_SETUP_MARGIN) + max(0.0, $setup_fast - $setup_slow) }]
  puts [format "ECO hold repair: worst setup %.3f ns on the slow extraction, %.3f ns on the fast one, setup margin %.3f ns" \
    $setup_slow $setup_fast $hold_setup_margin]
  repair_routed_layout $hold_setup_margin $::env(ECO_HOLD_MARGIN) $rules_fast \
    $::env(MIN_ROUTING_LAYER) $::env(MAX_ROUTING_LAYER)
}
repair_timing_rounds

# ------------------------------------------------------------------------------
# Clean route, antennas and fill
# ------------------------------------------------------------------------------
set route_args [list -output_drc $::env(REPORTS_DIR)/6_2_eco_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1]

proc repair_antenna_nets { route_args } {
  set rounds 0
  while { [check_antennas] > 0 && $rounds < 3 } {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
  }
}

proc route_markers { report } {
  set markers 0
  set nets {}
  set stream [open $report]
  foreach line [split [read $stream] "\n"] {
    set line [string trim $line]
    if { [string match "violation type:*" $line] } { incr markers }
    if { [string match "srcs:*" $line] } {
      foreach source [lrange $line 1 end] {
        if { [string match "net:*" $source] } { lappend nets [string range $source 4 end] }
      }
    }
  }
  close $stream
  return [list $markers [lsort -unique $nets]]
}

proc finish_routes { route_args } {
  global corner_rules rules rules_slow
  detailed_route {*}$route_args
  repair_antenna_nets $route_args

  # Loads after the antenna repair
  # A diode that the antenna repair adds after the load repair lengthens its
  # net. On the third pass's top one such net of a buf_1 came to 282 fF here,
  # 275 fF at sign-off's typical extraction and 310 fF at its slow one, which
  # scales the typical capacitance by 1.12. Loads are therefore repaired
  # again on the final routes, with the margin that covers that scale.
  extract_parasitics -for_timing -ext_model_file [expr { $corner_rules ? $rules_slow : $rules }]
  global_route -start_incremental
  repair_design -cap_margin $::env(ECO_LOAD_MARGIN) -slew_margin $::env(ECO_LOAD_MARGIN)
  detailed_placement
  global_route -end_incremental
  detailed_route {*}$route_args
  repair_antenna_nets $route_args

  # Markers left at a partition's pins
  # The router can end a wire too close to a partition's obstruction beside a
  # pin and not mend it in its own passes. The nets named in the report lose
  # their wires and are routed again, at most twice.
  lassign [route_markers $::env(REPORTS_DIR)/6_2_eco_drc.rpt] markers nets
  set retries 0
  while { $markers > 0 && [llength $nets] > 0 && $retries < 2 } {
    puts "ECO routing: $markers markers, routing [llength $nets] nets again: $nets"
    global_route -start_incremental
    foreach name $nets {
      set net [[ord::get_db_block] findNet $name]
      if { $net ne "NULL" && [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    detailed_route {*}$route_args
    lassign [route_markers $::env(REPORTS_DIR)/6_2_eco_drc.rpt] markers nets
    incr retries
  }
  if { $markers > 0 } {
    utl::error FLW 983 "ECO routing left $markers violations (6_2_eco_drc.rpt)."
  }
}
finish_routes $route_args

# Timing and loads on the final routes
# The clean route, the antenna repair and the last load repair change wires
# after the timing repair, and a detour can come or go there: the
# partition's flush write path into u_acc_q lost 0.20 ns of fast hold when
# its detour went, and a delay cell's net of 278 um between its pins was
# routed round an SRAM at 2064 um, 383 fF on sign-off's slow extraction
# (one layout run each). With ECO_CLOSING_ROUNDS above zero, setup on the
# slow extraction, hold on the fast one and the pins over their capacitance
# or slew limit on the slow one are read again in every scene, and while
# any misses, the timing repair and the routes' finish run again, at most
# that many times.
if { [info exists ::env(ECO_CLOSING_ROUNDS)] && $::env(ECO_CLOSING_ROUNDS) ne "" } {
  set closing 0
  while { 1 } {
    set setup_worst 1e9
    set hold_worst  1e9
    set over_limits 0
    foreach { side file } [expr { $corner_rules ? [list max $rules_slow min $rules_fast] : [list both $rules] }] {
      extract_parasitics -for_timing -ext_model_file $file
      if { $side in {max both} } {
        set over_limits [expr { [sta::max_capacitance_violation_count] + [sta::max_slew_violation_count] }]
      }
      foreach scene $scenes {
        if { $side in {max both} } { set setup_worst [expr { min($setup_worst, [sta::worst_slack -max -scene $scene]) }] }
        if { $side in {min both} } { set hold_worst  [expr { min($hold_worst,  [sta::worst_slack -min -scene $scene]) }] }
      }
    }
    puts [format "ECO final routes: worst setup %.3f ns, worst hold %.3f ns, %d pins over load limits after %d closing rounds" \
      $setup_worst $hold_worst $over_limits $closing]
    if { ($setup_worst >= 0.0 && $hold_worst >= 0.0 && $over_limits == 0) || $closing >= $::env(ECO_CLOSING_ROUNDS) } { break }
    incr closing
    repair_timing_rounds
    finish_routes $route_args
  }
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract_parasitics -for_timing -ext_model_file [expr { $corner_rules ? $rules_slow : $rules }]
report_stage 6_2_eco
report_scenes after
write_worst_endpoints $::env(REPORTS_DIR)/6_2_eco_endpoints.tsv 100

write_db $::env(RESULTS_DIR)/6_2_eco.odb
write_def $::env(RESULTS_DIR)/6_2_eco.def
