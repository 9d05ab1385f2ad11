# Picture of a metal-only ECO's wires on M2 and M3, from the final DEFs before and after it:
# klayout -zz -rd tech=... -rd design_def=... -rd before_def=... -rd lefs=... -rd nets=... -rd tapped=...
#   -rd groups=00,10 -rd width=1000 -rd out=... -r metal_eco_image.py
import pya

wire_layers = {"M2": (20, 0), "M3": (30, 0)}
reach = 20.0
margin = 1.0
label_length = 2.0


def read_def(path):
    technology = pya.Technology()
    technology.load(tech)
    options = technology.load_layout_options
    # The LEFs are named in full, since the technology file's paths would count from the DEF's folder.
    options.lefdef_config.lef_files = lefs.split(",")
    options.lefdef_config.read_lef_with_def = False
    layout = pya.Layout()
    layout.read(path, options)
    return layout


def read_names(path):
    names = [line.strip() for line in open(path) if line.strip()]
    if not names:
        raise RuntimeError("metal_eco_image: no net names in %s" % path)
    return names


# {net: {(layer, shape): polygon in um}} for the signal wires on M2 and M3
def net_wires(layout):
    top = layout.top_cell()
    found = {}
    for name, (number, datatype) in wire_layers.items():
        index = layout.find_layer(number, datatype)
        if index is None:
            raise RuntimeError("metal_eco_image: the DEF has no %s layer" % name)
        for shape in top.shapes(index).each():
            net = shape.property(1)
            if net is None or net in ("VDD", "VSS"):
                continue
            found.setdefault(net, {})[(name, shape.to_s())] = shape.dpolygon
    return found


def bounds(boxes):
    result = pya.DBox()
    for box in boxes:
        result += box
    return result


def outline(box):
    return pya.DPath([box.p1, pya.DPoint(box.left, box.top), box.p2, pya.DPoint(box.right, box.bottom), box.p1], 0)


after = read_def(design_def)
before = read_def(before_def)
listed = read_names(nets)
tapped = read_names(tapped)
wires_after = net_wires(after)
wires_before = net_wires(before)

# Nets whose wire differs between the two DEFs. Every listed net must have new wire, and any other
# net may only have lost wire (a branch cut back to its remaining pins).
changed = {}
for net in set(wires_after) | set(wires_before):
    now = wires_after.get(net, {})
    old = wires_before.get(net, {})
    added = [key for key in now if key not in old]
    removed = [old[key] for key in old if key not in now]
    if added or removed:
        changed[net] = (added, removed)
for net in tapped:
    if net not in listed:
        raise RuntimeError("metal_eco_image: tapped net %s is not in %s" % (net, nets))
for net in listed:
    if net not in changed or not changed[net][0]:
        raise RuntimeError("metal_eco_image: net %s has no new wire on M2 or M3" % net)
for net, (added, removed) in changed.items():
    if added and net not in listed:
        raise RuntimeError("metal_eco_image: net %s has new wire but is not in %s" % (net, nets))
print("metal_eco_image: %d nets with new wire (%d of them tapped), %d more that only lost wire" %
      (len(listed), len(tapped), len(changed) - len(listed)))

# wires by kind
kinds = {name: [] for name in ("other M2", "other M3", "removed", "kept", "stub", "new M2", "new M3")}
for net, wires in wires_after.items():
    for (layer, shape), polygon in wires.items():
        if net in tapped:
            kind = "kept" if (layer, shape) in wires_before.get(net, {}) else "stub"
        elif net in listed:
            kind = "new " + layer
        else:
            kind = "other " + layer
        kinds[kind].append((net, polygon))
for net, (added, removed) in changed.items():
    kinds["removed"].extend((net, polygon) for polygon in removed)

# The cells of the LEF views are empty here, so each one's size is taken from its SIZE statement.
sizes = {}
for name in lefs.split(","):
    macro = None
    for line in open(name):
        words = line.split()
        if len(words) == 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = pya.DBox(0, 0, float(words[1]), float(words[3]))
            macro = None
cells = []
spares = {group: [] for group in groups.split(",")}
for instance in after.top_cell().each_inst():
    master = instance.cell.name
    if master.startswith(("TAPCELL", "FILLER", "DECAP")) or master not in sizes:
        continue
    box = sizes[master].transformed(instance.dcplx_trans)
    cells.append(box)
    name = instance.property(1) or ""
    for group in spares:
        if name.startswith("spare_%s_" % group):
            spares[group].append(box)
for group, boxes in spares.items():
    if not boxes:
        raise RuntimeError("metal_eco_image: no spare_%s_* cells in %s" % (group, design_def))

# Each group's window holds its spares and every piece of new wire within reach of them.
new_wire = [polygon.bbox() for kind in ("stub", "new M2", "new M3") for net, polygon in kinds[kind]]
windows = []
for group, boxes in spares.items():
    group_box = bounds(boxes)
    around = group_box.enlarged(pya.DVector(reach, reach))
    window = bounds([group_box] + [box for box in new_wire if box.inside(around)])
    windows.append(("spare group %s" % group, window.enlarged(pya.DVector(margin, margin))))
overview = bounds(new_wire + [window for title, window in windows]).enlarged(pya.DVector(margin, margin))

# One sheet, in um at the overview's scale: the overview across the top, the group windows side by
# side below it, each scaled to fill its column, and the legend at the bottom.
width = int(width)
pixel = overview.width() / width
line = 16 * pixel
gap = 30 * pixel
column = (overview.width() - gap * (len(windows) - 1)) / len(windows)
panels = []
lower = 0
for index, (title, window) in enumerate(windows):
    scale = min(column / window.width(), 0.8 * column / window.height())
    lower = max(lower, window.height() * scale)
    panels.append([title, window, scale, index * (column + gap) + (column - window.width() * scale) / 2])
placements = []
for title, window, scale, left in panels:
    placement = pya.DCplxTrans(scale, 0, False, left - window.left * scale, -lower - window.bottom * scale)
    placements.append(("%s, %.0f x %.0f um" % (title, window.width(), window.height()), window, placement))
overview_title = "spare groups %s with the wire between them, %.0f x %.0f um" % (
    " and ".join(spares), overview.width(), overview.height())
placements.insert(0, (overview_title, overview,
                      pya.DCplxTrans(1, 0, False, -overview.left, 2 * line - overview.bottom)))

# name, colour, line width in pixels, filled, legend text
styles = [
    ("cells", 0xd0d0d0, 1, False, "cells"),
    ("spares", 0xe8b400, 1, True, "spare cells"),
    ("other M2", 0xf3d6d2, 1, True, "other M2"),
    ("other M3", 0xd3dff3, 1, True, "other M3"),
    ("removed", 0x7a7a7a, 2, True, "cut away"),
    ("kept", 0x8a5fbf, 2, True, "tapped net, old wire"),
    ("stub", 0x0f9d58, 2, True, "stub"),
    ("new M2", 0xd7191c, 2, True, "new net, M2"),
    ("new M3", 0x1f4fd6, 2, True, "new net, M3"),
    ("text", 0x202020, 1, False, None),
]
picture = pya.Layout()
picture.dbu = 0.001
sheet = picture.create_cell("metal_eco")
layers = {style[0]: picture.layer(index + 1, 0) for index, style in enumerate(styles)}
polygons = {"cells": [pya.DPolygon(box) for box in cells],
            "spares": [pya.DPolygon(box) for boxes in spares.values() for box in boxes]}
for kind, owned in kinds.items():
    polygons[kind] = [polygon for net, polygon in owned]

# Labels go where they overlap no earlier label, moving down a line at a time.
taken = []


def label(text, x, y):
    for step in range(12):
        box = pya.DBox(x, y - step * line, x + 8 * pixel * len(text), y - step * line + line)
        if not any(box.overlaps(other) for other in taken):
            taken.append(box)
            sheet.shapes(layers["text"]).insert(pya.DText(text, box.left, box.bottom + 3 * pixel))
            return
    sheet.shapes(layers["text"]).insert(pya.DText(text, x, y))


for title, window, placement in placements:
    clip = pya.Region(window.to_itype(picture.dbu))
    transform = placement.to_itrans(picture.dbu)
    for style in styles[:-1]:
        region = pya.Region()
        for polygon in polygons[style[0]]:
            if polygon.bbox().overlaps(window):
                region.insert(polygon.to_itype(picture.dbu))
        sheet.shapes(layers[style[0]]).insert((region & clip).transformed(transform))
    frame = window.transformed(placement)
    sheet.shapes(layers["text"]).insert(outline(frame))
    label(title, frame.left, frame.top + 4 * pixel)
    bar = pya.DPoint(frame.left + 10 * pixel, frame.bottom + 12 * pixel)
    sheet.shapes(layers["text"]).insert(pya.DBox(bar.x, bar.y, bar.x + 5 * placement.mag, bar.y + 3 * pixel))
    label("5 um", bar.x, bar.y + 6 * pixel)

for title, window, placement in placements[1:]:
    marked = window.transformed(placements[0][2])
    sheet.shapes(layers["text"]).insert(outline(marked))
    label(title.split(",")[0], marked.left + 4 * pixel, marked.top - line)

# Each net is named beside its longest new piece in a panel, where it has at least
# label_length um of new wire there (four times that in the overview).
for title, window, placement in placements:
    needed = label_length * (4 if placement.mag == 1 else 1)
    for net in listed:
        pieces = [polygon.bbox() for kind in ("stub", "new M2", "new M3") for owner, polygon in kinds[kind]
                  if owner == net and polygon.bbox().inside(window)]
        if sum(max(piece.width(), piece.height()) for piece in pieces) < needed:
            continue
        spot = placement * max(pieces, key=lambda piece: max(piece.width(), piece.height())).center()
        label(net, spot.x + 4 * pixel, spot.y + 2 * pixel)

# legend
x = 0
y = -lower - 2.5 * line
for name, color, line_width, filled, text in styles[:-1]:
    sheet.shapes(layers[name]).insert(pya.DBox(x, y, x + 14 * pixel, y + 10 * pixel))
    label(text, x + 18 * pixel, y - 2 * pixel)
    x += (18 + 8 * len(text) + 16) * pixel

view = pya.LayoutView()
view.show_layout(picture, False)
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
for index, (name, color, line_width, filled, text) in enumerate(styles):
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % (index + 1)
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0 if filled else 1
    properties.width = line_width
    properties.transparent = False
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
# Texts add no extent of their own, so the labels' boxes are added.
box = bounds([sheet.dbbox()] + taken).enlarged(pya.DVector(10 * pixel, 10 * pixel))
view.zoom_box(box)
view.save_image(out, width, int(round(width * box.height() / box.width())))
print("metal_eco_image: wrote %s" % out)
