# ==============================================================================
# rows.tcl : rows cut around the macros
# ==============================================================================

# No tap cells exist in this library, so cutting the rows is the whole step.
# The cut keeps the halo free of cells on every side of each macro.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 14.0
