"""Picture of a floorplan or placement from the boxes that boxes.tcl wrote.

klayout -zz -r flow/common/picture.py -rd boxes=FILE -rd png=FILE [-rd size=PIXELS]
"""

import pya

given = globals()
styles = {
    "die": ("#000000", 1),
    "macro": ("#4060c0", 0),
    "tap": ("#a0a0a0", 0),
    "lvt": ("#30a030", 0),
    "rvt": ("#d0b000", 0),
    "slvt": ("#d03030", 0),
    "blockage": ("#ff80ff", 2),
    "pin": ("#000000", 0),
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(styles)}
with open(given["boxes"]) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        x1, y1, x2, y2 = (round(float(value) * 1000) for value in corners)
        top.shapes(layers[kind]).insert(pya.Box(x1, y1, max(x2, x1 + 200), max(y2, y1 + 200)))

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
kinds = list(styles)
properties = view.begin_layers()
while not properties.at_end():
    node = properties.current().dup()
    color, pattern = styles[kinds[node.source_layer]]
    node.fill_color = int(color[1:], 16)
    node.frame_color = int(color[1:], 16)
    node.dither_pattern = pattern
    view.set_layer_properties(properties, node)
    properties.next()
view.max_hier()
view.zoom_fit()
size = int(given.get("size", "1000"))
view.save_image(given["png"], size, size)
