# ==============================================================================
# eco.mk : settings of the top's routed repair
# ==============================================================================

forth_corr_ECO_SCENES = func    $(abspath constraints/forth_corr_func.sdc)    slow,fast \
                        capture $(abspath constraints/forth_corr_capture.sdc) slow,fast \
                        shift   $(abspath constraints/forth_corr_shift.sdc)   slow,fast
forth_corr_ECO_SETUP_MARGIN = 0.03
forth_corr_ECO_HOLD_MARGIN  = 0.03
forth_corr_ECO_WIRE_LATE   = 1.23
forth_corr_ECO_WIRE_EARLY  = 0.79
forth_corr_ECO_LOAD_MARGIN = 15
