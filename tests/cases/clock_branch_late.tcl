# ==============================================================================
# clock_branch_late.tcl : a slow cell behind one partition's clock pin
# ==============================================================================

# Four nanoseconds on the first cells behind u_part2/clk make every
# register of that copy late, past the insertion and skew limits.
set root [get_fanout -from [get_pins u_part2/clk] -levels 1 -only_cells]
if { [llength $root] == 0 } {
  error "nothing is clocked from u_part2/clk"
}
foreach cell $root {
  set_assigned_delay -cell -from [get_pins -of_objects $cell -filter "direction == input"] \
    -to [get_pins -of_objects $cell -filter "direction == output"] 4.0
}
puts "The clock root of u_part2 ([join [lmap cell $root { get_full_name $cell }] {, }]) takes 4 ns."
