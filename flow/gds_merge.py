import sys

import klayout.db as db

# settings given by klayout -rd: def, lyt, lefs, gds, empty_allowed, out
technology = db.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()

layout = db.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()

# cell layouts
# Each cell that the DEF places takes its drawn layout from the kit's GDS in place of the LEF abstract. The SRAM has
# no GDS and keeps its abstract with its pins, so it stays a black box.
drawn = {}
for path in gds.split():
    library = db.Layout()
    library.read(path)
    for cell in library.each_cell():
        drawn.setdefault(cell.name, (library, cell.cell_index()))

missing = set()
for index in list(top.called_cells()):
    cell = layout.cell(index)
    if cell.name.startswith("VIA"):
        continue
    if cell.name not in drawn:
        missing.add(cell.name)
        continue
    library, source = drawn[cell.name]
    cell.clear()
    cell.copy_tree(library.cell(source))

print(f"cells without a drawn layout: {' '.join(sorted(missing)) or 'none'}")
unexpected = sorted(name for name in missing if name != empty_allowed)
if unexpected:
    sys.exit(f"no drawn layout for {' '.join(unexpected)}")

layout.cleanup()

# no time stamps, so that the same layout always gives the same file, which the top's sign-off compares by content
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out, options)
