# ==============================================================================
# eco.tcl : hold and load repair on the routed partition
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] stage_report.tcl]
load_design 6_1_fill.odb 6_1_fill.sdc

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Sign-off parasitics
# ------------------------------------------------------------------------------
# Each corner takes the sign-off run's own extraction of this layout. Every
# routed driver must be annotated, so parasitics of another layout stop the
# ECO.
foreach corner $::env(CORNERS) {
  set files [glob -nocomplain $::env(ECO_PARASITICS)/${corner}_*.spef]
  if { [llength $files] != 1 } {
    utl::error FLW 980 "Expected one $corner SPEF in $::env(ECO_PARASITICS), found [llength $files]."
  }
  read_spef -corner $corner [lindex $files 0]
}

# Drivers without a routed net (the SRAMs' unused read ports) have nothing
# to annotate and are passed over.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing 0
set partial 0
foreach line [split $annotation "\n"] {
  regexp {Found (\d+) partially unannotated drivers} $line -> partial
  if { [regexp {^\s+(\S+)/([^/\s]+)$} $line -> inst_name pin_name] } {
    set inst [$block findInst $inst_name]
    if { $inst eq "NULL" } { incr missing; continue }
    set net [[$inst findITerm $pin_name] getNet]
    if { $net ne "NULL" && [$net getWire] ne "NULL" } { incr missing }
  }
}
if { $missing > 0 || $partial > 0 } {
  utl::error FLW 981 "Sign-off parasitics do not fit this layout: $missing routed drivers unannotated, $partial in part."
}

# The port budgets follow the mean clock arrival, which the constraints take
# from the parasitics just read. The flow's own constraints are dropped
# first, because their exceptions would stay in force under ECO_SDC.
set_mode eco
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]

report_stage 6_2_eco_before

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

proc cell_places { block } {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $places
}

remove_fillers

set places_before [cell_places $block]
set pins_before [dict create]
foreach net [$block getNets] {
  if { [$net isSpecial] } { continue }
  dict set pins_before [$net getName] [net_pins $net]
}

global_route -start_incremental

repair_design -cap_margin $::env(ECO_CAP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
foreach corner $::env(CORNERS) {
  if { [sta::worst_slack -max -scene $corner] < 0.0 } {
    repair_timing -setup -setup_margin 0.0
    break
  }
}

# Only new and resized cells are legalized. Every other cell is locked
# around detailed placement and placed again after it.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $places_before $name] ||
       [lindex [dict get $places_before $name] 0] ne [[$inst getMaster] getName] } {
    lappend changed $name
  } elseif { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
puts "ECO: [llength $changed] cells new or resized."

# ------------------------------------------------------------------------------
# Wires of the touched nets
# ------------------------------------------------------------------------------
# A net is routed again when its pins changed or one of its cells moved.
set places_after [cell_places $block]
set touched [dict create]
foreach net [$block getNets] {
  if { [$net isSpecial] } { continue }
  set name [$net getName]
  if { ![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net] } {
    dict set touched $name $net
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [[$iterm getInst] getName]
    if { [dict get $places_before $inst] ne [dict get $places_after $inst] } {
      dict set touched $name $net
      break
    }
  }
}
set destroyed 0
dict for { name net } $touched {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "ECO: [dict size $touched] nets touched, $destroyed wires removed."

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# ------------------------------------------------------------------------------
# Verdict at global route
# ------------------------------------------------------------------------------
# Untouched nets keep the sign-off parasitics and touched ones are estimated
# on their global routes. Detailed routing starts only where this meets hold,
# setup and the capacitance limit at every corner.
set figures [report_stage 6_2_eco_grt]
set faults {}
foreach corner $::env(CORNERS) {
  foreach check {setup hold} {
    set slack [dict get $figures ${check}_wns_ns.$corner]
    if { $slack < 0.0 } { lappend faults "$check WNS $slack ns at $corner" }
  }
}
set overloaded [sta::max_capacitance_violation_count]
if { $overloaded > 0 } { lappend faults "$overloaded pins over the capacitance limit" }
if { [llength $faults] > 0 } {
  utl::error FLW 982 "ECO stopped at global route: [join $faults {; }]"
}

# ------------------------------------------------------------------------------
# Detailed route and fill
# ------------------------------------------------------------------------------
set route_args [list -output_drc $::env(REPORTS_DIR)/6_2_eco_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1]
detailed_route {*}$route_args

# The longer wires of a reroute can break the antenna rules again.
set rounds 0
while { [check_antennas] > 0 && $rounds < 3 } {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}

set markers 0
set stream [open $::env(REPORTS_DIR)/6_2_eco_drc.rpt]
foreach line [split [read $stream] "\n"] {
  if { [string match "violation type:*" [string trim $line]] } { incr markers }
}
close $stream
if { $markers > 0 } {
  utl::error FLW 983 "ECO routing left $markers violations (6_2_eco_drc.rpt)."
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_2_eco.odb
write_def $::env(RESULTS_DIR)/6_2_eco.def
