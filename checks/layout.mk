# targets of the specification that sign-off does not measure, held on the
# final layouts and on both levels' sign-off reports

LAYOUT_CHECKS_OUT := $(BUILD)/layout_checks

# the layouts and reports to judge, the top placed until it is routed
CHECK_PORT_DEF ?= $(PORT_BUILD)/9_finish.def
CHECK_PORT_START_DEF ?= $(PORT_BUILD)/3_scan.def
CHECK_TOP_DEF ?= $(TOP_BUILD)/rxb_top_placed.def
CHECK_PORT_REPORT ?= $(BUILD)/signoff/rxb_port/report.json
CHECK_TOP_REPORT ?= $(BUILD)/signoff/rxb_top/report.json

# targets
SLVT_LIMIT_PCT := 35
ASPECT_TARGET := 2.0
ASPECT_TOLERANCE_PCT := 0.5
START_UTILIZATION_PCT := 52
START_UTILIZATION_TOLERANCE_PCT := 1
CHECK_PARTITION := rxb_port
CHECK_PARTITION_COUNT := 8
CHANNEL_MAX_UM := 12
IR_TOTAL_PCT := 3

.PHONY: check-layout check-slvt check-slvt-port check-slvt-top check-outline check-channels check-ir
check-layout: check-slvt check-outline check-channels check-ir
check-slvt: check-slvt-port check-slvt-top

# $(call layout_check,CONFIG,SCRIPT,LOG,VARIABLES)
layout_check = mkdir -p $(LAYOUT_CHECKS_OUT) && $(4) $(call layout,$(1),$(LAYOUT_CHECKS_OUT),checks/$(2).tcl,$(LAYOUT_CHECKS_OUT)/$(3).log)

check-slvt-port:
	$(call layout_check,$(PORT_CONFIG),slvt,slvt_port,SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) LEVEL_DEF=$(CHECK_PORT_DEF))

check-slvt-top:
	$(call layout_check,$(TOP_CONFIG),slvt,slvt_top,SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) LEVEL_DEF=$(CHECK_TOP_DEF) PORT_DEF=$(CHECK_PORT_DEF) PORT_LEF=$(TOP_PORT_LEF))

check-outline:
	$(call layout_check,$(PORT_CONFIG),outline,outline,LEVEL_DEF=$(CHECK_PORT_DEF) START_DEF=$(CHECK_PORT_START_DEF) \
	    ASPECT_TARGET=$(ASPECT_TARGET) ASPECT_TOLERANCE_PCT=$(ASPECT_TOLERANCE_PCT) \
	    START_UTILIZATION_PCT=$(START_UTILIZATION_PCT) START_UTILIZATION_TOLERANCE_PCT=$(START_UTILIZATION_TOLERANCE_PCT))

check-channels:
	$(call layout_check,$(TOP_CONFIG),channels,channels,LEVEL_DEF=$(CHECK_TOP_DEF) PORT_LEF=$(TOP_PORT_LEF) \
	    PARTITION=$(CHECK_PARTITION) PARTITION_COUNT=$(CHECK_PARTITION_COUNT) CHANNEL_MAX_UM=$(CHANNEL_MAX_UM))

# each level's own share is the ir_drop_pct of its sign-off limits
check-ir:
	mkdir -p $(LAYOUT_CHECKS_OUT)
	PORT_REPORT=$(CHECK_PORT_REPORT) TOP_REPORT=$(CHECK_TOP_REPORT) IR_TOTAL_PCT=$(IR_TOTAL_PCT) \
	PORT_LIMITS=signoff/rxb_port.limits.toml TOP_LIMITS=signoff/rxb_top.limits.toml \
	    tclsh checks/ir_share.tcl 2>&1 | tee $(LAYOUT_CHECKS_OUT)/ir_share.log

