#!/bin/bash
# eqcheck run on a netlist that carries a planted fault: it passes only when
# eqcheck ends with a difference and names where it lies. Equal, undecided,
# a crash or a report without a verdict all fail.
# settings from the environment, as for eqcheck_job.sh
set -uo pipefail

tools=$(dirname "$0")
"$tools/eqcheck_job.sh"
status=$?
report=$(realpath -m "$WORK")/report.json

if [ "$status" -ne 1 ]; then
    echo "eqcheck: $TOP expected a difference, but the job ended with exit $status" >&2
    exit 1
fi
if [ ! -f "$report" ]; then
    echo "eqcheck: $TOP exit 1 without a report, which is no verdict" >&2
    exit 1
fi

python3 - "$report" "$TOP" <<'PYTHON'
import json, sys
report, top = sys.argv[1], sys.argv[2]
try:
    data = json.load(open(report))
except ValueError as error:
    sys.exit(f"eqcheck: {top} report unreadable: {error}")
verdict, code, why = data.get("verdict"), data.get("exit_code"), data.get("why") or ""
if verdict != "NOT-EQUIVALENT" or code != 1 or "differ" not in why:
    sys.exit(f"eqcheck: {top} expected a difference, report says {verdict} (exit {code}): {why}")
print(f"eqcheck: {top} differs from the RTL, as expected: {why}")
PYTHON
