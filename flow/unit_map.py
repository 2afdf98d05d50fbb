# Unit map picture

import collections
import os
import pya

# Raise on a fault, since klayout ends with status 0 on sys.exit with a message
if not os.path.isfile(table):
    raise RuntimeError("unit map: %s does not exist" % table)

# Read the die, macros and cells
die = None
macros = []
cells = []
with open(table) as source:
    for number, line in enumerate(source, 1):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "die" and len(fields) == 5:
            die = [float(value) for value in fields[1:5]]
        elif fields[0] == "macro" and len(fields) == 7:
            macros.append((fields[1], [float(value) for value in fields[3:7]]))
        elif fields[0] == "cell" and len(fields) == 8:
            nets = fields[7].split()
            cells.append({
                "name": fields[1],
                "master": fields[2],
                "box": [float(value) for value in fields[3:7]],
                "output": [net[1:] for net in nets if net.startswith(">")],
                "nets": [net.lstrip(">") for net in nets],
            })
        else:
            raise RuntimeError("unit map: line %d of %s not understood: %s" % (number, table, line[:80]))
if die is None or not macros or not cells:
    raise RuntimeError("unit map: %s lacks the die, the macros or the cells" % table)
print("unit map: %d cells and %d macros read" % (len(cells), len(macros)))

NEUTRAL = "top level and clock tree"
SPARE = "spare groups"


def unit_of(name):
    prefix = name.split(".")[0]
    if prefix.startswith("u_") and "." in name:
        return prefix
    return None


# Seed units from the cells' own names. The clock gates sit at the top level under
# unit-like names (u_fit_gate), so they and the tree's buffers go to the neutral group.
how = collections.Counter()
unit = {}
for index, cell in enumerate(cells):
    name = cell["name"]
    if name.startswith("g_spare"):
        unit[index] = SPARE
        how["spare"] += 1
    elif name.startswith(("clkbuf_", "clkload")) or name.endswith("_gate") or cell["master"].startswith("sg13g2_slgcp"):
        unit[index] = NEUTRAL
        how["clock tree"] += 1
    elif name.startswith(("input", "output")):
        unit[index] = NEUTRAL
        how["port buffer"] += 1
    elif unit_of(name):
        unit[index] = unit_of(name)
        how["own name"] += 1

# Take the unit of a named output net
for index, cell in enumerate(cells):
    if index in unit:
        continue
    named = [unit_of(net) for net in cell["output"] if unit_of(net)]
    if named:
        unit[index] = named[0]
        how["output net"] += 1

# Spread units to the remaining cells through nets of at most 8 cells, a round at a
# time. Clock, reset and scan-enable nets are larger and would join unrelated units.
members = collections.defaultdict(list)
for index, cell in enumerate(cells):
    for net in set(cell["nets"]):
        members[net].append(index)
neighbours = collections.defaultdict(list)
for net, indices in members.items():
    if len(indices) <= 8:
        for index in indices:
            neighbours[index].extend(other for other in indices if other != index)
rounds = 0
while True:
    found = {}
    for index in range(len(cells)):
        if index in unit:
            continue
        votes = collections.Counter(unit[other] for other in neighbours[index] if other in unit and unit[other] not in (NEUTRAL, SPARE))
        if votes:
            found[index] = min(votes.items(), key=lambda item: (-item[1], item[0]))[0]
    if not found:
        break
    unit.update(found)
    how["neighbours"] += len(found)
    rounds += 1
unassigned = len(cells) - len(unit)
print("unit map: units by own name %d, output net %d, neighbours %d in %d rounds; clock tree %d, port buffers %d, no unit %d" % (
    how["own name"], how["output net"], how["neighbours"], rounds, how["clock tree"], how["port buffer"], unassigned))

# Order the units by cell count
counts = collections.Counter(unit.get(index, NEUTRAL) for index in range(len(cells)))
units = sorted((name for name in counts if name not in (NEUTRAL, SPARE)), key=lambda name: (-counts[name], name))
palette = [
    0xe6194b, 0x3cb44b, 0x4363d8, 0xf58231, 0x911eb4, 0x42d4f4, 0xf032e6, 0xbfef45,
    0x9a6324, 0x800000, 0x469990, 0x000075, 0xffe119, 0xaaffc3, 0x808000, 0xfabed4,
    0xdcbeff, 0xffd8b1,
]
if len(units) > len(palette):
    raise RuntimeError("unit map: %d units and only %d colours" % (len(units), len(palette)))
colours = dict(zip(units, palette))
colours[NEUTRAL] = 0xa0a0a0
colours[SPARE] = 0x000000
if counts[SPARE]:
    units.append(SPARE)
for name in units + [NEUTRAL]:
    print("unit map: %-24s %6d cells" % (name, counts[name]))

# Build the layout, one layer for each unit
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("unit_map")
scale = 1000
layers = {}
for number, name in enumerate([NEUTRAL] + units, 10):
    layers[name] = layout.layer(number, 0)
macro_layer = layout.layer(2, 0)
outline_layer = layout.layer(1, 0)
text_layer = layout.layer(3, 0)


def box(values):
    return pya.Box(*[int(round(value * scale)) for value in values])


top.shapes(outline_layer).insert(box(die))
for name, values in macros:
    top.shapes(macro_layer).insert(box(values))
for index, cell in enumerate(cells):
    top.shapes(layers[unit.get(index, NEUTRAL)]).insert(box(cell["box"]))

# Draw each spare cell 6 um larger, so the small groups show at the picture's scale
if counts[SPARE]:
    for index, cell in enumerate(cells):
        if unit.get(index) == SPARE:
            x1, y1, x2, y2 = cell["box"]
            top.shapes(layers[SPARE]).insert(box([x1 - 6, y1 - 6, x2 + 6, y2 + 6]))

# Write the text as polygons, so that its size follows the layout
generator = pya.TextGenerator.default_generator()


def write(text, x, y, height):
    region = generator.text(text, layout.dbu, height / (generator.height() * generator.dbu()))
    top.shapes(text_layer).insert(region.moved(int(x * scale), int(y * scale)))


# Label the macros with their instance names
for name, values in macros:
    write(name.replace("\\", ""), values[0] + 8, values[3] - 30, 22)

# Draw the title and the legend to the right of the die
width = die[2] - die[0]
height = die[3] - die[1]
write(title, die[0], die[3] + 0.03 * height, 0.03 * height)
legend = [(layers[name], "%s (%d cells)" % (name, counts[name])) for name in units + [NEUTRAL]]
legend.append((macro_layer, "SRAM macro"))
left = die[2] + 0.04 * width
row = 0.045 * height
swatch = 0.6 * row
y = die[3] - row
for shape_layer, label in legend:
    top.shapes(shape_layer).insert(box([left, y, left + swatch * 2, y + swatch]))
    write(label, left + swatch * 2.6, y + 0.1 * swatch, 0.75 * swatch)
    y -= row
notes = [
    "Fill, decap and tap cells are left out.",
    "Unnamed cells take the unit of a named output",
    "net (%d) or of their neighbours (%d)." % (how["output net"], how["neighbours"]),
    "The grey group holds %d cells with no unit found." % unassigned,
]
for note in notes:
    write(note, left, y, 0.5 * swatch)
    y -= 0.8 * swatch

# Colour each layer
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(False)
view.active_cellview().layout().assign(layout)
view.select_cell(view.active_cellview().layout().top_cell().cell_index(), index)


def show(layer_number, fill, frame, pattern):
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % layer_number
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)


show(1, 0xffffff, 0x000000, 1)
show(2, 0xd8d8d8, 0x404040, 0)
for number, name in enumerate([NEUTRAL] + units, 10):
    show(number, colours[name], colours[name], 0)
show(3, 0x000000, 0x000000, 0)

# Write the picture
view.max_hier()
view.zoom_fit()
view.save_image(png, 2800, 1500)
print("unit map: wrote " + png)
