# ==============================================================================
# late_gates.tcl : earlier clock for the top's deepest gated branches
# ==============================================================================

# Sourced by post_cts.tcl after the gated branches are lifted, within its
# scope: target, clock, block and the gate groups come from there. A gate
# whose registers' mean lies more than CLOCK_BRANCH_LATE after the target
# takes its clock from an earlier net of the tree: a root buffer beside the
# driver of the first net up its clock path that is earlier by the lateness
# and CLOCK_BRANCH_ROOM, with an input to spare, drives the gate's clock pin
# on the trunk layers. Delay buffers in front of that root then bring the
# gate's mean back to the target. On the build of commit 4461057 the
# deepest gate's registers came at 3.79 to 3.91 ns routed, against the
# partitions' 3.01 to 3.52 ns.
#
# The root of the registers without a gate (clk_top_free, trunk.tcl) is
# treated like a gate here. Delays behind it can only make it later, and
# with the partition views of release 1.4 the tree builder hung it 1.2 ns
# below clk_top_root, so that its registers' mean lay 0.32 ns after the
# target at this stage and came at 3.47 to 3.81 ns routed, 0.35 ns after
# the latest gated branch's mean.

proc output_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { return $iterm }
  }
  return NULL
}

proc input_net_of { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } { return [$iterm getNet] }
  }
  return NULL
}

proc iterm_arrival { iterm clock } {
  return [clock_arrival_at [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $clock slow]
}

if { [info exists groups] && [info exists means] && $target > 0 } {
  set dbu         [$block getDefUnits]
  set root_master [[ord::get_db] findMaster $::env(CLOCK_BRANCH_ROOT_BUFFER)]
  set delay_master [[ord::get_db] findMaster $::env(CLOCK_BRANCH_BUFFER)]
  estimate_parasitics -placement
  set late_means [gate_means $clock $groups]
  set branch_pins $groups
  set free_root ""
  if { [info exists ::clock_free_pins] } {
    foreach cell [get_cells clk_top_free*] {
      if { [regexp {^clk_top_free[0-9]*$} [get_full_name $cell]] } { set free_root [get_full_name $cell] }
    }
    if { $free_root eq "" } { utl::error FLW 1223 "No free clock root clk_top_free." }
    dict set branch_pins $free_root $::clock_free_pins
    dict set late_means $free_root [pins_mean $clock $::clock_free_pins]
  }

  # earlier feeds
  set moved {}
  dict for { gate mean } $late_means {
    set late [expr { $mean - $target }]
    if { $late <= $::env(CLOCK_BRANCH_LATE) } { continue }
    set gate_inst   [$block findInst $gate]
    set clock_pin   [expr { $gate eq $free_root ? $::env(EARLY_CLOCK_BUFFER_IN) : $::env(CLOCK_GATE_CLOCK_PIN) }]
    set clock_iterm [$gate_inst findITerm $clock_pin]
    set gate_at     [iterm_arrival $clock_iterm $clock]
    set net  [$clock_iterm getNet]
    set feed NULL
    for { set level 0 } { $level < 12 && $gate_at ne "" } { incr level } {
      set driver [output_of $net]
      if { $driver eq "NULL" || ![is_buffer_master [[$driver getInst] getMaster]] } { break }
      set up [input_net_of [$driver getInst]]
      if { $up eq "NULL" || [output_of $up] eq "NULL" } { break }
      set up_at [iterm_arrival [output_of $up] $clock]
      if { $up_at eq "" } { break }
      set net $up
      if { [$up getITermCount] < $::env(CLOCK_FANOUT_MAX) &&
           $up_at <= $gate_at - $late - $::env(CLOCK_BRANCH_ROOM) } {
        set feed $up
        break
      }
    }
    if { $feed eq "NULL" } {
      puts [format "Late gate %s: %.3f ns after the target, no earlier net with an input to spare" $gate $late]
      continue
    }
    set stem [regsub -all {[^A-Za-z0-9_]+} $gate _]_feed
    set root [odb::dbInst_create $block $root_master $stem]
    set root_net [odb::dbNet_create $block ${stem}_net]
    $root_net setSigType CLOCK
    $root setLocation {*}[[[output_of $feed] getInst] getLocation]
    $root setPlacementStatus PLACED
    [$root findITerm $::env(EARLY_CLOCK_BUFFER_IN)] connect $feed
    [$root findITerm $::env(EARLY_CLOCK_BUFFER_OUT)] connect $root_net
    $clock_iterm disconnect
    $clock_iterm connect $root_net
    keep_nets_on_layers [list ${stem}_net] $::env(CLOCK_TRUNK_LAYERS)
    lappend moved [list $gate $root]
    puts [format "Late gate %s: %.3f ns after the target, clock taken from %s" $gate $late [$feed getName]]
  }

  if { [llength $moved] > 0 } {
    global_connect
    detailed_placement
    estimate_parasitics -placement

    # back to the target
    set delays 0
    foreach entry $moved {
      lassign $entry gate root
      set pins [dict get $branch_pins $gate]
      set mean [pins_mean $clock $pins]
      set step $::env(CLOCK_DELAY_STEP)
      set added 0
      while { $mean + $step / 2.0 < $target && $added < $::env(CLOCK_BRANCH_BUFFERS_MAX) } {
        set feed [[$root findITerm $::env(EARLY_CLOCK_BUFFER_IN)] getNet]
        set name [regsub -all {[^A-Za-z0-9_]+} $gate _]_feed_delay_$added
        set delay [odb::dbInst_create $block $delay_master $name]
        set delayed [odb::dbNet_create $block ${name}_net]
        $delayed setSigType CLOCK
        $delay setLocation {*}[$root getLocation]
        $delay setPlacementStatus PLACED
        [$delay findITerm $::env(EARLY_CLOCK_BUFFER_IN)] connect $feed
        [$delay findITerm $::env(EARLY_CLOCK_BUFFER_OUT)] connect $delayed
        set input [$root findITerm $::env(EARLY_CLOCK_BUFFER_IN)]
        $input disconnect
        $input connect $delayed
        incr added
        incr delays
        estimate_parasitics -placement
        set previous $mean
        set mean [pins_mean $clock $pins]
        if { $mean - $previous > 0.01 } { set step [expr { $mean - $previous }] }
      }
      puts [format "Late gate %s: %d delay buffers in front of its feed, mean %.3f ns (target %.3f ns)" \
        $gate $added $mean $target]
    }
    if { $delays > 0 } {
      global_connect
      detailed_placement
    }
    estimate_parasitics -placement
    set late_means [gate_means $clock $groups]
    puts [format "Late gates: %d moved, gate means now %.3f to %.3f ns" [llength $moved] \
      [tcl::mathfunc::min {*}[dict values $late_means]] [tcl::mathfunc::max {*}[dict values $late_means]]]
    if { $free_root ne "" } {
      puts [format "Late gates: registers behind %s now at %.3f ns mean" $free_root [pins_mean $clock $::clock_free_pins]]
    }
  }
}

# The north output registers
source [file join [file dirname [info script]] early_clock.tcl]
