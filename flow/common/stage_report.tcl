# ==============================================================================
# stage_report.tcl : clock arrivals and slack at each corner
# ==============================================================================

# Arrival at a clock pin, midway between the early and the late figure, as
# sign-off takes it. The rising edge of the clock is used.
proc clock_arrival_at { pin clock corner } {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if { $at < 0 } {
    return {}
  }
  if { [scan [string range $text [expr { $at + [string length $head] }] end] %f:%f early late] != 2 } {
    return {}
  }
  return [expr { ($early + $late) / 2.0 }]
}

proc summary_of { values } {
  set sorted [lsort -real $values]
  set mean [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
  return [list [lindex $sorted 0] $mean [lindex $sorted end]]
}

# Figures of one stage, written to REPORTS_DIR/STAGE_summary.txt and
# returned as a dictionary. Every register and SRAM clock pin of a clock
# counts in its insertion and skew, and the SRAM pins are also given alone.
proc report_stage { stage } {
  set figures [dict create stage $stage]
  set corners $::env(CORNERS)

  foreach corner $corners {
    dict set figures setup_wns_ns.$corner [format %.3f [sta::worst_slack -max -scene $corner]]
    dict set figures setup_tns_ns.$corner [format %.3f [sta::total_negative_slack -max -scene $corner]]
    dict set figures hold_wns_ns.$corner  [format %.3f [sta::worst_slack -min -scene $corner]]
    dict set figures hold_tns_ns.$corner  [format %.3f [sta::total_negative_slack -min -scene $corner]]
  }

  set block [ord::get_db_block]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set pins [all_registers -clock $name -rise_clock $name -clock_pins]
    foreach corner $corners {
      set all {}
      set macros {}
      set registers {}
      foreach pin $pins {
        set time [clock_arrival_at $pin $name $corner]
        if { $time eq "" } { continue }
        lappend all $time
        if { [[[$block findInst [get_full_name [$pin instance]]] getMaster] isBlock] } {
          lappend macros $time
        } else {
          lappend registers $time
        }
      }
      if { [llength $all] == 0 } { continue }
      lassign [summary_of $all] low mean high
      dict set figures sinks.$name [llength $all]
      dict set figures insertion_min_ns.$name.$corner  [format %.3f $low]
      dict set figures insertion_mean_ns.$name.$corner [format %.3f $mean]
      dict set figures insertion_max_ns.$name.$corner  [format %.3f $high]
      dict set figures skew_ns.$name.$corner           [format %.3f [expr { $high - $low }]]
      if { [llength $registers] > 0 } {
        lassign [summary_of $registers] low mean high
        dict set figures register_insertion_min_ns.$name.$corner [format %.3f $low]
        dict set figures register_insertion_max_ns.$name.$corner [format %.3f $high]
      }
      if { [llength $macros] > 0 } {
        lassign [summary_of $macros] low mean high
        dict set figures sram_pins.$name [llength $macros]
        dict set figures sram_insertion_min_ns.$name.$corner [format %.3f $low]
        dict set figures sram_insertion_max_ns.$name.$corner [format %.3f $high]
      }
    }
  }

  set cells 0
  set buffers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isFiller] || [$master isBlock] } { continue }
    incr cells
    if { [string match sg13g2_buf* [$master getName]] || [string match sg13g2_dly* [$master getName]] } {
      incr buffers
    }
  }
  dict set figures cells $cells
  dict set figures buffers_and_delays $buffers

  set file [open $::env(REPORTS_DIR)/${stage}_summary.txt w]
  dict for { key value } $figures {
    puts $file [format "%-40s %s" $key $value]
    puts [format "Stage %-10s %-40s %s" $stage $key $value]
  }
  close $file
  return $figures
}
