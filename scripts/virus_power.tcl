# ==============================================================================
# virus_power.tcl : power of the scan and workload viruses
# ==============================================================================

# ------------------------------------------------------------------------------
# Activity from a simulation
# ------------------------------------------------------------------------------
# The simulator records the nets of the design's own level only, so each net's
# toggles and time high are given to every pin on it. Ports come from
# read_saif itself. A net that spends part of the window unknown counts no
# toggles there and is counted apart. Returns the pins given an activity and
# the pins on nets with an unknown stretch.
proc apply_saif { saif_file scope window_ns } {
  if { ![string is double -strict $window_ns] || $window_ns <= 0 } {
    utl::error FLW 1206 "No window for $saif_file."
  }
  unset_power_activity -pins [get_pins -hierarchical *]
  read_saif -scope $scope $saif_file

  set nets [dict create]
  foreach net [get_nets *] {
    dict set nets [string map {\\ {}} [get_full_name $net]] $net
  }

  set stream [open $saif_file]
  set open_items {}
  set tick_ps ""
  set duration ""
  set found 0
  set missing {}
  set annotated 0
  set unknown 0
  while { [gets $stream line] >= 0 } {
    set line [string trim $line]
    if { [regexp {^\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\)$} $line -> count unit] } {
      set tick_ps [expr { $count * [dict get {fs 0.001 ps 1.0 ns 1000.0 us 1.0e6} $unit] }]
    } elseif { [regexp {^\(DURATION\s+(\d+)\)$} $line -> duration] } {
    } elseif { [regexp {^\(INSTANCE\s+(\S+)$} $line -> name] } {
      lappend open_items $name
    } elseif { $line eq "(NET" } {
      lappend open_items NET
    } elseif { $line eq ")" } {
      set open_items [lrange $open_items 0 end-1]
    } elseif { [regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)} $line -> name t0 t1 tx toggles] } {
      if { [join [lrange $open_items 0 end-1] /] ne $scope } { continue }
      set name [string map {\\ {}} $name]
      if { ![dict exists $nets $name] } {
        lappend missing $name
        continue
      }
      incr found
      set pins [get_pins -quiet -of_objects [dict get $nets $name]]
      if { [llength $pins] == 0 } { continue }
      set known [expr { $t0 + $t1 }]
      set duty [expr { $known > 0 ? double($t1) / $known : 0.5 }]
      set density [expr { double($toggles) / $window_ns }]
      set_power_activity -pins $pins -density $density -duty $duty
      incr annotated [llength $pins]
      if { $tx > 0.01 * $duration } {
        incr unknown [llength $pins]
      }
    }
  }
  close $stream

  if { $tick_ps eq "" || $duration eq "" } {
    utl::error FLW 1201 "$saif_file has no TIMESCALE or DURATION."
  }
  set saif_ns [expr { $duration * $tick_ps / 1000.0 }]
  if { abs($saif_ns - $window_ns) > 0.001 * $window_ns } {
    utl::error FLW 1202 "$saif_file covers $saif_ns ns, but the window is $window_ns ns."
  }
  if { $found == 0 } {
    utl::error FLW 1203 "$saif_file has no net under $scope."
  }
  if { [llength $missing] > 0 } {
    utl::error FLW 1204 "[llength $missing] nets of $saif_file are not in the design, such as [lindex $missing 0]."
  }
  puts [format "%s: %d nets over %.1f ns, %d pins annotated, %d of them on nets unknown for over 1%% of the window" \
          [file tail $saif_file] $found $saif_ns $annotated $unknown]
  return [list $annotated $unknown]
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
set level $::env(POWER_LEVEL)
set out   $::env(POWER_DIR)
file mkdir $out

read_db $::env(ODB_FILE)
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_spef -name final $::env(SPEF_FILE)

set connected 0
foreach net [get_nets *] {
  incr connected [llength [get_pins -quiet -of_objects $net]]
}

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
# Each virus is timed in its own mode, with the clocks of the layout.
set activities {scan workload}
foreach activity $activities {
  set name [string toupper $activity]
  set_mode $activity
  read_sdc $::env(${name}_SDC)
  set_propagated_clock [all_clocks]
  define_scene $activity -mode $activity -liberty $::env(POWER_LIBS) -spef final
}

# ------------------------------------------------------------------------------
# Power of each virus
# ------------------------------------------------------------------------------
# A hardened block is a macro here, and its own virus power is added to each
# instance (MACRO_MW_SCAN, MACRO_MW_WORKLOAD: master and mW pairs).
set report $out/${level}_power.rpt
set channel [open $report w]
close $channel

foreach activity $activities {
  set name [string toupper $activity]
  set window_ns $::env(${name}_WINDOW_NS)
  lassign [apply_saif $::env(${name}_SAIF) $::env(${name}_SCOPE) $window_ns] annotated unknown
  set coverage($activity) [expr { 100.0 * ($annotated - $unknown) / $connected }]

  set scene [sta::find_scene $activity]
  set instance_mw [dict create]
  set macro_mw 0.0
  foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    set watts [lindex [sta::instance_power $inst $scene] 3]
    set extra 0.0
    if { [info exists ::env(MACRO_MW_$name)] && [dict exists $::env(MACRO_MW_$name) $master] } {
      set extra [dict get $::env(MACRO_MW_$name) $master]
      set macro_mw [expr { $macro_mw + $extra }]
    }
    dict set instance_mw [get_full_name $inst] [expr { 1000.0 * $watts + $extra }]
  }
  set totals [sta::design_power $scene]
  set power_mw($activity) [expr { 1000.0 * [lindex $totals 3] + $macro_mw }]
  set leakage_mw($activity) [expr { 1000.0 * [lindex $totals 2] }]
  set instances($activity) $instance_mw

  set channel [open $report a]
  puts $channel "# $activity: [file tail $::env(${name}_SAIF)], mode $activity, window $window_ns ns"
  close $channel
  report_power -scene $activity >> $report
  report_power -scene $activity -highest_power_instances 20 >> $report
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------
set virus [expr { $power_mw(scan) >= $power_mw(workload) ? "scan" : "workload" }]

puts ""
puts "Virus power of $level"
puts [format "  %-10s %10s %10s %12s" activity "power mW" "leak mW" "activity %"]
foreach activity $activities {
  puts [format "  %-10s %10.3f %10.4f %12.1f" $activity $power_mw($activity) $leakage_mw($activity) $coverage($activity)]
}
puts "  The $virus virus is the larger and sets the virus power, [format %.3f $power_mw($virus)] mW."

set channel [open $out/${level}_virus.txt w]
foreach activity $activities {
  puts $channel [format "%-20s %.4f" ${activity}_mw $power_mw($activity)]
  puts $channel [format "%-20s %.1f" ${activity}_activity_pct $coverage($activity)]
}
puts $channel [format "%-20s %s" virus $virus]
puts $channel [format "%-20s %.4f" virus_mw $power_mw($virus)]
close $channel

# Instance powers of the larger virus, for the grid analysis
set channel [open $out/${level}_virus_instances.txt w]
dict for {inst mw} $instances($virus) {
  puts $channel "$inst $mw"
}
close $channel

# Sign-off takes a workload's activity only where it covers 95% of the pins.
foreach activity $activities {
  if { $coverage($activity) < 95.0 } {
    utl::error FLW 1205 [format "The %s activity covers %.1f%% of the connected pins, under 95%%." $activity $coverage($activity)]
  }
}
