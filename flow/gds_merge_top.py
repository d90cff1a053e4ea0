import sys

import klayout.db as db

# settings given by klayout -rd: def, lyt, lefs, gds, blocks, empty_allowed, out
technology = db.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()

layout = db.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()

# kit cells
drawn = {}
for path in gds.split():
    library = db.Layout()
    library.read(path)
    for cell in library.each_cell():
        drawn.setdefault(cell.name, (library, cell.cell_index()))

block_layouts = {}
for path in blocks.split():
    block = db.Layout()
    block.read(path)
    block_layouts[block.top_cell().name] = block


# blocks
# Each block's own shapes and instances go into its cell in place of the LEF abstract. Its instances point at the
# cells of the same name in the top (kit cells and vias, which both levels take from the same sources), so every
# kit cell stays single and keeps its name. A cell that only the block uses is copied over under its own name.
def target_cell(name, block, index):
    existing = layout.cell(name)
    if existing is not None:
        return existing.cell_index()
    copy = layout.create_cell(name)
    copy.copy_tree(block.cell(index))
    return copy.cell_index()


for name, block in block_layouts.items():
    cell = layout.cell(name)
    if cell is None:
        sys.exit(f"the design places no {name}")
    cell.clear()
    source = block.top_cell()
    for layer in block.layer_indexes():
        cell.shapes(layout.layer(block.get_info(layer))).insert(source.shapes(layer))
    targets = {}
    for instance in source.each_inst():
        child = instance.cell_index
        if child not in targets:
            targets[child] = target_cell(block.cell(child).name, block, child)
        array = instance.cell_inst.dup()
        array.cell_index = targets[child]
        cell.insert(array)
    print(f"{name}: {source.child_instances()} instances, {len(targets)} cells")

# kit cells, those inside the blocks too
missing = set()
for index in list(top.called_cells()):
    cell = layout.cell(index)
    if cell.name.startswith("VIA") or cell.name in block_layouts:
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
