# ==============================================================================
# Makefile : synthesis, layout and checks of both levels
# ==============================================================================

include tools/tools.mk

SHELL       := /usr/bin/env bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

BUILD     ?= build
THREADS   ?= 8
PDK_ROOT  ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS        = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist

# ------------------------------------------------------------------------------
# Sources and constraints
# ------------------------------------------------------------------------------
COMMON_RTL = $(sort $(wildcard rtl/common/*.sv))
PART_RTL  ?= $(COMMON_RTL) $(sort $(wildcard rtl/part/*.sv))
TOP_RTL   ?= $(COMMON_RTL) $(sort $(wildcard rtl/part/*.sv)) $(sort $(wildcard rtl/top/*.sv))
PART_SDC  ?= constraints/corr_part_func.sdc
TOP_SDC   ?= constraints/forth_corr_func.sdc
SDC_DIRS  ?= /opt/signoff

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------
# A stamp is rewritten only when the content of its files changes, so a stage
# runs again only when one of its inputs has new content, whatever the dates.
define content_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
CELLS_SLOW = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAMS_SLOW = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
LIBS_SLOW  = $(CELLS_SLOW) $(SRAMS_SLOW)
LEFS      = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
            $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)

# Scan flops come in after the floorplan, and the platform's barred cells
# stay barred.
SYNTH_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf*

SYNTH_EFFORT ?= medium
SYNTH_DERATE ?= 0.05
export SYNTH_EFFORT SYNTH_DERATE

SYNTH_PART = $(BUILD)/synth_corr_part
SYNTH_TOP  = $(BUILD)/synth_forth_corr

# The partition's placed abstract gives the top its view of each partition.
PART_RESULTS  = $(BUILD)/corr_part/results
PART_CORNERS  = slow typ fast
PART_ABSTRACT = $(PART_RESULTS)/corr_part.lef $(foreach c,$(PART_CORNERS),$(PART_RESULTS)/corr_part_$(c).lib)

# The routed partition's views stand in a folder of their own. The top
# reads them with PART_VIEWS=routed, and the placed ones otherwise, as in CI.
PART_VIEWS     ?= placed
ROUTED_VIEWS    = $(BUILD)/corr_part/views
ROUTED_ABSTRACT = $(ROUTED_VIEWS)/corr_part.lef $(foreach c,$(PART_CORNERS),$(ROUTED_VIEWS)/corr_part_$(c).lib)
ifeq ($(PART_VIEWS),routed)
TOP_VIEWS    = $(ROUTED_VIEWS)
TOP_ABSTRACT = $(ROUTED_ABSTRACT)
else
TOP_VIEWS    = $(PART_RESULTS)
TOP_ABSTRACT = $(PART_ABSTRACT)
endif

$(SYNTH_PART)/inputs.stamp: $(PART_RTL) $(PART_SDC) $(TOOLS_DIR)/synth.tcl FORCE
	$(call content_stamp,$(PART_RTL) $(PART_SDC) $(TOOLS_DIR)/synth.tcl)

$(SYNTH_PART)/corr_part.v: $(SYNTH_PART)/inputs.stamp
	SYNTH_TOP=corr_part SYNTH_OUT=$(SYNTH_PART) NUM_CORES=$(THREADS) \
	SYNTH_LIBS="$(LIBS_SLOW)" SYNTH_LEFS="$(LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_FILES="$(PART_RTL)" SYNTH_SDC=$(PART_SDC) SYNTH_SDC_DIRS="$(SDC_DIRS)" \
	  $(SYNTH_RUN) 2>&1 | tee $(SYNTH_PART)/synth.log

$(SYNTH_TOP)/inputs.stamp: $(TOP_RTL) $(TOP_SDC) $(TOOLS_DIR)/synth.tcl $(TOP_ABSTRACT) FORCE
	$(call content_stamp,$(TOP_RTL) $(TOP_SDC) $(TOOLS_DIR)/synth.tcl $(TOP_ABSTRACT))

$(SYNTH_TOP)/forth_corr.v: $(SYNTH_TOP)/inputs.stamp
	SYNTH_TOP=forth_corr SYNTH_OUT=$(SYNTH_TOP) NUM_CORES=$(THREADS) \
	SYNTH_LIBS="$(LIBS_SLOW) $(TOP_VIEWS)/corr_part_slow.lib" \
	SYNTH_LEFS="$(LEFS) $(TOP_VIEWS)/corr_part.lef" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_BLACKBOXES=corr_part SYNTH_FILES="$(TOP_RTL)" SYNTH_SDC=$(TOP_SDC) SYNTH_SDC_DIRS="$(SDC_DIRS)" \
	  $(SYNTH_RUN) 2>&1 | tee $(SYNTH_TOP)/synth.log

.PHONY: synth-part synth-top
synth-part: $(SYNTH_PART)/corr_part.v
synth-top:  $(SYNTH_TOP)/forth_corr.v

# ------------------------------------------------------------------------------
# Cell counts by unit
# ------------------------------------------------------------------------------
# Both synthesized netlists, counted by the RTL unit that each cell serves,
# with the area from the slow Liberty. The truncated case netlist must fail
# before any table is written.
CELL_COUNTS     = $(BUILD)/cell_counts
CELL_COUNT_CASE = tests/cases/cell_counts_truncated.v

$(CELL_COUNTS)/corr_part.txt: $(SYNTH_PART)/corr_part.v scripts/cell_counts.py | cell-counts-case
	python3 scripts/cell_counts.py --top corr_part --lib $(CELLS_SLOW) --macro-lib $(SRAMS_SLOW) \
	  --netlist $< --output $@

$(CELL_COUNTS)/forth_corr.txt: $(SYNTH_TOP)/forth_corr.v $(TOP_VIEWS)/corr_part_slow.lib scripts/cell_counts.py \
                               | cell-counts-case
	python3 scripts/cell_counts.py --top forth_corr --lib $(CELLS_SLOW) \
	  --macro-lib $(SRAMS_SLOW) $(TOP_VIEWS)/corr_part_slow.lib --netlist $< --output $@

.PHONY: cell-counts cell-counts-case
cell-counts: $(CELL_COUNTS)/corr_part.txt $(CELL_COUNTS)/forth_corr.txt

cell-counts-case:
	@mkdir -p $(CELL_COUNTS)
	@if python3 scripts/cell_counts.py --top corr_part --lib $(CELLS_SLOW) --netlist $(CELL_COUNT_CASE) \
	  > $(CELL_COUNTS)/case.log 2>&1; then echo "cell_counts_truncated: the cut netlist was counted"; exit 1; fi
	@if ! grep -q 'the file ends inside a statement' $(CELL_COUNTS)/case.log; then \
	  echo "cell_counts_truncated: failed before its check"; cat $(CELL_COUNTS)/case.log; exit 1; fi
	@echo "cell_counts_truncated: failed as it must, $$(cat $(CELL_COUNTS)/case.log)"

# ------------------------------------------------------------------------------
# Floorplan and placement
# ------------------------------------------------------------------------------
# Each level runs the flow's stages one by one. A stage saves its database
# and a DEF, and runs again only when the content of an input has changed.

# The files that each stage reads besides the previous database.
stage_files.1_synth               = common/check_constraints.tcl common/parasitics.tcl
stage_files.2_1_floorplan         = LEVEL/outline.tcl LEVEL/pins.tcl LEVEL/bands.tcl common/scan_swap.tcl \
                                    common/tracks.tcl common/layers.tcl
stage_files.2_2_floorplan_macro   = LEVEL/macros.tcl LEVEL/bands.tcl common/check_macros.tcl
stage_files.2_3_floorplan_tapcell = common/rows.tcl
stage_files.2_4_floorplan_pdn     = LEVEL/grid.tcl LEVEL/taps.tcl LEVEL/joins.tcl common/post_grid.tcl
stage_files.3_1_place_gp_skip_io  = common/scan_stitch.tcl
stage_files.3_2_place_iop         =
stage_files.3_3_place_gp          = common/post_global_place.tcl
stage_files.3_4_place_resized     = common/post_resize.tcl LEVEL/diodes.tcl
stage_files.3_5_place_dp          = common/report_placement.tcl

# $(1) level, $(2) netlist, $(3) constraints, $(4) views of blocks that it holds
define level_rules
$(1)_BLOCK_VIEWS = $(4)
$(1)_DIR     = $(BUILD)/$(1)
$(1)_RESULTS = $(BUILD)/$(1)/results
$(1)_STAMPS  = $(BUILD)/$(1)/stamps
$(1)_ORFS    = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) FLOW_VARIANT=base \
                 WORK_HOME=$(abspath $(BUILD)/$(1)) RESULTS_DIR=$(abspath $(BUILD)/$(1)/results) \
                 LOG_DIR=$(abspath $(BUILD)/$(1)/logs) REPORTS_DIR=$(abspath $(BUILD)/$(1)/reports) \
                 OBJECTS_DIR=$(abspath $(BUILD)/$(1)/objects) NUM_CORES=$(THREADS) $(ORFS_TOOLS) \
                 PART_RESULTS=$(abspath $(TOP_VIEWS))

$$($(1)_STAMPS)/1_synth.stamp: $(2) $(3) $(4) flow/$(1)/config.mk FORCE
	$$(call content_stamp,$(2) $(3) $(4) flow/$(1)/config.mk $(wildcard $(addprefix flow/,$(subst LEVEL,$(1),$(stage_files.1_synth)))))

$$($(1)_STAMPS)/1_synth.done: $$($(1)_STAMPS)/1_synth.stamp
	@mkdir -p $$($(1)_RESULTS)
	cp $(2) $$($(1)_RESULTS)/1_2_yosys.v
	cp $(3) $$($(1)_RESULTS)/1_2_yosys.sdc
	$$($(1)_ORFS) do-1_synth
	touch $$@
endef

# $(1) level, $(2) stage, $(3) previous stage, $(4) copies that the next stage reads
define stage_rules
$$($(1)_STAMPS)/$(2).stamp: $$($(1)_STAMPS)/$(3).done FORCE
	$$(call content_stamp,$$($(1)_RESULTS)/$(3).odb flow/$(1)/config.mk $$($(1)_BLOCK_VIEWS) \
	  $(wildcard $(addprefix flow/,$(subst LEVEL,$(1),$(stage_files.$(2))))))

$$($(1)_STAMPS)/$(2).done: $$($(1)_STAMPS)/$(2).stamp
	$$($(1)_ORFS) do-$(2) $(4)
	ODB_FILE=$$($(1)_RESULTS)/$(2).odb DEF_FILE=$$($(1)_RESULTS)/$(2).def \
	  $(PNR_RUN) $(FLOW_HOME)/scripts/write_def.tcl > $$($(1)_DIR)/logs/$(2)_def.log
	touch $$@
endef

define level_stages
$(eval $(call level_rules,$(1),$(2),$(3),$(4)))
$(eval $(call stage_rules,$(1),2_1_floorplan,1_synth))
$(eval $(call stage_rules,$(1),2_2_floorplan_macro,2_1_floorplan))
$(eval $(call stage_rules,$(1),2_3_floorplan_tapcell,2_2_floorplan_macro))
$(eval $(call stage_rules,$(1),2_4_floorplan_pdn,2_3_floorplan_tapcell,do-2_floorplan do-2_floorplan.sdc))
$(eval $(call stage_rules,$(1),3_1_place_gp_skip_io,2_4_floorplan_pdn))
$(eval $(call stage_rules,$(1),3_2_place_iop,3_1_place_gp_skip_io))
$(eval $(call stage_rules,$(1),3_3_place_gp,3_2_place_iop))
$(eval $(call stage_rules,$(1),3_4_place_resized,3_3_place_gp))
$(eval $(call stage_rules,$(1),3_5_place_dp,3_4_place_resized,do-3_place do-3_place.sdc))
endef

$(eval $(call level_stages,corr_part,$(SYNTH_PART)/corr_part.v,$(PART_SDC)))
$(eval $(call level_stages,forth_corr,$(SYNTH_TOP)/forth_corr.v,$(TOP_SDC),$(TOP_ABSTRACT)))

.PHONY: floorplan-part gpl-part place-part floorplan-top place-top
floorplan-part: $(corr_part_STAMPS)/2_4_floorplan_pdn.done
gpl-part:       $(corr_part_STAMPS)/3_3_place_gp.done
place-part:     $(corr_part_STAMPS)/3_5_place_dp.done
floorplan-top:  $(forth_corr_STAMPS)/2_4_floorplan_pdn.done
place-top:      $(forth_corr_STAMPS)/3_5_place_dp.done

# ------------------------------------------------------------------------------
# Clock tree, routing and finish of the partition
# ------------------------------------------------------------------------------
# These stages run at both corners. Detailed routing starts only on a good
# verdict of the global route, and the final report gives the verdict on the
# routed result. The final report writes its own DEF, without the routing
# keep-outs, so it has a rule of its own.
stage_files.4_1_cts      = LEVEL/trunk.tcl LEVEL/late_gates.tcl LEVEL/early_clock.tcl LEVEL/spine.tcl LEVEL/bands.tcl common/post_cts.tcl common/stage_report.tcl ../tools/flow_options.mk
stage_files.5_1_grt      = ../tools/route_hooks.tcl LEVEL/pre_global_route.tcl common/pre_global_route.tcl common/post_global_route.tcl common/stage_report.tcl
stage_files.5_2_route    = common/pre_detail_route.tcl
stage_files.5_3_fillcell =
stage_files.6_1_fill     =

# $(1) level
define finish_stages
$(eval $(call stage_rules,$(1),4_1_cts,3_5_place_dp,do-4_cts))
$(eval $(call stage_rules,$(1),5_1_grt,4_1_cts))
$(eval $(call stage_rules,$(1),5_2_route,5_1_grt))
$(eval $(call stage_rules,$(1),5_3_fillcell,5_2_route,do-5_route do-5_route.sdc))
$(eval $(call stage_rules,$(1),6_1_fill,5_3_fillcell,do-6_1_fill.sdc do-6_final.sdc))
endef

define report_rules
$$($(1)_STAMPS)/6_report.stamp: $$($(1)_STAMPS)/6_1_fill.done FORCE
	$$(call content_stamp,$$($(1)_RESULTS)/6_1_fill.odb flow/$(1)/config.mk $$($(1)_BLOCK_VIEWS) \
	  flow/common/post_final_report.tcl flow/common/stage_report.tcl flow/common/parasitics.tcl)

$$($(1)_STAMPS)/6_report.done: $$($(1)_STAMPS)/6_report.stamp
	$$($(1)_ORFS) do-6_report
	touch $$@

$$($(1)_STAMPS)/gds.done: $$($(1)_STAMPS)/6_report.done
	$$($(1)_ORFS) do-gds
	touch $$@
endef

$(eval $(call finish_stages,corr_part))
$(eval $(call finish_stages,forth_corr))
$(eval $(call report_rules,corr_part))
$(eval $(call report_rules,forth_corr))

.PHONY: cts-part grt-part route-part final-part cts-top grt-top route-top final-top
cts-part:   $(corr_part_STAMPS)/4_1_cts.done
grt-part:   $(corr_part_STAMPS)/5_1_grt.done
route-part: $(corr_part_STAMPS)/5_3_fillcell.done
final-part: $(corr_part_STAMPS)/gds.done
cts-top:    $(forth_corr_STAMPS)/4_1_cts.done
grt-top:    $(forth_corr_STAMPS)/5_1_grt.done
route-top:  $(forth_corr_STAMPS)/5_3_fillcell.done
final-top:  $(forth_corr_STAMPS)/gds.done

# ------------------------------------------------------------------------------
# ECO on the routed database
# ------------------------------------------------------------------------------
# The ECO repairs what the routed database still misses in any mode, with
# its own extraction, and routes the changes (flow/common/eco.tcl). It saves
# 6_2_eco.odb and its DEF, and the final report and GDS are then made from
# it in eco/. Its final files take the place of the flow's 6_final files, so
# that sign-off and the routed views read the repaired layout. The flow's
# own final files come back when an input of the flow changes.
ECO_FINAL = 6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final.spef 6_final.gds

include flow/corr_part/eco.mk flow/forth_corr/eco.mk

# $(1) level
define eco_rules
$$($(1)_STAMPS)/6_2_eco.stamp: $$($(1)_STAMPS)/gds.done FORCE
	$$(call content_stamp,$$($(1)_RESULTS)/6_1_fill.odb flow/$(1)/config.mk $$($(1)_BLOCK_VIEWS) flow/$(1)/eco.mk flow/common/eco.tcl \
	  flow/common/corner_rules.tcl \
	  tools/route_hooks.tcl flow/common/stage_report.tcl flow/common/parasitics.tcl \
	  $$(wildcard constraints/$(1)_*.sdc))

$$($(1)_STAMPS)/6_2_eco.done: $$($(1)_STAMPS)/6_2_eco.stamp
	$$($(1)_ORFS) CORNERS="slow fast" ECO_SCENES="$$($(1)_ECO_SCENES)" ECO_SETUP_MARGIN=$$($(1)_ECO_SETUP_MARGIN) \
	  ECO_HOLD_MARGIN=$$($(1)_ECO_HOLD_MARGIN) ECO_WIRE_LATE=$$($(1)_ECO_WIRE_LATE) \
	  ECO_WIRE_EARLY=$$($(1)_ECO_WIRE_EARLY) ECO_LOAD_MARGIN=$$($(1)_ECO_LOAD_MARGIN) \
	  ECO_CORNER_RULES=$$($(1)_ECO_CORNER_RULES) ECO_SLOW_CAP=$$(SPEF_SCALE.slow) ECO_FAST_CAP=$$(SPEF_SCALE.fast) \
	  ECO_CLOCK_LEAF_REACH=$$($(1)_ECO_CLOCK_LEAF_REACH) ECO_CLOCK_LEAF_BUFFER=$$($(1)_ECO_CLOCK_LEAF_BUFFER) \
	  ECO_PORT_CELL_REACH=$$($(1)_ECO_PORT_CELL_REACH) ECO_CLOSING_ROUNDS=$$($(1)_ECO_CLOSING_ROUNDS) RUN_SCRIPT=$$(abspath flow/common/eco.tcl) RUN_LOG_NAME_STEM=6_2_eco run
	rm -rf $$($(1)_DIR)/eco
	mkdir -p $$($(1)_DIR)/eco/logs $$($(1)_DIR)/eco/reports
	cp $$($(1)_RESULTS)/6_2_eco.odb $$($(1)_DIR)/eco/6_1_fill.odb
	cp $$($(1)_RESULTS)/6_1_fill.sdc $$($(1)_DIR)/eco/6_1_fill.sdc
	cp $$($(1)_DIR)/reports/6_2_eco_drc.rpt $$($(1)_DIR)/eco/reports/5_route_drc.rpt
	$$($(1)_ORFS) CORNERS="slow fast" RESULTS_DIR=$$(abspath $$($(1)_DIR)/eco) LOG_DIR=$$(abspath $$($(1)_DIR)/eco)/logs \
	  REPORTS_DIR=$$(abspath $$($(1)_DIR)/eco)/reports do-6_report do-gds
	cp $$($(1)_RESULTS)/6_1_fill.sdc $$($(1)_DIR)/eco/6_final.sdc
	cp $$(addprefix $$($(1)_DIR)/eco/,$$(ECO_FINAL)) $$($(1)_RESULTS)/
	cp $$($(1)_DIR)/eco/reports/6_final_summary.txt $$($(1)_DIR)/eco/reports/6_final_verdict.txt $$($(1)_DIR)/reports/
	touch $$@
endef

$(eval $(call eco_rules,corr_part))
$(eval $(call eco_rules,forth_corr))

.PHONY: eco-part eco-top
eco-part: $(corr_part_STAMPS)/6_2_eco.done
eco-top:  $(forth_corr_STAMPS)/6_2_eco.done

# ------------------------------------------------------------------------------
# Top: north output clock trim and delay cells on the last hold misses
# ------------------------------------------------------------------------------
# A scripted stage on the routed repair's database first takes out early
# clock delay buffers in front of north output registers that came out later
# than the port budget allows. The routed repair found no room for hold
# cells at the top's ring node in the test modes: the stage then puts a
# delay cell in front of each register data pin still below the hold margin
# in any scene (and a buffer in front of each such output port's buffer),
# routes the changes and writes the final views again.
HOLD_FIX_CELL      = sg13g2_dlygate4sd1_1
HOLD_FIX_PORT_CELL = sg13g2_buf_1
CLOCK_PIN_SLEW_MAX = 0.15
CLOCK_PIN_BUFFER   = sg13g2_buf_8

$(forth_corr_STAMPS)/6_3_hold.stamp: $(forth_corr_STAMPS)/6_2_eco.done FORCE
	$(call content_stamp,$(forth_corr_RESULTS)/6_2_eco.odb flow/forth_corr/hold_fix.tcl flow/forth_corr/eco.mk \
	  flow/common/corner_rules.tcl flow/common/stage_report.tcl $(wildcard constraints/forth_corr_*.sdc))

$(forth_corr_STAMPS)/6_3_hold.done: $(forth_corr_STAMPS)/6_3_hold.stamp
	$(forth_corr_ORFS) CORNERS="slow fast" ECO_SCENES="$(forth_corr_ECO_SCENES)" ECO_HOLD_MARGIN=$(forth_corr_ECO_HOLD_MARGIN) \
	  ECO_SLOW_CAP=$(SPEF_SCALE.slow) ECO_FAST_CAP=$(SPEF_SCALE.fast) HOLD_FIX_CELL=$(HOLD_FIX_CELL) \
	  HOLD_FIX_PORT_CELL=$(HOLD_FIX_PORT_CELL) CLOCK_PIN_SLEW_MAX=$(CLOCK_PIN_SLEW_MAX) CLOCK_PIN_BUFFER=$(CLOCK_PIN_BUFFER) NORTH_CLOCK_TARGET=$(forth_corr_NORTH_CLOCK_TARGET) \
	  NORTH_CLOCK_FLOOR=$(forth_corr_NORTH_CLOCK_FLOOR) NORTH_CLOCK_DELAY_PATTERN='$(forth_corr_NORTH_CLOCK_DELAY_PATTERN)' \
	  RUN_SCRIPT=$(abspath flow/forth_corr/hold_fix.tcl) RUN_LOG_NAME_STEM=6_3_hold run
	rm -rf $(forth_corr_DIR)/hold
	mkdir -p $(forth_corr_DIR)/hold/logs $(forth_corr_DIR)/hold/reports
	cp $(forth_corr_RESULTS)/6_3_hold.odb $(forth_corr_DIR)/hold/6_1_fill.odb
	cp $(forth_corr_RESULTS)/6_1_fill.sdc $(forth_corr_DIR)/hold/6_1_fill.sdc
	cp $(forth_corr_DIR)/reports/6_3_hold_drc.rpt $(forth_corr_DIR)/hold/reports/5_route_drc.rpt
	$(forth_corr_ORFS) CORNERS="slow fast" RESULTS_DIR=$(abspath $(forth_corr_DIR)/hold) LOG_DIR=$(abspath $(forth_corr_DIR)/hold)/logs \
	  REPORTS_DIR=$(abspath $(forth_corr_DIR)/hold)/reports do-6_report do-gds
	cp $(forth_corr_RESULTS)/6_1_fill.sdc $(forth_corr_DIR)/hold/6_final.sdc
	cp $(addprefix $(forth_corr_DIR)/hold/,$(ECO_FINAL)) $(forth_corr_RESULTS)/
	cp $(forth_corr_DIR)/hold/reports/6_final_summary.txt $(forth_corr_DIR)/hold/reports/6_final_verdict.txt $(forth_corr_DIR)/reports/
	touch $@

.PHONY: hold-top
hold-top: $(forth_corr_STAMPS)/6_3_hold.done

# ------------------------------------------------------------------------------
# Partition abstract
# ------------------------------------------------------------------------------
# The top reads the placed partition as a LEF abstract and a timing view
# for each corner. Each view is written in a session of its own, because with
# several corners loaded the fast view takes the slow clock-to-output.
$(corr_part_STAMPS)/abstract.stamp: $(corr_part_STAMPS)/3_5_place_dp.done FORCE
	$(call content_stamp,$(PART_RESULTS)/3_place.odb $(PART_RESULTS)/3_place.sdc)

$(PART_ABSTRACT) &: $(corr_part_STAMPS)/abstract.stamp
	$(foreach c,$(PART_CORNERS),$(corr_part_ORFS) CORNERS=$(c) do-generate_abstract &&) true

.PHONY: abstract-part
abstract-part: $(PART_ABSTRACT)

# ------------------------------------------------------------------------------
# Partition views from the routed layout
# ------------------------------------------------------------------------------
# The views are written from the routed database, the corner's parasitics
# and its constraints less set_driving_cell, which the timing model would
# otherwise count into every arc from the clock port. The case analysis on
# scan_en and scan_in goes too, so that the views carry the scan inputs'
# setup and hold arcs: without them the top's test modes saw no check at
# the partitions' scan inputs, and flat hold missed by 0.056 ns there in the
# fourth pass. test_mode stays at 0, since the chains start on clk
# registers. Each corner has a
# session of its own. Written from the nominal parasitics at every corner,
# the slow view was up to 0.233 ns optimistic for setup and the fast one
# 0.113 ns for hold against flat timing (timing-model-check). The verdict on the routed result is printed with them, and the GDS
# goes beside them for the top's merge.
# The LEF keeps the block's own shapes within ABSTRACT_EDGE of the boundary:
# with every layer closed up to the edge, the top's wires to the pins
# touched the obstruction (70 router shorts).
ABSTRACT_EDGE = 2.0

# Sign-off extracts the slow corner with 1.12 times the nominal capacitance
# and the fast corner with 0.88 times, at nominal resistance. The corner
# files are the final extraction with that factor in their C_UNIT, as in
# sign-off's own files.
SPEF_SCALE.slow = 1.12
SPEF_SCALE.typ  = 1
SPEF_SCALE.fast = 0.88

# $(1) nominal SPEF, $(2) corner, $(3) corner SPEF
corner_spef = sed '1,/^\*C_UNIT/s/^\*C_UNIT 1 PF$$/*C_UNIT $(SPEF_SCALE.$(2)) PF/' $(1) > $(3) && \
  { test "$$(grep -m 1 '^\*C_UNIT' $(3))" = '*C_UNIT $(SPEF_SCALE.$(2)) PF' || \
    { echo "$(1): no '*C_UNIT 1 PF' line to scale"; false; }; }

ROUTED_SPEF = $(foreach c,$(PART_CORNERS),$(ROUTED_VIEWS)/corr_part_$(c).spef)

$(ROUTED_ABSTRACT) $(ROUTED_SPEF) &: $(corr_part_STAMPS)/6_2_eco.done flow/common/abstract.tcl tools/abstract_hooks.tcl
	rm -rf $(ROUTED_VIEWS)
	mkdir -p $(ROUTED_VIEWS)/logs $(ROUTED_VIEWS)/reports
	cp $(PART_RESULTS)/6_final.odb $(ROUTED_VIEWS)/
	$(foreach c,$(PART_CORNERS),$(call corner_spef,$(PART_RESULTS)/6_final.spef,$(c),$(ROUTED_VIEWS)/corr_part_$(c).spef) &&) true
	grep -v -e '^set_driving_cell' -e '^set_case_analysis 0 \[get_ports {scan_' $(PART_RESULTS)/6_final.sdc > $(ROUTED_VIEWS)/6_final.sdc
	grep -q '^set_case_analysis 0 \[get_ports {test_mode}\]' $(ROUTED_VIEWS)/6_final.sdc
	cp $(PART_RESULTS)/6_final.gds $(ROUTED_VIEWS)/corr_part.gds
	$(foreach c,$(PART_CORNERS),$(corr_part_ORFS) RESULTS_DIR=$(abspath $(ROUTED_VIEWS)) \
	  LOG_DIR=$(abspath $(ROUTED_VIEWS))/logs REPORTS_DIR=$(abspath $(ROUTED_VIEWS))/reports \
	  VIEW_CORNER=$(c) ABSTRACT_EDGE=$(ABSTRACT_EDGE) ABSTRACT_HOOKS=$(abspath tools/abstract_hooks.tcl) RUN_SCRIPT=$(abspath flow/common/abstract.tcl) \
	  RUN_LOG_NAME_STEM=abstract_$(c) run &&) true
	@echo "Routed partition verdict: $$(grep -vx 'routing_markers.*\|antenna_nets.*' $(corr_part_DIR)/reports/6_final_verdict.txt | tr '\n' ' ')"

.PHONY: abstract-routed-part
abstract-routed-part: $(ROUTED_ABSTRACT)

# ------------------------------------------------------------------------------
# Partition timing model against flat timing
# ------------------------------------------------------------------------------
# A few port paths are timed at slow and fast through the routed views and
# flat on the routed netlist with the corner's parasitics, one session each,
# and compared. The case model has the setup and hold arcs of one input
# swapped by a sed recipe and must fail at the comparison.
MODEL_CHECK   = $(BUILD)/timing_model
MODEL_CORNERS = slow fast
MODEL_CASE    = tests/cases/timing_model_swapped.sed
MODEL_RUN     = $(PNR_RUN) scripts/timing_model.tcl

# $(1) session log
model_session = > $(1) 2>&1 || { tail -n 20 $(1); echo "timing model session failed, see $(1)"; exit 1; }

# $(1) folder of the model sessions
model_compare = MODEL_COMPARE=1 MODEL_FLAT_DIR=$(MODEL_CHECK) MODEL_DIR=$(1) MODEL_CORNERS="$(MODEL_CORNERS)" \
  tclsh scripts/timing_model.tcl

$(MODEL_CHECK)/flat_%.txt: $(PART_RESULTS)/6_final.v $(ROUTED_VIEWS)/corr_part_%.spef scripts/timing_model.tcl
	@mkdir -p $(dir $@)
	MODEL_VIEW=flat MODEL_CORNER=$* FIGURES_FILE=$@ PART_NETLIST=$(PART_RESULTS)/6_final.v \
	PART_SPEF=$(ROUTED_VIEWS)/corr_part_$*.spef $(MODEL_RUN) $(call model_session,$(MODEL_CHECK)/flat_$*.log)

$(MODEL_CHECK)/model_%.txt: $(PART_RESULTS)/6_final.v $(ROUTED_VIEWS)/corr_part_%.lib $(ROUTED_VIEWS)/corr_part.lef \
                            scripts/timing_model.tcl
	@mkdir -p $(dir $@)
	MODEL_VIEW=model MODEL_CORNER=$* FIGURES_FILE=$@ PART_NETLIST=$(PART_RESULTS)/6_final.v \
	PART_LIB=$(ROUTED_VIEWS)/corr_part_$*.lib PART_LEF=$(ROUTED_VIEWS)/corr_part.lef \
	  $(MODEL_RUN) $(call model_session,$(MODEL_CHECK)/model_$*.log)

$(MODEL_CHECK)/cases/corr_part_%.lib: $(ROUTED_VIEWS)/corr_part_%.lib $(MODEL_CASE)
	@mkdir -p $(dir $@)
	sed -f $(MODEL_CASE) $< > $@
	@if cmp -s $< $@; then echo "$(MODEL_CASE) changed nothing in $<"; exit 1; fi

$(MODEL_CHECK)/cases/model_%.txt: $(PART_RESULTS)/6_final.v $(MODEL_CHECK)/cases/corr_part_%.lib \
                                  $(ROUTED_VIEWS)/corr_part.lef scripts/timing_model.tcl
	MODEL_VIEW=model MODEL_CORNER=$* FIGURES_FILE=$@ PART_NETLIST=$(PART_RESULTS)/6_final.v \
	PART_LIB=$(MODEL_CHECK)/cases/corr_part_$*.lib PART_LEF=$(ROUTED_VIEWS)/corr_part.lef \
	  $(MODEL_RUN) $(call model_session,$(MODEL_CHECK)/cases/model_$*.log)

.SECONDARY: $(foreach c,$(MODEL_CORNERS),$(MODEL_CHECK)/cases/corr_part_$(c).lib)

.PHONY: timing-model-check timing-model-case
timing-model-check: $(foreach c,$(MODEL_CORNERS),$(MODEL_CHECK)/flat_$(c).txt $(MODEL_CHECK)/model_$(c).txt)
	$(call model_compare,$(MODEL_CHECK)) 2>&1 | tee $(MODEL_CHECK)/compare.txt

timing-model-case: $(foreach c,$(MODEL_CORNERS),$(MODEL_CHECK)/flat_$(c).txt $(MODEL_CHECK)/cases/model_$(c).txt)
	@status=0; $(call model_compare,$(MODEL_CHECK)/cases) > $(MODEL_CHECK)/cases/compare.txt 2>&1 || status=$$?; \
	grep '^FAIL' $(MODEL_CHECK)/cases/compare.txt || true; \
	if [ $$status -eq 0 ]; then echo "timing_model_swapped: the altered model passed"; exit 1; fi; \
	if ! grep -q '^FAIL  slow setup smp_valid' $(MODEL_CHECK)/cases/compare.txt; then \
	  echo "timing_model_swapped: failed before its check"; tail -n 20 $(MODEL_CHECK)/cases/compare.txt; exit 1; fi; \
	echo "timing_model_swapped: failed as it must"

# ------------------------------------------------------------------------------
# Equivalence of the placed partition with its RTL
# ------------------------------------------------------------------------------
# The netlist of the last stage that CI runs (global placement) is proved
# against the RTL with scan_en held low.
EQ_PART = $(BUILD)/equiv_corr_part
comma  := ,

.PHONY: equiv-part
equiv-part: $(corr_part_STAMPS)/3_3_place_gp.done $(SYNTH_PART)/corr_part.v
	rm -rf $(EQ_PART)
	mkdir -p $(EQ_PART)/in
	ODB_FILE=$(corr_part_RESULTS)/3_3_place_gp.odb NETLIST_FILE=$(EQ_PART)/in/netlist.v \
	  $(PNR_RUN) $(EQUIV_NETLIST) > $(EQ_PART)/netlist.log
	$(REF_RUN) --top corr_part $(addprefix --lib ,$(LIBS_SLOW)) --remove-port scan_out \
	  -o $(EQ_PART)/in/reference.v $(PART_RTL) > $(EQ_PART)/reference.log 2>&1
	cp -r $(SYNTH_PART)/stages $(EQ_PART)/in/stages
	sed -e 's|@TOP@|corr_part|' -e 's|@THREADS@|$(THREADS)|' \
	    -e "s|@LIBS@|$(subst $(eval) ,$(comma) ,$(foreach f,$(LIBS_SLOW),'$(f)'))|" \
	    -e "s|@CLOCKS@|'clk', 'ring_clk'|" $(EQUIV_JOB) > $(EQ_PART)/job.yaml
	cd $$(realpath $(EQ_PART)) && $(EQUIV_RUN) job.yaml

# ------------------------------------------------------------------------------
# Sign-off checks that need no routed layout
# ------------------------------------------------------------------------------
# Each run gets its own folder, because a run empties its folder first.
SIGNOFF_OUT = $(BUILD)/signoff_ci
SIGNOFF_J  ?= 4

.PHONY: check-function check-early-part check-early-top check-floorplan ci

# The two levels draw their mutants from different RTL, so both run, side by
# side.
check-function:
	$(MAKE) -j 2 check-function-part check-function-top

.PHONY: check-function-part check-function-top
check-function-part:
	signoff run signoff/corr_part.toml -j $(SIGNOFF_J) --only lock,design,bench,coverage,mutants \
	  --out $(SIGNOFF_OUT)/corr_part_function

check-function-top:
	signoff run signoff/forth_corr.toml -j $(SIGNOFF_J) --only lock,design,bench,coverage,mutants \
	  --out $(SIGNOFF_OUT)/forth_corr_function

check-early-part: $(corr_part_STAMPS)/3_3_place_gp.done
	signoff run signoff/corr_part.toml -j $(SIGNOFF_J) --early $(corr_part_RESULTS)/3_3_place_gp.def \
	  --out $(SIGNOFF_OUT)/corr_part_early

check-early-top: $(SYNTH_TOP)/forth_corr.v
	signoff run signoff/forth_corr.toml -j $(SIGNOFF_J) --early $(SYNTH_TOP)/forth_corr.v -D part_views=$(TOP_VIEWS) \
	  --out $(SIGNOFF_OUT)/forth_corr_early

# The check must pass on the placed partition and fail on the bad floorplan.
check-floorplan: $(corr_part_STAMPS)/3_3_place_gp.done
	openroad -no_init -no_splash -exit -python scripts/check_floorplan.py \
	  $(corr_part_RESULTS)/3_3_place_gp.def
	if openroad -no_init -no_splash -exit -python scripts/check_floorplan.py \
	  tests/cases/floorplan_bad.def > $(BUILD)/floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; fi

# The README's test command.
ci: gpl-part check-floorplan equiv-part check-early-part check-early-top check-function

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# The views of the block for chip integration, gathered in one folder after
# both levels are built. Every step must succeed. The virus and IR runs give
# their activity and maps whatever the drop, since the IR limit is judged by
# make virus-checks and sign-off.
HANDOFF       = $(BUILD)/handoff
HANDOFF_MODES = func shift capture mbist
TOP_RESULTS   = $(BUILD)/forth_corr/results

# The top's views for the SoC are written as the partition's, one corner a
# session, with the routed partition views inside.
SOC_VIEWS    = $(BUILD)/forth_corr/views
SOC_ABSTRACT = $(SOC_VIEWS)/forth_corr.lef $(foreach c,$(PART_CORNERS),$(SOC_VIEWS)/forth_corr_$(c).lib)
SOC_SPEF     = $(foreach c,$(PART_CORNERS),$(SOC_VIEWS)/forth_corr_$(c).spef)

$(SOC_ABSTRACT) $(SOC_SPEF) &: $(forth_corr_STAMPS)/6_3_hold.done $(ROUTED_ABSTRACT) flow/common/abstract.tcl \
                              tools/abstract_hooks.tcl
	rm -rf $(SOC_VIEWS)
	mkdir -p $(SOC_VIEWS)/logs $(SOC_VIEWS)/reports
	cp $(TOP_RESULTS)/6_final.odb $(SOC_VIEWS)/
	$(foreach c,$(PART_CORNERS),$(call corner_spef,$(TOP_RESULTS)/6_final.spef,$(c),$(SOC_VIEWS)/forth_corr_$(c).spef) &&) true
	grep -v '^set_driving_cell' $(TOP_RESULTS)/6_final.sdc > $(SOC_VIEWS)/6_final.sdc
	$(foreach c,$(PART_CORNERS),$(forth_corr_ORFS) PART_RESULTS=$(abspath $(ROUTED_VIEWS)) RESULTS_DIR=$(abspath $(SOC_VIEWS)) \
	  LOG_DIR=$(abspath $(SOC_VIEWS))/logs REPORTS_DIR=$(abspath $(SOC_VIEWS))/reports VIEW_CORNER=$(c) \
	  ABSTRACT_EDGE=$(ABSTRACT_EDGE) ABSTRACT_HOOKS=$(abspath tools/abstract_hooks.tcl) \
	  RUN_SCRIPT=$(abspath flow/common/abstract.tcl) RUN_LOG_NAME_STEM=abstract_$(c) run &&) true

.PHONY: handoff handoff-views
handoff: layouts
	$(MAKE) --no-print-directory PART_VIEWS=routed handoff-views

# The rules of the virus activity read the routed partition views, so the
# gathering runs only with them.
ifeq ($(PART_VIEWS),routed)
handoff-views: $(SOC_ABSTRACT) $(SOC_SPEF) $(ROUTED_ABSTRACT) $(ROUTED_SPEF) virus-maps timing-model-check timing-model-case
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/partition $(HANDOFF)/virus $(HANDOFF)/ir
	cp $(TOP_RESULTS)/6_final.gds $(HANDOFF)/forth_corr.gds
	cp $(TOP_RESULTS)/6_final.v $(HANDOFF)/forth_corr.v
	cp $(SOC_ABSTRACT) $(SOC_SPEF) $(HANDOFF)/
	cp $(foreach m,$(HANDOFF_MODES),constraints/forth_corr_$(m).sdc) $(HANDOFF)/
	cp $(ROUTED_VIEWS)/corr_part.gds $(ROUTED_ABSTRACT) $(ROUTED_SPEF) $(HANDOFF)/partition/
	cp $(PART_RESULTS)/6_final.v $(HANDOFF)/partition/corr_part.v
	cp $(foreach m,$(HANDOFF_MODES),constraints/corr_part_$(m).sdc) $(HANDOFF)/partition/
	cp $(VIRUS_ACTIVITY) $(HANDOFF)/virus/
	cp $(IR_MAPS) $(foreach level,corr_part forth_corr,$(IR_BUILD)/$(level)/$(level)_ir.rpt) $(HANDOFF)/ir/
	@echo "Hand-off views in $(HANDOFF):"; cd $(HANDOFF) && find . -type f | sort | xargs ls -l | awk '{ printf "  %12d  %s\n", $$5, $$9 }'
else
handoff-views:
	@echo "handoff-views reads the routed partition views: run make handoff, or give PART_VIEWS=routed"; exit 1
endif

# ------------------------------------------------------------------------------
# Whole sign-off
# ------------------------------------------------------------------------------
# Both levels to GDS, ECOs included, then a whole sign-off run of each level,
# one after the other, and the project's own scripts on the routed layouts.
# Every part runs even where an earlier one fails, and the target fails at
# the end if any of them failed.
SIGNOFF_RUNS = $(BUILD)/signoff
SIGNOFF_JOBS ?= 8

# SIGNOFF_FLAGS takes --record, which renews runs/signoff.csv, or --release.
SIGNOFF_FLAGS ?=

# The netlist simulations again, on the routed databases of both levels.
.PHONY: routed-sim-checks
routed-sim-checks:
	$(MAKE) --no-print-directory sim-checks PART_ODB=$(PART_RESULTS)/6_final.odb \
	  TOP_ODB=$(BUILD)/forth_corr/results/6_final.odb SIM_BUILD=$(BUILD)/sim_routed

# The routed repair's slack against the last sign-off run's, endpoint by
# endpoint, at each level (scripts/eco_agreement.py): a report, no check.
.PHONY: eco-agreement
eco-agreement:
	@mkdir -p $(HIER_OUT)
	for level in corr_part forth_corr; do \
	  echo "Routed repair against sign-off: $$level"; \
	  python3 scripts/eco_agreement.py --eco $(BUILD)/$$level/reports/6_2_eco_endpoints.tsv \
	    --signoff $(SIGNOFF_RUNS)/$$level/timing --output $(HIER_OUT)/eco_agreement_$$level.txt || exit 1; \
	done

.PHONY: signoff layouts
layouts: abstract-routed-part
	$(MAKE) --no-print-directory PART_VIEWS=routed hold-top

signoff: layouts
	@failed=""; \
	signoff run signoff/corr_part.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_RUNS)/corr_part || failed="$$failed corr_part"; \
	signoff run signoff/forth_corr.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_RUNS)/forth_corr || failed="$$failed forth_corr"; \
	for check in clock-insertion flat-timing layout-figures hierarchy-cases routed-sim-checks virus-checks eco-agreement; do \
	  $(MAKE) --no-print-directory PART_VIEWS=routed $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "Failed:$$failed"; exit 1; fi

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------
# Drawn by OpenROAD from the DEF of the floorplan and of the placement. The
# top needs the partition abstract.
# $(1) level, $(2) picture, $(3) stage, $(4) DEF where it is not named after the stage
define image_rules
$(BUILD)/$(1)/$(2).png: $(BUILD)/$(1)/stamps/$(3).done
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(LEFS) $(if $(filter forth_corr,$(1)),$(TOP_VIEWS)/corr_part.lef)" \
	IMAGE_DEF=$(BUILD)/$(1)/results/$(or $(4),$(3)).def IMAGE_FILE=$$(abspath $$@) IMAGE_WIDTH=1200 \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/common/image.tcl > $(BUILD)/$(1)/logs/$(2)_image.log 2>&1
endef

$(foreach level,corr_part forth_corr,$(eval $(call image_rules,$(level),floorplan,2_4_floorplan_pdn)))
$(foreach level,corr_part forth_corr,$(eval $(call image_rules,$(level),placed,3_5_place_dp)))
$(eval $(call image_rules,corr_part,routed,6_2_eco,6_final))
$(eval $(call image_rules,forth_corr,routed,6_3_hold,6_final))

.PHONY: image-routed-part image-routed-top
image-routed-part: $(BUILD)/corr_part/routed.png
image-routed-top:  $(BUILD)/forth_corr/routed.png

.PHONY: images pictures
images: $(foreach level,corr_part forth_corr,$(BUILD)/$(level)/floorplan.png $(BUILD)/$(level)/placed.png)

# The committed pictures of the README and the run records, reduced to a
# 32-colour palette.
pictures: images image-routed-part image-routed-top
	mkdir -p doc/images
	$(foreach level,corr_part forth_corr,convert $(BUILD)/$(level)/placed.png -colors 32 PNG8:doc/images/$(level)_placed.png &&) true
	$(foreach level,corr_part forth_corr,convert $(BUILD)/$(level)/routed.png -resize 50% -colors 32 PNG8:doc/images/$(level)_routed.png &&) true

# The drop maps of both levels for the IR record, with 16 colours. The maps
# come from the routed layouts, with the routed partition views.
.PHONY: ir-pictures
ir-pictures:
	$(MAKE) --no-print-directory PART_VIEWS=routed virus-maps
	scripts/ir_pictures.sh $(IR_BUILD) doc/images

# ------------------------------------------------------------------------------
# Clean
# ------------------------------------------------------------------------------
.PHONY: clean
clean:
	rm -rf $(BUILD)/synth_corr_part $(BUILD)/synth_forth_corr $(BUILD)/corr_part $(BUILD)/forth_corr \
	  $(BUILD)/equiv_corr_part

# ------------------------------------------------------------------------------
# Simulation checks of the netlists
# ------------------------------------------------------------------------------
include tools/sim.mk
include tools/virus.mk

# The virus power and IR-drop checks of both levels, and the bad grid.
.PHONY: virus-checks
virus-checks: virus-power-part ir-part ir-case-part virus-power-top ir-top

# ------------------------------------------------------------------------------
# Flat timing, clock insertion and layout figures
# ------------------------------------------------------------------------------
include scripts/hierarchy.mk
