# Layer-by-layer compare of two GDS files: klayout -zz -rd before=... -rd after=... -rd allowed=... -r gds_layers.py
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import pya

CHECK = "gds_layers"

# -rd values arrive as globals
settings = globals()


def fail(message):
    print(f"FAIL {CHECK}: {message}")
    sys.exit(1)


def layer_names(technology_folder):
    """Names by (layer, datatype) from the kit's layer properties, then its LEF/DEF layer map."""
    names = {}
    properties = os.path.join(technology_folder, "asap7.lyp")
    technology = os.path.join(technology_folder, "asap7.lyt")
    for path in (properties, technology):
        if not os.path.isfile(path):
            fail(f"missing layer table {path}")
    for node in ElementTree.parse(properties).getroot().iter("properties"):
        source = re.match(r"(\d+)/(\d+)@", node.findtext("source") or "")
        words = (node.findtext("name") or "").split()
        if not source or len(words) < 4 or words[1] != "/":
            continue
        name = words[3] if words[4:] in ([], ["drawing"]) else " ".join([words[3]] + [word.lower() for word in words[4:]])
        names[(int(source[1]), int(source[2]))] = name
    # The DEF reader's own layers (die area, boundary) are named only in the technology's layer map.
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", open(technology).read()):
        names.setdefault((int(layer), int(datatype)), name.replace(".", " ").replace("LABEL", "label").replace("PIN", "pin"))
    return names


def label(names, key):
    if key in names:
        return f"{names[key]} ({key[0]}/{key[1]})"
    return f"{key[0]}/{key[1]} (no name in the kit)"


def read(role, top):
    path = settings.get(role)
    if not path:
        fail(f"no {role} GDS given (-rd {role}=...)")
    if not os.path.isfile(path):
        fail(f"missing GDS {path}")
    layout = pya.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"cannot read {path}: {error}")
    if not layout.has_cell(top):
        fail(f"no top cell {top} in {path}")
    cell = layout.cell(top)
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not cell.begin_shapes_rec(index).at_end():
            layers[(info.layer, info.datatype)] = index
    if not layers:
        fail(f"no layer has shapes under {top} in {path}")
    return layout, cell, layers


def main():
    started = time.time()
    top = settings.get("top") or "trap_engine"
    flow_home = os.environ.get("FLOW_HOME") or "/opt/orfs/flow"
    names = layer_names(settings.get("kit_layers") or os.path.join(flow_home, "platforms/asap7/KLayout"))
    if not names:
        fail("the kit's layer table names no layer")
    by_name = {name.lower(): key for key, name in names.items()}

    # Spaces separate names as well as commas, since a comma ends an argument of make's call.
    allowed = set()
    for word in re.split(r"[,\s]+", settings.get("allowed") or ""):
        numbers = re.fullmatch(r"(\d+)/(\d+)", word)
        if numbers:
            allowed.add((int(numbers[1]), int(numbers[2])))
        elif word.lower() in by_name:
            allowed.add(by_name[word.lower()])
        elif word:
            fail(f"allowed layer '{word}' is not in the kit's layer table")

    before_path = settings.get("before")
    after_path = settings.get("after")
    before, before_top, before_layers = read("before", top)
    after, after_top, after_layers = read("after", top)
    if abs(before.dbu - after.dbu) > 1e-12:
        fail(f"database units differ: {before.dbu} um in {before_path}, {after.dbu} um in {after_path}")
    dbu = before.dbu

    # The XOR runs in a deep store, on the hierarchy rather than on 50k flattened instances. Its result
    # is geometric, so a cell compares with its twin of another name (INVx1_ASAP7_75t_L against
    # INVx1_ASAP7_75t_R) by shapes alone. Polygons are kept whole, so the table counts them as drawn.
    store = pya.DeepShapeStore()
    store.threads = int(os.environ.get("CHECK_THREADS") or "4")
    store.max_area_ratio = 0
    store.max_vertex_count = 0

    rows = []
    differing = []
    for key in sorted(set(before_layers) | set(after_layers)):
        layer_started = time.time()
        shapes = []
        texts = []
        for layout, cell, layers in ((before, before_top, before_layers), (after, after_top, after_layers)):
            if key in layers:
                shapes.append(pya.Region(cell.begin_shapes_rec(layers[key]), store))
                # Labels are compared as a set, because the kit's LVT and SLVT layouts of 18 cells repeat
                # an M1 pin label that the RVT layout holds once.
                texts.append({(text.x, text.y, text.string) for text in pya.Texts(cell.begin_shapes_rec(layers[key])).each()})
            else:
                shapes.append(pya.Region())
                texts.append(set())
        difference = shapes[0] ^ shapes[1]
        text_difference = len(texts[0] ^ texts[1])
        counts = [region.count() + len(labels) for region, labels in zip(shapes, texts)]
        if difference.is_empty() and not text_difference:
            status = "equal"
        elif key in allowed:
            status = "differs (allowed)"
        else:
            status = "differs"
            differing.append(key)
        area = difference.area() * dbu * dbu
        rows.append((label(names, key), counts[0], counts[1], area, difference.count(), text_difference, status,
                     time.time() - layer_started))
        if status != "equal":
            print(f"{CHECK}: {label(names, key)} {status}: XOR {area:.6f} um2 in {difference.count()} polygons, "
                  f"{text_difference} labels")
        shapes.clear()

    # report table
    report = settings.get("report") or os.path.join(os.environ.get("CHECK_REPORTS") or "build/checks", "gds_layers.rpt")
    os.makedirs(os.path.dirname(os.path.abspath(report)), exist_ok=True)
    with open(report, "w") as stream:
        stream.write(f"before  {before_path}\nafter   {after_path}\ntop     {top}\n")
        stream.write(f"allowed {', '.join(label(names, key) for key in sorted(allowed)) or 'none'}\n\n")
        stream.write("Shapes are polygons as drawn plus distinct labels under the top cell. XOR is taken on the merged\n"
                     "polygons of each file, labels is the count of labels found in one file only.\n\n")
        stream.write(f"{'layer':<24} {'before':>10} {'after':>10} {'XOR um2':>12} {'XOR polygons':>12} "
                     f"{'labels':>7}  {'status':<18} {'seconds':>7}\n")
        for row in rows:
            stream.write("%-24s %10d %10d %12.6f %12d %7d  %-18s %7.1f\n" % row)
        stream.write(f"\n{len(rows)} layers, {sum(row[6] == 'equal' for row in rows)} equal, "
                     f"{time.time() - started:.0f} s\n")
    print(f"{CHECK}: report {report}, {len(rows)} layers in {time.time() - started:.0f} s")

    if differing:
        verb = "differs" if len(differing) == 1 else "differ"
        permitted = ", ".join(label(names, key) for key in sorted(allowed)) or "none"
        fail(f"{', '.join(label(names, key) for key in differing)} {verb} between {before_path} and {after_path} "
             f"(allowed: {permitted})")
    changed = [row[0] for row in rows if row[6] != "equal"]
    print(f"PASS {CHECK}: {len(rows)} layers compared, "
          f"{'differing only on allowed ' + ', '.join(changed) if changed else 'none differs'}")


try:
    main()
except SystemExit:
    raise
except Exception as error:
    fail(f"{type(error).__name__}: {error}")
