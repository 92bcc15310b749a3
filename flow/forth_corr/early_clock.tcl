# ==============================================================================
# early_clock.tcl : earlier clock for the north output registers
# ==============================================================================

# The registers that drive the north outputs must be clocked at most
# EARLY_CLOCK_TARGET after the port edge, while the balanced tree clocks the
# top near the partitions' mean. Each group of up to EARLY_CLOCK_FANOUT such
# registers gets a buffer of its own, fed from the first net of its clock
# path whose arrival leaves room for that buffer.

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc pin_arrival { pin_name } {
  return [clock_arrival_at [get_pins $pin_name] $::env(CLOCK_ROOT_PORT) slow]
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] || [[$iterm getMTerm] getIoType] eq "OUTPUT" } { return $iterm }
  }
  return NULL
}

# ------------------------------------------------------------------------------
# North output registers
# ------------------------------------------------------------------------------
set ports [get_ports $::env(EARLY_CLOCK_PORTS)]
set registers {}
foreach pin [get_fanin -to $ports -startpoints_only -flat] {
  if { [get_property $pin is_port] } { continue }
  set inst [$block findInst [get_full_name [$pin instance]]]
  if { $inst eq "NULL" || [[$inst getMaster] isBlock] } { continue }
  lappend registers $inst
}
set registers [lsort -unique $registers]
if { [llength $registers] == 0 } {
  utl::error FLW 962 "No registers drive $::env(EARLY_CLOCK_PORTS)."
}

# Registers after the floor, where one is given, get branches of their
# own: on the free tree's leaves their routed arrival came 0.19 ns after
# the estimate, against 0.01 ns on an early branch.
set select_after $::env(EARLY_CLOCK_TARGET)
if { [info exists ::env(EARLY_CLOCK_FLOOR)] && $::env(EARLY_CLOCK_FLOOR) ne "" } {
  set select_after $::env(EARLY_CLOCK_FLOOR)
}

estimate_parasitics -placement
set late {}
foreach inst $registers {
  set clock_pin [$inst findITerm $::env(EARLY_CLOCK_PIN)]
  if { $clock_pin eq "NULL" } { continue }
  set arrival [pin_arrival [$inst getName]/$::env(EARLY_CLOCK_PIN)]
  if { $arrival ne "" && $arrival > $select_after } {
    lappend late [list $inst $arrival]
  }
}
puts "Early clock: [llength $registers] north output registers, [llength $late] clocked after $select_after ns."

# ------------------------------------------------------------------------------
# Clusters by place
# ------------------------------------------------------------------------------
# Registers are taken from west to east, and a cluster ends where the next
# register lies more than EARLY_CLOCK_SPAN um east of the cluster's first.
# The fourth pass grouped by count alone, so the code_ready register, 2.8 mm
# west of the dump registers, shared their branch and its clock slew reached
# 471 ps against 150 ps.
set ordered {}
foreach entry $late {
  lassign [[lindex $entry 0] getLocation] x y
  lappend ordered [list $x $y {*}$entry]
}
set ordered [lsort -integer -index 0 $ordered]

set span [expr { round($::env(EARLY_CLOCK_SPAN) * $dbu) }]
set clusters {}
set cluster {}
foreach member $ordered {
  if { [llength $cluster] > 0 && [lindex $member 0] - [lindex $cluster 0 0] > $span } {
    lappend clusters $cluster
    set cluster {}
  }
  lappend cluster $member
}
if { [llength $cluster] > 0 } { lappend clusters $cluster }
puts "Early clock: [llength $clusters] clusters within $::env(EARLY_CLOCK_SPAN) um"

proc clock_input { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" } {
      return [$iterm getNet]
    }
  }
  return NULL
}

# ------------------------------------------------------------------------------
# Roots and branches of each cluster
# ------------------------------------------------------------------------------
# The first full pass hung nine branch buffers on one net of the tree, which
# then drove ten pins (the kit's fanout limit is 8), and each branch drew a
# long wire from wherever that net lay. Each cluster's branches now hang on
# root buffers of its own, placed beside the driver of the cluster's feed
# net, which is the first net of its clock path with an arrival that leaves
# EARLY_CLOCK_ROOM for the root and the branch.
set root_master   [[ord::get_db] findMaster $::env(EARLY_CLOCK_ROOT_BUFFER)]
set buffer_master [[ord::get_db] findMaster $::env(EARLY_CLOCK_BUFFER)]
set cluster_roots {}
set root_total 0
set group 0

foreach cluster $clusters {
  set branch_count [expr { ([llength $cluster] + $::env(EARLY_CLOCK_FANOUT) - 1) / $::env(EARLY_CLOCK_FANOUT) }]
  set root_count [expr { ($branch_count + $::env(EARLY_CLOCK_FEED_MAX) - 1) / $::env(EARLY_CLOCK_FEED_MAX) }]

  set inst [lindex $cluster 0 2]
  set net [[$inst findITerm $::env(EARLY_CLOCK_PIN)] getNet]
  set feed NULL
  while { $net ne "NULL" } {
    set driver [driver_of $net]
    if { $driver eq "NULL" } { break }
    set arrival [pin_arrival [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    if { $arrival ne "" && $arrival <= $::env(EARLY_CLOCK_TARGET) - $::env(EARLY_CLOCK_ROOM) &&
         [$net getITermCount] - 1 + $root_count <= $::env(EARLY_CLOCK_FEED_MAX) } {
      set feed $net
      break
    }
    set net [clock_input [$driver getInst]]
  }
  if { $feed eq "NULL" } {
    utl::error FLW 963 "No clock net early enough for [$inst getName]."
  }

  set roots {}
  set root_nets {}
  for { set index 0 } { $index < $root_count } { incr index } {
    set root [odb::dbInst_create $block $root_master early_clock_root_$root_total]
    set root_net [odb::dbNet_create $block early_clock_root_${root_total}_net]
    $root_net setSigType CLOCK
    $root setLocation {*}[[[driver_of $feed] getInst] getLocation]
    $root setPlacementStatus PLACED
    [$root findITerm $::env(EARLY_CLOCK_BUFFER_IN)] connect $feed
    [$root findITerm $::env(EARLY_CLOCK_BUFFER_OUT)] connect $root_net
    lappend roots $root
    lappend root_nets $root_net
    incr root_total
  }
  # The roots' nets run far to the branches, on the trunk layers, whose
  # wires come out close to the estimate: on Metal2 and Metal3 the code_ready
  # register's branch came 0.32 ns after it.
  keep_nets_on_layers [lmap net $root_nets { $net getName }] $::env(CLOCK_TRUNK_LAYERS)
  puts "Early clock: [llength $cluster] registers from x [expr { [lindex $cluster 0 0] / $dbu }] um, $root_count root buffers on [$feed getName]"

  set branch 0
  for { set first 0 } { $first < [llength $cluster] } { incr first $::env(EARLY_CLOCK_FANOUT) } {
    set members [lrange $cluster $first [expr { $first + $::env(EARLY_CLOCK_FANOUT) - 1 }]]
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 0]
      incr sum_y [lindex $member 1]
    }
    set name early_clock_$group
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set leaf [odb::dbNet_create $block ${name}_net]
    $leaf setSigType CLOCK
    $buffer setLocation [expr { $sum_x / [llength $members] }] [expr { $sum_y / [llength $members] }]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm $::env(EARLY_CLOCK_BUFFER_IN)] connect [lindex $root_nets [expr { $branch * $root_count / $branch_count }]]
    [$buffer findITerm $::env(EARLY_CLOCK_BUFFER_OUT)] connect $leaf
    foreach member $members {
      set clock_pin [[lindex $member 2] findITerm $::env(EARLY_CLOCK_PIN)]
      $clock_pin disconnect
      $clock_pin connect $leaf
    }
    incr branch
    incr group
  }

  set registers_of_cluster {}
  foreach member $cluster { lappend registers_of_cluster [lindex $member 2] }
  lappend cluster_roots [list $roots $registers_of_cluster]
}
puts "Early clock: $group branches of up to $::env(EARLY_CLOCK_FANOUT) registers"

global_connect
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Roots still late
# ------------------------------------------------------------------------------
# A cluster's roots move up the tree, a level at a time, while the latest of
# its registers comes after the target.
proc latest_of { registers } {
  set latest 0.0
  foreach inst $registers {
    set arrival [pin_arrival [$inst getName]/$::env(EARLY_CLOCK_PIN)]
    if { $arrival ne "" } { set latest [expr { max($latest, $arrival) }] }
  }
  return $latest
}

foreach entry $cluster_roots {
  lassign $entry roots cluster_registers
  for { set pass 0 } { $pass < $::env(EARLY_CLOCK_PASSES) } { incr pass } {
    set latest [latest_of $cluster_registers]
    if { $latest <= $::env(EARLY_CLOCK_TARGET) } { break }
    set net [[[lindex $roots 0] findITerm $::env(EARLY_CLOCK_BUFFER_IN)] getNet]
    while { 1 } {
      set driver [driver_of $net]
      if { $driver eq "NULL" } { set net NULL; break }
      set net [clock_input [$driver getInst]]
      if { $net eq "NULL" || [$net getITermCount] - 1 + [llength $roots] <= $::env(EARLY_CLOCK_FEED_MAX) } { break }
    }
    if { $net eq "NULL" } { break }
    foreach root $roots {
      set input [$root findITerm $::env(EARLY_CLOCK_BUFFER_IN)]
      $input disconnect
      $input connect $net
    }
    puts [format "Early clock: latest at %.3f ns, roots of [[lindex $roots 0] getName] moved up to %s" $latest [$net getName]]
    estimate_parasitics -placement
  }
}

# ------------------------------------------------------------------------------
# Roots early
# ------------------------------------------------------------------------------
# With the gated branches lifted to the partitions' mean, the window starts
# near the partitions' earliest registers, and a cluster fed from the free
# root came 0.5 ns before it. Buffers go in front of a cluster's roots while
# its latest register lies more than half a step before EARLY_CLOCK_FLOOR.
if { [info exists ::env(EARLY_CLOCK_FLOOR)] && $::env(EARLY_CLOCK_FLOOR) ne "" } {
  set delay_master [[ord::get_db] findMaster $::env(EARLY_CLOCK_DELAY_BUFFER)]
  set delay_count 0
  foreach entry $cluster_roots {
    lassign $entry roots cluster_registers
    set latest [latest_of $cluster_registers]
    set step 0.10
    set added 0
    while { $latest + $step / 2.0 < $::env(EARLY_CLOCK_FLOOR) && $added < $::env(EARLY_CLOCK_DELAYS_MAX) } {
      set feed [[[lindex $roots 0] findITerm $::env(EARLY_CLOCK_BUFFER_IN)] getNet]
      set delay [odb::dbInst_create $block $delay_master early_clock_delay_$delay_count]
      set delayed [odb::dbNet_create $block early_clock_delay_${delay_count}_net]
      $delayed setSigType CLOCK
      $delay setLocation {*}[[lindex $roots 0] getLocation]
      $delay setPlacementStatus PLACED
      [$delay findITerm $::env(EARLY_CLOCK_BUFFER_IN)] connect $feed
      [$delay findITerm $::env(EARLY_CLOCK_BUFFER_OUT)] connect $delayed
      foreach root $roots {
        set input [$root findITerm $::env(EARLY_CLOCK_BUFFER_IN)]
        $input disconnect
        $input connect $delayed
      }
      incr delay_count
      incr added
      estimate_parasitics -placement
      set previous $latest
      set latest [latest_of $cluster_registers]
      if { $latest - $previous > 0.01 } { set step [expr { $latest - $previous }] }
    }
    puts [format "Early clock: %d delay buffers in front of [[lindex $roots 0] getName], latest at %.3f ns" $added $latest]
  }
  if { $delay_count > 0 } {
    global_connect
    detailed_placement
    estimate_parasitics -placement
  }
}

puts [format "Early clock: north output registers now clocked at most %.3f ns after the port edge." [latest_of $registers]]
