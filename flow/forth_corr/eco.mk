# ==============================================================================
# eco.mk : settings of the top's routed repair
# ==============================================================================

forth_corr_ECO_SCENES = func    $(abspath constraints/forth_corr_func.sdc)    slow,fast \
                        capture $(abspath constraints/forth_corr_capture.sdc) slow,fast \
                        shift   $(abspath constraints/forth_corr_shift.sdc)   slow,fast
# Sign-off read the sample broadcast into u_part3 0.25 to 0.29 ns short of
# the ECO's own reading, where strings of small buffers drive long wires
# with slews near 1 ns, so the ECO keeps that much setup margin.
forth_corr_ECO_SETUP_MARGIN = 0.30
forth_corr_ECO_HOLD_MARGIN  = 0.03
forth_corr_ECO_WIRE_LATE   = 1.23
forth_corr_ECO_WIRE_EARLY  = 0.79
forth_corr_ECO_LOAD_MARGIN = 15
