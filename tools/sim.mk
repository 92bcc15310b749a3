# ==============================================================================
# sim.mk : netlist simulations of scan shift, reset and BIST
# ==============================================================================

# The Makefile includes this file at its end, so that none of these rules
# becomes the default goal.
BUILD    ?= build
PDK_ROOT ?= /opt/pdk
SIM_EXE  ?= poppy
PNR_EXE  ?= $(shell command -v laypnr)

SIM_BUILD   := $(BUILD)/sim
SIM_THREADS ?= 4
SIM_SEED    ?= 1

.PHONY: FORCE
FORCE:

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------
# Give PART_NETLIST and TOP_NETLIST to simulate other netlists, such as the
# routed ones, or PART_ODB and TOP_ODB to write them from other databases.
# The top simulates with the partition netlist as corr_part.
PART_ODB     ?= $(BUILD)/corr_part/results/3_place.odb
TOP_ODB      ?= $(BUILD)/forth_corr/results/3_place.odb
PART_CHAINS  ?= $(BUILD)/corr_part/reports/scan_chains.txt
TOP_CHAINS   ?= $(BUILD)/forth_corr/reports/scan_chains.txt
PART_NETLIST ?= $(SIM_BUILD)/corr_part.v
TOP_NETLIST  ?= $(SIM_BUILD)/forth_corr.v

NETLIST_RUN = $(PNR_EXE) -no_init -no_splash -threads $(SIM_THREADS) -exit scripts/sim_netlist.tcl

$(SIM_BUILD)/corr_part.v: $(PART_ODB) scripts/sim_netlist.tcl
	@mkdir -p $(dir $@)
	ODB_FILE=$< NETLIST_FILE=$@ $(NETLIST_RUN) > $(SIM_BUILD)/corr_part_netlist.log 2>&1

$(SIM_BUILD)/forth_corr.v: $(TOP_ODB) scripts/sim_netlist.tcl
	@mkdir -p $(dir $@)
	ODB_FILE=$< NETLIST_FILE=$@ $(NETLIST_RUN) > $(SIM_BUILD)/forth_corr_netlist.log 2>&1

# ------------------------------------------------------------------------------
# Kit models
# ------------------------------------------------------------------------------
# Cells and SRAMs run from the kit's own models, the SRAMs in their FUNCTIONAL
# form, with the specify blocks off. The simulator is four-state, so every
# register and SRAM word starts unknown.
KIT_VERILOG  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_VERILOG = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_MODELS   = $(KIT_VERILOG)/sg13g2_udp.v \
               $(KIT_VERILOG)/sg13g2_stdcell.v \
               $(SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
               $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(SRAM_VERILOG)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
               $(SRAM_VERILOG)/RM_IHPSG13_1P_512x64_c2_bm_bist.v

$(SIM_BUILD)/models.f: FORCE
	@mkdir -p $(dir $@)
	@printf '%s\n' +define+FUNCTIONAL $(SIM_MODELS) > $@.new
	@for model in $(SIM_MODELS); do test -f $$model || { echo "missing kit model $$model"; exit 1; }; done
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

SIM_RUN = $(SIM_EXE) sim -nospecify --seed $(SIM_SEED) --threads $(SIM_THREADS) \
            -f $(SIM_BUILD)/models.f -I tests

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------
# The top bench checks its own four chains and, through the scan ports
# 4 to 19, the four chains of every partition.
$(SIM_BUILD)/part/scan_chains.svh: $(PART_CHAINS) scripts/scan_chain_map.py
	@mkdir -p $(dir $@)
	python3 scripts/scan_chain_map.py --chains 4 -o $@ --level $(PART_CHAINS):dut:0

$(SIM_BUILD)/top/scan_chains.svh: $(TOP_CHAINS) $(PART_CHAINS) scripts/scan_chain_map.py
	@mkdir -p $(dir $@)
	python3 scripts/scan_chain_map.py --chains 20 -o $@ --level $(TOP_CHAINS):dut:0 \
	  --level $(PART_CHAINS):dut.u_part0:4  --level $(PART_CHAINS):dut.u_part1:8 \
	  --level $(PART_CHAINS):dut.u_part2:12 --level $(PART_CHAINS):dut.u_part3:16

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------
# $(1) run name, $(2) files and options, $(3) line that a finished run prints.
# A run passes only with exit 0 and its line in the log.
define sim_pass
	@mkdir -p $(SIM_BUILD)
	@start=$$(date +%s.%N); status=0; \
	$(SIM_RUN) $(2) > $(SIM_BUILD)/$(1).log 2>&1 || status=$$?; \
	echo "$(1): exit $$status after $$(echo "$$(date +%s.%N) - $$start" | bc | xargs printf '%.1f') s," \
	  "log $(SIM_BUILD)/$(1).log"; \
	grep -E 'PASS|FAIL|ERROR|rror:' $(SIM_BUILD)/$(1).log | head -n 20 || true; \
	test $$status -eq 0 && grep -q '^$(3)$$' $(SIM_BUILD)/$(1).log
endef

# A case must fail, and at its check, not earlier.
define sim_fail
	@mkdir -p $(SIM_BUILD)
	@status=0; $(SIM_RUN) $(2) > $(SIM_BUILD)/$(1).log 2>&1 || status=$$?; \
	grep -E 'FAIL' $(SIM_BUILD)/$(1).log | head -n 5 || true; \
	if [ $$status -eq 0 ]; then echo "$(1): the bad netlist passed"; exit 1; fi; \
	if ! grep -q '$(3)' $(SIM_BUILD)/$(1).log; then echo "$(1): failed before its check"; exit 1; fi; \
	echo "$(1): failed as it must"
endef

PART_SIM = $(PART_NETLIST) $(SIM_BUILD)/models.f
TOP_SIM  = $(PART_NETLIST) $(TOP_NETLIST) $(SIM_BUILD)/models.f

.PHONY: scan-shift-part scan-shift-top xprop-part xprop-top mbist-part mbist-top sim-checks

scan-shift-part: $(PART_SIM) $(SIM_BUILD)/part/scan_chains.svh
	$(call sim_pass,scan-shift-part,$(PART_NETLIST) tests/scan_shift_tb.sv -I $(SIM_BUILD)/part \
	  --top scan_shift_tb,SCAN SHIFT PASS)

scan-shift-top: $(TOP_SIM) $(SIM_BUILD)/top/scan_chains.svh
	$(call sim_pass,scan-shift-top,$(PART_NETLIST) $(TOP_NETLIST) tests/scan_shift_tb.sv \
	  -I $(SIM_BUILD)/top +define+LEVEL_TOP --top scan_shift_tb,SCAN SHIFT PASS)

xprop-part: $(PART_SIM)
	$(call sim_pass,xprop-part,$(PART_NETLIST) tests/xprop_part_tb.sv --top xprop_part_tb,XPROP PASS)

xprop-top: $(TOP_SIM)
	$(call sim_pass,xprop-top,$(PART_NETLIST) $(TOP_NETLIST) tests/xprop_top_tb.sv --top xprop_top_tb,XPROP PASS)

mbist-part: $(PART_SIM)
	$(call sim_pass,mbist-part,$(PART_NETLIST) tests/mbist_part_tb.sv --top mbist_part_tb,MBIST PASS)

mbist-top: $(TOP_SIM)
	$(call sim_pass,mbist-top,$(PART_NETLIST) $(TOP_NETLIST) tests/mbist_top_tb.sv --top mbist_top_tb,MBIST PASS)

sim-checks: scan-shift-part scan-shift-top xprop-part xprop-top mbist-part mbist-top

# ------------------------------------------------------------------------------
# Bad netlists
# ------------------------------------------------------------------------------
# Each case in tests/cases edits the partition database before its netlist
# is written, and the check that it targets must fail on it.
SIM_CASES = scan_flops_swapped scan_flop_bypassed control_output_open sram_output_stuck

$(SIM_BUILD)/cases/%.v: tests/cases/%.tcl $(PART_ODB) $(PART_CHAINS) scripts/sim_netlist.tcl
	@mkdir -p $(dir $@)
	SCAN_REPORT=$(PART_CHAINS) NETLIST_EDIT=$< ODB_FILE=$(PART_ODB) NETLIST_FILE=$@ \
	  $(NETLIST_RUN) > $(SIM_BUILD)/cases/$*_netlist.log 2>&1

.PHONY: sim-cases
sim-cases: $(foreach c,$(SIM_CASES),$(SIM_BUILD)/cases/$(c).v) $(SIM_BUILD)/models.f $(SIM_BUILD)/part/scan_chains.svh
	$(call sim_fail,case-scan_flops_swapped,$(SIM_BUILD)/cases/scan_flops_swapped.v tests/scan_shift_tb.sv \
	  -I $(SIM_BUILD)/part --top scan_shift_tb,SCAN SHIFT FAIL)
	$(call sim_fail,case-scan_flop_bypassed,$(SIM_BUILD)/cases/scan_flop_bypassed.v tests/scan_shift_tb.sv \
	  -I $(SIM_BUILD)/part --top scan_shift_tb,SCAN SHIFT FAIL)
	$(call sim_fail,case-control_output_open,$(SIM_BUILD)/cases/control_output_open.v tests/xprop_part_tb.sv \
	  --top xprop_part_tb,XPROP FAIL)
	$(call sim_fail,case-sram_output_stuck,$(SIM_BUILD)/cases/sram_output_stuck.v tests/mbist_part_tb.sv \
	  --top mbist_part_tb,MBIST FAIL)

.PHONY: sim-clean
sim-clean:
	rm -rf $(SIM_BUILD)
