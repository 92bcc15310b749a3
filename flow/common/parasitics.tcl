# ==============================================================================
# parasitics.tcl : wire and via values for the estimates
# ==============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's values give every via a tenth of the resistance in the
# technology LEF (2 ohms a cut against 20 below TopMetal1), and they are also
# written into the database, where the final extraction reads them. Sign-off
# extracts with the LEF's values, so a long clock branch with many vias was
# 0.09 ns later there at the fast corner than in the flow. The LEF's values
# are therefore put back for the estimates and the extraction alike.
set stream [open $::env(TECH_LEF)]
set lef [read $stream]
close $stream

set restored {}
set layer ""
foreach line [split $lef "\n"] {
  set words [regexp -all -inline {[^\s;]+} $line]
  switch -- [lindex $words 0] {
    LAYER      { set layer [lindex $words 1]; set cut 0 }
    TYPE       { set cut [expr { [lindex $words 1] eq "CUT" }] }
    RESISTANCE {
      if { $layer ne "" && $cut && [string is double -strict [lindex $words 1]] } {
        set_layer_rc -via $layer -resistance [sta::resistance_sta_ui [lindex $words 1]]
        lappend restored "$layer [lindex $words 1]"
      }
    }
    END        { if { [lindex $words 1] eq $layer } { set layer "" } }
  }
}
if { [llength $restored] == 0 } {
  utl::error FLW 973 "No via resistance found in $::env(TECH_LEF)."
}
puts "Via resistance from the technology LEF (ohms a cut): [join $restored {, }]"
