# Setup slack change of every endpoint between two tables of write_setup_endpoints
import argparse
import re
import sys
from collections import Counter, defaultdict

MODES = ("func", "shift", "capture")

# The tables give slack to 0.1 ps, so the first bin is one step of the table.
BINS = ((0.0001, "0.1 ps"), (0.001, "0.2 to 1 ps"), (0.01, "1.1 to 10 ps"), (float("inf"), "over 10 ps"))


def slacks(path):
    table = defaultdict(dict)
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            try:
                mode, endpoint, slack = fields[0], fields[1], float(fields[2])
            except (IndexError, ValueError):
                sys.exit(f"setup_spread: {path}:{number}: unread line")
            table[mode][endpoint] = slack
    for mode in MODES:
        if not table[mode]:
            sys.exit(f"setup_spread: {path} has no endpoint of mode {mode}")
    return table


def change_bin(change):
    for limit, name in BINS:
        if -change <= limit + 1e-9:
            return name


# Unit of an endpoint: the first level of its instance name, with the
# generate index dropped, and its recovery checks apart
def group(endpoint):
    if "/" not in endpoint:
        return "ports"
    instance, pin = endpoint.rsplit("/", 1)
    if instance.startswith("spare_"):
        unit = "spare cells"
    else:
        unit = re.sub(r"\[\d+\]$", "", instance.split(".")[0])
        if unit == instance:
            unit = "top level"
    return unit + (" (recovery)" if pin == "RESET_B" else "")


parser = argparse.ArgumentParser()
parser.add_argument("--mode", default="func", choices=MODES, help="mode of the table by unit")
parser.add_argument("--largest", type=int, default=10, help="endpoints listed with the largest loss")
parser.add_argument("before")
parser.add_argument("after")
arguments = parser.parse_args()
before = slacks(arguments.before)
after = slacks(arguments.after)

names = [name for _, name in BINS]
print(f"{'mode':10} {'endpoints':>9} {'worse':>6} " + " ".join(f"{name:>12}" for name in names) + f" {'better':>6} {'same':>6}")
for mode in MODES:
    common = [endpoint for endpoint in before[mode] if endpoint in after[mode]]
    changes = [round(after[mode][endpoint] - before[mode][endpoint], 4) for endpoint in common]
    bins = Counter(change_bin(change) for change in changes if change < 0)
    print(f"{mode:10} {len(common):9d} {sum(bins.values()):6d} " + " ".join(f"{bins[name]:12d}" for name in names)
          + f" {sum(1 for change in changes if change > 0):6d} {sum(1 for change in changes if change == 0):6d}")

mode = arguments.mode
units = defaultdict(Counter)
worst = defaultdict(float)
losses = []
for endpoint, slack in before[mode].items():
    if endpoint not in after[mode]:
        continue
    change = round(after[mode][endpoint] - slack, 4)
    unit = group(endpoint)
    units[unit]["endpoints"] += 1
    if change < 0:
        units[unit]["worse"] += 1
        units[unit][change_bin(change)] += 1
        worst[unit] = min(worst[unit], change)
        losses.append((change, endpoint, slack, after[mode][endpoint]))

print()
print(f"{mode}: {'unit':28} {'endpoints':>9} {'worse':>6} " + " ".join(f"{name:>12}" for name in names) + f" {'worst ps':>9}")
for unit, counts in sorted(units.items(), key=lambda item: (-item[1]["worse"], item[0])):
    if counts["worse"] == 0:
        continue
    print(f"{'':{len(mode) + 2}}{unit:28} {counts['endpoints']:9d} {counts['worse']:6d} "
          + " ".join(f"{counts[name]:12d}" for name in names) + f" {1000 * worst[unit]:9.1f}")

print()
for change, endpoint, slack, new in sorted(losses)[:arguments.largest]:
    print(f"{1000 * change:8.1f} ps  {slack:.4f} -> {new:.4f} ns  {endpoint}")
