# ==============================================================================
# abstract_hooks.tcl : layout tool commands of the block views
# ==============================================================================

# Writes a hardened block's LEF abstract. Every layer in use is closed over
# the die except within edge um of its boundary, where the block's own
# shapes stand, so that wires of the level above can reach the pins without
# touching the obstruction.
proc write_block_abstract { file edge } {
  write_abstract_lef -edge_detail $edge $file
}
