# ==============================================================================
# post_resize.tcl : setup repair before detailed placement
# ==============================================================================

# Long wires that still meet the slew limit can leave a weak driver on a late
# path, so setup is repaired on the placed wires before legalization. Hold
# waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -repair_tns 100

# antenna diodes at the inputs (partition only)
if { [info exists ::env(PORT_DIODE_TCL)] } {
  source $::env(PORT_DIODE_TCL)
}
