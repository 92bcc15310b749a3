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
# The nets from the last partition's ring outputs to the east edge meet
# the same obstruction (one such marker on the fourth pass's first top,
# which two second routes in the ECO kept), so every net at a ring pin of
# a partition's side edge is kept there as well.
set hops {}
foreach net [$block getNets] {
  set iterms [$net getITerms]
  set ring 0
  set others 0
  foreach iterm $iterms {
    set master [[$iterm getInst] getMaster]
    if { [lsearch -exact $::env(PARTITION_MASTERS) [$master getName]] >= 0 } {
      foreach pattern $::env(PARTITION_RING_PINS) {
        if { [string match $pattern [[$iterm getMTerm] getName]] } { incr ring }
      }
    } else {
      incr others
    }
  }
  if { $ring == 0 } { continue }
  if { $ring == 2 && $others == 0 && [llength [$net getBTerms]] == 0 || $ring == 1 } {
    lappend hops [$net getName]
  }
}
keep_nets_on_layers $hops $::env(PARTITION_HOP_LAYERS)
puts "Partition ring nets: [llength $hops] nets kept on $::env(PARTITION_HOP_LAYERS)."
