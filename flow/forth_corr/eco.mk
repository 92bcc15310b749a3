# ==============================================================================
# eco.mk : settings of the top's routed repair
# ==============================================================================

forth_corr_ECO_SCENES = func    $(abspath constraints/forth_corr_func.sdc)    slow,fast \
                        capture $(abspath constraints/forth_corr_capture.sdc) slow,fast \
                        shift   $(abspath constraints/forth_corr_shift.sdc)   slow,fast
# Sign-off reads paths whose small cells drive long wires with slews near
# 1 ns well short of the ECO's own reading: 0.25 to 0.29 ns on the sample
# broadcast into u_part3 (third pass) and 0.34 ns from an NCO port's
# head_valid into the epoch processor's bank0 (fifth pass, ECO +0.338 ns,
# sign-off -0.002 ns), so the ECO keeps twice that as setup margin.
forth_corr_ECO_SETUP_MARGIN = 0.15
forth_corr_ECO_HOLD_MARGIN  = 0.03
forth_corr_ECO_WIRE_LATE   = 1.23
forth_corr_ECO_WIRE_EARLY  = 0.79
forth_corr_ECO_LOAD_MARGIN = 15

# Each corner is extracted as sign-off extracts it (flow/common/corner_rules.tcl).
forth_corr_ECO_CORNER_RULES = 1
