# ==============================================================================
# config.mk : flow settings of the partition corr_part
# ==============================================================================

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME     = corr_part
export DESIGN_NICKNAME = corr_part
export PLATFORM        = ihp-sg13g2

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
SRAM_DIR   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_CELLS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach m,$(SRAM_CELLS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS       = $(foreach m,$(SRAM_CELLS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# The platform's wire values, with the via resistance of the technology LEF
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/common/parasitics.tcl

# Placement is timed at the slow corner alone. From the clock tree on, hold
# is repaired at the fast corner too, with the SRAM views of both.
ifneq ($(filter do-4_% do-5_% do-6_%,$(MAKECMDGOALS)),)
export CORNERS = slow fast
else
export CORNERS = slow
endif

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# The outline is sized so that cells fill CELL_UTILIZATION of the core less
# the SRAMs once PLACE_GROWTH (tree, repair) is added to the scan netlist.
# BAND_SHARES divide the height left by the SRAMs among the port,
# correlator and flush bands.
export PLACE_SITE       = CoreSite

# Outline frozen with the RTL (specification section 14): the sizing below
# gave it from the frozen netlist, and the limits hold the die area to it.
export DIE_AREA  = 0 0 990.24 1288.98
export CORE_AREA = 7.68 7.56 982.56 1281.42
export ASPECT_RATIO     = 1.3
export CELL_UTILIZATION = 0.52
export PLACE_GROWTH     = 0.10
export BAND_SHARES      = 0.25 0.45 0.30
export MACRO_GAP        = 5.0
export MACRO_PLACE_HALO = 10 10
export SRAM_PIN_BAND    = 20.0
export CORE_MARGIN      = 7.56

# SRAMs from north to south, each with the orientation that turns its pins
# (on its bottom edge) to a logic band
export SRAM_SLOTS = *code_even* R0 *code_odd* MX *acc_i* R0 *acc_q* MX

export POST_SYNTH_TCL       = $(FLOW_DIR)/common/check_constraints.tcl
export PRE_FLOORPLAN_TCL    = $(FLOW_DIR)/corr_part/outline.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_DIR)/common/scan_swap.tcl
export MAKE_TRACKS          = $(FLOW_DIR)/common/tracks.tcl
export FASTROUTE_TCL        = $(FLOW_DIR)/common/layers.tcl
export IO_CONSTRAINTS       = $(FLOW_DIR)/corr_part/pins.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/corr_part/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/common/check_macros.tcl
export TAPCELL_TCL          = $(FLOW_DIR)/common/rows.tcl
export PDN_TCL              = $(FLOW_DIR)/corr_part/grid.tcl
export POST_PDN_TCL         = $(FLOW_DIR)/common/post_grid.tcl

# Scan flops replace the plain ones one for one.
export SCAN_CELLS = sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbp_2:sg13g2_sdfrbp_2 \
                    sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2
export SCAN_CHAINS     = 4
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
export MAX_ROUTING_LAYER = Metal5
export IO_PLACER_H       = Metal3
export IO_PLACER_V       = Metal2

export PLACE_DENSITY_LB_ADDON = 0.20
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS    = 1

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/common/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(FLOW_DIR)/common/post_global_place.tcl
export POST_RESIZE_TCL               = $(FLOW_DIR)/common/post_resize.tcl
export PORT_DIODE_TCL                = $(FLOW_DIR)/corr_part/diodes.tcl
export PORT_DIODE_CELL               = sg13g2_antennanp
export PORT_DIODE_PIN                = A
export PORT_DIODE_INSET              = 4.0
export PLACE_SETUP_MARGIN            = 0.0
export POST_DETAIL_PLACE_TCL         = $(FLOW_DIR)/common/report_placement.tcl

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# Liberty's fanout limit of 8 binds the tree as well. The tree builder keeps
# each band's tree to CTS_SKEW_LIMIT, which leaves room for routing within the
# partition's 0.5 ns.
export CTS_SKEW_LIMIT = 0.15
include $(FLOW_DIR)/../tools/flow_options.mk
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 $(CTS_TOOL_ARGS)

# The clock runs from the pin down a spine of fixed buffers in the east
# column to one tap per logic band (spine.tcl), and each band gets its own
# tree. The bands nearer the pin are delayed in front of their taps to the
# latest band's mean, and the partition adds no root delay of its own. In
# the test modes the ring_clk tree starts at the clk pin through its clock
# mux, so both trees take the test clock from one pin.
export CLOCK_ROOT_PORT        = clk
export PRE_CTS_TCL            = $(FLOW_DIR)/corr_part/spine.tcl
export CLOCK_SPINE_BUFFER     = sg13g2_buf_16
export CLOCK_SPINE_LAYERS     = Metal4-Metal5
export CLOCK_DELAY_BUFFER     = sg13g2_buf_2
export CLOCK_DELAY_STEP       = 0.08
export CLOCK_ROOT_BUFFERS_MAX = 16
export CLOCK_INSERTION_TARGET = 0.0
export CLOCK_MATCHED_PORTS    =

# SRAM clock lead (slow corner, ns) and port buffers
export SRAM_CLOCK_LEAD_MAX = 0.05
export SRAM_CLOCK_BUFFER   = sg13g2_buf_2
export INPUT_PORT_BUFFER   = sg13g2_buf_4

# Timing is repaired once the constraints have been read again against the
# built tree, because the port budgets follow its mean arrival.
export SKIP_CTS_REPAIR_TIMING = 1
export CONSTRAINTS_SDC        = $(RESULTS_DIR)/1_2_yosys.sdc
export HOLD_SLACK_MARGIN      = 0.10
export POST_CTS_TCL           = $(FLOW_DIR)/common/post_cts.tcl

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
export ROUTING_LAYER_ADJUSTMENT = 0.30
export PIN_EDGE_CLEARANCE       = 1.0
export LONG_NET_LAYERS          = Metal3-Metal5
export LONG_NET_LENGTH          = 250
export CLOCK_NET_LENGTH         = 60
export PRE_GLOBAL_ROUTE_TCL     = $(FLOW_DIR)/common/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL    = $(FLOW_DIR)/common/post_global_route.tcl

# Sign-off extracts the slow corner with 1.12 times the nominal capacitance,
# so a net at 300 fF there has at most 268 fF in the flow, 10.7% under the
# limit. The repairs on the global routes keep 12%, and the last of them runs
# after timing repair (post_global_route.tcl). Placement repairs without a
# margin. With 15% on slew and capacitance, setup at global routing fell
# 1.3 ns short in a trial.
ifneq ($(filter do-5_%,$(MAKECMDGOALS)),)
export CAP_MARGIN = 12
endif

# Setup read 0.01 to 0.76 ns better once routed and extracted than at
# global routing in the trial runs, and the routed repair keeps a margin,
# so a small miss there still routes. The limit is 0.35 ns because one
# flush write path into the accumulator port (u_acc_port.b_din_i) swings
# from +0.1 to -0.33 ns at global routing with small netlist changes.
export ROUTE_SETUP_LIMIT    = 0.35
export ROUTE_HOLD_LIMIT     = 0.05
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/common/pre_detail_route.tcl

# ------------------------------------------------------------------------------
# Finish
# ------------------------------------------------------------------------------
# Fill cells only, because the kit's decap cells break rule M1.b.
export FILL_CELLS            = sg13g2_fill_1 sg13g2_fill_2
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/common/post_final_report.tcl

# Abstract views come from the placed block until it is routed.
export ABSTRACT_SOURCE = 3_place
