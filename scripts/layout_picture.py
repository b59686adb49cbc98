import argparse
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# fill, rails and marker layers are left out, so that macros, wires and the
# grid stay apart
SHOWN = {
    (10, 0): ("#3070d0", 9), (30, 0): ("#30a040", 9), (50, 0): ("#d08020", 9),
    (67, 0): ("#a040b0", 9), (126, 0): ("#d03030", 1), (134, 0): ("#606060", 1),
    (39, 0): ("#202020", 0),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--pixels", type=int, default=800)
    args = parser.parse_args()

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(str(args.gds), False)
    layout = view.cellview(index).layout()
    view.max_hier()
    view.clear_layers()
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        style = SHOWN.get((info.layer, info.datatype))
        if style is None:
            continue
        colour, pattern = style
        properties = lay.LayerPropertiesNode()
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = pattern
        view.insert_layer(view.end_layers(), properties)
    view.zoom_fit()
    view.save_image(str(args.output), args.pixels, args.pixels)
    print(f"{args.output}: {args.pixels} x {args.pixels} from {args.gds.name}")


if __name__ == "__main__":
    main()
