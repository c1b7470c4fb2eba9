# ---------------------------------------------------------------------------
# stream_out.py  Merge the final DEF with the cell layouts into GDS
# ---------------------------------------------------------------------------
import pya

technology = pya.Technology()
technology.load(tech)

# DEF with its LEF views; the paths are given in full, since the .lyt's
# own paths count from the DEF's folder.
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split(",")
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    raise RuntimeError(f"stream_out: no cell {design} in {def_file}")

# Cell layouts replace the LEF views of the same name.
drawn = set()
for name in layouts.split(","):
    library = pya.Layout()
    library.read(name)
    drawn.update(cell.name for cell in library.each_cell())
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for name in layouts.split(","):
    layout.read(name, merge)

# Cells that the layouts brought in but the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# Every cell but the SRAM views must have a layout now. Vias are cells of
# the reader's own, named VIA_ and the via.
allowed = set(empty.split(","))
used = {layout.cell(index).name for index in top.each_child_cell()}
used = {name for name in used if not name.startswith("VIA_")}
missing = sorted(used - drawn - allowed)
if missing:
    raise RuntimeError(f"stream_out: no layout for {', '.join(missing)}")

layout.write(out)
print(f"stream_out: wrote {out}")
