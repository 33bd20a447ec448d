import os

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
def_file, png_file = layout_def, image  # noqa: F821 (given by klayout -rd)

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.join(platform, name) for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef")]
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE (0/0)"
source = db.Layout()
source.read(def_file, options)
top = source.top_cell()

# a flat picture: die outline, standard cells, SRAMs, pins and the M8 and M9 mesh
picture = db.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("floorplan")
styles = {}


def layer(number, color, pattern):
    index = picture.layer(number, 0)
    styles[f"{number}/0"] = (color, pattern)
    return index


outline = layer(1, 0x000000, 1)
cells = layer(2, 0xb8b8b8, 0)
macros = layer(3, 0x2f5fb3, 0)
pins = layer(4, 0xd02020, 0)
mesh = {"M8": layer(5, 0x3a9a3a, 9), "M9": layer(6, 0xd08a20, 9)}

canvas.shapes(outline).insert(top.shapes(source.layer(0, 0)))
# the SRAM's abstract has no drawn shapes, so its box comes from the LEF size
sram = db.DBox(0, 0, 16.72, 42.0)
for instance in top.each_inst():
    if instance.cell.name.startswith("fakeram"):
        canvas.shapes(macros).insert(sram.transformed(instance.dcplx_trans))
    else:
        canvas.shapes(cells).insert(instance.bbox())
for index in source.layer_indexes():
    name = source.get_info(index).name or ""
    if name in ("M4.PIN", "M5.PIN"):
        canvas.shapes(pins).insert(top.shapes(index))
    elif name in mesh:
        canvas.shapes(mesh[name]).insert(top.shapes(index))

view = lay.LayoutView()
view.show_layout(picture, False)
view.add_missing_layers()
for node in view.each_layer():
    color, pattern = styles[node.source.split("@")[0]]
    node.fill_color = node.frame_color = color
    node.dither_pattern = pattern
view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1200, 1200)
