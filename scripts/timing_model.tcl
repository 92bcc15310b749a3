# ==============================================================================
# timing_model.tcl : partition timing model against flat timing
# ==============================================================================

# Ports whose paths are compared, with the clock of their registers
set port_clocks {
  smp_valid       clk
  code_data[0]    clk
  nco_valid       clk
  bist_start      clk
  ring_in_valid   ring_clk
  dump_valid      clk
  nco_done        clk
  bist_fail       clk
  ring_out_valid  ring_clk
  scan_in[0]      clk
}
set checks {setup hold}

# Ports compared for hold alone: none. Every port above is compared for
# setup and hold, scan_in[0] too, whose pin on the south edge lies furthest
# from its chain's first register.
set hold_only {}

# Both sessions read the same netlist, parasitics and cell libraries, so
# the model can differ from flat timing only where it reduces the block to
# tables: a linear read between index points, and one arc for all paths of
# a port. The slew and load below lie between index points, so that error
# is part of every figure. A difference over 10 ps, a fifth of the 50 ps
# hold uncertainty that the top keeps, is taken as a fault of the model or
# of the parasitics it was written from (ns).
set tolerance_ns 0.010

proc read_figures {path} {
  set figures [dict create]
  set stream [open $path]
  foreach line [split [read $stream] "\n"] {
    if { [regexp {^(\S+)\s+(.*)$} $line -> key value] } {
      dict lappend figures $key $value
    }
  }
  close $stream
  return $figures
}

# ------------------------------------------------------------------------------
# Comparison of the sessions
# ------------------------------------------------------------------------------
# Run by tclsh with MODEL_COMPARE set, the script only reads the figures of
# the flat and the model sessions. It fails on a difference over the
# tolerance, and on a session or a path that left no figure.
if { [info exists ::env(MODEL_COMPARE)] } {
  set flat_dir  $::env(MODEL_FLAT_DIR)
  set model_dir $::env(MODEL_DIR)
  set faults {}
  set rows {}

  foreach corner $::env(MODEL_CORNERS) {
    set slacks [dict create]
    foreach view {flat model} folder [list $flat_dir $model_dir] {
      set path $folder/${view}_$corner.txt
      if { ![file isfile $path] } {
        lappend faults "$view $corner: no figures ($path)"
        continue
      }
      set figures [read_figures $path]
      if { ![dict exists $figures complete] } {
        lappend faults "$view $corner: the session did not finish"
        continue
      }
      foreach line [dict get $figures slack] {
        lassign $line port check value
        dict set slacks $view,$port,$check $value
      }
    }

    foreach {port clock} $port_clocks {
      foreach check $checks {
        if { $check eq "setup" && $port in $hold_only } { continue }
        set flat  [expr { [dict exists $slacks flat,$port,$check] ? [dict get $slacks flat,$port,$check] : "none" }]
        set model [expr { [dict exists $slacks model,$port,$check] ? [dict get $slacks model,$port,$check] : "none" }]
        if { ![string is double -strict $flat] || ![string is double -strict $model] } {
          lappend faults "$corner $check $port: no slack (flat $flat, model $model)"
          lappend rows [list $corner $check $port $flat $model -- FAIL]
          continue
        }
        set difference [expr { $model - $flat }]
        set verdict [expr { abs($difference) > $tolerance_ns ? "FAIL" : "ok" }]
        if { $verdict eq "FAIL" } {
          lappend faults [format "%s %s %s: model %.4f ns, flat %.4f ns, difference %+.4f ns" \
                            $corner $check $port $model $flat $difference]
        }
        lappend rows [list $corner $check $port [format %.4f $flat] [format %.4f $model] \
                        [format %+.4f $difference] $verdict]
      }
    }
  }

  puts ""
  puts "Partition timing model against flat timing, slack in ns (tolerance $tolerance_ns ns)"
  puts "  model: [file normalize $model_dir]"
  set layout "%-6s %-6s %-16s %10s %10s %11s  %s"
  puts [format $layout Corner Check Port Flat Model Difference ""]
  foreach row $rows {
    puts [format $layout {*}$row]
  }
  puts ""
  if { [llength $faults] > 0 } {
    foreach fault $faults {
      puts "FAIL  $fault"
    }
    puts "Timing model: [llength $faults] faults"
    exit 1
  }
  puts "Timing model: every path within $tolerance_ns ns of flat timing"
  exit 0
}

# ------------------------------------------------------------------------------
# Session
# ------------------------------------------------------------------------------
proc input_file {name} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "timing model: $name is not set"
  }
  set path $::env($name)
  if { ![file isfile $path] || [file size $path] == 0 } {
    error "timing model: $name $path is missing or empty"
  }
  return $path
}

set view         $::env(MODEL_VIEW)
set corner       $::env(MODEL_CORNER)
set figures_file $::env(FIGURES_FILE)
file delete $figures_file
if { $view ni {flat model} } {
  error "timing model: MODEL_VIEW is '$view', not flat or model"
}

# Corner
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
switch -- $corner {
  slow    { set cell_corner slow_1p08V_125C; set sram_corner slow_1p08V_125C }
  fast    { set cell_corner fast_1p32V_m40C; set sram_corner fast_1p32V_m55C }
  default { error "timing model: MODEL_CORNER is '$corner', not slow or fast" }
}

set liberty_files [list $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib]
set lef_files     [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef]
foreach master $sram_masters {
  lappend liberty_files $sram_dir/lib/${master}_$sram_corner.lib
  lappend lef_files     $sram_dir/lef/$master.lef
}
if { $view eq "model" } {
  lappend liberty_files [input_file PART_LIB]
  lappend lef_files     [input_file PART_LEF]
}

define_corners $corner
foreach path $lef_files {
  read_lef $path
}
foreach path $liberty_files {
  read_liberty $path
}

# ------------------------------------------------------------------------------
# Netlist or model
# ------------------------------------------------------------------------------
# The model is placed in a harness with the netlist's own ports, so that
# both sessions take the same constraints on the same port names.
set netlist [input_file PART_NETLIST]
if { $view eq "flat" } {
  read_verilog $netlist
  link_design corr_part
  read_spef [input_file PART_SPEF]
} else {
  set stream [open $netlist]
  set text [read $stream]
  close $stream
  if { ![regexp {module\s+corr_part\s*\(([^;]*)\);} $text -> port_list] } {
    error "timing model: no module corr_part in $netlist"
  }
  set names [regexp -all -inline {[^\s,]+} $port_list]
  set declarations {}
  foreach name $names {
    if { ![regexp -line "^\\s*(input|output)\\s+(\\\[\\d+:\\d+\\\]\\s+)?$name;" $text declaration] } {
      error "timing model: no declaration of port $name in $netlist"
    }
    lappend declarations [string trim $declaration]
  }
  set harness [file rootname $figures_file]_harness.v
  set stream [open $harness w]
  puts $stream "module corr_part_harness ([join $names {, }]);"
  puts $stream "  [join $declarations "\n  "]"
  puts $stream "  corr_part u_part ([join [lmap name $names { string cat .$name ( $name ) }] {, }]);"
  puts $stream "endmodule"
  close $stream
  read_verilog $harness
  link_design corr_part_harness
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# Both sessions are timed as the top times a partition: clocks propagated
# from the ports, the functional mode, and the derates of the constraints.
# The view's setup and hold arcs already hold those derates, and only its
# clock-to-output arcs take them here, so without them the inputs would
# read 0.14 to 0.22 ns apart. No uncertainty is set, since it would cancel
# in the difference. The slew and load are those of a port buffer driving
# a short wire.
create_clock -name clk      -period  8.5 [get_ports clk]
create_clock -name ring_clk -period 20.0 [get_ports ring_clk]
set_propagated_clock [all_clocks]

# The scan inputs are free, so that their arcs into the chains' first
# registers are compared too. The top times them in its test modes.
set_case_analysis 0 [get_ports {test_mode}]
set_input_transition 0.12 [all_inputs]
set_load 0.015 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

foreach {port clock} $port_clocks {
  set object [get_ports $port]
  if { [llength $object] != 1 } {
    error "timing model: no port $port"
  }
  switch -- [get_property $object direction] {
    input   { set_input_delay  0.0 -clock $clock $object }
    output  { set_output_delay 0.0 -clock $clock $object }
    default { error "timing model: port $port is neither an input nor an output" }
  }
}

# ------------------------------------------------------------------------------
# Slack of each path
# ------------------------------------------------------------------------------
set figures [list view $view corner $corner netlist $netlist]
if { $view eq "flat" } {
  lappend figures spef $::env(PART_SPEF)
} else {
  lappend figures liberty $::env(PART_LIB)
}

foreach {port clock} $port_clocks {
  set object [get_ports $port]
  set side [expr { [get_property $object direction] eq "input" ? "-from" : "-to" }]
  foreach check $checks delay {max min} {
    if { $check eq "setup" && $port in $hold_only } { continue }
    set paths [find_timing_paths $side $object -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if { [llength $paths] == 0 } {
      lappend figures slack [list $port $check none]
      continue
    }
    set path [lindex $paths 0]
    lappend figures slack [list $port $check [format %.4f [get_property $path slack]]]
    lappend figures path [list $port $check [get_full_name [get_property $path startpoint]] \
                            [get_full_name [get_property $path endpoint]]]
  }
}

lappend figures complete yes
set stream [open $figures_file w]
foreach {key value} $figures {
  puts $stream [format "%-10s %s" $key $value]
}
close $stream

puts ""
puts "$view view, $corner corner"
foreach {key value} $figures {
  if { $key in {slack path} } {
    puts "  $key $value"
  }
}
