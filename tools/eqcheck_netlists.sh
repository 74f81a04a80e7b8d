#!/bin/bash
# Equivalence of a netlist with another of the same registers
set -euo pipefail

# Status 1 is kept for a difference with its counterexample, so every other
# failure, a missing input or variable among them, ends as 2.
trap 'status=$?; [ $status = 0 ] || [ -n "${judged:-}" ] || exit 2' EXIT

# eqcheck refuses paths through links and inputs in its working folder.
work=$(readlink -f "$WORK")
rm -rf "$work/in" "$work/report.json"
mkdir -p "$work/in"
cp "$REFERENCE" "$work/in/reference.v"
cp "$NETLIST" "$work/in/netlist.v"

# Every flip-flop, latch and clock gate is paired with its namesake and all
# its pins are compared from any state, so no reset is named. The scan ports
# and test_mode stay free, so the scan paths are proved as well.
lib_list=$(printf "'%s', " $SLOW_LIBS)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/reference.v']
  - ['in/netlist.v']
verilog_design1_top: '$DESIGN'
verilog_design2_top: '$DESIGN'
liberty_files: [${lib_list%, }]
registers: paired
mode: strict
clock: ['clk', 'sc_clk']
control_rule: on
no_guess: true
threads: $THREADS
budget_wall_s: ${WALL_SECONDS:-900}
report_json: 'report.json'
JOB

cd "$work"
verdict=0
eqcheck --config job.yaml || verdict=$?

judged=1
python3 - "$verdict" <<'REPORT'
import json
import sys

verdict = int(sys.argv[1])
try:
    with open("report.json") as file:
        report = json.load(file)
    comparison = report["comparison"]
    resources = report["resources"]
    print(f"netlist proof: {report['verdict']}, {comparison['compare_points_compared']} points, "
          f"{resources['wall_s']:.0f} s, {resources['peak_rss_mb']} MB")
    witnessed = comparison["differences_found"] > 0 and bool(comparison["differences"][0]["witness"])
except (OSError, ValueError, KeyError, IndexError, TypeError):
    witnessed = False

if verdict == 0:
    sys.exit(0)
if verdict == 1 and witnessed:
    sys.exit(1)
sys.exit(2)
REPORT
