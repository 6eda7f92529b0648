#!/usr/bin/env python3
"""Picture of the spare cells over the macros, keep-outs and unit regions of a routed DEF."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

BACKGROUND = "#000000"

# Layer, name, fill and frame colour, fill pattern, frame width in pixels
DIE = (1, "die", 0x000000, 0xa0a0a0, 1, 1)
KEEPOUTS = (2, "macro keep-outs", 0x202630, 0x202630, 0, 0)
MACROS = (3, "macros", 0x2c3440, 0x5c6878, 0, 1)
REGIONS = (4, "unit regions", 0x000000, 0x808080, 1, 1)
GATES = (10, "spare gates", 0xffe640, 0xffe640, 0, 1)
TIES = (11, "tie cells", 0x40c4ff, 0x40c4ff, 0, 1)
FLOPS = (12, "spare flops", 0xff4d4d, 0xff4d4d, 0, 1)
LABELS = (30, "labels", 0xd0d0d0, 0x000000, 0, 1)

# Spares are drawn this much larger than they are, to show at the picture's scale
MARK_UM = 4.0
FLOP_KINDS = ("dfrtp", "dfxtp", "dfstp")
TIE_MASTER = "sky130_fd_sc_hd__conb_1"

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
RECT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")


class PictureError(Exception):
    pass


def read_sizes(paths):
    sizes = {}
    macro = None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    found = {"dbu": None, "die": None, "spares": [], "macros": [], "keepouts": [], "regions": []}
    section = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                found["dbu"] = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                found["die"] = tuple(int(value) for value in RECT.search(line).groups())
            elif line.startswith(("COMPONENTS", "BLOCKAGES", "REGIONS")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS" and "+" in line:
                match = COMPONENT.match(line)
                if not match:
                    continue
                name, master, x, y = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
                if name.startswith("spare_"):
                    found["spares"].append((name, master, x, y))
                elif master.startswith("sky130_sram_"):
                    width, height = sizes[master]
                    dbu = found["dbu"]
                    found["macros"].append((x, y, x + round(width * dbu), y + round(height * dbu)))
            elif section == "BLOCKAGES" and "PLACEMENT" in line and "SOFT" in line:
                found["keepouts"].append(tuple(int(value) for value in RECT.search(line).groups()))
            elif section == "REGIONS" and line.strip().startswith("-"):
                found["regions"] += [tuple(int(value) for value in box) for box in RECT.findall(line)]
    if found["dbu"] is None or found["die"] is None:
        raise PictureError(f"{path}: no units or die area")
    if not found["spares"]:
        raise PictureError(f"{path}: no spare cell")
    return found


def add_layer(layout, style):
    return layout.layer(db.LayerInfo(style[0], 0, style[1]))


def build_layout(shapes, caption):
    layout = db.Layout()
    layout.dbu = 1.0 / shapes["dbu"]
    top = layout.create_cell("spares")
    die = db.Box(*shapes["die"])
    top.shapes(add_layer(layout, DIE)).insert(die)
    for style, boxes in ((KEEPOUTS, shapes["keepouts"]), (MACROS, shapes["macros"]), (REGIONS, shapes["regions"])):
        layer = add_layer(layout, style)
        for box in boxes:
            top.shapes(layer).insert(db.Box(*box))

    mark = round(MARK_UM * shapes["dbu"])
    counts = {FLOPS: 0, GATES: 0, TIES: 0}
    for name, master, x, y in shapes["spares"]:
        kind = master.removeprefix("sky130_fd_sc_hd__").rsplit("_", 1)[0]
        style = TIES if master == TIE_MASTER else FLOPS if kind in FLOP_KINDS else GATES
        counts[style] += 1
        top.shapes(add_layer(layout, style)).insert(db.Box(x - mark, y - mark, x + mark, y + mark))

    label_layer = add_layer(layout, LABELS)
    row = die.height() // 40
    swatch = int(row * 0.5)
    entries = [(FLOPS, f"spare flops ({counts[FLOPS]})"), (GATES, f"spare gates ({counts[GATES]})"),
               (TIES, f"tie cells ({counts[TIES]})"), (REGIONS, "unit regions")]
    column_width = die.width() // 4
    legend_top = die.bottom - row
    for index, (style, text) in enumerate(entries):
        x = die.left + index * column_width
        top.shapes(add_layer(layout, style)).insert(db.Box(x, legend_top - swatch, x + 2 * swatch, legend_top))
        top.shapes(label_layer).insert(db.Text(text, db.Trans(x + 3 * swatch, legend_top - swatch)))
    caption_y = legend_top - row - swatch
    top.shapes(label_layer).insert(db.Text(caption, db.Trans(die.left, caption_y)))
    view_box = db.Box(die.left, caption_y, die.right, die.top).enlarged(row // 2, row // 2)
    return layout, view_box, counts


def render(layout, view_box, image, width):
    view = lay.LayoutView()
    view.set_config("background-color", BACKGROUND)
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#d0d0d0")
    view.show_layout(layout, False)
    view.clear_layers()
    for number, name, fill, frame, pattern, line_width in (DIE, KEEPOUTS, MACROS, REGIONS, GATES, TIES, FLOPS, LABELS):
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
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("image", help="PNG to write")
    parser.add_argument("--lef", nargs="+", required=True, help="macro LEF, for the SRAM outlines")
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    parser.add_argument("--caption", default="crewel_dsr spare cells", help="line below the legend")
    args = parser.parse_args()
    try:
        shapes = read_def(args.def_file, read_sizes(args.lef))
    except (OSError, KeyError, AttributeError, PictureError) as error:
        sys.exit(f"spare_picture: {error}")
    layout, view_box, counts = build_layout(shapes, args.caption)
    Path(args.image).parent.mkdir(parents=True, exist_ok=True)
    height = render(layout, view_box, args.image, args.width)
    print(f"spare picture: {args.image} ({args.width}x{height}), {counts[FLOPS]} flops, "
          f"{counts[GATES]} gates, {counts[TIES]} tie cells")


if __name__ == "__main__":
    main()
