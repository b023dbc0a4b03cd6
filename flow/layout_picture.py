#!/usr/bin/env python3
# ==============================================================================
# layout_picture.py
# Small picture of the routed layout for the README
# ==============================================================================
"""Draw the standard-cell area, the macros, the M8 and M9 straps and the pins of a routed DEF."""

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

MACROS = ("fakeregfile_128x64", "fakeram7_128x64")
SKIPPED_CELLS = ("FILLER", "TAPCELL", "DECAP")
PIN_LAYERS = {"M4.PIN": (18, 2), "M5.PIN": (20, 2)}
STRAP_LAYERS = {"M8": (26, 0), "M9": (28, 0)}
PIN_MARK_UM = 1.2

# output layer, fill, frame, dither (0 solid, 1 hollow), frame width
STYLE = [
    (31,  0xffffff, 0x000000, 1, 2),
    (200, 0xc8c8c8, 0xc8c8c8, 0, 1),
    (201, 0x4a78c8, 0x1f3f80, 0, 2),
    (26,  0xc03030, 0xc03030, 1, 1),
    (28,  0x208020, 0x208020, 1, 1),
    (202, 0xff9900, 0xff9900, 0, 1),
]


def fail(message):
    print(f"layout_picture: {message}", file=sys.stderr)
    sys.exit(1)


def lef_sizes(platform):
    sizes = {}
    for macro in MACROS:
        path = os.path.join(platform, "lef", f"{macro}.lef")
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        found = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
        if not found:
            fail(f"{path}: no SIZE")
        sizes[macro] = (float(found.group(1)), float(found.group(2)))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    # Layout with the kit's abstracts
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.join(args.platform, "lef", name) for name in (
        "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef")] + \
        [os.path.join(args.platform, "lef", f"{macro}.lef") for macro in MACROS]
    config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    scale = 1.0 / layout.dbu
    sizes = lef_sizes(args.platform)

    # Cell area and macro outlines
    cells = db.Region()
    macros = db.Region()
    for instance in top.each_inst():
        name = instance.cell.name
        if name in sizes:
            width, height = sizes[name]
            box = db.Box(0, 0, round(width * scale), round(height * scale))
            macros.insert(box.transformed(instance.trans))
        elif not name.startswith(SKIPPED_CELLS):
            cells.insert(instance.bbox())
    if macros.count() != 12:
        fail(f"{macros.count()} macros in {args.def_file}, not 12")
    cells.merge()

    # Straps and pin marks
    def shapes_on(layer, datatype):
        index = layout.find_layer(db.LayerInfo(layer, datatype))
        if index is None:
            fail(f"no layer {layer}/{datatype} in {args.def_file}")
        return db.Region(top.shapes(index))

    straps = {name: shapes_on(*number) for name, number in STRAP_LAYERS.items()}
    grow = round(PIN_MARK_UM * scale)
    pins = db.Region()
    for number in PIN_LAYERS.values():
        pins += shapes_on(*number).sized(grow)
    if pins.is_empty() or any(region.is_empty() for region in straps.values()):
        fail("no pins or no straps")

    # Picture
    picture = db.Layout()
    picture.dbu = layout.dbu
    cell = picture.create_cell(top.name)
    for layer, region in ((31, db.Region(top.bbox())), (200, cells), (201, macros),
                          (26, straps["M8"]), (28, straps["M9"]), (202, pins.merged())):
        cell.shapes(picture.layer(layer, 0)).insert(region)

    view = lay.LayoutView()
    view.show_layout(picture, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.clear_layers()
    for layer, fill, frame, dither, width in STYLE:
        properties = lay.LayerProperties()
        properties.source = f"{layer}/0"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = dither
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    box = cell.dbbox().enlarged(2, 2)
    view.zoom_box(box)
    height = round(args.width * box.height() / box.width())
    view.save_image(args.output, args.width, height)
    print(f"{args.output}: {args.width} x {height} px, {macros.count()} macros, "
          f"{straps['M8'].count()} M8 and {straps['M9'].count()} M9 strap shapes")


if __name__ == "__main__":
    main()
