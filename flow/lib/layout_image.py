# Layout picture from a DEF and the kit's LEF views: klayout -zz -rd tech=... -r layout_image.py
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

# One box for each instance, by kind: banks, registers and clock gates, and the rest of the logic.
# Taps, fill and the grid's vias are left out.
picture = pya.Layout()
picture.dbu = source.dbu
cell = picture.create_cell(top.name)
kinds = [("die", 0x202020), ("logic", 0x9fb3c8), ("registers", 0xe0a458), ("banks", 0x1f3f73)]
layers = {name: picture.layer(index + 1, 0) for index, (name, color) in enumerate(kinds)}
cell.shapes(layers["die"]).insert(top.bbox())
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith(("TAPCELL", "FILLER", "DECAP")) or name not in sizes:
        continue
    if name.startswith("fakeram"):
        kind = "banks"
    elif name.startswith(("SDF", "DFF", "ICG")):
        kind = "registers"
    else:
        kind = "logic"
    cell.shapes(layers[kind]).insert(sizes[name].transformed(instance.trans))

view = pya.LayoutView()
view.show_layout(picture, False)
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
for index, (name, color) in enumerate(kinds):
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % (index + 1)
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 1 if name == "die" else 0
    properties.transparent = False
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()

box = top.dbbox()
width = int(width)
view.save_image(out, width, int(round(width * box.height() / box.width())))
print("layout_image: wrote %s" % out)
