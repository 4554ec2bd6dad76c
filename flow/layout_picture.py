# ============================================================================
# layout_picture.py   Placed cells by unit, macros and pins
# ============================================================================
# Run as: klayout -zz -rd boxes=BOXES -rd png=PNG -r flow/layout_picture.py
# (with -rd mark_label=TEXT where the boxes hold marked cells)
import pya

width = 900
height = 560
die_width = 680
text_size = 11

# ============================================================================
# Colours
# ============================================================================
groups = [
    ("FP multiplier (FM)",          "#e8892a", ["fgu_fmul"]),
    ("FA, GA and GM pipes",         "#3f7fd4", ["fgu_fadd", "fgu_gadd", "fgu_gmul"]),
    ("issue and completion",        "#a24cc2", ["fgu_issue", "fgu_complete"]),
    ("ring and counters",           "#3b9a4b", ["fgu_ring", "fgu_counters", "sync"]),
    ("bypass, register file logic", "#cf3f38", ["fgu_regfile", "fgu_bypass"]),
    ("clock tree and taps",         "#c4c4c4", ["flow"]),
]
macro_fill = "#f3cdc8"
macro_edge = "#8a2520"

pin_groups = [
    ("issue",       "#5a1f78", ["pick_"]),
    ("completion",  "#5a1f78", ["cmpl_"]),
    ("load return", "#8a2520", ["lsu_ld_"]),
    ("store data",  "#8a2520", ["lsu_st_"]),
    ("ring",        "#1d5a29", ["ring_"]),
    ("scan",        "#1d5a29", ["scan_"]),
    ("clk",         "#303030", ["clk", "rst_n"]),
]
text_colour = "#303030"

# ============================================================================
# Boxes
# ============================================================================
cells = {}
macros = []
pins = []
marks = []
with open(boxes) as handle:
    for line in handle:
        kind, name, *numbers = line.split()
        if kind == "die":
            numbers = [name] + numbers
        box = pya.DBox(*[float(value) for value in numbers])
        if kind == "die":
            die = box
        elif kind == "cell":
            cells.setdefault(name, []).append(box)
        elif kind == "macro":
            macros.append((name, box))
        elif kind == "pin":
            pins.append((name, box))
        elif kind == "mark":
            marks.append(box)

drawn = {unit for label, colour, units in groups for unit in units}
if set(cells) - drawn:
    raise RuntimeError("no colour for units " + ", ".join(sorted(set(cells) - drawn)))

# ============================================================================
# Canvas
# ============================================================================
# Lengths below are in pixels and divided by the scale where they are used.
scale = die_width / die.width()
canvas_left = die.left - (width - die_width) / 2 / scale
canvas_top = die.top + 40 / scale
canvas = pya.DBox(canvas_left, canvas_top - height / scale, canvas_left + width / scale, canvas_top)

layout = pya.Layout()
layout.dbu = 0.001
top_cell = layout.create_cell("picture")
layers = {}


def layer(name, colour, outline=None):
    if name not in layers:
        number = len(layers) + 1
        layers[name] = (layout.layer(number, 0), number, colour, outline or colour)
    return layers[name][0]


def text_length(string):
    return 0.8 * text_size * len(string) / scale


# Texts take the view's text colour. Their layer is white, because KLayout
# marks the origin of every text in the colour of its layer.
def text(string, x, y, rotate=False, anchor="left"):
    label = pya.DText(string, pya.DTrans(1 if rotate else 0, False, x, y))
    label.size = text_size / scale
    label.halign = pya.HAlign.HAlignCenter if anchor == "centre" else pya.HAlign.HAlignLeft
    label.valign = pya.VAlign.VAlignCenter
    top_cell.shapes(layer("text", "#ffffff")).insert(label)


# ============================================================================
# Die, cells and macros
# ============================================================================
top_cell.shapes(layer("die", "#ffffff", "#707070")).insert(die)

for label, colour, units in groups:
    shapes = top_cell.shapes(layer(label, colour))
    for unit in units:
        for box in cells.get(unit, []):
            shapes.insert(box)

for name, box in macros:
    top_cell.shapes(layer("register file macro", macro_fill, macro_edge)).insert(box)
    copy_bank = name.split(".")[-2][-2:].upper()
    text(copy_bank, box.center().x, box.center().y, anchor="centre")

# Marked cells are well under a pixel, so each gets a square of 6 pixels.
mark_colour = "#000000"
for box in marks:
    centre = box.center()
    size = 3 / scale
    shape = pya.DBox(centre.x - size, centre.y - size, centre.x + size, centre.y + size)
    top_cell.shapes(layer(mark_label, mark_colour)).insert(shape)

# ============================================================================
# Pins
# ============================================================================
# Each pin is drawn as a mark that stands out from its edge, because the
# pins themselves are well under a pixel.
mark = 8 / scale
half = 0.15
spans = {}
for name, box in pins:
    for label, colour, prefixes in pin_groups:
        if any(name.startswith(prefix) for prefix in prefixes):
            break
    else:
        label, colour = "other", text_colour
    centre = box.center()
    if centre.y >= die.top - 0.5:
        side, position = "north", centre.x
        shape = pya.DBox(centre.x - half, die.top, centre.x + half, die.top + mark)
    elif centre.y <= die.bottom + 0.5:
        side, position = "south", centre.x
        shape = pya.DBox(centre.x - half, die.bottom - mark, centre.x + half, die.bottom)
    elif centre.x >= die.right - 0.5:
        side, position = "east", centre.y
        shape = pya.DBox(die.right, centre.y - half, die.right + mark, centre.y + half)
    else:
        side, position = "west", centre.y
        shape = pya.DBox(die.left - mark, centre.y - half, die.left, centre.y + half)
    top_cell.shapes(layer("pin " + colour, colour)).insert(shape)
    key = (side, label)
    low, high = spans.get(key, (position, position))
    spans[key] = (min(low, position), max(high, position))

# Labels beside their pins, pushed apart along the edge where they would
# overlap and then centred again on their pins.
distance = mark + 12 / scale
for side in ("north", "south", "east", "west"):
    labels = []
    for (label_side, label), (low, high) in spans.items():
        if label_side == side:
            length = text_length(label) + 8 / scale
            labels.append([(low + high) / 2 - length / 2, length, label])
    labels.sort()
    wanted = sum(start + length / 2 for start, length, label in labels)
    for previous, current in zip(labels, labels[1:]):
        current[0] = max(current[0], previous[0] + previous[1])
    drift = (sum(start + length / 2 for start, length, label in labels) - wanted) / max(len(labels), 1)
    for start, length, label in labels:
        middle = start + length / 2 - drift
        if side == "north":
            text(label, middle, die.top + distance, anchor="centre")
        elif side == "south":
            text(label, middle, die.bottom - distance, anchor="centre")
        elif side == "east":
            text(label, die.right + distance, middle, rotate=True, anchor="centre")
        else:
            text(label, die.left - distance, middle, rotate=True, anchor="centre")

# ============================================================================
# Legend
# ============================================================================
entries = [(label, colour, colour) for label, colour, units in groups]
entries.insert(5, ("register file macro", macro_fill, macro_edge))
if marks:
    entries.append((mark_label, mark_colour, mark_colour))
swatch = 12 / scale
row_pitch = 22 / scale
columns = [entries[index:index + 3] for index in range(0, len(entries), 3)]
widths = [swatch + 10 / scale + max(text_length(label) for label, colour, outline in column) for column in columns]
gap = 36 / scale
x = die.center().x - (sum(widths) + gap * (len(columns) - 1)) / 2
for column, column_width in zip(columns, widths):
    y = die.bottom - 22 / scale
    for label, colour, outline in column:
        box = pya.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2)
        top_cell.shapes(layer(label, colour, outline)).insert(box)
        text(label, x + swatch + 10 / scale, y)
        y -= row_pitch
    x += column_width + gap

# ============================================================================
# Image
# ============================================================================
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "2")
view.set_config("text-color", text_colour)
view.set_config("text-lazy-rendering", "false")
view.set_config("apply-text-trans", "true")
view.show_layout(layout, False)
view.clear_layers()
for index, number, colour, outline in sorted(layers.values(), key=lambda entry: entry[1]):
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0" % number
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(outline[1:], 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.save_image_with_options(png, width, height, 0, 3, 0, canvas, False)
