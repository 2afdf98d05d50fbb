# Picture of the ECO's cells in the register block's area

import os
import pya

# Raise on a fault, since klayout ends with status 0 on sys.exit with a message
for path in (table, changes):
    if not os.path.isfile(path):
        raise RuntimeError("ECO map: %s does not exist" % path)

# Read the changed cells and rewired registers
added = set()
rewired = set()
with open(changes) as source:
    for line in source:
        fields = line.split()
        if fields and fields[0] == "cell":
            added.add(fields[1])
        elif fields and fields[0] == "rewired":
            rewired.add(fields[1].rsplit("/", 1)[0])
if not added or not rewired:
    raise RuntimeError("ECO map: %s lists no added cell or no rewired register" % changes)

# Read the cells from the unit table
cells = []
macros = []
with open(table) as source:
    for number, line in enumerate(source, 1):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "cell" and len(fields) == 8:
            cells.append((fields[1], [float(value) for value in fields[3:7]]))
        elif fields[0] == "macro" and len(fields) == 7:
            macros.append((fields[1], [float(value) for value in fields[3:7]]))
        elif fields[0] != "die":
            raise RuntimeError("ECO map: line %d of %s not understood: %s" % (number, table, line[:80]))
found = [name for name, _ in cells if name in added]
if len(found) != len(added):
    raise RuntimeError("ECO map: %d of %d added cells are not in %s" % (len(added) - len(found), len(added), table))


def kind(name):
    if name in added:
        return "added"
    if name in rewired:
        return "rewired"
    if name.startswith(("u_regs.", "u_apb_bridge.")):
        return "block"
    return "other"


# Frame the added cells and rewired registers, with a margin
boxes = [box for name, box in cells if kind(name) in ("added", "rewired")]
margin = 15.0
window = [min(box[0] for box in boxes) - margin, min(box[1] for box in boxes) - margin,
          max(box[2] for box in boxes) + margin, max(box[3] for box in boxes) + margin]


def inside(box):
    return box[2] > window[0] and box[0] < window[2] and box[3] > window[1] and box[1] < window[3]


layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco1_map")
scale = 1000
numbers = {"other": 10, "block": 11, "rewired": 12, "added": 13}
layers = {name: layout.layer(number, 0) for name, number in numbers.items()}
outline_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
text_layer = layout.layer(3, 0)


def box(values):
    return pya.Box(*[int(round(value * scale)) for value in values])


top.shapes(outline_layer).insert(box(window))
counts = {name: 0 for name in numbers}
for name, values in cells:
    if inside(values):
        top.shapes(layers[kind(name)]).insert(box(values))
        counts[kind(name)] += 1
for name, values in macros:
    if inside(values):
        clipped = [max(values[0], window[0]), max(values[1], window[1]), min(values[2], window[2]), min(values[3], window[3])]
        top.shapes(macro_layer).insert(box(clipped))

# Write the text as polygons, so that its size follows the layout
generator = pya.TextGenerator.default_generator()
width = window[2] - window[0]
height = window[3] - window[1]


def write(text, x, y, size):
    region = generator.text(text, layout.dbu, size / (generator.height() * generator.dbu()))
    top.shapes(text_layer).insert(region.moved(int(x * scale), int(y * scale)))


write(title, window[0], window[3] + 0.03 * height, 0.035 * height)
legend = [
    ("added", "added by ECO 1 (%d cells)" % counts["added"]),
    ("rewired", "registers with a rewired data input (%d)" % counts["rewired"]),
    ("block", "other cells named in the register block or APB bridge (%d)" % counts["block"]),
    ("other", "other cells (%d)" % counts["other"]),
]
left = window[2] + 0.04 * width
row = 0.05 * height
swatch = 0.6 * row
y = window[3] - row
for name, label in legend:
    top.shapes(layers[name]).insert(box([left, y, left + swatch * 2, y + swatch]))
    write(label, left + swatch * 2.6, y + 0.1 * swatch, 0.75 * swatch)
    y -= row
write("Window %.0f x %.0f um at (%.0f, %.0f); fill cells left out." % (width, height, window[0], window[1]),
      left, y, 0.5 * swatch)
print("ECO map: %d added, %d rewired, %d block and %d other cells in a %.0f x %.0f um window" % (
    counts["added"], counts["rewired"], counts["block"], counts["other"], width, height))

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
show(10, 0xe0e0e0, 0xb0b0b0, 0)
show(11, 0x9db8e8, 0x4363d8, 0)
show(12, 0xf58231, 0xa04000, 0)
show(13, 0xe6194b, 0x800000, 0)
show(3, 0x000000, 0x000000, 0)
view.max_hier()
view.zoom_fit()
view.save_image(png, 1400, 1000)
print("ECO map: %s written" % png)
