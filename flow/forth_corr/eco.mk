# ==============================================================================
# eco.mk : settings of the top's routed repair
# ==============================================================================

forth_corr_ECO_SCENES = func    $(abspath constraints/forth_corr_func.sdc)    slow,fast \
                        capture $(abspath constraints/forth_corr_capture.sdc) slow,fast \
                        shift   $(abspath constraints/forth_corr_shift.sdc)   slow,fast
# The repair extracts each corner as sign-off does (flow/common/corner_rules.tcl)
# and keeps the partition's 0.15 ns setup margin. On the nominal extraction
# with wire scales it had read setup up to 0.34 ns better than sign-off
# (fifth pass: ECO +0.338 ns, sign-off -0.002 ns) and kept 0.70 ns.
forth_corr_ECO_CORNER_RULES = 1
forth_corr_ECO_SETUP_MARGIN = 0.15
forth_corr_ECO_HOLD_MARGIN  = 0.03

# Wire delay scales of the nominal extraction, unused with the corner
# rules, and the load margin in percent.
forth_corr_ECO_WIRE_LATE   = 1.23
forth_corr_ECO_WIRE_EARLY  = 0.79
forth_corr_ECO_LOAD_MARGIN = 15

# Register clock pins farther than this from their leaf driver, in um, get a
# buffer of their own (long clock leaves)
forth_corr_ECO_CLOCK_LEAF_REACH  = 150
forth_corr_ECO_CLOCK_LEAF_BUFFER = sg13g2_buf_8
