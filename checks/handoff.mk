# hand-off views of both levels, taken from a build tree as they are

HANDOFF_FROM ?= $(BUILD)
HANDOFF_OUT := $(BUILD)/handoff

# the commit that the layouts were built from, whose constraints are handed
# over with them, and the names of the runs in the run table
HANDOFF_COMMIT ?= HEAD
HANDOFF_PORT_RUN ?= not named
HANDOFF_TOP_RUN ?= not named

handoff_port := $(HANDOFF_FROM)/rxb_port
handoff_top := $(HANDOFF_FROM)/rxb_top
handoff_port_signoff := $(HANDOFF_FROM)/signoff/rxb_port
handoff_top_signoff := $(HANDOFF_FROM)/signoff/rxb_top

# one line a file: its place in the hand-off, its source, and the step that
# wrote it. The SPEF and netlists are the sign-off's own, which its timing
# judged; the constraints are those of the commit.
define handoff_files
gds/rxb_port.gds|$(handoff_port)/rxb_port.gds|partition GDS stream
gds/rxb_top.gds|$(handoff_top)/rxb_top.gds|top GDS stream
lef/rxb_port.lef|$(handoff_port)/rxb_port.lef|partition layout, 9_finish
lib/rxb_port_slow.lib|$(handoff_port)/rxb_port_slow.lib|partition views, slow
lib/rxb_port_typical.lib|$(handoff_port)/rxb_port_typical.lib|partition views, typical
lib/rxb_port_fast.lib|$(handoff_port)/rxb_port_fast.lib|partition views, fast
netlist/rxb_port.v|$(handoff_port_signoff)/layout/final.v|partition sign-off, layout export
netlist/rxb_port.pg.v|$(handoff_port_signoff)/layout/final.pg.v|partition sign-off, layout export
netlist/rxb_top.v|$(handoff_top_signoff)/layout/final.v|top sign-off, layout export
netlist/rxb_top.pg.v|$(handoff_top_signoff)/layout/final.pg.v|top sign-off, layout export
spef/rxb_port_slow.spef|$(handoff_port_signoff)/parasitics/SS.spef|partition sign-off, extraction SS
spef/rxb_port_typical.spef|$(handoff_port_signoff)/parasitics/TT.spef|partition sign-off, extraction TT
spef/rxb_port_fast.spef|$(handoff_port_signoff)/parasitics/FF.spef|partition sign-off, extraction FF
spef/rxb_top_slow.spef|$(handoff_top_signoff)/parasitics/SS.spef|top sign-off, extraction SS
spef/rxb_top_typical.spef|$(handoff_top_signoff)/parasitics/TT.spef|top sign-off, extraction TT
spef/rxb_top_fast.spef|$(handoff_top_signoff)/parasitics/FF.spef|top sign-off, extraction FF
sdc/rxb_port_latency_slow.tcl|$(handoff_port)/rxb_port_latency_slow.tcl|partition views, slow
sdc/rxb_port_latency_typical.tcl|$(handoff_port)/rxb_port_latency_typical.tcl|partition views, typical
sdc/rxb_port_latency_fast.tcl|$(handoff_port)/rxb_port_latency_fast.tcl|partition views, fast
endef
export handoff_files

# each mode's constraints come in two files, the second taking out the scan
# flop inputs that the mode deselects; capture is timed flat only
HANDOFF_SDC := $(foreach level,rxb_port rxb_top,$(foreach mode,func shift,$(level).$(mode).sdc $(level).$(mode).deselected.sdc)) \
    rxb_top.capture.sdc rxb_top.capture.deselected.sdc
HANDOFF_ROUTED_PORT_DEF := $(handoff_port)/9_finish.def

# a level's verdict, and whether its report judged the files handed over and
# the sources of the commit: $(call handoff_verdict,REPORT)
# The report names build files under build/ and the rest from the checkout.
define handoff_verdict
if [ ! -f $(1) ]; then echo "not judged: no sign-off report"; exit 0; fi; \
verdict=$$(jq -er .verdict $(1)) || exit 1; \
differ=""; count=0; \
while read -r name sum; do \
    count=$$((count + 1)); \
    case $$name in \
        build/*) got=$$(sha256sum < $(HANDOFF_FROM)/$${name#build/} | cut -c1-64) ;; \
        *) got=$$(git show $(HANDOFF_COMMIT):$$name | sha256sum | cut -c1-64) ;; \
    esac; \
    [ "$$got" = "$$sum" ] || differ="$$differ $$name"; \
done < <(jq -er '.inputs | to_entries[] | "\(.key) \(.value)"' $(1)); \
if [ $$count -eq 0 ]; then echo "$$verdict, of no recorded inputs"; \
elif [ -z "$$differ" ]; then echo "$$verdict, on $$count inputs that match the files and the commit"; \
else echo "$$verdict, but on other versions of:$$differ"; fi
endef

.PHONY: handoff check-abstract check-abstract-cases

handoff:
	rm -rf $(HANDOFF_OUT) $(HANDOFF_OUT).new
	mkdir -p $(HANDOFF_OUT).new/sdc
	git rev-parse --verify --quiet $(HANDOFF_COMMIT)^{commit} > /dev/null || { echo "no commit $(HANDOFF_COMMIT)"; exit 1; }

	missing=""; \
	while IFS='|' read -r place source step; do \
	    [ -f "$$source" ] || missing="$$missing $$source"; \
	done <<< "$$handoff_files"; \
	[ -f $(HANDOFF_ROUTED_PORT_DEF) ] || missing="$$missing $(HANDOFF_ROUTED_PORT_DEF)"; \
	if [ -n "$$missing" ]; then printf 'missing input: %s\n' $$missing; exit 1; fi

	while IFS='|' read -r place source step; do \
	    mkdir -p $(HANDOFF_OUT).new/$$(dirname $$place); \
	    cp $$source $(HANDOFF_OUT).new/$$place; \
	done <<< "$$handoff_files"
	for file in $(HANDOFF_SDC); do git show $(HANDOFF_COMMIT):constraints/$$file > $(HANDOFF_OUT).new/sdc/$$file; done

	$(PYTHON) checks/abstract.py $(HANDOFF_OUT).new/lef/rxb_port.lef $(HANDOFF_ROUTED_PORT_DEF) $(HANDOFF_OUT).new/gds/rxb_port.gds \
	    | tee $(HANDOFF_OUT).new/abstract.txt

	port_verdict=$$($(call handoff_verdict,$(handoff_port_signoff)/report.json)); \
	top_verdict=$$($(call handoff_verdict,$(handoff_top_signoff)/report.json)); \
	commit=$$(git rev-parse --short $(HANDOFF_COMMIT)); \
	changed=$$(git status --porcelain --untracked-files=no | wc -l); \
	{ \
	    echo "Pintail-RXB hand-off"; \
	    echo; \
	    echo "commit      $$commit $$(git log -1 --format=%cd --date=short $$commit)"; \
	    echo "checkout    $$(git rev-parse --short HEAD), $$changed tracked files changed"; \
	    echo "rxb_port    sign-off $$port_verdict; run $(HANDOFF_PORT_RUN)"; \
	    echo "rxb_top     sign-off $$top_verdict; run $(HANDOFF_TOP_RUN)"; \
	    echo "abstract    $$(tail -n 1 $(HANDOFF_OUT).new/abstract.txt | sed 's/^abstract: //') (abstract.txt)"; \
	    echo; \
	    printf '%-33s %11s  %-16s  %-64s  %s\n' file bytes written sha256 "step, source"; \
	    while IFS='|' read -r place source step; do \
	        printf '%-33s %11s  %-16s  %-64s  %s\n' $$place $$(stat -c %s $$source) "$$(date -u -r $$source '+%Y-%m-%d %H:%M')" \
	            $$(sha256sum < $$source | cut -c1-64) "$$step, $$source"; \
	    done <<< "$$handoff_files"; \
	    for file in $(HANDOFF_SDC); do \
	        printf '%-33s %11s  %-16s  %-64s  %s\n' sdc/$$file $$(stat -c %s $(HANDOFF_OUT).new/sdc/$$file) "commit $$commit" \
	            $$(sha256sum < $(HANDOFF_OUT).new/sdc/$$file | cut -c1-64) "constraints/$$file"; \
	    done; \
	} > $(HANDOFF_OUT).new/MANIFEST
	cd $(HANDOFF_OUT).new && find . -type f ! -name SHA256SUMS -printf '%P\n' | sort | xargs sha256sum > SHA256SUMS

	rm -rf $(HANDOFF_OUT)
	mv $(HANDOFF_OUT).new $(HANDOFF_OUT)
	cat $(HANDOFF_OUT)/MANIFEST

# the partition's abstract against its routed DEF and GDS in the build tree
check-abstract:
	$(PYTHON) checks/abstract.py $(handoff_port)/rxb_port.lef $(HANDOFF_ROUTED_PORT_DEF) $(handoff_port)/rxb_port.gds

# bad inputs, on each of which the check must fail on the item named: the
# abstract with clk_x moved by two M5 tracks, and a DEF that is not there
ABSTRACT_CASES := $(BUILD)/abstract_cases

check-abstract-cases:
	mkdir -p $(ABSTRACT_CASES)
	awk '$$1 == "PIN" && $$2 == "clk_x" { inside = 1 } \
	    inside && $$1 == "RECT" { $$2 += 0.096; $$4 += 0.096; $$0 = "        " $$0 } \
	    $$1 == "END" && $$2 == "clk_x" { inside = 0 } { print }' \
	    $(handoff_port)/rxb_port.lef > $(ABSTRACT_CASES)/moved_pin.lef
	! cmp -s $(handoff_port)/rxb_port.lef $(ABSTRACT_CASES)/moved_pin.lef
	if $(PYTHON) checks/abstract.py $(ABSTRACT_CASES)/moved_pin.lef $(HANDOFF_ROUTED_PORT_DEF) $(handoff_port)/rxb_port.gds \
	    > $(ABSTRACT_CASES)/moved_pin.out; then echo "the abstract check passed a moved pin"; exit 1; fi
	grep -E '^FAIL +pin shapes .*clk_x' $(ABSTRACT_CASES)/moved_pin.out

	if $(PYTHON) checks/abstract.py $(handoff_port)/rxb_port.lef $(ABSTRACT_CASES)/absent.def $(handoff_port)/rxb_port.gds \
	    > $(ABSTRACT_CASES)/absent_def.out; then echo "the abstract check passed without a DEF"; exit 1; fi
	grep -E '^FAIL +inputs ' $(ABSTRACT_CASES)/absent_def.out
	echo "the abstract check failed on both bad inputs, as it must"
