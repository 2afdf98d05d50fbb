#!/usr/bin/env python3
"""Spare cell list

    python3 scripts/spare_list.py build/flow/6_final.def build/flow/reports/spare_list.tsv
"""

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import SPARE_NAME, read_def  # noqa: E402

SUPPLY_PINS = {"VDD", "VSS"}


def read_lef_pins(path):
    pins = defaultdict(list)
    macro = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 2 and words[0] == "PIN" and words[1] not in SUPPLY_PINS:
                pins[macro].append(words[1])
    return pins


def main():
    parser = argparse.ArgumentParser(description="Spare cell list")
    parser.add_argument("layout", help="DEF, placed or later")
    parser.add_argument("table", help="table to write")
    args = parser.parse_args()

    lef = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef", "sg13g2_stdcell.lef")
    master_pins = read_lef_pins(lef)
    print(f"spares: reading {args.layout}")
    design = read_def(args.layout)
    units = design["units"]

    # Connections of every spare cell, and the loads of each net
    groups = defaultdict(dict)
    for name, item in design["components"].items():
        match = SPARE_NAME.match(name.replace("\\", ""))
        if match:
            groups[int(match.group(1))][match.group(2)] = (name, item)
    pins_of = defaultdict(dict)
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pins_of[instance][pin] = net

    rows = []
    free_total = 0
    for index in sorted(groups):
        members = groups[index]
        x = min(item["x"] for _, item in members.values()) / units
        y = min(item["y"] for _, item in members.values()) / units
        status = sorted({item["status"] for _, item in members.values()})
        rows.append(["group", index, f"g_spare[{index}]", "", f"{x:.2f}", f"{y:.2f}", "", "/".join(status), ""])
        tie_nets = {}
        for member, (name, item) in sorted(members.items()):
            connected = pins_of.get(name, {})
            free = [pin for pin in master_pins[item["master"]] if pin not in connected]
            free_total += len(free)
            rows.append(["cell", index, member, item["master"], f"{item['x'] / units:.2f}", f"{item['y'] / units:.2f}",
                         item["orient"], ",".join(free) or "-", ",".join(f"{pin}={net}".replace("\\", "") for pin, net in sorted(connected.items())) or "-"])
            if item["master"] in ("sg13g2_tielo", "sg13g2_tiehi"):
                for pin, net in connected.items():
                    tie_nets[net] = member
        for net, member in sorted(tie_nets.items()):
            loads = [f"{re.sub(r'^.*[.]', '', instance)}.{pin}" for instance, pin in design["nets"][net]
                     if not (instance in (members[member][0],) and pin in ("L_LO", "L_HI"))]
            rows.append(["tie", index, net.replace("\\", ""), member, "", "", "", str(len(loads)), ",".join(loads)])

    os.makedirs(os.path.dirname(os.path.abspath(args.table)), exist_ok=True)
    with open(args.table, "w") as handle:
        handle.write(f"# Spare groups of {os.path.basename(args.layout)}, written by scripts/spare_list.py\n")
        handle.write("kind\tgroup\tname\tmaster\tx_um\ty_um\torient\tfree_pins_or_loads\tconnections\n")
        for row in rows:
            handle.write("\t".join(str(value) for value in row) + "\n")
    cells = sum(len(members) for members in groups.values())
    print(f"spares: {len(groups)} groups, {cells} cells, {free_total} free pins, table in {args.table}")
    return 0 if groups else 1


if __name__ == "__main__":
    sys.exit(main())
