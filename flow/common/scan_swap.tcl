# ==============================================================================
# scan_swap.tcl : plain flops replaced by scan flops
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

foreach pair $::env(SCAN_CELLS) {
  lassign [split $pair :] plain scan
  set scan_master($plain) [$db findMaster $scan]
  if { $scan_master($plain) eq "NULL" } {
    utl::error FLW 950 "Scan cell $scan is not in the libraries."
  }
}

set excluded {}
if { [env_var_exists_and_non_empty SCAN_EXCLUDE] } {
  set excluded $::env(SCAN_EXCLUDE)
}

set enable_port [$block findBTerm scan_en]
if { $enable_port eq "NULL" || [$enable_port getNet] eq "NULL" } {
  utl::error FLW 951 "The design has no scan_en port to drive the scan flops."
}
set enable_net [$enable_port getNet]

# Each flop is rebuilt under its own name with the same connections, since
# the scan master has two pins more. SCD stays open until the chains are
# stitched after the first global placement.
set swapped 0
set kept    0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if { ![info exists scan_master($plain)] } { continue }
  set name [$inst getName]
  set skip 0
  foreach pattern $excluded {
    if { [string match $pattern $name] } { set skip 1 }
  }
  if { $skip } {
    incr kept
    continue
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" } {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master($plain) $name]
  foreach { pin net } $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $enable_net
  incr swapped
}

puts "Scan swap: $swapped flops replaced, $kept left plain by SCAN_EXCLUDE."
if { $swapped == 0 } {
  utl::error FLW 952 "No flop was replaced by a scan flop."
}
