# targets of the specification that sign-off does not measure, held on the
# final layouts and on both levels' sign-off reports

CHECKS_BUILD := $(BUILD)/layout_checks

# the layouts and reports to judge, the top placed until it is routed
PORT_DEF ?= $(PORT_BUILD)/9_finish.def
PORT_START_DEF ?= $(PORT_BUILD)/3_scan.def
TOP_DEF ?= $(TOP_BUILD)/rxb_top_placed.def
PORT_REPORT ?= $(BUILD)/signoff/rxb_port/report.json
TOP_REPORT ?= $(BUILD)/signoff/rxb_top/report.json

# targets
SLVT_LIMIT_PCT := 35
ASPECT_TARGET := 2.0
ASPECT_TOLERANCE_PCT := 0.5
START_UTILIZATION_PCT := 52
START_UTILIZATION_TOLERANCE_PCT := 1
PARTITION := rxb_port
PARTITION_COUNT := 8
CHANNEL_MAX_UM := 12
IR_TOTAL_PCT := 3

.PHONY: check-layout check-slvt check-slvt-port check-slvt-top check-outline check-channels check-ir
check-layout: check-slvt check-outline check-channels check-ir
check-slvt: check-slvt-port check-slvt-top

# $(call layout_check,CONFIG,SCRIPT,LOG,VARIABLES)
layout_check = mkdir -p $(CHECKS_BUILD) && $(4) $(call layout,$(1),$(CHECKS_BUILD),checks/$(2).tcl,$(CHECKS_BUILD)/$(3).log)

check-slvt-port:
	$(call layout_check,$(PORT_CONFIG),slvt,slvt_port,SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) LEVEL_DEF=$(PORT_DEF))

check-slvt-top:
	$(call layout_check,$(TOP_CONFIG),slvt,slvt_top,SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) LEVEL_DEF=$(TOP_DEF) PORT_DEF=$(PORT_DEF) PORT_LEF=$(TOP_PORT_LEF))

check-outline:
	$(call layout_check,$(PORT_CONFIG),outline,outline,LEVEL_DEF=$(PORT_DEF) START_DEF=$(PORT_START_DEF) \
	    ASPECT_TARGET=$(ASPECT_TARGET) ASPECT_TOLERANCE_PCT=$(ASPECT_TOLERANCE_PCT) \
	    START_UTILIZATION_PCT=$(START_UTILIZATION_PCT) START_UTILIZATION_TOLERANCE_PCT=$(START_UTILIZATION_TOLERANCE_PCT))

check-channels:
	$(call layout_check,$(TOP_CONFIG),channels,channels,LEVEL_DEF=$(TOP_DEF) PORT_LEF=$(TOP_PORT_LEF) \
	    PARTITION=$(PARTITION) PARTITION_COUNT=$(PARTITION_COUNT) CHANNEL_MAX_UM=$(CHANNEL_MAX_UM))

# each level's own share is the ir_drop_pct of its sign-off limits
check-ir:
	mkdir -p $(CHECKS_BUILD)
	PORT_REPORT=$(PORT_REPORT) TOP_REPORT=$(TOP_REPORT) IR_TOTAL_PCT=$(IR_TOTAL_PCT) \
	PORT_LIMITS=signoff/rxb_port.limits.toml TOP_LIMITS=signoff/rxb_top.limits.toml \
	    tclsh checks/ir_share.tcl 2>&1 | tee $(CHECKS_BUILD)/ir_share.log
