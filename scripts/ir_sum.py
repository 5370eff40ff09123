#!/usr/bin/env python3
"""Static IR drop of the slice and the top together, limit 3% of the supply.

Each level's own share (1% slice, 2% top) is held by its sign-off run; this
script adds the two figures, because a slice sees the drop of the top grid
in front of its own.
"""
import argparse
import json
import sys

LIMIT = 3.0


def fail(message):
    print(f"FAIL ir_sum: {message}")
    sys.exit(1)


def drop(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"{path}: {error}")
    value = report.get("figures", {}).get("ir_drop_pct")
    if value is None:
        value = report.get("checks", {}).get("ir", {}).get("figures", {}).get("ir_drop_pct")
    if not isinstance(value, (int, float)):
        fail(f"{path} has no ir_drop_pct figure")
    return float(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", default="build/signoff/rdm_slice/report.json")
    parser.add_argument("--top", default="build/signoff/icefield_rdm/report.json")
    args = parser.parse_args()

    slice_drop = drop(args.slice)
    top_drop = drop(args.top)
    total = slice_drop + top_drop
    print(f"slice {slice_drop:.3f}%, top {top_drop:.3f}%")
    print(f"ir_drop_sum {total:.3f}% (limit {LIMIT:.1f}%)")
    if total > LIMIT:
        print(f"FAIL ir_sum: {total:.3f}% is above {LIMIT:.1f}%")
        sys.exit(1)
    print("PASS ir_sum")


if __name__ == "__main__":
    main()
