# ==============================================================================
# mbist_element_order.sed : march element 2 of the BIST engine run downwards
# ==============================================================================

# Applied to a copy of the engine's source, it gives the surviving mutant of
# the partition's draw, whose only trace is the order of element 2.
/assign element_down /s/3'd3/3'd2/
