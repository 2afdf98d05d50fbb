#!/usr/bin/env python3
"""Floorplan and netlist faults for the spare and floorplan checks

    python3 tests/cases/spare_bad/generate.py build/flow/2_floorplan.def build/flow/1_synth.v [build/flow/3_place.def]
"""

import gzip
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.dirname(HERE)
GROUP_MOVED = 7
GROUP_MISSING = 60
MOVE_X = 20160
OTHER_DIE = "DIEAREA ( 0 0 ) ( 2208960 1481760 ) ;"
CELL_MISSING = (3, "u_xor")
TIE_OVERLOADED = (9, "u_inv1")
FAR_PLACE = (300000, 20460)


def prune(text):
    """Drop the signal nets and all but the first shape of each supply net, which the floorplan check never reads."""
    text = re.sub(r"^NETS \d+ ;.*?^END NETS\n", "NETS 0 ;\nEND NETS\n", text, flags=re.M | re.S)

    def first_shape(match):
        lines = match.group(0).splitlines(keepends=True)
        kept = []
        for line in lines:
            if line.lstrip().startswith("NEW "):
                continue
            kept.append(line)
        return "".join(kept)

    section = re.search(r"^SPECIALNETS \d+ ;.*?^END SPECIALNETS\n", text, re.M | re.S)
    special = re.sub(r"^    - .*?;\n", lambda match: first_shape(match).rstrip(" ;\n") + " ;\n", section.group(0), flags=re.M | re.S)
    return text[:section.start()] + special + text[section.end():]


def spare_entry(line, index):
    return re.match(r"^    - g_spare\\\[%d\\\]\.u_group\.\w+ " % index, line)


def move_group(text):
    lines = []
    for line in text.splitlines(keepends=True):
        if spare_entry(line, GROUP_MOVED):
            line = re.sub(r"\( (\d+) (\d+) \)", lambda match: f"( {int(match.group(1)) + MOVE_X} {match.group(2)} )", line)
        if spare_entry(line, GROUP_MISSING):
            continue
        lines.append(line)
    text = "".join(lines)
    count = len(re.findall(r"^    - ", re.search(r"^COMPONENTS \d+ ;.*?^END COMPONENTS", text, re.M | re.S).group(0), re.M))
    return re.sub(r"^COMPONENTS \d+ ;", f"COMPONENTS {count} ;", text, flags=re.M)


def move_pin(text):
    """soft_valid from the east edge to the north edge among the APB pins, on Metal2."""
    pattern = r"(    - soft_valid \+ NET soft_valid .*?\n)      \+ PORT\n        \+ LAYER \S+ .*?\n        \+ PLACED .*? ;\n"
    replacement = (r"\1      + PORT\n        + LAYER Metal2 ( -100 -360 ) ( 100 360 )\n"
                   "        + PLACED ( 1700160 1477620 ) N ;\n")
    moved, count = re.subn(pattern, replacement, text, flags=re.S)
    assert count == 1
    return moved


def spare_netlist(text):
    """The spare cells of a synthesized netlist, one cell dropped and one tie net given a ninth load."""
    cells = []
    current = None
    for line in text.splitlines(keepends=True):
        if current is None:
            match = re.match(r"^  sg13g2_\w+ \\g_spare\[(\d+)\]\.u_group\.(\w+) ", line)
            if match:
                current = [(int(match.group(1)), match.group(2)), line]
            continue
        current.append(line)
        if line.startswith("  );"):
            cells.append(current)
            current = None
    kept = []
    for key, *lines in cells:
        if key == CELL_MISSING:
            continue
        cell = "".join(lines)
        if key == TIE_OVERLOADED:
            cell = cell.replace(".tie_low0 ", ".tie_high ")
        kept.append(cell)
    return "module monteria_eq ();\n" + "".join(kept) + "endmodule\n"


def far_cell(text):
    """SRAMs, spare groups and two placed cells of a placed DEF, one of them moved onto buffer B, far from every group."""
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    entries = re.findall(r"^    - .*?;\n", section.group(1), re.M | re.S)
    kept = [entry for entry in entries if " RM_IHPSG13" in entry or "g_spare" in entry]
    others = [entry for entry in entries if entry not in kept and "+ PLACED" in entry][:2]
    others[1] = re.sub(r"\( -?\d+ -?\d+ \)", f"( {FAR_PLACE[0]} {FAR_PLACE[1]} )", others[1])
    kept += others
    components = f"COMPONENTS {len(kept)} ;\n" + "".join(kept) + "END COMPONENTS"
    return text[:section.start()] + components + text[section.end():]


def write(path, text):
    with gzip.GzipFile(path, "wb", mtime=0) as handle:
        handle.write(text.encode())
    print(f"cases: wrote {os.path.relpath(path, os.getcwd())} ({os.path.getsize(path)} bytes)")


def main():
    floorplan, netlist = sys.argv[1:3]
    if len(sys.argv) > 3:
        with open(sys.argv[3]) as handle:
            write(os.path.join(HERE, "far_cell.def.gz"), far_cell(prune(handle.read())))
    with open(floorplan) as handle:
        text = prune(handle.read())
    write(os.path.join(HERE, "moved_group.def.gz"), move_group(text))
    write(os.path.join(HERE, "other_die.def.gz"), re.sub(r"^DIEAREA .*?;", OTHER_DIE, text, flags=re.M))
    write(os.path.join(CASES, "floorplan_bad", "monteria_eq_floorplan.def.gz"), move_pin(text))
    with open(netlist) as handle:
        write(os.path.join(HERE, "spare_cells.v.gz"), spare_netlist(handle.read()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
