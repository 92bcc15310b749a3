# ==============================================================================
# route_hooks.tcl : layout tool commands that the flow's hooks call
# ==============================================================================
# The layout scripts call these procedures by their own names, so that a flow
# on another layout tool only has to provide them anew. Each procedure says
# what it asks of the tool.

# Keeps the given nets on a range of routing layers, for the global and the
# detailed router and for the repairs, which carry the range over to the nets
# behind new buffers.
proc keep_nets_on_layers { nets layers } {
  if { [llength $nets] == 0 } { return }
  set_net_routing -layers $layers $nets
}

# Lets setup repair on the global routes give long late nets the spacing
# of a non-default rule where that gains time and tracks are left.
proc widen_late_nets {} {
  set_opt_config -wide_late_nets 1
}
