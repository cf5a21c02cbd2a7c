#!/usr/bin/env python3
# ============================================================================
# gds_image.py : small PNG of a GDS, metal layers only
# ============================================================================
# usage: $PYTHON_EXE gds_image.py GDS PNG WIDTH [TOP_LAYER]

import sys

import klayout.db as kdb
import klayout.lay as lay

gds_path, png_path, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
colours = {19: 0xb0b0b0, 20: 0x4060ff, 30: 0x20a040, 40: 0xe08000, 50: 0xc02080, 60: 0x00a0c0,
           70: 0x806000, 80: 0x8040c0, 90: 0xc04040}

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.load_layout(gds_path, True)
view.max_hier()

# A top's M8 and M9 mesh hides everything under it, so its picture can stop
# at a lower layer (GDS layer number, 70 for M7).
if len(sys.argv) > 4:
    top_layer = int(sys.argv[4])
    colours = {layer: colour for layer, colour in colours.items() if layer <= top_layer}

# Metal drawing layers only, solid, so that cell outlines and fill markers
# do not cover the wiring
layers = view.begin_layers()
while not layers.at_end():
    props = layers.current().dup()
    props.visible = props.source_layer in colours and props.source_datatype == 0
    if props.visible:
        props.fill_color = colours[props.source_layer]
        props.frame_color = colours[props.source_layer]
        props.dither_pattern = 0
        props.transparent = False
    view.set_layer_properties(layers, props)
    layers.next()

layout = view.cellview(0).layout()
top = view.cellview(0).cell
bbox = top.dbbox()
height = max(1, int(width * bbox.height() / bbox.width()))
view.zoom_box(bbox)
view.save_image_with_options(png_path, width, height, 0, 0, 0, bbox, False)
print(f"gds_image: {png_path} {width} x {height}")
