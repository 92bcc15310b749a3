# ==============================================================================
# control_output_open.tcl : dump_valid port left without a driver
# ==============================================================================

set block [ord::get_db_block]
set port  [$block findBTerm dump_valid]
$port disconnect
$port connect [odb::dbNet_create $block dump_valid_open]
puts "dump_valid is open."
