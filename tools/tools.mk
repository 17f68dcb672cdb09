# commands of the installed tools, which the levels' make files reach only
# through these variables and recipes

THREADS ?= 6

SYNTH := gatesyn
LAYOUT := laypnr -threads $(THREADS) -no_splash -exit
EQCHECK := eqcheck
SIM := poppy

TOOLS_DIR := $(dir $(lastword $(MAKEFILE_LIST)))

# each recipe is one shell command, and a level puts its variables for the
# scripts in front of it as NAME=value words

# synthesis of a level: $(call synthesize,CONFIG,OUT_DIR)
synthesize = DESIGN_CONFIG=$(1) SYNTH_DIR=$(2) THREADS=$(THREADS) \
    $(SYNTH) $(TOOLS_DIR)synth.tcl 2>&1 | tee $(2)/synth.log

# one unit of a level on its own, which may build memories of up to
# MEMORY_BITS from registers: $(call synthesize_unit,CONFIG,OUT_DIR,MEMORY_BITS)
synthesize_unit = DESIGN_CONFIG=$(1) SYNTH_DIR=$(2) THREADS=$(THREADS) SYNTH_MEMORY_BITS=$(3) \
    $(SYNTH) $(TOOLS_DIR)synth_unit.tcl 2>&1 | tee $(2)/synth.log

# Options that the stage scripts add to hold repair. laypnr otherwise pads
# ends that already meet the margin against crosstalk and variation, up to
# 0.6% of the area a round (RSZ-9495), and -hold_missed_only leaves them.
LAYOUT_HOLD_OPTIONS := -hold_missed_only

# a layout script with the level's settings: $(call layout,CONFIG,BUILD_DIR,SCRIPT,LOG)
layout = DESIGN_CONFIG=$(1) BUILD_DIR=$(2) HOLD_REPAIR_OPTIONS="$(LAYOUT_HOLD_OPTIONS)" $(LAYOUT) $(3) 2>&1 | tee $(4)

# equivalence of a layout netlist with the RTL, in a fresh WORK folder, with
# TOP, RTL, NETLIST, HINTS, CLOCKS, RESETS, CONSTANTS and REMOVED set in front:
# $(call equivalence,WORK)
equivalence = WORK=$(1) THREADS=$(THREADS) $(TOOLS_DIR)eqcheck_job.sh

# the same job on a netlist with a planted fault, which passes only when a
# difference is found: $(call equivalence_differs,WORK)
equivalence_differs = WORK=$(1) THREADS=$(THREADS) $(TOOLS_DIR)eqcheck_differs.sh

# a simulation in four states, every register starting unknown, with the
# cells' specify blocks off; PARAMETERS are NAME=VALUE words for the top
# module, and plusargs are lines of the file list:
# $(call simulate,FILE_LIST,TOP,PARAMETERS,LOG)
simulate = $(SIM) sim --threads $(THREADS) --seed 1 -nospecify \
    $(addprefix -G ,$(3)) -f $(1) --top $(2) 2>&1 | tee $(4)

# every program that the recipes above name must be on the path
.PHONY: tools-present
tools-present:
	@for program in $(firstword $(SYNTH)) $(firstword $(LAYOUT)) $(EQCHECK) $(SIM) openroad; do \
	    command -v $$program >/dev/null || { echo "missing program: $$program"; exit 1; }; \
	done
