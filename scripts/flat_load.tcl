# ==============================================================================
# flat_load.tcl : top and partitions linked for timing
# ==============================================================================

set partition    corr_part
set sram_masters {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}

proc scope_of {name} {
  global partition_insts
  foreach inst $partition_insts {
    if { [string match $inst/* $name] || $name eq $inst } {
      return $inst
    }
  }
  return top
}

proc flat_input {name} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "flat load: $name is not set"
  }
  set path $::env($name)
  if { ![file isfile $path] || [file size $path] == 0 } {
    error "flat load: $name $path is missing or empty"
  }
  return $path
}

# ------------------------------------------------------------------------------
# Corner
# ------------------------------------------------------------------------------
set view   $::env(TIMING_VIEW)
set corner $::env(TIMING_CORNER)
if { $view ni {flat top} } {
  error "flat load: TIMING_VIEW is '$view', not flat or top"
}
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
switch -- $corner {
  slow    { set cell_corner slow_1p08V_125C; set sram_corner slow_1p08V_125C }
  fast    { set cell_corner fast_1p32V_m40C; set sram_corner fast_1p32V_m55C }
  default { error "flat load: TIMING_CORNER is '$corner', not slow or fast" }
}

set liberty_files [list $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib]
set lef_files     [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef]
foreach master $sram_masters {
  lappend liberty_files $sram_dir/lib/${master}_$sram_corner.lib
  lappend lef_files     $sram_dir/lef/$master.lef
}
if { $view eq "top" } {
  lappend liberty_files [flat_input PART_LIB]
  lappend lef_files     [flat_input PART_LEF]
}
foreach path [concat $liberty_files $lef_files] {
  if { ![file isfile $path] } {
    error "flat load: $path not found"
  }
}

# One corner a session, because with several loaded a divided or forwarded
# clock takes the slow latency at the fast corner too, and sign-off judges
# each corner alone.
define_corners $corner
foreach path $lef_files {
  read_lef $path
}
foreach path $liberty_files {
  read_liberty $path
}

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------
# The flat view links the partition netlist under every copy. The top view
# times the top alone, with the partition's LEF and Liberty views.
set top_netlist [flat_input TOP_NETLIST]
read_verilog $top_netlist
if { $view eq "flat" } {
  set part_netlist [flat_input PART_NETLIST]
  read_verilog $part_netlist
  link_design -hier forth_corr
} else {
  link_design forth_corr
}

# In the flat view each copy of the partition keeps a module of its own
# (corr_part, corr_part_u_part1 and so on), so the copies are found as
# instances of the top whose module name starts with the partition's.
set partition_insts [lmap inst [get_cells -quiet -filter "ref_name =~ ${partition}*" *] { get_full_name $inst }]
if { [llength $partition_insts] == 0 } {
  error "flat load: no instance of $partition in $top_netlist"
}
if { $view eq "flat" } {
  foreach inst $partition_insts {
    if { ![get_property [get_cells $inst] is_hierarchical] || [llength [get_cells -quiet $inst/*]] == 0 } {
      error "flat load: $inst is not linked to the cells of $part_netlist"
    }
  }
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
set top_spef [flat_input TOP_SPEF]
read_spef $top_spef
if { $view eq "flat" } {
  set part_spef [flat_input PART_SPEF]
  foreach inst $partition_insts {
    read_spef -path $inst $part_spef
  }
}

# A driver whose net reaches no load (an unused SRAM output) has nothing to
# annotate. Every other driver must be annotated, or a SPEF was read for the
# wrong layout or not at all. A few drivers a scope are enough to show that.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing [dict create]
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if { $name eq "" || [string match "Found *" $name] } {
    continue
  }
  set scope [scope_of $name]
  if { [dict exists $missing $scope] && [llength [dict get $missing $scope]] >= 5 } {
    continue
  }
  set pin [get_pins -quiet $name]
  if { [llength $pin] != 1 } {
    error "flat load: cannot read the annotation report line '$line'"
  }
  if { [llength [get_fanout -from $pin -pin_levels 1]] > 1 } {
    dict lappend missing $scope $name
  }
}
if { [dict size $missing] > 0 } {
  dict for {scope names} $missing {
    puts "Unannotated drivers with loads in $scope, such as: [join $names {, }]"
  }
  error "flat load: drivers without parasitics in [join [dict keys $missing] {, }]"
}

puts "Timing load, $view view at $corner: [llength $partition_insts] copies of $partition ([join $partition_insts {, }]), every loaded driver annotated"

# A test case may change the timing here, to show that a check catches it.
if { [info exists ::env(TIMING_EDIT)] && $::env(TIMING_EDIT) ne "" } {
  source $::env(TIMING_EDIT)
}
