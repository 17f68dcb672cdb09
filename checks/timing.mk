TIMING_OUT := $(BUILD)/flat_timing
TIMING_CORNERS := SS FF
TIMING_MODES := func shift

# routed levels as the sign-off command leaves them, one SPEF per corner
TIMING_TOP_NETLIST ?= $(BUILD)/signoff/rxb_top/layout/final.v
TIMING_PORT_NETLIST ?= $(BUILD)/signoff/rxb_port/layout/final.v
TIMING_TOP_PARASITICS ?= $(BUILD)/signoff/rxb_top/parasitics
TIMING_PORT_PARASITICS ?= $(BUILD)/signoff/rxb_port/parasitics

# one session of a check: $(call timing_session,SCRIPT,LEVEL,MODE,CORNER,OUT_DIR,SETTINGS)
timing_session = mkdir -p $(5) && status=0 && LEVEL=$(2) MODE=$(3) CORNER=$(4) OUT_DIR=$(5) $(6) \
    $(LAYOUT) checks/$(1).tcl > $(5)/$(1).log 2>&1 || status=$$?; \
    tail -n 1 $(5)/$(1).txt 2>/dev/null || tail -n 5 $(5)/$(1).log; exit $$status

timing_signoff_inputs = TOP_NETLIST=$(TIMING_TOP_NETLIST) PORT_NETLIST=$(TIMING_PORT_NETLIST) \
    TOP_SPEF=$(TIMING_TOP_PARASITICS)/$(1).spef PORT_SPEF=$(TIMING_PORT_PARASITICS)/$(1).spef

# every run goes on after a failure, and the target fails at the end if any did
# $(call timing_runs,TARGETS)
timing_runs = failed=""; for run in $(1); do \
    echo "== $$run"; $(MAKE) --no-print-directory $$run || failed="$$failed $$run"; done; \
    if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

.PHONY: flat-timing flat-timing-estimate

# sign-off data
TIMING_SIGNOFF_RUNS := $(foreach level,rxb_top rxb_port,$(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),timing-$(level)-$(mode)-$(corner)))) \
    $(foreach level,rxb_top rxb_port,$(foreach corner,$(TIMING_CORNERS),clocks-$(level)-$(corner)))

flat-timing:
	$(call timing_runs,$(TIMING_SIGNOFF_RUNS))

define timing_signoff_rules
.PHONY: timing-$(1)-$(2)-$(3)
timing-$(1)-$(2)-$(3):
	$$(call timing_session,flat_timing,$(1),$(2),$(3),$(TIMING_OUT)/signoff/$(1)/$(2)/$(3),$$(call timing_signoff_inputs,$(3)))
endef
define clock_signoff_rules
.PHONY: clocks-$(1)-$(2)
clocks-$(1)-$(2):
	$$(call timing_session,clock_report,$(1),func,$(2),$(TIMING_OUT)/signoff/$(1)/func/$(2),$$(call timing_signoff_inputs,$(2)))
endef
$(foreach level,rxb_top rxb_port,$(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(eval $(call timing_signoff_rules,$(level),$(mode),$(corner))))))
$(foreach level,rxb_top rxb_port,$(foreach corner,$(TIMING_CORNERS),$(eval $(call clock_signoff_rules,$(level),$(corner)))))

# estimates from the placed levels
# The partition gets a trial clock tree and propagated clocks. The top has
# no tree, so the flat runs take ideal clocks.
ESTIMATE_OUT := $(TIMING_OUT)/estimate
ESTIMATE_INPUTS := $(ESTIMATE_OUT)/inputs
ESTIMATE_PORT_DB ?= $(BUILD)/rxb_port/5_detail_place.odb
ESTIMATE_TOP_DB ?= $(BUILD)/rxb_top/6_detail_place.odb
ESTIMATE_SRAM_LIBS := $(foreach name,fakeram7_64x256 fakeregfile_128x64,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(name).lib)

estimate_inputs_port = TOP_NETLIST=$(ESTIMATE_INPUTS)/rxb_top.v PORT_NETLIST=$(ESTIMATE_INPUTS)/rxb_port.v \
    TOP_SPEF=$(ESTIMATE_INPUTS)/rxb_top.spef PORT_SPEF=$(ESTIMATE_INPUTS)/rxb_port.spef PARASITICS=estimated
ESTIMATE_SETTINGS_rxb_top := $(estimate_inputs_port) CLOCKS=ideal
ESTIMATE_SETTINGS_rxb_port := $(estimate_inputs_port) CLOCKS=propagated

ESTIMATE_RUNS := $(foreach level,rxb_top rxb_port,$(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),estimate-timing-$(level)-$(mode)-$(corner)))) \
    $(foreach level,rxb_top rxb_port,$(foreach corner,$(TIMING_CORNERS),estimate-clocks-$(level)-$(corner)))

flat-timing-estimate: estimate-inputs
	$(call timing_runs,$(ESTIMATE_RUNS))

# the placed databases belong to the levels' own flows, so they are read
# where they are and never rebuilt from here
.PHONY: estimate-inputs
estimate-inputs:
	test -f $(ESTIMATE_PORT_DB) && test -f $(ESTIMATE_TOP_DB)
	mkdir -p $(ESTIMATE_INPUTS)
	PLACED_DB=$(ESTIMATE_PORT_DB) NETLIST=$(ESTIMATE_INPUTS)/rxb_port.v SPEF=$(ESTIMATE_INPUTS)/rxb_port.spef \
	TRIAL_TREE_SDC=constraints/rxb_port.func.sdc \
	    $(LAYOUT) checks/estimate_inputs.tcl > $(ESTIMATE_INPUTS)/rxb_port.log 2>&1
	PLACED_DB=$(ESTIMATE_TOP_DB) NETLIST=$(ESTIMATE_INPUTS)/rxb_top.v SPEF=$(ESTIMATE_INPUTS)/rxb_top.spef \
	EXTRA_LIBS="$(ESTIMATE_SRAM_LIBS) $(BUILD)/rxb_port/rxb_port_slow.lib" \
	    $(LAYOUT) checks/estimate_inputs.tcl > $(ESTIMATE_INPUTS)/rxb_top.log 2>&1

define estimate_rules
.PHONY: estimate-timing-$(1)-$(2)-$(3)
estimate-timing-$(1)-$(2)-$(3):
	$$(call timing_session,flat_timing,$(1),$(2),$(3),$(ESTIMATE_OUT)/$(1)/$(2)/$(3),$$(ESTIMATE_SETTINGS_$(1)))
endef
define estimate_clock_rules
.PHONY: estimate-clocks-$(1)-$(2)
estimate-clocks-$(1)-$(2):
	$$(call timing_session,clock_report,$(1),func,$(2),$(ESTIMATE_OUT)/$(1)/func/$(2),$$(ESTIMATE_SETTINGS_$(1)))
endef
$(foreach level,rxb_top rxb_port,$(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(eval $(call estimate_rules,$(level),$(mode),$(corner))))))
$(foreach level,rxb_top rxb_port,$(foreach corner,$(TIMING_CORNERS),$(eval $(call estimate_clock_rules,$(level),$(corner)))))
