# ==============================================================================
# post_cts.tcl : SRAM lead, root delay, constraints and repair
# ==============================================================================

source [file join [file dirname [info script]] stage_report.tcl]

# ------------------------------------------------------------------------------
# SRAM clock lead
# ------------------------------------------------------------------------------
# The tree clocks the SRAMs ahead of the registers, which helps the read paths
# and input hold, but the SRAM pins count in the partition's skew. Where an
# SRAM leads the earliest register by more than SRAM_CLOCK_LEAD_MAX at the
# slow corner, a buffer is put in front of its clock pins.
proc sink_arrivals { clock corner } {
  set block [ord::get_db_block]
  set arrivals {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    set time [clock_arrival_at $pin $clock $corner]
    if { $time eq "" } { continue }
    set inst [$block findInst [get_full_name [$pin instance]]]
    lappend arrivals [list $time [$inst getName] [[$inst getMaster] isBlock] [get_full_name $pin]]
  }
  return $arrivals
}

proc earliest_register { arrivals } {
  set earliest 1e9
  foreach sink $arrivals {
    lassign $sink time - macro
    if { !$macro } { set earliest [expr { min($earliest, $time) }] }
  }
  return $earliest
}

set block [ord::get_db_block]
set clock $::env(CLOCK_ROOT_PORT)

estimate_parasitics -placement
set arrivals [sink_arrivals $clock slow]
set registers_from [earliest_register $arrivals]
# Where SRAM_CLOCK_CELLS is given, only those masters count as SRAMs here,
# so that a hardened partition, whose own tree comes behind its pin, keeps
# its lead.
foreach sink [lsort -real -index 0 $arrivals] {
  lassign $sink time name macro pin
  if { !$macro || [info exists delayed($pin)] } { continue }
  if { [info exists ::env(SRAM_CLOCK_CELLS)] &&
       ![string match $::env(SRAM_CLOCK_CELLS) [[[$block findInst $name] getMaster] getName]] } {
    continue
  }
  set lead [expr { $registers_from - $time }]
  if { $lead <= $::env(SRAM_CLOCK_LEAD_MAX) } { continue }

  # every pin of the macro on this clock net goes behind the buffer
  set net [[[$block findInst $name] findITerm [lindex [split $pin /] end]] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if { [[$iterm getInst] getName] eq $name } {
      set load $name/[[$iterm getMTerm] getName]
      set delayed($load) 1
      lappend loads [get_pins $load]
    }
  }
  insert_buffer -load_pins $loads -buffer_cell $::env(SRAM_CLOCK_BUFFER) \
    -buffer_name ${name}_clock_delay -net_name ${name}_clock
  puts [format "SRAM clock: %s led the registers by %.3f ns, %d pins buffered" $name $lead [llength $loads]]
}

# ------------------------------------------------------------------------------
# Root delay
# ------------------------------------------------------------------------------
# The top balances its own tree against the partition's share of the
# insertion budget. Buffers of the tree's own family are added between the
# clock pin and the tree while the mean arrival at the slow corner is more
# than half a buffer delay below CLOCK_INSERTION_TARGET. In the trial runs
# the routed mean came within 0.05 ns of this estimate, while the latest
# sink moved about 0.1 ns later.
proc mean_arrival { arrivals } {
  set sum 0.0
  set count 0
  foreach sink $arrivals {
    lassign $sink time - macro
    if { $macro } { continue }
    set sum [expr { $sum + $time }]
    incr count
  }
  if { $count == 0 } { utl::error FLW 970 "No register sinks for the mean clock arrival." }
  return [expr { $sum / $count }]
}

# The buffers go in front of the loads of the root net, beside its driver.
proc add_root_delay { clock net_name target } {
  set block  [ord::get_db_block]
  set dbu    [$block getDefUnits]
  set net    [$block findNet $net_name]
  set driver [lindex [$net getITerms] 0]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { set driver $iterm }
  }
  if { [$net getBTerms] ne "" } {
    set box [[lindex [$net getBTerms] 0] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
    set y [expr { [$box yMin] / double($dbu) - 10.0 }]
  } else {
    lassign [$driver getAvgXY] - x y
    set x [expr { $x / double($dbu) }]
    set y [expr { $y / double($dbu) }]
  }

  estimate_parasitics -placement
  set mean [mean_arrival [sink_arrivals $clock slow]]
  puts [format "Clock root: mean register arrival of %s at %.3f ns before root buffers, target %.3f ns" $clock $mean $target]
  set step 0.0
  set added 0
  while { $mean + $step / 2.0 < $target && $added < $::env(CLOCK_ROOT_BUFFERS_MAX) } {
    insert_buffer -net $net_name -buffer_cell $::env(CLOCK_ROOT_BUFFER) \
      -buffer_name ${clock}_root_delay_$added -net_name ${clock}_root_$added \
      -location [list $x $y]
    incr added
    estimate_parasitics -placement
    set previous $mean
    set mean [mean_arrival [sink_arrivals $clock slow]]
    set step [expr { $mean - $previous }]
  }
  puts [format "Clock root: %s has %d root buffers, mean register arrival at %.3f ns" $clock $added $mean]
  return $mean
}

# The top aims its own registers at the partitions' mean arrival: the
# arrival at their clk pins plus the mean inside a partition, which the
# partition's timing view records.
set root_net [[$block findBTerm $clock] getNet]
set root_net [$root_net getName]
set target $::env(CLOCK_INSERTION_TARGET)
if { [info exists ::env(CLOCK_DELAY_PIN)] && $::env(CLOCK_DELAY_PIN) ne "" } {
  set root_net [get_full_name [get_nets -of_objects [get_pins $::env(CLOCK_DELAY_PIN)]]]
}
if { [info exists ::env(PARTITION_CLOCK_FILE)] && $::env(PARTITION_CLOCK_FILE) ne "" } {
  if { ![file exists $::env(PARTITION_CLOCK_FILE)] } {
    utl::error FLW 971 "No partition clock figures in $::env(PARTITION_CLOCK_FILE)."
  }
  set stream [open $::env(PARTITION_CLOCK_FILE)]
  set inside ""
  foreach line [split [read $stream] "\n"] {
    regexp {^clock_mean_ns\s+(\S+)} $line -> inside
  }
  close $stream
  if { ![string is double -strict $inside] } {
    utl::error FLW 972 "No clock_mean_ns in $::env(PARTITION_CLOCK_FILE)."
  }
  estimate_parasitics -placement
  set pin_sum 0.0
  set pin_count 0
  foreach sink [sink_arrivals $clock slow] {
    lassign $sink time name macro
    if { $macro && [[[$block findInst $name] getMaster] getName] eq $::env(PARTITION_CELL) } {
      set pin_sum [expr { $pin_sum + $time }]
      incr pin_count
    }
  }
  if { $pin_count == 0 } { utl::error FLW 973 "No $::env(PARTITION_CELL) clock pins found." }
  set target [expr { $pin_sum / $pin_count + $inside }]
  puts [format "Clock root: partitions' pins at %.3f ns, their registers at %.3f ns mean" \
    [expr { $pin_sum / $pin_count }] $target]
}

proc pins_mean { clock pins } {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set time [clock_arrival_at [get_pins $pin] $clock slow]
    if { $time eq "" } { continue }
    set sum [expr { $sum + $time }]
    incr count
  }
  if { $count == 0 } { utl::error FLW 974 "No clock arrivals at the band's sinks." }
  return [expr { $sum / $count }]
}

# Delay buffers behind the driver of a net until the mean arrival at the
# given pins reaches the target.
proc delay_net_until { clock pin pins target } {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set net   [get_full_name [get_nets -of_objects [get_pins $pin]]]
  lassign [[$block findInst [get_full_name [[get_pins $pin] instance]]] getLocation] x y
  set x [expr { double($x) / $dbu }]
  set y [expr { double($y) / $dbu }]
  estimate_parasitics -placement
  set mean [pins_mean $clock $pins]
  set step $::env(CLOCK_DELAY_STEP)
  set added 0
  while { $mean + $step / 2.0 < $target && $added < $::env(CLOCK_ROOT_BUFFERS_MAX) } {
    set stem [string map {/ _} $pin]_delay_$added
    insert_buffer -net $net -buffer_cell $::env(CLOCK_ROOT_BUFFER) \
      -buffer_name $stem -net_name ${stem}_net -location [list $x $y]
    set net [get_full_name [get_nets -of_objects [get_pins [get_full_name [lindex [get_cells $stem*] end]]/X]]]
    incr added
    estimate_parasitics -placement
    set previous $mean
    set mean [pins_mean $clock $pins]
    set step [expr { $mean - $previous }]
  }
  puts [format "Clock delay: %d buffers behind %s, mean arrival %.3f ns (target %.3f ns)" $added $pin $mean $target]
  return $mean
}

# ------------------------------------------------------------------------------
# Gated branches (top)
# ------------------------------------------------------------------------------
# The tree builder builds the tree behind each clock gate on its own, and
# balances the gates' clock pins, not the registers behind them: on the
# fifth pass a gate with 5 registers clocked them at 2.53 ns and one with
# 414 at 3.70 ns, from gate outputs that all lay within 2.29 to 2.52 ns.
# Each gate whose registers' mean arrival at the slow corner lies more than
# half a buffer's delay before the target gets buffers of
# CLOCK_BRANCH_BUFFER between its output and the tree behind it, one a
# round for every such gate, until its mean reaches the target. Gates later
# than the target keep their tree.
proc gate_of_sink { inst_name pin_name } {
  set block [ord::get_db_block]
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set net [$iterm getNet]
  for { set level 0 } { $net ne "NULL" && $level < 40 } { incr level } {
    set driver NULL
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } { set driver $candidate; break }
    }
    if { $driver eq "NULL" } { return "" }
    set inst [$driver getInst]
    if { [string match $::env(CLOCK_GATE_CELLS) [[$inst getMaster] getName]] } {
      return [$inst getName]
    }
    if { ![is_buffer_master [$inst getMaster]] } { return "" }
    set net NULL
    foreach candidate [$inst getITerms] {
      if { [$candidate isInputSignal] && [$candidate getNet] ne "NULL" } { set net [$candidate getNet] }
    }
  }
  return ""
}

proc is_buffer_master { master } {
  return [get_property [lindex [get_lib_cells */[$master getName]] 0] is_buffer]
}

proc gate_means { clock groups } {
  set means [dict create]
  dict for { gate pins } $groups {
    dict set means $gate [pins_mean $clock $pins]
  }
  return $means
}

if { [info exists ::env(CLOCK_BRANCH_BUFFER)] && $::env(CLOCK_BRANCH_BUFFER) ne "" && $target > 0 } {
  set dbu [$block getDefUnits]
  estimate_parasitics -placement
  set groups [dict create]
  foreach sink [sink_arrivals $clock slow] {
    lassign $sink time name macro pin
    if { $macro } { continue }
    set gate [gate_of_sink $name [lindex [split $pin /] end]]
    if { $gate eq "" } { continue }
    dict lappend groups $gate $pin
  }
  if { [dict size $groups] == 0 } { utl::error FLW 976 "No registers behind a clock gate of $clock." }

  set means [gate_means $clock $groups]
  set before $means
  set step  [dict create]
  set chain [dict create]
  dict for { gate mean } $means {
    dict set step $gate $::env(CLOCK_DELAY_STEP)
    dict set chain $gate [get_full_name [get_nets -of_objects [get_pins $gate/$::env(CLOCK_GATE_OUT_PIN)]]]
  }
  set added [dict create]
  for { set round 0 } { $round < $::env(CLOCK_BRANCH_BUFFERS_MAX) } { incr round } {
    set lifted 0
    dict for { gate mean } $means {
      if { $mean + [dict get $step $gate] / 2.0 >= $target } { continue }
      lassign [[$block findInst $gate] getLocation] x y
      set net [dict get $chain $gate]
      set stem [regsub -all {[^A-Za-z0-9_]+} $gate _]_branch_$round
      catch { unset_dont_touch [get_nets $net] }
      insert_buffer -net $net -buffer_cell $::env(CLOCK_BRANCH_BUFFER) \
        -buffer_name $stem -net_name ${stem}_net -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
      set new_net [get_full_name [get_nets -of_objects [get_pins [get_full_name [lindex [get_cells $stem*] end]]/X]]]
      [$block findNet $new_net] setSigType CLOCK
      dict set chain $gate $new_net
      dict incr added $gate
      incr lifted
    }
    if { $lifted == 0 } { break }
    estimate_parasitics -placement
    set previous $means
    set means [gate_means $clock $groups]
    dict for { gate mean } $means {
      set moved [expr { $mean - [dict get $previous $gate] }]
      if { $moved > 0.01 } { dict set step $gate $moved }
    }
    puts "Clock branches: round $round, $lifted gates lifted"
  }
  set total 0
  foreach gate [lsort [dict keys $means]] {
    set count [expr { [dict exists $added $gate] ? [dict get $added $gate] : 0 }]
    incr total $count
    puts [format "Clock branch %-60s %4d registers %2d buffers, mean %.3f -> %.3f ns" $gate \
      [llength [dict get $groups $gate]] $count [dict get $before $gate] [dict get $means $gate]]
  }
  set low  [tcl::mathfunc::min {*}[dict values $means]]
  set high [tcl::mathfunc::max {*}[dict values $means]]
  puts [format "Clock branches: %d gates, %d buffers, gate means %.3f to %.3f ns (target %.3f ns)" \
    [dict size $means] $total $low $high $target]
  set branch_means $means
  detailed_placement
}

# The top's registers behind clock gates are set at the partitions' mean,
# and those without a gate (their own root, trunk.tcl) at the gated mean.
# Where each gate's branch has been lifted to the target already, a delay
# at the gated root would only move the gates after the target further
# out, so the gated root gets none and the free root aims at the target.
set core_mean $target
if { [info exists ::clock_free_pins] && $target > 0 } {
  set gated_pins {}
  foreach sink [sink_arrivals $clock slow] {
    lassign $sink time name macro pin
    if { $macro || $pin in $::clock_free_pins } { continue }
    lappend gated_pins $pin
  }
  set root_pin [get_full_name [lindex [get_cells clk_top_root*] end]]/X
  set free_pin [get_full_name [lindex [get_cells clk_top_free*] end]]/X
  if { [info exists branch_means] } {
    estimate_parasitics -placement
    set gated_mean [pins_mean $clock $gated_pins]
    puts [format "Clock delay: none behind %s, gated mean arrival %.3f ns (target %.3f ns)" $root_pin $gated_mean $target]
    delay_net_until $clock $free_pin $::clock_free_pins $target
  } else {
    set gated_mean [delay_net_until $clock $root_pin $gated_pins $target]
    delay_net_until $clock $free_pin $::clock_free_pins $gated_mean
  }
} elseif { $target > 0 } {
  set core_mean [add_root_delay $clock $root_net $target]
}

# The TAP's registers take the test clock directly, the core registers
# through the clock muxes. The TAP's tree is delayed to the core's test
# clock mean: the partitions' mean, less the core clock's arrival at the
# mux, plus the test clock's (review row CR-3).
if { [info exists ::env(TEST_CLOCK_PORT)] && $target > 0 } {
  set mux $::env(CLOCK_ROOT_CELL)
  estimate_parasitics -placement
  set clock_at_mux [clock_arrival_at [get_pins $mux/$::env(CLOCK_MUX_PIN)] $clock slow]
  set test_at_mux  [clock_arrival_at [get_pins $mux/$::env(TEST_CLOCK_MUX_PIN)] $::env(TEST_CLOCK_PORT) slow]
  if { $clock_at_mux eq "" || $test_at_mux eq "" } {
    utl::error FLW 975 "No clock arrival at the core clock mux's inputs."
  }
  set test_target [expr { $target - $clock_at_mux + $test_at_mux }]
  # In the functional mode the muxes pass the core clock, so the test
  # clock reaches only the TAP's registers.
  set tap_pins {}
  foreach pin [all_registers -clock $::env(TEST_CLOCK_PORT) -clock_pins] {
    lappend tap_pins [get_full_name $pin]
  }
  set tap_pin [get_full_name [lindex [get_cells jtag_tap_root*] end]]/X
  delay_net_until $::env(TEST_CLOCK_PORT) $tap_pin $tap_pins $test_target
}

# Band trees (partition)
# Each band's tree hangs on a tap of the spine (spine.tcl), and the bands
# nearer the pin are delayed in front of their taps to the latest band's
# mean. A small buffer there drives the tap alone, which gives steps of
# about 0.1 ns, where one behind the tap drove the band's tree (0.3 ns).

if { [info exists ::clock_bands] } {
  estimate_parasitics -placement
  set band_means [dict create]
  dict for { name entry } $::clock_bands {
    dict set band_means $name [pins_mean $clock [lindex $entry 1]]
  }
  set latest [tcl::mathfunc::max {*}[dict values $band_means]]
  dict for { name entry } $::clock_bands {
    lassign $entry tap pins
    set mean [dict get $band_means $name]
    set inst [$block findInst $tap]
    lassign [$inst getLocation] x y
    set x [expr { double($x) / [$block getDefUnits] }]
    set y [expr { double($y) / [$block getDefUnits] }]
    set step $::env(CLOCK_DELAY_STEP)
    set added 0
    set load $tap/A
    while { $mean + $step / 2.0 < $latest && $added < $::env(CLOCK_ROOT_BUFFERS_MAX) } {
      set feed [get_nets -of_objects [get_pins $load]]
      unset_dont_touch $feed
      insert_buffer -load_pins [get_pins $load] -buffer_cell $::env(CLOCK_DELAY_BUFFER) \
        -buffer_name ${tap}_delay_$added -net_name ${tap}_delayed_$added -location [list $x $y]
      set_dont_touch $feed
      set load [get_full_name [lindex [get_cells ${tap}_delay_$added*] end]]/A
      incr added
      estimate_parasitics -placement
      set previous $mean
      set mean [pins_mean $clock $pins]
      set step [expr { $mean - $previous }]
    }
    puts [format "Clock band %s: %d delay buffers, mean arrival %.3f ns (latest band %.3f ns)" \
      $name $added $mean $latest]
  }
}

# In the test modes the top puts the test clock on every clock pin, and the
# paths between the domains are then timed for hold. The other trees are
# therefore delayed to the core clock's mean arrival.
foreach other $::env(CLOCK_MATCHED_PORTS) {
  add_root_delay $other [[[$block findBTerm $other] getNet] getName] $core_mean
}

# Registers that drive ports with a tighter clock budget get an earlier
# branch (top only).
if { [info exists ::env(EARLY_CLOCK_TCL)] && $::env(EARLY_CLOCK_TCL) ne "" } {
  source $::env(EARLY_CLOCK_TCL)
}

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------
# The flow's port buffering passes over inputs under case analysis, such as
# the scan inputs, so each input that still drives logic directly gets a
# buffer here. Timing repair removed port buffers in a trial, so every buffer
# right at a port is then kept from the repairs.
set clock_ports {}
foreach each_clock [all_clocks] {
  foreach source [get_property $each_clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports } { continue }
  set net [$bterm getNet]
  if { $net eq "NULL" } { continue }
  # An input's antenna diode stays on the pin's own net.
  set direct 0
  set loads {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { ![$iterm isInputSignal] } { continue }
    if { [info exists ::env(PORT_DIODE_CELL)] && [$master getName] eq $::env(PORT_DIODE_CELL) } { continue }
    lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if { ![is_buffer_master $master] } { set direct 1 }
  }
  if { !$direct } { continue }
  set stem [string map {[ _ ] {}} [$bterm getName]]
  insert_buffer -load_pins [get_pins $loads] -buffer_cell $::env(INPUT_PORT_BUFFER) \
    -buffer_name ${stem}_input -net_name ${stem}_buffered
  puts "Input port [$bterm getName]: buffered"
}
detailed_placement

set kept 0
foreach bterm [$block getBTerms] {
  if { [$bterm getName] in $clock_ports || [$bterm getNet] eq "NULL" } { continue }
  if { [$bterm getIoType] ni {INPUT OUTPUT} || [$bterm getSigType] in {POWER GROUND} } { continue }
  set iterms {}
  foreach iterm [[$bterm getNet] getITerms] {
    if { [info exists ::env(PORT_DIODE_CELL)] &&
         [[[$iterm getInst] getMaster] getName] eq $::env(PORT_DIODE_CELL) } { continue }
    lappend iterms $iterm
  }
  if { [$bterm getIoType] eq "INPUT" && [llength $iterms] != 1 } { continue }
  foreach iterm $iterms {
    if { [$bterm getIoType] eq "OUTPUT" && ![$iterm isOutputSignal] } { continue }
    set inst [$iterm getInst]
    if { [is_buffer_master [$inst getMaster]] } {
      $inst setDoNotTouch 1
      incr kept
    }
  }
}
puts "Port buffers: $kept kept from the repairs."

# ------------------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------------------
# Port budgets count from the mean register arrival, which the constraints
# take from the tree only once it is marked as built. The flow has dropped
# its own path to the constraints by this stage.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_stage 4_1_cts_tree

# ------------------------------------------------------------------------------
# Setup and hold repair
# ------------------------------------------------------------------------------
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 4_1_cts
