#!/usr/bin/env python3
"""Abstract check

    python3 scripts/check_lef.py build/views/monteria_eq.lef build/flow/2_floorplan.def
"""

import argparse
import gzip
import re
import sys
from collections import defaultdict

from check_floorplan import Checker

OBSTRUCTED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
SUPPLY_LAYER = "TopMetal1"
FREE_LAYER = "TopMetal2"

# DEF orientations as (x, y) -> (a x + b y, c x + d y)
ORIENTS = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0),
}


def read_lef(path):
    """Size, pins and obstructions of the one macro in a LEF, in um."""
    macro = {"size": None, "pins": {}, "obstructions": defaultdict(list)}
    pin = None
    layer = None
    in_obs = False
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": None, "use": None, "shapes": [], "antenna": set()}
                macro["pins"][words[1]] = pin
            elif words[0] == "OBS":
                in_obs = True
            elif words[0] == "END" and len(words) == 1 and in_obs:
                in_obs = False
            elif words[0] == "END" and pin is not None and len(words) == 2 and words[1] in macro["pins"]:
                pin = None
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0].startswith("ANTENNA"):
                pin["antenna"].add(words[0])
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                box = tuple(round(float(value), 3) for value in words[1:5])
                if in_obs:
                    macro["obstructions"][layer].append(box)
                elif pin is not None:
                    pin["shapes"].append((layer, box))
    return macro


def read_def_pins(path):
    """Die and the placed shapes of each pin of a DEF, in um."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = tuple(int(value) / units for value in
                re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    pins = defaultdict(lambda: {"use": None, "shapes": []})
    for entry in section.split(";\n"):
        match = re.search(r"-\s+(\S+)\s+\+ NET", entry)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        use = re.search(r"\+ USE (\S+)", entry)
        pins[name]["use"] = use.group(1) if use else "SIGNAL"
        for port in re.split(r"\+ PORT", entry):
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not place:
                continue
            x, y = int(place.group(1)), int(place.group(2))
            a, b, c, d = ORIENTS[place.group(3)]
            for layer, x1, y1, x2, y2 in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                corners = [(x + a * int(px) + b * int(py), y + c * int(px) + d * int(py))
                           for px, py in ((x1, y1), (x2, y2))]
                box = (min(p[0] for p in corners), min(p[1] for p in corners),
                       max(p[0] for p in corners), max(p[1] for p in corners))
                pins[name]["shapes"].append((layer, tuple(round(value / units - offset, 3) for value, offset
                                                          in zip(box, (die[0], die[1], die[0], die[1])))))
    return (die[2] - die[0], die[3] - die[1]), dict(pins)


def edge_of(box, size):
    """The die edge that a shape touches, or None."""
    x1, y1, x2, y2 = box
    width, height = size
    touching = [edge for edge, gap in (("west", x1), ("south", y1), ("east", width - x2), ("north", height - y2))
                if abs(gap) < 0.001]
    return touching[0] if len(touching) == 1 else None


def main():
    parser = argparse.ArgumentParser(description="Hold the block's abstract LEF to its floorplan")
    parser.add_argument("lef")
    parser.add_argument("def_file", metavar="def")
    args = parser.parse_args()

    macro = read_lef(args.lef)
    size, def_pins = read_def_pins(args.def_file)
    checker = Checker()
    print(f"{args.lef} against {args.def_file}")

    # Outline
    checker.check(macro["size"] is not None and all(abs(a - b) < 0.001 for a, b in zip(macro["size"], size)),
                  f"size {macro['size']} is the die, {size[0]:g} x {size[1]:g} um")

    # Signal pins: the same set, each on its floorplan edge, layer and shape
    def_signals = {name for name, pin in def_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    lef_signals = {name for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(def_signals - lef_signals)
    extra = sorted(lef_signals - def_signals)
    checker.check(not missing and not extra,
                  f"{len(lef_signals)} signal pins, as in the floorplan"
                  + (f" (missing {' '.join(missing[:5])})" if missing else "")
                  + (f" (not in the floorplan {' '.join(extra[:5])})" if extra else ""))
    moved = []
    off_edge = []
    for name in sorted(def_signals & lef_signals):
        lef_shapes = sorted(macro["pins"][name]["shapes"])
        def_shapes = sorted(def_pins[name]["shapes"])
        if any(edge_of(box, size) is None for _, box in lef_shapes):
            off_edge.append(name)
        elif [(layer, edge_of(box, size), box) for layer, box in lef_shapes] != \
                [(layer, edge_of(box, size), box) for layer, box in def_shapes]:
            moved.append(f"{name} {lef_shapes} against {def_shapes}")
    checker.check(not off_edge, "every signal pin touches one die edge" + (f": not {' '.join(off_edge[:5])}" if off_edge else ""))
    checker.check(not moved, "every signal pin has its floorplan edge, layer and shape" + (f": {moved[0]}" if moved else ""))
    unannotated = [name for name in sorted(lef_signals)
                   if macro["pins"][name]["direction"] == "OUTPUT" and "ANTENNADIFFAREA" not in macro["pins"][name]["antenna"]]
    checker.check(not unannotated, "every output pin has a diffusion area" + (f": not {' '.join(unannotated[:5])}" if unannotated else ""))

    # Supply pins on their straps
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = macro["pins"].get(name)
        checker.check(pin is not None and pin["use"] == use, f"{name} is a {use.lower()} pin")
        if pin is None:
            continue
        layers = {layer for layer, _ in pin["shapes"]}
        checker.check(layers == {SUPPLY_LAYER}, f"{name} is on {SUPPLY_LAYER} alone, found {' '.join(sorted(layers))}")
        def_shapes = sorted(def_pins.get(name, {"shapes": []})["shapes"])
        checker.check(sorted(pin["shapes"]) == def_shapes,
                      f"{name} has the floorplan's {len(def_shapes)} straps, found {len(pin['shapes'])}")

    # Obstructions inside the outline, and the layer left to the top level
    layers = set(macro["obstructions"])
    checker.check(set(OBSTRUCTED) <= layers, f"obstructions on {' '.join(OBSTRUCTED)}, found {' '.join(sorted(layers))}")
    outside = [layer for layer, boxes in macro["obstructions"].items()
               if any(box[0] < 0 or box[1] < 0 or box[2] > size[0] + 0.001 or box[3] > size[1] + 0.001 for box in boxes)]
    checker.check(not outside, "obstructions inside the die" + (f": not on {' '.join(outside)}" if outside else ""))
    used = sorted({name for name, pin in macro["pins"].items() for layer, _ in pin["shapes"] if layer == FREE_LAYER}
                  | ({"OBS"} if FREE_LAYER in layers else set()))
    checker.check(not used, f"{FREE_LAYER} is free" + (f": used by {' '.join(used[:5])}" if used else ""))

    print(f"check_lef: {'PASS' if checker.misses == 0 else 'FAIL'}, {checker.misses} misses")
    return 1 if checker.misses else 0


if __name__ == "__main__":
    sys.exit(main())
