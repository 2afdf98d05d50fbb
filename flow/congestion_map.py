# Global route congestion picture

import os
import pya

# Raise on a fault, since klayout ends with status 0 on sys.exit with a message
if not os.path.isfile(table):
    raise RuntimeError("congestion map: %s does not exist" % table)

# Read the die, macros and gcells
die = None
layer_names = []
macros = []
gcells = []
with open(table) as source:
    for number, line in enumerate(source, 1):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "die" and len(fields) == 5:
            die = [float(value) for value in fields[1:5]]
        elif fields[0] == "layers" and len(fields) > 1:
            layer_names = fields[1:]
        elif fields[0] == "macro" and len(fields) == 6:
            macros.append((fields[1], [float(value) for value in fields[2:6]]))
        elif fields[0] == "gcell" and layer_names and len(fields) == 5 + 2 * len(layer_names):
            values = [int(value) for value in fields[5:]]
            gcells.append(([float(value) for value in fields[1:5]], values[0::2], values[1::2]))
        else:
            raise RuntimeError("congestion map: line %d of %s not understood: %s" % (number, table, line[:80]))
if die is None or not gcells:
    raise RuntimeError("congestion map: %s lacks the die or the gcells" % table)
print("congestion map: %d gcells on %s read" % (len(gcells), ", ".join(layer_names)))

# Total the overflow of each layer
overflow = [0] * len(layer_names)
for box, capacities, usages in gcells:
    for index, (capacity, usage) in enumerate(zip(capacities, usages)):
        overflow[index] += max(0, usage - capacity)
overflow_total = sum(overflow)
for name, value in zip(layer_names, overflow):
    print("congestion map: %s overflow %d" % (name, value))
print("congestion map: overflow total %d" % overflow_total)


def summed(capacities, usages):
    if sum(capacities) == 0:
        return None
    return sum(usages) / sum(capacities)


def worst(capacities, usages):
    ratios = [usage / capacity for capacity, usage in zip(capacities, usages) if capacity]
    if not ratios:
        return None
    return max(ratios)


# Ten steps from 0 to 100 %, then overflow
colours = [
    0x313695, 0x4575b4, 0x74add1, 0xabd9e9, 0xe0f3f8,
    0xfee090, 0xfdae61, 0xf46d43, 0xd73027, 0xa50026,
]
overflow_colour = 0x000000
no_capacity_colour = 0x909090
step_count = len(colours)


def step(ratio):
    if ratio is None:
        return step_count + 1
    if ratio > 1.0:
        return step_count
    return min(int(ratio * step_count), step_count - 1)


# Build the layout, one layer for each step
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion_map")
scale = 1000
step_layers = [layout.layer(10 + index, 0) for index in range(step_count + 2)]
outline_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
text_layer = layout.layer(3, 0)
generator = pya.TextGenerator.default_generator()


def box(values, x_offset=0.0):
    return pya.Box(*[int(round(value * scale)) for value in (values[0] + x_offset, values[1], values[2] + x_offset, values[3])])


def write(text, x, y, height):
    region = generator.text(text, layout.dbu, height / (generator.height() * generator.dbu()))
    top.shapes(text_layer).insert(region.moved(int(x * scale), int(y * scale)))


# Draw the two maps side by side
width = die[2] - die[0]
height = die[3] - die[1]
gap = 0.06 * width
panels = [
    ("%s to %s summed" % (layer_names[0], layer_names[-1]), summed),
    ("worst layer", worst),
]
counts = []
for panel, (label, measure) in enumerate(panels):
    x_offset = panel * (width + gap)
    count = [0] * (step_count + 2)
    for values, capacities, usages in gcells:
        index = step(measure(capacities, usages))
        count[index] += 1
        top.shapes(step_layers[index]).insert(box(values, x_offset))
    top.shapes(outline_layer).insert(box(die, x_offset))
    for name, values in macros:
        top.shapes(macro_layer).insert(box(values, x_offset))
    write(label, die[0] + x_offset, die[3] + 0.02 * height, 0.035 * height)
    counts.append(count)

# Write the title and the colour scale below the maps
write(title, die[0], die[3] + 0.1 * height, 0.045 * height)
row = 0.07 * height
swatch = 0.6 * row
left = die[0]
y = die[1] - 1.4 * row
labels = ["%d-%d %%" % (10 * index, 10 * (index + 1)) for index in range(step_count)]
labels += ["over 100 %", "no capacity"]
legend = [(step_layers[index], "%s: %d / %d" % (label, counts[0][index], counts[1][index])) for index, label in enumerate(labels)]
legend.append((macro_layer, "SRAM macro"))
columns = 4
for index, (shape_layer, label) in enumerate(legend):
    x = left + (index % columns) * (2 * width + gap) / columns
    y_row = y - (index // columns) * row
    top.shapes(shape_layer).insert(box([x, y_row, x + 2 * swatch, y_row + swatch]))
    write(label, x + 2.6 * swatch, y_row + 0.1 * swatch, 0.6 * swatch)
y -= (len(legend) + columns - 1) // columns * row
notes = [
    "Usage against capacity of each gcell as the global router stored it. The usage includes the capacity that",
    "blockages and the layer adjustments take away. Each entry gives the gcells of the summed map / the worst-layer map.",
    "Overflow total %d (%s)." % (
        overflow_total, ", ".join("%s %d" % (name, value) for name, value in zip(layer_names, overflow))),
]
for note in notes:
    write(note, left, y, 0.5 * swatch)
    y -= 0.9 * swatch

# Colour each layer
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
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


for index, colour in enumerate(colours + [overflow_colour, no_capacity_colour]):
    show(10 + index, colour, colour, 0)
show(1, 0xffffff, 0x000000, 1)
show(2, 0xd8d8d8, 0x404040, 0)
show(3, 0x000000, 0x000000, 0)

# Write the picture
view.max_hier()
view.zoom_fit()
view.save_image(png, 3000, 1500)
print("congestion map: wrote " + png)
