# Streams a routed DEF to GDS with the kit's cell layouts: klayout -zz -rd tech=... -r def2gds.py
import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
# The LEFs are named in full, since the technology file's paths would count from the DEF's folder.
options.lefdef_config.lef_files = lefs.split(",")
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(design_def, options)
top_index = layout.cell(top).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for name in gds.split(","):
    layout.read(name)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

errors = 0
for cell in result.each_cell():
    if cell.is_empty() and cell.name != top:
        if cell.name == empty_ok:
            print("note: %s has no layout in the kit and stays an empty cell" % cell.name)
        else:
            print("error: cell %s has no layout" % cell.name)
            errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print("error: orphan cell %s" % cell.name)
        errors += 1
if errors:
    raise SystemExit("def2gds: %d errors" % errors)
result.write(out)
print("def2gds: wrote %s" % out)
