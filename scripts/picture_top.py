#!/usr/bin/env python3
"""Draws the routed top from its DEF for the README.

The partitions and the table macros are outlined and named, the rows of the
spine's logic band are hatched, the signal wires on M1 to M6 are faint and
those on M7 are drawn in outline only. The supply nets are left out, the M8
and M9 straps with them. A scale bar sits under the die.

usage: picture_top.py LAYOUT.def PICTURE.png WIDTH_PIXELS LEF...
"""

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

FAINT = [("M1", 0x34405a), ("M2", 0x2a3850), ("M3", 0x262e34), ("M4", 0x2a2a22), ("M5", 0x2c221e),
         ("M6", 0x1c3038)]
MACRO_PREFIXES = ("fakeram", "fakeregfile")


def lef_sizes(lefs):
    blocks, sites = {}, {}
    for lef in lefs:
        text = open(lef).read()
        for kind, name, body in re.findall(r"^(MACRO|SITE) (\S+)(.*?)^END \2", text, re.M | re.S):
            size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
            if kind == "SITE":
                sites[name] = (float(size.group(1)), float(size.group(2)))
            elif re.search(r"^\s*CLASS BLOCK", body, re.M):
                blocks[name] = (float(size.group(1)), float(size.group(2)))
    return blocks, sites


def label(instance):
    # u_stripe2 reads as stripe 2, u_eqtab.u_table1.u_macro as table 1
    parts = [part for part in instance.split(".") if part != "u_macro"]
    match = re.match(r"u_(\w+?)_?(\d+)$", parts[-1])
    if match:
        return f"{match.group(1)} {match.group(2)}"
    return parts[-1].removeprefix("u_").replace("_", " ")


def write_text(cell, layer, text, height, centre, turned=False):
    # the default font is 0.7 um high at a magnification of one
    shapes = db.TextGenerator.default_generator().text(text, 0.001, height / 0.7)
    if turned:
        shapes = shapes.transformed(db.Trans(db.Trans.R90, db.Vector()))
    shapes = shapes.moved(centre - shapes.bbox().center())
    cell.shapes(layer).insert(shapes)


def style(view, source, colour, dither, frame=None, width=1):
    node = lay.LayerPropertiesNode()
    node.source = source
    node.fill_color = colour
    node.frame_color = colour if frame is None else frame
    node.dither_pattern = dither
    node.width = width
    view.insert_layer(view.end_layers(), node)


def main():
    def_path, png, pixels = sys.argv[1], sys.argv[2], int(sys.argv[3])
    lefs = sys.argv[4:]

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    # the reader takes relative LEF paths from the DEF's folder
    config.lef_files = [os.path.abspath(lef) for lef in lefs]
    config.read_lef_with_def = False
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE (100/0)"
    config.instance_property_name = 1
    config.produce_special_routing = False
    config.produce_via_geometry = False
    layout = db.Layout()
    layout.read(def_path, options)
    if layout.dbu != 0.001:
        sys.exit(f"picture: {def_path} is not in nanometres")
    top = layout.top_cell()
    die = top.bbox_per_layer(layout.layer(100, 0))
    if die.empty():
        sys.exit(f"picture: {def_path} has no die area")

    # partitions and macros, outlined and named
    sizes, sites = lef_sizes(lefs)
    blocks = layout.layer(101, 0)
    names = layout.layer(102, 0)
    fill = layout.layer(105, 0)
    found = {"partition": 0, "macro": 0}
    lowest = die.top
    abstracts = set()
    for instance in top.each_inst():
        cell = instance.cell.name
        if cell not in sizes:
            continue
        width, height = sizes[cell]
        box = instance.trans * db.Box(0, 0, round(width * 1000), round(height * 1000))
        top.shapes(blocks).insert(box)
        top.shapes(fill).insert(box)
        name = label(str(instance.property(1))).upper()
        if not cell.startswith(MACRO_PREFIXES):
            write_text(top, names, name, 22.0, box.center())
            lowest = min(lowest, box.bottom)
            found["partition"] += 1
        else:
            # the tables are too narrow for a readable name, which therefore
            # stands upright in the free space above each of them
            space = die.top - box.top
            height = min(box.width() * 0.85, space / 7) / 1000
            write_text(top, names, name, height, db.Point(box.center().x, box.top + space // 2), turned=True)
            found["macro"] += 1
        abstracts.add(instance.cell_index)
    if not found["partition"] or not found["macro"]:
        sys.exit(f"picture: {def_path} lacks partitions or macros ({found})")

    # spine band, the standard-cell rows under the partitions
    rows = db.Region()
    for site, *numbers in re.findall(r"^ROW \S+ (\S+) (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;",
                                     open(def_path).read(), re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in numbers)
        height = max(count_y * step_y, round(sites[site][1] * 1000))
        rows.insert(db.Box(x, y, x + count_x * step_x, y + height))
    band = rows & db.Region(db.Box(die.left, die.bottom, die.right, lowest))
    if band.is_empty():
        sys.exit(f"picture: {def_path} has no rows under the partitions")
    spine = layout.layer(103, 0)
    top.shapes(spine).insert(band.merged())
    write_text(top, names, "SPINE", 14.0, band.bbox().center())

    # scale bar of 100 um under the die's west end
    scale = layout.layer(104, 0)
    gap = die.height() // 12
    bar = db.Box(die.left, die.bottom - gap - 2500, die.left + 100000, die.bottom - gap)
    top.shapes(scale).insert(bar)
    write_text(top, scale, "100 UM", 12.0, db.Point(bar.right + 45000, bar.center().y))

    # the blocks' own obstructions and pins would hide the outlines
    for index in abstracts:
        layout.cell(index).clear_shapes()

    # the drawing keeps only these shapes, flat, so that no cell frame shows
    top.flatten(-1, True)
    shown = [name for name, _ in FAINT] + ["M7"]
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
    style(view, sources["105/0"], 0x101c28, 0)
    style(view, sources["103/0"], 0x806000, 5, frame=0x806000)
    for name, colour in FAINT:
        if name in sources:
            style(view, sources[name], colour, 0)
    style(view, sources["M7"], 0x703c78, 1)
    style(view, sources["101/0"], 0xffffff, 1, width=2)
    style(view, sources["102/0"], 0xffffff, 0)
    style(view, sources["104/0"], 0xffffff, 0)
    style(view, sources["OUTLINE"], 0xa0a0a0, 1)
    view.max_hier()
    margin = die.width() // 80
    frame = db.Box(die.left - margin, bar.bottom - margin, die.right + margin, die.top + margin)
    view.zoom_box(frame.to_dtype(layout.dbu))
    view.save_image(png, pixels, round(pixels * frame.height() / frame.width()))
    print(f"picture: {png}, {found['partition']} partitions, {found['macro']} macros")


if __name__ == "__main__":
    main()
