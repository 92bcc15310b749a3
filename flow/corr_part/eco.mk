# ==============================================================================
# eco.mk : settings of the partition's routed repair
# ==============================================================================

# The flow repairs against the functional constraints, which bound the paths
# between clk and ring_clk without a hold check. In capture and shift both
# trees take the test clock from the clk pin, and those paths are timed for
# hold, so the ECO repairs in those modes too, at both corners.
corr_part_ECO_SCENES = func    $(abspath constraints/corr_part_func.sdc)    slow,fast \
                       capture $(abspath constraints/corr_part_capture.sdc) slow,fast \
                       shift   $(abspath constraints/corr_part_shift.sdc)   slow,fast
# Sign-off read the flush's dump path (u_flush_unit.tag_add_step to
# dump_data, from the flush band to the port band) 0.22 ns short of the
# ECO's own reading on the fourth pass's first layout (-0.067 against
# +0.158 ns). With the clock wires no longer scaled, the ECO reads that
# layout 0.13 ns better again, so it keeps 0.40 ns of setup margin.
corr_part_ECO_SETUP_MARGIN = 0.40
corr_part_ECO_HOLD_MARGIN  = 0.03

# Wire delay scale of sign-off's extraction against nominal (1.11 squared
# and 0.89 squared for resistance and capacitance together), and the load
# margin in percent.
corr_part_ECO_WIRE_LATE   = 1.23
corr_part_ECO_WIRE_EARLY  = 0.79
corr_part_ECO_LOAD_MARGIN = 15

# Nominal extraction with the wire scales above.
corr_part_ECO_CORNER_RULES = 0
