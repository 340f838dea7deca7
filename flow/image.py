import os
import pya

colors = {
    "u_stokes_a": 0x1f77b4, "u_stokes_b": 0x17becf, "u_bank": 0x2ca02c,
    "u_stats": 0xff7f0e, "u_corr": 0xd62728, "u_regs": 0x9467bd,
    "other": 0x7f7f7f, "macro": 0x404040, "supply": 0xbcbd22, "pin": 0x000000,
}
order = ["other", "u_stokes_a", "u_stokes_b", "u_bank", "u_stats", "u_corr",
         "u_regs", "macro", "supply", "pin"]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("pvm")
layers = {group: layout.layer(number, 0) for number, group in enumerate(order)}
with open(os.environ["IMAGE_BOXES"]) as boxes:
    for line in boxes:
        group, *corners = line.split()
        box = pya.Box(*map(int, corners))
        if group == "die":
            die = box
            continue
        top.shapes(layers[group]).insert(box)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.show_layout(layout, False)
view.active_cellview_index = index
view.select_cell(top.cell_index(), index)
for group in order:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{order.index(group)}/0"
    properties.fill_color = colors[group]
    properties.frame_color = colors[group]
    properties.dither_pattern = 0
    if group == "supply":
        properties.dither_pattern = 5
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(pya.DBox(die.left * 0.001 - 2, die.bottom * 0.001 - 2,
                       die.right * 0.001 + 2, die.top * 0.001 + 2))
width = int(os.environ["IMAGE_WIDTH"])
view.save_image(os.environ["IMAGE_FILE"], width, int(width * (die.height() + 4000) / (die.width() + 4000)))
