# ==============================================================================
# grid.tcl : partition grid on Metal5 and TopMetal1
# ==============================================================================

# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# TopMetal1 carries the partition's supply pins, which the top joins from
# TopMetal2. The rails run parallel to the Metal5 straps, so they rise to
# TopMetal1 by via stacks, and the Metal5 straps serve the SRAMs.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5    -width 1.60 -pitch 30.24 -offset 1.89
add_pdn_stripe -grid core -layer TopMetal1 -width 5.00 -pitch 60.00 -offset 20.00
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grid
# The SRAM supply pins stand upright on Metal4, so Metal5 straps across each
# macro pick them up.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_boundary \
  -voltage_domains CORE -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
