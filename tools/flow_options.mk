# ==============================================================================
# flow_options.mk : layout tool options passed on by the flow
# ==============================================================================

# The tree builder spends skew on timing unless a limit is given, so each
# level's skew budget is passed to it.
CTS_TOOL_ARGS = -max_skew $(CTS_SKEW_LIMIT)

# Procedures that the layout hooks call for what OpenROAD's own commands do
# not offer (per-net layer ranges, wide late nets).
export ROUTE_HOOKS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/route_hooks.tcl
