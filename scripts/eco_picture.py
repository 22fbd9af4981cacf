"""Zoomed layout picture of the cells that an ECO added, and of the router's markers if asked."""

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: eco_picture.py DEF PNG PREFIX LEF...")
    def_file, png_file, prefix, lef_files = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]

    # Find the added cells in the DEF
    with open(def_file) as handle:
        text = handle.read()
    start = text.find("\nCOMPONENTS ")
    end = text.find("END COMPONENTS", start)
    if start < 0 or end < 0:
        sys.exit(f"eco_picture: FAIL, {def_file} has no COMPONENTS section")
    pattern = re.compile(r"-\s+(" + re.escape(prefix) + r"\S*)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                         re.S)
    added = [(match.group(1), match.group(2), int(match.group(3)), int(match.group(4)))
             for match in pattern.finditer(text[start:end])]
    if not added:
        sys.exit(f"eco_picture: FAIL, no placed cell named {prefix}* in {def_file}")
    print(f"eco_picture: {len(added)} cells named {prefix}*")

    # Read the DEF with its LEFs
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(name) for name in lef_files]
    config.read_lef_with_def = False
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    layout = db.Layout()
    layout.read(def_file, options)
    units = 1.0 / layout.dbu / 1000.0

    # Take the cell sizes from the LEFs
    sizes = {}
    for name in lef_files:
        with open(name) as handle:
            for match in re.finditer(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read(), re.S):
                sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))

    # Mark the added cells on a layer of their own
    top = layout.top_cell()
    marks = layout.layer(db.LayerInfo("ADDED"))
    window = db.Box()
    for name, master, x, y in added:
        if master not in sizes:
            sys.exit(f"eco_picture: FAIL, no LEF size for {master} of {name}")
        width = int(sizes[master][0] / layout.dbu)
        height = int(sizes[master][1] / layout.dbu)
        box = db.Box(int(x * units), int(y * units), int(x * units) + width, int(y * units) + height)
        top.shapes(marks).insert(box)
        window += box

    # Mark the router's markers, when a report is given
    # ECO_MARKERS names a detailed router report. Each marker is drawn 4 um
    # wide, so that it shows at the picture's scale.
    marker_file = os.environ.get("ECO_MARKERS")
    if marker_file:
        with open(marker_file) as handle:
            boxes = re.findall(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", handle.read())
        if not boxes:
            sys.exit(f"eco_picture: FAIL, no marker in {marker_file}")
        markers = layout.layer(db.LayerInfo("MARKER"))
        half = int(2.0 / layout.dbu)
        for x0, y0, x1, y1 in boxes:
            centre_x = int((float(x0) + float(x1)) / 2 / layout.dbu)
            centre_y = int((float(y0) + float(y1)) / 2 / layout.dbu)
            box = db.Box(centre_x - half, centre_y - half, centre_x + half, centre_y + half)
            top.shapes(markers).insert(box)
            window += box
        print(f"eco_picture: {len(boxes)} markers from {marker_file}")
    margin = int(10.0 / layout.dbu)
    window = window.enlarged(margin, margin)

    # Draw the cell outlines and the added cells
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    index = view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    colours = {"OUTLINE": 0x808080, "ADDED": 0xe00000, "MARKER": 0x0000e0}
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        name = info.name or str(info)
        key = next((key for key in colours if name.startswith(key)), None)
        if key is None:
            continue
        node = lay.LayerPropertiesNode()
        node.source_name = name
        node.source_cellview = index
        node.frame_color = colours[key]
        node.fill_color = colours[key]
        node.dither_pattern = 0 if key in ("ADDED", "MARKER") else 1
        node.width = 2 if key in ("ADDED", "MARKER") else 0
        view.insert_layer(view.end_layers(), node)
    view.zoom_box(db.DBox(window.left * layout.dbu, window.bottom * layout.dbu,
                          window.right * layout.dbu, window.top * layout.dbu))
    view.save_image(png_file, 1600, 1600)
    print(f"eco_picture: wrote {png_file}, window {window.width() * layout.dbu:.1f} x "
          f"{window.height() * layout.dbu:.1f} um")


main()
