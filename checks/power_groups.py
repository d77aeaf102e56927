#!/usr/bin/env python3
"""Power, cell area and registers of a routed level by group and by unit.

Power comes from the per-instance table of a sign-off power run, area from the
cells' LEF sizes, and the groups from the routed netlist. A logic cell counts
to the unit of the nearest register or macro that its output reaches.
"""
import argparse
import collections
import csv
import re
import sys

FLOP = re.compile(r"^sg13g2_(s?dfr|dll|dlh|sdf)")
FILL = re.compile(r"^sg13g2_(fill|decap)")
TIE = re.compile(r"^sg13g2_(tiehi|tielo|antennanp)")
CLOCK_CELL = re.compile(r"^sg13g2_(buf_|inv_|s?lgcp_)")


def read_lef(paths):
    size, direction = {}, collections.defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                size[macro] = float(words[1]) * float(words[3])
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                direction[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return size, direction


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    cells = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(body):
        master, name, pins = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)", pins):
            if net:
                connections[pin] = net.strip().lstrip("\\")
        cells[name] = (master, connections)
    return cells


def unit_of(name):
    if name.startswith("spare_"):
        return "spares"
    first = name.split(".")[0]
    return first if first.startswith("u_") else "top"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--power", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--netlist", required=True, help="routed netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", default=["clk", "apb_pclk"])
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    size, direction = read_lef(args.lef)
    cells = read_netlist(args.netlist)
    power = {}
    for row in csv.DictReader(open(args.power), delimiter="\t"):
        power[row["instance"]] = float(row["total_w"]) * 1e3
    missing = [name for name in cells if name not in power]
    unknown = sorted({master for master, _ in cells.values() if master not in size})
    if unknown:
        sys.exit(f"no LEF size for {unknown[:5]}")
    if len(missing) > 0:
        sys.exit(f"{len(missing)} netlist instances have no power row, first {missing[:3]}")

    loads = collections.defaultdict(list)
    driver = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            kind = direction[master].get(pin, "INPUT")
            if kind == "OUTPUT":
                driver[net] = name
            else:
                loads[net].append((name, pin))

    # clock network, from the clock ports through buffers, inverters and clock gates
    clock_cells = set()
    frontier = list(args.clocks)
    seen = set(frontier)
    while frontier:
        net = frontier.pop()
        for name, pin in loads[net]:
            master, pins = cells[name]
            if FLOP.match(master) or master.startswith("RM_") or not CLOCK_CELL.match(master):
                continue
            if master.startswith(("sg13g2_lgcp", "sg13g2_slgcp")) and pin != "CLK":
                continue
            clock_cells.add(name)
            for out_pin, out_net in pins.items():
                if direction[master].get(out_pin) == "OUTPUT" and out_net not in seen:
                    seen.add(out_net)
                    frontier.append(out_net)

    def group(name):
        master = cells[name][0]
        if master.startswith("RM_"):
            return "macros"
        if FILL.match(master):
            return "fill"
        if TIE.match(master):
            return "ties and diodes"
        if name in clock_cells:
            return "clock network"
        if FLOP.match(master):
            return "spare registers" if name.startswith("spare_") else "registers"
        if name.startswith("spare_"):
            return "spare logic"
        return "combinational"

    groups = {name: group(name) for name in cells}

    # logic cells by the nearest register or macro that they feed
    unit = {}
    queue = collections.deque()
    for name, kind in groups.items():
        if kind in ("registers", "macros", "spare registers", "spare logic"):
            unit[name] = unit_of(name)
            queue.append(name)
    while queue:
        name = queue.popleft()
        master, pins = cells[name]
        for pin, net in pins.items():
            if direction[master].get(pin) == "OUTPUT":
                continue
            source = driver.get(net)
            if source and source not in unit and groups[source] == "combinational":
                unit[source] = unit[name]
                queue.append(source)
    for name, kind in groups.items():
        if kind == "combinational" and name not in unit:
            unit[name] = "to ports"

    label = f" ({args.label})" if args.label else ""
    total = sum(power[name] for name in cells)
    print(f"power by group{label}, mW of {total:.2f}")
    by_group = collections.defaultdict(lambda: [0.0, 0.0, 0])
    for name, kind in groups.items():
        by_group[kind][0] += power[name]
        by_group[kind][1] += size[cells[name][0]]
        by_group[kind][2] += 1
    print(f"{'group':18s} {'mW':>8s} {'area um2':>11s} {'cells':>7s}")
    for kind in ("clock network", "registers", "spare registers", "combinational", "spare logic", "ties and diodes", "macros", "fill"):
        mw, area, count = by_group[kind]
        print(f"{kind:18s} {mw:8.2f} {area:11.0f} {count:7d}")
    standard = sum(size[cells[n][0]] for n, k in groups.items() if k not in ("macros", "fill"))
    print(f"standard cells without macros and fill: {standard:.0f} um2")

    print(f"\nclock network{label}")
    kinds = collections.Counter()
    kind_power = collections.Counter()
    for name in clock_cells:
        master = cells[name][0]
        if re.match(r"clk_g?pad_", name):
            role = "balancing delay buffers"
        elif name.startswith("clk_early_"):
            role = "read macros' leaves"
        elif name.startswith("clk_trunk"):
            role = "trunk"
        elif "lgcp" in master:
            role = "clock gates"
        else:
            role = "tree buffers"
        kinds[(role, master)] += 1
        kind_power[(role, master)] += power[name]
    for (role, master), count in sorted(kinds.items()):
        print(f"{role:24s} {master:18s} {count:5d} {kind_power[(role, master)]:7.2f} mW")
    leaves = 0
    for name in clock_cells:
        master, pins = cells[name]
        out = [net for pin, net in pins.items() if direction[master].get(pin) == "OUTPUT"]
        if out and len(loads[out[0]]) == 1 and CLOCK_CELL.match(cells[loads[out[0]][0][0]][0]):
            leaves += 1
    print(f"clock cells that drive one clock cell alone: {leaves}")

    print(f"\nby unit{label}")
    print(f"{'unit':18s} {'registers':>9s} {'area um2':>10s} {'mW':>7s}")
    by_unit = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name, kind in groups.items():
        if kind in ("registers", "combinational", "spare registers", "spare logic"):
            entry = by_unit[unit[name]]
            entry[0] += kind.endswith("registers")
            entry[1] += size[cells[name][0]]
            entry[2] += power[name]
    for name, (registers, area, mw) in sorted(by_unit.items(), key=lambda item: -item[1][1]):
        print(f"{name:18s} {registers:9d} {area:10.0f} {mw:7.2f}")

    print(f"\ncell sizes{label}")
    mix = collections.defaultdict(lambda: [0, 0.0])
    for name, kind in groups.items():
        if kind in ("combinational", "spare logic"):
            strength = re.search(r"_(\d+)$", cells[name][0])
            key = f"drive {strength.group(1)}" if strength else "other"
            mix[key][0] += 1
            mix[key][1] += size[cells[name][0]]
    for key, (count, area) in sorted(mix.items()):
        print(f"{key:10s} {count:7d} {area:10.0f} um2")


if __name__ == "__main__":
    main()
