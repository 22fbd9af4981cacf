"""Floorplan picture of the top: die, partitions and SRAM macros.

FLOORPLAN_MARK names a cell master whose placed cells are marked as dots
(for example sg13g2_antennanp).
"""

import os
import re
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay


def macro_sizes(lef_files):
    sizes = {}
    for name in lef_files:
        text = open(name).read()
        for macro, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[macro] = (float(width), float(height))
    return sizes


def placed_macros(def_file, sizes):
    text = open(def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    found = []
    for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:FIXED|PLACED) \( (\d+) (\d+) \)", text, re.M):
        if master in sizes:
            found.append((name, master, int(x) / units, int(y) / units))
    return die, found


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: floorplan_picture.py TOP_DEF PARTITION_DEF PNG LEF...")
    top_def, part_def, png_file, lef_files = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    sizes = macro_sizes(lef_files)

    # Collect the die, the partitions and every SRAM
    print(f"floorplan_picture: reading {top_def} and {part_def}")
    die, top_macros = placed_macros(top_def, sizes)
    _, part_macros = placed_macros(part_def, sizes)
    layout = db.Layout()
    layout.dbu = 0.01
    top = layout.create_cell("agc_top")
    layers = {kind: layout.layer(number, 0) for number, kind in enumerate(["die", "partition", "sram"], 1)}
    box = lambda x, y, width, height: db.DBox(x, y, x + width, y + height)
    top.shapes(layers["die"]).insert(db.DBox(*die))
    srams = 0
    for name, master, x, y in top_macros:
        width, height = sizes[master]
        if master == "agc_chain":
            top.shapes(layers["partition"]).insert(box(x, y, width, height))
            for _, inner, inner_x, inner_y in part_macros:
                top.shapes(layers["sram"]).insert(box(x + inner_x, y + inner_y, *sizes[inner]))
                srams += 1
        else:
            top.shapes(layers["sram"]).insert(box(x, y, width, height))
            srams += 1
    print(f"floorplan_picture: {sum(1 for m in top_macros if m[1] == 'agc_chain')} partitions, {srams} SRAMs")

    # Mark the cells of one master
    # A dot of 24 um stays visible at the picture's scale of about 4 um a pixel.
    mark = os.environ.get("FLOORPLAN_MARK")
    if mark:
        layers["mark"] = layout.layer(4, 0)
        text = open(top_def).read()
        units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        marked = re.findall(r"^\s*- (\S+) " + re.escape(mark) + r" .*?\+ (?:FIXED|PLACED) \( (\d+) (\d+) \)", text, re.M)
        if not marked:
            sys.exit(f"floorplan_picture: FAIL, no placed {mark} in {top_def}")
        for _, x, y in marked:
            top.shapes(layers["mark"]).insert(db.DBox(int(x) / units - 12, int(y) / units - 12,
                                                      int(x) / units + 12, int(y) / units + 12))
        print(f"floorplan_picture: {len(marked)} cells of {mark} marked")

    # Draw the die frame, the partitions light and the SRAMs dark
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    with tempfile.TemporaryDirectory() as folder:
        layout.write(os.path.join(folder, "floorplan.gds"))
        index = view.load_layout(os.path.join(folder, "floorplan.gds"), True)
    view.max_hier()
    styles = {"die": ("#000000", "#f4f4f4", 0), "partition": ("#1f4e9a", "#a9c4ef", 0), "sram": ("#8a1c1c", "#d9534f", 0),
              "mark": ("#0b6e1f", "#2ecc40", 0)}
    for kind, (frame, fill, pattern) in styles.items():
        if kind not in layers:
            continue
        node = lay.LayerProperties()
        node.source = f"{layout.get_info(layers[kind]).layer}/0@{index + 1}"
        node.frame_color = int(frame[1:], 16)
        node.fill_color = int(fill[1:], 16)
        node.dither_pattern = pattern
        node.width = 2
        view.insert_layer(view.end_layers(), node)
    view.zoom_box(db.DBox(die[0] - 20, die[1] - 20, die[2] + 20, die[3] + 20))
    view.save_image(png_file, 1400, 300)
    print(f"floorplan_picture: wrote {png_file}")


main()
