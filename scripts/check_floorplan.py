#!/usr/bin/env python3
"""Floorplan check

    python3 scripts/check_floorplan.py build/flow/2_floorplan.def [--placed build/flow/3_place.def]
"""

import argparse
import gzip
import os
import re
import sys
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Macro roles: master, instance pattern, edge orientation
SRAMS = {
    "buffer A": ("RM_IHPSG13_1P_256x48_c2_bm_bist", r"u_burst_buffer\.u_half0\.", "N"),
    "buffer B": ("RM_IHPSG13_1P_256x48_c2_bm_bist", r"u_burst_buffer\.u_half1\.", "FS"),
    "predictor store": ("RM_IHPSG13_1P_64x64_c2_bm_bist", r"u_pred_store\.", "N"),
    "decisions": ("RM_IHPSG13_2P_256x32_c2_bm_bist", r"u_decisions\.", "FS"),
    "metric differences": ("RM_IHPSG13_1P_256x64_c2_bm_bist", r"u_metrics\.", "N"),
    "soft reorder": ("RM_IHPSG13_1P_256x32_c2_bm_bist", r"u_soft_memory\.", "FS"),
}

# Port sides
SIDES = [
    (r"smp_|tap_", "west"),
    (r"soft_", "east"),
    (r"apb_|irq$|pclk$|presetn$", "north"),
    (r"clk$|rst_n$|scan_|test_mode$", "south"),
]


class Checker:
    def __init__(self):
        self.misses = 0

    def check(self, ok, text):
        print(("  ok    " if ok else "  MISS  ") + text)
        if not ok:
            self.misses += 1


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+([\w.]+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    return sizes


def read_def(path):
    """Die, rows, components, pins, blockages, special shapes and net connections of a DEF."""
    design = {
        "units": 1000.0, "die": None, "rows": [], "components": {}, "pins": {},
        "blockages": [], "special_layers": set(), "nets": {},
    }
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    design["units"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in die.groups())
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        design["rows"].append((x, y, x + count_x * step_x, y + max(count_y * step_y, 3780)))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not match:
            continue
        name, master = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        halo = re.search(r"\+ HALO (?:SOFT )?(\d+) (\d+) (\d+) (\d+)", entry)
        design["components"][name] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else 0,
            "y": int(place.group(3)) if place else 0,
            "orient": place.group(4) if place else "N",
            "halo": tuple(int(value) for value in halo.groups()) if halo else None,
        }

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";\n"):
        match = re.search(r"-\s+(\S+)\s+\+ NET (\S+)", entry)
        if not match:
            continue
        layers = set(re.findall(r"\+ LAYER (\S+)", entry))
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        design["pins"][match.group(1)] = {
            "net": match.group(2),
            "special": "+ SPECIAL" in entry,
            "layers": layers,
            "x": int(place.group(1)) if place else None,
            "y": int(place.group(2)) if place else None,
        }

    blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if blockages:
        for match in re.finditer(r"- PLACEMENT( \+ SOFT)?.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", blockages.group(1)):
            design["blockages"].append((bool(match.group(1)), tuple(int(value) for value in match.groups()[1:])))

    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if special:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW) (\S+)", special.group(1)))

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for entry in section.split(";\n"):
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        head = entry.split("+ ROUTED")[0]
        design["nets"][match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", head)
    return design


def box_of(component, sizes, units):
    width, height = sizes[component["master"]]
    x = component["x"] / units
    y = component["y"] / units
    return (x, y, x + width, y + height)


def side_of(pin, die):
    x, y = pin["x"], pin["y"]
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def check_floorplan(design, settings, sizes, checker, label):
    units = design["units"]
    die = design["die"]
    core = (
        min(row[0] for row in design["rows"]) / units,
        min(row[1] for row in design["rows"]) / units,
        max(row[2] for row in design["rows"]) / units,
        max(row[3] for row in design["rows"]) / units,
    )
    print(f"{label}: core {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um")

    # Find each SRAM by master and instance name
    srams = {}
    for role, (master, pattern, _) in SRAMS.items():
        found = [name for name, item in design["components"].items()
                 if item["master"] == master and re.match(pattern, name.replace("\\", ""))]
        checker.check(len(found) == 1, f"{role} found once ({master})")
        if len(found) == 1:
            srams[role] = (found[0], design["components"][found[0]])
    if len(srams) != len(SRAMS):
        return

    # Orientation, status and keep-outs
    halo = float(settings["macro_halo"])
    for role, (name, item) in srams.items():
        expected = SRAMS[role][2]
        checker.check(item["orient"] == expected, f"{role} is {item['orient']}, wants {expected}")
        checker.check(item["status"] in ("FIXED", "FIRM"), f"{role} is fixed")
        checker.check(item["halo"] is not None and min(item["halo"]) >= halo * units,
                      f"{role} has a halo of at least {halo:g} um")

    # Positions against the core edges
    boxes = {role: box_of(item, sizes, units) for role, (name, item) in srams.items()}
    reach = halo
    west, south, east, north = core
    checker.check(boxes["buffer A"][0] - west <= reach and north - boxes["buffer A"][3] <= reach, "buffer A in the north-west corner")
    checker.check(boxes["buffer B"][0] - west <= reach and boxes["buffer B"][1] - south <= reach, "buffer B in the south-west corner")
    checker.check(north - boxes["predictor store"][3] <= reach and boxes["predictor store"][0] >= boxes["buffer A"][2],
                  "predictor store on the north edge east of buffer A")
    checker.check(boxes["decisions"][1] - south <= reach and boxes["decisions"][0] >= boxes["buffer B"][2],
                  "decisions on the south edge east of buffer B")
    checker.check(east - boxes["metric differences"][2] <= reach and east - boxes["soft reorder"][2] <= reach,
                  "metric differences and soft reorder against the east edge")
    checker.check(boxes["metric differences"][1] > boxes["soft reorder"][3], "metric differences above soft reorder")

    # Channels that macro pins face
    channel = float(settings["min_channel"])
    band = boxes["metric differences"][1] - boxes["soft reorder"][3]
    checker.check(band >= channel, f"traceback band {band:.0f} um, at least {channel:g}")
    pairs = [("predictor store", "metric differences", "below"), ("decisions", "soft reorder", "above")]
    for role, other, where in pairs:
        first, second = boxes[role], boxes[other]
        if first[0] < second[2] and second[0] < first[2]:
            gap = first[1] - second[3] if where == "below" else second[1] - first[3]
            checker.check(gap >= channel, f"channel {where} the {role} {gap:.0f} um, at least {channel:g}")

    # Blockages
    checker.check(any(soft for soft, _ in design["blockages"]), "soft placement blockage at a channel mouth")

    # Pin sides
    wrong = []
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        for pattern, side in SIDES:
            if re.match(pattern, name):
                if pin["x"] is None or side_of(pin, die) != side:
                    wrong.append(f"{name} ({'unplaced' if pin['x'] is None else side_of(pin, die)}, wants {side})")
                break
        else:
            wrong.append(f"{name} (no side given)")
    checker.check(not wrong, "every signal pin on its edge" + ("" if not wrong else ": " + ", ".join(wrong[:8])))

    # APB pins in the gap east of the store
    apb = [design["pins"][name]["x"] / units for name in design["pins"] if name.startswith("apb_")]
    room = east - boxes["predictor store"][2]
    checker.check(bool(apb) and min(apb) >= boxes["predictor store"][2] and room >= float(settings["apb_pin_gap"]),
                  f"APB pins east of the predictor store, in a gap of {room:.0f} um")
    soft = [design["pins"][name]["y"] / units for name in design["pins"] if name.startswith("soft_")]
    checker.check(bool(soft) and min(soft) >= boxes["soft reorder"][3] and max(soft) <= boxes["metric differences"][1],
                  "soft pins beside the traceback band")

    # Layers
    top = settings["max_signal_layer"]
    signal_layers = set()
    for pin in design["pins"].values():
        if not pin["special"]:
            signal_layers |= pin["layers"]
    allowed = {"Metal2", "Metal3", "Metal4", "Metal5"}
    checker.check(top == "Metal5", f"top signal layer in the flow is {top}")
    checker.check(signal_layers <= allowed, f"signal pins on {', '.join(sorted(signal_layers))}")
    supply = set()
    for pin in design["pins"].values():
        if pin["special"]:
            supply |= pin["layers"]
    checker.check(supply == {"TopMetal1"}, f"supply pins on {', '.join(sorted(supply)) or 'nothing'}")
    checker.check("TopMetal2" not in design["special_layers"] | signal_layers | supply, "TopMetal2 unused")
    return core


def check_utilization(design, sizes, settings, core, checker):
    area = 0.0
    for item in design["components"].values():
        width, height = sizes[item["master"]]
        area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    target = float(settings["core_utilization"])
    utilization = area / core_area
    checker.check(abs(utilization - target) <= 0.02, f"start utilization {100 * utilization:.1f}%, target {100 * target:.0f}%")
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    wanted = float(settings["core_aspect"])
    checker.check(abs(aspect - wanted) <= 0.02, f"core aspect {aspect:.3f}, target {wanted:g}")


def trace_chains(design, checker, settings):
    """Follow each scan_in pin through buffers, hold delay cells and scan flops to a scan_out pin."""
    driven_by = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            driven_by[(instance, pin)] = net
    components = design["components"]

    # Next scan flop or scan_out port behind a net, looking through buffers
    def next_hop(net):
        queue = [net]
        seen = set()
        while queue:
            current = queue.pop(0)
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in design["nets"].get(current, []):
                if instance == "PIN" and pin.startswith("scan_out"):
                    return "port", pin
                if pin == "SCD":
                    return "flop", instance
                master = components.get(instance, {}).get("master", "")
                if pin == "A" and master.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
                    queue.append(driven_by.get((instance, "X")))
        return None, None

    chains = 0
    for name, pin in sorted(design["pins"].items()):
        if not name.startswith("scan_in"):
            continue
        net = pin["net"]
        length = 0
        end = None
        visited = set()
        while net and net not in visited:
            visited.add(net)
            kind, target = next_hop(net)
            if kind == "port":
                end = target
                break
            if kind != "flop":
                break
            length += 1
            net = driven_by.get((target, "Q"))
        checker.check(end is not None and length > 0, f"chain from {name} reaches {end or 'no scan_out'} through {length} flops")
        if end is not None and length > 0:
            chains += 1
    wanted = int(settings["scan_chain_count"])
    checker.check(chains == wanted, f"{chains} scan chains stitched, target {wanted}")


def main():
    parser = argparse.ArgumentParser(description="Floorplan check")
    parser.add_argument("floorplan", help="floorplan DEF")
    parser.add_argument("--placed", help="placed DEF, for the chains and the pins after placement")
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow", "setup.tcl"))
    args = parser.parse_args()

    settings = read_settings(args.settings)
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    sizes = read_lef_sizes([os.path.join(platform, "sg13g2_stdcell.lef")] +
                           [os.path.join(sram, name) for name in sorted(os.listdir(sram))])
    checker = Checker()

    print(f"check: flow settings in {os.path.relpath(args.settings, ROOT)}")
    checker.check(float(settings["core_utilization"]) == 0.52, f"core utilization setting {settings['core_utilization']}")
    checker.check(float(settings["core_aspect"]) == 1.5, f"core aspect setting {settings['core_aspect']}")
    checker.check(float(settings["min_channel"]) >= 80, f"channel setting {settings['min_channel']} um")
    checker.check(float(settings["apb_pin_gap"]) >= 100, f"APB pin gap setting {settings['apb_pin_gap']} um")
    checker.check(float(settings["macro_halo"]) > 0, f"halo setting {settings['macro_halo']} um")

    print(f"check: reading {args.floorplan}")
    design = read_def(args.floorplan)
    core = check_floorplan(design, settings, sizes, checker, "floorplan")
    if core:
        check_utilization(design, sizes, settings, core, checker)

    if args.placed:
        print(f"check: reading {args.placed}")
        placed = read_def(args.placed)
        check_floorplan(placed, settings, sizes, checker, "placement")
        trace_chains(placed, checker, settings)

    if checker.misses:
        print(f"check: FAILED, {checker.misses} misses")
        return 1
    print("check: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
