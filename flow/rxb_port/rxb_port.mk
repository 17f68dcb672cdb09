PORT_CONFIG := flow/rxb_port/config.tcl
PORT_BUILD := $(BUILD)/rxb_port
PORT_SYNTH := $(BUILD)/synth/rxb_port

PORT_RTL ?= $(strip $(shell tclsh <<< 'source $(PORT_CONFIG); puts $$rtl_files'))
PORT_SDC := constraints/rxb_port.func.sdc constraints/rxb_port.shift.sdc
PORT_COMMON := $(wildcard flow/common/*.tcl) $(PORT_CONFIG) tools/tools.mk
PORT_STAGES := 1_floorplan 2_grid 3_scan 4_global_place 5_detail_place 6_cts 7_route 8_eco 8_eco_shift 9_finish

# a scratch RTL list may stand in: make port-synth PORT_RTL="..."
PORT_SYNTH_ENV := $(if $(filter command line,$(origin PORT_RTL)),RTL_FILES="$(PORT_RTL)")

.PHONY: port-cts port-route port-eco port-finish port-synth port-floorplan port-gpl port-place port-views port-eqcheck port-early check-floorplan

port-synth: $(PORT_SYNTH)/rxb_port.v
$(PORT_SYNTH)/rxb_port.v: $(call content,port_synth,$(PORT_RTL) $(PORT_SDC) $(PORT_CONFIG) tools/synth.tcl flow/common/platform.tcl)
	rm -rf $(PORT_SYNTH)
	mkdir -p $(PORT_SYNTH)
	$(PORT_SYNTH_ENV) $(call synthesize,$(PORT_CONFIG),$(PORT_SYNTH))

port-floorplan: $(PORT_BUILD)/2_grid.odb
port-gpl: $(PORT_BUILD)/4_global_place.odb
port-place: $(PORT_BUILD)/5_detail_place.odb
port-cts: $(PORT_BUILD)/6_cts.odb
port-route: $(PORT_BUILD)/7_route.odb
port-eco: $(PORT_BUILD)/8_eco.odb
port-finish: $(PORT_BUILD)/9_finish.odb

$(PORT_BUILD)/1_floorplan.odb: $(PORT_SYNTH)/rxb_port.v
$(PORT_BUILD)/2_grid.odb: $(PORT_BUILD)/1_floorplan.odb
$(PORT_BUILD)/3_scan.odb: $(PORT_BUILD)/2_grid.odb
$(PORT_BUILD)/4_global_place.odb: $(PORT_BUILD)/3_scan.odb
$(PORT_BUILD)/5_detail_place.odb: $(PORT_BUILD)/4_global_place.odb
$(PORT_BUILD)/6_cts.odb: $(PORT_BUILD)/5_detail_place.odb
$(PORT_BUILD)/7_route.odb: $(PORT_BUILD)/6_cts.odb
$(PORT_BUILD)/8_eco.odb: $(PORT_BUILD)/7_route.odb
$(PORT_BUILD)/8_eco_shift.odb: $(PORT_BUILD)/8_eco.odb
$(PORT_BUILD)/9_finish.odb: $(PORT_BUILD)/8_eco_shift.odb
$(PORT_BUILD)/8_eco_shift.odb: $(call content,port_shift_deselected,constraints/rxb_port.shift.deselected.sdc)

$(foreach stage,$(PORT_STAGES),$(eval $(PORT_BUILD)/$(stage).odb: $(call content,port_$(stage),flow/rxb_port/$(stage).tcl $(PORT_COMMON) $(PORT_SDC))))

$(PORT_BUILD)/%.odb:
	mkdir -p $(PORT_BUILD)
	NETLIST=$(PORT_SYNTH)/rxb_port.v $(call layout,$(PORT_CONFIG),$(PORT_BUILD),flow/rxb_port/$*.tcl,$(PORT_BUILD)/$*.log)

# timing views of the routed partition for the top, one session per corner,
# from the functional constraints without their driving cells
PORT_VIEWS := $(foreach corner,slow typical fast,$(PORT_BUILD)/rxb_port_$(corner).lib)
port-views: $(PORT_VIEWS) $(PORT_BUILD)/rxb_port.gds
$(PORT_BUILD)/views.sdc: constraints/rxb_port.func.sdc
	mkdir -p $(PORT_BUILD)
	grep -v '^set_driving_cell' $< > $@
$(PORT_BUILD)/rxb_port_%.lib: $(PORT_BUILD)/9_finish.odb $(PORT_BUILD)/views.sdc $(call content,port_views,flow/rxb_port/views.tcl $(PORT_COMMON))
	CORNER=$* VIEW_SDC=$(PORT_BUILD)/views.sdc $(call layout,$(PORT_CONFIG),$(PORT_BUILD),flow/rxb_port/views.tcl,$(PORT_BUILD)/views_$*.log)

# the partition's GDS, with the cells' drawn layouts
$(PORT_BUILD)/rxb_port.gds: $(PORT_BUILD)/9_finish.odb flow/common/gds.py
	$(call stream,$@,rxb_port,$(PORT_BUILD)/9_finish.def,,) | tee $(PORT_BUILD)/gds.log

# the newest netlist of the layout against the RTL, in functional mode
PORT_NETLISTS = $(wildcard $(PORT_BUILD)/4_global_place.v $(PORT_BUILD)/5_detail_place.v)
PORT_NETLIST = $(if $(PORT_NETLISTS),$(shell ls -t $(PORT_NETLISTS) | head -1))
port-eqcheck:
	test -n "$(PORT_NETLIST)" || { echo "no layout netlist: run make port-gpl first"; exit 1; }
	TOP=rxb_port RTL="$(PORT_RTL)" NETLIST=$(PORT_NETLIST) HINTS=$(PORT_SYNTH)/hints \
	CLOCKS="clk_x clk_s clk_f" RESETS="rst_x_req=1 rst_s_n=0 rst_f_n=0" \
	CONSTANTS="scan_en=0 test_mode=0" REMOVED=scan_out \
	    $(call equivalence,$(PORT_BUILD)/eqcheck)

port-early: $(PORT_BUILD)/5_detail_place.odb
	signoff run signoff/rxb_port.toml --early $(PORT_BUILD)/5_detail_place.def

check-floorplan: $(PORT_BUILD)/5_detail_place.odb
	FLOORPLAN_DEF=$(PORT_BUILD)/3_scan.def PLACED_DEF=$(PORT_BUILD)/5_detail_place.def \
	    $(call layout,$(PORT_CONFIG),$(PORT_BUILD),flow/check_floorplan.tcl,$(PORT_BUILD)/check_floorplan.log)
