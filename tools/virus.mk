# ==============================================================================
# virus.mk : virus activity, virus power and IR drop
# ==============================================================================

# The Makefile includes this file after sim.mk, whose netlist, model and
# chain rules it uses.
VIRUS_BUILD   := $(BUILD)/virus
IR_BUILD      := $(BUILD)/ir
VIRUS_THREADS ?= 4
VIRUS_SHIFTS  ?= 200
PART_FINAL    ?= $(BUILD)/corr_part/results/6_final
TOP_FINAL     ?= $(BUILD)/forth_corr/results/6_final

VIRUS_RUN = $(PNR_EXE) -no_init -no_splash -threads $(VIRUS_THREADS) -exit

# ------------------------------------------------------------------------------
# Routed netlists
# ------------------------------------------------------------------------------
$(VIRUS_BUILD)/corr_part.v: $(PART_FINAL).odb scripts/sim_netlist.tcl
	@mkdir -p $(dir $@)
	ODB_FILE=$< NETLIST_FILE=$@ $(NETLIST_RUN) > $(VIRUS_BUILD)/corr_part_netlist.log 2>&1

$(VIRUS_BUILD)/forth_corr.v: $(TOP_FINAL).odb scripts/sim_netlist.tcl
	@mkdir -p $(dir $@)
	ODB_FILE=$< NETLIST_FILE=$@ $(NETLIST_RUN) > $(VIRUS_BUILD)/forth_corr_netlist.log 2>&1

# ------------------------------------------------------------------------------
# Simulator options
# ------------------------------------------------------------------------------
# The activity file is SAIF of the scope's own nets, from a start time in
# ticks (1 ps, the benches' precision) to the end of the run.
ACTIVITY = --activity $(1) --activity-scope $(2) --activity-from $(3)

# SRAM words start from random values rather than unknown, since an unknown
# read word would leave the logic behind it without toggles in scan shift.
SRAM_RANDOM = --two-state=random:$(SIM_SEED) --two-state-module SRAM_2P_behavioral_bm_bist \
              --two-state-module SRAM_1P_behavioral_bm_bist

# The window of a run, from the FIGURE lines of its log, in ns.
window_ns = $$(awk '$$1 == "FIGURE" && $$2 == "virus_from_ns" { from = $$3 } \
                    $$1 == "FIGURE" && $$2 == "virus_to_ns" { to = $$3 } \
                    END { if (from == "" || to == "" || to <= from) exit 1; print $(1) }' $(2))

# ------------------------------------------------------------------------------
# Scan-shift virus
# ------------------------------------------------------------------------------
# Every chain shifts 0101... on the test clock (40 ns on clk and ring_clk).
# The window opens one shift after the longest chain is full and lasts
# VIRUS_SHIFTS shifts. $(1) level, $(2) chain include folder, $(3) netlists
# and options.
define virus_scan
	@mkdir -p $(VIRUS_BUILD)
	@length=$$(sed -n 's/^localparam int SHIFT_LENGTH = \([0-9]*\);$$/\1/p' $(2)/scan_chains.svh); \
	test -n "$$length" || { echo "$(1): no SHIFT_LENGTH in $(2)/scan_chains.svh"; exit 1; }; \
	from=$$(( (length + 2) * 40 )); status=0; start=$$(date +%s); \
	$(SIM_RUN) $(3) tests/scan_virus_tb.sv -I $(2) --top scan_virus_tb $(SRAM_RANDOM) \
	  +virus_from_ns=$$from +virus_shifts=$(VIRUS_SHIFTS) \
	  $(call ACTIVITY,$(VIRUS_BUILD)/$(1)_scan.saif.new,scan_virus_tb.dut,$$(( from * 1000 ))) \
	  > $(VIRUS_BUILD)/$(1)_scan.log 2>&1 || status=$$?; \
	echo "$(1) scan virus: exit $$status after $$(( $$(date +%s) - start )) s, log $(VIRUS_BUILD)/$(1)_scan.log"; \
	grep -E 'FIGURE|PASS|FAIL|rror' $(VIRUS_BUILD)/$(1)_scan.log | head -n 20 || true; \
	test $$status -eq 0 && grep -q '^SCAN VIRUS PASS$$' $(VIRUS_BUILD)/$(1)_scan.log
	mv $(VIRUS_BUILD)/$(1)_scan.saif.new $(VIRUS_BUILD)/$(1)_scan.saif
endef

$(VIRUS_BUILD)/corr_part_scan.saif: $(VIRUS_BUILD)/corr_part.v $(SIM_BUILD)/models.f \
                                    $(SIM_BUILD)/part/scan_chains.svh tests/scan_virus_tb.sv
	$(call virus_scan,corr_part,$(SIM_BUILD)/part,$(VIRUS_BUILD)/corr_part.v)

$(VIRUS_BUILD)/forth_corr_scan.saif: $(VIRUS_BUILD)/corr_part.v $(VIRUS_BUILD)/forth_corr.v $(SIM_BUILD)/models.f \
                                     $(SIM_BUILD)/top/scan_chains.svh tests/scan_virus_tb.sv
	$(call virus_scan,forth_corr,$(SIM_BUILD)/top,$(VIRUS_BUILD)/corr_part.v $(VIRUS_BUILD)/forth_corr.v +define+LEVEL_TOP)

# ------------------------------------------------------------------------------
# Workload virus
# ------------------------------------------------------------------------------
# The bench's workload run on the routed netlists. A first, whole run must
# pass and prints the window in which all 64 channels are in full-BOC lock.
# A second run records the activity from the start of that window and stops
# at its end. $(1) level, $(2) scope, $(3) netlists and sources.
VIRUS_BENCH = model/corr_model_pkg.sv tb/forth_corr_tb.sv
VIRUS_TOP_RTL = $(COMMON_RTL) $(sort $(wildcard rtl/top/*.sv))

define virus_workload
	@mkdir -p $(VIRUS_BUILD)
	@status=0; start=$$(date +%s); \
	$(SIM_RUN) $(3) $(VIRUS_BENCH) --top forth_corr_tb +test=workload \
	  > $(VIRUS_BUILD)/$(1)_workload_run.log 2>&1 || status=$$?; \
	echo "$(1) workload run: exit $$status after $$(( $$(date +%s) - start )) s, log $(VIRUS_BUILD)/$(1)_workload_run.log"; \
	grep -E 'FIGURE|PASS|FAIL|ERROR|rror:' $(VIRUS_BUILD)/$(1)_workload_run.log | head -n 20 || true; \
	test $$status -eq 0 && grep -q '^BENCH PASS$$' $(VIRUS_BUILD)/$(1)_workload_run.log
	@from=$(call window_ns,from,$(VIRUS_BUILD)/$(1)_workload_run.log); \
	to=$(call window_ns,to,$(VIRUS_BUILD)/$(1)_workload_run.log); \
	status=0; start=$$(date +%s); \
	$(SIM_RUN) $(3) $(VIRUS_BENCH) --top forth_corr_tb +test=workload \
	  $(call ACTIVITY,$(VIRUS_BUILD)/$(1)_workload.saif.new,$(2),$$(( from * 1000 ))) \
	  -timeout $$(( to * 1000 )) --status $(VIRUS_BUILD)/$(1)_workload.status --status-ended \
	  > $(VIRUS_BUILD)/$(1)_workload.log 2>&1 || status=$$?; \
	if grep -E 'ERROR|rror:' $(VIRUS_BUILD)/$(1)_workload.log; then exit 1; fi; \
	ended=$$(awk '$$1 == "timeout" { print $$2 }' $(VIRUS_BUILD)/$(1)_workload.status); \
	if [ -z "$$ended" ] || [ "$$ended" -le $$(( from * 1000 )) ]; then \
	  echo "$(1): the activity run (exit $$status) did not stop at the window's end:"; \
	  cat $(VIRUS_BUILD)/$(1)_workload.status; exit 1; \
	fi; \
	echo "$(1) workload activity from $$from ns to $$to ns, stopped at its end after $$(( $$(date +%s) - start )) s"; \
	printf 'FIGURE virus_from_ns %s\nFIGURE virus_to_ns %s\n' $$from $$to >> $(VIRUS_BUILD)/$(1)_workload.log
	mv $(VIRUS_BUILD)/$(1)_workload.saif.new $(VIRUS_BUILD)/$(1)_workload.saif
endef

$(VIRUS_BUILD)/corr_part_workload.saif: $(VIRUS_BUILD)/corr_part.v $(SIM_BUILD)/models.f $(VIRUS_TOP_RTL) $(VIRUS_BENCH)
	$(call virus_workload,corr_part,forth_corr_tb.dut.u_part0,$(VIRUS_TOP_RTL) $(VIRUS_BUILD)/corr_part.v)

$(VIRUS_BUILD)/forth_corr_workload.saif: $(VIRUS_BUILD)/corr_part.v $(VIRUS_BUILD)/forth_corr.v $(SIM_BUILD)/models.f $(VIRUS_BENCH)
	$(call virus_workload,forth_corr,forth_corr_tb.dut,$(VIRUS_BUILD)/corr_part.v $(VIRUS_BUILD)/forth_corr.v)

# ------------------------------------------------------------------------------
# Virus power
# ------------------------------------------------------------------------------
# Typical corner, as sign-off's power. $(1) level, $(2) results prefix,
# $(3) libraries, $(4) workload scope, $(5) further settings.
POWER_LIBS_TYP = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                 $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

define virus_power
	@mkdir -p $(VIRUS_BUILD)
	POWER_LEVEL=$(1) POWER_DIR=$(VIRUS_BUILD) ODB_FILE=$(2).odb SPEF_FILE=$(2).spef POWER_LIBS="$(3)" \
	SCAN_SDC=constraints/$(1)_shift.sdc SCAN_SAIF=$(VIRUS_BUILD)/$(1)_scan.saif SCAN_SCOPE=scan_virus_tb/dut \
	SCAN_WINDOW_NS=$(call window_ns,to - from,$(VIRUS_BUILD)/$(1)_scan.log) \
	WORKLOAD_SDC=constraints/$(1)_func.sdc WORKLOAD_SAIF=$(VIRUS_BUILD)/$(1)_workload.saif WORKLOAD_SCOPE=$(4) \
	WORKLOAD_WINDOW_NS=$(call window_ns,to - from,$(VIRUS_BUILD)/$(1)_workload.log) $(5) \
	  $(VIRUS_RUN) scripts/virus_power.tcl > $(VIRUS_BUILD)/$(1)_power.log 2>&1 || { tail -n 20 $(VIRUS_BUILD)/$(1)_power.log; exit 1; }
	@sed -n '/^Virus power/,$$p' $(VIRUS_BUILD)/$(1)_power.log
endef

$(VIRUS_BUILD)/corr_part_virus.txt: $(VIRUS_BUILD)/corr_part_scan.saif $(VIRUS_BUILD)/corr_part_workload.saif \
                                    $(PART_FINAL).odb $(PART_FINAL).spef scripts/virus_power.tcl
	$(call virus_power,corr_part,$(PART_FINAL),$(POWER_LIBS_TYP),forth_corr_tb/dut/u_part0)

# Each partition instance adds its own virus power of the same kind.
$(VIRUS_BUILD)/forth_corr_virus.txt: $(VIRUS_BUILD)/forth_corr_scan.saif $(VIRUS_BUILD)/forth_corr_workload.saif \
                                     $(VIRUS_BUILD)/corr_part_virus.txt $(TOP_FINAL).odb $(TOP_FINAL).spef \
                                     scripts/virus_power.tcl
	$(call virus_power,forth_corr,$(TOP_FINAL),$(POWER_LIBS_TYP) $(TOP_VIEWS)/corr_part_typ.lib,forth_corr_tb/dut,\
	  MACRO_MW_SCAN="corr_part $$(awk '$$1 == "scan_mw" { print $$2 }' $(VIRUS_BUILD)/corr_part_virus.txt)" \
	  MACRO_MW_WORKLOAD="corr_part $$(awk '$$1 == "workload_mw" { print $$2 }' $(VIRUS_BUILD)/corr_part_virus.txt)")

# ------------------------------------------------------------------------------
# IR drop
# ------------------------------------------------------------------------------
# 1.25 times the virus power, 12 mV a level and net (specification, section
# 11). The partition is fed at the ends of its TopMetal1 straps, the top at
# its TopMetal2 taps. $(1) level, $(2) results prefix, $(3) libraries,
# $(4) feed settings, $(5) output folder, $(6) further settings.
IR_SCALE    ?= 1.25
IR_LIMIT_MV ?= 12
IR_SUPPLY_V ?= 1.2

IR_RUN = IR_LEVEL=$(1) IR_DIR=$(5) ODB_FILE=$(2).odb IR_LIBS="$(3)" TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef \
         IR_INSTANCE_POWER=$(VIRUS_BUILD)/$(1)_virus_instances.txt IR_SCALE=$(IR_SCALE) IR_LIMIT_MV=$(IR_LIMIT_MV) \
         IR_SUPPLY_V=$(IR_SUPPLY_V) $(4) $(6) $(VIRUS_RUN) scripts/ir_drop.tcl

# The analysis keeps its report and maps when the drop is over the limit,
# and fails where the script stopped before its verdict or left out a file.
# ir-part and ir-top judge the limit from the verdict in the log.
IR_FILES = $(1)_ir.rpt $(1)_ir.txt $(1)_VDD_ir.png $(1)_VSS_ir.png $(1)_VDD_voltage.csv $(1)_VSS_voltage.csv

define ir_analysis
	@mkdir -p $(5)
	@rm -f $(addprefix $(5)/,$(call IR_FILES,$(1)))
	@status=0; $(call IR_RUN,$(1),$(2),$(3),$(4),$(5),$(6)) > $(5)/$(1)_ir.log 2>&1 || status=$$?; \
	verdict=$$(grep -E '^IR (PASS$$|FAIL: )' $(5)/$(1)_ir.log | tail -n 1 || true); \
	case "$$status:$$verdict" in \
	  "0:IR PASS" | "1:IR FAIL: "*) ;; \
	  *) tail -n 20 $(5)/$(1)_ir.log; echo "$(1): the IR analysis stopped (exit $$status) before its verdict"; exit 1 ;; \
	esac; \
	if grep -q '^\[ERROR' $(5)/$(1)_ir.log; then grep '^\[ERROR' $(5)/$(1)_ir.log; exit 1; fi; \
	for file in $(call IR_FILES,$(1)); do \
	  test -s $(5)/$$file || { echo "$(1): the IR analysis left no $(5)/$$file"; exit 1; }; \
	done; \
	sed -n '/^IR drop of/,$$p' $(5)/$(1)_ir.log
endef

# $(1) level, $(2) folder
define ir_verdict
	@grep -qx 'IR PASS' $(2)/$(1)_ir.log || { grep '^IR FAIL' $(2)/$(1)_ir.log; exit 1; }
	@echo "$(1): IR PASS"
endef

# The maps are about 8 um a pixel.
PART_FEEDS = IR_FEED=ends IR_FEED_LAYER=TopMetal1 IR_MAP_WIDTH=120
TOP_FEEDS  = IR_FEED=ports IR_FEED_LAYER=TopMetal2 IR_FEEDS_PER_EDGE=3 IR_MAP_WIDTH=500

$(IR_BUILD)/corr_part/corr_part_ir.rpt: $(VIRUS_BUILD)/corr_part_virus.txt $(PART_FINAL).odb scripts/ir_drop.tcl
	$(call ir_analysis,corr_part,$(PART_FINAL),$(POWER_LIBS_TYP),$(PART_FEEDS),$(IR_BUILD)/corr_part)

$(IR_BUILD)/forth_corr/forth_corr_ir.rpt: $(VIRUS_BUILD)/forth_corr_virus.txt $(TOP_FINAL).odb scripts/ir_drop.tcl
	$(call ir_analysis,forth_corr,$(TOP_FINAL),$(POWER_LIBS_TYP) $(TOP_VIEWS)/corr_part_typ.lib,$(TOP_FEEDS),$(IR_BUILD)/forth_corr)

# The bad grid must fail at the limit, not earlier.
.PHONY: ir-case-part
ir-case-part: $(VIRUS_BUILD)/corr_part_virus.txt $(PART_FINAL).odb scripts/ir_drop.tcl tests/cases/ir_straps_removed.tcl
	@mkdir -p $(IR_BUILD)/cases
	@status=0; $(call IR_RUN,corr_part,$(PART_FINAL),$(POWER_LIBS_TYP),$(PART_FEEDS),$(IR_BUILD)/cases,\
	  IR_EDIT=tests/cases/ir_straps_removed.tcl) > $(IR_BUILD)/cases/ir_straps_removed.log 2>&1 || status=$$?; \
	grep '^IR FAIL' $(IR_BUILD)/cases/ir_straps_removed.log || true; \
	if [ $$status -eq 0 ]; then echo "ir_straps_removed: the bad grid passed"; exit 1; fi; \
	if ! grep -q '^IR FAIL' $(IR_BUILD)/cases/ir_straps_removed.log; then \
	  echo "ir_straps_removed: failed before the limit check"; tail -n 20 $(IR_BUILD)/cases/ir_straps_removed.log; exit 1; fi; \
	echo "ir_straps_removed: failed as it must"

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
.PHONY: virus-scan-part virus-workload-part virus-power-part ir-part
.PHONY: virus-scan-top virus-workload-top virus-power-top ir-top
virus-scan-part:     $(VIRUS_BUILD)/corr_part_scan.saif
virus-workload-part: $(VIRUS_BUILD)/corr_part_workload.saif
virus-power-part:    $(VIRUS_BUILD)/corr_part_virus.txt
virus-scan-top:      $(VIRUS_BUILD)/forth_corr_scan.saif
virus-workload-top:  $(VIRUS_BUILD)/forth_corr_workload.saif
virus-power-top:     $(VIRUS_BUILD)/forth_corr_virus.txt

ir-part: $(IR_BUILD)/corr_part/corr_part_ir.rpt
	$(call ir_verdict,corr_part,$(IR_BUILD)/corr_part)

ir-top: $(IR_BUILD)/forth_corr/forth_corr_ir.rpt
	$(call ir_verdict,forth_corr,$(IR_BUILD)/forth_corr)

# The activity of both viruses and the drop maps of both levels, whatever
# the drop
VIRUS_ACTIVITY = $(foreach level,corr_part forth_corr,$(VIRUS_BUILD)/$(level)_scan.saif $(VIRUS_BUILD)/$(level)_workload.saif)
IR_MAPS        = $(foreach level,corr_part forth_corr,$(IR_BUILD)/$(level)/$(level)_VDD_ir.png $(IR_BUILD)/$(level)/$(level)_VSS_ir.png)

.PHONY: virus-maps
virus-maps: $(VIRUS_ACTIVITY) $(IR_BUILD)/corr_part/corr_part_ir.rpt $(IR_BUILD)/forth_corr/forth_corr_ir.rpt

.PHONY: virus-clean
virus-clean:
	rm -rf $(VIRUS_BUILD) $(IR_BUILD)
