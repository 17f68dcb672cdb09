# scan shift and four-state simulations of the netlists, outside CI

SIM_OUT := $(BUILD)/sim_checks
SIM_LIMIT_S ?= 7200

# the latest netlist of each level: routed by sign-off, placed, or for the
# top synthesized, whose own registers are not scan registers yet
PORT_FINAL_NETLIST := $(BUILD)/signoff/rxb_port/layout/final.v
TOP_FINAL_NETLIST := $(BUILD)/signoff/rxb_top/layout/final.v
PORT_SIM_NETLIST ?= $(firstword $(wildcard $(PORT_FINAL_NETLIST)) $(BUILD)/rxb_port/5_detail_place.v)
TOP_SIM_NETLIST ?= $(firstword $(wildcard $(TOP_FINAL_NETLIST) $(BUILD)/rxb_top/6_detail_place.v) $(BUILD)/synth/rxb_top/rxb_top.v)

# cell models of the platform. The kit has them for the regular threshold
# only, so the low and super-low threshold cells are renamed copies in the
# build folder, without the primitives that the regular ones define.
CELL_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_SOURCES := $(sort $(wildcard $(CELL_VERILOG)/asap7sc7p5t_*_RVT_*.v))
CELL_MODELS := $(CELL_SOURCES) $(foreach threshold,L SL,$(SIM_OUT)/cells/asap7_$(threshold).v) $(CELL_VERILOG)/empty.v
MEMORY_MODELS := macros/fakeram7_64x256.v macros/fakeregfile_128x64.v

$(SIM_OUT)/cells/asap7_%.v: $(CELL_SOURCES)
	test -n "$(CELL_SOURCES)" || { echo "no cell models under $(CELL_VERILOG)"; exit 1; }
	mkdir -p $(@D)
	sed -E -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $(CELL_SOURCES) > $@

.PHONY: sim-checks sim-scan-port sim-scan-top sim-xstate-port sim-xstate-top sim-xstate-rtl \
    sim-scan-cut sim-xstate-bad

sim-checks: sim-scan-port sim-xstate-port sim-xstate-rtl sim-scan-top sim-xstate-top sim-scan-cut sim-xstate-bad

# an input that is not there fails the check
files_present = for file in $(1); do test -f $$file || { echo "missing input: $$file"; exit 1; }; done

# scan shift through every chain: $(call scan_shift,NAME,TOP,LEVEL_PARAMETER,NETLISTS)
define scan_shift
	$(call files_present,$(4))
	rm -rf $(SIM_OUT)/$(1)
	mkdir -p $(SIM_OUT)/$(1)
	tclsh checks/scan_chains.tcl $(2) $(SIM_OUT)/$(1)/chains.f $(4) | tee $(SIM_OUT)/$(1)/chains.log
	printf '%s\n' $(CELL_MODELS) $(MEMORY_MODELS) $(4) tb/rxb_scan_tb.sv > $(SIM_OUT)/$(1)/files.f
	cat $(SIM_OUT)/$(1)/chains.f >> $(SIM_OUT)/$(1)/files.f
	timeout $(SIM_LIMIT_S) $(call simulate,$(SIM_OUT)/$(1)/files.f,rxb_scan_tb,TOP_LEVEL=$(3),$(SIM_OUT)/$(1)/sim.log)
	grep -q '^scan shift: PASS' $(SIM_OUT)/$(1)/sim.log
endef

# reset, idle and a look at every control output: $(call four_state,NAME,LEVEL_PARAMETER,FILES)
define four_state
	$(call files_present,$(3))
	rm -rf $(SIM_OUT)/$(1)
	mkdir -p $(SIM_OUT)/$(1)
	printf '%s\n' $(3) tb/rxb_xstate_tb.sv > $(SIM_OUT)/$(1)/files.f
	timeout $(SIM_LIMIT_S) $(call simulate,$(SIM_OUT)/$(1)/files.f,rxb_xstate_tb,TOP_LEVEL=$(2),$(SIM_OUT)/$(1)/sim.log)
	grep -q '^four-state: PASS' $(SIM_OUT)/$(1)/sim.log
endef

# a run's folder under $(SIM_OUT) may be renamed, so that a run on a bad
# input leaves the good run's logs alone
SCAN_PORT_RUN ?= scan_port
XSTATE_PORT_RUN ?= xstate_port
XSTATE_RTL_RUN ?= xstate_rtl
sim-scan-port: $(CELL_MODELS)
	$(call scan_shift,$(SCAN_PORT_RUN),rxb_port,0,$(PORT_SIM_NETLIST))

# the partitions' own module comes from the partition's netlist
sim-scan-top: $(CELL_MODELS)
	$(call scan_shift,scan_top,rxb_top,1,$(TOP_SIM_NETLIST) $(PORT_SIM_NETLIST))

sim-xstate-port: $(CELL_MODELS)
	$(call four_state,$(XSTATE_PORT_RUN),0,$(CELL_MODELS) $(PORT_SIM_NETLIST))

sim-xstate-top: $(CELL_MODELS)
	$(call four_state,xstate_top,1,$(CELL_MODELS) $(MEMORY_MODELS) $(TOP_SIM_NETLIST) $(PORT_SIM_NETLIST))

RTL_SIM_FILES ?= macros/asap7_cells.v $(MEMORY_MODELS) $(sort $(wildcard rtl/*.sv))
sim-xstate-rtl:
	$(call four_state,$(XSTATE_RTL_RUN)_port,0,$(RTL_SIM_FILES))
	$(call four_state,$(XSTATE_RTL_RUN)_top,1,$(RTL_SIM_FILES))

# each check must fail on a bad input of its own, for the fault planted there
sim-scan-cut: $(CELL_MODELS)
	$(call files_present,$(PORT_SIM_NETLIST))
	mkdir -p $(SIM_OUT)/cut_input
	sed -E -f tests/cases/scan_cut.sed $(PORT_SIM_NETLIST) > $(SIM_OUT)/cut_input/rxb_port.v
	! cmp -s $(PORT_SIM_NETLIST) $(SIM_OUT)/cut_input/rxb_port.v
	if $(MAKE) --no-print-directory sim-scan-port SCAN_PORT_RUN=scan_cut \
	    PORT_SIM_NETLIST=$(SIM_OUT)/cut_input/rxb_port.v; then \
	    echo "the scan shift check passed a cut chain"; exit 1; fi
	grep -E 'chain 0: no 1 reached scan_out' $(SIM_OUT)/scan_cut/sim.log
	echo "the scan shift check failed on the cut chain, as it must"

# one control register of the RTL loses its reset, and the partition's
# netlist loses its clk_x reset at the input buffer
sim-xstate-bad: $(CELL_MODELS)
	mkdir -p $(SIM_OUT)/bad_input
	sed -E -f tests/cases/entry_valid_no_reset.sed rtl/rxb_entry_table.sv > $(SIM_OUT)/bad_input/rxb_entry_table.sv
	! cmp -s rtl/rxb_entry_table.sv $(SIM_OUT)/bad_input/rxb_entry_table.sv
	if $(MAKE) --no-print-directory sim-xstate-rtl XSTATE_RTL_RUN=xstate_bad_rtl \
	    RTL_SIM_FILES="$(filter-out rtl/rxb_entry_table.sv,$(RTL_SIM_FILES)) $(SIM_OUT)/bad_input/rxb_entry_table.sv"; then \
	    echo "the four-state check passed a register without its reset"; exit 1; fi
	grep -E 'rd_valid is unknown' $(SIM_OUT)/xstate_bad_rtl_port/sim.log

	$(call files_present,$(PORT_SIM_NETLIST))
	sed -E -f tests/cases/port_no_clk_x_reset.sed $(PORT_SIM_NETLIST) > $(SIM_OUT)/bad_input/rxb_port.v
	! cmp -s $(PORT_SIM_NETLIST) $(SIM_OUT)/bad_input/rxb_port.v
	if $(MAKE) --no-print-directory sim-xstate-port XSTATE_PORT_RUN=xstate_bad_netlist \
	    PORT_SIM_NETLIST=$(SIM_OUT)/bad_input/rxb_port.v; then \
	    echo "the four-state check passed a netlist without its clk_x reset"; exit 1; fi
	grep -E 'is unknown' $(SIM_OUT)/xstate_bad_netlist/sim.log
	echo "the four-state check failed on both inputs without a reset, as it must"
