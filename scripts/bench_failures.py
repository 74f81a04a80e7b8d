# The bench runs of a sign-off report that failed, against the ones that must
import json
import sys

if len(sys.argv) < 3:
    sys.exit("usage: bench_failures.py REPORT.json RUN...")

try:
    with open(sys.argv[1]) as stream:
        report = json.load(stream)
    items = report["checks"]["bench"]["items"]
except (OSError, ValueError, KeyError, TypeError) as error:
    sys.exit(f"FAIL no bench result in {sys.argv[1]}: {error}")

runs = {item["name"][len("run/"):]: item for item in items if item["name"].startswith("run/")}
expected = set(sys.argv[2:])
failed = {name for name, item in runs.items() if item["status"] != "pass"}
if not runs or not expected <= set(runs):
    sys.exit(f"FAIL the report has runs {sorted(runs)}, not {sorted(expected)}")
if failed != expected:
    sys.exit(f"FAIL runs failed: {sorted(failed) or 'none'}, expected {sorted(expected)}")
for name in sorted(failed):
    print(f"PASS {name} fails as expected: {runs[name]['text'][:160]}")
print(f"PASS the other {len(runs) - len(failed)} runs pass")
