TIMING_OUT := $(BUILD)/flat_timing
TIMING_CORNERS := SS FF
# the capture cycle of a scan test is timed flat at the top only
TIMING_MODES_rxb_top := func shift capture
TIMING_MODES_rxb_port := func shift

# routed levels as the sign-off command leaves them, one SPEF per corner
TIMING_TOP_NETLIST ?= $(BUILD)/signoff/rxb_top/layout/final.v
TIMING_PORT_NETLIST ?= $(BUILD)/signoff/rxb_port/layout/final.v
TIMING_TOP_PARASITICS ?= $(BUILD)/signoff/rxb_top/parasitics
TIMING_PORT_PARASITICS ?= $(BUILD)/signoff/rxb_port/parasitics

# one session of a check: $(call timing_session,SCRIPT,LEVEL,MODE,CORNER,OUT_DIR,SETTINGS)
timing_session = mkdir -p $(5) && status=0 && LEVEL=$(2) MODE=$(3) CORNER=$(4) OUT_DIR=$(5) $(6) \
    $(LAYOUT) checks/$(1).tcl > $(5)/$(1).log 2>&1 || status=$$?; \
    tail -n 1 $(5)/$(1).txt 2>/dev/null || tail -n 5 $(5)/$(1).log; exit $$status

# a run on any estimated input must say so: TIMING_PARASITICS=estimated
TIMING_PARASITICS ?= extracted
timing_signoff_inputs = TOP_NETLIST=$(TIMING_TOP_NETLIST) PORT_NETLIST=$(TIMING_PORT_NETLIST) \
    TOP_SPEF=$(TIMING_TOP_PARASITICS)/$(1).spef PORT_SPEF=$(TIMING_PORT_PARASITICS)/$(1).spef PARASITICS=$(TIMING_PARASITICS)

# every run goes on after a failure, and the target fails at the end if any did
# $(call timing_runs,TARGETS)
timing_runs = failed=""; for run in $(1); do \
    echo "== $$run"; $(MAKE) --no-print-directory $$run || failed="$$failed $$run"; done; \
    if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

.PHONY: flat-timing flat-timing-estimate timing-cases

# sign-off data
TIMING_SIGNOFF_RUNS := $(foreach level,rxb_top rxb_port,$(foreach mode,$(TIMING_MODES_$(level)),$(foreach corner,$(TIMING_CORNERS),timing-$(level)-$(mode)-$(corner)))) \
    $(foreach level,rxb_top rxb_port,$(foreach corner,$(TIMING_CORNERS),clocks-$(level)-$(corner)))

flat-timing:
	$(call timing_runs,$(TIMING_SIGNOFF_RUNS))

TIMING_RESULTS ?= $(TIMING_OUT)/signoff
define timing_signoff_rules
.PHONY: timing-$(1)-$(2)-$(3)
timing-$(1)-$(2)-$(3):
	$$(call timing_session,flat_timing,$(1),$(2),$(3),$(TIMING_RESULTS)/$(1)/$(2)/$(3),$$(call timing_signoff_inputs,$(3)))
endef
define clock_signoff_rules
.PHONY: clocks-$(1)-$(2)
clocks-$(1)-$(2):
	$$(call timing_session,clock_report,$(1),func,$(2),$(TIMING_RESULTS)/$(1)/func/$(2),$$(call timing_signoff_inputs,$(2)))
endef
$(foreach level,rxb_top rxb_port,$(foreach mode,$(TIMING_MODES_$(level)),$(foreach corner,$(TIMING_CORNERS),$(eval $(call timing_signoff_rules,$(level),$(mode),$(corner))))))
$(foreach level,rxb_top rxb_port,$(foreach corner,$(TIMING_CORNERS),$(eval $(call clock_signoff_rules,$(level),$(corner)))))

# routed levels extracted here, before the sign-off command has run on them
# ASAP7 has one set of wire values, so both corners read the same SPEF.
TIMING_ROUTED_INPUTS := $(TIMING_OUT)/routed
TIMING_ROUTED_PORT_DB ?= $(BUILD)/rxb_port/9_finish.odb
TIMING_ROUTED_TOP_DB ?= $(BUILD)/rxb_top/11_finish.odb

.PHONY: timing-routed-inputs flat-timing-routed
timing-routed-inputs:
	test -f $(TIMING_ROUTED_PORT_DB) && test -f $(TIMING_ROUTED_TOP_DB)
	mkdir -p $(TIMING_ROUTED_INPUTS)/rxb_port $(TIMING_ROUTED_INPUTS)/rxb_top
	EXTRACT=1 PLACED_DB=$(TIMING_ROUTED_PORT_DB) NETLIST=$(TIMING_ROUTED_INPUTS)/rxb_port/final.v SPEF=$(TIMING_ROUTED_INPUTS)/rxb_port/SS.spef \
	    $(LAYOUT) checks/level_inputs.tcl > $(TIMING_ROUTED_INPUTS)/rxb_port/extract.log 2>&1
	EXTRACT=1 PLACED_DB=$(TIMING_ROUTED_TOP_DB) NETLIST=$(TIMING_ROUTED_INPUTS)/rxb_top/final.v SPEF=$(TIMING_ROUTED_INPUTS)/rxb_top/SS.spef \
	EXTRA_LIBS="$(TIMING_SRAM_LIBS) $(BUILD)/rxb_port/rxb_port_slow.lib" \
	    $(LAYOUT) checks/level_inputs.tcl > $(TIMING_ROUTED_INPUTS)/rxb_top/extract.log 2>&1
	cp $(TIMING_ROUTED_INPUTS)/rxb_port/SS.spef $(TIMING_ROUTED_INPUTS)/rxb_port/FF.spef
	cp $(TIMING_ROUTED_INPUTS)/rxb_top/SS.spef $(TIMING_ROUTED_INPUTS)/rxb_top/FF.spef

flat-timing-routed: timing-routed-inputs
	$(MAKE) --no-print-directory flat-timing TIMING_RESULTS=$(TIMING_ROUTED_INPUTS)/results \
	    TIMING_TOP_NETLIST=$(TIMING_ROUTED_INPUTS)/rxb_top/final.v TIMING_PORT_NETLIST=$(TIMING_ROUTED_INPUTS)/rxb_port/final.v \
	    TIMING_TOP_PARASITICS=$(TIMING_ROUTED_INPUTS)/rxb_top TIMING_PORT_PARASITICS=$(TIMING_ROUTED_INPUTS)/rxb_port

# estimates from the placed levels
# The partition gets a trial clock tree and propagated clocks. A placed top
# has no tree, so the flat runs take ideal clocks unless the top's database
# is named from after its clock tree stage, with
# TIMING_ESTIMATE_TOP_CLOCKS=propagated.
TIMING_ESTIMATE_OUT := $(TIMING_OUT)/estimate
TIMING_ESTIMATE_INPUTS := $(TIMING_ESTIMATE_OUT)/inputs
TIMING_ESTIMATE_PORT_DB ?= $(BUILD)/rxb_port/5_detail_place.odb
TIMING_ESTIMATE_TOP_DB ?= $(BUILD)/rxb_top/6_detail_place.odb
TIMING_SRAM_LIBS := $(foreach name,fakeram7_64x256 fakeregfile_128x64,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(name).lib)

timing_estimate_inputs = TOP_NETLIST=$(TIMING_ESTIMATE_INPUTS)/rxb_top.v PORT_NETLIST=$(TIMING_ESTIMATE_INPUTS)/rxb_port.v \
    TOP_SPEF=$(TIMING_ESTIMATE_INPUTS)/rxb_top.spef PORT_SPEF=$(TIMING_ESTIMATE_INPUTS)/rxb_port.spef PARASITICS=estimated
TIMING_ESTIMATE_TOP_CLOCKS ?= ideal
TIMING_ESTIMATE_SETTINGS_rxb_top := $(timing_estimate_inputs) CLOCKS=$(TIMING_ESTIMATE_TOP_CLOCKS)
TIMING_ESTIMATE_SETTINGS_rxb_port := $(timing_estimate_inputs) CLOCKS=propagated

TIMING_ESTIMATE_RUNS := $(foreach level,rxb_top rxb_port,$(foreach mode,$(TIMING_MODES_$(level)),$(foreach corner,$(TIMING_CORNERS),estimate-timing-$(level)-$(mode)-$(corner)))) \
    $(foreach level,rxb_top rxb_port,$(foreach corner,$(TIMING_CORNERS),estimate-clocks-$(level)-$(corner)))

flat-timing-estimate: timing-estimate-inputs
	$(call timing_runs,$(TIMING_ESTIMATE_RUNS))

# the placed databases belong to the levels' own flows, so they are read
# where they are and never rebuilt from here
.PHONY: timing-estimate-inputs
timing-estimate-inputs:
	test -f $(TIMING_ESTIMATE_PORT_DB) && test -f $(TIMING_ESTIMATE_TOP_DB)
	mkdir -p $(TIMING_ESTIMATE_INPUTS)
	PLACED_DB=$(TIMING_ESTIMATE_PORT_DB) NETLIST=$(TIMING_ESTIMATE_INPUTS)/rxb_port.v SPEF=$(TIMING_ESTIMATE_INPUTS)/rxb_port.spef \
	TRIAL_TREE_SDC=constraints/rxb_port.func.sdc \
	    $(LAYOUT) checks/level_inputs.tcl > $(TIMING_ESTIMATE_INPUTS)/rxb_port.log 2>&1
	PLACED_DB=$(TIMING_ESTIMATE_TOP_DB) NETLIST=$(TIMING_ESTIMATE_INPUTS)/rxb_top.v SPEF=$(TIMING_ESTIMATE_INPUTS)/rxb_top.spef \
	EXTRA_LIBS="$(TIMING_SRAM_LIBS) $(BUILD)/rxb_port/rxb_port_slow.lib" \
	    $(LAYOUT) checks/level_inputs.tcl > $(TIMING_ESTIMATE_INPUTS)/rxb_top.log 2>&1

define timing_estimate_rules
.PHONY: estimate-timing-$(1)-$(2)-$(3)
estimate-timing-$(1)-$(2)-$(3):
	$$(call timing_session,flat_timing,$(1),$(2),$(3),$(TIMING_ESTIMATE_OUT)/$(1)/$(2)/$(3),$$(TIMING_ESTIMATE_SETTINGS_$(1)))
endef
define timing_estimate_clock_rules
.PHONY: estimate-clocks-$(1)-$(2)
estimate-clocks-$(1)-$(2):
	$$(call timing_session,clock_report,$(1),func,$(2),$(TIMING_ESTIMATE_OUT)/$(1)/func/$(2),$$(TIMING_ESTIMATE_SETTINGS_$(1)))
endef
$(foreach level,rxb_top rxb_port,$(foreach mode,$(TIMING_MODES_$(level)),$(foreach corner,$(TIMING_CORNERS),$(eval $(call timing_estimate_rules,$(level),$(mode),$(corner))))))
$(foreach level,rxb_top rxb_port,$(foreach corner,$(TIMING_CORNERS),$(eval $(call timing_estimate_clock_rules,$(level),$(corner)))))

# failing inputs
# Each check is run on an input that it must refuse, and the target fails if
# the input gets through or is refused on another item.
TIMING_CASES_OUT := $(TIMING_OUT)/cases
TIMING_CASE_DELAY_CELL ?= HB4xp67_ASAP7_75t_R
TIMING_CASE_DELAY_COUNT ?= 4
# the late clock case may be run on a routed partition instead
TIMING_CASE_PORT_NETLIST ?= $(TIMING_ESTIMATE_INPUTS)/rxb_port.v
TIMING_CASE_PORT_SETTINGS ?= $(TIMING_ESTIMATE_SETTINGS_rxb_port)

# $(call timing_expect_miss,SESSION,SUMMARY,ITEM)
timing_expect_miss = if ( $(1) ); then echo "the check passed a bad input: $(2)"; exit 1; fi; \
    grep -E '^$(3) .*FAIL' $(2) || { echo "the check failed, but not on $(3): $(2)"; exit 1; }

TIMING_CASES := crossing-false-path late-clk-s wrong-spef missing-netlist tight-setup gate-set-apart capture-inputs-at-edge
timing-cases: timing-estimate-inputs
	$(call timing_runs,$(foreach case,$(TIMING_CASES),timing-case-$(case)))

.PHONY: $(foreach case,$(TIMING_CASES),timing-case-$(case))
timing-case-crossing-false-path:
	$(call timing_expect_miss,$(call timing_session,clock_report,rxb_top,func,SS,$(TIMING_CASES_OUT)/crossing_false_path,$(TIMING_ESTIMATE_SETTINGS_rxb_top) SDC_EXTRA=tests/cases/crossing_false_path.sdc), \
	    $(TIMING_CASES_OUT)/crossing_false_path/clock_report.txt,untimed_crossing_pairs)

timing-case-late-clk-s:
	mkdir -p $(TIMING_CASES_OUT)/late_clk_s
	tclsh tests/cases/delay_clock.tcl $(TIMING_CASE_PORT_NETLIST) $(TIMING_CASES_OUT)/late_clk_s/rxb_port.v rxb_port clk_s $(TIMING_CASE_DELAY_COUNT) $(TIMING_CASE_DELAY_CELL)
	$(call timing_expect_miss,$(call timing_session,clock_report,rxb_port,func,SS,$(TIMING_CASES_OUT)/late_clk_s,$(TIMING_CASE_PORT_SETTINGS) PORT_NETLIST=$(TIMING_CASES_OUT)/late_clk_s/rxb_port.v), \
	    $(TIMING_CASES_OUT)/late_clk_s/clock_report.txt,crossing_registers_over_100ps)

# parasitics of the level's other copy, and an extraction cut short after
# its first thousand nets
timing-case-wrong-spef:
	$(call timing_expect_miss,$(call timing_session,flat_timing,rxb_top,func,SS,$(TIMING_CASES_OUT)/wrong_spef,$(TIMING_ESTIMATE_SETTINGS_rxb_top) PORT_SPEF=$(TIMING_ESTIMATE_INPUTS)/rxb_top.spef), \
	    $(TIMING_CASES_OUT)/wrong_spef/flat_timing.txt,run_completed)
	mkdir -p $(TIMING_CASES_OUT)/cut_spef
	tclsh tests/cases/cut_spef.tcl $(TIMING_ESTIMATE_INPUTS)/rxb_port.spef $(TIMING_CASES_OUT)/cut_spef/rxb_port.spef 1000
	$(call timing_expect_miss,$(call timing_session,flat_timing,rxb_top,func,SS,$(TIMING_CASES_OUT)/cut_spef,$(TIMING_ESTIMATE_SETTINGS_rxb_top) PORT_SPEF=$(TIMING_CASES_OUT)/cut_spef/rxb_port.spef), \
	    $(TIMING_CASES_OUT)/cut_spef/flat_timing.txt,unannotated_drivers)

# one gate of a set made slower, on the sign-off's outputs
timing-case-gate-set-apart:
	$(call timing_expect_miss,$(call timing_session,clock_report,rxb_top,func,SS,$(TIMING_CASES_OUT)/gate_set_apart,$(call timing_signoff_inputs,SS) SDC_EXTRA=tests/cases/gate_set_apart.sdc), \
	    $(TIMING_CASES_OUT)/gate_set_apart/clock_report.txt,gate_set_alignment_ps)

# the capture cycle with the slices' inputs changing at the edge, on the
# sign-off's outputs
timing-case-capture-inputs-at-edge:
	$(call timing_expect_miss,$(call timing_session,flat_timing,rxb_top,capture,FF,$(TIMING_CASES_OUT)/capture_inputs_at_edge,$(call timing_signoff_inputs,FF) SDC_EXTRA=tests/cases/capture_inputs_at_edge.sdc), \
	    $(TIMING_CASES_OUT)/capture_inputs_at_edge/flat_timing.txt,hold_wns_ps)

timing-case-missing-netlist:
	$(call timing_expect_miss,$(call timing_session,flat_timing,rxb_top,func,SS,$(TIMING_CASES_OUT)/missing_netlist,$(TIMING_ESTIMATE_SETTINGS_rxb_top) TOP_NETLIST=$(TIMING_CASES_OUT)/missing_netlist/rxb_top.v), \
	    $(TIMING_CASES_OUT)/missing_netlist/flat_timing.txt,run_completed)

timing-case-tight-setup:
	$(call timing_expect_miss,$(call timing_session,flat_timing,rxb_top,func,SS,$(TIMING_CASES_OUT)/tight_setup,$(TIMING_ESTIMATE_SETTINGS_rxb_top) SDC_EXTRA=tests/cases/tight_clk_x.sdc), \
	    $(TIMING_CASES_OUT)/tight_setup/flat_timing.txt,setup_wns_ps)
