# ==============================================================================
# boundary_path_slow.tcl : a slow driver of a partition input
# ==============================================================================

# Twenty nanoseconds on the cell that drives u_part3/smp_valid from the top
# put the paths that leave it for the partitions more than 10 ns past the
# clock period. The cell may drive other partitions' sample inputs as well,
# through a buffer or on the same net, so the check expects a crossing from
# the top into any partition that misses by 10 ns or more, which no path of
# the layout without the edit comes near.
set driver [get_fanin -to [get_pins u_part3/smp_valid] -levels 1 -only_cells]
set driver [lmap cell $driver { expr { [get_full_name $cell] eq "" ? [continue] : $cell } }]
if { [llength $driver] != 1 } {
  error "u_part3/smp_valid has [llength $driver] driving cells, not one"
}
set_assigned_delay -cell -from [get_pins -of_objects $driver -filter "direction == input"] \
  -to [get_pins -of_objects $driver -filter "direction == output"] 20.0
puts "The driver of u_part3/smp_valid ([get_full_name $driver]) takes 20 ns."
