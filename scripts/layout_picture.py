"""Layout picture of a placed DEF.

LAYOUT_WINDOW="X0 Y0 X1 Y1" (um) draws that window instead of the whole layout.
"""

import os
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: layout_picture.py DEF PNG LEF...")
    def_file, png_file, lef_files = sys.argv[1], sys.argv[2], sys.argv[3:]
    window = os.environ.get("LAYOUT_WINDOW")
    if window:
        try:
            window = [float(value) for value in window.split()]
        except ValueError:
            window = []
        if len(window) != 4:
            sys.exit(f"layout_picture: LAYOUT_WINDOW must be four numbers, not {os.environ['LAYOUT_WINDOW']!r}")

    # Read the DEF with its LEFs
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(name) for name in lef_files]
    config.read_lef_with_def = False
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    print(f"layout_picture: reading {def_file}")
    layout = db.Layout()
    layout.read(def_file, options)

    # Draw outlines, pins and the upper metals
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.max_hier()
    colours = {"OUTLINE": 0x808080, "Metal2": 0x2060c0, "Metal3": 0x20a040,
               "Metal4": 0xc08020, "Metal5": 0xc02020, "TopMetal1": 0x8040c0}
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        name = info.name or str(info)
        if not any(name.startswith(key) for key in colours):
            continue
        node = lay.LayerPropertiesNode()
        node.source_name = name
        node.source_cellview = index
        colour = next(value for key, value in colours.items() if name.startswith(key))
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 1 if name.startswith("OUTLINE") else 5
        view.insert_layer(view.end_layers(), node)
    if window:
        view.zoom_box(db.DBox(*window))
    else:
        view.zoom_fit()

    # Save the picture
    view.save_image(png_file, 1600, 1600)
    print(f"layout_picture: wrote {png_file}")


if __name__ == "__main__":
    main()
