# ==============================================================================
# spine.tcl : core clock spine to one tree per logic band
# ==============================================================================

source [file join [file dirname [info script]] bands.tcl]
source $::env(ROUTE_HOOKS)

# Metal1 to Metal4 are closed over the SRAMs, so a clock branch that the
# tree builder draws across an SRAM row is routed round it through the east
# column. In the third pass that took the partition's tree from 0.15 ns of
# skew at the tree to 1.24 ns at global route and 0.59 ns routed. The clock
# therefore runs from the pin down a spine of fixed buffers in the east
# column, and each logic band gets a tap at its middle, from which the tree
# builder builds that band's tree alone.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set plan  [partition_bands]

proc um { value } { return [expr { double($value) / [[ord::get_db_block] getDefUnits] }] }

lassign [dict get $plan core] core_lx core_ly core_ux core_uy
lassign [dict get $plan east_column] column_lx - column_ux -
set column_x [expr { ($column_lx + $column_ux) / 2.0 }]
set middle_x [expr { ($core_lx + $core_ux) / 2.0 }]

set bands {}
foreach name {port corr flush} {
  lassign [dict get $plan ${name}_band] - low - high
  lappend bands [list $name $low $high [expr { ($low + $high) / 2.0 }]]
}

# ------------------------------------------------------------------------------
# Sinks by band
# ------------------------------------------------------------------------------
# A sink in a band belongs to it. An SRAM clock pin lies on the macro's edge
# that faces its band, and logic beside the SRAMs in the east column goes to
# the band nearest in height.
set port [$block findBTerm $::env(CLOCK_ROOT_PORT)]
set net  [$port getNet]
set loads [dict create]
foreach iterm [$net getITerms] {
  if { ![$iterm isInputSignal] && [[$iterm getMTerm] getIoType] ne "INPUT" } { continue }
  lassign [$iterm getAvgXY] found x y
  set y [um $y]
  set best ""
  set distance 1e9
  foreach band $bands {
    lassign $band name low high middle
    if { $y >= $low && $y <= $high } {
      set best $name
      break
    }
    set gap [expr { min(abs($y - $low), abs($y - $high)) }]
    if { $gap < $distance } {
      set distance $gap
      set best $name
    }
  }
  dict lappend loads $best "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# ------------------------------------------------------------------------------
# Taps and spine
# ------------------------------------------------------------------------------
# Taps first, then the spine from the south end up, since each buffer goes
# in front of loads that exist already.
set ::spine_insts {}
set ::spine_nets  {}
set ::clock_bands [dict create]

proc spine_buffer { name loads x y } {
  insert_buffer -load_pins [get_pins $loads] -buffer_cell $::env(CLOCK_SPINE_BUFFER) \
    -buffer_name $name -net_name $name -location [list $x $y]
  set cell [get_full_name [lindex [get_cells $name*] end]]
  lappend ::spine_insts [[ord::get_db_block] findInst $cell]
  return $cell
}

set taps [dict create]
foreach band $bands {
  lassign $band name low high middle
  if { ![dict exists $loads $name] } {
    utl::error FLW 990 "No clock sinks in the $name band."
  }
  set tap [spine_buffer clk_tap_$name [dict get $loads $name] $middle_x $middle]
  dict set taps $name $tap
  dict set ::clock_bands $name [list $tap [dict get $loads $name]]
}

set below {}
foreach band [lreverse $bands] {
  lassign $band name low high middle
  set feed [concat [list [dict get $taps $name]/A] $below]
  set spine [spine_buffer clk_spine_$name $feed $column_x $middle]
  lappend ::spine_nets [get_full_name [get_nets -of_objects [get_pins $spine/X]]]
  set below [list $spine/A]
}
lappend ::spine_nets [$net getName]

# The spine stays as placed and on the layers that cross the bands. The
# taps stay free, since their bands' delay buffers go behind them.
foreach inst $::spine_insts {
  if { [string match clk_spine_* [$inst getName]] } {
    set_dont_touch [get_cells [$inst getName]]
  }
}
set_dont_touch [get_nets $::spine_nets]
keep_nets_on_layers $::spine_nets $::env(CLOCK_SPINE_LAYERS)
detailed_placement
foreach inst $::spine_insts {
  $inst setPlacementStatus FIRM
}

foreach band $bands {
  set name [lindex $band 0]
  puts [format "Clock spine: %s band, %d sinks behind %s" $name \
    [llength [lindex [dict get $::clock_bands $name] 1]] [lindex [dict get $::clock_bands $name] 0]]
}
