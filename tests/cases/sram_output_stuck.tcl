# ==============================================================================
# sram_output_stuck.tcl : one read data bit of an SRAM stuck at 0
# ==============================================================================

set block [ord::get_db_block]
set macro [$block findInst u_acc_i.u_macro]
if { $macro eq "NULL" } {
  error "the design has no u_acc_i.u_macro"
}
set pin [$macro findITerm {A_DOUT[3]}]
set net [$pin getNet]
$pin disconnect
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] sram_fault_tie]
[$tie findITerm L_LO] connect $net
puts "A_DOUT\[3\] of u_acc_i.u_macro is stuck at 0."
