import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--lyt", required=True)
parser.add_argument("--lyp", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--macro", required=True)
parser.add_argument("--summary", required=True)
args = parser.parse_args()

failures = []
summary = []


def fail(message):
    failures.append(message)
    print("VIEWS FAIL " + message)


def note(message):
    summary.append("VIEWS layout " + message)
    print(summary[-1])


# LAYER MAP
# The platform's KLayout technology gives each LEF layer its drawing, pin and label layers.
with open(args.lyt) as handle:
    mapping = dict(
        (name, (int(layer), int(datatype)))
        for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", handle.read())
    )
metals = [name for name in mapping if re.fullmatch(r"M\d", name)]
with open(args.lyp) as handle:
    process = set((int(layer), int(datatype)) for layer, datatype in re.findall(r"<source>(\d+)/(\d+)@", handle.read()))

# LEF
size = None
pins = {}
obstructions = {}
with open(args.lef) as handle:
    lines = handle.read().splitlines()
macro = None
pin = None
section = None
layer = None
for line in lines:
    words = line.replace(";", " ").split()
    if not words:
        continue
    if words[0] == "MACRO":
        macro = words[1]
    elif words[0] == "SIZE" and macro:
        size = (float(words[1]), float(words[3]))
    elif words[0] == "PIN":
        pin = words[1]
        section = "pin"
        pins[pin] = {"direction": None, "shapes": []}
    elif words[0] == "DIRECTION" and section == "pin":
        pins[pin]["direction"] = words[1]
    elif words[0] == "OBS":
        section = "obs"
    elif words[0] == "LAYER":
        layer = words[1]
    elif words[0] == "RECT":
        box = tuple(float(value) for value in words[-4:])
        if section == "pin":
            pins[pin]["shapes"].append((layer, box))
        elif section == "obs":
            obstructions.setdefault(layer, []).append(box)
    elif words[0] == "END" and len(words) > 1 and words[1] == pin:
        section = None
if macro != args.top or size is None:
    fail(f"the LEF has no macro {args.top} with a size")
    size = (0.0, 0.0)

# GDS
layout = db.Layout()
layout.read(args.gds)
if not layout.has_cell(args.top):
    fail(f"the GDS has no cell {args.top}")
    sys.exit(1)
top = layout.cell(args.top)
dbu = layout.dbu


def index(name):
    return layout.find_layer(*mapping[name])


def region(name, box):
    number = index(name)
    if number is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec_touching(number, box)) & db.Region(box)


def occupied(name):
    number = index(name)
    return number is not None and not top.begin_shapes_rec(number).at_end()


def boxes(values):
    result = db.Region()
    for box in values:
        result.insert(to_box(box))
    return result


def to_box(values):
    return db.DBox(*values).to_itype(dbu)


# SIZE
die = top.bbox()
if "DIEAREA" in mapping and occupied("DIEAREA"):
    die = db.Region(top.begin_shapes_rec(index("DIEAREA"))).bbox()
width, height = die.width() * dbu, die.height() * dbu
if abs(width - size[0]) > dbu or abs(height - size[1]) > dbu or die.left != 0 or die.bottom != 0:
    fail(f"outline {width:.3f} x {height:.3f} um in the GDS, {size[0]:.3f} x {size[1]:.3f} um in the LEF")
note(f"outline {width:.3f} x {height:.3f} um in the GDS, {size[0]:.3f} x {size[1]:.3f} um in the LEF")

# PINS
# Each LEF pin has a label of its name on the label layer of its metal, within one of its shapes,
# and a pin shape under that label.
labels = {}
for name in metals:
    number = layout.find_layer(*mapping[name + ".LABEL"]) if name + ".LABEL" in mapping else None
    if number is None:
        continue
    for shape in top.shapes(number).each(db.Shapes.STexts):
        labels.setdefault(shape.text.string, []).append((name, db.Point(shape.text.x, shape.text.y)))
matched = 0
signal = 0
for name, pin in pins.items():
    found = False
    for layer, box in pin["shapes"]:
        area = to_box(box)
        for label_layer, point in labels.get(name, []):
            if label_layer == layer and area.contains(point) and not region(layer + ".PIN", area).is_empty():
                found = True
    if found:
        matched += 1
    else:
        fail(f"pin {name} has no label and pin shape in the GDS where the LEF puts it")
    if pin["direction"] in ("INPUT", "OUTPUT"):
        signal += 1
extra = [name for name in labels if name not in pins and not name.startswith(("VDD", "VSS"))]
for name in extra[:10]:
    fail(f"the GDS labels {name}, which the LEF has no pin for")
pin_layers = sorted({layer for pin in pins.values() for layer, box in pin["shapes"]})
note(f"{matched} of {len(pins)} LEF pins ({signal} signal) found by label and pin shape, on {', '.join(pin_layers)}")

# LAYERS
used = [name for name in metals if occupied(name)]
blocked = [name for name in metals if name in obstructions]
if used != blocked:
    fail(f"metal in the GDS on {', '.join(used)}, LEF obstructions on {', '.join(blocked)}")
note(f"metal in the GDS on {', '.join(used)}, LEF obstructions on {', '.join(blocked)}")

# OPENINGS
# Wherever the LEF leaves a layer open inside the outline, the GDS must hold nothing on it.
for name in blocked:
    opening = db.Region(die) - boxes(obstructions[name])
    if opening.is_empty():
        continue
    inside = db.Region()
    for part in opening.each():
        inside += region(name, part.bbox())
    inside &= opening
    box = opening.bbox()
    text = f"{name} open over {box.left * dbu:.3f} {box.bottom * dbu:.3f} {box.right * dbu:.3f} {box.top * dbu:.3f} um"
    if not inside.is_empty():
        fail(f"{text}, where the GDS has {inside.count()} shapes")
    note(f"{text}, empty in the GDS")

# KEEP-OUT
# The monitor keep-out is the 25 um square at the north-east corner of the outline. The LEF must
# leave it open on M1 to M4 right up to the north and east edges, since the monitor's wiring
# comes in across them. Nothing of the block may stand there on any layer of the kit's layer
# table below M5, base and implant layers included. Other layers are markers of the DEF reader,
# such as the placement blockage, and are only listed.
side = round(25.0 / dbu)
keepout = db.Box(die.right - side, die.top - side, die.right, die.top)
corner = f"{keepout.left * dbu:.3f} {keepout.bottom * dbu:.3f} {keepout.right * dbu:.3f} {keepout.top * dbu:.3f} um"
sealed = []
for name in ("M1", "M2", "M3", "M4"):
    inside = boxes(obstructions.get(name, [])) & db.Region(keepout)
    if inside.is_empty():
        continue
    sealed.append(name)
    box = inside.bbox()
    edges = [edge for edge, reached in (("north", box.top == keepout.top), ("east", box.right == keepout.right)) if reached]
    along = f", along its {' and '.join(edges)} edge{'s' if len(edges) > 1 else ''}" if edges else ""
    fail(f"the LEF blocks {name} over {inside.area() * dbu * dbu:.1f} um2 of the keep-out{along}")
if not sealed:
    note(f"keep-out {corner} open in the LEF on M1 to M4 up to the north and east edges")
upper = {mapping[name] for name in mapping if re.fullmatch(r"(M[5-9]|V[4-9]|DIEAREA|BOUNDARY)(\.\w+)?", name)}
crowded = []
markers = []
for number in layout.layer_indexes():
    info = layout.get_info(number)
    if (info.layer, info.datatype) in upper:
        continue
    shapes = db.Region(top.begin_shapes_rec_touching(number, keepout)) & db.Region(keepout)
    if shapes.is_empty():
        continue
    if (info.layer, info.datatype) in process:
        crowded.append(f"{info.layer}/{info.datatype}")
    else:
        markers.append(f"{info.layer}/{info.datatype}")
if crowded:
    fail(f"keep-out {corner} holds shapes on GDS layers {', '.join(crowded)}")
marked = f", markers outside the kit's layer table on {', '.join(markers)}" if markers else ""
note(f"keep-out {corner}, no shape below M5 in the GDS{marked}")

# SRAMS
# The SRAM macros are placed as empty cells for the integrator's own library to fill.
if not layout.has_cell(args.macro):
    fail(f"the GDS has no cell {args.macro}")
else:
    sram = layout.cell(args.macro)
    placed = sum(1 for instance in top.each_inst() if instance.cell_index == sram.cell_index())
    if not sram.is_empty():
        fail(f"{args.macro} carries shapes in the GDS")
    note(f"{placed} instances of {args.macro}, an empty cell left to the integrator's library")

with open(args.summary, "w") as handle:
    handle.write("\n".join(summary) + "\n")
if failures:
    print(f"VIEWS FAIL layout, {len(failures)} findings")
    sys.exit(1)
print("VIEWS PASS layout")
