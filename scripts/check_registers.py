#!/usr/bin/env python3
"""Register name comparison

    python3 scripts/check_registers.py build/flow/1_synth.v build/eco1/flow/1_synth.v
"""

import argparse
import os
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")

# Yosys ends a flip-flop's name with the type it had before mapping ($_DFFE_PN0P_ and the like)
TYPE_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def sequential_cells(liberty):
    """Names of the cells that hold an ff or latch group."""
    with open(liberty) as handle:
        text = handle.read()
    names = set()
    parts = re.split(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", text)
    for name, body in zip(parts[1::2], parts[2::2]):
        if re.search(r"\b(ff|latch|ff_bank|latch_bank)\s*\(", body):
            names.add(name)
    return names


def registers(netlist, sequential):
    """Register instances of a netlist as {module.name: cell}."""
    found = {}
    module = ""
    with open(netlist) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "module":
                module = words[1].split("(")[0]
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) in sequential:
                name = match.group(2).lstrip("\\")
                found[f"{module}.{name}"] = match.group(1)
    return found


def base_name(name):
    suffix = TYPE_SUFFIX.search(name)
    return (name[:suffix.start()], suffix.group(0)) if suffix else (name, "")


def main():
    parser = argparse.ArgumentParser(description="Register name comparison")
    parser.add_argument("before", help="netlist of the start")
    parser.add_argument("after", help="netlist to compare")
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms",
                                                          "ihp-sg13g2", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib"))
    parser.add_argument("--show", type=int, default=20, help="names listed for each difference")
    args = parser.parse_args()

    for path in (args.before, args.after, args.liberty):
        if not os.path.isfile(path):
            print(f"cannot read {path}")
            print("REGISTERS FAIL")
            return 1

    sequential = sequential_cells(args.liberty)
    print(f"registers: {len(sequential)} sequential cells in {os.path.basename(args.liberty)}")
    before = registers(args.before, sequential)
    after = registers(args.after, sequential)
    print(f"registers: {len(before)} in {args.before}, {len(after)} in {args.after}")

    failed = not sequential or not before or not after
    if failed:
        print("no register found, so nothing can be compared")

    # Split the differences into registers that changed only their Yosys type and the rest
    added = dict(base_name(name) for name in set(after) - set(before))
    removed = dict(base_name(name) for name in set(before) - set(after))
    groups = [
        (f"only in {args.after}", sorted(base + added[base] for base in set(added) - set(removed))),
        (f"only in {args.before}", sorted(base + removed[base] for base in set(removed) - set(added))),
        ("with another Yosys type, so another name",
         sorted(f"{base}: {removed[base]} to {added[base]}" for base in set(added) & set(removed))),
    ]
    for label, names in groups:
        if names:
            failed = True
            print(f"{label}: {len(names)}")
            for name in names[:args.show]:
                print(f"  {name}")
            if len(names) > args.show:
                print(f"  and {len(names) - args.show} more")

    print("REGISTERS FAIL" if failed else "REGISTERS PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
