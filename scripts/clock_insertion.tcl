# ==============================================================================
# clock_insertion.tcl : core clock insertion and skew across the hierarchy
# ==============================================================================

set ::env(TIMING_VIEW) flat
source [file join [file dirname [info script]] flat_load.tcl]

# ------------------------------------------------------------------------------
# Clock and limits
# ------------------------------------------------------------------------------
set clock_name    clk
set insertion_cap 5.1
set north_cap     3.2
set other_cap     3.9
set skew_cap      0.7

set sdc_file     $::env(TIMING_SDC)
set figures_file $::env(FIGURES_FILE)

# ------------------------------------------------------------------------------
# Functional constraints, clocks propagated
# ------------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------
# The late arrival of the clock's rising source edge, with the SDC's derates.
# It counts from the source edge, so it holds the delay of the port's driving
# cell, as sign-off's figures do.
proc late_arrival {pin} {
  global clock_name
  with_output_to_variable text { report_arrival -digits 4 $pin }
  foreach line [split $text "\n"] {
    if { [regexp "^\\($clock_name \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" [string trim $line] -> rise_early rise_late fall_early fall_late] } {
      if { [string is double -strict $rise_late] } {
        return $rise_late
      }
      if { [string is double -strict $fall_late] } {
        return $fall_late
      }
    }
  }
  error "no arrival of $clock_name at [get_full_name $pin]"
}

set arrival [dict create]
set scope   [dict create]

# The clock pins of every SRAM instance, each of which the clock must reach.
set sram_pins {}
foreach master $sram_masters {
  foreach inst [get_cells -hierarchical -quiet -filter "ref_name == $master" *] {
    set found 0
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if { [get_property $pin is_register_clock] } {
        set name [get_full_name $pin]
        dict set arrival $name [late_arrival $pin]
        dict set scope $name [scope_of $name]
        lappend sram_pins $name
        incr found
      }
    }
    if { $found == 0 } {
      error "$clock_name reaches no clock pin of the SRAM [get_full_name $inst]"
    }
  }
}
if { [llength $sram_pins] == 0 } {
  error "no SRAM of $sram_masters found"
}

# Lock-up latches open on the falling edge and are left out. The list also
# holds the ring registers behind a partition's ring tree mux, which case
# analysis gives to ring_clk in this mode; a register that no clock reaches
# stops the check.
proc other_clock_reaches {pin} {
  global clock_name
  with_output_to_variable text { report_arrival -digits 4 $pin }
  foreach line [split $text "\n"] {
    if { [regexp {^\((\S+) \^\) r (\S+):(\S+)} [string trim $line] -> clock early late] &&
         $clock ne $clock_name && [string is double -strict $late] } {
      return 1
    }
  }
  return 0
}

set register_names {}
set other_clock 0
foreach pin [all_registers -clock $clock_name -clock_pins -edge_triggered] {
  set name [get_full_name $pin]
  if { $name in $sram_pins } {
    continue
  }
  if { [catch { late_arrival $pin } time] } {
    if { [other_clock_reaches $pin] } {
      incr other_clock
      continue
    }
    error $time
  }
  dict set arrival $name $time
  dict set scope $name [scope_of $name]
  lappend register_names $name
}
if { [llength $register_names] == 0 } {
  error "no register is clocked by $clock_name"
}

# The registers that drive the north-edge outputs, traced back from the ports.
set north_ports [get_ports -quiet -filter "direction == output" {dump_* code_ready}]
if { [llength $north_ports] == 0 } {
  error "no dump_* or code_ready output port found"
}
set north_pins {}
foreach pin [get_fanin -to $north_ports -startpoints_only] {
  set name [get_full_name $pin]
  if { [dict exists $arrival $name] } {
    lappend north_pins $name
  }
}
if { [llength $north_pins] == 0 } {
  error "no register of $clock_name drives dump_* or code_ready"
}

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------
proc summary {names} {
  global arrival
  set times [lmap name $names { dict get $arrival $name }]
  set low  [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
  return [list [llength $times] $low $mean $high [expr { $high - $low }]]
}

set all_names [dict keys $arrival]
set other_names {}
foreach name $all_names {
  if { $name ni $north_pins } {
    lappend other_names $name
  }
}

set scope_names [dict create]
foreach name $register_names {
  dict lappend scope_names [dict get $scope $name] $name
}

# key, label, clock pins
set groups [list all "every register and SRAM" $all_names]
lappend groups top "top registers" [dict get $scope_names top]
foreach inst $partition_insts {
  if { ![dict exists $scope_names $inst] } {
    error "$clock_name reaches no register in $inst"
  }
  lappend groups $inst "$inst registers" [dict get $scope_names $inst]
}
lappend groups sram "SRAM clock pins" $sram_pins
lappend groups north "north output registers" $north_pins

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set figures [list \
  top_netlist  $top_netlist \
  part_netlist $part_netlist \
  top_spef     $top_spef \
  part_spef    $part_spef \
  sdc          $sdc_file \
  corner       $corner]

puts ""
puts "Insertion of $clock_name from its port, flat, $corner corner, late arrivals in ns"
puts [format "%-26s %7s %8s %8s %8s %8s" Group Pins Min Mean Max Spread]
foreach {key label names} $groups {
  lassign [summary $names] count low mean high spread
  puts [format "%-26s %7d %8.3f %8.3f %8.3f %8.3f" $label $count $low $mean $high $spread]
  lappend figures ${key}_pins $count ${key}_min_ns [format %.3f $low] ${key}_mean_ns [format %.3f $mean] \
    ${key}_max_ns [format %.3f $high] ${key}_spread_ns [format %.3f $spread]
}

puts ""
puts [format "%-26s %8s" "Clock pin" Arrival]
foreach inst $partition_insts {
  set pin [get_pins -quiet $inst/$clock_name]
  if { [llength $pin] != 1 } {
    error "$inst has no $clock_name pin"
  }
  set time [late_arrival $pin]
  puts [format "%-26s %8.3f" $inst/$clock_name $time]
  lappend figures ${inst}_pin_ns [format %.3f $time]
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
lassign [summary $all_names]   count all_min all_mean all_max skew
lassign [summary $north_pins]  count north_min north_mean north_max
lassign [summary $other_names] count other_min other_mean other_max

set checks [list \
  insertion_max_ns "insertion, every register and SRAM"   $all_max   $insertion_cap \
  north_max_ns     "insertion, north output registers"    $north_max $north_cap \
  other_max_ns     "insertion, other registers and SRAMs" $other_max $other_cap \
  skew_ns          "skew across the hierarchy"            $skew      $skew_cap]

puts ""
puts [format "%-38s %8s %8s  %s" Limit Figure Limit Result]
set failed 0
foreach {key label figure limit} $checks {
  set passed [expr { $figure <= $limit + 1e-9 }]
  if { !$passed } {
    incr failed
  }
  puts [format "%-38s %8.3f %8.3f  %s" $label $figure $limit [expr { $passed ? "PASS" : "FAIL" }]]
  lappend figures $key [format %.3f $figure]
}
lappend figures other_clock_pins $other_clock
lappend figures result [expr { $failed ? "fail" : "pass" }]

set stream [open $figures_file w]
foreach {key value} $figures {
  puts $stream [format "%-20s %s" $key $value]
}
close $stream

if { $failed } {
  puts "Clock insertion: $failed of [expr { [llength $checks] / 4 }] limits missed"
  exit 1
}
puts "Clock insertion: every limit met"
