# ==============================================================================
# clock_branches.tcl : the top's clock sinks by branch, and its hold buffers
# ==============================================================================
# Run in the timing tool on the routed layouts of both levels (flat_load.tcl).
#
# At the slow corner it tabulates the core clock's sinks at the top by leaf
# branch: the clock gate or free branch that feeds them, their count, the
# earliest and latest arrival and the depth of the tree from the core clock
# mux. BRANCH_TABLE names the file for the table.
#
# At the fast corner it traces each of the top's hold buffers to the
# endpoints that it feeds, and writes one row for each buffer: the mode in
# which the endpoint's worst hold path is timed, its start and end points,
# the scope and branch of each, the clock arrivals at both registers and the
# hold slack with the buffers in place. HOLD_TABLE names the file. A later
# call with HOLD_SUMMARY_DIR set merges the modes' tables (plain tclsh).

# ------------------------------------------------------------------------------
# Summary of the hold tables (plain tclsh)
# ------------------------------------------------------------------------------
if { [info exists ::env(HOLD_SUMMARY_DIR)] } {
  set rows [dict create]
  set modes $::env(HOLD_MODES)
  foreach mode $modes {
    set path $::env(HOLD_SUMMARY_DIR)/hold_$mode.txt
    if { ![file isfile $path] } {
      puts "Hold buffers: no table for mode $mode ($path)"
      exit 1
    }
    set stream [open $path]
    foreach line [split [read $stream] "\n"] {
      if { $line eq "" || [string match "#*" $line] } { continue }
      set fields [split $line "\t"]
      if { [llength $fields] != 12 } {
        puts "Hold buffers: cannot read the line '$line' of $path"
        exit 1
      }
      set buffer [lindex $fields 0]
      # The first mode that times a buffer's endpoint claims it.
      if { ![dict exists $rows $buffer] || [lindex [dict get $rows $buffer] 1] eq "-" } {
        dict set rows $buffer $fields
      }
    }
    close $stream
  }
  set total [dict size $rows]
  if { $total == 0 } {
    puts "Hold buffers: the tables hold no buffer"
    exit 1
  }
  # counts by class
  set by_class  [dict create]
  set by_branch [dict create]
  dict for { buffer fields } $rows {
    lassign $fields - mode start end start_scope end_scope start_branch end_branch launch capture slack kind
    if { $mode eq "-" } {
      set class "untimed (no hold path through it in [join $modes {, }])"
      set skew_class "-"
    } else {
      set skew [expr { $capture - $launch }]
      if { $skew > 0.20 } {
        set skew_class "capture later by more than 0.2 ns"
      } elseif { $skew > 0.05 } {
        set skew_class "capture later by 0.05 to 0.2 ns"
      } elseif { $skew >= -0.05 } {
        set skew_class "clocks within 0.05 ns"
      } else {
        set skew_class "capture earlier"
      }
      set class "$mode, $start_scope -> $end_scope, $kind"
    }
    dict incr by_class "$class\t$skew_class"
    if { $mode ne "-" } {
      dict incr by_branch "$start_branch -> $end_branch"
    }
  }
  puts "Hold buffers of the top, $total in all, by the worst hold check through each (fast corner)"
  puts [format "%-64s %-36s %6s" "Mode, launch -> capture, endpoint" "Clock skew (capture - launch)" Buffers]
  set listing {}
  dict for { key count } $by_class { lappend listing [list $key $count] }
  foreach entry [lsort -index 1 -integer -decreasing $listing] {
    lassign $entry key count
    lassign [split $key "\t"] class skew_class
    puts [format "%-64s %-36s %6d" $class $skew_class $count]
  }
  puts ""
  puts "Branch pairs with the most hold buffers (launch branch -> capture branch)"
  set listing {}
  dict for { key count } $by_branch { lappend listing [list $key $count] }
  foreach entry [lrange [lsort -index 1 -integer -decreasing $listing] 0 24] {
    puts [format "  %-90s %6d" {*}$entry]
  }
  exit 0
}

set ::env(TIMING_VIEW) flat
source [file join [file dirname [info script]] flat_load.tcl]

set clock_name clk
set mux_cell   u_core_clock_mux.u_cell
set gate_refs  {sg13g2_slgcp_1 sg13g2_lgcp_1}

set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

proc late_arrival {pin} {
  global clock_name
  with_output_to_variable text { report_arrival -digits 4 $pin }
  foreach line [split $text "\n"] {
    if { [regexp "^\\($clock_name \\^\\) r (\\S+):(\\S+)" [string trim $line] -> early late] &&
         [string is double -strict $late] } {
      return $late
    }
  }
  return ""
}

# The clock path of a sink, leaf first: the driving instances up to the
# core clock mux, which ends it. A path that ends elsewhere (a port, an
# undriven net) is returned as it is, and the caller names it.
proc clock_path {pin} {
  global mux_cell
  set path {}
  set net [get_nets -quiet -of_objects [get_pins $pin]]
  while { [llength $net] == 1 } {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if { [llength $driver] != 1 } { break }
    set inst [get_full_name [$driver instance]]
    if { $inst eq $mux_cell } { lappend path $inst; break }
    lappend path $inst
    set input ""
    foreach candidate [get_pins -of_objects [$driver instance] -filter "direction == input"] {
      if { [get_property $candidate is_clock] || [string match */CLK $candidate] || [string match */A [get_full_name $candidate]] } {
        set input $candidate
        break
      }
    }
    if { $input eq "" } { break }
    set net [get_nets -quiet -of_objects $input]
  }
  return $path
}

proc branch_of {path} {
  global gate_refs
  foreach inst $path {
    if { [get_property [get_cells $inst] ref_name] in $gate_refs } {
      return $inst
    }
  }
  # free branch: named by the first buffer below the top's roots
  foreach inst [lreverse $path] {
    if { [string match clk_top_free* $inst] } { return "free" }
  }
  return "other"
}

# ------------------------------------------------------------------------------
# Top sinks of the core clock
# ------------------------------------------------------------------------------
set sinks {}
foreach pin [all_registers -clock $clock_name -clock_pins -edge_triggered] {
  set name [get_full_name $pin]
  if { [scope_of $name] ne "top" } { continue }
  lappend sinks $name
}
foreach inst $partition_insts {
  lappend sinks $inst/$clock_name
}
if { [llength $sinks] == 0 } { error "no top sink of $clock_name" }

set sink_rows {}
set untraced 0
foreach name $sinks {
  set time [late_arrival [get_pins $name]]
  if { $time eq "" } { continue }
  set path [clock_path $name]
  if { [lindex $path end] ne $mux_cell } { incr untraced; continue }
  set inst [get_cells [file dirname $name]]
  set kind [expr { [string match $partition* [get_property [get_cells [lindex [split $name /] 0]] ref_name]] && [string match */$clock_name $name] && [llength [split $name /]] == 2 ? "partition" :
                   ([lsearch -exact $sram_masters [get_property [get_cells [join [lrange [split $name /] 0 end-1] /]] ref_name]] >= 0 ? "sram" : "register") }]
  lappend sink_rows [list $name $time [lindex $path 0] [branch_of $path] [expr { [llength $path] - 1 }] $kind]
}
if { $untraced > 0 } {
  error "$untraced sinks of $clock_name do not trace back to $mux_cell"
}

if { $corner eq "slow" } {
  # by branch
  set branches [dict create]
  foreach row $sink_rows {
    lassign $row name time leaf branch depth kind
    dict lappend branches $branch [list $time $leaf $depth $kind]
  }
  set listing {}
  dict for { branch entries } $branches {
    set times  [lmap entry $entries { lindex $entry 0 }]
    set leaves [lsort -unique [lmap entry $entries { lindex $entry 1 }]]
    set depths [lmap entry $entries { lindex $entry 2 }]
    set kinds  [lsort -unique [lmap entry $entries { lindex $entry 3 }]]
    set gate_at ""
    if { $branch ni {free other} } {
      set gate_at [format %.3f [late_arrival [get_pins $branch/GCLK]]]
    }
    lappend listing [list $branch [llength $entries] [llength $leaves] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
      [expr { [tcl::mathop::+ {*}$times] / [llength $times] }] \
      [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths] [join $kinds ,] $gate_at]
  }
  set stream [open $::env(BRANCH_TABLE) w]
  puts $stream "# Top sinks of $clock_name by branch, flat, slow corner, late arrivals in ns (clock_branches.tcl)"
  puts $stream [format "# %-44s %6s %6s %7s %7s %7s %5s %5s %-18s %7s" Branch Sinks Leaves Earliest Latest Mean Depth0 Depth1 Kinds "Gate out"]
  foreach entry [lsort -index 3 -real $listing] {
    puts $stream [format "  %-44s %6d %6d %7.3f %7.3f %7.3f %5d %5d %-18s %7s" {*}$entry]
  }
  close $stream

  # every sink, for the balancing trials
  set stream [open $::env(BRANCH_TABLE).sinks w]
  puts $stream "# sink arrival leaf_driver branch depth kind"
  foreach row [lsort -index 1 -real $sink_rows] {
    puts $stream [join $row "\t"]
  }
  close $stream

  # arrivals of the top's registers in steps of 0.1 ns, gated and free apart
  set bins [dict create]
  foreach row $sink_rows {
    lassign $row name time leaf branch depth kind
    if { $kind ne "register" } { continue }
    set bin [format %.1f [expr { floor($time * 10.0) / 10.0 }]]
    dict incr bins "$bin [expr { $branch eq "free" ? "free" : ($branch eq "other" ? "other" : "gated") }]"
  }
  puts "Top registers by arrival (ns, bin start), gated and free:"
  foreach key [lsort [dict keys $bins]] {
    puts [format "  %-14s %6d" $key [dict get $bins $key]]
  }
  puts "Clock branches: [llength $sink_rows] sinks in [dict size $branches] branches, table in $::env(BRANCH_TABLE)"
  exit 0
}

# ------------------------------------------------------------------------------
# Hold buffers (fast corner)
# ------------------------------------------------------------------------------
set arrival_of [dict create]
set branch_of_sink [dict create]
foreach row $sink_rows {
  lassign $row name time leaf branch
  dict set arrival_of $name $time
  dict set branch_of_sink $name $branch
}

proc register_clock_pin {pin_name} {
  set inst [get_cells -quiet [file dirname $pin_name]]
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
    if { [get_property $pin is_register_clock] } { return [get_full_name $pin] }
  }
  return ""
}

proc point_facts {pin_name} {
  global arrival_of branch_of_sink
  if { [llength [get_ports -quiet $pin_name]] == 1 } { return [list port port -] }
  set scope [scope_of $pin_name]
  set clock_pin [register_clock_pin $pin_name]
  if { $clock_pin ne "" && [dict exists $arrival_of $clock_pin] } {
    return [list $scope [dict get $branch_of_sink $clock_pin] [dict get $arrival_of $clock_pin]]
  }
  set time ""
  if { $clock_pin ne "" } { set time [late_arrival [get_pins $clock_pin]] }
  set branch [expr { $scope eq "top" ? "other" : $scope }]
  return [list $scope $branch [expr { $time eq "" ? "-" : $time }]]
}

set block_buffers [lmap cell [get_cells -quiet hold*] { get_full_name $cell }]
if { [llength $block_buffers] == 0 } { error "no hold buffer (hold*) at the top" }

set mode $::env(TIMING_MODE)
set stream [open $::env(HOLD_TABLE) w]
puts $stream "# buffer mode start end start_scope end_scope start_branch end_branch launch_ns capture_ns slack_ns endpoint_kind ($mode, fast, clock_branches.tcl)"
set timed 0
set endpoint_path [dict create]
foreach buffer $block_buffers {
  set out [get_pins -quiet $buffer/X]
  if { [llength $out] != 1 } { error "hold buffer $buffer has no X pin" }
  set worst ""
  foreach endpoint [get_fanout -from $out -endpoints_only -flat] {
    set end [get_full_name $endpoint]
    if { ![dict exists $endpoint_path $end] } {
      set paths [find_timing_paths -to $endpoint -path_delay min -group_path_count 1]
      if { [llength $paths] == 0 } {
        dict set endpoint_path $end ""
      } else {
        set path [lindex $paths 0]
        dict set endpoint_path $end [list [get_full_name [get_property $path startpoint]] [get_property $path slack]]
      }
    }
    set found [dict get $endpoint_path $end]
    if { $found eq "" } { continue }
    lassign $found start slack
    if { $worst eq "" || $slack < [lindex $worst 2] } {
      set worst [list $start $end $slack]
    }
  }
  if { $worst eq "" } {
    puts $stream [join [list $buffer - - - - - - - - - - -] "\t"]
    continue
  }
  incr timed
  lassign $worst start end slack
  lassign [point_facts $start] start_scope start_branch launch
  lassign [point_facts $end] end_scope end_branch capture
  set cell [get_cells -quiet [file dirname $end]]
  set kind data
  if { [string match */SCD $end] || [string match */SCE $end] } { set kind scan }
  if { [llength [get_ports -quiet $end]] == 1 } { set kind port }
  if { [llength $cell] == 1 && [lsearch -exact $sram_masters [get_property $cell ref_name]] >= 0 } { set kind sram }
  if { $launch eq "-" } { set launch $capture }
  if { $capture eq "-" } { set capture $launch }
  if { $launch eq "-" } { set launch 0; set capture 0 }
  puts $stream [join [list $buffer $mode $start $end $start_scope $end_scope $start_branch $end_branch $launch $capture [format %.4f $slack] $kind] "\t"]
}
close $stream
puts "Hold buffers: [llength $block_buffers] at the top, $timed with a hold path in $mode mode"
