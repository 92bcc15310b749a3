# ==============================================================================
# hold_fix.tcl : north output clock trim and delay cells on the hold misses
#                left by the routed repair
# ==============================================================================

source [file join [file dirname [info script]] .. common stage_report.tcl]
source [file join [file dirname [info script]] .. common corner_rules.tcl]

# ------------------------------------------------------------------------------
# Libraries and layout
# ------------------------------------------------------------------------------
foreach file [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
  read_liberty $file
}
read_db $::env(RESULTS_DIR)/6_2_eco.odb
source $::env(LAYER_PARASITICS_FILE)

# ------------------------------------------------------------------------------
# Modes and scenes
# ------------------------------------------------------------------------------
set ::clock_tree_built 1
set scenes {}
foreach { mode sdc corners } $::env(ECO_SCENES) {
  set_mode $mode
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  foreach corner [split $corners ,] {
    set scene [expr { $mode eq "func" ? $corner : "${mode}_$corner" }]
    define_scene $scene -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES)
    lappend scenes $scene
  }
}
set_mode func

set rules      $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
set rules_slow [write_corner_rules $rules $::env(RESULTS_DIR)/hold_slow.rules $::env(ECO_SLOW_CAP)]
set rules_fast [write_corner_rules $rules $::env(RESULTS_DIR)/hold_fast.rules $::env(ECO_FAST_CAP)]

proc report_hold { label } {
  global scenes rules_fast
  extract_parasitics -for_timing -ext_model_file $rules_fast
  foreach scene $scenes {
    puts [format "Hold fix %-7s %-14s hold %7.3f" $label $scene [sta::worst_slack -min -scene $scene]]
  }
}

# ------------------------------------------------------------------------------
# North output registers' clock
# ------------------------------------------------------------------------------
# The delay buffers in front of the early clock's roots were chosen at the
# top's placement, on estimated wires (post_cts.tcl, early_clock.tcl). Routed,
# a cluster can come later than its estimate: on release 1.2 the code_ready
# register's branch, 2.8 mm west of the dump registers, was clocked 3.246 ns
# after the clk port at the slow corner, against the 3.2 ns that the north
# outputs' port budget allows. While the latest north output register lies
# after NORTH_CLOCK_TARGET, the delay buffer
# nearest to it on its clock path is taken out, and its loads join its input
# net. The gain of each removal is the buffer's delay and output wire, read
# as the arrival at its loads less the arrival at its input; no removal may
# bring a register of its branch before NORTH_CLOCK_FLOOR. Arrivals are
# read as make clock-insertion reads them: slow cells on the nominal
# extraction, whose rules also write the final SPEF. The slow corner's scaled
# extraction, which the hold fix below uses, read the code_ready register
# 0.137 ns later than that check on release 1.2 (3.383 against 3.246 ns). The
# ports, the clock pin and the buffer pins are the early clock's (config.mk).
proc late_clock_arrival { pin } {
  with_output_to_variable text [list report_arrival -scene slow -digits 6 $pin]
  set head "($::env(CLOCK_ROOT_PORT) ^) r "
  set at [string first $head $text]
  if { $at < 0 } { return {} }
  if { [scan [string range $text [expr { $at + [string length $head] }] end] %f:%f early late] != 2 } {
    return {}
  }
  return $late
}

proc db_arrival { iterm } {
  return [late_clock_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
}

proc clock_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { return $iterm }
  }
  return NULL
}

proc clock_input_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } { return [$iterm getNet] }
  }
  return NULL
}

# the register's nearest delay buffer up its clock path, or NULL
proc nearest_delay { inst } {
  set net [[$inst findITerm $::env(EARLY_CLOCK_PIN)] getNet]
  for { set level 0 } { $level < 12 && $net ne "NULL" } { incr level } {
    set driver [clock_driver $net]
    if { $driver eq "NULL" } { return NULL }
    if { [string match $::env(NORTH_CLOCK_DELAY_PATTERN) [[$driver getInst] getName]] } {
      return [$driver getInst]
    }
    set net [clock_input_net [$driver getInst]]
  }
  return NULL
}

# registers below a clock net, through buffers
proc registers_below { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { continue }
    set inst [$iterm getInst]
    if { [[$iterm getMTerm] getName] eq $::env(EARLY_CLOCK_PIN) } {
      lappend found $inst
    } elseif { [$inst findITerm $::env(EARLY_CLOCK_BUFFER_OUT)] ne "NULL" &&
               [[$inst findITerm $::env(EARLY_CLOCK_BUFFER_OUT)] getNet] ne "NULL" } {
      lappend found {*}[registers_below [[$inst findITerm $::env(EARLY_CLOCK_BUFFER_OUT)] getNet]]
    }
  }
  return $found
}

set block [ord::get_db_block]
extract_parasitics -for_timing -ext_model_file $rules

set north {}
foreach pin [get_fanin -to [get_ports $::env(EARLY_CLOCK_PORTS)] -startpoints_only -flat] {
  if { [get_property $pin is_port] } { continue }
  set inst [$block findInst [get_full_name [get_property $pin instance]]]
  if { $inst eq "NULL" || [[$inst getMaster] isBlock] } { continue }
  set arrival [db_arrival [$inst findITerm $::env(EARLY_CLOCK_PIN)]]
  if { $arrival eq "" } {
    utl::error FLW 987 "North clock trim: no slow-corner arrival at [$inst getName]."
  }
  dict set north [$inst getName] $arrival
}
if { [dict size $north] == 0 } {
  utl::error FLW 988 "North clock trim: no registers drive $::env(EARLY_CLOCK_PORTS)."
}

set removed 0
while { 1 } {
  set latest_name ""
  set latest -1.0
  dict for { name arrival } $north {
    if { $arrival > $latest } { set latest $arrival; set latest_name $name }
  }
  puts [format "North clock trim: latest register %s at %.3f ns (target %.3f)" $latest_name $latest $::env(NORTH_CLOCK_TARGET)]
  if { $latest <= $::env(NORTH_CLOCK_TARGET) } { break }

  set delay [nearest_delay [$block findInst $latest_name]]
  if { $delay eq "NULL" } {
    utl::warn FLW 989 "North clock trim: no delay buffer in front of $latest_name; left at $latest ns."
    break
  }
  set in_iterm  [$delay findITerm $::env(EARLY_CLOCK_BUFFER_IN)]
  set out_iterm [$delay findITerm $::env(EARLY_CLOCK_BUFFER_OUT)]
  set in_net    [$in_iterm getNet]
  set out_net   [$out_iterm getNet]
  set in_at     [db_arrival $in_iterm]
  set loads {}
  set gain 0.0
  foreach iterm [$out_net getITerms] {
    if { [$iterm isOutputSignal] } { continue }
    lappend loads $iterm
    set gain [expr { max($gain, [db_arrival $iterm] - $in_at) }]
  }
  set branch [registers_below $out_net]
  set earliest 1e9
  foreach inst $branch {
    if { [dict exists $north [$inst getName]] } {
      set earliest [expr { min($earliest, [dict get $north [$inst getName]]) }]
    }
  }
  if { $earliest - $gain < $::env(NORTH_CLOCK_FLOOR) } {
    utl::warn FLW 990 [format "North clock trim: removing [$delay getName] would clock a register at %.3f ns, before %.3f." \
      [expr { $earliest - $gain }] $::env(NORTH_CLOCK_FLOOR)]
    break
  }

  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $in_net
  }
  $in_iterm disconnect
  $out_iterm disconnect
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $out_net
  if { [$in_net getWire] ne "NULL" } { odb::dbWire_destroy [$in_net getWire] }
  foreach inst $branch {
    if { [dict exists $north [$inst getName]] } {
      dict set north [$inst getName] [expr { [dict get $north [$inst getName]] - $gain }]
    }
  }
  puts [format "North clock trim: removed the delay buffer in front of %d register(s), about %.3f ns earlier" \
    [llength $branch] $gain]
  incr removed
}
puts "North clock trim: $removed delay buffer(s) removed"
if { $removed > 0 } {
  global_connect
}

# ------------------------------------------------------------------------------
# Register clock pins with a slow clock edge
# ------------------------------------------------------------------------------
# Sign-off holds every register's clock pin to 150 ps of slew at the typical
# corner. The routed repair splits long clock leaves by their registers'
# distance from the leaf driver, but leaves a leaf with far registers on
# several sides as it is: on the top of release 1.4 such a leaf had 1199 um
# of wire for registers within 210 um of its driver, and one register's
# clock pin had 173 ps at the typical corner in sign-off. Every register
# clock pin whose slew, read with slow cells on the nominal extraction,
# lies over CLOCK_PIN_SLEW_MAX (ns) gets a buffer (CLOCK_PIN_BUFFER) of its
# own beside it, fed from the net in front of its leaf driver, so that the
# buffer takes the leaf driver's place on its path: fed from the leaf net
# itself, that register came 0.19 ns later, at the window's end. The slow
# corner's slew lies above the typical corner's (194.7 against 173.2 ps on
# that pin).
extract_parasitics -for_timing -ext_model_file $rules
set block [ord::get_db_block]
set slow_pins {}
foreach pin [all_registers -clock_pins] {
  # the partitions' and the SRAM's clock pins are not registers' pins
  if { [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] } { continue }
  set slew [get_property $pin slew_max]
  if { $slew ne "" && $slew > $::env(CLOCK_PIN_SLEW_MAX) } {
    lappend slow_pins [list [get_full_name $pin] $slew]
  }
}
set index 0
foreach entry $slow_pins {
  lassign $entry name slew
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  set owner [$iterm getInst]
  set net   NULL
  foreach candidate [[$iterm getNet] getITerms] {
    if { [$candidate isOutputSignal] } {
      foreach input [[$candidate getInst] getITerms] {
        if { [$input isInputSignal] && [$input getNet] ne "NULL" } { set net [$input getNet] }
      }
    }
  }
  if { $net eq "NULL" } {
    utl::error FLW 1225 "Clock pins: no net in front of the leaf driver of $name."
  }
  set cell  [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_PIN_BUFFER)] clock_pin_buffer_$index]
  set wire  [odb::dbNet_create $block clock_pin_net_$index]
  $wire setSigType CLOCK
  $iterm disconnect
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $wire
  $iterm connect $wire
  lassign [$owner getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  puts [format "Clock pins: %s at %.1f ps, behind a buffer of its own on %s" $name [expr { $slew * 1000 }] [$net getName]]
  incr index
}
puts "Clock pins: $index over [expr { $::env(CLOCK_PIN_SLEW_MAX) * 1000 }] ps given a buffer"
if { $index > 0 } {
  global_connect
}

# ------------------------------------------------------------------------------
# Endpoints below the margin
# ------------------------------------------------------------------------------
# The routed repair leaves some test-mode hold misses at the top's ring node,
# whose clk registers take request words from ring_clk registers: in shift
# and capture mode both trees carry the test clock, and the repair finds no
# room for its hold cells there. Each register data pin below the margin in
# any scene gets a delay cell of its own, and each output port a buffer in
# front of its port buffer, placed where the legalizer finds room, since the
# setup of these paths has nanoseconds left.
report_hold before
set block [ord::get_db_block]
set pins  {}
foreach scene $scenes {
  foreach path [find_timing_paths -path_delay min -scene $scene -slack_max $::env(ECO_HOLD_MARGIN) \
                  -group_path_count 1000 -endpoint_path_count 1] {
    set name  [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if { [llength [get_ports -quiet $name]] > 0 } {
      # an output port gets its cell in front of its own output buffer
      set driver [lindex [get_pins -of_objects [get_nets -of_objects [get_ports $name]] -filter "direction == output"] 0]
      set input  [lindex [get_pins -of_objects [get_property $driver instance] -filter "direction == input"] 0]
      lappend pins [list [get_full_name $input] $input $::env(HOLD_FIX_PORT_CELL)]
    } elseif { [lindex [split $name /] end] in {D SCD} } {
      lappend pins [list $name [get_property $path endpoint] $::env(HOLD_FIX_CELL)]
    } else {
      puts "Hold fix: $name at $slack ns in $scene is not a data pin and is left"
    }
  }
}
set pins [lsort -unique -index 0 $pins]
puts "Hold fix: [llength $pins] pins below $::env(ECO_HOLD_MARGIN) ns"

remove_fillers
set count 0
foreach entry $pins {
  lassign $entry name pin cell_name
  set iterm  [sta::sta_to_db_pin $pin]
  set master [[ord::get_db] findMaster $cell_name]
  if { $iterm eq "NULL" || $master eq "NULL" } {
    utl::error FLW 984 "Hold fix: no pin $name or no cell $cell_name in the database."
  }
  set net   [$iterm getNet]
  set owner [$iterm getInst]
  set cell  [odb::dbInst_create $block $master hold_fix_$count]
  set wire  [odb::dbNet_create $block hold_fix_net_$count]

  # port buffers are kept from the repairs, so the hold is lifted for the
  # reconnection alone
  set kept [$owner isDoNotTouch]
  $owner setDoNotTouch 0
  $iterm disconnect
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $wire
  $iterm connect $wire
  $owner setDoNotTouch $kept
  lassign [$owner getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  incr count
}
global_connect

# ------------------------------------------------------------------------------
# Placement and routing
# ------------------------------------------------------------------------------
global_route -start_incremental
detailed_placement
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/6_3_hold_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1]
detailed_route {*}$route_args

# Antennas
# The clock trunk, the H-tree, the reset tree and the test clock's feeds
# are kept from the repairs (trunk.tcl), which keeps the antenna repair
# from them too: on the top rebuilt against the partition views of release
# 1.4 the test clock's port net (jtag_tck) kept one violation through every
# stage from routing on. Those nets are released for the antenna repair
# alone, which gives them diodes, and kept
# again after it.
set rounds 0
while { [check_antennas] > 0 && $rounds < 3 } {
  set held {}
  foreach net [$block getNets] {
    if { [$net isDoNotTouch] } {
      $net setDoNotTouch 0
      lappend held $net
    }
  }
  repair_antennas
  foreach net $held {
    $net setDoNotTouch 1
  }
  detailed_route {*}$route_args
  incr rounds
}
if { [check_antennas] > 0 } {
  utl::error FLW 1224 "Antenna violations left after $rounds rounds of repair."
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

report_hold after
extract_parasitics -for_timing -ext_model_file $rules
set latest 0.0
foreach name [dict keys $north] {
  set latest [expr { max($latest, [db_arrival [[$block findInst $name] findITerm $::env(EARLY_CLOCK_PIN)]]) }]
}
puts [format "North clock trim: after routing, latest north output register at %.3f ns" $latest]
extract_parasitics -for_timing -ext_model_file $rules_slow
foreach scene $scenes {
  puts [format "Hold fix after   %-14s setup %7.3f" $scene [sta::worst_slack -max -scene $scene]]
}
report_stage 6_3_hold
write_db $::env(RESULTS_DIR)/6_3_hold.odb
