#!/usr/bin/env python3
"""Trace the scan chains of a flat netlist against the level's settings.

Chains are followed through buffers, inverters and lock-up latches. Fails
when a chain is missing, broken or crosses clocks, when a chain enters a
hardened block through other than one lock-up latch or has one between flops, when a flop is in no
chain or has no scan twin, when an SE pin is not on scan_en, or when a chain
ends on a synchronizer's first stage or leads from it into another flop.
"""
import argparse
import re
import sys
from collections import defaultdict

BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
# lock-up latches on a chain pass the bit through, open while the clock is low
LOCKUP = re.compile(r"^DLL")


def strip(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace(" ", "")


class Netlist:
    def __init__(self, path, top):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        start = re.search(r"\bmodule\s+\\?%s\b" % re.escape(top), text)
        if not start:
            sys.exit(f"{path}: no module {top}")
        body = text[start.end():text.index("endmodule", start.end())]
        self.cells = {}
        self.pins = {}
        self.sinks = defaultdict(list)
        alias = {}
        statements = [s.strip() for s in body.split(";")]
        for statement in statements:
            if not statement or statement.startswith(("input", "output", "inout", "wire", "(")):
                continue
            if statement.startswith("assign"):
                left, right = statement[len("assign"):].split("=", 1)
                alias[strip(left)] = strip(right)
                continue
            match = re.match(r"(\\?\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not match:
                continue
            cell, name, connections = match.group(1), strip(match.group(2)), match.group(3)
            self.cells[name] = strip(cell)
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s{}]+)\s*\)", connections):
                pins[pin] = strip(net)
            # bus pins of blocks, most significant bit first
            for pin, bits in re.findall(r"\.(\w+)\s*\(\s*\{(.*?)\}\s*\)", connections, re.S):
                bits = [strip(bit) for bit in re.findall(r"\\\S+\s|[^,\s]+", bits)]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            self.pins[name] = pins
        self.alias = alias

        def root(net):
            seen = set()
            while net in alias and net not in seen:
                seen.add(net)
                net = alias[net]
            return net

        self.root = root
        for name, pins in self.pins.items():
            for pin, net in pins.items():
                self.pins[name][pin] = root(net)
                self.sinks[root(net)].append((name, pin))

    def is_output_pin(self, cell, pin):
        if cell.startswith("SDFH") or cell.startswith("DFF"):
            return pin in ("QN", "Q")
        if BUFFER.match(cell):
            return pin == "Y"
        if cell.startswith("ICG"):
            return pin == "GCLK"
        return False


def settings(path):
    with open(path) as handle:
        text = handle.read()
    chains = {}
    match = re.search(r"set scan_chains \{(.*)\}\s*$", text, re.M)
    if not match:
        sys.exit(f"{path}: no scan_chains")
    for clock, ports in re.findall(r"(\w+)\s+\{([\d\s]+)\}", match.group(1)):
        for port in ports.split():
            chains[int(port)] = clock
    slice_chains = re.search(r"set scan_slice_chains (\d+)", text)
    slice_master = re.search(r"set slice_master (\w+)", text)
    return chains, int(slice_chains.group(1)) if slice_chains else 0, slice_master.group(1) if slice_master else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--settings", required=True)
    args = parser.parse_args()

    chains, slice_chains, slice_master = settings(args.settings)
    net = Netlist(args.netlist, args.top)
    errors = []

    scan_flops = {name for name, cell in net.cells.items() if cell.startswith("SDFH")}
    plain = [name for name, cell in net.cells.items() if cell.startswith("DFF")]
    if plain:
        errors.append(f"{len(plain)} plain flops, for example {plain[0]}")
    if not scan_flops:
        errors.append("no scan flops")

    # nets fed by a port through buffers, and the flops clocked from them
    def fanout_nets(start):
        reached = {start}
        queue = [start]
        while queue:
            current = queue.pop()
            for name, pin in net.sinks.get(current, []):
                cell = net.cells[name]
                follow = (BUFFER.match(cell) and pin == "A") or (cell.startswith("ICG") and pin == "CLK")
                if follow:
                    for out_pin, out_net in net.pins[name].items():
                        if net.is_output_pin(cell, out_pin) and out_net not in reached:
                            reached.add(out_net)
                            queue.append(out_net)
        return reached

    clock_of = {}
    for clock in set(chains.values()):
        for clock_net in fanout_nets(net.root(clock)):
            for name, pin in net.sinks.get(clock_net, []):
                if name in scan_flops and pin == "CLK":
                    clock_of[name] = clock
    enable_nets = fanout_nets(net.root("scan_en"))
    for name in scan_flops:
        if net.pins[name].get("SE") not in enable_nets:
            errors.append(f"{name}: SE not on scan_en")
            break

    blocks = sorted((name for name, cell in net.cells.items() if cell == slice_master),
                    key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
    expected = dict(chains)
    for number, block in enumerate(blocks):
        for chain in range(slice_chains):
            expected[number * slice_chains + chain] = block

    # scan loads of a net, looking through buffers and inverters
    def scan_loads(start, end):
        found = []
        queue = [(start, 0, 0)]
        seen = {start}
        while queue:
            current, inverted, latches = queue.pop()
            if current == end:
                found.append(("end", None, None, inverted, latches))
            for name, pin in net.sinks.get(current, []):
                cell = net.cells[name]
                if name in scan_flops and pin == "SI":
                    found.append(("flop", name, net.pins[name]["QN"], inverted, latches))
                elif cell == slice_master and pin.startswith("scan_in"):
                    found.append(("block", name, net.pins[name].get(pin.replace("scan_in", "scan_out")), inverted, latches))
                elif BUFFER.match(cell) and pin == "A" and net.pins[name]["Y"] not in seen:
                    seen.add(net.pins[name]["Y"])
                    queue.append((net.pins[name]["Y"], inverted + bool(INVERTER.match(cell)), latches))
                elif LOCKUP.match(cell) and pin == "D" and net.pins[name].get("Q") not in seen | {None}:
                    seen.add(net.pins[name]["Q"])
                    queue.append((net.pins[name]["Q"], inverted, latches + 1))
        return found

    # second stage of each synchronizer: the flop whose D the first stage's QN
    # reaches through at most two gates
    twin = {}
    for name in scan_flops:
        if "stage1" not in name:
            continue
        nets = {net.pins[name]["QN"]}
        frontier = set(nets)
        for _depth in range(2):
            following = set()
            for current in frontier:
                for gate, pin in net.sinks.get(current, []):
                    cell = net.cells[gate]
                    if cell.startswith(("SDFH", "DFF", "ICG")) or cell == slice_master or not cell.endswith(("_L", "_R", "_SL")):
                        continue
                    for out_pin, out_net in net.pins[gate].items():
                        if out_pin in ("Y", "CON", "SN") and out_pin != pin:
                            following.add(out_net)
            frontier = following
            nets |= following
        twins = [gate for current in nets for gate, pin in net.sinks.get(current, []) if gate in scan_flops and pin == "D"]
        if len(twins) != 1:
            errors.append(f"first stage {name} drives {len(twins)} flops")
        else:
            twin[name] = twins[0]

    visited = set()
    for port in sorted(expected):
        owner = expected[port]
        current = net.root(f"scan_in[{port}]")
        end = net.root(f"scan_out[{port}]")
        length = 0
        inversions = 0
        previous = None
        moved = False
        while True:
            loads = scan_loads(current, end)
            if moved and any(load[0] == "end" for load in loads):
                break
            loads = [load for load in loads if load[0] != "end"]
            if len(loads) != 1:
                errors.append(f"chain {port}: {len(loads)} scan loads on net {current} after {length} flops")
                break
            kind, name, current, inverted, latches = loads[0]
            inversions += inverted
            moved = True
            if kind == "block":
                if owner != name:
                    errors.append(f"chain {port}: runs through {name}, expected {owner}")
                if latches != 1:
                    errors.append(f"chain {port}: enters {name} through {latches} lock-up latches, not one")
                continue
            if latches:
                errors.append(f"chain {port}: {latches} lock-up latches ahead of {name}")
            if name in visited:
                errors.append(f"chain {port}: {name} seen twice")
                break
            visited.add(name)
            length += 1
            inversions += 1
            if owner in chains.values() and clock_of.get(name) != owner:
                errors.append(f"chain {port} on {owner}: {name} is on {clock_of.get(name)}")
            if previous in twin and name != twin[previous]:
                errors.append(f"chain {port}: first stage {previous} feeds {name}")
            previous = name
        if previous in twin:
            errors.append(f"chain {port}: ends on first stage {previous}")
        if owner in chains.values() and length == 0:
            errors.append(f"chain {port}: no flops")
        kind = f"through {owner}" if owner in blocks else f"{length} flops on {owner}, {inversions} inversions"
        print(f"chain {port}: {kind}")

    missing = scan_flops - visited
    if missing:
        errors.append(f"{len(missing)} scan flops in no chain, for example {sorted(missing)[0]}")
    print(f"chains {len(expected)}, scan flops {len(scan_flops)}, in chains {len(visited)}")
    for error in errors:
        print(f"FAIL {error}")
    if errors:
        sys.exit(1)
    print("PASS scan chains")


if __name__ == "__main__":
    main()
