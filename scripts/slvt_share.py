#!/usr/bin/env python3
"""Share of SLVT standard cells in a netlist or a cell list, limit 32%.

The input is a Verilog netlist (.v, .sv) or a cell list with one master name
a line, optionally followed by a count. Physical-only cells (taps, fill,
decap) and macros are left out of both counts.
"""
import argparse
import re
import sys
from collections import Counter

LIMIT = 32.0
STANDARD = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILL|DECAP)")
INSTANCE = re.compile(r"^\s*(\\?[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


def fail(message):
    print(f"FAIL slvt_share: {message}")
    sys.exit(1)


def count_netlist(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    masters = Counter()
    for master, _name in INSTANCE.findall(text):
        if master not in KEYWORDS:
            masters[master.lstrip("\\")] += 1
    return masters


def count_list(text, path):
    masters = Counter()
    for number, line in enumerate(text.splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) > 2 or (len(fields) == 2 and not fields[1].isdigit()):
            fail(f"{path}:{number}: cannot parse {line.strip()!r}")
        masters[fields[0]] += int(fields[1]) if len(fields) == 2 else 1
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("path", help="netlist or cell list of one level")
    parser.add_argument("--limit", type=float, default=LIMIT)
    args = parser.parse_args()

    try:
        with open(args.path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"{error}")
    if args.path.endswith((".v", ".sv", ".vg")):
        masters = count_netlist(text)
    else:
        masters = count_list(text, args.path)

    flavours = Counter()
    physical = 0
    for master, count in masters.items():
        match = STANDARD.search(master)
        if not match:
            continue
        if PHYSICAL.match(master):
            physical += count
            continue
        flavours[match.group(1)] += count
    total = sum(flavours.values())
    if total == 0:
        fail(f"no standard cells in {args.path}")

    share = 100.0 * flavours["SL"] / total
    for name, key in (("LVT", "L"), ("RVT", "R"), ("SLVT", "SL")):
        print(f"{name} {flavours[key]} {100.0 * flavours[key] / total:.1f}%")
    print(f"standard cells {total}, physical-only cells left out {physical}")
    print(f"slvt_share {share:.2f}% (limit {args.limit:.1f}%)")
    if share > args.limit:
        print(f"FAIL slvt_share: {share:.2f}% of the cells are SLVT, above {args.limit:.1f}%")
        sys.exit(1)
    print("PASS slvt_share")


if __name__ == "__main__":
    main()
