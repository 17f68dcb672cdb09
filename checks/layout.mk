# targets of the specification that sign-off does not measure, held on the
# final layouts and on both levels' sign-off reports

LAYOUT_CHECKS_OUT := $(BUILD)/layout_checks

# the layouts and reports to judge
CHECK_PORT_DEF ?= $(PORT_BUILD)/9_finish.def
CHECK_PORT_START_DEF ?= $(PORT_BUILD)/3_scan.def
CHECK_TOP_DEF ?= $(TOP_BUILD)/11_finish.def
CHECK_PORT_REPORT ?= $(BUILD)/signoff/rxb_port/report.json
CHECK_TOP_REPORT ?= $(BUILD)/signoff/rxb_top/report.json
HOLD_PORT_POWER ?= $(BUILD)/signoff/rxb_port/power/instances.tsv
HOLD_TOP_POWER ?= $(BUILD)/signoff/rxb_top/power/instances.tsv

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

.PHONY: check-layout check-slvt check-slvt-port check-slvt-top check-outline check-channels check-ir check-layout-cases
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

# hand-written bad inputs, each of which must fail on the named item
LAYOUT_CASES := tests/cases
LAYOUT_CASES_BUILD := $(LAYOUT_CHECKS_OUT)/cases
LAYOUT_CASE_MAKE = $(MAKE) --no-print-directory -s LAYOUT_CHECKS_OUT=$(LAYOUT_CASES_BUILD)

# $(call expect_layout_failure,CASE,ITEM,TARGET AND VARIABLES)
expect_layout_failure = mkdir -p $(LAYOUT_CASES_BUILD) && \
    if $(LAYOUT_CASE_MAKE) $(3) > $(LAYOUT_CASES_BUILD)/$(1).out 2>&1; then echo "case $(1) passed"; exit 1; fi && \
    { grep -E "^FAIL +$(2) " $(LAYOUT_CASES_BUILD)/$(1).out || { cat $(LAYOUT_CASES_BUILD)/$(1).out; echo "case $(1) did not fail on $(2)"; exit 1; }; }

check-layout-cases:
	$(call expect_layout_failure,slvt_heavy,slvt rxb_port,check-slvt-port CHECK_PORT_DEF=$(LAYOUT_CASES)/slvt_heavy.def)
	$(call expect_layout_failure,slvt_top,slvt rxb_top flat,check-slvt-top CHECK_TOP_DEF=$(LAYOUT_CASES)/slvt_top.def \
	    CHECK_PORT_DEF=$(LAYOUT_CASES)/slvt_heavy.def TOP_PORT_LEF=$(LAYOUT_CASES)/rxb_port_block.lef)
	$(call expect_layout_failure,outline,outline rxb_port,check-outline CHECK_PORT_DEF=$(LAYOUT_CASES)/outline_final.def \
	    CHECK_PORT_START_DEF=$(LAYOUT_CASES)/outline_start.def)
	grep -E "^FAIL +(outline kept|starting utilization) " $(LAYOUT_CASES_BUILD)/outline.out
	$(call expect_layout_failure,channel_wide,channel u_port2-u_port3,check-channels CHECK_TOP_DEF=$(LAYOUT_CASES)/channel_wide.def \
	    TOP_PORT_LEF=$(LAYOUT_CASES)/rxb_port_block.lef)
	$(call expect_layout_failure,ir_port_over,ir rxb_port,check-ir CHECK_PORT_REPORT=$(LAYOUT_CASES)/ir_port_over.json CHECK_TOP_REPORT=$(LAYOUT_CASES)/ir_top.json)
	$(call expect_layout_failure,ir_port_no_rails,ir rxb_port,check-ir CHECK_PORT_REPORT=$(LAYOUT_CASES)/ir_port_no_rails.json CHECK_TOP_REPORT=$(LAYOUT_CASES)/ir_top.json)
	$(call expect_layout_failure,ir_top_not_run,ir rxb_top,check-ir CHECK_PORT_REPORT=$(LAYOUT_CASES)/ir_port.json CHECK_TOP_REPORT=$(LAYOUT_CASES)/ir_top_not_run.json)
	$(LAYOUT_CASE_MAKE) check-ir CHECK_PORT_REPORT=$(LAYOUT_CASES)/ir_port.json CHECK_TOP_REPORT=$(LAYOUT_CASES)/ir_top.json
	$(call expect_layout_failure,hold_none,hold rxb_port,hold-buffers-port CHECK_PORT_DEF=$(LAYOUT_CASES)/slvt_heavy.def \
	    HOLD_PORT_POWER=$(LAYOUT_CASES)/missing.tsv)
	grep -E "^power not read" $(LAYOUT_CASES_BUILD)/hold_none.out
	$(call expect_layout_failure,hold_no_def,hold rxb_port,hold-buffers-port CHECK_PORT_DEF=$(LAYOUT_CASES)/missing.def \
	    HOLD_PORT_POWER=$(LAYOUT_CASES)/missing.tsv)
	$(call expect_layout_failure,hold_power_header,hold rxb_port,hold-buffers-port CHECK_PORT_DEF=$(LAYOUT_CASES)/slvt_heavy.def \
	    HOLD_PORT_POWER=$(LAYOUT_CASES)/hold_power_header.tsv)
	grep -E "^FAIL +hold rxb_port +bad header" $(LAYOUT_CASES_BUILD)/hold_power_header.out
	$(call expect_layout_failure,hold_power_cut,hold rxb_port,hold-buffers-port CHECK_PORT_DEF=$(LAYOUT_CASES)/slvt_heavy.def \
	    HOLD_PORT_POWER=$(LAYOUT_CASES)/hold_power_cut.tsv)
	grep -E "^FAIL +hold rxb_port +line 4 of .* not parsed" $(LAYOUT_CASES_BUILD)/hold_power_cut.out

# hold cells of each level by the class of chain and by cell, against the
# level's own cells, with their power when the level's sign-off table is there
# (figures only, but a table that does not match the layout fails)
.PHONY: hold-buffers hold-buffers-port hold-buffers-top
hold-buffers: hold-buffers-port hold-buffers-top

hold-buffers-port:
	$(call layout_check,$(PORT_CONFIG),hold_buffers,hold_buffers_rxb_port,LEVEL_DEF=$(CHECK_PORT_DEF) \
	    POWER_TABLE=$(HOLD_PORT_POWER) REPORT=$(LAYOUT_CHECKS_OUT)/hold_buffers_rxb_port.txt)

hold-buffers-top:
	$(call layout_check,$(TOP_CONFIG),hold_buffers,hold_buffers_rxb_top,LEVEL_DEF=$(CHECK_TOP_DEF) LEVEL_LEFS="$(TOP_LEFS)" \
	    POWER_TABLE=$(HOLD_TOP_POWER) REPORT=$(LAYOUT_CHECKS_OUT)/hold_buffers_rxb_top.txt)
