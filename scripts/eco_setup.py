# Setup endpoints that newly fall below the margin at the slow corner, or that were below it and get worse
import argparse
import sys
from collections import defaultdict

MODES = ("func", "shift", "capture")


def slacks(path):
    """Mode to endpoint to slack in ns, from the lines of write_setup_endpoints."""
    table = defaultdict(dict)
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            try:
                mode, endpoint, slack = fields[0], fields[1], float(fields[2])
            except (IndexError, ValueError):
                sys.exit(f"eco_setup: {path}:{number}: unread line")
            table[mode][endpoint] = slack
    for mode in MODES:
        if not table[mode]:
            sys.exit(f"eco_setup: {path} has no endpoint of mode {mode}")
    return table


parser = argparse.ArgumentParser()
parser.add_argument("--threshold", type=float, default=0.0, help="slack in ns below which an endpoint fails")
parser.add_argument("base")
parser.add_argument("eco")
arguments = parser.parse_args()
threshold = arguments.threshold
base = slacks(arguments.base)
eco = slacks(arguments.eco)

failed = 0
for mode in MODES:
    new_failures = []
    worse_below = []
    missing = []
    worse = 0
    for endpoint, before in base[mode].items():
        if endpoint not in eco[mode]:
            missing.append(endpoint)
            continue
        after = eco[mode][endpoint]
        if after < before:
            worse += 1
        if before >= threshold and after < threshold:
            new_failures.append((after, endpoint, before))
        elif before < threshold and after < before:
            worse_below.append((after, endpoint, before))
    added = [endpoint for endpoint in eco[mode] if endpoint not in base[mode]]
    failing_added = [endpoint for endpoint in added if eco[mode][endpoint] < threshold]
    print(f"{mode}: {len(base[mode])} endpoints, worst {min(base[mode].values()):.3f} ns in the base "
          f"and {min(eco[mode].values()):.3f} ns in the ECO, {worse} worse, "
          f"{len(new_failures)} newly below {threshold:g} ns, {len(worse_below)} below it and worse, "
          f"{len(missing)} no longer timed, {len(added)} new")
    for after, endpoint, before in sorted(new_failures)[:20]:
        print(f"  {endpoint}: {before:.4f} ns in the base, {after:.4f} ns in the ECO")
    for after, endpoint, before in sorted(worse_below)[:20]:
        print(f"  {endpoint}: below {threshold:g} ns and worse, {before:.4f} ns in the base, {after:.4f} ns in the ECO")
    for endpoint in missing[:20]:
        print(f"  {endpoint}: timed in the base, not in the ECO")
    for endpoint in failing_added[:20]:
        print(f"  {endpoint}: new in the ECO and below {threshold:g} ns at {eco[mode][endpoint]:.3f} ns")
    failed += len(new_failures) + len(worse_below) + len(missing) + len(failing_added)

if failed:
    print(f"eco_setup: {failed} endpoints newly below {threshold:g} ns, below it and worse, or no longer timed")
    sys.exit(1)
