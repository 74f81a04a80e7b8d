#!/usr/bin/env python3
"""Crosstalk on the nets ahead of reset pins: the router's estimate and the coupling share."""

import argparse
import re
import sys

FLAGGED = re.compile(r"\[INFO FLW-0718\] crosstalk estimate: (\S+) may move by ([0-9.]+) of the supply, "
                     r"coupled ([0-9.]+) of ([0-9.]+) fF$")
COUNT = re.compile(r"\[INFO FLW-0720\] crosstalk estimate: ([0-9]+) nets ahead of set or reset pins flagged$")
UNLISTED = re.compile(r"\[WARNING FLW-0719\]")


class Refused(Exception):
    pass


def read_flagged(path):
    flagged = {}
    count = None
    with open(path) as log:
        for number, line in enumerate(log, 1):
            line = line.rstrip("\n")
            if UNLISTED.search(line):
                raise Refused(f"{path}:{number}: the stage could not list every flagged net")
            match = FLAGGED.search(line)
            if match:
                flagged[match.group(1)] = {"estimate": float(match.group(2)),
                                           "share": float(match.group(3)) / float(match.group(4))}
                continue
            match = COUNT.search(line)
            if match:
                count = int(match.group(1))
            elif "FLW-0718" in line or "FLW-0720" in line:
                raise Refused(f"{path}:{number}: unread line: {line}")
    if count is None:
        raise Refused(f"{path}: no count of flagged nets")
    if count != len(flagged):
        raise Refused(f"{path}: {count} nets flagged but {len(flagged)} listed")
    return flagged


def read_capacitance(path, wanted):
    """Ground and coupling capacitance in fF of each wanted net, as its own
    *CAP section lists them. Each coupling is listed under both of its nets,
    so a section's parts add up to the total on its *D_NET line."""
    names = {}
    found = {}
    scale = None
    net = None
    section = None
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*C_UNIT":
                units = {"PF": 1e3, "FF": 1.0}
                if len(fields) != 3 or fields[2] not in units:
                    raise Refused(f"{path}:{number}: unread capacitance unit: {line.strip()}")
                scale = float(fields[1]) * units[fields[2]]
            elif key == "*NAME_MAP":
                section = "names"
            elif section == "names" and key.startswith("*") and key[1:].isdigit():
                names[key] = fields[1].replace("\\", "")
            elif key == "*D_NET":
                section = None
                name = names.get(fields[1], fields[1]).replace("\\", "")
                net = name if name in wanted else None
                if net is not None:
                    if scale is None:
                        raise Refused(f"{path}:{number}: capacitance before its unit")
                    found[net] = {"total": float(fields[2]) * scale, "ground": 0.0, "coupling": 0.0}
            elif key in ("*CONN", "*CAP", "*RES"):
                section = key
            elif key == "*END":
                net = None
                section = None
            elif section == "*CAP" and net is not None:
                if len(fields) == 3:
                    found[net]["ground"] += float(fields[2]) * scale
                elif len(fields) == 4:
                    found[net]["coupling"] += float(fields[3]) * scale
                else:
                    raise Refused(f"{path}:{number}: unread capacitance line: {line.strip()}")
    missing = sorted(set(wanted) - set(found))
    if missing:
        raise Refused(f"{path}: no parasitics for {', '.join(missing)}")
    for name, caps in found.items():
        summed = caps["ground"] + caps["coupling"]
        if abs(summed - caps["total"]) > 0.001 * max(caps["total"], 1e-3):
            raise Refused(f"{path}: {name} totals {caps['total']:.3f} fF but its parts add up to {summed:.3f} fF")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("route_log", help="log of the routing stage")
    parser.add_argument("spef", help="sign-off's extraction at the slow corner")
    parser.add_argument("--net", action="append", default=[], help="a further net to give, flagged or not")
    parser.add_argument("-o", "--output", help="table file")
    arguments = parser.parse_args()

    try:
        flagged = read_flagged(arguments.route_log)
        nets = list(flagged) + [net for net in arguments.net if net not in flagged]
        capacitance = read_capacitance(arguments.spef, set(nets))
    except (Refused, OSError, ValueError) as error:
        print(f"reset_crosstalk: {error}", file=sys.stderr)
        return 1

    # The estimate and the first share come from the routing stage, the
    # capacitance and the last share from sign-off's extraction.
    lines = [f"{'':32s} {'routing stage':>15s}   {'sign-off, slow corner':>28s}",
             f"{'net':32s} {'estimate':>8s} {'share':>6s}   {'coupled fF':>11s} {'total fF':>9s} {'share':>6s}"]
    order = sorted(nets, key=lambda name: (-flagged[name]["estimate"] if name in flagged else 0.0, name))
    for net in order:
        caps = capacitance[net]
        estimate = f"{flagged[net]['estimate']:.2f}" if net in flagged else "-"
        stage = f"{flagged[net]['share']:.2f}" if net in flagged else "-"
        lines.append(f"{net:32s} {estimate:>8s} {stage:>6s}   {caps['coupling']:11.1f} {caps['total']:9.1f} "
                     f"{caps['coupling'] / caps['total']:6.2f}")
    lines.append(f"{len(flagged)} nets flagged by the crosstalk estimate in {arguments.route_log}")
    text = "\n".join(lines) + "\n"
    if arguments.output:
        with open(arguments.output, "w") as table:
            table.write(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
