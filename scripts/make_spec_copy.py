#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

DECLARATION = re.compile(r"^\s*(module|package|interface)\s+(?:automatic\s+|static\s+)?([A-Za-z_]\w*)", re.M)
PREFIX = "spec_"


def declared_names(text):
    return [(kind, name) for kind, name in DECLARATION.findall(text)]


def main():
    parser = argparse.ArgumentParser(
        description="Copy the frozen specification RTL with every module and package renamed to "
        f"{PREFIX}<name>, so that it can be elaborated next to rtl/. Macro models in model/ keep "
        "their names and are not copied, and kit cells are never renamed.")
    parser.add_argument("--spec", default="rtl_spec", help="frozen RTL folder (default rtl_spec)")
    parser.add_argument("--out", required=True, help="build folder for the renamed copy")
    parser.add_argument("--rtl", default="rtl", help="current RTL folder, for the completeness check (default rtl)")
    args = parser.parse_args()

    spec = Path(args.spec)
    sources = sorted(spec.glob("*.sv"))
    if not sources:
        sys.exit(f"make_spec_copy.py: no .sv files in {spec}")

    # names to rename
    texts = {path: path.read_text() for path in sources}
    renamed = {}
    packages = set()
    for path, text in texts.items():
        names = declared_names(text)
        if len(names) != 1:
            sys.exit(f"make_spec_copy.py: {path} declares {len(names)} modules or packages, expected one")
        kind, name = names[0]
        if name in renamed:
            sys.exit(f"make_spec_copy.py: {name} is declared twice")
        renamed[name] = PREFIX + name
        if kind == "package":
            packages.add(path)

    # macro models keep their names, so a model that declares a spec module is an error
    for path in sorted((spec / "model").glob("*.sv")):
        for _kind, name in declared_names(path.read_text()):
            if name in renamed:
                sys.exit(f"make_spec_copy.py: model {path} declares {name}, which the RTL declares too")

    # whole identifiers only, never inside a longer name or after a hierarchy dot
    pattern = re.compile(r"(?<![\w$.`\\])(" + "|".join(map(re.escape, sorted(renamed))) + r")(?![\w$])")

    # a module of the current RTL that the frozen copy uses but does not declare would bind to
    # the current version in the combined build and hide a difference, so it is an error
    current = set()
    for path in sorted(Path(args.rtl).glob("*.sv")):
        current.update(name for _kind, name in declared_names(path.read_text()))
    missing = sorted(current - set(renamed))
    if missing:
        used = re.compile(r"(?<![\w$.`\\])(" + "|".join(map(re.escape, missing)) + r")(?![\w$])")
        for path, text in texts.items():
            for match in sorted(set(used.findall(text))):
                sys.exit(f"make_spec_copy.py: {path} uses {match}, which {spec} does not declare")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for stale in out.glob("*.sv"):
        stale.unlink()

    written = []
    for path in sorted(sources, key=lambda item: (item not in packages, item.name)):
        text = pattern.sub(lambda match: renamed[match.group(1)], texts[path])
        target = out / (PREFIX + path.name)
        target.write_text(text)
        written.append(target)

    # packages first, for the compile order
    (out / "files.txt").write_text("".join(f"{path}\n" for path in written))
    print(f"make_spec_copy.py: {len(written)} files, {len(packages)} package(s) renamed into {out}")


if __name__ == "__main__":
    main()
