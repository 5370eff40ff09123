#!/usr/bin/env python3
"""Print the synthesis file list of a design JSON.

Behavioural models of macros (rtl/model/) are left out, because synthesis
takes those cells from their Liberty views as black boxes.
"""
import json
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: design_files.py DESIGN.json")
    with open(sys.argv[1]) as handle:
        design = json.load(handle)
    files = [name for name in design["files"] if not name.startswith("rtl/model/")]
    if not files:
        sys.exit(f"{sys.argv[1]}: no RTL files")
    print(" ".join(files))


if __name__ == "__main__":
    main()
