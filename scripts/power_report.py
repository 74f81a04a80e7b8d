#!/usr/bin/env python3
# Workload power of a sign-off run by class, unit and register group
import argparse
import json
import math
import re
import sys
import textwrap
from collections import Counter, defaultdict, deque

# Pin directions go by name, as the kit's cells and the SRAM name them. A net
# with loads and no driver stops the report, so a missed output can't pass.
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FIGURES = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
TOLERANCE = 0.01
TOP_GROUPS = 40


def fail(message):
    sys.exit(f"power_report: {message}")


def open_input(path):
    try:
        return open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def read_instances(path):
    """Instance to (cell, internal, switching, total) in W, from sign-off's power table."""
    power = {}
    with open_input(path) as lines:
        if lines.readline().rstrip("\n").split("\t") != HEADER:
            fail(f"{path}:1: not the header {' '.join(HEADER)}")
        for number, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(HEADER):
                    raise ValueError
                internal, switching, leakage, total = (float(field) for field in fields[2:])
                if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                    raise ValueError
            except ValueError:
                fail(f"{path}:{number}: unread line")
            if fields[0] in power:
                fail(f"{path}:{number}: {fields[0]} given twice")
            power[fields[0]] = (fields[1], internal, switching, total)
    if not power:
        fail(f"{path} holds no instance")
    return power


def read_groups(path):
    """Sign-off's group of each instance (clock or sequential), and its clocks with their register counts."""
    groups = {}
    clocks = {}
    finished = False
    with open_input(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if len(words) == 3 and words[0] == "GROUP" and words[1] in ("clock", "sequential"):
                groups[words[2]] = words[1]
            elif len(words) == 4 and words[0] == "CLOCK" and words[3].isdigit():
                clocks[words[1]] = int(words[3])
            elif words == ["SCRIPT", "FINISHED"]:
                finished = True
            else:
                fail(f"{path}:{number}: unread line")
    if not finished or not clocks:
        fail(f"{path} ends before the script finished")
    return groups, clocks


def read_activity(path):
    """Pin or port to (toggle density in 1/s, share of time high)."""
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
    with open_input(path) as lines:
        for number, line in enumerate(lines, 1):
            # the annotation code after the table is not read
            if not line.startswith("set "):
                continue
            match = pattern.fullmatch(line.rstrip("\n"))
            try:
                if not match:
                    raise ValueError
                density, duty = float(match[2]), float(match[3])
            except ValueError:
                fail(f"{path}:{number}: unread line")
            activity[re.sub(r"\\(.)", r"\1", match[1])] = (density, duty)
    if not activity:
        fail(f"{path} holds no activity")
    return activity


def read_figures(path):
    """Sign-off's power figures in mW and the design's name."""
    with open_input(path) as file:
        try:
            report = json.load(file)
        except ValueError:
            fail(f"{path} is not JSON")
    try:
        figures = report["checks"]["power"]["figures"]
        return report.get("name", "?"), {key: float(figures[key]["value"]) for key in FIGURES}
    except (KeyError, TypeError, ValueError) as error:
        fail(f"{path} has no figure checks.power.figures {error}")


class Netlist:
    """Cells, pins and nets of a flat structural netlist."""

    def __init__(self, path):
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.output_ports = {}
        with open_input(path) as file:
            text = re.sub(r"//[^\n]*", "", file.read())
        ports = {}
        aliases = {}
        instance = re.compile(r"(\S+)\s+(\S+)\s*\((.*)\)", re.S)
        connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|[^(){}]*?)\s*\)")
        for statement in text.split(";"):
            statement = statement.strip()
            words = statement.split()
            if not words or words == ["endmodule"] or words[0] in ("module", "wire"):
                continue

            # ports, one net per bit
            if words[0] in ("input", "output"):
                match = re.fullmatch(r"(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)", statement)
                if not match:
                    fail(f"{path}: unread port '{statement[:60]}'")
                if match[2] is None:
                    ports[match[4]] = match[1]
                else:
                    low, high = sorted((int(match[2]), int(match[3])))
                    for bit in range(low, high + 1):
                        ports[f"{match[4]}[{bit}]"] = match[1]
                continue
            if words[0] == "assign":
                match = re.fullmatch(r"assign\s+(\S+)\s*=\s*(\S+)", statement)
                if not match:
                    fail(f"{path}: unread assignment '{statement[:60]}'")
                aliases[net_name(match[1])] = net_name(match[2])
                continue

            # cell instances
            match = instance.fullmatch(statement)
            if not match or connection.sub("", match[3]).strip(" \n\t,"):
                fail(f"{path}: unread statement '{statement[:60]}'")
            name = net_name(match[2])
            self.cells[name] = match[1]
            self.pins[name] = []
            for pin, nets in connection.findall(match[3]):
                bits = nets.strip("{}").split(",") if nets.startswith("{") else [nets]
                for index, net in enumerate(bits):
                    label = f"{pin}[{len(bits) - 1 - index}]" if nets.startswith("{") else pin
                    if net.strip():
                        self.pins[name].append((label, net_name(net)))
        if not self.cells:
            fail(f"{path} holds no cell")

        # drivers and loads; a port is an instance named None
        for name, connections in self.pins.items():
            for pin, net in connections:
                if pin.split("[")[0] in OUTPUT_PINS:
                    if net in self.driver:
                        fail(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in ports.items():
            if direction == "input":
                self.driver[port] = (None, port)
            else:
                self.output_ports[port] = aliases.get(port, port)
                self.loads[self.output_ports[port]].append((None, port))
        undriven = [net for net in self.loads if net not in self.driver]
        if undriven:
            fail(f"{path}: {len(undriven)} nets with loads have no driver, first {undriven[0]}")

    def outputs(self, name):
        return [net for pin, net in self.pins[name] if pin.split("[")[0] in OUTPUT_PINS]

    def inputs(self, name):
        return [net for pin, net in self.pins[name] if pin.split("[")[0] not in OUTPUT_PINS]


def net_name(text):
    return text.strip().lstrip("\\")


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else None


def clock_roots(netlist, classes):
    """Each flip-flop's clock source: the clock gate or the port, reached back through buffers and inverters."""
    roots = {}
    known = {}
    for name in classes:
        if classes[name] != "flop":
            continue
        net = dict(netlist.pins[name])["CLK"]
        path = []
        while net not in known:
            path.append(net)
            source, pin = netlist.driver[net]
            if source is None:
                known[net] = ("port", pin)
            elif pin == "GCLK":
                known[net] = ("gate", source)
            elif len(netlist.inputs(source)) == 1 and len(netlist.outputs(source)) == 1 and len(path) < 100:
                net = netlist.inputs(source)[0]
            else:
                fail(f"the clock of {name} comes through {netlist.cells[source]} {source}, "
                     "neither a buffer, an inverter nor a clock gate")
        for step in path:
            known[step] = known[net]
        roots[name] = known[net]
    return roots


def classify(netlist, power, groups, macro_cell):
    """Class of every instance: clock, flop, latch, logic, physical or macro."""
    missing = [name for name in list(netlist.cells) + list(groups) if name not in power]
    if missing:
        fail(f"{len(missing)} cells of the netlist or sign-off's groups have no power, first {missing[0]}")
    classes = {}
    for name, (cell, *_) in power.items():
        group = groups.get(name)
        pins = {pin for pin, net in netlist.pins.get(name, [])}
        if group and name not in netlist.cells:
            fail(f"{name} of sign-off's group {group} is not in the netlist")
        if cell == macro_cell:
            classes[name] = "macro"
        elif group == "clock":
            classes[name] = "clock"
        elif group == "sequential" and "CLK" in pins:
            classes[name] = "flop"
        elif group == "sequential" and pins & {"GATE", "GATE_N"}:
            classes[name] = "latch"
        elif group == "sequential":
            fail(f"{cell} {name} is sequential but has neither a clock nor a gate pin")
        elif name in netlist.cells and netlist.outputs(name):
            classes[name] = "logic"
        else:
            classes[name] = "physical"
    if "macro" not in classes.values():
        fail(f"no instance of the macro {macro_cell}")
    return classes


def trace_back(netlist, net, stops):
    """Instances of stops that are reached first from a net, back through drivers and cell inputs."""
    found = set()
    seen = {net}
    queue = deque([net])
    while queue:
        name, pin = netlist.driver[queue.popleft()]
        if name is None:
            continue
        if name in stops:
            found.add(name)
            continue
        for step in netlist.inputs(name):
            if step not in seen:
                seen.add(step)
                queue.append(step)
    return found


def reach(netlist, stops, bits):
    """For every net, the bit mask of the stops and output ports that a forward trace from it reaches first."""
    masks = {}
    expanded = set()
    for start in netlist.driver:
        stack = [start]
        while stack:
            net = stack[-1]
            if net in masks:
                stack.pop()
                continue
            steps = [step for name, pin in netlist.loads.get(net, []) if name is not None and name not in stops
                     for step in netlist.outputs(name)]
            if net not in expanded:
                expanded.add(net)
                for step in steps:
                    if step in expanded and step not in masks:
                        fail(f"combinational loop through net {step}")
                    if step not in masks:
                        stack.append(step)
                continue
            mask = 0
            for name, pin in netlist.loads.get(net, []):
                if name is None or name in stops:
                    mask |= bits[name or pin]
            for step in steps:
                mask |= masks[step]
            masks[net] = mask
            stack.pop()
    return masks


def attribute(netlist, power, classes):
    """Power by unit and column in W, with the counts of split and unattributed cells.

    A cell with a hierarchical name belongs to its unit. Every other cell is
    split among the units of the first flip-flops, latches, clock gates, macros
    and output ports that its outputs reach, by their count. An output port
    belongs to the unit that drives most of the registers behind it.
    """
    columns = {"clock": "clock", "gated": "flops", "ungated": "flops", "latch": "flops", "logic": "logic",
               "macro": "macro"}
    gates = {name for name in classes if classes[name] == "clock" and "GCLK" in dict(netlist.pins[name])}
    stops = gates | {name for name, kind in classes.items() if kind in ("gated", "ungated", "latch", "macro")}
    ends = sorted(stops) + sorted(netlist.output_ports)
    bits = {end: 1 << index for index, end in enumerate(ends)}
    masks = reach(netlist, stops, bits)

    # output ports, then the scan lockup latches, which are named flat
    owners = {name: unit_of(name) for name in stops}
    for port, net in netlist.output_ports.items():
        units = Counter(unit_of(name) for name in trace_back(netlist, net, stops) if unit_of(name))
        owners[port] = units.most_common(1)[0][0] if units else None
    unit_masks = defaultdict(int)
    for end, unit in owners.items():
        if unit:
            unit_masks[unit] |= bits[end]

    def reached_units(name):
        mask = 0
        for net in netlist.outputs(name):
            mask |= masks.get(net, 0)
        units = {unit: (mask & unit_mask).bit_count() for unit, unit_mask in unit_masks.items()}
        return {unit: number for unit, number in units.items() if number}

    for name in sorted(name for name in stops if not owners[name]):
        units = reached_units(name)
        if units:
            unit_masks[max(units, key=units.get)] |= bits[name]

    table = defaultdict(lambda: defaultdict(float))
    counts = Counter()
    for name, kind in classes.items():
        total = power[name][3]
        if kind == "physical":
            table["fill and antenna cells"]["physical"] += total
            counts["physical"] += 1
            continue
        if unit_of(name):
            table[unit_of(name)][columns[kind]] += total
            continue
        units = reached_units(name)
        if not units:
            table["unattributed"][columns[kind]] += total
            counts["unattributed"] += 1
            continue
        counts["flat"] += 1
        counts["split"] += len(units) > 1
        reached = sum(units.values())
        for unit, number in units.items():
            table[unit][columns[kind]] += total * number / reached
    return table, counts


def register_groups(power, classes, roots, activity, clock_density):
    """Flip-flops by register: count, W, gated kinds, summed CLK and Q densities."""
    groups = defaultdict(lambda: {"count": 0, "power": 0.0, "gated": set(), "clock": 0.0, "output": 0.0})
    for name, kind in classes.items():
        if kind not in ("gated", "ungated"):
            continue
        register = re.sub(r"(\[\d+\])+$", "", name.split("$")[0])
        register = re.sub(r"\b(gen_\w+?)\[\d+\]", r"\1[*]", register)
        group = groups[register]
        for pin in ("CLK", "Q"):
            if f"{name}.{pin}" not in activity:
                fail(f"no activity for the register pin {name}.{pin}")
        group["count"] += 1
        group["power"] += power[name][3]
        group["gated"].add(roots[name][0] == "gate")
        group["clock"] += activity[f"{name}.CLK"][0] / clock_density
        group["output"] += activity[f"{name}.Q"][0] / (clock_density / 2)
    return groups


def table(header, rows):
    """A reStructuredText simple table, text left and figures right."""
    rows = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for number, row in enumerate(rows):
        cells = [row[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(row[1:], widths[1:])]
        lines.append("  ".join(cells).rstrip())
        if number == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines)


def section(title, header, rows, note):
    return [title, "-" * len(title), "", table(header, rows), "", textwrap.fill(note, 100), ""]


def milliwatts(watts):
    return f"{round(watts * 1e3, 3) + 0.0:.3f}"


def share(part, whole):
    return f"{round(100 * part / whole, 1) + 0.0:.1f} %"


def class_sums(power, classes, figures):
    """Power and count of each class, checked against sign-off's class totals."""
    sums = defaultdict(float)
    for name, kind in classes.items():
        sums[kind] += power[name][3]
    sums["sequential"] = sums["gated"] + sums["ungated"] + sums["latch"]
    sums["combinational"] = sums["logic"] + sums["physical"]
    sums["total"] = sum(power[name][3] for name in classes)
    pairs = [("clock", "clock_power_mw"), ("sequential", "sequential_power_mw"),
             ("combinational", "combinational_power_mw"), ("macro", "macro_power_mw"), ("total", "power_mw")]
    for label, key in pairs:
        if abs(sums[label] * 1e3 - figures[key]) > TOLERANCE * abs(figures[key]):
            fail(f"the {label} power sums to {milliwatts(sums[label])} mW, sign-off reports {figures[key]:.3f} mW")
    return sums, {label: f"{label} {figures[key]:.3f}" for label, key in pairs}


def class_rows(classes, sums, reported):
    count = Counter(classes.values())
    count["sequential"] = count["gated"] + count["ungated"] + count["latch"]
    count["combinational"] = count["logic"] + count["physical"]
    count["total"] = len(classes)
    labels = [("Clock network", "clock"), ("Gated flip-flops", "gated"), ("Ungated flip-flops", "ungated"),
              ("Latches (scan lockup)", "latch"), ("Sequential, sum", "sequential"),
              ("Combinational logic", "logic"), ("Fill and antenna cells", "physical"),
              ("Combinational, sum", "combinational"), ("Macros", "macro"), ("Total", "total")]
    return [[label, f"{count[kind]:,}", milliwatts(sums[kind]), share(sums[kind], sums["total"]),
             reported.get(kind, "")] for label, kind in labels]


def unit_rows(units, attributed, classes, sums):
    flops = Counter(unit_of(name) for name, kind in classes.items() if kind in ("gated", "ungated"))
    columns = ("clock", "flops", "logic", "macro")
    rest = ("unattributed", "fill and antenna cells")
    order = sorted((unit for unit in units if unit not in rest), key=lambda unit: -sum(units[unit].values()))
    rows = []
    labels = {"unattributed": f"unattributed ({attributed['unattributed']:,} cells)",
              "fill and antenna cells": f"fill and antenna cells ({attributed['physical']:,})"}
    for unit in order + list(rest):
        watts = units.get(unit, {})
        rows.append([labels.get(unit, unit), f"{flops.get(unit, 0):,}"] + [milliwatts(watts.get(column, 0.0)) for column in columns]
                    + [milliwatts(sum(watts.values())), share(sum(watts.values()), sums["total"])])
    rows.append(["Total", f"{sum(flops.values()):,}", milliwatts(sums["clock"]), milliwatts(sums["sequential"]),
                 milliwatts(sums["logic"]), milliwatts(sums["macro"]), milliwatts(sums["total"]), "100.0 %"])
    return rows


def register_rows(registers, sums):
    order = sorted(registers, key=lambda register: -registers[register]["power"])
    rows = []
    for register in order[:TOP_GROUPS]:
        group = registers[register]
        gated = {frozenset([True]): "yes", frozenset([False]): "no"}.get(frozenset(group["gated"]), "partly")
        rows.append([f"``{register}``", f"{group['count']:,}", milliwatts(group["power"]),
                     f"{group['power'] * 1e6 / group['count']:.2f}", gated,
                     f"{group['clock'] / group['count']:.3f}", f"{group['output'] / group['count']:.3f}"])
    rest = order[TOP_GROUPS:]
    if rest:
        count = sum(registers[register]["count"] for register in rest)
        watts = sum(registers[register]["power"] for register in rest)
        rows.append([f"{len(rest)} other registers", f"{count:,}", milliwatts(watts),
                     f"{watts * 1e6 / count:.2f}", "", "", ""])
    count = sum(group["count"] for group in registers.values())
    watts = sums["gated"] + sums["ungated"]
    rows.append(["Total", f"{count:,}", milliwatts(watts), f"{watts * 1e6 / count:.2f}", "", "", ""])
    return rows


def main():
    parser = argparse.ArgumentParser(description="Workload power of a sign-off run by class, unit and register group.")
    parser.add_argument("run", help="sign-off run folder")
    parser.add_argument("-o", "--output", help="file that receives the tables as well")
    parser.add_argument("--macro-cell", default="RM_IHPSG13_2P_512x32_c2_bm_bist", help="cell of the SRAM macros")
    args = parser.parse_args()

    # sign-off's figures
    power = read_instances(f"{args.run}/power/instances.tsv")
    groups, clocks = read_groups(f"{args.run}/power/clocks.log")
    activity = read_activity(f"{args.run}/activity/activity.tcl")
    design, figures = read_figures(f"{args.run}/report.json")
    netlist = Netlist(f"{args.run}/layout/final.v")
    main_clock = max(clocks, key=clocks.get)
    if activity.get(main_clock, (0, 0))[0] <= 0:
        fail(f"no activity for the clock {main_clock}")
    clock_density = activity[main_clock][0]

    # classes, units and registers
    classes = classify(netlist, power, groups, args.macro_cell)
    roots = clock_roots(netlist, classes)
    for name, (kind, _) in roots.items():
        classes[name] = "gated" if kind == "gate" else "ungated"
    sums, reported = class_sums(power, classes, figures)
    units, attributed = attribute(netlist, power, classes)
    registers = register_groups(power, classes, roots, activity, clock_density)

    title = f"Workload power of {design}"
    gates = len({source for kind, source in roots.values() if kind == "gate"})
    text = [title, "=" * len(title), "", f"Sign-off run ``{args.run}``, power in mW.", ""]
    text += section(
        "Power by class", ["Class", "Instances", "mW", "Share", "Sign-off mW"], class_rows(classes, sums, reported),
        "The last column gives sign-off's own class totals. A flip-flop is gated when its clock pin is reached "
        f"from the output of one of the {gates} clock gates through buffers and inverters only. The clock gates "
        "belong to the clock network.")
    text += section(
        "Power by unit",
        ["Unit", "Flip-flops", "Clock network", "Flip-flops and latches", "Combinational", "Macros", "Total", "Share"],
        unit_rows(units, attributed, classes, sums),
        "A cell with a hierarchical name belongs to its unit. Every other cell (clock buffers, logic, repair and "
        "hold buffers, scan lockup latches) is split among the units of the first flip-flops, latches, clock "
        "gates, macros and output ports that a forward trace from its outputs reaches, in proportion to their "
        "count, so a clock buffer is split by its sinks. An output port counts for the unit that drives most of "
        f"the registers behind it. Of {attributed['flat']:,} cells so attributed, {attributed['split']:,} were "
        "split among several units.")
    text += section(
        "Register groups", ["Register", "Flip-flops", "mW", "uW each", "Gated", "Clocked", "Changes"],
        register_rows(registers, sums),
        f"The clocked share is the mean toggle density of the group's clock pins over that of {main_clock} "
        f"({clock_density:.6g} per second, two per cycle), which is the share of workload cycles in which the "
        "group takes the clock. The change share is the mean toggle density of the outputs per cycle, the share "
        "of cycles in which a bit of the group changes. For an ungated group the clocked share is 1.0, and the "
        "change share bounds from below how often it loads.")

    report = "\n".join(text)
    print(report)
    if args.output:
        with open(args.output, "w") as file:
            file.write(report + "\n")


if __name__ == "__main__":
    main()
