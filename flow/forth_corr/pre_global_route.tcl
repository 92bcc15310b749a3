# ==============================================================================
# pre_global_route.tcl : top routing setup and ring hops
# ==============================================================================

source [file join [file dirname [info script]] .. common pre_global_route.tcl]

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ------------------------------------------------------------------------------
# Ring hops between partitions
# ------------------------------------------------------------------------------
# A ring output on a partition's east edge faces the ring input of its
# neighbour across the channel at the same height. Routed freely, such a
# net was led to a via beside the pin, inside the partition's edge, and left
# a spacing marker against the partition's obstruction that the router kept
# through every round and through a second route of the net, so these nets
# are kept to one straight wire on the pins' layer.
set hops {}
foreach net [$block getNets] {
  set iterms [$net getITerms]
  if { [llength $iterms] != 2 || [llength [$net getBTerms]] != 0 } { continue }
  set inside 1
  foreach iterm $iterms {
    if { [lsearch -exact $::env(PARTITION_MASTERS) [[[$iterm getInst] getMaster] getName]] < 0 } { set inside 0 }
  }
  if { $inside } { lappend hops [$net getName] }
}
keep_nets_on_layers $hops $::env(PARTITION_HOP_LAYERS)
puts "Partition hops: [llength $hops] nets kept on $::env(PARTITION_HOP_LAYERS)."
