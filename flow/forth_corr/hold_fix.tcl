# ==============================================================================
# hold_fix.tcl : delay cells on hold misses left by the routed repair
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
set rounds 0
while { [check_antennas] > 0 && $rounds < 3 } {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

report_hold after
extract_parasitics -for_timing -ext_model_file $rules_slow
foreach scene $scenes {
  puts [format "Hold fix after   %-14s setup %7.3f" $scene [sta::worst_slack -max -scene $scene]]
}
report_stage 6_3_hold
write_db $::env(RESULTS_DIR)/6_3_hold.odb
