# GDS merge of a routed level
import re
import sys

import klayout.db as db

# settings given by klayout -rd
def_path = def_file
out_path = out_file
lefs = lef_files.split()
cell_gds = gds_files.split()
blocks = dict(item.split("=", 1) for item in block_files.split()) if block_files else {}
empty_allowed = re.compile(allow_empty)
print(f"merge: {def_path} into {out_path}")

# read the routed DEF with the platform's layer map and every LEF
technology = db.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()
print(f"merge: top cell {top.name}, {layout.cells()} cells")

# cell names that the libraries draw
library_cells = set()
for path in cell_gds:
    library = db.Layout()
    library.read(path)
    library_cells.update(cell.name for cell in library.each_cell())

# empty the placeholders of library cells, SRAMs and blocks, keeping the router's vias
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.name in library_cells or cell.name in blocks or empty_allowed.match(cell.name):
        cell.clear()

# fill the library cells from their layouts
for path in cell_gds:
    layout.read(path)
print(f"merge: library layouts read from {len(cell_gds)} files")

# add each block's own layout under a prefix, its library cells left to the copies already read
for name, path in blocks.items():
    block = db.Layout()
    block.read(path)
    block_top = block.cell(name)
    if block_top is None:
        sys.exit(f"merge: {path} has no cell {name}")
    for cell in block.each_cell():
        if cell.cell_index() == block_top.cell_index():
            continue
        if cell.name in library_cells or empty_allowed.match(cell.name):
            cell.clear()
        else:
            cell.name = f"{name}_{cell.name}"
    staged = f"{out_path}.{name}.gds"
    block.write(staged)
    layout.read(staged)
    print(f"merge: block {name} from {path}")

# keep only the design's own tree, and stop on an empty cell that may not be empty
merged = db.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top.name)
merged_top.copy_tree(top)
missing = []
for cell in merged.each_cell():
    if cell.is_empty() and not empty_allowed.match(cell.name):
        missing.append(cell.name)
if missing:
    sys.exit(f"merge: cells without layout: {' '.join(sorted(missing)[:20])}")
# write without a time stamp, so that the same DEF gives the same file
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
merged.write(out_path, save_options)
print(f"merge: wrote {out_path}, {merged.cells()} cells")
