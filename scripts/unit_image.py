# Unit picture of a routed level
import collections
import re

import pya

# units of each level, in legend order
BANK_COLORS = ["#e6194b", "#f58231", "#ffe119", "#3cb44b", "#4363d8", "#911eb4", "#f032e6", "#bfef45"]
LANE_IN_COLORS = ["#0b4f4f", "#1f8080", "#3fb0a8", "#8fd8cc"]
LANE_OUT_COLORS = ["#5c3a1a", "#8b5a2b", "#b8834f", "#dcb98a"]
CLOCK_COLOR = "#000000"
OTHER_COLOR = "#b4b4b4"

UNITS = {
    "hht_stage": [("g_bank[%d]" % bank, BANK_COLORS[bank]) for bank in range(8)]
    + [("g_lane_in[%d]" % lane, LANE_IN_COLORS[lane]) for lane in range(4)]
    + [("g_lane_out[%d]" % lane, LANE_OUT_COLORS[lane]) for lane in range(4)]
    + [("u_config", "#000075"), ("u_clear", "#808000"), ("stage registers", "#fabed4")],
    "hht": [("u_ingress", "#4363d8"), ("u_export", "#3cb44b"), ("u_reg_core", "#f58231"),
            ("u_reg_front", "#911eb4"), ("resets", "#9a6324")],
}
GROUPS = {"u_core_reset": "resets", "u_front_reset": "resets"}

# Clock tree cells, and the buffers that repair and hold fixing add. The
# buffers show as other, but carry a unit through the netlist. Repair can
# clone a trunk or strip root, so those names are matched anywhere.
CLOCK_NAME = re.compile(r"(clkbuf|clkload|clkpad_|delaybuf|sram_clock_buffer|.*stage_clock_|.*strip_clock_)")
BUFFER_NAME = re.compile(r"(place|hold|wire|rebuffer|clone|split|load_slew|max_length)\d")
UNNAMED = re.compile(r"_\d+_$")

# wires drawn over the cells, by net name
WIRES = [("stage_clock_*", re.compile(r"stage_clock_"), "#e6194b", 3),
         ("strip_clock_*", re.compile(r"strip_clock_"), "#f032e6", 2)]


# Read the dump
design = None
cells = {}
sinks = collections.defaultdict(list)
drivers = collections.defaultdict(list)
wires = collections.defaultdict(list)
with open(dump) as lines:
    for line in lines:
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "design":
            design = fields[1]
            dbu_per_um = int(fields[2])
            die = pya.Box(*[int(value) for value in fields[3:7]])
        elif fields[0] == "inst":
            box = pya.Box(*[int(value) for value in fields[5:9]])
            cells[int(fields[1])] = (fields[2], fields[4], box)
        elif fields[0] == "net":
            driver = int(fields[1])
            for sink in fields[2:]:
                if driver:
                    sinks[driver].append(int(sink))
                    drivers[int(sink)].append(driver)
        elif fields[0] == "wire":
            wires[fields[1]].append((fields[2], pya.Box(*[int(value) for value in fields[3:7]])))
if design not in UNITS:
    raise RuntimeError("unit image: %s holds no known design (%s)" % (dump, design))
units = UNITS[design]
unit_names = {name for name, _ in units}
print("unit image: %s, %d instances, %d routed nets drawn" % (design, len(cells), len(wires)))

# Name each cell's unit from the first level of its name. Unnamed logic
# and buffers are left open.
unit = {}
shown_as = {}
open_cells = []
for cell, (name, kind, box) in cells.items():
    name = name.replace("\\", "")
    first = re.sub(r"\$.*", "", name).split(".")[0].split("/")[0]
    first = GROUPS.get(first, first)
    if kind == "BLOCK":
        shown_as[cell] = "block"
    elif CLOCK_NAME.match(name):
        shown_as[cell] = "clock tree"
    elif first in unit_names:
        unit[cell] = first
        shown_as[cell] = first
    elif design == "hht_stage" and "." not in name and "$" in name:
        unit[cell] = "stage registers"
        shown_as[cell] = "stage registers"
    elif UNNAMED.match(name):
        open_cells.append(cell)
    elif BUFFER_NAME.match(name):
        open_cells.append(cell)
        shown_as[cell] = "other"
    else:
        shown_as[cell] = "other"


def spread(neighbours):
    # Give each open cell the unit that most of its neighbours have, one
    # logic level a sweep, until no cell changes.
    sweeps = 0
    while True:
        found = {}
        for cell in open_cells:
            if cell in unit:
                continue
            votes = collections.Counter(unit[other] for other in neighbours[cell] if other in unit)
            if votes:
                found[cell] = min(votes, key=lambda name: (-votes[name], name))
        if not found:
            return sweeps
        unit.update(found)
        sweeps += 1


# Give logic the unit of the registers it feeds, since a module's logic
# computes its own registers, then the unit that drives what is left.
backward = spread(sinks)
forward = spread(drivers)
for cell in open_cells:
    shown_as.setdefault(cell, unit.get(cell, "other"))
print("unit image: %d unnamed cells and buffers, unit set in %d sweeps back and %d forward, %d left as other"
      % (len(open_cells), backward, forward, sum(1 for cell in open_cells if cell not in unit)))

# Build a layout with a layer for each legend entry
layout = pya.Layout()
layout.dbu = 1.0 / dbu_per_um
top = layout.create_cell(design)
entries = [(name, color, "cell", 0) for name, color in units]
entries += [("clock tree", CLOCK_COLOR, "cell", 0), ("other", OTHER_COLOR, "cell", 0)]
if design == "hht_stage":
    entries.append(("SRAM macro", "#000000", "outline", 2))
else:
    entries.append(("hht_stage", "#606060", "block", 2))
for label, pattern, color, width in WIRES:
    if any(pattern.match(name) for name in wires):
        entries.append((label, color, "wire", width))
layers = {entry[0]: layout.layer(number + 1, 0) for number, entry in enumerate(entries)}
text_layer = layout.layer(len(entries) + 1, 0)
frame_layer = layout.layer(len(entries) + 2, 0)

# draw cells, macros and partitions
counts = collections.Counter()
for cell, (name, kind, box) in cells.items():
    label = shown_as[cell]
    if label == "block":
        label = "SRAM macro" if design == "hht_stage" else "hht_stage"
        if design == "hht":
            text = pya.Text(name, pya.Trans(box.center()))
            text.halign = pya.HAlign.HAlignCenter
            text.valign = pya.VAlign.VAlignCenter
            top.shapes(text_layer).insert(text)
    top.shapes(layers[label]).insert(box)
    counts[label] += 1
for name, shapes in wires.items():
    for label, pattern, color, width in WIRES:
        if pattern.match(name):
            for layer_name, box in shapes:
                top.shapes(layers[label]).insert(box)
                counts[label] += 1
top.shapes(frame_layer).insert(die)
for label, color, style, width in entries:
    print("unit image: %-16s %6d" % (label, counts[label]))

# Size the picture so that its long side is size pixels, with the legend
# to the right of the die. The legend is laid out in pixels.
long_side = int(globals().get("size", 1000))
row_pixels = 20
legend_width = 36 + 8 * max(len(entry[0]) for entry in entries)
legend_height = row_pixels * (len(entries) + 1)
margin = 2 * dbu_per_um
scale = max((die.width() + 2 * margin) / (long_side - legend_width), (die.height() + 2 * margin) / long_side)
width = round((die.width() + 2 * margin) / scale + legend_width)
height = round(max((die.height() + 2 * margin) / scale, legend_height))
window = pya.Box(die.left - margin, die.top + margin - round(height * scale),
                 die.left - margin + round(width * scale), die.top + margin)

# draw the legend
for row, (label, color, style, line_width) in enumerate(entries):
    x = die.right + margin + round(10 * scale)
    y = die.top - round((row + 1) * row_pixels * scale)
    swatch = pya.Box(x, y - round(6 * scale), x + round(14 * scale), y + round(6 * scale))
    if style == "wire":
        swatch = pya.Box(x, y - round(scale), x + round(14 * scale), y + round(scale))
    top.shapes(layers[label]).insert(swatch)
    text = pya.Text(label, pya.Trans(pya.Point(x + round(22 * scale), y)))
    text.valign = pya.VAlign.VAlignCenter
    top.shapes(text_layer).insert(text)

# Show the layout. Later layers in the list are drawn over earlier ones,
# so the wires, outlines and text come last.
view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
styles = {label: (color, style, width) for label, color, style, width in entries}
order = ["other"] + [name for name, color in units] + ["clock tree"]
order += [label for label, color, style, width in entries if style in ("outline", "block")]
order += [label for label, color, style, width in entries if style == "wire"]


def add_layer(layer, color, fill, line_width):
    properties = pya.LayerProperties()
    properties.source = "%d/0@1" % layout.get_info(layer).layer
    properties.frame_color = int(color[1:], 16)
    properties.fill_color = int(fill[1:], 16) if fill else int(color[1:], 16)
    properties.dither_pattern = 0 if fill or line_width == 0 else 1
    properties.width = line_width
    view.insert_layer(view.end_layers(), properties)


add_layer(frame_layer, "#808080", None, 1)
for label in order:
    color, style, line_width = styles[label]
    add_layer(layers[label], color, "#f4f4f4" if style == "block" else None, line_width)

# Give the text no line width, since a width marks each text origin with a dot.
add_layer(text_layer, "#000000", None, 0)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.set_config("apply-text-trans", "true")
view.save_image_with_options(png, width, height, 0, 1, 0, window.to_dtype(layout.dbu), False)
print("unit image: wrote %s (%d x %d)" % (png, width, height))
