# ==============================================================================
# eco.mk : settings of the partition's routed repair
# ==============================================================================

# The flow repairs against the functional constraints, which bound the paths
# between clk and ring_clk without a hold check. In capture and shift both
# pins carry the test clock, and sign-off found such paths up to 0.2 ns
# short of hold, so the ECO repairs in those modes too, at the fast corner.
corr_part_ECO_SCENES = func    $(abspath constraints/corr_part_func.sdc)    slow,fast \
                       capture $(abspath constraints/corr_part_capture.sdc) fast \
                       shift   $(abspath constraints/corr_part_shift.sdc)   fast
corr_part_ECO_SETUP_MARGIN = 0.03
corr_part_ECO_HOLD_MARGIN  = 0.03
