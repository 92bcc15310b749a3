# ==============================================================================
# eco.mk : settings of the top's routed repair
# ==============================================================================

forth_corr_ECO_SCENES = func    $(abspath constraints/forth_corr_func.sdc)    slow,fast \
                        capture $(abspath constraints/forth_corr_capture.sdc) slow,fast \
                        shift   $(abspath constraints/forth_corr_shift.sdc)   slow,fast
# The repair extracts each corner as sign-off does (flow/common/corner_rules.tcl).
# Its port paths read up to 0.168 ns better than in sign-off (release 1.1),
# so the setup margin is 0.20 ns. The hold margin is 0.06 ns, because flat
# timing reads the test-clock output ports up to 0.042 ns worse than the
# top's own view, whose partition latency comes from the timing model
# (dump_data[16] in shift mode at fast: +0.040 ns top, -0.002 ns flat).
forth_corr_ECO_CORNER_RULES = 1
forth_corr_ECO_SETUP_MARGIN = 0.20
forth_corr_ECO_HOLD_MARGIN  = 0.06

# Wire delay scales of the nominal extraction, unused with the corner
# rules, and the load margin in percent.
forth_corr_ECO_WIRE_LATE   = 1.23
forth_corr_ECO_WIRE_EARLY  = 0.79
forth_corr_ECO_LOAD_MARGIN = 15

# Register clock pins farther than this from their leaf driver, in um, get a
# buffer of their own (long clock leaves)
forth_corr_ECO_CLOCK_LEAF_REACH  = 150
forth_corr_ECO_CLOCK_LEAF_BUFFER = sg13g2_buf_8

# North output registers' clock after routing (hold_fix.tcl): the latest is
# brought to at most the target, read with slow cells on the nominal
# extraction as make clock-insertion reads it, 0.05 ns inside the 3.2 ns of
# the north outputs' port budget (interface section 4) for the rerouting of
# the changed nets, and none before the floor, which keeps them inside the
# window that the partitions' SRAM clock pins open (2.861 ns on release 1.2).
forth_corr_NORTH_CLOCK_TARGET        = 3.15
forth_corr_NORTH_CLOCK_FLOOR         = 2.90
forth_corr_NORTH_CLOCK_DELAY_PATTERN = early_clock_delay_*
