# ==============================================================================
# check_constraints.tcl : constraints match the netlist and cover it
# ==============================================================================

# The constraints are read once more with the messages captured, because the
# timer only warns about a name that matches nothing.
utl::redirectStringBegin
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
set messages [utl::redirectStringEnd]
puts $messages

set unmatched [regexp -all -line {^.*(not found|does nothing|is empty).*$} $messages]
if { $unmatched > 0 } {
  utl::error FLW 940 "The constraints name objects that match nothing ($unmatched warnings)."
}

utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock
set gaps [utl::redirectStringEnd]
puts $gaps
if { [regexp -line {^Warning: There (is|are) [0-9]+ } $gaps] } {
  utl::error FLW 941 "The constraints leave endpoints or registers untimed."
}
puts "Constraint check: every line matches, and every endpoint is timed."
