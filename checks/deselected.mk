# the checks that each mode's deselection file takes out, at both levels

DESELECTED_OUT ?= $(BUILD)/deselected
DESELECTED_CORNERS := SS FF
DESELECTED_MODES := func shift
DESELECTED_LEVELS := rxb_port rxb_top

# routed levels and the partition's views, as the layout flows leave them
DESELECTED_BUILD ?= $(BUILD)
DESELECTED_PORT_NETLIST ?= $(DESELECTED_BUILD)/rxb_port/9_finish.v
DESELECTED_TOP_NETLIST ?= $(DESELECTED_BUILD)/rxb_top/11_finish.v
DESELECTED_PORT_VIEWS ?= $(DESELECTED_BUILD)/rxb_port
DESELECTED_HEADER_LEF ?= $(DESELECTED_BUILD)/rxb_top/macros/fakeregfile_128x64.lef
# constraint files read after the deselection file, for the failing cases
DESELECTED_EXTRA ?=

DESELECTED_INPUTS_rxb_port = NETLIST=$(DESELECTED_PORT_NETLIST)
DESELECTED_INPUTS_rxb_top = NETLIST=$(DESELECTED_TOP_NETLIST) PORT_VIEWS=$(DESELECTED_PORT_VIEWS) HEADER_LEF=$(DESELECTED_HEADER_LEF)

DESELECTED_RUNS := $(foreach level,$(DESELECTED_LEVELS),$(foreach mode,$(DESELECTED_MODES),$(foreach corner,$(DESELECTED_CORNERS),deselected-$(level)-$(mode)-$(corner))))

.PHONY: check-deselected check-deselected-cases $(DESELECTED_RUNS)

# one session: $(call deselected_session,LEVEL,MODE,CORNER,OUT_DIR)
deselected_session = mkdir -p $(4) && rm -f $(4)/*.txt && status=0 && \
    LEVEL=$(1) MODE=$(2) CORNER=$(3) OUT_DIR=$(4) $(DESELECTED_INPUTS_$(1)) DESELECTED_EXTRA="$(DESELECTED_EXTRA)" \
    $(LAYOUT) checks/deselected_checks.tcl > $(4)/checks.log 2>&1 || status=$$?; \
    grep -E '^(PASS|FAIL) |^deselected checks' $(4)/checks.log || tail -n 5 $(4)/checks.log; exit $$status

define deselected_rules
deselected-$(1)-$(2)-$(3):
	$$(call deselected_session,$(1),$(2),$(3),$(DESELECTED_OUT)/$(1)/$(2)/$(3))
endef
$(foreach level,$(DESELECTED_LEVELS),$(foreach mode,$(DESELECTED_MODES),$(foreach corner,$(DESELECTED_CORNERS),$(eval $(call deselected_rules,$(level),$(mode),$(corner))))))

# every session runs, and a run that left no summary line counts as failed
check-deselected:
	failed=""; for run in $(DESELECTED_RUNS); do echo "== $$run"; \
	    $(MAKE) --no-print-directory $$run || failed="$$failed $$run"; done; \
	{ printf '%-9s %-6s %-6s %8s %8s %9s %9s  %s\n' level mode corner setup hold before after result; \
	  for level in $(DESELECTED_LEVELS); do for mode in $(DESELECTED_MODES); do for corner in $(DESELECTED_CORNERS); do \
	    cat $(DESELECTED_OUT)/$$level/$$mode/$$corner/summary.txt 2>/dev/null || \
	        printf '%-9s %-6s %-6s %s\n' $$level $$mode $$corner "no result"; \
	  done; done; done; } > $(DESELECTED_OUT)/summary.txt; \
	cat $(DESELECTED_OUT)/summary.txt; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# a functional output port and a memory input cut with the deselected pins,
# and a partition whose scan_in[1], which the top keeps timed, reaches a D pin
DESELECTED_CASES := $(DESELECTED_OUT)/cases

# $(call deselected_expect_failure,CASE,TARGET AND VARIABLES,PATTERN)
deselected_expect_failure = mkdir -p $(DESELECTED_CASES) && \
    if $(MAKE) --no-print-directory -s $(2) > $(DESELECTED_CASES)/$(1).out 2>&1; then \
        cat $(DESELECTED_CASES)/$(1).out; echo "case $(1) passed"; exit 1; fi && \
    { grep -E '$(3)' $(DESELECTED_CASES)/$(1).out || \
        { cat $(DESELECTED_CASES)/$(1).out; echo "case $(1) did not fail on $(3)"; exit 1; }; }

check-deselected-cases:
	$(call deselected_expect_failure,output_port,deselected-rxb_port-func-SS DESELECTED_OUT=$(DESELECTED_CASES) \
	    DESELECTED_EXTRA=tests/cases/deselected_extra.sdc,^FAIL +removed checks .*[0-9]+ not on a deselected .*hit_ready (setup|hold))
	$(call deselected_expect_failure,sram_pin,deselected-rxb_top-func-SS DESELECTED_OUT=$(DESELECTED_CASES) \
	    DESELECTED_EXTRA=tests/cases/deselected_extra.sdc,^FAIL +removed checks .*u_ram/we_in (setup|hold))
	sed -E -f tests/cases/partition_inputs.sed $(DESELECTED_PORT_NETLIST) > $(DESELECTED_CASES)/rxb_port_inputs.v
	$(call deselected_expect_failure,kept_scan_in,deselected-rxb_port-func-SS DESELECTED_OUT=$(DESELECTED_CASES) \
	    DESELECTED_PORT_NETLIST=$(DESELECTED_CASES)/rxb_port_inputs.v,^FAIL .*partition pins .*left out: .*scan_in\[1\])
	echo "the deselection check failed on both extra cuts and on scan_in[1] at a D pin, as it must"
