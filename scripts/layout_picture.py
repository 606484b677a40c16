# Layout picture from the geometry of scripts/layout_picture.tcl (klayout -zz -r)
import os
import sys

import pya

shapes_path = os.environ["SHAPES"]
png_path = os.environ["PNG"]
width = int(os.environ.get("WIDTH", "1600"))
height = int(os.environ.get("HEIGHT", "400"))
window = os.environ.get("WINDOW", "")

background = "#14171c"
text_color = 0xE6E6E6
region_colors = {
    "ingress": 0x4E9AF1,
    "sched": 0x3EC77A,
    "txframe": 0xF0A030,
    "rxreturn": 0xE0508C,
}
other_color = 0x6E737A
macro_color = 0x262B33
trunk_color = 0xFFE34D
gate_color = 0xFFFFFF



# KLayout exits with status 0 from sys.exit with a message, so the message
# is printed and the status given separately.
def fail(message):
    print(message, file=sys.stderr)
    sys.exit(1)


# Geometry
die = None
core = None
regions = {}
macros = []
cells = {}
gates = []
buffers = []
pins = []
highlights = []
wires = []
lines = []
complete = False

with open(shapes_path) as shapes:
    for number, text in enumerate(shapes, 1):
        fields = text.split()
        if not fields:
            continue
        kind = fields[0]
        try:
            if complete:
                raise ValueError("data after the end line")
            if kind == "die":
                die = pya.DBox(*map(float, fields[1:5]))
            elif kind == "core":
                core = pya.DBox(*map(float, fields[1:5]))
            elif kind == "region":
                regions[fields[1]] = (float(fields[2]), float(fields[3]))
            elif kind == "macro":
                macros.append((fields[1], fields[2], pya.DBox(*map(float, fields[3:7]))))
            elif kind == "cell":
                cells.setdefault(fields[1], []).append(pya.DBox(*map(float, fields[2:6])))
            elif kind == "gate":
                gates.append((fields[1], pya.DBox(*map(float, fields[2:6]))))
            elif kind == "buffer":
                buffers.append(pya.DBox(*map(float, fields[1:5])))
            elif kind == "pin":
                pins.append(pya.DBox(*map(float, fields[1:5])))
            elif kind == "highlight":
                highlights.append(pya.DBox(*map(float, fields[1:5])))
            elif kind == "wire":
                wires.append(pya.DBox(*map(float, fields[2:6])))
            elif kind == "line":
                x1, y1, x2, y2 = map(float, fields[1:5])
                lines.append(pya.DPath([pya.DPoint(x1, y1), pya.DPoint(x2, y2)], 0.6))
            elif kind == "end":
                complete = True
            else:
                raise ValueError("unknown record")
        except (ValueError, TypeError, IndexError) as error:
            fail(f"{shapes_path}:{number}: cannot read '{text.strip()}' ({error})")

if not complete:
    fail(f"{shapes_path}: no end line, the geometry is cut short")
if die is None or core is None:
    fail(f"{shapes_path}: no die or core outline")
if set(regions) != set(region_colors):
    fail(f"{shapes_path}: region spans {sorted(regions)}, expected {sorted(region_colors)}")
if not gates:
    fail(f"{shapes_path}: no clk_core regional gate")
unknown = set(cells) - set(region_colors) - {"other"}
if unknown:
    fail(f"{shapes_path}: cells of unknown class {sorted(unknown)}")

# Layout and layers
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("elara_mc")
styles = []


def layer(fill, frame=None, hollow=False, line_width=1):
    index = layout.layer(len(styles) + 1, 0)
    styles.append((index, fill, fill if frame is None else frame, hollow, line_width))
    return top.shapes(index)


# KLayout draws each layer of its list over the ones before it, so the
# layers are made from the bottom up.
cell_layers = {name: layer(color) for name, color in region_colors.items()}
cell_layers["other"] = layer(other_color)
core_layer = layer(0xC8C8C8, hollow=True)
span_layers = {name: layer(color, hollow=True) for name, color in region_colors.items()}
band_layers = {name: layer(color) for name, color in region_colors.items()}
macro_layers = {name: layer(macro_color, color, line_width=2) for name, color in region_colors.items()}
macro_layers["other"] = layer(macro_color, other_color, line_width=2)
macro_text_layer = layer(0xC8CCD2)
trunk_layer = layer(trunk_color)
buffer_layer = layer(trunk_color, 0x14171C)
pin_layer = layer(trunk_color)
gate_layer = layer(gate_color, 0x14171C)
highlight_layer = layer(0xFFFFFF, 0xFF2020, line_width=2)
band_text_layer = layer(0x14171C)
text_layer = layer(text_color)

font = pya.TextGenerator.default_generator()


def write(shapes, text, x, y, size, rotate=False, center=False):
    glyphs = font.text(text, layout.dbu, size / 0.8)
    box = glyphs.bbox()
    if center:
        glyphs.move(-box.center().x, -box.center().y)
    else:
        glyphs.move(-box.left, -box.bottom)
    if rotate:
        glyphs.transform(pya.Trans(pya.Trans.R90))
    glyphs.move(int(round(x / layout.dbu)), int(round(y / layout.dbu)))
    shapes.insert(glyphs)
    return glyphs.bbox().width() * layout.dbu


def widened(box, least):
    grow_x = max(0.0, (least - box.width()) / 2)
    grow_y = max(0.0, (least - box.height()) / 2)
    return box.enlarged(grow_x, grow_y)


# Cells, macros and outline
for name, boxes in cells.items():
    for box in boxes:
        cell_layers[name].insert(box)

core_layer.insert(core)

for name, region, box in macros:
    macro_layers[region if region in macro_layers else "other"].insert(box)
    label = name.removesuffix(".u_macro")
    size = min(2.4, 0.8 * box.height() / (0.75 * len(label)), 0.5 * box.width())
    write(macro_text_layer, label, box.center().x, box.center().y, size, rotate=True, center=True)

# Region spans, with a named band above the die
band_bottom = die.top + 1.0
band_top = die.top + 4.5
for name, (left, right) in regions.items():
    span_layers[name].insert(pya.DBox(left, core.bottom, right, core.top))
    band_layers[name].insert(pya.DBox(left + 0.3, band_bottom, right - 0.3, band_top))
    write(band_text_layer, name, (left + right) / 2, (band_bottom + band_top) / 2, 2.2, center=True)

# clk_core trunk, gates and pin
for box in wires:
    trunk_layer.insert(widened(box, 0.7))
for path in lines:
    trunk_layer.insert(path)
for box in buffers:
    buffer_layer.insert(widened(box, 2.0))
for box in pins:
    pin_layer.insert(widened(box, 1.6))
for region, box in gates:
    center = box.center()
    radius = 2.0
    gate_layer.insert(pya.DPolygon([
        pya.DPoint(center.x - radius, center.y), pya.DPoint(center.x, center.y + radius),
        pya.DPoint(center.x + radius, center.y), pya.DPoint(center.x, center.y - radius),
    ]))

for box in highlights:
    highlight_layer.insert(widened(box, 0.8))

# Legend
legend_y = die.bottom - 6.5
size = 2.2
x = die.left
entries = [(cell_layers[name], name) for name in region_colors]
entries += [(cell_layers["other"], "ring, clock tree and other")]
for shapes, label in entries:
    shapes.insert(pya.DBox(x, legend_y, x + size, legend_y + size))
    x += size + 1.0
    x += write(text_layer, label, x, legend_y, size) + 4.0
macro_layers["other"].insert(pya.DBox(x, legend_y - 0.5, x + 2 * size, legend_y + size + 0.5))
x += 2 * size + 1.0
x += write(text_layer, "SRAM", x, legend_y, size) + 4.0
trunk_layer.insert(pya.DBox(x, legend_y + size / 2 - 0.35, x + 6.0, legend_y + size / 2 + 0.35))
x += 7.0
x += write(text_layer, "clk_core trunk", x, legend_y, size) + 4.0
center = pya.DPoint(x + 2.0, legend_y + size / 2)
gate_layer.insert(pya.DPolygon([
    pya.DPoint(center.x - 2.0, center.y), pya.DPoint(center.x, center.y + 2.0),
    pya.DPoint(center.x + 2.0, center.y), pya.DPoint(center.x, center.y - 2.0),
]))
x += 5.0
write(text_layer, "regional gate", x, legend_y, size)

# Scale bar
bar = 50.0
bar_right = die.right
text_layer.insert(pya.DBox(bar_right - bar, legend_y + 0.7, bar_right, legend_y + 1.3))
text_layer.insert(pya.DBox(bar_right - bar, legend_y, bar_right - bar + 0.4, legend_y + 2.0))
text_layer.insert(pya.DBox(bar_right - 0.4, legend_y, bar_right, legend_y + 2.0))
label = f"{bar:.0f} um"
write(text_layer, label, bar_right - bar - 1.5 - len(label) * 1.7, legend_y, size)

# View
# The window keeps the picture's aspect ratio around the die, legend and bands.
content = pya.DBox(die.left - 2.0, legend_y - 2.0, die.right + 2.0, band_top + 1.0)
if window:
    try:
        content = pya.DBox(*map(float, window.split()))
    except (ValueError, TypeError) as error:
        fail(f"WINDOW '{window}' is not four numbers in um ({error})")
aspect = width / height
if content.width() / content.height() < aspect:
    grow = (content.height() * aspect - content.width()) / 2
    content = content.enlarged(grow, 0.0)
else:
    grow = (content.width() / aspect - content.height()) / 2
    content = content.enlarged(0.0, grow)

view = pya.LayoutView()
view.set_config("background-color", background)
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for index, fill, frame, hollow, line_width in styles:
    properties = pya.LayerPropertiesNode()
    properties.source_layer_index = index
    properties.source_cellview = 0
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 1 if hollow else 0
    properties.width = line_width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.save_image_with_options(png_path, width, height, 0, 2, 0, content, False)
print(f"{png_path}: {sum(len(boxes) for boxes in cells.values())} cells, {len(macros)} SRAMs, "
      f"{len(regions)} region spans, {len(gates)} gates, {len(wires)} trunk wires, {len(lines)} trunk lines, "
      f"{len(highlights)} cells picked out")
