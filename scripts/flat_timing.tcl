# ==============================================================================
# flat_timing.tcl : flat setup and hold against the top's own view
# ==============================================================================

set paths_kept 10

proc read_figures {path} {
  set figures [dict create]
  set stream [open $path]
  foreach line [split [read $stream] "\n"] {
    if { [regexp {^(\S+)\s+(.*)$} $line -> key value] } {
      dict lappend figures $key $value
    }
  }
  close $stream
  return $figures
}

# ------------------------------------------------------------------------------
# Summary of the sessions
# ------------------------------------------------------------------------------
# Run by tclsh with TIMING_SUMMARY_DIR set, the script only reads the figures
# that the sessions wrote, and fails on a negative flat slack or on a session
# that left none.
if { [info exists ::env(TIMING_SUMMARY_DIR)] } {
  set folder  $::env(TIMING_SUMMARY_DIR)
  set modes   $::env(TIMING_MODES)
  set corners $::env(TIMING_CORNERS)
  set views   $::env(TIMING_VIEWS)
  set keys    {setup_wns_ns setup_tns_ns hold_wns_ns hold_tns_ns}
  set faults  {}
  set crossing {}
  set sessions [dict create]

  foreach mode $modes {
    foreach corner $corners {
      foreach view $views {
        set path $folder/${view}_${mode}_$corner.txt
        if { ![file isfile $path] } {
          lappend faults "$view $mode $corner: no figures ($path)"
          continue
        }
        set figures [read_figures $path]
        if { ![dict exists $figures complete] } {
          lappend faults "$view $mode $corner: the session did not finish"
          continue
        }
        set readable 1
        foreach key $keys {
          set value [expr { [dict exists $figures $key] ? [lindex [dict get $figures $key] 0] : "" }]
          if { ![string is double -strict $value] } {
            lappend faults "$view $mode $corner: $key is '$value'"
            set readable 0
          }
        }
        if { !$readable } {
          continue
        }
        dict set sessions $view,$mode,$corner $figures
        if { $view ne "flat" } {
          continue
        }
        foreach check {setup hold} {
          set value [lindex [dict get $figures ${check}_wns_ns] 0]
          if { $value < 0.0 } {
            lappend faults "flat $mode $corner: $check WNS $value ns"
          }
        }
        if { [dict exists $figures path] } {
          foreach line [dict get $figures path] {
            lappend crossing [concat [list $mode $corner] $line]
          }
        }
      }
    }
  }

  set rows {}
  foreach mode $modes {
    foreach corner $corners {
      set row [list $mode $corner]
      foreach key $keys {
        foreach view {flat top} {
          if { [dict exists $sessions $view,$mode,$corner] } {
            lappend row [format %.3f [lindex [dict get $sessions $view,$mode,$corner $key] 0]]
          } elseif { $view in $views } {
            lappend row none
          } else {
            lappend row "--"
          }
        }
      }
      lappend rows $row
    }
  }

  puts ""
  puts "Worst slack (WNS) and TNS in ns, flat against the top timed with the partition's Liberty views"
  set layout "%-8s %-6s %10s %10s %10s %10s %10s %10s %10s %10s"
  puts [format $layout Mode Corner "Setup WNS" "" "Setup TNS" "" "Hold WNS" "" "Hold TNS" ""]
  puts [format $layout "" "" flat top flat top flat top flat top]
  foreach row $rows {
    puts [format $layout {*}$row]
  }

  puts ""
  puts "Worst flat paths across a partition boundary (slack in ns)"
  puts [format "%-8s %-6s %-6s %9s  %-18s  %s" Mode Corner Check Slack Crossing "Startpoint -> endpoint"]
  foreach check {setup hold} {
    set lines {}
    foreach line $crossing {
      if { [lindex $line 2] eq $check } {
        lappend lines $line
      }
    }
    # A path that fails in several modes or corners is listed once, where
    # it is worst.
    set shown {}
    foreach line [lsort -real -index 3 $lines] {
      lassign $line mode corner kind slack from to start end
      if { [list $start $end] in $shown } {
        continue
      }
      lappend shown [list $start $end]
      puts [format "%-8s %-6s %-6s %9.3f  %-18s  %s -> %s" $mode $corner $kind $slack "$from -> $to" $start $end]
      if { [llength $shown] == $paths_kept } {
        break
      }
    }
  }

  puts ""
  if { [llength $faults] > 0 } {
    foreach fault $faults {
      puts "FAIL  $fault"
    }
    puts "Flat timing: [llength $faults] faults"
    exit 1
  }
  puts "Flat timing: every flat WNS is positive or zero"
  exit 0
}

# ------------------------------------------------------------------------------
# Session
# ------------------------------------------------------------------------------
set mode         $::env(TIMING_MODE)
set sdc_file     $::env(TIMING_SDC)
set figures_file $::env(FIGURES_FILE)
set paths_file   [file rootname $figures_file].paths

source [file join [file dirname [info script]] flat_load.tcl]

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

proc reported_value {command pattern} {
  with_output_to_variable text { uplevel 1 $command }
  if { ![regexp $pattern $text -> value] || ![string is double -strict $value] } {
    error "cannot read a figure from '$command': [string trim $text]"
  }
  return $value
}

set figures [list \
  view        $view \
  mode        $mode \
  corner      $corner \
  sdc         $sdc_file \
  top_netlist $top_netlist \
  top_spef    $top_spef]
if { $view eq "flat" } {
  lappend figures part_netlist $part_netlist part_spef $part_spef
} else {
  lappend figures part_lib $::env(PART_LIB)
}

lappend figures \
  setup_wns_ns [reported_value {report_worst_slack -max -digits 4} {worst slack max (\S+)}] \
  setup_tns_ns [reported_value {report_tns -max -digits 4} {tns max (\S+)}] \
  hold_wns_ns  [reported_value {report_worst_slack -min -digits 4} {worst slack min (\S+)}] \
  hold_tns_ns  [reported_value {report_tns -min -digits 4} {tns min (\S+)}]

# ------------------------------------------------------------------------------
# Paths across a partition boundary
# ------------------------------------------------------------------------------
# In the flat view these are the paths through the partitions' module pins,
# in the top's view those through the pins of its timing view.
set boundary [get_pins -quiet [lmap inst $partition_insts { string cat $inst /* }]]
if { [llength $boundary] == 0 } {
  error "no pins on the partition instances [join $partition_insts {, }]"
}

report_checks -through $boundary -path_delay max -group_path_count 3 -format full_clock_expanded > $paths_file
report_checks -through $boundary -path_delay min -group_path_count 3 -format full_clock_expanded >> $paths_file

foreach {check delay} {setup max hold min} {
  set ends [find_timing_paths -through $boundary -path_delay $delay -group_path_count $paths_kept \
              -endpoint_path_count 1 -sort_by_slack]
  if { [llength $ends] == 0 } {
    lappend figures crossing_${check}_wns_ns none
    continue
  }
  set found {}
  foreach end $ends {
    set start [get_full_name [get_property $end startpoint]]
    set stop  [get_full_name [get_property $end endpoint]]
    lappend found [list [get_property $end slack] [scope_of $start] [scope_of $stop] $start $stop]
  }
  set found [lsort -real -index 0 $found]
  lappend figures crossing_${check}_wns_ns [format %.4f [lindex $found 0 0]]
  foreach line [lrange $found 0 [expr { $paths_kept - 1 }]] {
    lassign $line slack from to start stop
    lappend figures path [list $check [format %.4f $slack] $from $to $start $stop]
  }
}

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------
lappend figures complete yes
set stream [open $figures_file w]
foreach {key value} $figures {
  puts $stream [format "%-24s %s" $key $value]
}
close $stream

puts ""
puts [format "%s view, %s mode, %s corner" $view $mode $corner]
foreach {key value} $figures {
  if { [string match *_ns $key] } {
    puts [format "  %-24s %s" $key $value]
  }
}
