# ==============================================================================
# ir_drop.tcl : static IR drop at 1.25 times the virus power
# ==============================================================================

set level     $::env(IR_LEVEL)
set out       $::env(IR_DIR)
set scale     $::env(IR_SCALE)
set limit_mv  $::env(IR_LIMIT_MV)
set supply_v  $::env(IR_SUPPLY_V)
file mkdir $out

read_db $::env(ODB_FILE)
foreach lib $::env(IR_LIBS) {
  read_liberty $lib
}

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDefUnits]

# A test case may change the grid first, to show that the check catches it.
if { [info exists ::env(IR_EDIT)] && $::env(IR_EDIT) ne "" } {
  source $::env(IR_EDIT)
}

# ------------------------------------------------------------------------------
# Wire resistance
# ------------------------------------------------------------------------------
# The flow's estimate values (setRC) are stored in the database as the
# routing layers' sheet resistance, up to ten times the kit's on Metal1. The
# technology LEF's values are put back, as sign-off uses them.
set stream [open $::env(TECH_LEF)]
set lef [read $stream]
close $stream

set layer ""
set restored {}
foreach line [split $lef "\n"] {
  if { [regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name] } {
    set layer [$tech findLayer $name]
  } elseif { [regexp {^\s*END\s} $line] } {
    set layer ""
  } elseif { $layer ne "" && $layer ne "NULL"
             && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> value] } {
    $layer setResistance $value
    lappend restored "[$layer getName] $value"
  }
}
if { [llength $restored] == 0 } {
  utl::error FLW 1211 "No layer resistance found in $::env(TECH_LEF)."
}
puts "Resistance from the technology LEF (ohms a square or a cut): [join $restored {, }]"

# ------------------------------------------------------------------------------
# Instance power
# ------------------------------------------------------------------------------
# Every instance draws its power in the larger virus times the scale, which
# scales the drop linearly, since the grid is solved with fixed currents.
set stream [open $::env(IR_INSTANCE_POWER)]
set count 0
set total_mw 0.0
while { [gets $stream line] >= 0 } {
  if { ![regexp {^(\S+)\s+(\S+)$} $line -> name mw] || ![string is double -strict $mw] } {
    utl::error FLW 1219 "Unread line in $::env(IR_INSTANCE_POWER): $line"
  }
  if { [$block findInst $name] eq "NULL" } {
    utl::error FLW 1212 "Instance $name of $::env(IR_INSTANCE_POWER) is not in the layout."
  }
  set_pdnsim_inst_power -inst $name -power [expr { $scale * $mw / 1000.0 }]
  if { $mw > 0.0 } {
    set drawing($name) 1
  }
  set total_mw [expr { $total_mw + $scale * $mw }]
  incr count
}
close $stream
if { $count == 0 } {
  utl::error FLW 1213 "$::env(IR_INSTANCE_POWER) holds no instance power."
}
puts [format "Power of %d instances at %.2f times the virus: %.3f mW" $count $scale $total_mw]

# ------------------------------------------------------------------------------
# Feed points
# ------------------------------------------------------------------------------
# ends:  the north and south ends of the net's straps on IR_FEED_LAYER, where
#        the level above joins a partition.
# ports: the centres of the net's port shapes on IR_FEED_LAYER, the supply
#        taps of the top.
proc feed_points { net layer kind } {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set points {}
  if { $kind eq "ends" } {
    # A strap cut into pieces is fed only at its outer ends.
    set spans [dict create]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] || [$box getTechLayer] ne $layer || [$box getDY] <= [$box getDX] } { continue }
        set key [list [$box xMin] [$box xMax]]
        if { [dict exists $spans $key] } {
          lassign [dict get $spans $key] y0 y1
          dict set spans $key [list [expr { min($y0, [$box yMin]) }] [expr { max($y1, [$box yMax]) }]]
        } else {
          dict set spans $key [list [$box yMin] [$box yMax]]
        }
      }
    }
    dict for {key span} $spans {
      lassign $key x0 x1
      lassign $span y0 y1
      set x    [expr { 0.5 * ($x0 + $x1) / $dbu }]
      set size [expr { double($x1 - $x0) / $dbu }]
      lappend points [list $x [expr { $y1 / double($dbu) - $size / 2 }] $size]
      lappend points [list $x [expr { $y0 / double($dbu) + $size / 2 }] $size]
    }
  } else {
    set port [$block findBTerm [$net getName]]
    if { $port ne "NULL" } {
      foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
          if { [$box getTechLayer] ne $layer } { continue }
          set size [expr { min([$box getDX], [$box getDY]) / double($dbu) }]
          lappend points [list [expr { 0.5 * ([$box xMin] + [$box xMax]) / $dbu }] \
                               [expr { 0.5 * ([$box yMin] + [$box yMax]) / $dbu }] $size]
        }
      }
    }
  }
  return $points
}

set feed_layer [$tech findLayer $::env(IR_FEED_LAYER)]
set die        [$block getDieArea]
set die_mid_y  [expr { 0.5 * ([$die yMin] + [$die yMax]) / $dbu }]

foreach name {VDD VSS} volts [list $supply_v 0.0] {
  set points($name) [feed_points [$block findNet $name] $feed_layer $::env(IR_FEED)]
  set north 0
  foreach point $points($name) {
    if { [lindex $point 1] > $die_mid_y } { incr north }
  }
  set south [expr { [llength $points($name)] - $north }]
  puts "$name feed points: $north north, $south south, on $::env(IR_FEED_LAYER)"
  if { [info exists ::env(IR_FEEDS_PER_EDGE)] && $::env(IR_FEEDS_PER_EDGE) ne "" } {
    if { $north != $::env(IR_FEEDS_PER_EDGE) || $south != $::env(IR_FEEDS_PER_EDGE) } {
      utl::error FLW 1214 "$name has $north north and $south south feed points, not $::env(IR_FEEDS_PER_EDGE) on each edge."
    }
  }
  if { $north == 0 || $south == 0 } {
    utl::error FLW 1215 "$name has no feed point on the north or the south edge."
  }

  set channel [open $out/${level}_${name}.vsrc w]
  foreach point $points($name) {
    puts $channel [format "%.3f, %.3f, %.3f, %.4f" {*}$point $volts]
  }
  close $channel
}

# ------------------------------------------------------------------------------
# Analysis
# ------------------------------------------------------------------------------
set_pdnsim_net_voltage -net VDD -voltage $supply_v
set_pdnsim_net_voltage -net VSS -voltage 0.0

foreach name {VDD VSS} {
  analyze_power_grid -net $name -vsrc $out/${level}_${name}.vsrc \
    -voltage_file $out/${level}_${name}_voltage.csv -error_file $out/${level}_${name}_grid.rpt
}

# ------------------------------------------------------------------------------
# Worst drop and hot spots
# ------------------------------------------------------------------------------
# The drop at each instance is its worst supply pin. Fill and other cells
# that draw nothing are left out of the hot spots.
foreach name {VDD VSS} nominal [list $supply_v 0.0] {
  set stream [open $out/${level}_${name}_voltage.csv]
  gets $stream header
  if { ![string match "Instance,Terminal,Layer,X location,Y location,Voltage*" $header] } {
    utl::error FLW 1216 "Unexpected header in ${level}_${name}_voltage.csv: $header"
  }
  set nodes {}
  set worst [dict create]
  while { [gets $stream line] >= 0 } {
    lassign [split $line ,] inst pin layer x y volts
    if { ![string is double -strict $volts] } {
      utl::error FLW 1217 "Unread line in ${level}_${name}_voltage.csv: $line"
    }
    set drop_mv [expr { 1000.0 * abs($nominal - $volts) }]
    lappend nodes [list $x $y $drop_mv]
    if { ![info exists drawing([string map {\\ {}} $inst])] } { continue }
    if { ![dict exists $worst $inst] || [lindex [dict get $worst $inst] 2] < $drop_mv } {
      dict set worst $inst [list $x $y $drop_mv]
    }
  }
  close $stream
  if { [llength $nodes] == 0 } {
    utl::error FLW 1218 "${level}_${name}_voltage.csv holds no instance pin."
  }
  set map($name) $nodes

  set ranked [lsort -real -decreasing -index 1 [lmap {inst where} $worst { list $inst [lindex $where 2] }]]
  set worst_mv($name) [tcl::mathfunc::max {*}[lmap node $nodes { lindex $node 2 }]]
  set hot($name) {}
  foreach item [lrange $ranked 0 9] {
    set inst [lindex $item 0]
    lassign [dict get $worst $inst] x y drop_mv
    lappend hot($name) [list $inst [[[$block findInst $inst] getMaster] getName] $x $y $drop_mv]
  }
}

# ------------------------------------------------------------------------------
# Maps
# ------------------------------------------------------------------------------
# One pixel a bin of instance pins, coloured by the worst drop in it: blue at
# none, through green and yellow to red at the net's worst drop. Bins over
# the limit are white, and feed points are black squares.
proc png_chunk { type data } {
  set body $type$data
  return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}

proc drop_colour { fraction } {
  set stops {{0.0 40 60 200} {0.33 40 180 80} {0.66 240 220 40} {1.0 220 30 30}}
  for { set k 1 } { $k < [llength $stops] } { incr k } {
    lassign [lindex $stops [expr { $k - 1 }]] f0 r0 g0 b0
    lassign [lindex $stops $k] f1 r1 g1 b1
    if { $fraction <= $f1 } {
      set t [expr { ($fraction - $f0) / ($f1 - $f0) }]
      return [list [expr { round($r0 + $t * ($r1 - $r0)) }] [expr { round($g0 + $t * ($g1 - $g0)) }] \
                   [expr { round($b0 + $t * ($b1 - $b0)) }]]
    }
  }
}

set die_x0 [expr { [$die xMin] / double($dbu) }]
set die_y0 [expr { [$die yMin] / double($dbu) }]
set die_w  [expr { [$die dx] / double($dbu) }]
set die_h  [expr { [$die dy] / double($dbu) }]
set width  $::env(IR_MAP_WIDTH)
set height [expr { max(1, round($width * $die_h / $die_w)) }]
set pixel  [expr { $die_w / $width }]

foreach name {VDD VSS} {
  array unset bin
  foreach node $map($name) {
    lassign $node x y drop_mv
    set column [expr { min($width - 1, int(($x - $die_x0) / $pixel)) }]
    set row    [expr { min($height - 1, int(($die_y0 + $die_h - $y) / $pixel)) }]
    if { ![info exists bin($row,$column)] || $bin($row,$column) < $drop_mv } {
      set bin($row,$column) $drop_mv
    }
  }
  foreach point $points($name) {
    lassign $point x y
    set column [expr { min($width - 1, int(($x - $die_x0) / $pixel)) }]
    set row    [expr { min($height - 1, int(($die_y0 + $die_h - $y) / $pixel)) }]
    for { set dr -1 } { $dr <= 1 } { incr dr } {
      for { set dc -1 } { $dc <= 1 } { incr dc } {
        set feed([expr { $row + $dr }],[expr { $column + $dc }]) 1
      }
    }
  }

  set pixels ""
  for { set row 0 } { $row < $height } { incr row } {
    append pixels [binary format c 0]
    for { set column 0 } { $column < $width } { incr column } {
      if { [info exists feed($row,$column)] } {
        set rgb {0 0 0}
      } elseif { [info exists bin($row,$column)] && $bin($row,$column) > $limit_mv } {
        set rgb {255 255 255}
      } elseif { [info exists bin($row,$column)] } {
        set rgb [drop_colour [expr { $bin($row,$column) / max($worst_mv($name), 1e-6) }]]
      } else {
        set rgb {96 96 96}
      }
      append pixels [binary format ccc {*}$rgb]
    }
  }
  array unset feed

  set channel [open $out/${level}_${name}_ir.png wb]
  puts -nonewline $channel [binary format c8 {137 80 78 71 13 10 26 10}]
  puts -nonewline $channel [png_chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
  puts -nonewline $channel [png_chunk IDAT [zlib compress $pixels 9]]
  puts -nonewline $channel [png_chunk IEND ""]
  close $channel
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set channel [open $out/${level}_ir.rpt w]
foreach target [list stdout $channel] {
  puts $target "IR drop of $level at $scale times the virus power ([format %.3f $total_mw] mW), limit $limit_mv mV a net"
  puts $target [format "  %-4s %12s %14s %10s" net "drop mV" "at virus mV" "feeds"]
  foreach name {VDD VSS} {
    puts $target [format "  %-4s %12.2f %14.2f %10d" $name $worst_mv($name) [expr { $worst_mv($name) / $scale }] \
                    [llength $points($name)]]
  }
  foreach name {VDD VSS} {
    puts $target "  Hot spots on $name (x, y in um):"
    foreach item $hot($name) {
      puts $target [format "    %-56s %-20s %8.1f %8.1f %7.2f mV" {*}$item]
    }
  }
}
close $channel

set channel [open $out/${level}_ir.txt w]
foreach name {VDD VSS} {
  puts $channel [format "%-16s %.3f" [string tolower $name]_drop_mv $worst_mv($name)]
}
puts $channel [format "%-16s %.3f" power_mw $total_mw]
close $channel

set misses {}
foreach name {VDD VSS} {
  if { $worst_mv($name) > $limit_mv } {
    lappend misses [format "%s %.2f mV" $name $worst_mv($name)]
  }
}
if { [llength $misses] > 0 } {
  puts "IR FAIL: [join $misses {, }] over the limit of $limit_mv mV"
  exit 1
}
puts "IR PASS"
