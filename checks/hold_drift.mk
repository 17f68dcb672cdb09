# how far each end's hold slack moves from the estimates that the hold repair
# works on to the routed, extracted layout, at FF and SS in functional mode
# (figures only, but a session or dump that fails stops the target)

HOLD_DRIFT_OUT = $(LAYOUT_CHECKS_OUT)
HOLD_DRIFT_DUMPS = $(HOLD_DRIFT_OUT)/hold_drift
HOLD_DRIFT_JOBS := 4
HOLD_DRIFT_CORNERS := fast slow

# each level's estimated and routed database, with what its sessions need
hold_drift_db_rxb_port_placement = $(PORT_BUILD)/7_route.odb
hold_drift_db_rxb_port_extracted = $(PORT_BUILD)/7_route.odb
hold_drift_db_rxb_top_placement = $(TOP_BUILD)/9_hold.odb
hold_drift_db_rxb_top_extracted = $(TOP_BUILD)/10_route.odb
hold_drift_config_rxb_port = $(PORT_CONFIG)
hold_drift_config_rxb_top = $(TOP_CONFIG)
hold_drift_sdc_rxb_port = constraints/rxb_port.func.sdc
hold_drift_sdc_rxb_top = constraints/rxb_top.func.sdc
hold_drift_env_rxb_top = $(TOP_ENV)
hold_drift_title_rxb_port = rxb_port: 7_route at placement estimates, then 7_route extracted
hold_drift_title_rxb_top = rxb_top: 9_hold at placement estimates, then 10_route extracted

# ends are counted under the margin of the level's routed repair, which is
# the estimates' margin where the level has no margin of its own for it
hold_drift_margin = $(shell tclsh <<< 'source flow/common/platform.tcl; source $(1); \
    puts [expr {[info exists hold_margin_routed] ? $$hold_margin_routed : $$hold_margin}]')

HOLD_ENDS := $(foreach level,rxb_port rxb_top,$(foreach corner,$(HOLD_DRIFT_CORNERS), \
    $(foreach wires,placement extracted,hold-ends-$(level)-$(corner)-$(wires))))

.PHONY: hold-drift $(HOLD_ENDS)
hold-drift:
	$(MAKE) --no-print-directory -j$(HOLD_DRIFT_JOBS) THREADS=1 $(HOLD_ENDS)
	$(call hold_drift_table,rxb_port)
	$(call hold_drift_table,rxb_top)

# $(call hold_drift_table,LEVEL)
hold_drift_table = $(PYTHON) checks/hold_drift.py --level $(1) --margin "$(call hold_drift_margin,$(hold_drift_config_$(1)))" \
    --title "$(hold_drift_title_$(1))" --report $(HOLD_DRIFT_OUT)/hold_drift_$(1).txt \
    $(foreach corner,$(HOLD_DRIFT_CORNERS),--corner $(if $(filter fast,$(corner)),FF,SS) \
    $(HOLD_DRIFT_DUMPS)/$(1)-$(corner)-placement.txt $(HOLD_DRIFT_DUMPS)/$(1)-$(corner)-extracted.txt)

# one session a dump, with its log beside it; the session's own FAIL line is
# in the log's last lines
hold_end_level = $(word 1,$(subst -, ,$*))
hold_end_corner = $(word 2,$(subst -, ,$*))
hold_end_wires = $(word 3,$(subst -, ,$*))
$(HOLD_ENDS): hold-ends-%:
	mkdir -p $(HOLD_DRIFT_DUMPS)
	$(hold_drift_env_$(hold_end_level)) LEVEL_DB=$(hold_drift_db_$(hold_end_level)_$(hold_end_wires)) \
	CORNER=$(hold_end_corner) WIRES=$(hold_end_wires) MODE_SDC=$(hold_drift_sdc_$(hold_end_level)) DUMP=$(HOLD_DRIFT_DUMPS)/$*.txt \
	    $(call layout,$(hold_drift_config_$(hold_end_level)),$(HOLD_DRIFT_DUMPS),checks/hold_ends.tcl,$(HOLD_DRIFT_DUMPS)/$*.log) > /dev/null || \
	    { tail -3 $(HOLD_DRIFT_DUMPS)/$*.log; echo "FAIL  hold drift $(hold_end_level) session $* failed ($(HOLD_DRIFT_DUMPS)/$*.log)"; exit 1; }
