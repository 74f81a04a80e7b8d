# Setup, hold and core-net transition of a layout before and after fill, against their limits
import argparse
import os
import sys

MODES = ("func", "shift", "capture")
KINDS = ("prefill", "floating", "grounded")

parser = argparse.ArgumentParser()
parser.add_argument("--setup-margin", type=float, required=True, help="least setup slack at the slow corner, ns")
parser.add_argument("--hold-margin", type=float, required=True, help="least hold slack at the fast corner, ns")
parser.add_argument("--transition-limit", type=float, required=True, help="largest core-net transition, ns")
parser.add_argument("--table", required=True, help="before and after table to write")
parser.add_argument("states", nargs="+", help="ENGINE_KIND=REPORT, with KIND one of " + ", ".join(KINDS))
arguments = parser.parse_args()


class Unread(Exception):
    pass


def number(text, path, line_number):
    try:
        return float(text)
    except ValueError:
        raise Unread(f"{path}:{line_number}: not a number: {text}")


def companion(path, suffix):
    """Rows of a tab-separated file written beside a report."""
    name = os.path.splitext(path)[0] + suffix
    if not os.path.isfile(name):
        raise Unread(f"{name} is missing")
    rows = []
    with open(name) as lines:
        for line_number, line in enumerate(lines, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 2:
                raise Unread(f"{name}:{line_number}: unread line")
            rows.append(fields)
    if not rows:
        raise Unread(f"{name} is empty")
    return rows


def read_report(path):
    """Figures, worst endpoints and worst pins of one report of flow/fill_timing.tcl."""
    if not os.path.isfile(path):
        raise Unread(f"{path} is missing")
    figures = {"endpoints": [], "pins": []}
    with open(path) as lines:
        for line_number, line in enumerate(lines, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            key = fields[0]
            if key == "def" and len(fields) == 2:
                figures["def"] = fields[1]
            elif key in ("fill_shapes", "ground_shapes", "unannotated_nets") and len(fields) == 2:
                figures[key] = int(number(fields[1], path, line_number))
            elif key in ("setup", "hold") and len(fields) == 3 and fields[1] in MODES:
                figures[f"{key}_{fields[1]}"] = number(fields[2], path, line_number)
            elif key in ("transition", "slew_slack") and len(fields) == 4:
                figures[key] = number(fields[1], path, line_number)
                figures[f"{key}_pin"] = fields[2]
            elif key == "endpoint" and len(fields) == 4:
                figures["endpoints"].append((fields[1], fields[2], number(fields[3], path, line_number)))
            elif key == "pin" and len(fields) == 4:
                figures["pins"].append((fields[1], number(fields[2], path, line_number)))
            else:
                raise Unread(f"{path}:{line_number}: unread line")
    needed = ["def", "fill_shapes", "ground_shapes", "unannotated_nets", "transition", "slew_slack"]
    needed += [f"{kind}_{mode}" for kind in ("setup", "hold") for mode in MODES]
    missing = [key for key in needed if key not in figures]
    if missing:
        raise Unread(f"{path} has no " + ", ".join(missing))
    if len(figures["endpoints"]) != 10 or len(figures["pins"]) != 10:
        raise Unread(f"{path} lists {len(figures['endpoints'])} endpoints and {len(figures['pins'])} pins, not 10 each")
    figures["all_endpoints"] = {(row[0], row[1]): number(row[2], path, 0) for row in companion(path, "_setup.tsv")}
    figures["all_pins"] = {row[0]: number(row[1], path, 0) for row in companion(path, "_slew.tsv")}
    return figures


failures = []
states = {}
for argument in arguments.states:
    name, separator, path = argument.partition("=")
    kind = name.rpartition("_")[2]
    if not separator or kind not in KINDS:
        sys.exit(f"fill_timing_check: state {argument} is not ENGINE_KIND=REPORT")
    try:
        states[name] = read_report(path)
    except Unread as problem:
        failures.append(f"{name}: {problem}")

# The router's extraction reads the unfilled layout otherwise than sign-off's
# engine does, so a router state with fill is judged by the change that the
# fill makes on the router, added to the reference engine's figure without
# fill: endpoint by endpoint for setup, pin by pin for transition, and by the
# worst slack of each mode for hold. Its own figures stand in the table.
judged = {}
reference, base = states.get("openroad_prefill"), states.get("router_prefill")
for name, figures in states.items():
    if not name.startswith("router_") or name == "router_prefill":
        judged[name] = figures
        continue
    if reference is None or base is None:
        failures.append(f"{name}: needs openroad_prefill and router_prefill to be judged")
        continue
    shifted = dict(figures)
    for mode in MODES:
        slacks = [reference["all_endpoints"][key] + figures["all_endpoints"][key] - base["all_endpoints"][key]
                  for key in reference["all_endpoints"] if key[0] == mode and key in figures["all_endpoints"] and key in base["all_endpoints"]]
        if not slacks:
            failures.append(f"{name}: no setup endpoint of {mode} in all three reports")
            continue
        shifted[f"setup_{mode}"] = min(slacks)
        shifted[f"hold_{mode}"] = reference[f"hold_{mode}"] + figures[f"hold_{mode}"] - base[f"hold_{mode}"]
    slews = {pin: reference["all_pins"][pin] + figures["all_pins"][pin] - base["all_pins"][pin]
             for pin in reference["all_pins"] if pin in figures["all_pins"] and pin in base["all_pins"]}
    if not slews:
        failures.append(f"{name}: no core-net pin in all three reports")
        continue
    shifted["transition_pin"] = max(slews, key=slews.get)
    shifted["transition"] = slews[shifted["transition_pin"]]
    shifted["slew_slack"] = reference["slew_slack"] + figures["slew_slack"] - base["slew_slack"]
    judged[name] = shifted

# Limits
for name, figures in judged.items():
    kind = name.rpartition("_")[2]
    for mode in MODES:
        if figures[f"setup_{mode}"] < arguments.setup_margin:
            failures.append(f"{name}: setup {figures[f'setup_{mode}']:.4f} ns in {mode} under {arguments.setup_margin} ns")
        if figures[f"hold_{mode}"] < arguments.hold_margin:
            failures.append(f"{name}: hold {figures[f'hold_{mode}']:.4f} ns in {mode} under {arguments.hold_margin} ns")
    if figures["transition"] > arguments.transition_limit:
        failures.append(f"{name}: transition {figures['transition']:.4f} ns at {figures['transition_pin']} "
                        f"over {arguments.transition_limit} ns")
    if figures["slew_slack"] < 0:
        failures.append(f"{name}: slew {-figures['slew_slack']:.4f} ns over the limit at {figures['slew_slack_pin']}")
    if figures["unannotated_nets"]:
        failures.append(f"{name}: {figures['unannotated_nets']} loaded nets without parasitics")

    # The fill must be where the state says it is.
    if kind == "floating" and figures["fill_shapes"] == 0:
        failures.append(f"{name}: {figures['def']} holds no fill")
    if kind == "grounded" and figures["fill_shapes"] != 0:
        failures.append(f"{name}: {figures['def']} still holds {figures['fill_shapes']} floating fill shapes")
    prefill = states.get(name.rpartition("_")[0] + "_prefill")
    if kind == "grounded" and prefill and figures["ground_shapes"] <= prefill["ground_shapes"]:
        failures.append(f"{name}: no more VSS shapes than before fill ({figures['ground_shapes']})")

# Table
names = [name for name in (argument.partition("=")[0] for argument in arguments.states) if name in states]
width = max([12] + [len(name) + 2 for name in names])
lines = ["Timing before and after fill, own extraction", ""]
lines += [f"{name}: {states[name]['def']}" for name in names]
lines += ["", f"{'figure':<28}" + "".join(f"{name:>{width}}" for name in names) + f"{'limit':>{width}}"]
rows = [(f"setup {mode}, slow (ns)", f"setup_{mode}", f">= {arguments.setup_margin:g}") for mode in MODES]
rows += [(f"hold {mode}, fast (ns)", f"hold_{mode}", f">= {arguments.hold_margin:g}") for mode in MODES]
rows += [("core transition, slow (ns)", "transition", f"<= {arguments.transition_limit:g}"),
         ("slew slack, slow (ns)", "slew_slack", ">= 0"),
         ("fill shapes read", "fill_shapes", ""),
         ("VSS shapes read", "ground_shapes", "")]
for label, key, limit in rows:
    cells = "".join(f"{states[name][key]:>{width}.4f}" if isinstance(states[name][key], float)
                    else f"{states[name][key]:>{width}}" for name in names)
    lines.append(f"{label:<28}{cells}{limit:>{width}}")
lines += ["", "As judged: the router's states with fill as the reference engine's figure plus the router's change", ""]
for label, key, limit in rows[:8]:
    cells = "".join(f"{judged[name][key]:>{width}.4f}" if name in judged else f"{'-':>{width}}" for name in names)
    lines.append(f"{label:<28}{cells}{limit:>{width}}")

# Before and after, on the worst endpoints and pins of every state
endpoints = []
pins = []
for name in names:
    endpoints += [(mode, endpoint) for mode, endpoint, slack in states[name]["endpoints"] if (mode, endpoint) not in endpoints]
    pins += [pin for pin, slew in states[name]["pins"] if pin not in pins]
lines += ["", "Setup slack at the slow corner (ns) of the 10 worst endpoints of each state", ""]
for mode, endpoint in sorted(endpoints, key=lambda key: min(states[name]["all_endpoints"].get(key, 1e9) for name in names)):
    cells = "".join(f"{states[name]['all_endpoints'][(mode, endpoint)]:>{width}.4f}"
                    if (mode, endpoint) in states[name]["all_endpoints"] else f"{'-':>{width}}" for name in names)
    lines.append(f"{cells}  {mode} {endpoint}")
lines += ["", "Slew at the slow corner (ns) of the 10 worst core-net pins of each state", ""]
for pin in sorted(pins, key=lambda key: -max(states[name]["all_pins"].get(key, 0.0) for name in names)):
    cells = "".join(f"{states[name]['all_pins'][pin]:>{width}.4f}" if pin in states[name]["all_pins"]
                    else f"{'-':>{width}}" for name in names)
    lines.append(f"{cells}  {pin}")
with open(arguments.table, "w") as table:
    table.write("\n".join(lines) + "\n")
print("\n".join(lines[:lines.index("Setup slack at the slow corner (ns) of the 10 worst endpoints of each state") - 1]))

if failures:
    for failure in failures:
        print(f"fill_timing_check: {failure}")
    sys.exit(f"fill_timing_check: {len(failures)} failures, table in {arguments.table}")
print(f"fill_timing_check: every state within its limits, table in {arguments.table}")
