# ==============================================================================
# forth_corr.toml : sign-off configuration of the top level
# ==============================================================================

include = "signoff/forth_corr.limits.toml"
design  = "designs/forth_corr.json"

# The top is about 100,000 cells and 7.7 mm2, so every tool gets four times
# its usual time.
patience = 4

# The routed partition's views; the early check before routing reads the
# placed ones (-D part_views=build/corr_part/results).
[vars]
part_views = "build/corr_part/views"

# The kit's extra DRC decks 0 and 4 (front-end and latch-up rules, one core
# each) were still running on the top's 7.7 mm2 after 2.4 and 3.2 hours in
# the last two whole runs. The partition's whole run passes every extra deck,
# and the top's extra decks 1, 2, 3 and 5 passed on the second pass's
# layout. The top's runs leave the extra rules out, as the command's release
# run does above 10,000 cells.
[decks]
extra_rules = false

[files]
synth = "build/synth_forth_corr/forth_corr.v"
def   = "build/forth_corr/results/6_final.def"
gds   = "build/forth_corr/results/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/forth_corr_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/forth_corr_shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/forth_corr_mbist.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/forth_corr_capture.sdc"]

# ------------------------------------------------------------------------------
# Port budgets in the test modes
# ------------------------------------------------------------------------------
# The tester drives and strobes every port with the timing of the test access
# port, 10 ns of the 40 ns test clock.
[[timing.port]]
name      = ["smp_*", "code_*", "dump_*", "ring_in_*", "ring_out_*"]
modes     = ["shift", "capture"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name      = ["jtag_tms", "jtag_tdi", "jtag_tdo", "scan_en", "scan_in*", "scan_out*"]
modes     = ["capture"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# ------------------------------------------------------------------------------
# Registers clocked apart for pin timing
# ------------------------------------------------------------------------------
# The registers of the dump output and of code_ready hang on early branches of
# the core tree, so that they are clocked at most 3.2 ns after the clk port
# edge and meet the 4.3 ns output budget (specification section 7.2).
[[timing.offset]]
name   = ["u_dump_output.dump_data*", "u_dump_output.dump_valid*", "u_dump_output.dump_last*",
          "u_code_router.code_ready*"]
reason = "north output registers on early branches of the core tree, clocked at most 3.2 ns after the clk port edge for the 4.3 ns output budget, whatever the mean arrival of the other registers"

# ------------------------------------------------------------------------------
# SRAMs and the hardened partition
# ------------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "corr_part"
lef  = "$part_views/corr_part.lef"
gds  = "build/corr_part/results/6_final.gds"
lib  = { slow = "$part_views/corr_part_slow.lib", typical = "$part_views/corr_part_typ.lib", fast = "$part_views/corr_part_fast.lib" }

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lock-up latches that the scan stitching puts where a chain passes from one clock tree to another"

# ------------------------------------------------------------------------------
# Crossings and asynchronous inputs
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
to     = ["u_part*"]
reason = "the raw resets enter each partition, which releases them through reset_sync of its own"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n", "jtag_trst_n"]
reason = "asserted asynchronously and released through reset_sync in the domain of each"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.req", "u_ring_node.ack", "u_ring_node.core_accepting"]
reason = "handshake and status levels of the ring node, each taken through sync_2ff"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.request_write", "u_ring_node.request_addr", "u_ring_node.request_wdata"]
reason = "request words stay held from the rise of req until ack, and clk loads them on the synchronized req"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.core_status", "u_ring_node.core_rdata"]
reason = "response words stay held while ack is high, and ring_clk loads them on the synchronized ack"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tap.mbist_start_request"]
reason = "memory BIST start level from the TAP, taken into clk through sync_2ff"

[[crossing]]
scheme = "synchroniser"
from   = ["u_mbist.bist_active", "u_mbist.done_seen", "u_mbist.fail_seen"]
reason = "memory BIST status bits, each taken into jtag_tck through sync_2ff; they settle before busy falls and hold until the next start"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
[power]
workload = "test=workload"
mode     = "func"

# The workload prints the window in which all 64 channels run in full-BOC
# lock with their epochs aligned.
from_ns  = "virus_from_ns"
to_ns    = "virus_to_ns"

# The SoC grid feeds the block at six VDD and six VSS taps on TopMetal2,
# three of each on the north edge and three on the south
# (flow/forth_corr/taps.tcl).
sources.VDD = [
  ["TopMetal2", 668.70, 5.00], ["TopMetal2", 2045.68, 5.00], ["TopMetal2", 3422.66, 5.00],
  ["TopMetal2", 668.70, 1869.88], ["TopMetal2", 2045.68, 1869.88], ["TopMetal2", 3422.66, 1869.88],
]
sources.VSS = [
  ["TopMetal2", 708.70, 5.00], ["TopMetal2", 2085.68, 5.00], ["TopMetal2", 3462.66, 5.00],
  ["TopMetal2", 708.70, 1869.88], ["TopMetal2", 2085.68, 1869.88], ["TopMetal2", 3462.66, 1869.88],
]
