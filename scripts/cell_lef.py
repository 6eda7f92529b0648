#!/usr/bin/env python3
"""Write the run-time copy of the cell LEF with every contact that the cell layout draws.

The platform's merged LEF leaves out some mcon cuts that the cell GDS draws,
among them one inside an li1 pin of most set and reset flops. The router cannot
see such a cut and may drop its own via 0.125 um beside it, and the two cuts
then merge into one mcon of 0.295 um (rule ct.1_b).

Each missing cut goes into the cell's obstructions. Added to the pin ports
instead, they moved the global placement of the whole design.
"""

import argparse
import pathlib
import sys

import klayout.db as db

MCON = (67, 44)


def rect_text(box):
    return "      RECT " + " ".join(f"{v:.6f}" for v in box) + " ;\n"


def parse_macro(lines):
    """The mcon cuts that a macro lists anywhere, and the line of its OBS section's END."""
    listed, obs_end, section, layer = set(), None, None, None
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] in ("PIN", "OBS"):
            section = words[0]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and layer == "mcon":
            listed.add(tuple(round(float(v), 3) for v in words[1:5]))
        elif words == ["END"] and section == "OBS":
            obs_end = number
            section = None
    return listed, obs_end


def drawn_cuts(layout, name):
    cell = layout.cell(name)
    layer = layout.find_layer(*MCON)
    if cell is None or layer is None:
        return None
    cuts = set()
    for shape in cell.begin_shapes_rec(layer).each():
        box = shape.shape().bbox().transformed(shape.trans())
        cuts.add(tuple(round(v * layout.dbu, 3) for v in (box.left, box.bottom, box.right, box.top)))
    return cuts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef_in")
    parser.add_argument("lef_out")
    parser.add_argument("--gds", nargs="+", required=True, help="cell layouts that the GDS merge streams")
    args = parser.parse_args()

    layout = db.Layout()
    for path in args.gds:
        layout.read(path)

    text = pathlib.Path(args.lef_in).read_text().splitlines(keepends=True)
    out, macro, name = [], None, None
    added, cells, unmatched, macros = 0, [], [], 0
    for line in text:
        words = line.split()
        if macro is None:
            out.append(line)
            if words[:1] == ["MACRO"]:
                macro, name = [], words[1]
            continue
        if words[:2] != ["END", name]:
            macro.append(line)
            continue

        # One macro read: add the cuts that its layout draws and its LEF lacks
        macros += 1
        cuts = drawn_cuts(layout, name)
        if cuts is None:
            unmatched.append(name)
        else:
            listed, obs_end = parse_macro(macro)
            missing = sorted(cuts - listed)
            if missing and obs_end is None:
                print(f"FAIL  {name}: no OBS section for the cuts {missing}")
                return 1
            if missing:
                macro[obs_end:obs_end] = ["    LAYER mcon ;\n"] + [rect_text(cut) for cut in missing]
                added += len(missing)
                cells.append(name)
        out.extend(macro)
        out.append(line)
        macro, name = None, None

    if macro is not None:
        print(f"FAIL  {args.lef_in}: MACRO {name} has no END")
        return 1
    if macros == len(unmatched):
        print(f"FAIL  {args.lef_in}: no MACRO with a layout in the GDS")
        return 1

    result = "".join(out)
    path = pathlib.Path(args.lef_out)
    path.parent.mkdir(parents=True, exist_ok=True)
    if not path.exists() or path.read_text() != result:
        path.write_text(result)
    print(f"{added} mcon cuts added to {len(cells)} cells: {' '.join(c.split('__')[-1] for c in cells)}")
    if unmatched:
        print(f"note: {len(unmatched)} LEF cells have no layout in the GDS: {' '.join(unmatched)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
