# Layout picture coloured by threshold voltage: klayout -zz -rd tech=... -r vt_image.py
import re
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
# The LEFs are named in full, since the technology file's paths would count from the DEF's folder.
options.lefdef_config.lef_files = lefs.split(",")
options.lefdef_config.read_lef_with_def = False
source = pya.Layout()
source.read(design_def, options)
top = source.top_cell()

# The cells of the LEF views are empty here, so each one's size is taken from its SIZE statement.
sizes = {}
for name in lefs.split(","):
    macro = None
    for line in open(name):
        words = line.split()
        if len(words) == 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = pya.DBox(0, 0, float(words[1]), float(words[3])).to_itype(source.dbu)
            macro = None

# One box for each instance, by kind. Taps, fill and decaps are left out.
picture = pya.Layout()
picture.dbu = source.dbu
cell = picture.create_cell(top.name)
kinds = [("die", 0x202020), ("banks", 0x1f3f73), ("RVT", 0x3fa34d), ("LVT", 0xf0a830), ("SLVT", 0xd0312d)]
flavours = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
layers = {name: picture.layer(index + 1, 0) for index, (name, color) in enumerate(kinds)}
counts = {name: 0 for name, color in kinds}
unknown = set()
cell.shapes(layers["die"]).insert(top.bbox())
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith(("TAPCELL", "FILLER", "DECAP", "VIA_")):
        continue
    flavour = re.search(r"_ASAP7_75t_(R|L|SL)$", name)
    kind = "banks" if name.startswith("fakeram") else flavours[flavour[1]] if flavour else None
    if kind is None or name not in sizes:
        unknown.add(name)
        continue
    counts[kind] += 1
    cell.shapes(layers[kind]).insert(sizes[name].transformed(instance.trans))
if unknown:
    print("vt_image: error: no threshold voltage or size for %s" % ", ".join(sorted(unknown)))
    sys.exit(1)

# Legend below the die, one swatch and label for each kind
die = top.bbox()
swatch = die.height() // 14
label_layer = picture.layer(len(kinds) + 1, 0)
for index, (name, color) in enumerate(kinds[1:]):
    left = die.left + index * die.width() // 4
    bottom = die.bottom - 2 * swatch
    cell.shapes(layers[name]).insert(pya.Box(left, bottom, left + swatch, bottom + swatch))
    text = pya.Text("%s %d" % (name, counts[name]), pya.Trans(left + swatch * 5 // 4, bottom + swatch // 2))
    text.valign = pya.VAlign.VAlignCenter
    cell.shapes(label_layer).insert(text)

view = pya.LayoutView()
view.show_layout(picture, False)
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.set_config("text-font", "0")
for index, (name, color) in enumerate(kinds + [("labels", 0x000000)]):
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % (index + 1)
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 1 if name == "die" else 0
    properties.transparent = False
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()

box = cell.dbbox()
width = int(width)
view.save_image(out, width, int(round(width * box.height() / box.width())))
print("vt_image: %s in %s" % (", ".join("%s %d" % (name, counts[name]) for name, color in kinds[1:]), out))
