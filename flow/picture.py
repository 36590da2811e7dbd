# ============================================================================
# picture.py : layout picture of a DEF, drawn by KLayout
# ============================================================================
import pya

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.macro_resolution_mode = 1
config.produce_obstructions = True
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = True
config.placement_blockage_layer = "BLOCKAGE"

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()

# ----------------------------------------------------------------------------
# Layer styles
# ----------------------------------------------------------------------------
# Cells as outlines and macros solid (their M3 obstruction), with only the
# frames of the M9 straps, so that the placement underneath stays readable.
styles = {
    "OUTLINE":  (0x3060c0, 0x3060c0, 1),
    "BLOCKAGE": (0xe08000, 0xe08000, 9),
    "M3.OBS":   (0xa0a0a0, 0x606060, 0),
    "M9":       (0xe0d090, 0xe0d090, 1),
    "M4.PIN":   (0xe00000, 0xe00000, 0),
    "M5.PIN":   (0xe00000, 0xe00000, 0),
}

# A routed picture adds the signal wires of M2 to M7 underneath
try:
    show_wires = wires == "1"
except NameError:
    show_wires = False
if show_wires:
    # Filler cells leave no gap, so cell outlines would cover the wires
    del styles["OUTLINE"]
    for layer, colour in (("M2", 0xc8d8f0), ("M3", 0xb8e0c0), ("M4", 0xf0d0b0),
                          ("M5", 0xe0c0e0), ("M6", 0xd0e8e8), ("M7", 0xf0e8b0)):
        styles[layer] = (colour, colour, 0)

layers = view.begin_layers()
while not layers.at_end():
    node = layers.current().dup()
    node.visible = node.source_name in styles
    if node.visible:
        node.fill_color, node.frame_color, node.dither_pattern = styles[node.source_name]
    if node.source_name.endswith(".PIN") and node.visible:
        node.source = node.source + " #0..1"
    view.set_layer_properties(layers, node)
    layers.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("min-inst-label-size", "100000")
view.zoom_fit()
view.save_image(image, int(width), int(int(width) / 1.9))
