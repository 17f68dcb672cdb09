include tools/rxb_top.mk

TOP_CONFIG := flow/rxb_top/config.tcl
TOP_BUILD := $(BUILD)/rxb_top
TOP_SYNTH := $(BUILD)/synth/rxb_top

TOP_RTL ?= $(wildcard rtl/*.sv)
TOP_SDC := constraints/rxb_top.func.sdc constraints/rxb_top.shift.sdc
TOP_COMMON := $(wildcard flow/common/*.tcl) $(TOP_CONFIG) flow/rxb_top/plan.tcl flow/rxb_top/checks.tcl tools/tools.mk
TOP_STAGES := 1_floorplan 2_macros 3_pins 4_power 5_global_place 6_detail_place 7_cts 8_setup 9_hold 10_route 10_eco_fast 10_eco_slow 10_eco_shift 11_finish

# the routed partition's abstract and timing views
TOP_PORT_LEF ?= $(BUILD)/rxb_port/rxb_port.lef
TOP_PORT_LIB ?= $(BUILD)/rxb_port/rxb_port_slow.lib
TOP_HEADER_LEF := $(TOP_BUILD)/macros/fakeregfile_128x64.lef
TOP_ENV := NETLIST=$(TOP_SYNTH)/rxb_top.v PORT_LEF=$(TOP_PORT_LEF) PORT_LIB=$(TOP_PORT_LIB) PORT_VIEWS=$(PORT_BUILD) HEADER_LEF=$(TOP_HEADER_LEF)

SIGNOFF_EARLY ?= signoff run signoff/rxb_top.toml --early

.PHONY: top-synth top-floorplan top-place top-early top-picture top-cts top-route top-finish top-gds

top-synth: $(TOP_SYNTH)/rxb_top.v
$(TOP_SYNTH)/rxb_top.v: $(call content,top_synth,$(TOP_RTL) $(TOP_SDC) $(TOP_CONFIG) tools/synth.tcl flow/common/platform.tcl)
	rm -rf $(TOP_SYNTH)
	mkdir -p $(TOP_SYNTH)
	$(call synthesize,$(TOP_CONFIG),$(TOP_SYNTH))

top-floorplan: $(TOP_BUILD)/4_power.odb
top-place: $(TOP_BUILD)/6_detail_place.odb top-picture
top-cts: $(TOP_BUILD)/7_cts.odb
top-route: $(TOP_BUILD)/10_route.odb
top-finish: $(TOP_BUILD)/11_finish.odb
top-gds: $(TOP_BUILD)/rxb_top.gds doc/images/rxb_top_routed.png doc/images/rxb_top_clock.png

# the top's GDS holds the partitions' drawn layouts; the fakeram views have
# no drawn layout, so their cells stay empty
$(TOP_BUILD)/rxb_top.gds: $(TOP_BUILD)/11_finish.odb $(PORT_BUILD)/rxb_port.gds flow/common/gds.py
	$(call stream,$@,rxb_top,$(TOP_BUILD)/11_finish.def,$(TOP_LEFS),$(PORT_BUILD)/rxb_port.gds) | tee $(TOP_BUILD)/gds.log

$(TOP_BUILD)/1_floorplan.odb: $(TOP_SYNTH)/rxb_top.v $(PORT_VIEWS) $(TOP_HEADER_LEF)

# the header bank's abstract, with its rails pulled back from the pins
$(TOP_HEADER_LEF): flow/rxb_top/header_view.py
	mkdir -p $(dir $@)
	$(PYTHON) $< $(ASAP7)/lef/fakeregfile_128x64.lef $@
$(TOP_BUILD)/2_macros.odb: $(TOP_BUILD)/1_floorplan.odb
$(TOP_BUILD)/3_pins.odb: $(TOP_BUILD)/2_macros.odb
$(TOP_BUILD)/4_power.odb: $(TOP_BUILD)/3_pins.odb
$(TOP_BUILD)/5_global_place.odb: $(TOP_BUILD)/4_power.odb
$(TOP_BUILD)/6_detail_place.odb: $(TOP_BUILD)/5_global_place.odb
$(TOP_BUILD)/7_cts.odb: $(TOP_BUILD)/6_detail_place.odb
$(TOP_BUILD)/8_setup.odb: $(TOP_BUILD)/7_cts.odb
$(TOP_BUILD)/9_hold.odb: $(TOP_BUILD)/8_setup.odb
$(TOP_BUILD)/10_route.odb: $(TOP_BUILD)/9_hold.odb
$(TOP_BUILD)/10_eco_fast.odb: $(TOP_BUILD)/10_route.odb
$(TOP_BUILD)/10_eco_slow.odb: $(TOP_BUILD)/10_eco_fast.odb
$(TOP_BUILD)/10_eco_shift.odb: $(TOP_BUILD)/10_eco_slow.odb
$(TOP_BUILD)/11_finish.odb: $(TOP_BUILD)/10_eco_shift.odb

$(foreach stage,$(TOP_STAGES),$(eval $(TOP_BUILD)/$(stage).odb: $(call content,top_$(stage),flow/rxb_top/$(stage).tcl flow/rxb_top/eco.tcl $(TOP_COMMON) $(TOP_SDC))))
$(TOP_BUILD)/7_cts.odb: $(call content,top_clock_trunk,flow/rxb_top/clock_trunk.tcl)
$(TOP_BUILD)/10_eco_shift.odb: $(call content,top_shift_deselected,constraints/rxb_top.shift.deselected.sdc)
$(TOP_BUILD)/10_eco_fast.odb: $(call content,top_eco_inputs,flow/rxb_top/eco_inputs.sdc)

$(TOP_BUILD)/%.odb:
	mkdir -p $(TOP_BUILD)
	$(TOP_ENV) $(call layout,$(TOP_CONFIG),$(TOP_BUILD),flow/rxb_top/$*.tcl,$(TOP_BUILD)/$*.log)

# pictures of the placed levels, for the documents
TOP_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef $(TOP_HEADER_LEF) $(TOP_PORT_LEF)
top-picture: doc/images/rxb_top_placed.png $(if $(wildcard $(BUILD)/rxb_port/5_detail_place.def),doc/images/rxb_port_placed.png) \
    $(if $(wildcard $(BUILD)/rxb_port/9_finish.def),doc/images/rxb_port_routed.png)
doc/images/rxb_top_placed.png: $(TOP_BUILD)/6_detail_place.odb $(call content,top_picture,flow/rxb_top/picture.tcl)
	mkdir -p doc/images
	LEVEL_LEFS="$(TOP_LEFS)" PLACED_DEF=$(TOP_BUILD)/rxb_top_placed.def PICTURE=$@ PICTURE_WIDTH=1600 \
	    $(call picture,flow/rxb_top/picture.tcl,$(TOP_BUILD)/picture.log)
doc/images/rxb_port_placed.png: $(BUILD)/rxb_port/5_detail_place.def $(call content,top_picture,flow/rxb_top/picture.tcl)
	mkdir -p doc/images
	LEVEL_LEFS="" PLACED_DEF=$< PICTURE=$@ PICTURE_WIDTH=480 \
	    $(call picture,flow/rxb_top/picture.tcl,$(TOP_BUILD)/picture_port.log)

# the routed top with its M6 wires, on which the beats run to the crossbar
doc/images/rxb_top_routed.png: $(TOP_BUILD)/11_finish.odb $(call content,top_picture,flow/rxb_top/picture.tcl)
	mkdir -p doc/images
	LEVEL_LEFS="$(TOP_LEFS)" PLACED_DEF=$(TOP_BUILD)/11_finish.def PICTURE=$@ PICTURE_WIDTH=1600 PICTURE_LAYERS=M6 \
	    $(call picture,flow/rxb_top/picture.tcl,$(TOP_BUILD)/picture_routed.log)

# the routed partition with its wires on M2 to M6
doc/images/rxb_port_routed.png: $(BUILD)/rxb_port/9_finish.def $(call content,top_picture,flow/rxb_top/picture.tcl)
	mkdir -p doc/images
	LEVEL_LEFS="" PLACED_DEF=$< PICTURE=$@ PICTURE_WIDTH=800 PICTURE_LAYERS="M2 M3 M4 M5 M6" \
	    $(call picture,flow/rxb_top/picture.tcl,$(TOP_BUILD)/picture_port_routed.log)

# the routed top's clock nets on every layer
doc/images/rxb_top_clock.png: $(TOP_BUILD)/11_finish.odb $(call content,top_picture,flow/rxb_top/picture.tcl)
	mkdir -p doc/images
	LEVEL_LEFS="$(TOP_LEFS)" PLACED_DEF=$(TOP_BUILD)/11_finish.def PICTURE=$@ PICTURE_WIDTH=1600 PICTURE_NETS=clock \
	    PICTURE_LAYERS="M2 M3 M4 M5 M6 M7 V2 V3 V4 V5 V6" $(call picture,flow/rxb_top/picture.tcl,$(TOP_BUILD)/picture_clock.log)

# constraints and taps of the placed top, without routing
top-early: $(TOP_BUILD)/6_detail_place.odb
	$(SIGNOFF_EARLY) $(TOP_BUILD)/rxb_top_placed.def
