# Generated-picture script for the README: the drawing of flow/layout_image.py, cropped to the
# die and the legend, at the given width in pixels.
# usage: $PYTHON_EXE runs/readme_picture.py BOXES PNG WIDTH
import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, png_file, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

# registers are named after their unit, other cells are drawn grey
colors = {
    "memory": 0x4060c0, "logic": 0x909090, "u_request": 0xe04040, "u_steer": 0xe04040,
    "u_tag_pipe": 0xff8000, "u_mshr": 0xc08000, "u_queue": 0xa040c0, "u_crossbar": 0x20a0a0,
    "g_lane_0": 0x30c030, "g_lane_1": 0x70e070, "g_lane_2": 0x208020, "g_lane_3": 0x50a050,
    "g_lane_4": 0x90f090, "u_output": 0xf0d020, "u_regs": 0x8080ff, "u_ahb": 0x8080ff,
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("vdc")
layers = {}
with open(boxes_file) as handle:
    for line in handle:
        group, *values = line.split()
        box = db.DBox(*map(float, values))
        if group == "die":
            outline = box
            continue
        group = group if group in colors else "logic"
        if group not in layers:
            layers[group] = layout.layer(len(layers) + 1, 0, group)
        top.shapes(layers[group]).insert(box)
# legend east of the die, one swatch and label a group
labels = {
    "memory": "SRAM", "logic": "other cells", "u_request": "request, steer", "u_tag_pipe": "tag compare",
    "u_mshr": "MSHR", "u_queue": "reorder queue", "u_crossbar": "crossbar", "g_lane_0": "lane 0",
    "g_lane_1": "lane 1", "g_lane_2": "lane 2", "g_lane_3": "lane 3", "g_lane_4": "lane 4",
    "u_output": "output buffer", "u_regs": "registers, AHB",
}
text_layer = layout.layer(101, 0, "text")
swatch = outline.height() / 30
row = outline.top - swatch
top.shapes(text_layer).insert(db.DText("registers by unit", db.DTrans(db.DVector(outline.right + 2 * swatch, row))))
row -= 1.6 * swatch
for group, label in labels.items():
    if group not in layers:
        continue
    left = outline.right + 2 * swatch
    top.shapes(layers[group]).insert(db.DBox(left, row - swatch, left + swatch, row))
    top.shapes(text_layer).insert(db.DText(label, db.DTrans(db.DVector(left + 1.5 * swatch, row - swatch))))
    row -= 1.6 * swatch

die_layer = layout.layer(100, 0, "die")
top.shapes(die_layer).insert(db.DPath([outline.p1, db.DPoint(outline.right, outline.bottom), outline.p2,
                                        db.DPoint(outline.left, outline.top), outline.p1], 0.5))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.show_layout(layout, False)
view.add_missing_layers()
for node in view.each_layer():
    name = layout.get_info(node.layer_index()).name if node.layer_index() >= 0 else ""
    color = 0x000000 if name in ("die", "text") else colors.get(name, 0x909090)
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0
    node.width = 0
view.set_config("default-text-size", str(swatch))
view.set_config("text-font", "0")
view.set_config("grid-visible", "false")
view.max_hier()
frame = db.DBox(outline.left - swatch, outline.bottom - swatch, outline.right + 13 * swatch, outline.top + swatch)
view.zoom_box(frame)
view.save_image(png_file, width, round(width * frame.height() / frame.width()))
