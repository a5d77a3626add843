# klayout -zz -rd def_path=X.def -rd png=X.png -r flow/scripts/picture.py
import os
import pya

kit = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2/lef/"
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [kit + name for name in ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef",
                                            "bondpad_70x70.lef", "RM_IHPSG13_1P_512x64_c2_bm_bist.lef",
                                            "RM_IHPSG13_1P_256x64_c2_bm_bist.lef")]
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.produce_placement_blockages = True
lefdef.placement_blockage_layer = "PLACEMENT_BLK"
lefdef.produce_labels = False
lefdef.produce_pin_names = False
lefdef.produce_obstructions = False

view = pya.LayoutView()
index = view.load_layout(def_path, options, True)
view.max_hier()
layout = view.cellview(index).layout()
view.clear_layers()

# cells as outlines, macro and pad metal solid, the notch hatched
for name, color, dither in (("PLACEMENT_BLK", 0xa0a0a0, 5), ("OUTLINE", 0x2040a0, 1), ("Metal4", 0xb03060, 0),
                            ("TopMetal2", 0xd09040, 1)):
    for layer in layout.layer_indexes():
        if layout.get_info(layer).name == name:
            properties = pya.LayerPropertiesNode()
            properties.source_layer_index = layer
            properties.fill_color = color
            properties.frame_color = color
            properties.dither_pattern = dither
            view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(png, 900, 800)
