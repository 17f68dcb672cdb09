# the top's port budgets in both sign-off modes against their figures, read
# from the constraints alone

PORT_BUDGETS_OUT := $(BUILD)/port_budgets
PORT_BUDGETS_CONFIG := signoff/rxb_top.toml
# The partition as the early run sees it, whose latency files give 0, so the
# budgets are read before the partitions' latency moves them.
PORT_BUDGETS_VIEWS := constraints/unplaced_port
# the ASAP7 libraries count time in ps, and the constraints with them
PORT_BUDGETS_TIME_NS := 0.001
# ORIGINAL=COPY pairs of constraint files, for the failing cases
PORT_BUDGETS_SWAP ?=

.PHONY: check-port-budgets check-port-budgets-cases

check-port-budgets:
	mkdir -p $(PORT_BUDGETS_OUT)
	PYTHON=$(PYTHON) CONFIG=$(PORT_BUDGETS_CONFIG) DEFINES=port_views=$(PORT_BUDGETS_VIEWS) \
	SDC_TIME_NS=$(PORT_BUDGETS_TIME_NS) SDC_SWAP="$(PORT_BUDGETS_SWAP)" \
	    tclsh checks/port_budgets.tcl 2>&1 | tee $(PORT_BUDGETS_OUT)/port_budgets.log

# bad copies of the functional constraints, each of which must fail on its
# port group and on nothing else
PORT_BUDGETS_CASES := $(PORT_BUDGETS_OUT)/cases
PORT_BUDGETS_FUNC := constraints/rxb_top.func.sdc

# $(call budget_case,CASE,PATTERN)
budget_case = mkdir -p $(PORT_BUDGETS_CASES) && \
    sed -E -f tests/cases/$(1).sed $(PORT_BUDGETS_FUNC) > $(PORT_BUDGETS_CASES)/$(1).sdc && \
    if cmp -s $(PORT_BUDGETS_FUNC) $(PORT_BUDGETS_CASES)/$(1).sdc; then echo "case $(1) changed nothing"; exit 1; fi && \
    if $(MAKE) --no-print-directory -s check-port-budgets PORT_BUDGETS_OUT=$(PORT_BUDGETS_CASES)/$(1) \
        PORT_BUDGETS_SWAP=$(PORT_BUDGETS_FUNC)=$(PORT_BUDGETS_CASES)/$(1).sdc > $(PORT_BUDGETS_CASES)/$(1).out 2>&1; then \
        cat $(PORT_BUDGETS_CASES)/$(1).out; echo "case $(1) passed"; exit 1; fi && \
    { grep -E '$(2)' $(PORT_BUDGETS_CASES)/$(1).out && [ $$(grep -c '^FAIL' $(PORT_BUDGETS_CASES)/$(1).out) = 1 ] || \
        { cat $(PORT_BUDGETS_CASES)/$(1).out; echo "case $(1) did not fail on $(2) alone"; exit 1; }; }

check-port-budgets-cases:
	$(call budget_case,cl_data_400,^FAIL +func output +cl_data\[1023:0\]: -max 0\.4 -min 0 ns)
	$(call budget_case,hit_input_800,^FAIL +func input +hit_valid\[7:0\] hit_data\[2047:0\] .*: -max 0\.8 -min 0 ns)
	echo "the port budget check failed on the lowered cl_data and hit input budgets, as it must"
