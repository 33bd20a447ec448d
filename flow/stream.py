import os
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_file, gds_file, top_name = layout_def, layout_gds, top  # noqa: F821 (given by klayout -rd)

# the platform's technology carries the DEF layer map; the LEF paths are given whole, since a
# relative path counts from the DEF's folder and a miss only drops the vias with a warning
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef")]
for name in options.lefdef_config.lef_files:
    if not os.path.isfile(name):
        sys.exit(f"stream: {name} is missing")

layout = db.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top_name)
if top_cell is None:
    sys.exit(f"stream: the DEF has no cell {top_name}")

# every cell is emptied of its LEF abstract and filled from the kit's GDS; the SRAM has no GDS in
# the kit, so it stays an empty cell, which sign-off takes as a black box of its LEF pins
black_boxes = {"fakeram_256x64"}
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for name in ("L", "R", "SL"):
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{name}_220121a.gds"))

result = db.Layout()
result.dbu = layout.dbu
result.create_cell(top_name).copy_tree(top_cell)
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and cell.name not in black_boxes:
        print(f"stream: cell {cell.name} has no layout in the kit's GDS")
        errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"stream: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(f"stream: {errors} errors")
result.write(gds_file)
print(f"stream: {gds_file} written, {sum(1 for _ in result.each_cell())} cells")
