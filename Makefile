# the tools' commands are in tools/tools.mk and each level's targets in
# flow/LEVEL/LEVEL.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD := build
THREADS ?= 6

.PHONY: help
help:
	@echo "partition: port-synth port-floorplan port-gpl port-place port-views port-eqcheck port-early check-floorplan"
	@echo "top:       top-synth top-floorplan top-place top-picture top-early"
	@echo "checks:    ci (what CI runs), signoff (every level to GDS, sign-off and own checks), model (protocol models, outside CI)"
	@echo "proofs:    check-exceptions, check-exceptions-cases, mutant-proofs (outside CI)"
	@echo "hand-off:  handoff (both levels' views from the build tree, with a manifest), check-abstract, check-abstract-cases"

# a stage is redone when the content of its sources changes, not their
# dates: it depends on a signature file that is rewritten only when the
# checksum of those sources differs, so a checkout or a touch redoes nothing
# $(call content,NAME,FILES)
content = $(shell mkdir -p $(BUILD)/content && f=$(BUILD)/content/$(1).md5 && sum=$$(md5sum $(sort $(2)) | md5sum) && { [ -f $$f ] && [ "$$(cat $$f)" = "$$sum" ] || echo "$$sum" > $$f; } && echo $$f)

# GDS from a routed DEF, with the cells' drawn layouts:
# $(call stream,OUT,TOP,DEF,MACRO_LEFS,MACRO_GDS)
PYTHON ?= python3
ASAP7 = $(FLOW_HOME)/platforms/asap7
CELL_LEFS = $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach f,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(f)_1x_220121a.lef)
CELL_GDS = $(foreach f,R L SL,$(ASAP7)/gds/asap7sc7p5t_28_$(f)_220121a.gds)
stream = $(PYTHON) flow/common/gds.py $(1) $(2) $(3) $(ASAP7)/KLayout/asap7.lyt $(CELL_LEFS) $(4) -- $(CELL_GDS) $(5)

include tools/tools.mk
include flow/rxb_port/rxb_port.mk
-include flow/rxb_top/rxb_top.mk
-include checks/*.mk
include checks/hold_kinds.mk

# continuous integration: the testbench and mutants at both levels, the
# partition placed, proved equal to its RTL and held to its floorplan and
# scan targets, the early sign-off of both levels, and the top's port
# budgets with their failing cases
CI_OUT := $(BUILD)/ci
SIGNOFF_RUN = signoff run -j $(THREADS)

.PHONY: ci ci-side ci-function-rxb_top ci-function-rxb_port ci-mutants-rxb_top ci-layout ci-early-rxb_port ci-early-rxb_top
# the top's mutant check and early run each wait on one core for most of
# their time, the first on its model for the mutants' proofs, the second on
# its constraint audit in shift mode, which takes 13 minutes alone and up to
# twice as long on a busy machine. They start at once at the normal
# priority. Every other part runs beside them at a lower one (CI_SIDE) and on
# fewer threads (CI_THREADS each), so that it takes only the cores they leave
# and loads the machine's memory less. The mutants themselves run once the
# model is built, when little else is left, on CI_MUTANT_THREADS
CI_THREADS ?= 3
CI_EARLY_THREADS ?= 6
CI_MUTANT_THREADS ?= 10
CI_SIDE := nice -n 10
ci:
	$(MAKE) -j3 THREADS=$(CI_THREADS) ci-mutants-rxb_top ci-early-rxb_top ci-side
	$(MAKE) check-port-budgets check-port-budgets-cases

# the partition's function run, the top's bench and coverage, and the
# partition's placement, equivalence proof and early run
ci-side:
	$(CI_SIDE) $(MAKE) -j3 ci-function-rxb_top ci-function-rxb_port ci-early-rxb_port

ci-function-rxb_port:
	$(SIGNOFF_RUN) signoff/rxb_port.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/rxb_port

ci-function-rxb_top:
	$(SIGNOFF_RUN) signoff/rxb_top.toml --only lock,design,bench,coverage --out $(CI_OUT)/rxb_top

ci-mutants-rxb_top:
	signoff run -j $(CI_MUTANT_THREADS) signoff/rxb_top.toml --only mutants --out $(CI_OUT)/rxb_top_mutants

ci-layout:
	$(MAKE) port-place
	$(MAKE) port-eqcheck check-floorplan

ci-early-rxb_port: ci-layout
	$(SIGNOFF_RUN) signoff/rxb_port.toml --early $(PORT_BUILD)/5_detail_place.def --out $(CI_OUT)/rxb_port_early

# the top's early run reads the synthesis netlist, whose partitions are black
# boxes without views or inner clock trees, so it needs nothing of the
# partition's layout
ci-early-rxb_top:
	$(MAKE) top-synth
	signoff run -j $(CI_EARLY_THREADS) signoff/rxb_top.toml --early $(TOP_SYNTH)/rxb_top.v -D port_views=constraints/unplaced_port \
	    --out $(CI_OUT)/rxb_top_early

# the whole sign-off, outside CI: the partition to GDS and its sign-off, the
# top to GDS beside the partition's sign-off (the top reads the partition's
# views and GDS, which its layout writes), the top's sign-off once the
# partition's has ended (the top's reads its report), and the project's own
# checks on what they leave. Every step runs, and the target fails at the end if any failed.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv, which the sign-off holds
# the figures to
# the top's sign-off runs alone, at 4 jobs: at 6 its peak used 46,139 of
# the machine's 48,330 MiB (two mutant proofs of 12 GiB each beside the
# sign-off's own 15 GiB), and a tenth should stay free (runs/release-1.2.rst)
SIGNOFF_TOP_JOBS ?= 4
PROJECT_CHECKS := flat-timing check-layout sim-checks check-exceptions check-deselected check-port-budgets mutant-proofs
SIGNOFF_FLAGS ?=
.PHONY: signoff
signoff:
	failed=""; \
	$(MAKE) port-views || failed="$$failed port-layout"; \
	$(SIGNOFF_RUN) $(SIGNOFF_FLAGS) signoff/rxb_port.toml & port=$$!; \
	$(MAKE) top-gds || failed="$$failed top-layout"; \
	wait $$port || failed="$$failed rxb_port"; \
	signoff run -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_FLAGS) signoff/rxb_top.toml || failed="$$failed rxb_top"; \
	for check in $(PROJECT_CHECKS); do $(MAKE) -k $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# protocol models, outside CI
MODEL_OUT := $(BUILD)/model
MODELS := return_protocol return_pipeline return_pipeline_split
.PHONY: model
model: $(foreach m,$(MODELS),$(MODEL_OUT)/$(m).result)

# the pipeline with the two ports on opposite slot phases
$(MODEL_OUT)/return_pipeline_split.m: model/return_pipeline.m
	mkdir -p $(MODEL_OUT)
	sed 's/^  ALIGNED: true;/  ALIGNED: false;/' $< > $@
	grep -q "ALIGNED: false" $@

$(MODEL_OUT)/%.m: model/%.m
	mkdir -p $(MODEL_OUT)
	cp $< $@

$(MODEL_OUT)/%.result: $(MODEL_OUT)/%.m $(call content,models,$(wildcard model/*.m))
	rumur --threads $(THREADS) --output $(MODEL_OUT)/$*.c $<
	cc -O2 -mcx16 -o $(MODEL_OUT)/$* $(MODEL_OUT)/$*.c -lpthread
	timeout 300 $(MODEL_OUT)/$* > $(MODEL_OUT)/$*.log 2>&1 || { tail -30 $(MODEL_OUT)/$*.log; exit 1; }
	grep -q "No error found" $(MODEL_OUT)/$*.log
	grep -E "states, .* rules fired" $(MODEL_OUT)/$*.log | tee $@
