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

# Repairs setup, hold, slew and capacitance on the routed database with
# its own extraction, routes each round again and keeps a round only where
# it gains. It may also move late long nets to faster layers.
proc repair_routed_layout { setup_margin hold_margin rules min_layer max_layer } {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -all_gains \
    -extract_args [list -ext_model_file $rules] \
    -route_args [list -bottom_routing_layer $min_layer -top_routing_layer $max_layer]
}

