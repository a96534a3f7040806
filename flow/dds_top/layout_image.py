# klayout -zz -rd def_file=X.def -rd lef_files="A.lef B.lef" -rd png_file=X.png -r layout_image.py
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.instance_property_name = "name"
view = pya.LayoutView()
view.load_layout(def_file, options, True)
layout = view.active_cellview().layout()

# spare groups, each as a frame 2 um round its cells
spare_layer = layout.layer(pya.LayerInfo(1000, 0, "SPARES"))
top = layout.top_cell()
groups = {}
for instance in top.each_inst():
    name = instance.property("name")
    if not isinstance(name, str) or not name.startswith("spare_"):
        continue
    group = name.rsplit("_", 2)[0]
    groups.setdefault(group, pya.Box())
    groups[group] += instance.bbox()
margin = int(2.0 / layout.dbu)
for box in groups.values():
    top.shapes(spare_layer).insert(box.enlarged(margin, margin))
print(f"layout image: {len(groups)} spare groups")

# layers drawn: block obstructions as a fill, cell and block outlines,
# the top straps, placement blockages and signal pins (M4 pins of the
# design only, not the SRAMs', and no M6 pins, since a slice's M6 straps
# are supply pins)
styles = [
    ("M4.OBS", 0x6080b0, 0xc8d4ea, 0, 1),
    ("M6.OBS", 0x6080b0, 0xc8d4ea, 0, 1),
    ("OUTLINE", 0x909090, 0x909090, 1, 1),
    ("M8", 0x40a040, 0x40a040, 5, 1),
    ("M9", 0xd08020, 0xd08020, 5, 1),
    ("PLACEMENT_BLK", 0x808080, 0x808080, 9, 1),
    ("M4.PIN", 0xd02020, 0xd02020, 0, 3),
    ("M5.PIN", 0xd02020, 0xd02020, 0, 3),
    ("M7.PIN", 0xd02020, 0xd02020, 0, 3),
    ("SPARES", 0xc000c0, 0xc000c0, 0, 2),
]
view.clear_layers()
for name, frame, fill, dither, width in styles:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name != name:
            continue
        layer = pya.LayerPropertiesNode()
        layer.source = "%d/%d@1" % (info.layer, info.datatype)
        if name == "M4.PIN":
            layer.source += " #0..1"
        layer.frame_color = frame
        layer.fill_color = fill
        layer.dither_pattern = dither
        layer.width = width
        view.insert_layer(view.end_layers(), layer)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier_levels = 2
view.min_hier_levels = 0
view.zoom_fit()
view.save_image_with_options(png_file, 1200, 1150, 0, 0, 0, pya.DBox(), False)
