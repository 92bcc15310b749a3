# ==============================================================================
# eqcheck_netlist.tcl : netlist of a placed stage for the equivalence check
# ==============================================================================

# The scan outputs come off the netlist, as off the reference, because the
# RTL ties them low and the layout stitches them.
read_db $::env(ODB_FILE)

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if { [string match scan_out* [$bterm getName]] } {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(NETLIST_FILE)
