# ==============================================================================
# corner_rules.tcl : extraction rules of a sign-off corner
# ==============================================================================
# Sign-off extracts each corner from the kit's rules and scales the
# capacitance (1.12 at slow, 0.88 at fast, at nominal resistance). A copy of
# the rules with every capacitance of its tables scaled so gives the layout
# tool's extraction the same corner, for the whole repair. The copy is
# written at run time into the build folder and is not kept.
#
# In the rules, each table row of an OVER, UNDER, DIAGUNDER or OVERUNDER
# section reads: distance, coupling capacitance, ground capacitance,
# resistance. RESOVER sections hold resistance alone and stay as they are.

proc write_corner_rules { source target factor } {
  set in  [open $source]
  set out [open $target w]
  set section ""
  set scaled 0
  while { [gets $in line] >= 0 } {
    if { [regexp {^Metal\s+\d+\s+(\S+)} $line -> kind] } {
      set section $kind
    } elseif { $section ni {"" RESOVER} && [llength $line] == 4 &&
               [string is double -strict [lindex $line 0]] } {
      lassign $line distance coupling ground resistance
      if { ![string is double -strict $coupling] || ![string is double -strict $ground] } {
        close $in
        close $out
        utl::error FLW 990 "Cannot read the rules line '$line' of $source."
      }
      set line [format "%s %.6g %.6g %s" $distance [expr { $coupling * $factor }] \
        [expr { $ground * $factor }] $resistance]
      incr scaled
    }
    puts $out $line
  }
  close $in
  close $out
  if { $scaled == 0 } {
    utl::error FLW 991 "No capacitance rows found in $source."
  }
  puts [format "Corner rules: %d rows of %s scaled by %.2f into %s" $scaled [file tail $source] $factor $target]
  return $target
}
