#!/usr/bin/env python3
"""Scan chains of a flat gate netlist, traced from each scan_out back to its scan_in."""

import argparse
import os
import re
import sys

CHAINS = 8
CORE_CHAINS = 7
HELD_HIGH = ("test_mode", "scan_en")


def read_liberty(paths):
    cells = {}
    cell = None
    pin = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match:
                    cell = cells.setdefault(match.group(1), {"dir": {}, "func": {}})
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                if match and pin:
                    cell["dir"][pin] = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and pin:
                    cell["func"][pin] = match.group(1)
    return cells


def plain(token):
    token = token.strip()
    return token[1:] if token.startswith("\\") else token


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    module = re.search(r"\bmodule\s+(\w+)", text)
    if not module:
        sys.exit(f"{path}: no module")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction

    # instance: type, name (plain or escaped), then the pin list
    instances = {}
    spelling = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    for cell_type, name, body in pattern.findall(text):
        if cell_type in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", body):
            pins[pin] = plain(net)
            spelling[plain(net)] = net.strip() + (" " if net.startswith("\\") else "")
        instances[plain(name)] = (cell_type, pins)
    if re.search(r"^\s*assign\b", text, re.M):
        sys.exit(f"{path}: assign statements are not followed by this trace")
    return module.group(1), ports, instances, spelling


def evaluate(function, values):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*&+|^()']", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return 1 - primary()
        if token == "(":
            value = expression()
            take()
        elif token in ("0", "1"):
            value = int(token)
        else:
            value = values[token]
        while peek() == "'":
            take()
            value = 1 - value
        return value

    def product():
        value = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value &= primary()
        return value

    def exclusive():
        value = product()
        while peek() == "^":
            take()
            value ^= product()
        return value

    def expression():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value |= exclusive()
        return value

    return expression()


class Netlist:
    def __init__(self, ports, instances, cells):
        self.ports = ports
        self.instances = instances
        self.cells = cells
        self.drivers = {}
        self.held = {}
        for name, (cell_type, pins) in instances.items():
            cell = cells.get(cell_type)
            if cell is None:
                continue
            for pin, net in pins.items():
                if cell["dir"].get(pin) == "output":
                    self.drivers.setdefault(net, []).append((name, pin))
        for name, direction in ports.items():
            if direction == "input":
                self.drivers.setdefault(name, []).append((None, name))

    def driver(self, net):
        found = self.drivers.get(net, [])
        if len(found) != 1:
            return None
        return found[0]

    def cell(self, name):
        return self.cells[self.instances[name][0]]

    def is_flop(self, name):
        cell = self.cells.get(self.instances[name][0])
        return cell is not None and "SCD" in cell["dir"] and "CLK" in cell["dir"]

    def inputs(self, name):
        cell_type, pins = self.instances[name]
        directions = self.cells[cell_type]["dir"]
        return {pin: net for pin, net in pins.items() if directions.get(pin) == "input"}

    def constant(self, net, depth=0):
        # value that test mode holds on the net, or None
        if net not in self.held:
            self.held[net] = self.held_value(net, depth)
        return self.held[net]

    def held_value(self, net, depth):
        if depth > 256:
            return None
        source = self.driver(net)
        if source is None:
            return None
        name, pin = source
        if name is None:
            return 1 if pin in HELD_HIGH else None
        if self.is_flop(name):
            return None
        function = self.cell(name)["func"].get(pin)
        inputs = self.inputs(name)
        if function is None:
            return None
        if not inputs:
            return evaluate(function, {})
        values = {}
        for input_pin, input_net in inputs.items():
            value = self.constant(input_net, depth + 1)
            if value is None:
                return None
            values[input_pin] = value
        return evaluate(function, values)

    def source_port(self, net):
        # input port behind a net through buffers and inverters, and the number of inversions
        inversions = 0
        for _ in range(256):
            source = self.driver(net)
            if source is None:
                return None, inversions
            name, pin = source
            if name is None:
                return pin, inversions
            inputs = self.inputs(name)
            function = self.cell(name)["func"].get(pin)
            if len(inputs) != 1 or function is None:
                return None, inversions
            (input_pin, input_net), = inputs.items()
            low = evaluate(function, {input_pin: 0})
            if low == evaluate(function, {input_pin: 1}):
                return None, inversions
            inversions += low
            net = input_net
        return None, inversions

    def clock_root(self, net):
        # port behind a clock pin through buffers and clock gates, and the number of inversions
        inversions = 0
        for _ in range(256):
            source = self.driver(net)
            if source is None:
                return None, inversions
            name, pin = source
            if name is None:
                return pin, inversions
            inputs = self.inputs(name)
            if pin == "GCLK" and "CLK" in inputs:
                net = inputs["CLK"]
                continue
            function = self.cell(name)["func"].get(pin)
            if len(inputs) != 1 or function is None:
                return None, inversions
            (input_pin, input_net), = inputs.items()
            if evaluate(function, {input_pin: 1}) == 0:
                inversions += 1
            net = input_net
        return None, inversions

    def step_back(self, name, pin):
        # a gate passes the chain on the one input that test mode leaves free
        function = self.cell(name)["func"].get(pin)
        if function is None:
            return None, None, f"{name} ({self.instances[name][0]}) has no function on {pin}"
        held = {}
        free = []
        for input_pin, input_net in self.inputs(name).items():
            value = self.constant(input_net)
            if value is None:
                free.append(input_pin)
            else:
                held[input_pin] = value
        if not free:
            return None, None, f"cut at {name} ({self.instances[name][0]}), which test mode holds constant"
        if len(free) > 1:
            return None, None, f"{name} ({self.instances[name][0]}) has more than one input free in test mode"
        input_pin = free[0]
        low = evaluate(function, dict(held, **{input_pin: 0}))
        high = evaluate(function, dict(held, **{input_pin: 1}))
        if low == high:
            return None, None, f"{name} ({self.instances[name][0]}) is blocked in test mode"
        return self.inputs(name)[input_pin], low, None


def trace_chain(netlist, index):
    net = f"scan_out[{index}]"
    reversed_chain = []
    seen = set()
    parity = 0
    for _ in range(1_000_000):
        source = netlist.driver(net)
        if source is None:
            return None, None, f"chain {index}: cut at net {net}, which has no single driver"
        name, pin = source
        if name is None:
            if pin != f"scan_in[{index}]":
                return None, None, f"chain {index}: reaches port {pin} instead of scan_in[{index}]"
            break
        if netlist.is_flop(name):
            if name in seen:
                return None, None, f"chain {index}: loop at {name}"
            seen.add(name)
            if pin not in ("Q", "Q_N"):
                return None, None, f"chain {index}: {name} drives the chain from {pin}"
            if "Q" not in netlist.instances[name][1]:
                return None, None, f"chain {index}: {name} has no Q net to observe"
            reversed_chain.append([name, parity ^ (pin == "Q_N")])
            parity = 0
            net = netlist.instances[name][1].get("SCD")
            if net is None:
                return None, None, f"chain {index}: {name} has no SCD connection"
            continue
        net, inverting, fault = netlist.step_back(name, pin)
        if fault:
            return None, None, f"chain {index}: {fault}"
        parity ^= inverting
    else:
        return None, None, f"chain {index}: no end found"

    # inversion of each flop's state and of scan_out against scan_in
    chain = list(reversed(reversed_chain))
    links = [parity] + [link for _, link in chain]
    state = []
    cumulative = 0
    for (name, _), link in zip(chain, links):
        cumulative ^= link
        state.append((name, cumulative))
    out_parity = cumulative ^ links[-1] if chain else parity
    return state, out_parity, None


def read_stitch_report(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(\d+)\s+(\w+)\s+(\d+)\s+\d+\s+(\S+)\s+\.\.\.\s+(\S+)\s*$", line)
            if match:
                chains[int(match.group(1))] = (match.group(2), int(match.group(3)),
                                               match.group(4).replace("\\", ""), match.group(5).replace("\\", ""))
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--stitch-report", help="chain table written by the scan stitch")
    parser.add_argument("--report", required=True)
    parser.add_argument("--include", required=True, help="include file for the shift testbench")
    args = parser.parse_args()

    for path in [args.netlist, args.stitch_report, *args.liberty]:
        if path and not os.path.isfile(path):
            print(f"scan chain trace failed: no file {path}")
            return 1
    cells = read_liberty(args.liberty)
    _, ports, instances, spelling = read_netlist(args.netlist)
    netlist = Netlist(ports, instances, cells)
    faults = []

    flops = {name for name in instances if netlist.is_flop(name)}
    if not flops:
        faults.append("no scan flop in the netlist")

    chains = []
    for index in range(CHAINS):
        state, out_parity, fault = trace_chain(netlist, index)
        if fault:
            faults.append(fault)
            chains.append(None)
        else:
            chains.append((state, out_parity))

    # every flop in exactly one chain
    owner = {}
    for index, traced in enumerate(chains):
        if traced is None:
            continue
        for name, _ in traced[0]:
            if name in owner:
                faults.append(f"{name} is in chain {owner[name]} and chain {index}")
            owner[name] = index
    missing = sorted(flops - set(owner))
    if missing and all(chains):
        faults.append(f"{len(missing)} flops are in no chain, such as {', '.join(missing[:5])}")

    # shift enable and clock of every chained flop
    wrong_enable = []
    for name in owner:
        port, inversions = netlist.source_port(instances[name][1].get("SCE", ""))
        if port != "scan_en" or inversions % 2:
            wrong_enable.append(name)
    if wrong_enable:
        faults.append(f"{len(wrong_enable)} flops take SCE from elsewhere than scan_en, such as {', '.join(wrong_enable[:5])}")
    for name, index in sorted(owner.items()):
        expected = "clk" if index < CORE_CHAINS else "apb_pclk"
        root, inversions = netlist.clock_root(instances[name][1].get("CLK", ""))
        if root != expected or inversions % 2:
            faults.append(f"chain {index}: {name} is clocked from {root}"
                          f"{' inverted' if inversions % 2 else ''}, not {expected}")

    # against the table that the stitch wrote
    if not args.stitch_report:
        print("stitch table not given, chains not compared with it")
    else:
        stitched = read_stitch_report(args.stitch_report)
        if sorted(stitched) != list(range(CHAINS)):
            faults.append(f"{args.stitch_report} does not list chains 0 to {CHAINS - 1}")
        for index, traced in enumerate(chains):
            if traced is None or index not in stitched:
                continue
            clock, count, first, last = stitched[index]
            expected = "clk" if index < CORE_CHAINS else "apb_pclk"
            if clock != expected:
                faults.append(f"chain {index}: stitched on {clock}, not {expected}")
            names = [name for name, _ in traced[0]] or ["-"]
            if (count, first, last) != (len(traced[0]), names[0], names[-1]):
                faults.append(f"chain {index}: traced {len(traced[0])} flops {names[0]} ... {names[-1]}, "
                              f"stitched {count} flops {first} ... {last}")

    with open(args.report, "w") as report:
        report.write(f"{'chain':<6} {'clock':<9} {'flops':>6} {'inverted':>8}  first ... last\n")
        for index, traced in enumerate(chains):
            clock = "clk" if index < CORE_CHAINS else "apb_pclk"
            if traced is None:
                report.write(f"{index:<6} {clock:<9} {'broken':>6}\n")
                continue
            state, out_parity = traced
            report.write(f"{index:<6} {clock:<9} {len(state):>6} {out_parity:>8}  "
                         f"{state[0][0] if state else '-'} ... {state[-1][0] if state else '-'}\n")
        for fault in faults:
            report.write(f"FAULT {fault}\n")
    with open(args.report) as report:
        sys.stdout.write(report.read())

    if faults:
        print(f"scan chain trace failed: {len(faults)} faults in {args.netlist}")
        return 1

    # lengths, parities, and the state net and name of every flop in chain order
    longest = max(len(state) for state, _ in chains)
    with open(args.include, "w") as include:
        include.write(f"localparam int CHAINS = {CHAINS};\n")
        include.write(f"localparam int LONGEST = {longest};\n")
        include.write("localparam int CHAIN_LENGTH [CHAINS] = '{%s};\n"
                      % ", ".join(str(len(state)) for state, _ in chains))
        include.write("localparam bit CHAIN_INVERTED [CHAINS] = '{%s};\n"
                      % ", ".join(str(out_parity) for _, out_parity in chains))
        masks = []
        for state, _ in chains:
            mask = sum(parity << position for position, (_, parity) in enumerate(state))
            masks.append(f"{longest}'h{mask:x}")
        include.write("localparam bit [LONGEST-1:0] STATE_INVERTED [CHAINS] = '{%s};\n" % ", ".join(masks))
        include.write(f"localparam string TRACED_NETLIST = \"{args.netlist}\";\n")
        include.write("wire [LONGEST-1:0] state [CHAINS];\n")
        include.write("string flop_name [CHAINS][LONGEST];\n")
        for index, (state, _) in enumerate(chains):
            include.write(f"\n// chain {index}\n")
            for position, (name, _) in enumerate(state):
                q_net = spelling[instances[name][1]["Q"]]
                include.write(f"assign state[{index}][{position}] = dut.{q_net};\n")
        include.write("\ninitial begin\n")
        for index, (state, _) in enumerate(chains):
            for position, (name, _) in enumerate(state):
                include.write(f"  flop_name[{index}][{position}] = \"{name}\";\n")
        include.write("end\n")
    print(f"traced {sum(len(state) for state, _ in chains)} flops in {CHAINS} chains, longest {longest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
