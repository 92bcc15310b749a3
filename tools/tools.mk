# ==============================================================================
# tools.mk : commands of the synthesis, layout and checking tools
# ==============================================================================

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

SYNTH_EXE   ?= gatesyn
PNR_EXE     ?= $(shell command -v laypnr)
SIM_EXE     ?= poppy
EQCHECK_EXE ?= eqcheck

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# The script reads its settings from SYNTH_* variables in the environment.
SYNTH_RUN = $(SYNTH_EXE) $(TOOLS_DIR)/synth.tcl

# Reference of the RTL for the equivalence check, without the scan outputs,
# which the RTL ties low and the layout stitches.
REF_RUN = $(SYNTH_EXE) ref --threads $(THREADS)

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
# The layout tool takes OpenROAD's command line and scripts, so the flow's
# stages run on it unchanged.
ORFS_TOOLS = OPENROAD_EXE=$(PNR_EXE)
PNR_RUN    = $(PNR_EXE) -no_init -no_splash -threads $(THREADS) -exit

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------
# The checker takes no path through a symbolic link and no input in its own
# folder, so it runs in the real folder with its inputs in in/.
EQUIV_RUN       = $(EQCHECK_EXE) --config
EQUIV_JOB       = $(TOOLS_DIR)/eqcheck.yaml.in
EQUIV_NETLIST   = $(TOOLS_DIR)/eqcheck_netlist.tcl
