# ==============================================================================
# timing_model_swapped.sed : setup and hold arcs of smp_valid swapped
# ==============================================================================

# Applied to the routed partition's Liberty view at run time, it leaves the
# model that a writer mixing up the two checks would give.
/^    pin("smp_valid") {$/,/^    }$/ {
  s/timing_type : setup_rising;/timing_type : swapped_hold;/
  s/timing_type : hold_rising;/timing_type : setup_rising;/
  s/timing_type : swapped_hold;/timing_type : hold_rising;/
}
