# proofs for the false paths inside one clock, outside CI

EXCEPTIONS_OUT := $(BUILD)/exceptions
SBY ?= sby

# routed netlists as the layout flow leaves them
EXCEPTIONS_PORT_NETLIST ?= $(PORT_BUILD)/9_finish.v
EXCEPTIONS_TOP_NETLIST ?= $(TOP_BUILD)/11_finish.v
EXCEPTIONS_RESET_SYNC ?= rtl/rxb_reset_sync.sv

# each reset pin and the synchronizers whose first stage it must reach alone
PORT_RESET_SYNCS := rst_s_n=u_hit_in.u_s_sync rst_f_n=u_fill_in.u_f_sync rst_f_n=u_fill_in.u_f_close
TOP_RESET_SYNCS := rst_x_n=u_reset_sync rst_s_n=u_clkgen.u_sync_s rst_f_n=u_clkgen.u_sync_f
TOP_PARTITION_RESETS := $(foreach slice,0 1 2 3 4 5 6 7,rst_s_n=u_port$(slice)/rst_s_n rst_f_n=u_port$(slice)/rst_f_n)
# chain 0 ends in the top's own registers, chains 1 and 2 in partition 7
TOP_SCAN_ENDS := scan_out[0]=register scan_out[1]=u_port7/scan_out[1] scan_out[2]=u_port7/scan_out[2]

# scan flops, and the partition pins that the top cuts in one mode each:
# the data-only inputs in shift, scan_in in the functional mode
SCAN_FLOPS := SDFH*
PORT_DATA_PORTS := hit_data* hit_mask* hit_header* fill_header* fill_data* xb_valid xb_grant xb_entry* crd_in* rst_x_req
PORT_CHAIN_PORTS := scan_in*
PORT_RESET_PORTS = $(sort $(foreach pair,$(PORT_RESET_SYNCS),$(firstword $(subst =, ,$(pair)))))
TOP_PARTITION_SELECTS := $(foreach slice,0 1 2 3 4 5 6 7,u_port$(slice)/scan_en)

.PHONY: check-exceptions check-reset-exception check-scan-out-exception \
    check-reset-paths-port check-reset-paths-top check-reset-sync-proof check-exceptions-cases \
    check-scan-select-exception check-scan-select-port check-scan-select-top

check-exceptions: check-reset-exception check-scan-out-exception check-scan-select-exception

check-reset-exception: check-reset-paths-port check-reset-paths-top check-reset-sync-proof

# one run of the path check: $(call exception_paths,RUN,LEVEL,NETLIST,LEFS,SETTINGS)
exception_paths = mkdir -p $(EXCEPTIONS_OUT)/$(1) && status=0 && \
    LEVEL=$(2) NETLIST=$(3) LEVEL_LEFS="$(4)" $(5) $(LAYOUT) checks/exception_paths.tcl > $(EXCEPTIONS_OUT)/$(1)/paths.log 2>&1 || status=$$?; \
    grep -E '^(PASS|FAIL) |^exception paths' $(EXCEPTIONS_OUT)/$(1)/paths.log || tail -n 5 $(EXCEPTIONS_OUT)/$(1)/paths.log; exit $$status

EXCEPTIONS_PORT_RUN ?= reset_port
EXCEPTIONS_TOP_RUN ?= reset_top
EXCEPTIONS_SCAN_RUN ?= scan_out
EXCEPTIONS_PROOF_RUN ?= reset_sync
EXCEPTIONS_SELECT_PORT_RUN ?= scan_select_port
EXCEPTIONS_SELECT_TOP_RUN ?= scan_select_top

check-reset-paths-port:
	$(call exception_paths,$(EXCEPTIONS_PORT_RUN),rxb_port,$(EXCEPTIONS_PORT_NETLIST),,RESET_SYNCS="$(PORT_RESET_SYNCS)")

check-reset-paths-top:
	$(call exception_paths,$(EXCEPTIONS_TOP_RUN),rxb_top,$(EXCEPTIONS_TOP_NETLIST),$(TOP_LEFS), \
	    RESET_SYNCS="$(TOP_RESET_SYNCS)" PARTITION_PINS="$(TOP_PARTITION_RESETS)")

check-scan-out-exception:
	$(call exception_paths,$(EXCEPTIONS_SCAN_RUN),rxb_top,$(EXCEPTIONS_TOP_NETLIST),$(TOP_LEFS),SCAN_ENDS="$(TOP_SCAN_ENDS)")

# the scan flop inputs that each mode cuts: SE from scan_en through buffers
# on every scan flop, and at the top on every partition's scan_en pin; in
# the partition, the pins that the top cuts reach only the cut inputs
check-scan-select-exception: check-scan-select-port check-scan-select-top

check-scan-select-port:
	$(call exception_paths,$(EXCEPTIONS_SELECT_PORT_RUN),rxb_port,$(EXCEPTIONS_PORT_NETLIST),, \
	    SCAN_FLOPS="$(SCAN_FLOPS)" DATA_PORTS="$(PORT_DATA_PORTS)" CHAIN_PORTS="$(PORT_CHAIN_PORTS)" \
	    FIRST_STAGE_PORTS="$(PORT_RESET_PORTS)")

check-scan-select-top:
	$(call exception_paths,$(EXCEPTIONS_SELECT_TOP_RUN),rxb_top,$(EXCEPTIONS_TOP_NETLIST),$(TOP_LEFS), \
	    SCAN_FLOPS="$(SCAN_FLOPS)" SELECT_PINS="$(TOP_PARTITION_SELECTS)")

# the synchronizer's output with its first stage taking either level at the
# edge where the pin changes: a proof by induction, and a cover run that
# reaches a rise and a fall at each of the two edges that the proof allows
check-reset-sync-proof:
	rm -rf $(EXCEPTIONS_OUT)/$(EXCEPTIONS_PROOF_RUN)
	mkdir -p $(EXCEPTIONS_OUT)/$(EXCEPTIONS_PROOF_RUN)
	cp checks/reset_sync.sby checks/reset_sync_proof.sv $(EXCEPTIONS_OUT)/$(EXCEPTIONS_PROOF_RUN)/
	cp $(EXCEPTIONS_RESET_SYNC) $(EXCEPTIONS_OUT)/$(EXCEPTIONS_PROOF_RUN)/rxb_reset_sync.sv
	status=0; cd $(EXCEPTIONS_OUT)/$(EXCEPTIONS_PROOF_RUN) && $(SBY) -f reset_sync.sby > sby.log 2>&1 || status=$$?; \
	    grep -E 'summary: +(successful|failed|reached|unreached|reset_sync_proof\.)|DONE' sby.log || tail -n 5 sby.log; exit $$status
	test $$(grep -c 'DONE (PASS, rc=0)' $(EXCEPTIONS_OUT)/$(EXCEPTIONS_PROOF_RUN)/sby.log) -eq 2

# bad inputs, each of which must fail on the named items
EXCEPTIONS_CASES := $(EXCEPTIONS_OUT)/cases
EXCEPTIONS_CASE_MAKE = $(MAKE) --no-print-directory -s

# $(call exceptions_expect_failure,CASE,TARGET AND VARIABLES,PATTERN...)
exceptions_expect_failure = mkdir -p $(EXCEPTIONS_CASES) && \
    if $(EXCEPTIONS_CASE_MAKE) $(2) > $(EXCEPTIONS_CASES)/$(1).out 2>&1; then \
        cat $(EXCEPTIONS_CASES)/$(1).out; echo "case $(1) passed"; exit 1; fi && \
    for pattern in $(3); do grep -E "$$pattern" $(EXCEPTIONS_CASES)/$(1).out || \
        { cat $(EXCEPTIONS_CASES)/$(1).out; echo "case $(1) did not fail on $$pattern"; exit 1; }; done

# the partition: a reset pin that also reaches another register, a first
# stage whose SE is tied low, and a first stage without its second stage;
# the top: the clk_f divider's first stage fed from scan_out[2] instead of
# rst_f_n; the synchronizer with one stage; scan selects: in the partition
# one SE through an inverter, one tied low and one with two drivers, at the
# top one SE on a constant, partition 3's scan_en through an inverter and
# partition 7's left out of the list; the partition's inputs: crd_in[0] on
# an SI pin, scan_in[1] on a D pin and xb_grant gated into a first stage
check-exceptions-cases:
	mkdir -p $(EXCEPTIONS_CASES)
	sed -E -f tests/cases/reset_paths_port.sed $(EXCEPTIONS_PORT_NETLIST) > $(EXCEPTIONS_CASES)/rxb_port.v
	! cmp -s $(EXCEPTIONS_PORT_NETLIST) $(EXCEPTIONS_CASES)/rxb_port.v
	$(call exceptions_expect_failure,reset_paths_port,check-reset-paths-port EXCEPTIONS_PORT_RUN=cases/reset_port \
	    EXCEPTIONS_PORT_NETLIST=$(EXCEPTIONS_CASES)/rxb_port.v, \
	    '^FAIL +reset pin rst_s_n .*not a first stage: u_hit_in\.x_request' \
	    '^FAIL +scan select u_fill_in\.u_f_sync ' \
	    '^FAIL +first stage u_fill_in\.u_f_close .*not its second stage')

	sed -E -f tests/cases/reset_paths_top.sed $(EXCEPTIONS_TOP_NETLIST) > $(EXCEPTIONS_CASES)/rxb_top.v
	! cmp -s $(EXCEPTIONS_TOP_NETLIST) $(EXCEPTIONS_CASES)/rxb_top.v
	$(call exceptions_expect_failure,reset_paths_top,check-reset-paths-top EXCEPTIONS_TOP_RUN=cases/reset_top \
	    EXCEPTIONS_TOP_NETLIST=$(EXCEPTIONS_CASES)/rxb_top.v, \
	    '^FAIL +reset pin rst_f_n .*not reached: u_clkgen\.u_sync_f\.stage1')
	$(call exceptions_expect_failure,scan_out_read,check-scan-out-exception EXCEPTIONS_SCAN_RUN=cases/scan_out \
	    EXCEPTIONS_TOP_NETLIST=$(EXCEPTIONS_CASES)/rxb_top.v, \
	    '^FAIL +scan end scan_out\[2\] .*also read by u_clkgen\.u_sync_f\.stage1')

	sed -f tests/cases/reset_sync_one_stage.sed $(EXCEPTIONS_RESET_SYNC) > $(EXCEPTIONS_CASES)/rxb_reset_sync.sv
	! cmp -s $(EXCEPTIONS_RESET_SYNC) $(EXCEPTIONS_CASES)/rxb_reset_sync.sv
	$(call exceptions_expect_failure,reset_sync_one_stage,check-reset-sync-proof EXCEPTIONS_PROOF_RUN=cases/reset_sync \
	    EXCEPTIONS_RESET_SYNC=$(EXCEPTIONS_CASES)/rxb_reset_sync.sv, \
	    'failed assertion reset_sync_proof\.one_change')
	sed -E -f tests/cases/scan_select_inverted.sed $(EXCEPTIONS_PORT_NETLIST) > $(EXCEPTIONS_CASES)/rxb_port_inverted.v
	! cmp -s $(EXCEPTIONS_PORT_NETLIST) $(EXCEPTIONS_CASES)/rxb_port_inverted.v
	$(call exceptions_expect_failure,scan_select_inverted,check-scan-select-port \
	    EXCEPTIONS_SELECT_PORT_RUN=cases/scan_select_inverted EXCEPTIONS_PORT_NETLIST=$(EXCEPTIONS_CASES)/rxb_port_inverted.v, \
	    '^FAIL +scan flop u_hit_in\.config_valid\\\[1\\\].* SE from port:scan_en through 1 repeaters.* 1 of them inverting: case_select_inverter$$')

	sed -E -f tests/cases/scan_select_tied.sed $(EXCEPTIONS_PORT_NETLIST) > $(EXCEPTIONS_CASES)/rxb_port_tied.v
	! cmp -s $(EXCEPTIONS_PORT_NETLIST) $(EXCEPTIONS_CASES)/rxb_port_tied.v
	$(call exceptions_expect_failure,scan_select_tied,check-scan-select-port \
	    EXCEPTIONS_SELECT_PORT_RUN=cases/scan_select_tied EXCEPTIONS_PORT_NETLIST=$(EXCEPTIONS_CASES)/rxb_port_tied.v, \
	    '^FAIL +scan flop u_hit_in\.x_request.* SE from case_select_tie/L \(TIELOx1_ASAP7_75t_R\) through 0 repeaters$$' \
	    '^FAIL +scan flop u_hit_in\.config_valid\\\[1\\\].* SE from 2 drivers on case_select_shared ')

	sed -E -f tests/cases/scan_select_top.sed $(EXCEPTIONS_TOP_NETLIST) > $(EXCEPTIONS_CASES)/rxb_top_selects.v
	! cmp -s $(EXCEPTIONS_TOP_NETLIST) $(EXCEPTIONS_CASES)/rxb_top_selects.v
	$(call exceptions_expect_failure,scan_select_top,check-scan-select-top \
	    EXCEPTIONS_SELECT_TOP_RUN=cases/scan_select_top EXCEPTIONS_TOP_NETLIST=$(EXCEPTIONS_CASES)/rxb_top_selects.v \
	    TOP_PARTITION_SELECTS="$(filter-out u_port7/%,$(TOP_PARTITION_SELECTS))", \
	    '^FAIL +scan flop u_reset_sync\.rst_sync.* SE from 0 drivers on ' \
	    '^FAIL +scan flops +5463 of 5464 ' \
	    '^FAIL +select pin u_port3/scan_en +from port:scan_en through 1 repeaters.* 1 of them inverting: case_select_inverter$$' \
	    '^FAIL +select pin u_port7/scan_en +a partition.s scan_en pin left out')

	sed -E -f tests/cases/partition_inputs.sed $(EXCEPTIONS_PORT_NETLIST) > $(EXCEPTIONS_CASES)/rxb_port_inputs.v
	! cmp -s $(EXCEPTIONS_PORT_NETLIST) $(EXCEPTIONS_CASES)/rxb_port_inputs.v
	$(call exceptions_expect_failure,partition_inputs,check-scan-select-port \
	    EXCEPTIONS_SELECT_PORT_RUN=cases/partition_inputs EXCEPTIONS_PORT_NETLIST=$(EXCEPTIONS_CASES)/rxb_port_inputs.v, \
	    '^FAIL +input crd_in\* .*crd_in\[0\] to u_hit_in\.config_value\[0\]\[1\].*/SI \(SDFHx1_ASAP7_75t_R\)' \
	    '^FAIL +input scan_in\* .*scan_in\[1\] to u_hit_in\.config_value\[0\]\[2\].*/D \(SDFHx1_ASAP7_75t_R\)' \
	    '^FAIL +input xb_grant .*xb_grant to u_fill_in\.u_f_sync\.stage1.*/D \(a first stage\)')
	echo "every exception check failed on its bad input, as it must"
