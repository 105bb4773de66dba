#!/usr/bin/env python3
"""Draws the routed partition from its DEF for the specification.

The macros are outlined and named, M1 to M5 are faint, M6 is drawn in
outline only, and the M6 bands left to the top are hatched, so that the
macro stacks, the standard-cell area and the pins on the die edges show.

usage: picture_stripe.py LAYOUT.def PICTURE.png WIDTH_PIXELS BAND_PERIOD_UM LEF...
"""

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

FAINT = [("M1", 0x34405a), ("M2", 0x2a3850), ("M3", 0x262e34), ("M4", 0x2a2a22), ("M5", 0x2c221e)]
MACRO_PREFIXES = ("fakeram", "fakeregfile")


def macro_sizes(lefs):
    sizes = {}
    for lef in lefs:
        text = open(lef).read()
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE (\S+) BY (\S+) ;", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def label(instance):
    # g_bank[2].u_bank.u_macro reads as bank 2, u_count_base.u_macro as count base
    match = re.match(r"g_(\w+)\[(\d+)\]", instance)
    if match:
        return f"{match.group(1)} {match.group(2)}"
    return instance.split(".")[0].removeprefix("u_").replace("_", " ")


def style(view, source, colour, dither, frame=None, width=1):
    node = lay.LayerPropertiesNode()
    node.source = source
    node.fill_color = colour
    node.frame_color = colour if frame is None else frame
    node.dither_pattern = dither
    node.width = width
    view.insert_layer(view.end_layers(), node)


def main():
    def_path, png, pixels, band_period = sys.argv[1], sys.argv[2], int(sys.argv[3]), float(sys.argv[4])
    lefs = sys.argv[5:]

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE (100/0)"
    config.instance_property_name = 1
    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()
    die = top.bbox_per_layer(layout.layer(100, 0))
    if die.empty():
        sys.exit(f"picture: {def_path} has no die area")

    # macro outlines and names
    sizes = macro_sizes(lefs)
    macros = layout.layer(101, 0)
    names = layout.layer(102, 0)
    count = 0
    for instance in top.each_inst():
        cell = instance.cell.name
        if not cell.startswith(MACRO_PREFIXES):
            continue
        width, height = sizes[cell]
        box = instance.trans * db.Box(0, 0, round(width / layout.dbu), round(height / layout.dbu))
        top.shapes(macros).insert(box)
        size = min(box.width() * 0.5, 4.0 / layout.dbu)
        text = db.TextGenerator.default_generator().text(label(str(instance.property(1))), layout.dbu, size * layout.dbu)
        turned = text.transformed(db.Trans(db.Trans.R90, db.Vector()))
        shift = box.center() - turned.bbox().center()
        top.shapes(names).insert(turned.moved(shift))
        count += 1
    if count == 0:
        sys.exit(f"picture: no macros in {def_path}")

    # M6 bands: the lowest third of every period from the core's lower edge,
    # which lies one row of margin above the die; the first reaches down to
    # the die's edge, and the margin above the core is a band too
    bands = layout.layer(103, 0)
    period = round(band_period / layout.dbu)
    m1 = top.bbox_per_layer(layout.find_layer(db.LayerInfo("M1")))
    y = m1.bottom
    while y < m1.top:
        low = die.bottom if y == m1.bottom else y
        top.shapes(bands).insert(db.Box(die.left, low, die.right, min(y + period // 3, die.top)))
        y += period
    if m1.top < die.top:
        top.shapes(bands).insert(db.Box(die.left, m1.top, die.right, die.top))

    # signal pins, widened so that they show at this scale
    pins = layout.layer(104, 0)
    for name in ("M3.PIN", "M4.PIN"):
        index = layout.find_layer(db.LayerInfo(name))
        if index is not None:
            grown = db.Region(top.begin_shapes_rec(index)).sized(round(0.5 / layout.dbu))
            top.shapes(pins).insert(grown)

    # the drawing keeps only these shapes, flat, so that no cell frame shows
    top.flatten(-1, True)
    shown = [name for name, _ in FAINT] + ["M6"]
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name not in shown and info.layer < 100:
            layout.delete_layer(index)

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.set_config("text-visible", "false")
    # the view draws only a layout that it loads itself
    sources = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        sources[info.name or f"{info.layer}/{info.datatype}"] = f"{info.layer}/{info.datatype}@1"
    copy = png + ".oas"
    layout.write(copy)
    view.load_layout(copy, 0)
    os.remove(copy)
    view.clear_layers()
    for name, colour in FAINT:
        style(view, sources[name], colour, 0)
    style(view, sources["103/0"], 0x806000, 5, frame=0x806000)
    style(view, sources["M6"], 0x0f3c46, 1)
    style(view, sources["104/0"], 0xf0a020, 0)
    style(view, sources["101/0"], 0xffffff, 1, width=2)
    style(view, sources["102/0"], 0xffffff, 0)
    style(view, sources["OUTLINE"], 0xa0a0a0, 1)
    view.max_hier()
    margin = die.width() // 40
    view.zoom_box(die.enlarged(margin, margin).to_dtype(layout.dbu))
    height = round(pixels * (die.height() + 2 * margin) / (die.width() + 2 * margin))
    view.save_image(png, pixels, height)
    print(f"picture: {png}, {count} macros")


if __name__ == "__main__":
    main()
