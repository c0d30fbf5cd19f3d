# Picture of the routed layout: signal wires by layer, macros and the die
import os
import pya

flow_dir = os.environ.get("FLOW_DIR", "build/flow")
platform = os.environ["FLOW_HOME"] + "/platforms/sky130hd/lef/"
views = os.path.abspath(flow_dir + "/views") + "/"
picture = os.environ.get("PICTURE", "runs/routed_layout.png")

# LEF paths count from the DEF's folder, so every path is absolute. Special
# wiring, the power grid, is not read.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_special_routing = False
config.lef_files = [
    platform + "sky130_fd_sc_hd.tlef",
    platform + "sky130_fd_sc_hd_merged.lef",
    views + "sky130_sram_2kbyte_1rw1r_32x512_8.lef",
    views + "sky130_sram_1kbyte_1rw1r_32x256_8.lef",
]
layout = pya.Layout()
layout.read(flow_dir + "/final/6_final.def", options)
top = layout.top_cell()

# Macro outlines on a layer of their own
macro_layer = layout.layer(200, 0)
for instance in top.each_inst():
    if instance.cell.name.startswith("sky130_sram_"):
        top.shapes(macro_layer).insert(instance.bbox())
top.shapes(macro_layer).insert(top.bbox())
top.prune_subcells()

# Wires by the layer numbers of the kit's layer map
wire_colors = {5: 0x2E7FC4, 7: 0xC4572E, 9: 0x3A9A4A, 11: 0xE8A33D}
wire_names = {5: "met1", 7: "met2", 9: "met3", 11: "met4"}
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, True)
node = view.begin_layers()
while not node.at_end():
    info = layout.get_info(layout.find_layer(node.current().source_layer, node.current().source_datatype))
    if info.layer == 200:
        color = 0x303030
    elif info.layer in wire_colors and info.datatype == 0:
        color = wire_colors[info.layer]
    else:
        node.current().visible = False
        node.next()
        continue
    node.current().frame_color = color
    node.current().fill_color = color
    node.current().dither_pattern = 1 if info.layer == 200 else 0
    node.current().width = 1
    node.next()

view.max_hier()
view.zoom_box(top.dbbox().enlarged(8, 4))
view.save_image(picture, 1200, 600)
print("picture", picture, os.path.getsize(picture), "bytes")
for layer, color in wire_colors.items():
    print(f"#{color:06x} {wire_names[layer]} signal wires")
