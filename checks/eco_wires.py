#!/usr/bin/env python3
"""Nets whose wiring differs between the base and the respin, outside the nets that the ECO rerouted."""

import argparse
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def fail(message):
    print(f"eco_wires: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read_nets(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    start = re.search(r"^NETS (\d+) ;", text, re.M)
    end = re.search(r"^END NETS", text, re.M)
    if not units or not start or not end or end.start() < start.end():
        fail(f"{path} has no UNITS or NETS section")
    nets = {}
    for statement in text[start.end():end.start()].split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if not statement.startswith("- "):
            fail(f"{path}: unparsed statement in NETS: {statement[:80]}")
        name = statement.split()[1]
        routed = statement.find("+ ROUTED")
        nets[name] = statement[routed:] if routed >= 0 else ""
    if len(nets) != int(start.group(1)):
        fail(f"{path}: {len(nets)} nets read where NETS gives {start.group(1)}")
    return nets, int(units.group(1))


# wire length of a net's routing, in microns, from the points of each path
def wire_length(routing, units):
    length = 0
    for path in re.split(r"\bNEW\b|\+ ROUTED", routing):
        previous = None
        for x, y in POINT.findall(path):
            if previous is None:
                current = (int(x), int(y))
            else:
                current = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                length += abs(current[0] - previous[0]) + abs(current[1] - previous[1])
            previous = current
    return length / units


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("respin")
    parser.add_argument("touched", help="nets that the ECO destroyed and routed again, one a line")
    parser.add_argument("--report", required=True)
    parser.add_argument("--nets", required=True, help="moved nets, one a line")
    args = parser.parse_args()

    base, base_units = read_nets(args.base)
    respin, respin_units = read_nets(args.respin)
    touched = {plain(line.strip()) for line in open(args.touched) if line.strip()}
    if not touched:
        fail(f"{args.touched} lists no net")
    missing = sorted(name for name in touched if name not in {plain(net) for net in respin})
    if missing:
        fail(f"touched nets not in {args.respin}: {' '.join(missing[:5])}")

    changed = sorted(name for name in base if name in respin and base[name] != respin[name])
    moved = [name for name in changed if plain(name) not in touched]
    removed = sorted(name for name in base if name not in respin)

    with open(args.report, "w") as report:
        report.write(f"base {args.base}: {len(base)} nets\n")
        report.write(f"respin {args.respin}: {len(respin)} nets, {len(respin) - len(base) + len(removed)} new\n")
        report.write(f"rerouted by the ECO: {len(touched)}\n")
        report.write(f"nets of the base with other wires: {len(changed)}, of which outside the ECO: {len(moved)}\n")
        report.write(f"nets of the base that the respin lacks: {len(removed)}\n\n")
        report.write(f"{'net':40} {'base_um':>9} {'respin_um':>9}\n")
        for name in moved:
            report.write(f"{plain(name):40} {wire_length(base[name], base_units):9.1f} "
                         f"{wire_length(respin[name], respin_units):9.1f}\n")
    with open(args.nets, "w") as nets:
        for name in moved:
            nets.write(plain(name) + "\n")
    print(f"{len(moved)} nets outside the ECO have other wires than in the base; {args.report}")


if __name__ == "__main__":
    main()
