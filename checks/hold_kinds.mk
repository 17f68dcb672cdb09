# the ends that each hold repair round served, by kind, from the hold cells
# that the round added between the database it starts from and the one it
# saves (figures only, but an unreadable database, a round that adds no hold
# cell where it must, or an end of no known kind fails)

# The Makefile takes every checks/*.mk and names this file as well, so it is
# read once only.
ifndef hold_kinds_read
hold_kinds_read := 1

HOLD_KINDS_OUT = $(BUILD)/hold_kinds
HOLD_KINDS_PORT_DIR ?= $(PORT_BUILD)
HOLD_KINDS_TOP_DIR ?= $(TOP_BUILD)
HOLD_KINDS_JOBS := 2

# each round as LEVEL-STAGE, with the stage whose database its script reads
# The partition's 7_route repairs twice, on placement and on global routing
# estimates, and saves no database between them, so both count as one round.
HOLD_KINDS_ROUNDS := rxb_port-7_route rxb_port-8_eco rxb_port-8_eco_shift rxb_top-9_hold rxb_top-10_eco_fast rxb_top-10_eco_slow rxb_top-10_eco_shift
hold_kinds_from_rxb_port-7_route = 6_cts
hold_kinds_from_rxb_port-8_eco = 7_route
hold_kinds_from_rxb_port-8_eco_shift = 8_eco
hold_kinds_from_rxb_top-9_hold = 8_setup
hold_kinds_from_rxb_top-10_eco_fast = 10_route
hold_kinds_from_rxb_top-10_eco_slow = 10_eco_fast
hold_kinds_from_rxb_top-10_eco_shift = 10_eco_slow
hold_kinds_dir_rxb_port = $(HOLD_KINDS_PORT_DIR)
hold_kinds_dir_rxb_top = $(HOLD_KINDS_TOP_DIR)
hold_kinds_config_rxb_port = $(PORT_CONFIG)
hold_kinds_config_rxb_top = $(TOP_CONFIG)

# the SS round repairs hold only where the FF round left a miss at SS, and
# the partition's shift round only where the functional rounds left a shift
# miss, so both may find none
HOLD_KINDS_MAY_ADD_NONE := rxb_top-10_eco_slow rxb_port-8_eco_shift

HOLD_KINDS_TARGETS := $(addprefix hold-kinds-,$(HOLD_KINDS_ROUNDS))

.PHONY: hold-end-kinds hold-end-kinds-cases $(HOLD_KINDS_TARGETS)
hold-end-kinds:
	$(MAKE) --no-print-directory -j$(HOLD_KINDS_JOBS) THREADS=1 $(HOLD_KINDS_TARGETS)
	cat $(foreach round,$(HOLD_KINDS_ROUNDS),$(HOLD_KINDS_OUT)/$(round).summary) | tee $(HOLD_KINDS_OUT)/summary.txt

hold_kinds_level = $(firstword $(subst -, ,$*))
hold_kinds_stage = $(lastword $(subst -, ,$*))
$(HOLD_KINDS_TARGETS): hold-kinds-%:
	mkdir -p $(HOLD_KINDS_OUT)
	ROUND=$(hold_kinds_level)/$(hold_kinds_stage) \
	BEFORE_DB=$(hold_kinds_dir_$(hold_kinds_level))/$(hold_kinds_from_$*).odb \
	AFTER_DB=$(hold_kinds_dir_$(hold_kinds_level))/$(hold_kinds_stage).odb \
	MAY_ADD_NONE=$(if $(filter $*,$(HOLD_KINDS_MAY_ADD_NONE)),1,0) \
	TABLE=$(HOLD_KINDS_OUT)/$*.tsv SUMMARY=$(HOLD_KINDS_OUT)/$*.summary ENDS=$(HOLD_KINDS_OUT)/$*.ends \
	    $(call layout,$(hold_kinds_config_$(hold_kinds_level)),$(HOLD_KINDS_OUT),checks/hold_end_kinds.tcl,$(HOLD_KINDS_OUT)/$*.log) > /dev/null || \
	    { tail -3 $(HOLD_KINDS_OUT)/$*.log; exit 1; }

# bad inputs, each of which must fail: the partition's 8_eco against itself,
# which adds nothing, and against a database that is not there
HOLD_KINDS_CASES = $(HOLD_KINDS_OUT)/cases
hold_kinds_case = if $(MAKE) --no-print-directory -s HOLD_KINDS_OUT=$(HOLD_KINDS_CASES) $(2) > $(HOLD_KINDS_CASES)/$(1).out 2>&1; \
    then echo "case $(1) passed"; exit 1; fi; \
    grep -E "^FAIL +hold kinds .*$(3)" $(HOLD_KINDS_CASES)/$(1).out || { cat $(HOLD_KINDS_CASES)/$(1).out; exit 1; }

hold-end-kinds-cases:
	mkdir -p $(HOLD_KINDS_CASES)
	$(call hold_kinds_case,same,hold-kinds-rxb_port-8_eco hold_kinds_from_rxb_port-8_eco=8_eco,adds no hold cell)
	$(call hold_kinds_case,missing,hold-kinds-rxb_port-8_eco hold_kinds_from_rxb_port-8_eco=7_missing,cannot read)

endif
