# ==============================================================================
# scan_stitch.tcl : scan chains stitched by location
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set chain_count $::env(SCAN_CHAINS)

set scan_names {}
foreach pair $::env(SCAN_CELLS) {
  lappend scan_names [lindex [split $pair :] 1]
}

# scan flops and their clock domains
# A domain is a clock and an edge. Flops of one domain stay together in a
# chain, and a lockup latch is put where a chain passes to another domain.
set flops {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] in $scan_names } {
    lappend flops $inst
  }
}
foreach clock [all_clocks] {
  foreach edge {rise fall} {
    foreach reg [all_registers -${edge}_clock [get_name $clock] -edge_triggered] {
      set name [[sta::sta_to_db_inst $reg] getName]
      if { ![info exists domain($name)] } {
        set domain($name) "[get_name $clock]/$edge"
      }
    }
  }
}
foreach inst $flops {
  if { ![info exists domain([$inst getName])] } {
    utl::error FLW 960 "Scan flop [$inst getName] has no clock."
  }
}

# runs of flops
# A flop whose Q goes to nothing but the D pin of another scan flop of its
# domain (a synchronizer stage, say) is stitched right before that flop, so
# that no chain ends on a synchronizer's first stage.
foreach inst $flops {
  set net [[$inst findITerm Q] getNet]
  if { $net eq "NULL" } { continue }
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } { lappend sinks $iterm }
  }
  if { [llength $sinks] != 1 || [llength [$net getBTerms]] != 0 } { continue }
  set sink [lindex $sinks 0]
  set next_inst [$sink getInst]
  if { [[$sink getMTerm] getName] eq "D" && [[$next_inst getMaster] getName] in $scan_names
       && $domain([$next_inst getName]) eq $domain([$inst getName]) } {
    set follower([$inst getName]) $next_inst
    set leader([$next_inst getName]) 1
  }
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

set runs {}
foreach inst $flops {
  if { [info exists leader([$inst getName])] } { continue }
  set run [list $inst]
  set name [$inst getName]
  while { [info exists follower($name)] } {
    set next_inst $follower($name)
    lappend run $next_inst
    set name [$next_inst getName]
  }
  lassign [centre $inst] x y
  lappend runs_of($domain([$inst getName])) [list $x $y $run]
}

# serpentine order: north along the west half, south along the east half
proc serpentine { runs } {
  if { [llength $runs] < 2 } { return $runs }
  set by_x   [lsort -integer -index 0 $runs]
  set half   [expr { [llength $by_x] / 2 }]
  set west   [lsort -integer -index 1 [lrange $by_x 0 [expr { $half - 1 }]]]
  set east   [lsort -integer -decreasing -index 1 [lrange $by_x $half end]]
  return [concat $west $east]
}

proc run_length { runs } {
  set length 0
  foreach run $runs { incr length [llength [lindex $run 2]] }
  return $length
}

# chain assignment
# The largest domain is cut into vertical stripes, one per chain. The other
# domains go at the end of the last chain, behind lockup latches.
set sizes {}
foreach name [array names runs_of] {
  lappend sizes [list $name [run_length $runs_of($name)]]
}
set domains [lmap entry [lsort -integer -decreasing -index 1 $sizes] { lindex $entry 0 }]
set main   [lindex $domains 0]
set total  [llength $flops]
set quota  [expr { int(ceil(double($total) / $chain_count)) }]

set pending [lsort -integer -index 0 $runs_of($main)]
for { set k 0 } { $k < $chain_count } { incr k } {
  set stripe {}
  set length 0
  set limit [expr { $k == $chain_count - 1 ? 1e9 : $quota }]
  while { [llength $pending] > 0 && $length < $limit } {
    set run [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend stripe $run
    incr length [llength [lindex $run 2]]
  }
  set segments($k) [list [list $main [serpentine $stripe]]]
}
set last [expr { $chain_count - 1 }]
foreach name [lrange $domains 1 end] {
  lappend segments($last) [list $name [serpentine $runs_of($name)]]
}

# stitching
set tie_master   [$db findMaster [lindex $::env(LOCKUP_TIE_CELL) 0]]
set tie_pin      [lindex $::env(LOCKUP_TIE_CELL) 1]
set lockup       [$db findMaster $::env(LOCKUP_CELL)]
set lockups 0

proc port_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    utl::error FLW 961 "The design has no port $name."
  }
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# The chain order goes to a report, one element a line, for the scan shift
# simulation.
set order [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $order "# chain position kind instance"

set report {}
for { set k 0 } { $k < $chain_count } { incr k } {
  set source_net [port_net $block scan_in\[$k\]]
  set previous {}
  set length 0
  set position 0
  foreach segment $segments($k) {
    foreach run [lindex $segment 1] {
      foreach inst [lindex $run 2] {
        if { $previous ne "" && $domain([$previous getName]) ne $domain([$inst getName]) } {
          # Lockup latch, open while the launching clock is low.
          set latch [odb::dbInst_create $block $lockup scan_lockup_$k\_$lockups]
          [$latch findITerm D] connect $source_net
          [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
          set tie [odb::dbInst_create $block $tie_master scan_lockup_tie_$k\_$lockups]
          set tie_net [odb::dbNet_create $block scan_lockup_high_$k\_$lockups]
          [$tie findITerm $tie_pin] connect $tie_net
          [$latch findITerm RESET_B] connect $tie_net
          set latch_net [odb::dbNet_create $block scan_lockup_q_$k\_$lockups]
          [$latch findITerm Q] connect $latch_net
          lassign [centre $previous] x y
          $latch setLocation $x $y
          $latch setPlacementStatus PLACED
          $tie setLocation $x $y
          $tie setPlacementStatus PLACED
          set source_net $latch_net
          puts $order "$k $position lockup [$latch getName]"
          incr position
          incr lockups
        }
        [$inst findITerm SCD] connect $source_net
        set source_net [[$inst findITerm Q] getNet]
        if { $source_net eq "NULL" } {
          set source_net [odb::dbNet_create $block [$inst getName]_scan_q]
          [$inst findITerm Q] connect $source_net
        }
        set previous $inst
        puts $order "$k $position flop [$inst getName]"
        incr position
        incr length
      }
    }
  }

  # The scan output leaves its tie cell for the last flop of the chain.
  set out_port [$block findBTerm scan_out\[$k\]]
  set old_net [$out_port getNet]
  if { $old_net ne "NULL" } {
    $out_port disconnect
    foreach iterm [$old_net getITerms] {
      set driver [$iterm getInst]
      $iterm disconnect
      set used 0
      foreach other [$driver getITerms] {
        if { [$other getNet] ne "NULL" && [[$other getMTerm] getSigType] ni {POWER GROUND} } { incr used }
      }
      if { $used == 0 } { odb::dbInst_destroy $driver }
    }
    odb::dbNet_destroy $old_net
  }
  $out_port connect $source_net
  lappend report [format "chain %d: %5d flops from scan_in\[%d\] to scan_out\[%d\], last %s" \
                    $k $length $k $k [$previous getName]]
}

close $order
global_connect

foreach line $report { puts "Scan $line" }
puts "Scan: [llength $flops] flops in $chain_count chains, $lockups lockup latches, domains [join $domains {, }]"
