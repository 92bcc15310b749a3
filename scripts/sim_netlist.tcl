# ==============================================================================
# sim_netlist.tcl : Verilog netlist of a layout database for simulation
# ==============================================================================

read_db $::env(ODB_FILE)

# A test case may change the design first, to show that a check catches it.
if { [info exists ::env(NETLIST_EDIT)] && $::env(NETLIST_EDIT) ne "" } {
  source $::env(NETLIST_EDIT)
}

write_verilog $::env(NETLIST_FILE)
