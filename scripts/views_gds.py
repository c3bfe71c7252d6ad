import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--layers", required=True, help="technology file with the kit's layer map")
parser.add_argument("--cell", default="llc_bank")
parser.add_argument("--output", required=True)
args = parser.parse_args()

faults = []
lines = []

# kit layer names by gds layer and datatype
with open(args.layers) as technology:
    mapping = re.findall(r"'([\w.]+) : (\d+)/(\d+)'", technology.read())
names = {(int(layer), int(datatype)): name for name, layer, datatype in mapping}

# size and pin rectangles of the abstract
size = None
pins = {}
pin = layer = None
in_macro = False
with open(args.lef) as lef:
    for line in lef:
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            in_macro = words[1] == args.cell
        elif not in_macro:
            continue
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = []
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "OBS":
            pin = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and pin is not None:
            pins[pin].append((layer, *map(float, words[1:5])))
if size is None or not pins:
    sys.exit(f"gds check: {args.lef} has no macro {args.cell} with pins")

layout = db.Layout()
layout.read(args.gds)
tops = [cell.name for cell in layout.top_cells()]
lines.append(f"top cells: {' '.join(tops)}")
if tops != [args.cell]:
    faults.append(f"the top cells are {tops}, not [{args.cell}]")
top = layout.cell(args.cell)
if top is None:
    sys.exit(f"gds check: no cell {args.cell} in {args.gds}")

box = top.dbbox()
lines.append(f"bounding box: ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um; "
             f"abstract size {size[0]:.3f} x {size[1]:.3f} um")
if abs(box.left) > 1e-3 or abs(box.bottom) > 1e-3 or abs(box.width() - size[0]) > 1e-3 or abs(box.height() - size[1]) > 1e-3:
    faults.append("the bounding box differs from the abstract's outline")

# layers with shapes anywhere in the hierarchy
lines.append("layers with shapes:")
for index in sorted(layout.layer_indexes(), key=lambda index: (layout.get_info(index).layer, layout.get_info(index).datatype)):
    info = layout.get_info(index)
    count = 0
    for _ in top.begin_shapes_rec(index).each():
        count += 1
    if count:
        lines.append(f"  {info.layer}/{info.datatype} {names.get((info.layer, info.datatype), '(not in the kit map)')} {count}")

# pin labels of the top cell, each matched to a pin rectangle of the abstract on the same layer
labels = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    name = names.get((info.layer, info.datatype), "")
    if not name.endswith(".LABEL"):
        continue
    for shape in top.shapes(index).each():
        if shape.is_text():
            text = shape.dtext
            labels.setdefault(text.string, []).append((name[:-len(".LABEL")], text.x, text.y))

placed = 0
for pin, rectangles in sorted(pins.items()):
    found = labels.get(pin, [])
    if not found:
        faults.append(f"pin {pin} has no label")
        continue
    inside = any(layer == label_layer and left - 1e-3 <= x <= right + 1e-3 and bottom - 1e-3 <= y <= top_edge + 1e-3
                 for label_layer, x, y in found for layer, left, bottom, right, top_edge in rectangles)
    if inside:
        placed += 1
    else:
        layer, x, y = found[0]
        faults.append(f"pin {pin} is labelled on {layer} at ({x:.3f}, {y:.3f}) um, outside its abstract pin")
extra = sorted(set(labels) - set(pins))
lines.append(f"pin labels: {placed} of {len(pins)} abstract pins labelled inside their pin shape; "
             f"{len(extra)} labels name no pin")
if extra:
    faults.append(f"labels that name no pin, first {extra[0]}")

lines += [f"gds fault: {fault}" for fault in faults[:20]]
lines.append(f"gds check: {'pass' if not faults else f'fail, {len(faults)} faults'}")
with open(args.output, "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if faults else 0)
