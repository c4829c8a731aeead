# klayout -zz -r flow/layout_picture.py -rd source=X.def -rd lefs="TECH.lef CELLS.lef SRAM.lef" -rd png=X.png
#   [-rd markers=congestion.rpt] [-rd tracks=1] [-rd width=1800 -rd height=1200]
import re

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
# The cell LEF names GDS cells (FOREIGN), which are not loaded: draw the LEF view instead.
options.lefdef_config.macro_resolution_mode = 1
layout = pya.Layout()
layout.read(source, options)

# Taps sit everywhere at 28 um and would grey out the whole band.
top = layout.top_cell()
taps = [instance for instance in top.each_inst() if instance.cell.name.startswith("sky130_fd_sc_hd__tap")]
for instance in taps:
    instance.delete()

# The die outline and the macros go on layers of their own, so that cells alone are filled.
outline = layout.find_layer(pya.LayerInfo("OUTLINE"))
macro_layer = layout.layer(pya.LayerInfo(201, 0, "MACRO"))
die_layer = layout.layer(pya.LayerInfo(202, 0, "DIE"))
top.move(outline, die_layer)
for cell in layout.each_cell():
    if cell.name == "sky130_sram_2kbyte_1rw1r_32x512_8":
        cell.move(outline, macro_layer)
top.flatten(True)

# MARKERS
# Global-route congestion markers go onto a layer of their own.
if "markers" in globals():
    target = layout.layer(pya.LayerInfo(200, 0, "CONGESTION"))
    count = 0
    text = open(markers).read()
    database = pya.ReportDatabase("")
    # The router writes either a marker database or plain text with one bbox line per tile.
    if text.lstrip().startswith("<"):
        database.load(markers)
    else:
        pattern = r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)"
        for match in re.finditer(pattern, text):
            top.shapes(target).insert(pya.DBox(*[float(v) for v in match.groups()]))
            count += 1
    for item in database.each_item():
        for value in item.each_value():
            if value.is_box():
                top.shapes(target).insert(value.box())
            elif value.is_polygon():
                top.shapes(target).insert(value.polygon())
            elif value.is_edge():
                top.shapes(target).insert(value.edge().bbox().enlarged(0.5))
            else:
                continue
            count += 1
    print(f"layout_picture: {count} markers from {markers}")

view = pya.LayoutView()
view.show_layout(layout, False)
for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "false"),
                   ("cell-box-visible", "false")):
    view.set_config(key, value)

# LAYERS
# Cells and macros in grey, and what the floorplan adds in strong colours.
styles = [
    ("DIE", 0x000000, 1),
    ("MACRO", 0x404040, 1),
    ("OUTLINE", 0x808080, 0),
    ("PLACEMENT_BLK", 0xd02020, 2),
    ("met3.PIN", 0x0000ff, 0),
    ("met4.PIN", 0x0000ff, 0),
    ("CONGESTION", 0xff0000, 0),
]
if "tracks" in globals():
    styles.insert(1, ("met3.BLK", 0x00a0a0, 0))
view.max_hier()
view.clear_layers()
for name, colour, pattern in styles:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name != name:
            continue
        node = pya.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@1"
        node.frame_color = colour
        node.fill_color = colour
        node.dither_pattern = pattern
        view.insert_layer(view.end_layers(), node)

view.zoom_box(top.dbbox())
view.save_image(png, int(globals().get("width", 1800)), int(globals().get("height", 1200)))
print(f"layout_picture: {png}")
