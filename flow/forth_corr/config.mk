# ==============================================================================
# config.mk : flow settings of the top level forth_corr
# ==============================================================================

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME     = forth_corr
export DESIGN_NICKNAME = forth_corr
export PLATFORM        = ihp-sg13g2

# Via resistance from the technology LEF, as sign-off extracts it
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/common/parasitics.tcl

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# The partitions come in as their placed abstract, a LEF and a slow Liberty
# view written from the partition's own flow.
SRAM_DIR      = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_CELL     = RM_IHPSG13_2P_256x32_c2_bm_bist
PART_RESULTS ?= $(FLOW_DIR)/../build/corr_part/results

export ADDITIONAL_LEFS      = $(SRAM_DIR)/lef/$(SRAM_CELL).lef $(PART_RESULTS)/corr_part.lef
export ADDITIONAL_GDS       = $(SRAM_DIR)/gds/$(SRAM_CELL).gds $(PART_RESULTS)/corr_part.gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_CELL)_slow_1p08V_125C.lib $(PART_RESULTS)/corr_part_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_CELL)_fast_1p32V_m55C.lib $(PART_RESULTS)/corr_part_fast.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_DIR)/lib/$(SRAM_CELL)_typ_1p20V_25C.lib $(PART_RESULTS)/corr_part_typ.lib

# Placement is timed at the slow corner alone. From the clock tree on, hold
# is repaired at the fast corner too.
ifneq ($(filter do-4_% do-5_% do-6_%,$(MAKECMDGOALS)),)
export CORNERS = slow fast
else
export CORNERS = slow
endif

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
export PLACE_SITE       = CoreSite

# Outline frozen with the RTL (specification section 14), as the partition
# row and the strip gave it, and held to it by the limits' die area.
export DIE_AREA  = 0 0 4131.36 1874.88
export CORE_AREA = 7.68 7.56 4123.68 1867.32
export ASPECT_RATIO     = 2.2
export PARTITION_GAP    = 25.0
export SIDE_MARGIN      = 40.0
export SOUTH_MARGIN     = 60.0
export CORE_MARGIN      = 7.56
export MACRO_PLACE_HALO = 5 5
export SRAM_PIN_BAND    = 20.0
export STRAP_PITCH      = 60.0

export POST_SYNTH_TCL       = $(FLOW_DIR)/common/check_constraints.tcl
export PRE_FLOORPLAN_TCL    = $(FLOW_DIR)/forth_corr/outline.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_DIR)/common/scan_swap.tcl
export MAKE_TRACKS          = $(FLOW_DIR)/common/tracks.tcl
export FASTROUTE_TCL        = $(FLOW_DIR)/common/layers.tcl
export IO_CONSTRAINTS       = $(FLOW_DIR)/forth_corr/pins.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/forth_corr/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/common/check_macros.tcl
export TAPCELL_TCL          = $(FLOW_DIR)/common/rows.tcl
export PDN_TCL              = $(FLOW_DIR)/forth_corr/grid.tcl
export POST_PDN_TCL         = $(FLOW_DIR)/forth_corr/taps.tcl

# Four chains of the top's own registers. The TAP controller, its
# instruction register and the TDO flop stay out of the chains, since they
# run the test.
export SCAN_CELLS = sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbp_2:sg13g2_sdfrbp_2 \
                    sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2
export SCAN_CHAINS     = 4
export SCAN_EXCLUDE    = *u_tap.tap_state* *u_tap.instruction* *u_tap.jtag_tdo*
export LOCKUP_CELL     = sg13g2_dllrq_1
export LOCKUP_TIE_CELL = sg13g2_tiehi L_HI

export SCAN_ENABLE_BUFFER     = sg13g2_buf_4
export SCAN_ENABLE_BUFFER_IN  = A
export SCAN_ENABLE_BUFFER_OUT = X
export SCAN_ENABLE_FANOUT     = 8

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export IO_PLACER_H       = Metal3
export IO_PLACER_V       = Metal2

export PLACE_DENSITY_LB_ADDON = 0.20
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS    = 1

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/common/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(FLOW_DIR)/common/post_global_place.tcl
export POST_RESIZE_TCL               = $(FLOW_DIR)/common/post_resize.tcl
export PLACE_SETUP_MARGIN            = 0.0
export POST_DETAIL_PLACE_TCL         = $(FLOW_DIR)/common/report_placement.tcl

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# The core clock's test mux stands in the middle of the strip, fed by a
# trunk of fixed buffers from the south-west port. An H-tree of fixed
# buffers takes it on to the partitions' clk pins, and the tree builder
# builds the top's own tree behind clk_top_root (trunk.tcl).
export CLOCK_ROOT_PORT    = clk
export CLOCK_ROOT_CELL    = u_core_clock_mux.u_cell
export CLOCK_ROOT_PIN     = X
export CLOCK_ROOT_OFFSET  = 12.0
export CLOCK_TRUNK_WEST   = 12.0
export CLOCK_TRUNK_STEP   = 900.0
export CLOCK_TRUNK_BUFFER = sg13g2_buf_16
export CLOCK_TRUNK_LAYERS = Metal4-TopMetal1
export CLOCK_H_OFFSET     = 24.0
export CLOCK_TOP_ROOT_BUFFER = sg13g2_buf_16
export CLOCK_TOP_NET      = clk_top
export CLOCK_TREE_ROOTS   = u_ring_clock_mux.u_cell/X
export TEST_CLOCK_PORT    = jtag_tck
export RESET_PORT         = rst_n
export RESET_OFFSET       = 8.0
export RESET_BUFFER_CELLS = sg13g2_buf_*
export TEST_CLOCK_MUXES   = u_core_clock_mux.u_cell u_ring_clock_mux.u_cell
export TEST_CLOCK_MUX_PIN = A1
export CLOCK_MUX_PIN      = A0
export CLOCK_GATE_CELLS   = sg13g2_*lgcp*
export CLOCK_GATE_CLOCK_PIN = CLK
export CLOCK_GATE_OUT_PIN = GCLK
export PRE_CTS_TCL        = $(FLOW_DIR)/forth_corr/trunk.tcl

# The partitions hang on the H-tree, so the tree builder balances the top's
# own registers alone, and the root delay then sets them at the partitions'
# mean arrival. Told to ignore the time behind gates as well
# (-no_insertion_delay), it left the top's gated branches 2.1 ns apart.
export CTS_SKEW_LIMIT = 0.20
include $(FLOW_DIR)/../tools/flow_options.mk
# Buffers of the tree are at least buf_4: after routing, buf_1 and buf_2
# cells that the tree builder had chosen to balance against the partitions
# drove up to 0.38 pF and took the top's registers from 5.17 to 5.85 ns.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
                  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} $(CTS_TOOL_ARGS)

export SRAM_CLOCK_CELLS       = RM_IHPSG13_*
export SRAM_CLOCK_LEAD_MAX    = 0.05
export SRAM_CLOCK_BUFFER      = sg13g2_buf_2
export CLOCK_MATCHED_PORTS    =
export CLOCK_ROOT_BUFFER      = sg13g2_buf_8
export CLOCK_ROOT_BUFFERS_MAX = 12
export CLOCK_DELAY_STEP       = 0.10
export CLOCK_INSERTION_TARGET = 0.0
export CLOCK_DELAY_PIN        = clk_top_free*/X

# Buffers between each early clock gate and its tree (post_cts.tcl), and an
# earlier feed for each late one (late_gates.tcl)
export CLOCK_BRANCH_BUFFER      = sg13g2_buf_4
export CLOCK_BRANCH_BUFFERS_MAX = 14
export CLOCK_BRANCH_LATE        = 0.10
export CLOCK_BRANCH_ROOM        = 0.15
export CLOCK_BRANCH_ROOT_BUFFER = sg13g2_buf_16
export CLOCK_FANOUT_MAX         = 8
export PARTITION_CELL         = corr_part
export PARTITION_CLOCK_FILE   = $(PART_RESULTS)/corr_part_clock_slow.txt
export INPUT_PORT_BUFFER      = sg13g2_buf_4

# The registers of the north outputs are clocked early, within the skew
# window (specification section 7). They are aimed between the floor and
# the target on the placement's estimated wires, from a feed early enough
# for the root, the branch and the delays in front of them (the room).
export EARLY_CLOCK_TCL         = $(FLOW_DIR)/forth_corr/late_gates.tcl
export EARLY_CLOCK_PORTS       = dump_valid dump_last dump_data[*] code_ready
export EARLY_CLOCK_TARGET      = 3.12
export EARLY_CLOCK_ROOM        = 0.85
export EARLY_CLOCK_FANOUT      = 8
export EARLY_CLOCK_SPAN        = 400
export EARLY_CLOCK_PIN         = CLK
export EARLY_CLOCK_BUFFER      = sg13g2_buf_8
export EARLY_CLOCK_ROOT_BUFFER = sg13g2_buf_16
export EARLY_CLOCK_BUFFER_IN   = A
export EARLY_CLOCK_BUFFER_OUT  = X
export EARLY_CLOCK_FEED_MAX    = 8
export EARLY_CLOCK_PASSES      = 3
export EARLY_CLOCK_FLOOR       = 2.85
export EARLY_CLOCK_DELAY_BUFFER = sg13g2_buf_4
export EARLY_CLOCK_DELAYS_MAX  = 8

export SKIP_CTS_REPAIR_TIMING = 1
export CONSTRAINTS_SDC        = $(RESULTS_DIR)/1_2_yosys.sdc
export HOLD_SLACK_MARGIN      = 0.10
export POST_CTS_TCL           = $(FLOW_DIR)/common/post_cts.tcl

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# The sample broadcast and the dump returns span the die, so long nets keep
# to the upper layers.
export ROUTING_LAYER_ADJUSTMENT = 0.30
export PIN_EDGE_CLEARANCE       = 1.0
export LONG_NET_LAYERS          = Metal3-TopMetal1
export LONG_NET_LENGTH          = 400
export CLOCK_NET_LENGTH         = 100000
export PRE_GLOBAL_ROUTE_TCL     = $(FLOW_DIR)/forth_corr/pre_global_route.tcl
export PARTITION_MASTERS        = corr_part
export PARTITION_HOP_LAYERS     = Metal3-Metal3
export PARTITION_RING_PINS      = ring_in_* ring_out_*
export POST_GLOBAL_ROUTE_TCL    = $(FLOW_DIR)/common/post_global_route.tcl

ifneq ($(filter do-5_%,$(MAKECMDGOALS)),)
export CAP_MARGIN = 12
endif

# The global route's hold repair reaches its margin, and the design repair
# on the final global routes after it undoes some of that: -0.090 ns at fast
# on the first build with late gates fed earlier, -0.135 ns on the build of
# the mended ring node. The routed repair mends hold in every mode, so
# detailed routing starts from a miss of 0.15 ns.
export ROUTE_SETUP_LIMIT    = 0.25
export ROUTE_HOLD_LIMIT     = 0.15
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/common/pre_detail_route.tcl

# ------------------------------------------------------------------------------
# Finish
# ------------------------------------------------------------------------------
export FILL_CELLS            = sg13g2_fill_1 sg13g2_fill_2
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/common/post_final_report.tcl
