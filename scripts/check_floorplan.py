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

# Frozen outline of release 1.1, in database units
FROZEN_DIE = (0, 0, 2203200, 1477980)
FROZEN_CORE = (10080, 11340, 2193120, 1466640)

# Spare group rows, lower first, as the floorplan sets them
SPARE_ROWS = [
    ["u_tie_low0", "u_tie_low1", "u_tie_high", "u_mux", "u_flop"],
    ["u_inv0", "u_inv1", "u_nand0", "u_nand1", "u_nor0", "u_nor1", "u_aoi", "u_oai", "u_xor", "u_buffer", "u_delay"],
]
SPARE_NAME = re.compile(r"^g_spare\[(\d+)\]\.u_group\.(\w+)$")
SPARE_MAX_DISTANCE = 200.0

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
        "blockages": [], "special_layers": set(), "nets": {}, "row_orients": [],
    }
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    design["units"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in die.groups())
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups()[:2] + match.groups()[3:])
        design["rows"].append((x, y, x + count_x * step_x, y + max(count_y * step_y, 3780)))
        design["row_orients"].append(match.group(3))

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


def check_outline(design, core, checker, label):
    units = design["units"]
    frozen_core = tuple(value / units for value in FROZEN_CORE)
    checker.check(design["die"] == FROZEN_DIE,
                  f"{label} die {' '.join(str(value) for value in design['die'])}, frozen {' '.join(str(value) for value in FROZEN_DIE)}")
    checker.check(all(abs(a - b) < 1e-6 for a, b in zip(core, frozen_core)),
                  f"{label} core {' '.join(f'{value:.2f}' for value in core)}, frozen {' '.join(f'{value:.2f}' for value in frozen_core)}")


def spare_count():
    with open(os.path.join(ROOT, "rtl", "monteria_eq.sv")) as handle:
        match = re.search(r"localparam\s+int\s+SPARE_GROUPS\s*=\s*(\d+)", handle.read())
    return int(match.group(1)) if match else None


def spare_groups(design):
    groups = defaultdict(dict)
    for name, item in design["components"].items():
        match = SPARE_NAME.match(name.replace("\\", ""))
        if match:
            groups[int(match.group(1))][match.group(2)] = item
    return groups


def spare_places(design, settings, sizes):
    """The places that the floorplan's rule gives, from the DEF's own SRAMs, blockages and rows."""
    sys.path.insert(0, os.path.join(ROOT, "scripts"))
    from spare_grid import grid_places, gap_place

    units = design["units"]
    keepouts = []
    for role, (master, pattern, _) in SRAMS.items():
        for name, item in design["components"].items():
            if item["master"] == master and re.match(pattern, name.replace("\\", "")):
                width, height = sizes[master]
                halo = item["halo"] or (0, 0, 0, 0)
                keepouts.append((item["x"] - halo[0], item["y"] - halo[1],
                                 item["x"] + round(width * units) + halo[2], item["y"] + round(height * units) + halo[3]))
    for _, box in design["blockages"]:
        keepouts.append(box)
    core = (min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
            max(row[2] for row in design["rows"]), max(row[3] for row in design["rows"]))
    member_master = {
        "u_flop": "sg13g2_sdfrbp_1", "u_tie_low0": "sg13g2_tielo", "u_tie_low1": "sg13g2_tielo",
        "u_tie_high": "sg13g2_tiehi", "u_inv0": "sg13g2_inv_2", "u_inv1": "sg13g2_inv_2",
        "u_nand0": "sg13g2_nand2_2", "u_nand1": "sg13g2_nand2_2", "u_nor0": "sg13g2_nor2_2",
        "u_nor1": "sg13g2_nor2_2", "u_aoi": "sg13g2_a21oi_2", "u_oai": "sg13g2_o21ai_1",
        "u_mux": "sg13g2_mux2_2", "u_xor": "sg13g2_xor2_1", "u_buffer": "sg13g2_buf_4",
        "u_delay": "sg13g2_dlygate4sd3_1",
    }
    width = max(sum(round(sizes[member_master[member]][0] * units) for member in row) for row in SPARE_ROWS)
    site = round(0.48 * units)
    row = round(3.78 * units)
    size = (width, 2 * row)
    pitch = round(float(settings["spare_pitch"]) * units)
    deep = round(float(settings["spare_depth"]) * units)
    places = grid_places(core, keepouts, size, site, row, pitch, deep)
    places.append(gap_place(core, (keepouts[1][2], keepouts[3][0]), size, site, row))
    return places, size, keepouts, core


def check_spares(design, settings, sizes, checker, label):
    """Group count, fixed cells on the computed places, on rows, clear of keep-outs and of each other."""
    units = design["units"]
    groups = spare_groups(design)
    wanted = spare_count()
    checker.check(wanted is not None and len(groups) == wanted, f"{label}: {len(groups)} spare groups, SPARE_GROUPS {wanted}")
    places, size, keepouts, core = spare_places(design, settings, sizes)
    checker.check(len(places) == len(groups), f"{label}: {len(places)} grid places for {len(groups)} spare groups")

    rows = {}
    for box, orient in zip(design["rows"], design["row_orients"]):
        rows.setdefault(box[1], []).append((box[0], box[2], orient))
    moved, loose, off_row, blocked = [], [], [], []
    boxes = []
    for index in sorted(groups):
        members = groups[index]
        cells = list(members.values())
        corner = (min(item["x"] for item in cells), min(item["y"] for item in cells))
        if index >= len(places) or corner != places[index]:
            moved.append(f"{index} at {corner[0] / units:.2f} {corner[1] / units:.2f}")
        if len(members) != 16 or any(item["status"] not in ("FIXED", "FIRM") for item in cells):
            loose.append(str(index))
        box = (corner[0], corner[1], corner[0] + size[0], corner[1] + size[1])
        boxes.append((index, box))
        for name, item in members.items():
            width, height = sizes[item["master"]]
            right = item["x"] + round(width * units)
            spans = rows.get(item["y"], [])
            if not any(x0 <= item["x"] and right <= x1 and (item["x"] - x0) % 480 == 0 and orient == item["orient"]
                       for x0, x1, orient in spans):
                off_row.append(f"{index}.{name}")
            if right > box[2] or item["y"] + round(height * units) > box[3]:
                off_row.append(f"{index}.{name} outside its group")
        for keepout in keepouts:
            if box[0] < keepout[2] and keepout[0] < box[2] and box[1] < keepout[3] and keepout[1] < box[3]:
                blocked.append(str(index))
        if not (core[0] <= box[0] and box[2] <= core[2] and core[1] <= box[1] and box[3] <= core[3]):
            blocked.append(f"{index} outside the core")
    overlaps = []
    for position, (index, box) in enumerate(boxes):
        for other, other_box in boxes[position + 1:]:
            if box[0] < other_box[2] and other_box[0] < box[2] and box[1] < other_box[3] and other_box[1] < box[3]:
                overlaps.append(f"{index}/{other}")
    checker.check(not moved, f"{label}: every spare group on its grid place" + ("" if not moved else ": " + ", ".join(moved[:6])))
    checker.check(not loose, f"{label}: every spare group whole and fixed" + ("" if not loose else ": " + ", ".join(loose[:6])))
    checker.check(not off_row, f"{label}: spare cells on sites and rows in row orientation" + ("" if not off_row else ": " + ", ".join(off_row[:6])))
    checker.check(not blocked and not overlaps, f"{label}: spare groups clear of SRAMs, halos, blockages and each other" +
                  ("" if not blocked + overlaps else ": " + ", ".join((blocked + overlaps)[:6])))
    return [box for _, box in boxes]


def check_spare_reach(design, sizes, boxes, checker):
    """Largest Manhattan distance from a placed standard cell to the nearest spare group."""
    import numpy

    units = design["units"]
    names, centers = [], []
    for name, item in design["components"].items():
        if item["status"] == "UNPLACED" or SPARE_NAME.match(name.replace("\\", "")):
            continue
        if item["master"] not in sizes or item["master"].startswith("RM_"):
            continue
        width, height = sizes[item["master"]]
        names.append(name)
        centers.append((item["x"] / units + width / 2, item["y"] / units + height / 2))
    if not boxes or not centers:
        checker.check(False, "spare reach: no groups or no placed cells")
        return
    groups = numpy.array(boxes, dtype=float) / units
    points = numpy.array(centers)
    worst = numpy.zeros(len(points))
    for start in range(0, len(points), 20000):
        chunk = points[start:start + 20000, None, :]
        dx = numpy.maximum(numpy.maximum(groups[None, :, 0] - chunk[..., 0], chunk[..., 0] - groups[None, :, 2]), 0)
        dy = numpy.maximum(numpy.maximum(groups[None, :, 1] - chunk[..., 1], chunk[..., 1] - groups[None, :, 3]), 0)
        worst[start:start + 20000] = (dx + dy).min(axis=1)
    farthest = int(worst.argmax())
    checker.check(worst[farthest] <= SPARE_MAX_DISTANCE,
                  f"largest distance from a cell to a spare group {worst[farthest]:.1f} um ({names[farthest]}), "
                  f"at most {SPARE_MAX_DISTANCE:g}, over {len(points)} cells")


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
        check_outline(design, core, checker, "floorplan")
        check_spares(design, settings, sizes, checker, "floorplan")

    if args.placed:
        print(f"check: reading {args.placed}")
        placed = read_def(args.placed)
        placed_core = check_floorplan(placed, settings, sizes, checker, "placement")
        if placed_core:
            check_outline(placed, placed_core, checker, "placement")
            boxes = check_spares(placed, settings, sizes, checker, "placement")
            check_spare_reach(placed, sizes, boxes, checker)
        trace_chains(placed, checker, settings)

    if checker.misses:
        print(f"check: FAILED, {checker.misses} misses")
        return 1
    print("check: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
