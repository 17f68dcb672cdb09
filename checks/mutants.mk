# survivors of the mutant check that no pin of rxb_top can see, each proved
# equal to the RTL at the pins of its unit, and a control with a real fault
# at the same place that must differ

MUTANT_OUT := $(BUILD)/mutants
MUTANT_BUDGET_S ?= 900
MUTANT_PERIOD_NS := 1.176

# units
UNIT_rxb_bank_RTL := tests/mutants/fakeram7_64x256_box.v rtl/rxb_clock_gate.sv rtl/rxb_sram_64x256.sv \
    rtl/rxb_rf_128x64.sv rtl/rxb_bank.sv macros/fakeregfile_128x64.v
UNIT_rxb_bank_CLOCKS := clk clk_port
UNIT_rxb_bank_BLACKBOXES := fakeram7_64x256
# the header bank's model is built from registers
UNIT_rxb_bank_MEMORY_BITS := 8192

UNIT_rxb_packer_valid_fields_RTL := rtl/rxb_packer.sv tests/mutants/rxb_packer_valid_fields.sv
UNIT_rxb_packer_valid_fields_CLOCKS := clk_x

UNIT_rxb_pick_valid_fields_RTL := rtl/rxb_pick.sv tests/mutants/rxb_pick_valid_fields.sv
UNIT_rxb_pick_valid_fields_CLOCKS := clk

# mutants, each named by its diff; a scratch folder of diffs may stand in
MUTANT_DIFFS ?= tests/mutants
UNIT_top_10 := rxb_bank
UNIT_top_93 := rxb_packer_valid_fields
UNIT_port_0 := rxb_pick_valid_fields
MUTANT_CASES := top_10 top_93 port_0
MUTANTS := $(foreach case,$(MUTANT_CASES),$(case)_survivor $(case)_control)

MUTANT_SOURCES := $(wildcard rtl/*.sv macros/*.v tests/mutants/*) flow/common/platform.tcl \
    tools/synth.tcl tools/synth_unit.tcl tools/eqcheck_job.sh tools/eqcheck_differs.sh

mutant_unit = $(UNIT_$(patsubst %_survivor,%,$(patsubst %_control,%,$(1))))
unit_rtl = $(UNIT_$(call mutant_unit,$(1))_RTL)

.PHONY: mutant-proofs
mutant-proofs: $(foreach mutant,$(MUTANTS),$(MUTANT_OUT)/$(mutant)/result)
	cat $^ | tee $(MUTANT_OUT)/summary.txt

# the change is applied to a copy of rtl/, and the copy must hold every line
# that the diff adds, so a change that no longer matches fails
define mutant_copy
	rm -rf $(MUTANT_OUT)/$(1)
	mkdir -p $(MUTANT_OUT)/$(1)/synth
	cp -r rtl $(MUTANT_OUT)/$(1)/rtl
	patch -d $(MUTANT_OUT)/$(1) -p0 --fuzz=0 --no-backup-if-mismatch < $(MUTANT_DIFFS)/$(1).diff
	changed=$$(sed -n 's/^+++ \([^[:space:]]*\).*/\1/p' $(MUTANT_DIFFS)/$(1).diff); \
	if cmp -s $$changed $(MUTANT_OUT)/$(1)/$$changed; then echo "not applied: $$changed unchanged"; exit 1; fi; \
	grep '^+[^+]' $(MUTANT_DIFFS)/$(1).diff | cut -c2- | while IFS= read -r line; do \
	    grep -qxF -- "$$line" $(MUTANT_OUT)/$(1)/$$changed || { echo "not applied: $$line"; exit 1; }; \
	done
endef

# the unit synthesized from the copy
define mutant_synthesis
	printf 'create_clock -name %s -period $(MUTANT_PERIOD_NS) [get_ports %s]\n' \
	    $(foreach clock,$(UNIT_$(2)_CLOCKS),$(clock) $(clock)) > $(MUTANT_OUT)/$(1)/unit.sdc
	start=$$(date +%s); \
	PROOF_TOP=$(2) PROOF_SDC=$(MUTANT_OUT)/$(1)/unit.sdc PROOF_BLACKBOXES="$(UNIT_$(2)_BLACKBOXES)" \
	RTL_FILES="$(patsubst rtl/%,$(MUTANT_OUT)/$(1)/rtl/%,$(UNIT_$(2)_RTL))" \
	    $(call synthesize_unit,tests/mutants/unit.tcl,$(MUTANT_OUT)/$(1)/synth,$(UNIT_$(2)_MEMORY_BITS)) > /dev/null \
	    || { tail -5 $(MUTANT_OUT)/$(1)/synth/synth.log; exit 1; }; \
	echo "synthesis $$(( $$(date +%s) - start )) s" > $(MUTANT_OUT)/$(1)/synth.time
	test -f $(MUTANT_OUT)/$(1)/synth/$(2).v
endef

# equivalence of the copy's netlist with the sources given:
# $(call mutant_equivalence,MUTANT,UNIT,RUN,SOURCES,RECIPE)
define mutant_equivalence
	start=$$(date +%s); \
	TOP=$(2) RTL="$(4)" NETLIST=$(MUTANT_OUT)/$(1)/synth/$(2).v HINTS=$(MUTANT_OUT)/$(1)/synth/hints \
	CLOCKS="$(UNIT_$(2)_CLOCKS)" RESETS="x_rst=1" CONSTANTS="" REMOVED="" EQCHECK_BUDGET_S=$(MUTANT_BUDGET_S) \
	    $(call $(5),$(MUTANT_OUT)/$(1)/$(3)) 2>&1 | tee $(MUTANT_OUT)/$(1)/$(3).log | tail -1; \
	echo "$(3) $$(( $$(date +%s) - start )) s" > $(MUTANT_OUT)/$(1)/$(3).time
endef

# a survivor's netlist must equal both the committed RTL and the mutated
# copy; the second run shows that the netlist is the copy's
$(MUTANT_OUT)/%_survivor/result: $(MUTANT_DIFFS)/%_survivor.diff $(MUTANT_SOURCES)
	$(call mutant_copy,$*_survivor)
	$(call mutant_synthesis,$*_survivor,$(call mutant_unit,$*_survivor))
	$(call mutant_equivalence,$*_survivor,$(call mutant_unit,$*_survivor),against_rtl,$(call unit_rtl,$*_survivor),equivalence)
	$(call mutant_equivalence,$*_survivor,$(call mutant_unit,$*_survivor),against_copy,$(patsubst rtl/%,$(MUTANT_OUT)/$*_survivor/rtl/%,$(call unit_rtl,$*_survivor)),equivalence)
	echo "$*_survivor: equal to the RTL and to its copy ($$(cat $(@D)/synth.time), $$(cat $(@D)/against_rtl.time), $$(cat $(@D)/against_copy.time))" > $@

# a control's netlist must differ from the committed RTL with a
# counterexample; equal, undecided or a crash fails
$(MUTANT_OUT)/%_control/result: $(MUTANT_DIFFS)/%_control.diff $(MUTANT_SOURCES)
	$(call mutant_copy,$*_control)
	$(call mutant_synthesis,$*_control,$(call mutant_unit,$*_control))
	$(call mutant_equivalence,$*_control,$(call mutant_unit,$*_control),against_rtl,$(call unit_rtl,$*_control),equivalence_differs)
	echo "$*_control: differs from the RTL, as it must ($$(cat $(@D)/synth.time), $$(cat $(@D)/against_rtl.time)): $$(tail -1 $(@D)/against_rtl.log | sed 's/^[^:]*: [^:]*: //')" > $@
