# Read-back of the hand-off GDS in KLayout
# Usage: klayout -b -r scripts/gds_check.py -rd gds=FILE -rd lef=FILE -rd def_file=FILE -rd tech=klayout.lyt

import re
import sys

import pya

failures = []


def fail(item, reason):
    failures.append(item)
    print(f"FAIL {item}: {reason}")


def report(item, detail):
    print(f"PASS {item}: {detail}")


# Layer numbers by name, from the layer map of the flow's technology file
tech_text = open(tech).read()
layer_numbers = {}
for name, layer, datatype in re.findall(r"'([A-Za-z0-9_.]+) : (\d+)/(\d+)'", tech_text):
    layer_numbers[name] = (int(layer), int(datatype))
if "M1" not in layer_numbers:
    fail("layers", f"no layer map in {tech}")

# Outline and pins of the LEF abstract
lef_text = open(lef).read()
size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", lef_text, re.M)
pins = {}
for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", lef_text, re.M | re.S):
    shapes = []
    layer = None
    for line in body.split("\n"):
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer:
            shapes.append((layer, pya.DBox(*[float(word) for word in words[1:5]])))
    pins[name] = shapes
if not size or not pins:
    fail("lef", f"no outline or no pins in {lef}")

# Components of the final DEF
components = None
with open(def_file) as lines:
    for line in lines:
        components = re.match(r"COMPONENTS (\d+) ;", line)
        if components:
            break

layout = pya.Layout()
layout.read(gds)
dbu = layout.dbu

# Top cell and outline
tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != "elara_mc":
    fail("cells/top", f"top cells {[cell.name for cell in tops]}, expected elara_mc alone")
    sys.exit(1)
top = tops[0]
box = top.dbbox()
if size:
    width, height = float(size.group(1)), float(size.group(2))
    if abs(box.left) > 0.001 or abs(box.bottom) > 0.001 or abs(box.width() - width) > 0.001 or abs(box.height() - height) > 0.001:
        fail("outline", f"top cell spans {box}, the LEF outline is {width} x {height} um")
    else:
        report("outline", f"{box.width():.3f} x {box.height():.3f} um, as the LEF")

# Cells
# Every cell placed in the top has a layout, except the SRAMs, which the kit
# gives none, and every DEF component is one instance. Vias are instances of
# cells named VIA_ and are not counted.
allowed_empty = re.compile(r"^fake")
placed = {}
for instance in top.each_inst():
    name = layout.cell(instance.cell_index).name
    placed[name] = placed.get(name, 0) + instance.size()
cells = {name: count for name, count in placed.items() if not name.startswith("VIA_")}
empty = sorted(name for name in cells if layout.cell(name).is_empty() and not allowed_empty.match(name))
if empty:
    fail("cells/layout", f"{len(empty)} placed cells without layout, {empty[0]} first")
else:
    macros = sum(count for name, count in cells.items() if allowed_empty.match(name))
    report("cells/layout", f"{len(cells)} cells placed, all with layout but {macros} SRAM instances, which the kit gives none")
if not components:
    fail("cells/count", "no COMPONENTS count in the DEF")
elif sum(cells.values()) != int(components.group(1)):
    fail("cells/count", f"{sum(cells.values())} cell instances in the top, the DEF has {components.group(1)} components")
else:
    report("cells/count", f"{sum(cells.values())} cell instances, as the DEF's components")

# Layers
# Signals use M1 to M7 and the grid M8 and M9, so each metal and each via
# between them carries shapes.
metals = [f"M{index}" for index in range(1, 10)]
cuts = [f"V{index}" for index in range(1, 9)]
bare = []
for name in metals + cuts:
    if name not in layer_numbers:
        bare.append(f"{name} (not mapped)")
        continue
    index = layout.find_layer(*layer_numbers[name])
    if index is None or top.begin_shapes_rec(index).at_end():
        bare.append(name)
if bare:
    fail("layers", f"no shapes on {', '.join(bare)}")
else:
    report("layers", f"shapes on {metals[0]} to {metals[-1]} and {cuts[0]} to {cuts[-1]}")

# Pins
# Each LEF pin has a label of its name on its layer, inside one of its LEF
# shapes and on a pin shape of that layer.
labels = {}
for name in metals:
    label_layer = layer_numbers.get(f"{name}.LABEL")
    pin_layer = layer_numbers.get(f"{name}.PIN")
    if not label_layer or not pin_layer:
        continue
    label_index = layout.find_layer(*label_layer)
    pin_index = layout.find_layer(*pin_layer)
    if label_index is None:
        continue
    pin_region = pya.Region(top.begin_shapes_rec(pin_index)) if pin_index is not None else pya.Region()
    for shape in top.shapes(label_index).each():
        if shape.is_text():
            point = shape.text.trans.disp
            on_pin = not pin_region.interacting(pya.Region(pya.Box(point, point).enlarged(1, 1))).is_empty()
            labels.setdefault(shape.text.string, []).append((name, point.to_dtype(dbu), on_pin))

unlabelled = []
misplaced = []
for name, shapes in pins.items():
    found = labels.get(name, [])
    if not found:
        unlabelled.append(name)
        continue
    inside = any(layer == shape_layer and shape.enlarged(0.001, 0.001).contains(point) and on_pin
                 for layer, point, on_pin in found for shape_layer, shape in shapes)
    if not inside:
        misplaced.append(name)
if unlabelled or misplaced:
    fail("pins", f"{len(unlabelled)} LEF pins without a label ({unlabelled[:1]}), {len(misplaced)} labelled off their LEF shape or pin layer ({misplaced[:1]})")
else:
    report("pins", f"{len(pins)} LEF pins labelled on their layer inside their LEF shape")

if failures:
    print(f"GDS CHECK FAIL: {len(failures)} items")
    sys.exit(1)
print("GDS CHECK PASS")
