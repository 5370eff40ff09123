#!/usr/bin/env python3
"""Count the cells of a mapped Verilog netlist by module and by Vt flavour.

Hierarchical netlists are expanded from the top module, so every instance of
a kept module counts. Modules that synthesis made unique per instance
(name$path) are summed under their RTL name. Cells that are neither kit cells
nor modules of the netlist (SRAM macros, hardened blocks) count as macros.
Exits non-zero when the SLVT share is above the limit.
"""
import argparse
import re
import sys
from collections import Counter, defaultdict

MODULE = re.compile(r"^\s*module\s+(\\?\S+?)\s*[(;]", re.M)
INSTANCE = re.compile(r"^\s*(\\?[A-Za-z_][\w$\\.\[\]]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def read_modules(path):
    with open(path) as handle:
        text = handle.read()
    modules = {}
    for body in text.split("endmodule"):
        match = MODULE.search(body)
        if not match:
            continue
        cells = Counter()
        for cell, _name in INSTANCE.findall(body[match.end():]):
            if cell not in KEYWORDS:
                cells[cell] += 1
        modules[match.group(1)] = cells
    return modules


def expand(modules, name, totals, by_module, factor):
    rtl_name = name.lstrip("\\").split("$")[0]
    for cell, count in modules[name].items():
        if cell in modules:
            by_module[cell.lstrip("\\").split("$")[0]][0] += factor * count
            expand(modules, cell, totals, by_module, factor * count)
        else:
            totals[cell] += factor * count
            if FLAVOUR.search(cell):
                by_module[rtl_name][1] += factor * count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--max-slvt", type=float, default=32.0, help="percent of cells")
    args = parser.parse_args()

    modules = read_modules(args.netlist)
    if args.top not in modules:
        sys.exit(f"{args.netlist}: no module {args.top}")
    totals = Counter()
    by_module = defaultdict(lambda: [0, 0])
    by_module[args.top][0] = 1
    expand(modules, args.top, totals, by_module, 1)

    flavours = Counter()
    for cell, count in totals.items():
        match = FLAVOUR.search(cell)
        flavours[{"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}[match.group(1)] if match else "macro"] += count
    cells = sum(count for flavour, count in flavours.items() if flavour != "macro")
    if cells == 0:
        sys.exit(f"{args.netlist}: no kit cells")
    flops = sum(count for cell, count in totals.items() if re.match(r"(DFF|SDF)", cell))

    print(f"{'module':24} {'instances':>9} {'cells':>8}")
    for name, (instances, count) in sorted(by_module.items(), key=lambda item: -item[1][1]):
        print(f"{name:24} {instances:9d} {count:8d}")
    print(f"cells {cells} flops {flops} macros {flavours['macro']}")
    for flavour in ("LVT", "RVT", "SLVT", "SRAM"):
        print(f"{flavour} {flavours[flavour]} {100.0 * flavours[flavour] / cells:.1f}%")
    share = 100.0 * flavours["SLVT"] / cells
    if share > args.max_slvt:
        print(f"FAIL SLVT share {share:.1f}% is above {args.max_slvt}%")
        sys.exit(1)


if __name__ == "__main__":
    main()
