# A close-up of a GDS window with the lower routing layers only: M1 blue, V1 black, M2 red, V2 green, M3 brown.
# Run with $PYTHON_EXE (the klayout module), for example:
#   $PYTHON_EXE scripts/picture_closeup.py --gds build/flow/final.gds --window 49.80 269.95 50.45 270.45 \
#     --output runs/drc_1.png
import argparse

import klayout.db as kdb
import klayout.lay as klay

# GDS layer and datatype of the kit's layers, with the colour each is drawn in; every other layer is hidden
LAYERS = {(19, 0): 0x4040FF, (21, 0): 0x000000, (20, 0): 0xFF4040, (25, 0): 0x008000, (30, 0): 0xC08000}
HATCHED = {(19, 0), (20, 0), (30, 0)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--window", nargs=4, type=float, required=True, metavar=("X1", "Y1", "X2", "Y2"))
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    view = klay.LayoutView()
    view.load_layout(args.gds, True)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    shown = 0
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current()
        key = (properties.source_layer, properties.source_datatype)
        properties.visible = key in LAYERS
        if key in LAYERS:
            shown += 1
            properties.fill_color = LAYERS[key]
            properties.frame_color = LAYERS[key]
            properties.dither_pattern = 5 if key in HATCHED else 0
        view.set_layer_properties(layer, properties)
        layer.next()
    if shown != len(LAYERS):
        raise SystemExit(f"picture_closeup: {shown} of {len(LAYERS)} layers found in {args.gds}")
    view.zoom_box(kdb.DBox(*args.window))
    view.save_image(args.output, 900, 700)


main()
