#!/bin/bash
# eqcheck of a layout netlist against the RTL, in a real folder with the
# inputs one folder below it, as eqcheck asks
# settings from the environment: TOP, RTL (files), NETLIST, HINTS (the
# synthesis hints folder), WORK, CLOCKS, RESETS and CONSTANTS (NAME=VALUE
# words), REMOVED (outputs that the layout rewires), THREADS, EQCHECK_BUDGET_S
set -euo pipefail

top=$TOP
rtl=$RTL
netlist=$NETLIST
hints=$HINTS
rm -rf "$WORK"
mkdir -p "$WORK/in"
work=$(realpath "$WORK")
clocks=$CLOCKS
resets=${RESETS:-}
constants=${CONSTANTS:-}
removed=${REMOVED:-}
threads=${THREADS:-6}
budget=${EQCHECK_BUDGET_S:-3600}

for file in $rtl "$netlist" "$hints/hints.lec"; do
    [ -f "$file" ] || { echo "eqcheck: missing input $file" >&2; exit 1; }
done

libs=$(tclsh <<< 'source flow/common/platform.tcl; puts [corner_libs slow]')
lib_words=$(for lib in $libs; do echo -n "--lib $lib "; done)
remove_words=$(for port in $removed; do echo -n "--remove-port $port "; done)

# reference without the scan outputs, which the RTL ties low
gatesyn ref --top "$top" $lib_words $remove_words --threads "$threads" \
    -o "$work/in/ref.v" --findings "$work/in/ref.found" $rtl

# the netlist keeps those outputs as plain wires
python3 - "$netlist" "$work/in/net.v" $removed <<'EOF'
import re, sys
source, target, removed = sys.argv[1], sys.argv[2], set(sys.argv[3:])
text = open(source).read()
def header(match):
    ports = [p.strip() for p in match.group(2).split(",")]
    kept = [p for p in ports if p.split("[")[0].strip() not in removed]
    return match.group(1) + ", ".join(kept) + ");"
text = re.sub(r"(module\s+\S+\s*\()([^;]*)\);", header, text, count=1, flags=re.S)
for port in removed:
    text, count = re.subn(r"\boutput(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", r"wire\1" + port + ";", text)
    if count != 1:
        sys.exit(f"output {port} not found in {source}")
open(target, "w").write(text)
EOF

cp -r "$hints" "$work/in/hints"

# an open or undriven value of the RTL may take any value that serves
golden_x=free
if grep -qE "^(x|undriven|full_case|parallel_case) " "$work/in/ref.found"; then
    golden_x=dont_care
fi

list() { local sep=""; echo -n "["; for word in "$@"; do echo -n "$sep'$word'"; sep=", "; done; echo -n "]"; }
map() { local sep=""; echo -n "{"; for pair in "$@"; do echo -n "$sep${pair%%=*}: ${pair#*=}"; sep=", "; done; echo -n "}"; }

cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: $(list $libs)
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: $(list $clocks)
reset: $(map $resets)
reset_cycles: 16
control_rule: off
constants: $(map $constants)
ignored_cells: ['TAPCELL_*']
hints: ['in/hints']
$(sed -n 's/^# the job needs //p' "$work/in/hints/hints.lec" | sed 's/, /\n/g')
threads: $threads
budget_wall_s: $budget
report_json: report.json
log_file: eqcheck.log
EOF

cd "$work"
set +e
eqcheck --config job.yaml
status=$?
set -e
case $status in
    0) echo "eqcheck: $top netlist equals the RTL" ;;
    1) echo "eqcheck: $top netlist differs from the RTL" >&2 ;;
    2) echo "eqcheck: $top undecided within ${budget} s, which counts as a failure" >&2 ;;
    *) echo "eqcheck: $top not checked (exit $status)" >&2 ;;
esac
exit $status
