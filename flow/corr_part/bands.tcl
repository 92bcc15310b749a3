# ==============================================================================
# bands.tcl : SRAM slots and logic bands of the partition
# ==============================================================================

# Returns a dict with the core box, one slot per SRAM (instance, orientation
# and lower-left corner) and the logic bands, all in microns. SRAM_SLOTS lists the
# macros from north to south as pairs of instance pattern and orientation.
proc partition_bands { } {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set core  [$block getCoreArea]
  set lx [expr { double([$core xMin]) / $dbu }]
  set ly [expr { double([$core yMin]) / $dbu }]
  set ux [expr { double([$core xMax]) / $dbu }]
  set uy [expr { double([$core yMax]) / $dbu }]
  set row_h [expr { double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu }]

  # find the SRAMs
  set slots {}
  set macro_h 0.0
  set macro_w 0.0
  foreach { pattern orient } $::env(SRAM_SLOTS) {
    set found {}
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] isBlock] && [string match $pattern [$inst getName]] } {
        lappend found $inst
      }
    }
    if { [llength $found] != 1 } {
      utl::error FLW 901 "SRAM pattern $pattern matches [llength $found] macros, not one."
    }
    set inst   [lindex $found 0]
    set master [$inst getMaster]
    set w [expr { double([$master getWidth]) / $dbu }]
    set h [expr { double([$master getHeight]) / $dbu }]
    lappend slots [dict create inst $inst orient $orient w $w h $h]
    set macro_h [expr { $macro_h + $h }]
    set macro_w [expr { max($macro_w, $w) }]
  }
  if { [llength $slots] != 4 } {
    utl::error FLW 902 "The partition floorplan needs four SRAMs, SRAM_SLOTS names [llength $slots]."
  }

  # band heights
  set free [expr { $uy - $ly - $macro_h - $::env(MACRO_GAP) }]
  if { $free <= 0 } {
    utl::error FLW 903 "The core is [expr { $uy - $ly }] um tall and cannot hold the SRAMs."
  }
  lassign $::env(BAND_SHARES) port_share corr_share flush_share
  set flush [expr { round($flush_share * $free / $row_h) * $row_h }]
  set corr  [expr { round($corr_share  * $free / $row_h) * $row_h }]

  # stack from the south edge: acc Q, flush band, acc I, gap, code odd,
  # correlator band, code even, port band
  lassign $slots even odd acc_i acc_q
  set y $ly
  dict set acc_q x $lx
  dict set acc_q y $y
  set y [expr { $y + [dict get $acc_q h] }]
  set flush_band [list $lx $y $ux [expr { $y + $flush }]]
  set y [expr { $y + $flush }]
  dict set acc_i x $lx
  dict set acc_i y $y
  set y [expr { $y + [dict get $acc_i h] + $::env(MACRO_GAP) }]
  dict set odd x $lx
  dict set odd y $y
  set y [expr { $y + [dict get $odd h] }]
  set corr_band [list $lx $y $ux [expr { $y + $corr }]]
  set y [expr { $y + $corr }]
  dict set even x $lx
  dict set even y $y
  set y [expr { $y + [dict get $even h] }]
  set port_band [list $lx $y $ux $uy]

  return [dict create core [list $lx $ly $ux $uy] \
            slots [list $even $odd $acc_i $acc_q] \
            macro_width $macro_w \
            east_column [list [expr { $lx + $macro_w }] $ly $ux $uy] \
            port_band $port_band corr_band $corr_band flush_band $flush_band]
}
