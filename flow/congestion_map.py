import re
import sys

import klayout.db as db
import klayout.lay as lay

report_file, outline_file, png_file = sys.argv[1], sys.argv[2], sys.argv[3]

# OUTLINES
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
numbers = {"die": 1, "macro": 2, "region": 3, "keepout": 4}
layers = {name: layout.layer(number, 0) for name, number in numbers.items()}
with open(outline_file) as outline:
    for line in outline:
        kind, *values = line.split()
        box = db.DBox(*map(float, values[:4]))
        top.shapes(layers[kind]).insert(box)

# OVERFLOW
# Each congested global-route cell is drawn in one of four shades by its overflow.
limits = [1, 3, 6, 10]
shades = [layout.layer(20 + index, 0) for index in range(len(limits))]
pattern = re.compile(r"overflow:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
count = 0
with open(report_file) as report:
    for match in pattern.finditer(report.read()):
        overflow = int(match.group(1))
        shade = max(index for index, limit in enumerate(limits) if overflow >= limit)
        top.shapes(shades[shade]).insert(db.DBox(*map(float, match.groups()[1:])))
        count += 1
if count == 0 and "violation type" in open(report_file).read():
    sys.exit(f"congestion_map: no cell parsed from {report_file}")

# PICTURE
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
colours = {"die": 0x000000, "macro": 0x3060c0, "region": 0x20a020, "keepout": 0x808080}
for name, layer in layers.items():
    node = lay.LayerProperties()
    node.source = f"{numbers[name]}/0@1"
    node.frame_color = colours[name]
    node.fill_color = colours[name]
    node.dither_pattern = 1 if name in ("die", "region") else 5
    node.width = 2
    view.insert_layer(view.end_layers(), node)
for index, colour in enumerate([0xffd080, 0xffa040, 0xff5020, 0xb00000]):
    node = lay.LayerProperties()
    node.source = f"{20 + index}/0@1"
    node.frame_color = colour
    node.fill_color = colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.zoom_fit()
view.save_image(png_file, 640, 640)
print(f"congestion map: {count} congested cells drawn in {png_file}")
