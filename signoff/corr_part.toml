# ==============================================================================
# corr_part.toml : sign-off configuration of the partition
# ==============================================================================

include = "signoff/corr_part.limits.toml"
design  = "designs/corr_part.json"

[files]
synth = "build/synth_corr_part/corr_part.v"
def   = "build/corr_part/results/6_final.def"
gds   = "build/corr_part/results/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/corr_part_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/corr_part_shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/corr_part_mbist.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/corr_part_capture.sdc"]

# ------------------------------------------------------------------------------
# Capture clock
# ------------------------------------------------------------------------------
# Capture runs on the 40 ns test clock, which the top puts on the clk pin and
# the ring clock mux passes on to the ring tree, exactly as in shift. The
# ring_clk pin carries no clock in either test mode, so it has no entry here.
[[timing.clock]]
name      = "clk"
modes     = ["capture"]
period_ns = 40.0

# ------------------------------------------------------------------------------
# Port budgets, from the top's port limits and clock budget
# ------------------------------------------------------------------------------
[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name     = "smp_*"
input_ns = [0.0, 5.0]

[[timing.port]]
name     = "code_*"
input_ns = [0.0, 5.0]

[[timing.port]]
name      = "nco_*"
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = "dump_*"
output_ns = [0.0, 5.0]

[[timing.port]]
name      = "bist_*"
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name     = "ring_in_*"
input_ns = [0.0, 11.0]

[[timing.port]]
name      = "ring_out_*"
output_ns = [0.0, 11.0]

[[timing.port]]
name     = "scan_in*"
modes    = ["shift", "capture"]
input_ns = [0.0, 20.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift", "capture"]
output_ns = [0.0, 20.0]

[[timing.port]]
name     = "scan_en"
modes    = ["capture"]
input_ns = [0.0, 20.0]

# ------------------------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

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
# ------------------------------------------------------------------------------
# Crossings and asynchronous inputs
# ------------------------------------------------------------------------------
# clk and ring_clk are asynchronous in the functional and BIST modes, and the
# test modes have clk alone, so no clocks are declared related.
[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
reason = "asserted asynchronously and released through reset_sync in the domain of each"

[[crossing]]
scheme = "static"
from   = ["part_id"]
reason = "tied to the partition number at the top"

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

# The top feeds the partition at the north and south ends of its sixteen
# TopMetal1 straps of each net (flow/corr_part/grid.tcl: offset 20 um, pitch
# 60 um, VSS 30 um beside VDD), and the drop is judged from those points.
sources.VDD = [
  ["TopMetal1", 27.68, 9.84], ["TopMetal1", 27.68, 1279.55],
  ["TopMetal1", 87.68, 9.84], ["TopMetal1", 87.68, 1279.55],
  ["TopMetal1", 147.68, 9.84], ["TopMetal1", 147.68, 1279.55],
  ["TopMetal1", 207.68, 9.84], ["TopMetal1", 207.68, 1279.55],
  ["TopMetal1", 267.68, 9.84], ["TopMetal1", 267.68, 1279.55],
  ["TopMetal1", 327.68, 9.84], ["TopMetal1", 327.68, 1279.55],
  ["TopMetal1", 387.68, 9.84], ["TopMetal1", 387.68, 1279.55],
  ["TopMetal1", 447.68, 9.84], ["TopMetal1", 447.68, 1279.55],
  ["TopMetal1", 507.68, 9.84], ["TopMetal1", 507.68, 1279.55],
  ["TopMetal1", 567.68, 9.84], ["TopMetal1", 567.68, 1279.55],
  ["TopMetal1", 627.68, 9.84], ["TopMetal1", 627.68, 1279.55],
  ["TopMetal1", 687.68, 9.84], ["TopMetal1", 687.68, 1279.55],
  ["TopMetal1", 747.68, 9.84], ["TopMetal1", 747.68, 1279.55],
  ["TopMetal1", 807.68, 9.84], ["TopMetal1", 807.68, 1279.55],
  ["TopMetal1", 867.68, 9.84], ["TopMetal1", 867.68, 1279.55],
  ["TopMetal1", 927.68, 9.84], ["TopMetal1", 927.68, 1279.55],
]
sources.VSS = [
  ["TopMetal1", 57.68, 9.84], ["TopMetal1", 57.68, 1279.14],
  ["TopMetal1", 117.68, 9.84], ["TopMetal1", 117.68, 1279.14],
  ["TopMetal1", 177.68, 9.84], ["TopMetal1", 177.68, 1279.14],
  ["TopMetal1", 237.68, 9.84], ["TopMetal1", 237.68, 1279.14],
  ["TopMetal1", 297.68, 9.84], ["TopMetal1", 297.68, 1279.14],
  ["TopMetal1", 357.68, 9.84], ["TopMetal1", 357.68, 1279.14],
  ["TopMetal1", 417.68, 9.84], ["TopMetal1", 417.68, 1279.14],
  ["TopMetal1", 477.68, 9.84], ["TopMetal1", 477.68, 1279.14],
  ["TopMetal1", 537.68, 9.84], ["TopMetal1", 537.68, 1279.14],
  ["TopMetal1", 597.68, 9.84], ["TopMetal1", 597.68, 1279.14],
  ["TopMetal1", 657.68, 9.84], ["TopMetal1", 657.68, 1279.14],
  ["TopMetal1", 717.68, 9.84], ["TopMetal1", 717.68, 1279.14],
  ["TopMetal1", 777.68, 9.84], ["TopMetal1", 777.68, 1279.14],
  ["TopMetal1", 837.68, 9.84], ["TopMetal1", 837.68, 1279.14],
  ["TopMetal1", 897.68, 9.84], ["TopMetal1", 897.68, 1279.14],
  ["TopMetal1", 957.68, 9.84], ["TopMetal1", 957.68, 1279.14],
]
