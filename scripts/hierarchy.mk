# ==============================================================================
# hierarchy.mk : flat timing, clock insertion and layout figures
# ==============================================================================

# PNR_RUN comes from tools/tools.mk, which the Makefile includes first.
HIER_OUT     = $(BUILD)/hierarchy
HIER_THREADS ?= 4

# Any input can be named on the command line, such as a placed netlist with
# estimated parasitics while the routed top is missing.
HIER_TOP_NETLIST  ?= $(BUILD)/forth_corr/results/6_final.v
HIER_TOP_SPEF     ?= $(BUILD)/forth_corr/results/6_final.spef
HIER_TOP_DEF      ?= $(BUILD)/forth_corr/results/6_final.def
HIER_PART_NETLIST ?= $(BUILD)/corr_part/results/6_final.v
HIER_PART_SPEF    ?= $(BUILD)/corr_part/results/6_final.spef
HIER_PART_DEF     ?= $(BUILD)/corr_part/results/6_final.def
HIER_PART_VIEWS   ?= $(TOP_VIEWS)

HIER_MODES   ?= func shift mbist capture
HIER_CORNERS ?= slow fast

clock-insertion flat-timing hierarchy-cases: THREADS = $(HIER_THREADS)

HIER_LOAD = TOP_NETLIST=$(HIER_TOP_NETLIST) PART_NETLIST=$(HIER_PART_NETLIST) \
            TOP_SPEF=$(HIER_TOP_SPEF) PART_SPEF=$(HIER_PART_SPEF) PART_LEF=$(HIER_PART_VIEWS)/corr_part.lef

LAYOUT_FIGURES = openroad -no_init -no_splash -exit -python scripts/layout_figures.py

.PHONY: clock-insertion flat-timing layout-figures hierarchy-checks hierarchy-cases

# ------------------------------------------------------------------------------
# Clock insertion, flat, slow corner, functional mode
# ------------------------------------------------------------------------------
clock-insertion:
	@mkdir -p $(HIER_OUT)
	rm -f $(HIER_OUT)/clock_insertion.txt
	$(HIER_LOAD) TIMING_CORNER=slow TIMING_SDC=constraints/forth_corr_func.sdc \
	FIGURES_FILE=$(HIER_OUT)/clock_insertion.txt \
	  $(PNR_RUN) scripts/clock_insertion.tcl 2>&1 | tee $(HIER_OUT)/clock_insertion.log

# ------------------------------------------------------------------------------
# Flat timing against the top's own view
# ------------------------------------------------------------------------------
# One session for each view, mode and corner. A session that stops leaves no
# figures, and the summary then fails.
# $(1) folder, $(2) views, $(3) modes, $(4) corners, $(5) edit of the flat timing
define flat_timing_run
	rm -rf $(1)
	mkdir -p $(1)
	for corner in $(4); do for mode in $(3); do for view in $(2); do \
	  echo "Timing $$view view, $$mode mode, $$corner corner"; \
	  $(HIER_LOAD) TIMING_VIEW=$$view TIMING_MODE=$$mode TIMING_CORNER=$$corner \
	  TIMING_SDC=constraints/forth_corr_$$mode.sdc PART_LIB=$(HIER_PART_VIEWS)/corr_part_$$corner.lib \
	  TIMING_EDIT=$(5) FIGURES_FILE=$(1)/$${view}_$${mode}_$$corner.txt \
	    $(PNR_RUN) scripts/flat_timing.tcl > $(1)/$${view}_$${mode}_$$corner.log 2>&1 || \
	    echo "  stopped, see $(1)/$${view}_$${mode}_$$corner.log"; \
	done; done; done
	TIMING_SUMMARY_DIR=$(1) TIMING_VIEWS="$(2)" TIMING_MODES="$(3)" TIMING_CORNERS="$(4)" \
	  tclsh scripts/flat_timing.tcl 2>&1 | tee $(1)/summary.txt
endef

flat-timing:
	$(call flat_timing_run,$(HIER_OUT)/timing,flat top,$(HIER_MODES),$(HIER_CORNERS),)

# ------------------------------------------------------------------------------
# Outlines, utilization and channels
# ------------------------------------------------------------------------------
layout-figures:
	@mkdir -p $(HIER_OUT)
	rm -f $(HIER_OUT)/layout_figures.txt
	$(LAYOUT_FIGURES) --part $(HIER_PART_DEF) --top $(HIER_TOP_DEF) --part-lef $(HIER_PART_VIEWS)/corr_part.lef \
	  --figures $(HIER_OUT)/layout_figures.txt 2>&1 | tee $(HIER_OUT)/layout_figures.log

hierarchy-checks: clock-insertion flat-timing layout-figures

# ------------------------------------------------------------------------------
# Top clock branches and hold buffers (reports)
# ------------------------------------------------------------------------------
# The top's clock sinks by branch at slow, and its hold buffers by the
# worst hold check through each at fast, one session a mode.
.PHONY: clock-branches hold-buffers
clock-branches hold-buffers: THREADS = $(HIER_THREADS)

clock-branches:
	@mkdir -p $(HIER_OUT)
	$(HIER_LOAD) TIMING_CORNER=slow TIMING_SDC=constraints/forth_corr_func.sdc \
	BRANCH_TABLE=$(HIER_OUT)/clock_branches.txt \
	  $(PNR_RUN) scripts/clock_branches.tcl > $(HIER_OUT)/clock_branches.log 2>&1 || \
	  { tail -n 20 $(HIER_OUT)/clock_branches.log; exit 1; }
	cat $(HIER_OUT)/clock_branches.txt

HOLD_MODES = func shift capture

hold-buffers:
	@mkdir -p $(HIER_OUT)/hold
	for mode in $(HOLD_MODES); do \
	  $(HIER_LOAD) TIMING_CORNER=fast TIMING_MODE=$$mode TIMING_SDC=constraints/forth_corr_$$mode.sdc \
	  HOLD_TABLE=$(HIER_OUT)/hold/hold_$$mode.txt \
	    $(PNR_RUN) scripts/clock_branches.tcl > $(HIER_OUT)/hold/hold_$$mode.log 2>&1 || \
	    { tail -n 20 $(HIER_OUT)/hold/hold_$$mode.log; exit 1; }; \
	done
	HOLD_SUMMARY_DIR=$(HIER_OUT)/hold HOLD_MODES="$(HOLD_MODES)" tclsh scripts/clock_branches.tcl \
	  | tee $(HIER_OUT)/hold/summary.txt

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------
# Each case must fail, and at the check that it is meant for.
# $(1) case, $(2) command, $(3) text that the failing check prints
define hier_fail
	@mkdir -p $(HIER_OUT)/cases
	@status=0; ( $(2) ) > $(HIER_OUT)/cases/$(1).log 2>&1 || status=$$?; \
	grep -E 'FAIL|ERROR|Error' $(HIER_OUT)/cases/$(1).log | head -n 5 || true; \
	if [ $$status -eq 0 ]; then echo "$(1): the bad input passed"; exit 1; fi; \
	if ! grep -qE '$(3)' $(HIER_OUT)/cases/$(1).log; then echo "$(1): failed before its check"; exit 1; fi; \
	echo "$(1): failed as it must"
endef

hierarchy-cases:
	$(call hier_fail,top_wide_channel,$(LAYOUT_FIGURES) --top tests/cases/top_wide_channel.def \
	  --part-lef tests/cases/corr_part_outline.lef,FAIL  channel/u_part1_u_part2)
	$(call hier_fail,part_foreign_spef,$(HIER_LOAD) PART_SPEF=tests/cases/part_foreign.spef TIMING_CORNER=slow \
	  TIMING_SDC=constraints/forth_corr_func.sdc FIGURES_FILE=$(HIER_OUT)/cases/part_foreign_spef.txt \
	  $(PNR_RUN) scripts/clock_insertion.tcl,drivers without parasitics in u_part0)
	$(call hier_fail,clock_branch_late,$(HIER_LOAD) TIMING_EDIT=tests/cases/clock_branch_late.tcl TIMING_CORNER=slow \
	  TIMING_SDC=constraints/forth_corr_func.sdc FIGURES_FILE=$(HIER_OUT)/cases/clock_branch_late.txt \
	  $(PNR_RUN) scripts/clock_insertion.tcl,other registers and SRAMs .* FAIL)
	@rm -rf $(HIER_OUT)/cases/boundary_path_slow
	@mkdir -p $(HIER_OUT)/cases/boundary_path_slow
	$(call hier_fail,boundary_path_slow,$(HIER_LOAD) TIMING_EDIT=tests/cases/boundary_path_slow.tcl TIMING_VIEW=flat \
	  TIMING_MODE=func TIMING_CORNER=slow TIMING_SDC=constraints/forth_corr_func.sdc \
	  FIGURES_FILE=$(HIER_OUT)/cases/boundary_path_slow/flat_func_slow.txt $(PNR_RUN) scripts/flat_timing.tcl && \
	  TIMING_SUMMARY_DIR=$(HIER_OUT)/cases/boundary_path_slow TIMING_VIEWS=flat TIMING_MODES=func TIMING_CORNERS=slow \
	  tclsh scripts/flat_timing.tcl,setup +-1[0-9]\.[0-9]+ +top -> u_part[0-3] )
