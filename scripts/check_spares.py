#!/usr/bin/env python3
"""Spare group check

    python3 scripts/check_spares.py [--netlist build/flow/1_synth.v] [--def build/flow/2_floorplan.def [--repaired]]
"""

import argparse
import gzip
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_def  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MAX_TIE_LOADS = 8

# Members of a group and their masters
MEMBERS = {
    "u_tie_low0": "sg13g2_tielo", "u_tie_low1": "sg13g2_tielo", "u_tie_high": "sg13g2_tiehi",
    "u_inv0": "sg13g2_inv_2", "u_inv1": "sg13g2_inv_2",
    "u_nand0": "sg13g2_nand2_2", "u_nand1": "sg13g2_nand2_2",
    "u_nor0": "sg13g2_nor2_2", "u_nor1": "sg13g2_nor2_2",
    "u_aoi": "sg13g2_a21oi_2", "u_oai": "sg13g2_o21ai_1", "u_mux": "sg13g2_mux2_2",
    "u_xor": "sg13g2_xor2_1", "u_buffer": "sg13g2_buf_4", "u_delay": "sg13g2_dlygate4sd3_1",
    "u_flop": "sg13g2_sdfrbp_1",
}
TIE_OUTPUTS = {"sg13g2_tielo": "L_LO", "sg13g2_tiehi": "L_HI"}
OUTPUTS = {"Y", "X"}
FLOP_FREE = {"CLK", "RESET_B", "SCE", "SCD", "Q", "Q_N"}
# Repair may size the flop up in place; the floorplan leaves it the room
REPAIRED_FLOP = "sg13g2_sdfrbp_2"
TIED_INPUTS = 24
NAME = re.compile(r"^g_spare\[(\d+)\]\.u_group\.(\w+)$")


class Checker:
    def __init__(self):
        self.misses = 0

    def check(self, ok, text):
        print(("  ok    " if ok else "  MISS  ") + text)
        if not ok:
            self.misses += 1


def plain(name):
    return name.replace("\\", "").strip()


def read_netlist(path):
    """Cells as name -> (master, {pin: net}), from a flat Yosys netlist."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    cells = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        master, name, body = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", body):
            pins[pin] = plain(net) if net.strip() else None
        cells[plain(name)] = (master, pins)
    return cells


def def_cells(path):
    design = read_def(path)
    cells = {plain(name): (item["master"], {}) for name, item in design["components"].items()}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            name = plain(instance)
            if name in cells:
                cells[name][1][pin] = plain(net)
    return cells


def check_groups(cells, wanted, checker, label, repaired=False):
    loads = defaultdict(int)
    for master, pins in cells.values():
        for pin, net in pins.items():
            if net is not None and pin not in TIE_OUTPUTS.values() and pin not in OUTPUTS | {"Q", "Q_N"}:
                loads[net] += 1

    groups = defaultdict(dict)
    for name, cell in cells.items():
        match = NAME.match(name)
        if match:
            groups[int(match.group(1))][match.group(2)] = cell
    whole = 0
    problems = []
    clock_nets, reset_nets, enable_nets = set(), set(), set()
    for index in sorted(groups):
        members = groups[index]
        missing = [member for member, master in MEMBERS.items()
                   if member not in members or (members[member][0] != master and
                                                not (repaired and member == "u_flop" and members[member][0] == REPAIRED_FLOP))]
        extra = sorted(set(members) - set(MEMBERS))
        if missing or extra:
            problems.append(f"group {index}: missing {', '.join(missing) or 'nothing'}, extra {', '.join(extra) or 'nothing'}")
            continue

        # Tie nets of the group and their loads
        ties = {}
        for member in ("u_tie_low0", "u_tie_low1", "u_tie_high"):
            master, pins = members[member]
            net = pins.get(TIE_OUTPUTS[master])
            ties[net] = master
        if None in ties or len(ties) != 3:
            problems.append(f"group {index}: its three tie cells do not drive three nets")
            continue
        over = [f"{net} {loads[net]}" for net in ties if loads[net] > MAX_TIE_LOADS]
        if over:
            problems.append(f"group {index}: tie nets over {MAX_TIE_LOADS} loads: {', '.join(over)}")
            continue

        # Every gate input and the flop's D on the group's own ties, gate outputs open
        tied = 0
        wrong = []
        for member, (master, pins) in members.items():
            if master in TIE_OUTPUTS:
                continue
            for pin, net in pins.items():
                if member == "u_flop" and pin in FLOP_FREE:
                    continue
                if pin in OUTPUTS:
                    if net is not None:
                        wrong.append(f"{member}.{pin} drives {net}")
                elif net in ties:
                    tied += 1
                else:
                    wrong.append(f"{member}.{pin} on {net}")
        if tied != TIED_INPUTS or wrong:
            problems.append(f"group {index}: {tied} inputs on its ties, wants {TIED_INPUTS}" +
                            (f"; {', '.join(wrong[:4])}" if wrong else ""))
            continue

        flop = members["u_flop"][1]
        clock_nets.add(flop.get("CLK"))
        reset_nets.add(flop.get("RESET_B"))
        enable_nets.add(flop.get("SCE"))
        whole += 1

    print(f"{label}: {len(groups)} groups named, {whole} whole")
    for problem in problems[:10]:
        print(f"        {problem}")
    checker.check(whole == len(groups) == wanted, f"{whole} whole groups of {len(groups)}, SPARE_GROUPS {wanted}")
    checker.check(clock_nets == {"clk"}, f"spare flops clocked by {', '.join(sorted(map(str, clock_nets))) or 'nothing'}")
    if repaired:
        print("        reset and scan enable of the spare flops not judged here: repair buffers both nets")
        return
    checker.check(len(reset_nets) == 1 and None not in reset_nets,
                  f"spare flops reset by {', '.join(sorted(map(str, reset_nets))) or 'nothing'}")
    checker.check(enable_nets == {"scan_en"}, f"spare flops enabled by {', '.join(sorted(map(str, enable_nets))) or 'nothing'}")


def main():
    parser = argparse.ArgumentParser(description="Spare group check")
    parser.add_argument("--netlist", help="synthesized netlist")
    parser.add_argument("--def", dest="layout", help="floorplan or later DEF")
    parser.add_argument("--repaired", action="store_true", help="the DEF is from after design repair")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl", "monteria_eq.sv"))
    args = parser.parse_args()

    with open(args.rtl) as handle:
        match = re.search(r"localparam\s+int\s+SPARE_GROUPS\s*=\s*(\d+)", handle.read())
    checker = Checker()
    checker.check(match is not None, f"SPARE_GROUPS in {os.path.relpath(args.rtl, ROOT)}")
    wanted = int(match.group(1)) if match else -1
    checker.check(bool(args.netlist or args.layout), "a netlist or a DEF to read")

    if args.netlist:
        print(f"check: reading {args.netlist}")
        check_groups(read_netlist(args.netlist), wanted, checker, "netlist")
    if args.layout:
        print(f"check: reading {args.layout}")
        check_groups(def_cells(args.layout), wanted, checker, "layout", args.repaired)

    if checker.misses:
        print(f"check: FAILED, {checker.misses} misses")
        return 1
    print("check: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
