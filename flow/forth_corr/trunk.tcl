# ==============================================================================
# trunk.tcl : core clock trunk from the south-west port
# ==============================================================================

source $::env(ROUTE_HOOKS)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

proc um { value } { return [expr { double($value) / [[ord::get_db_block] getDefUnits] }] }

# ------------------------------------------------------------------------------
# Root of the tree
# ------------------------------------------------------------------------------
# The test clock mux is the root of the core clock tree. It goes to the
# middle of the strip, just north of the partitions' clk pins, so that the
# tree builder starts its balanced tree there.
set mux [$block findInst $::env(CLOCK_ROOT_CELL)]
if { $mux eq "NULL" } {
  utl::error FLW 960 "No clock root cell $::env(CLOCK_ROOT_CELL)."
}

set part_top 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "corr_part" } {
    set part_top [expr { max($part_top, [[$inst getBBox] yMax]) }]
  }
}
if { $part_top == 0 } { utl::error FLW 961 "No partition found for the clock root." }

set site_w [[[lindex [$block getRows] 0] getSite] getWidth]
set row_h  [[[lindex [$block getRows] 0] getSite] getHeight]
set root_x [expr { (([$core xMin] + [$core xMax]) / 2 / $site_w) * $site_w }]
set root_y [expr { (($part_top + round($::env(CLOCK_ROOT_OFFSET) * $dbu)) / $row_h) * $row_h }]
$mux setLocation $root_x $root_y
$mux setPlacementStatus PLACED

# ------------------------------------------------------------------------------
# Trunk buffers
# ------------------------------------------------------------------------------
# The trunk runs north in the west margin to the strip and then east to the
# root. Its buffers stand every CLOCK_TRUNK_STEP along that path. Each one is
# put at the port's end of the chain, so they are inserted from the root
# back to the port.
set port     [$block findBTerm $::env(CLOCK_ROOT_PORT)]
set port_box [$port getBBox]
set port_x   [expr { ([$port_box xMin] + [$port_box xMax]) / 2 }]
set corner_x [expr { [$core xMin] + round($::env(CLOCK_TRUNK_WEST) * $dbu) }]
set corner_y $root_y
set step     [expr { round($::env(CLOCK_TRUNK_STEP) * $dbu) }]

set places {}
set x $root_x
while { $x - $step > $corner_x } {
  set x [expr { $x - $step }]
  lappend places [list $x $corner_y]
}
set y $corner_y
while { $y - $step > [$core yMin] + $step / 2 } {
  set y [expr { $y - $step }]
  lappend places [list $corner_x $y]
}

set trunk_nets {}
set trunk_buffers {}
set index 0
foreach place $places {
  lassign $place x y
  set net [[$port getNet] getName]
  insert_buffer -net $net -buffer_cell $::env(CLOCK_TRUNK_BUFFER) \
    -buffer_name clk_trunk_$index -net_name clk_trunk_$index \
    -location [list [um $x] [um $y]]
  set buffer [lindex [get_cells clk_trunk_$index*] end]
  set_dont_touch $buffer
  lappend trunk_buffers [$block findInst [get_full_name $buffer]]
  lappend trunk_nets [get_full_name [get_nets -of_objects [get_pins [get_full_name $buffer]/X]]]
  incr index
}
lappend trunk_nets [[$port getNet] getName]

# The repairs keep the trunk as it stands, and the routers keep it on the
# upper layers. The tree builder moved unfixed trunk buffers next to the
# root, so they are fixed once they are legal.
set_dont_touch [get_nets $trunk_nets]
keep_nets_on_layers $trunk_nets $::env(CLOCK_TRUNK_LAYERS)
detailed_placement
foreach buffer $trunk_buffers {
  $buffer setPlacementStatus FIRM
}
puts [format "Clock trunk: %d buffers from %s to %s at (%.1f, %.1f)" $index \
  $::env(CLOCK_ROOT_PORT) $::env(CLOCK_ROOT_CELL) [um $root_x] [um $root_y]]

# ------------------------------------------------------------------------------
# H-tree to the partition clk pins
# ------------------------------------------------------------------------------
# The mux feeds the partitions through fixed buffers of equal branches: one
# at the mux and one between each pair of partitions. A buffer of the kit
# takes about 0.15 ns at slow, while a millimetre of the upper layers takes
# a few tens of picoseconds, so the branches are long and the buffers few. The top's own registers get a tree of their own
# from the mux, behind the buffer clk_top_root, which the tree builder builds
# alone (CTS_ARGS names its net).
set pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "corr_part" } { continue }
  set iterm [$inst findITerm $::env(CLOCK_ROOT_PORT)]
  lassign [$iterm getAvgXY] found x y
  lappend pins [list $x [$inst getName]/$::env(CLOCK_ROOT_PORT)]
}
set pins [lsort -integer -index 0 $pins]
if { [llength $pins] != 4 } {
  utl::error FLW 963 "The H-tree expects four partition clk pins, found [llength $pins]."
}

set h_y    [expr { $part_top + round($::env(CLOCK_H_OFFSET) * $dbu) }]
set ::h_nets  {}
set ::h_insts {}

proc h_buffer_at { name loads x y } {
  insert_buffer -load_pins [get_pins $loads] -buffer_cell $::env(CLOCK_TRUNK_BUFFER) \
    -buffer_name $name -net_name $name -location [list [um $x] [um $y]]
  set cell [lindex [get_cells $name*] end]
  lappend ::h_insts [[ord::get_db_block] findInst [get_full_name $cell]]
  lappend ::h_nets [get_full_name [get_nets -of_objects [get_pins [get_full_name $cell]/X]]]
  return [get_full_name $cell]
}

# pairs first, then the root
set west_x [expr { ([lindex $pins 0 0] + [lindex $pins 1 0]) / 2 }]
set east_x [expr { ([lindex $pins 2 0] + [lindex $pins 3 0]) / 2 }]
set west   [h_buffer_at clk_h_west [list [lindex $pins 0 1] [lindex $pins 1 1]] $west_x $h_y]
set east   [h_buffer_at clk_h_east [list [lindex $pins 2 1] [lindex $pins 3 1]] $east_x $h_y]
set h_root [h_buffer_at clk_h_root [list $west/A $east/A] $root_x $h_y]

# the top's own tree starts behind a buffer of its own
set top_loads {}
foreach iterm [[[$mux findITerm $::env(CLOCK_ROOT_PIN)] getNet] getITerms] {
  if { [$iterm getInst] eq $mux || [[$iterm getInst] getName] eq $h_root } { continue }
  lappend top_loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}
insert_buffer -load_pins [get_pins $top_loads] -buffer_cell $::env(CLOCK_TOP_ROOT_BUFFER) \
  -buffer_name clk_top_root -net_name $::env(CLOCK_TOP_NET) -location [list [um $root_x] [um $h_y]]

foreach inst $::h_insts {
  set_dont_touch [get_cells [$inst getName]]
}
# The registers without a clock gate get a root of their own, since the
# tree builder does not balance the branches behind the gates against them
# (its trees behind the gates are deeper), and post_cts.tcl then delays
# that root alone to the partitions' mean arrival.
set free_loads {}
foreach iterm [[[[$block findInst [get_full_name [lindex [get_cells clk_top_root*] end]]] findITerm X] getNet] getITerms] {
  if { ![$iterm isInputSignal] } { continue }
  set inst [$iterm getInst]
  if { [string match $::env(CLOCK_GATE_CELLS) [[$inst getMaster] getName]] } { continue }
  lappend free_loads [$inst getName]/[[$iterm getMTerm] getName]
}
insert_buffer -load_pins [get_pins $free_loads] -buffer_cell $::env(CLOCK_TOP_ROOT_BUFFER) \
  -buffer_name clk_top_free -net_name clk_top_free -location [list [um $root_x] [um $h_y]]
set ::clock_free_pins $free_loads
puts "Clock top tree: [llength $free_loads] loads without a clock gate behind clk_top_free"

set_dont_touch [get_nets $::h_nets]
keep_nets_on_layers $::h_nets $::env(CLOCK_TRUNK_LAYERS)
detailed_placement
foreach inst $::h_insts {
  $inst setPlacementStatus FIRM
}
puts [format "Clock H-tree: %d buffers to %d partition pins, top tree on %s with %d loads" \
  [llength $::h_insts] [llength $pins] $::env(CLOCK_TOP_NET) [llength $top_loads]]

# ------------------------------------------------------------------------------
# Core reset distribution
# ------------------------------------------------------------------------------
# rst_n enters beside clk and reaches the four partitions and the top's
# synchronizers within the 8.5 ns bound of an asynchronous input. Left to
# the load repair it became a chain of 33 small buffers from the corner to
# u_part3 (8.59 ns, 0.09 ns over the bound, fourth pass's first top), so it
# follows the clock's trunk and H-tree on fixed buffers of its own.
set reset_port [$block findBTerm $::env(RESET_PORT)]

# The repairs of placement buffered the net already: those buffers go, so
# that every load is on the port's net again.
set reset_buffers {}
set nets [list [$reset_port getNet]]
while { [llength $nets] > 0 } {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    set inst [$iterm getInst]
    if { ![string match $::env(RESET_BUFFER_CELLS) [[$inst getMaster] getName]] } { continue }
    lappend reset_buffers [$inst getName]
    lappend nets [[$inst findITerm X] getNet]
  }
}
if { [llength $reset_buffers] > 0 } {
  remove_buffers {*}$reset_buffers
}
puts "Core reset: [llength $reset_buffers] buffers of placement removed"

set reset_pins {}
foreach pin $pins {
  lassign $pin x name
  set inst [lindex [split $name /] 0]
  lappend reset_pins [list $x $inst/$::env(RESET_PORT)]
}
set reset_y [expr { $h_y + round($::env(RESET_OFFSET) * $dbu) }]
set ::reset_insts {}
proc reset_buffer_at { name loads x y } {
  insert_buffer -load_pins [get_pins $loads] -buffer_cell $::env(CLOCK_TRUNK_BUFFER) \
    -buffer_name $name -net_name $name -location [list [um $x] [um $y]]
  set cell [get_full_name [lindex [get_cells $name*] end]]
  lappend ::reset_insts [[ord::get_db_block] findInst $cell]
  return $cell
}
set reset_west [reset_buffer_at rst_h_west [list [lindex $reset_pins 0 1] [lindex $reset_pins 1 1]] $west_x $reset_y]
set reset_east [reset_buffer_at rst_h_east [list [lindex $reset_pins 2 1] [lindex $reset_pins 3 1]] $east_x $reset_y]
reset_buffer_at rst_h_root [list $reset_west/A $reset_east/A] $root_x $reset_y

# The trunk buffers take every load left on the port's net, the top's
# synchronizers with the H-tree's root, from the root back to the port.
set reset_nets {}
set index 0
foreach place $places {
  lassign $place x y
  set name rst_trunk_$index
  insert_buffer -net [[$reset_port getNet] getName] -buffer_cell $::env(CLOCK_TRUNK_BUFFER) \
    -buffer_name $name -net_name $name \
    -location [list [um [expr { $x + round($::env(RESET_OFFSET) * $dbu) }]] [um [expr { $y + round($::env(RESET_OFFSET) * $dbu) }]]]
  lappend ::reset_insts [$block findInst [get_full_name [lindex [get_cells $name*] end]]]
  incr index
}
foreach inst $::reset_insts {
  set_dont_touch [get_cells [$inst getName]]
  lappend reset_nets [[[$inst findITerm X] getNet] getName]
}
lappend reset_nets [[$reset_port getNet] getName]
set_dont_touch [get_nets $reset_nets]
keep_nets_on_layers $reset_nets $::env(CLOCK_TRUNK_LAYERS)
detailed_placement
foreach inst $::reset_insts {
  $inst setPlacementStatus FIRM
}
puts "Core reset: [llength $::reset_insts] fixed buffers to [llength $reset_pins] partition pins and the top's synchronizers"

# ------------------------------------------------------------------------------
# Test clock feeds
# ------------------------------------------------------------------------------
# In the test modes the test clock reaches every core register through the
# clock muxes. Built as one tree with the TAP's registers, the test clock
# was padded by 13 buffers ahead of the ring clock's mux (a trial, 4.7 ns
# there and 6.6 ns at the top's ring node), so each mux input gets a fixed
# buffer beside the mux, and the tree builder builds the TAP's own tree
# behind jtag_tap_root.
set test_net [[$block findBTerm $::env(TEST_CLOCK_PORT)] getNet]
set feeds {}
set index 0
foreach name $::env(TEST_CLOCK_MUXES) {
  set mux_inst [$block findInst $name]
  lassign [$mux_inst getLocation] x y
  set pin $name/$::env(TEST_CLOCK_MUX_PIN)
  insert_buffer -load_pins [get_pins $pin] -buffer_cell $::env(CLOCK_TRUNK_BUFFER) \
    -buffer_name jtag_feed_$index -net_name jtag_feed_$index -location [list [um $x] [um $y]]
  lappend feeds [get_full_name [lindex [get_cells jtag_feed_$index*] end]]
  incr index
}
set tap_loads {}
foreach iterm [$test_net getITerms] {
  if { ![$iterm isInputSignal] } { continue }
  set name [[$iterm getInst] getName]
  if { $name in $feeds } { continue }
  lappend tap_loads $name/[[$iterm getMTerm] getName]
}
set port_box [[$block findBTerm $::env(TEST_CLOCK_PORT)] getBBox]
insert_buffer -load_pins [get_pins $tap_loads] -buffer_cell $::env(CLOCK_TOP_ROOT_BUFFER) \
  -buffer_name jtag_tap_root -net_name jtag_tap_root \
  -location [list [um [$port_box xMin]] [um [expr { [$port_box yMin] + round(20 * $dbu) }]]]
set feed_nets [list [$test_net getName]]
foreach feed $feeds {
  set_dont_touch [get_cells $feed]
  lappend feed_nets [get_full_name [get_nets -of_objects [get_pins $feed/X]]]
}
set_dont_touch [get_nets $feed_nets]
keep_nets_on_layers $feed_nets $::env(CLOCK_TRUNK_LAYERS)
detailed_placement
puts "Test clock: [llength $feeds] mux feeds, [llength $tap_loads] loads behind jtag_tap_root"

# ------------------------------------------------------------------------------
# Nets for the tree builder
# ------------------------------------------------------------------------------
# The tree builder builds the trees of the listed nets alone. Given the whole
# clock, it balanced the top's registers against the partitions' own trees
# (third pass, their latest register), and told to ignore insertion delays
# it also ignored the time behind the clock gates and left the top's gated
# branches 2.1 ns apart. The list holds the top's clock tree behind
# clk_top_root and clk_top_free, the ring clock behind its mux, the TAP's
# test clock, and every net behind a clock gate of these.
proc gated_nets { net } {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    set inst [$iterm getInst]
    if { ![string match $::env(CLOCK_GATE_CELLS) [[$inst getMaster] getName]] } { continue }
    if { [[$iterm getMTerm] getName] ne $::env(CLOCK_GATE_CLOCK_PIN) } { continue }
    set out [[$inst findITerm $::env(CLOCK_GATE_OUT_PIN)] getNet]
    if { $out ne "NULL" } { lappend nets {*}[gated_nets $out] }
  }
  return $nets
}

set roots [list [get_full_name [get_nets -of_objects [get_pins clk_top_root*/X]]] \
             [get_full_name [get_nets -of_objects [get_pins clk_top_free*/X]]] \
             [get_full_name [get_nets -of_objects [get_pins jtag_tap_root*/X]]]]
foreach name $::env(CLOCK_TREE_ROOTS) {
  if { [string match */* $name] } {
    lappend roots [get_full_name [get_nets -of_objects [get_pins $name]]]
  } else {
    lappend roots [[[$block findBTerm $name] getNet] getName]
  }
}
set tree_nets {}
foreach root $roots {
  foreach net [gated_nets [$block findNet $root]] {
    lappend tree_nets [$net getName]
  }
}
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[lsort -unique $tree_nets]}"
puts "Clock tree nets: [llength [lsort -unique $tree_nets]] nets from [llength $roots] roots"
