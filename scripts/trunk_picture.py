#!/usr/bin/env python3
"""Picture of the clock trunk and its taps from the shapes that scripts/trunk_picture.tcl writes."""

import argparse
import sys
from collections import defaultdict
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

BACKGROUND = "#000000"

# Layer, name, fill and frame colour, fill pattern, frame width in pixels
DIE = (1, "die", 0x000000, 0xa0a0a0, 1, 1)
MACROS = (2, "macros", 0x2c3440, 0x5c6878, 0, 1)
STAGE_LAYERS = {
    1: (11, "stage 1", 0xff4d4d, 0xff4d4d, 0, 3),
    2: (12, "stage 2", 0xff9f30, 0xff9f30, 0, 3),
    3: (13, "stage 3", 0xffe640, 0xffe640, 0, 2),
    4: (14, "stage 4", 0x5ddc5d, 0x5ddc5d, 0, 2),
    5: (15, "stage 5", 0x40c4ff, 0x40c4ff, 0, 2),
}
TAPS = (16, "taps (last stage outputs)", 0xc080ff, 0xc080ff, 0, 1)
CELLS = (20, "trunk cells", 0xffffff, 0xffffff, 0, 3)
# The frame colour of the labels is that of the background, which hides the dot at each text origin
LABELS = (30, "labels", 0xd0d0d0, 0x000000, 0, 1)


class ShapeError(Exception):
    pass


def read_shapes(path):
    shapes = {"units": None, "die": None, "macros": [], "cells": [], "wires": []}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            try:
                kind = fields[0]
                if kind == "units" and len(fields) == 2:
                    shapes["units"] = int(fields[1])
                elif kind == "die" and len(fields) == 5:
                    shapes["die"] = tuple(int(value) for value in fields[1:])
                elif kind == "macro" and len(fields) == 6:
                    shapes["macros"].append((fields[1], *(int(value) for value in fields[2:])))
                elif kind == "cell" and len(fields) == 8:
                    shapes["cells"].append((int(fields[1]), fields[2], fields[3],
                                            *(int(value) for value in fields[4:])))
                elif kind == "wire" and len(fields) == 8:
                    shapes["wires"].append((int(fields[1]), fields[2], fields[3],
                                            *(int(value) for value in fields[4:])))
                else:
                    raise ValueError
            except ValueError:
                raise ShapeError(f"{path}:{number}: cannot read '{line.strip()}'") from None

    if shapes["units"] is None or shapes["die"] is None:
        raise ShapeError(f"{path}: no units or die line")
    shapes["stages"] = max((record[0] for record in shapes["cells"]), default=0)
    if not 2 <= shapes["stages"] <= len(STAGE_LAYERS) + 1:
        raise ShapeError(f"{path}: a trunk of {shapes['stages']} stages, expected 2 to {len(STAGE_LAYERS) + 1}")
    for kind in ("cells", "wires"):
        stages = {record[0] for record in shapes[kind]}
        if stages != set(range(1, shapes["stages"] + 1)):
            raise ShapeError(f"{path}: {kind} of stages {sorted(stages)}, expected 1 to {shapes['stages']}")
    return shapes


def net_count(names):
    return f"{len(names)} net" if len(names) == 1 else f"{len(names)} nets"


def add_layer(layout, style):
    number, name = style[:2]
    return layout.layer(db.LayerInfo(number, 0, name))


def build_layout(shapes, caption):
    layout = db.Layout()
    layout.dbu = 1.0 / shapes["units"]
    top = layout.create_cell("trunk")

    die = db.Box(*shapes["die"])
    top.shapes(add_layer(layout, DIE)).insert(die)

    macro_layer = add_layer(layout, MACROS)
    for _name, *box in shapes["macros"]:
        top.shapes(macro_layer).insert(db.Box(*box))

    # Taps first and stage 1 last, so the trunk is drawn above the many tap segments
    last = shapes["stages"]
    wire_layers = {stage: add_layer(layout, STAGE_LAYERS[stage]) for stage in range(1, last)}
    wire_layers[last] = add_layer(layout, TAPS)
    nets = defaultdict(set)
    for stage, net, _metal, *box in shapes["wires"]:
        top.shapes(wire_layers[stage]).insert(db.Box(*box))
        nets[stage].add(net)

    cell_layer = add_layer(layout, CELLS)
    for _stage, _name, _master, *box in shapes["cells"]:
        top.shapes(cell_layer).insert(db.Box(*box))

    # Legend and caption in a band below the die
    label_layer = add_layer(layout, LABELS)
    row = die.height() // 40
    swatch = int(row * 0.5)
    entries = [(STAGE_LAYERS[stage], f"stage {stage} ({net_count(nets[stage])})") for stage in range(1, last)]
    entries.append((TAPS, f"taps, stage {last} ({net_count(nets[last])})"))
    entries.append((CELLS, f"trunk cells ({len(shapes['cells'])})"))
    column_width = die.width() // 4
    legend_top = die.bottom - row
    for index, (style, text) in enumerate(entries):
        x = die.left + (index % 4) * column_width
        y = legend_top - (index // 4) * row
        top.shapes(add_layer(layout, style)).insert(db.Box(x, y - swatch, x + 2 * swatch, y))
        top.shapes(label_layer).insert(db.Text(text, db.Trans(x + 3 * swatch, y - swatch)))
    caption_y = legend_top - 2 * row - swatch
    top.shapes(label_layer).insert(db.Text(caption, db.Trans(die.left, caption_y)))

    view_box = db.Box(die.left, caption_y, die.right, die.top).enlarged(row // 2, row // 2)
    return layout, view_box, nets


def render(layout, view_box, image, width):
    view = lay.LayoutView()
    view.set_config("background-color", BACKGROUND)
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#d0d0d0")
    view.show_layout(layout, False)
    view.clear_layers()

    # Drawing order follows the list, the last entry on top
    styles = [DIE, MACROS, TAPS, *(STAGE_LAYERS[stage] for stage in sorted(STAGE_LAYERS, reverse=True)),
              CELLS, LABELS]
    for number, name, fill, frame, pattern, line_width in styles:
        properties = lay.LayerProperties()
        properties.source = f"{number}/0"
        properties.name = name
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = pattern
        properties.width = line_width
        properties.transparent = False
        view.insert_layer(view.end_layers(), properties)

    box = view_box.to_dtype(layout.dbu)
    height = round(width * box.height() / box.width())
    view.max_hier()
    view.zoom_box(box)
    view.save_image_with_options(str(image), width, height, 0, 1, 0, box, False)
    return height


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("shapes", help="text file from scripts/trunk_picture.tcl")
    parser.add_argument("image", help="PNG to write")
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    parser.add_argument("--caption", default="crewel_dsr clock trunk", help="line below the legend")
    args = parser.parse_args()

    try:
        shapes = read_shapes(args.shapes)
    except (OSError, ShapeError) as error:
        sys.exit(f"trunk_picture: {error}")
    layout, view_box, nets = build_layout(shapes, args.caption)
    Path(args.image).parent.mkdir(parents=True, exist_ok=True)
    height = render(layout, view_box, args.image, args.width)
    counts = ", ".join(f"stage {stage} {len(nets[stage])}" for stage in sorted(nets))
    print(f"trunk picture: {args.image} ({args.width}x{height}), nets by stage: {counts}, "
          f"{len(shapes['wires'])} segments")


if __name__ == "__main__":
    main()
