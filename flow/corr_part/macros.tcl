# ==============================================================================
# macros.tcl : partition SRAMs flush west, pins facing the bands
# ==============================================================================

source [file join [file dirname [info script]] bands.tcl]

set plan [partition_bands]

foreach slot [dict get $plan slots] {
  set inst [dict get $slot inst]
  place_macro -macro_name [$inst getName] \
    -location [list [dict get $slot x] [dict get $slot y]] \
    -orientation [dict get $slot orient] -exact
  $inst setPlacementStatus FIRM
}

lassign [dict get $plan east_column] x0 y0 x1 y1
lassign [dict get $plan port_band]  - port_low  - port_high
lassign [dict get $plan corr_band]  - corr_low  - corr_high
lassign [dict get $plan flush_band] - flush_low - flush_high
puts [format "Bands: port %.1f um, correlator %.1f um, flush %.1f um tall; east column %.1f um wide" \
        [expr { $port_high - $port_low }] [expr { $corr_high - $corr_low }] \
        [expr { $flush_high - $flush_low }] [expr { $x1 - $x0 }]]
