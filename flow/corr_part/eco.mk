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
# The repair extracts each corner as sign-off does (flow/common/corner_rules.tcl).
# On a trial of the fifth pass's layout it read setup at slow 0.245 ns where
# sign-off read 0.296 ns, and no endpoint of the 40 compared read better
# in the repair than in sign-off by more than 0.001 ns (make eco-agreement).
# The nominal extraction with wire scales had read setup up to 0.22 ns
# better than sign-off and needed a 0.40 ns margin.
corr_part_ECO_CORNER_RULES = 1
corr_part_ECO_SETUP_MARGIN = 0.15
corr_part_ECO_HOLD_MARGIN  = 0.03

# Wire delay scales of the nominal extraction (1.11 squared and 0.89
# squared), unused with the corner rules, and the load margin in percent.
corr_part_ECO_WIRE_LATE   = 1.23
corr_part_ECO_WIRE_EARLY  = 0.79
corr_part_ECO_LOAD_MARGIN = 15

# The first cell of each data input is taken to its pin when it lies further
# than this from it (um), so that the timing views read the input's arcs on
# a short pin wire (flow/common/eco.tcl, make timing-model-check).
corr_part_ECO_PORT_CELL_REACH = 20

# Rounds of timing and load repair after the routes' finish while setup, hold or
# a load limit misses in any scene (flow/common/eco.tcl). The top's last misses are
# mended by its own hold stage (flow/forth_corr/hold_fix.tcl).
corr_part_ECO_CLOSING_ROUNDS = 2
