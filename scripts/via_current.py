#!/usr/bin/env python3
"""Current in the supply grid's via4 cuts against the technology LEF's limit.

Reads the wire currents that sign-off's ir check writes (NET.current.csv),
and takes the cuts of each via from the DEF. Judges the via next to each
feed point (a supply pin box on the top layer) and every other via4 of the
grid.
"""

import argparse
import csv
import math
import re
import sys
from pathlib import Path

CUT_LAYER = "via4"
BELOW, ABOVE = "met4", "met5"
CSV_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
              "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


class InputError(Exception):
    pass


def read_limit(lef_path):
    """DCCURRENTDENSITY AVERAGE of the cut layer, in mA per cut."""
    text = Path(lef_path).read_text()
    match = re.search(rf"^\s*LAYER\s+{CUT_LAYER}\s*$(.*?)^\s*END\s+{CUT_LAYER}\s*$", text, re.M | re.S)
    if not match:
        raise InputError(f"{lef_path}: no layer {CUT_LAYER}")
    body = match.group(1)
    if not re.search(r"^\s*TYPE\s+CUT\s*;", body, re.M):
        raise InputError(f"{lef_path}: {CUT_LAYER} is not a cut layer")
    limit = re.search(r"^\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;", body, re.M)
    if not limit:
        raise InputError(f"{lef_path}: {CUT_LAYER} has no DCCURRENTDENSITY AVERAGE")
    return float(limit.group(1))


def def_sections(def_path):
    """Lines of the VIAS, PINS and SPECIALNETS sections, and the DEF units."""
    sections, name, units = {"VIAS": [], "PINS": [], "SPECIALNETS": []}, None, None
    with open(def_path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] in sections and name is None:
                name = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif name:
                sections[name].append((number, line.strip()))
    if units is None:
        raise InputError(f"{def_path}: no UNITS DISTANCE MICRONS")
    for section, lines in sections.items():
        if not lines:
            raise InputError(f"{def_path}: no {section} section")
    return sections, units


def statements(lines):
    """Join the lines of a section into statements that end with ';'."""
    text, start = [], None
    for number, line in lines:
        start = start or number
        text.append(line)
        if line.endswith(";"):
            yield start, " ".join(text)
            text, start = [], None
    if text:
        raise InputError(f"DEF line {start}: statement without ';'")


def via_cuts(lines, def_path):
    """Cuts of each via definition on the cut layer, and its half height in DEF units."""
    cuts = {}
    for number, text in statements(lines):
        match = re.match(r"-\s+(\S+)\s+(.*);$", text)
        if not match:
            raise InputError(f"{def_path}:{number}: unparsed via definition: {text[:80]}")
        name, body = match.groups()
        layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", body)
        if layers:
            if layers.group(2) != CUT_LAYER:
                continue
            rowcol = re.search(r"\+\s*ROWCOL\s+(\d+)\s+(\d+)", body)
            rows, columns = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
            sizes = [re.search(rf"\+\s*{key}\s+(\d+)\s+(\d+)", body) for key in ("CUTSIZE", "CUTSPACING")]
            enclosure = re.search(r"\+\s*ENCLOSURE\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", body)
            if not all(sizes) or not enclosure:
                raise InputError(f"{def_path}:{number}: via {name} has no CUTSIZE, CUTSPACING or ENCLOSURE")
            height = (rows * int(sizes[0].group(2)) + (rows - 1) * int(sizes[1].group(2))
                      + 2 * max(int(enclosure.group(2)), int(enclosure.group(4))))
            cuts[name] = (rows * columns, height / 2)
        elif "+ RECT" in body:
            rects = re.findall(r"\+\s*RECT\s+(\S+)\s+\(\s*-?\d+\s+(-?\d+)\s*\)\s+\(\s*-?\d+\s+(-?\d+)\s*\)", body)
            count = sum(1 for layer, *_ in rects if layer == CUT_LAYER)
            if count:
                cuts[name] = (count, max(abs(int(y)) for _, *ys in rects for y in ys))
        else:
            raise InputError(f"{def_path}:{number}: via {name} has neither LAYERS nor RECT")
    if not cuts:
        raise InputError(f"{def_path}: no via definition on {CUT_LAYER}")
    return cuts


def placed_vias(lines, cuts, units, def_path):
    """(net, x, y) in um of every placed via on the cut layer, with its cuts and half height."""
    vias, net = {}, None
    point = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"
    wire = re.compile(rf"^(?:\+\s*ROUTED|NEW)\s+\S+\s+\d+(?:\s+\+\s*SHAPE\s+\S+)?\s+{point}\s+\(\s*(?:-?\d+|\*)\s+(?:-?\d+|\*)\s*\)\s*;?$")
    via = re.compile(rf"^(?:\+\s*ROUTED|NEW)\s+\S+\s+\d+(?:\s+\+\s*SHAPE\s+\S+)?\s+{point}\s+(\S+?)\s*;?$")
    for number, line in lines:
        header = re.match(r"-\s+(\S+)", line)
        if header:
            net = header.group(1)
            continue
        if wire.match(line):
            continue
        match = via.match(line)
        if not match or net is None:
            raise InputError(f"{def_path}:{number}: unparsed special wiring: {line[:80]}")
        x, y, name = match.groups()
        if name in cuts:
            count, half = cuts[name]
            vias[(net, round(int(x) / units, 3), round(int(y) / units, 3))] = (count, half / units)
    if not vias:
        raise InputError(f"{def_path}: no {CUT_LAYER} via in the special wiring")
    return vias


def feed_points(lines, units, def_path):
    """Supply pin boxes on the top layer, as (net, x0, y0, x1, y1) in um."""
    feeds = []
    for number, text in statements(lines):
        match = re.match(r"-\s+\S+\s+\+\s*NET\s+(\S+)", text)
        if not match:
            raise InputError(f"{def_path}:{number}: unparsed pin: {text[:80]}")
        if not re.search(r"\+\s*USE\s+(POWER|GROUND)", text):
            continue
        net = match.group(1)
        for port in re.split(r"\+\s*PORT", text)[1:] or [text]:
            place = re.search(r"\+\s*(?:FIXED|PLACED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
            if not place:
                raise InputError(f"{def_path}:{number}: supply pin of {net} is not placed")
            if place.group(3) != "N":
                raise InputError(f"{def_path}:{number}: supply pin of {net} in orientation {place.group(3)}")
            origin = int(place.group(1)), int(place.group(2))
            for layer, *box in re.findall(r"\+\s*LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                if layer == ABOVE:
                    x0, y0, x1, y1 = map(int, box)
                    feeds.append((net, (origin[0] + x0) / units, (origin[1] + y0) / units,
                                  (origin[0] + x1) / units, (origin[1] + y1) / units))
    if not feeds:
        raise InputError(f"{def_path}: no supply pin on {ABOVE}")
    return feeds


def via_currents(path, net, vias):
    """Each via of the net on the cut layer: (x, y, current in mA, cuts)."""
    found = []
    columns = {}
    for (_, x, y), (count, half) in vias.items():
        columns.setdefault(x, []).append((y, count, half))
    with open(path) as stream:
        rows = csv.reader(stream)
        if next(rows, None) != CSV_HEADER:
            raise InputError(f"{path}: not a current file of the ir check (header)")
        for number, row in enumerate(rows, 2):
            if len(row) != 7:
                raise InputError(f"{path}:{number}: unparsed line")
            try:
                ends = [(row[0], float(row[1]), float(row[2])), (row[3], float(row[4]), float(row[5]))]
                amperes = float(row[6])
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed line") from None
            if not math.isfinite(amperes):
                raise InputError(f"{path}:{number}: current is {row[6]}")
            layers = {end[0]: end for end in ends}
            if set(layers) != {BELOW, ABOVE}:
                continue
            # The via's node on met4 lies on its vertical stripe, the one on met5 on its strap.
            # Where a stripe ends part-way across a strap, the via sits on the overlap, off the
            # strap's centre line, so it is taken as the via of that stripe that spans either node.
            x, y = round(layers[BELOW][1], 3), round(layers[ABOVE][2], 3)
            heights = (y, round(layers[BELOW][2], 3))
            spanning = [via for via in columns.get(x, [])
                        if any(abs(via[0] - height) <= via[2] + 1e-3 for height in heights)]
            if len(spanning) != 1:
                raise InputError(f"{path}:{number}: {len(spanning)} {CUT_LAYER} vias of {net} "
                                 f"span ({x:g}, {y:g}) in the DEF, not one")
            y, cuts, _ = spanning[0]
            found.append((x, y, abs(amperes) * 1e3, cuts))
    if not found:
        raise InputError(f"{path}: no {CUT_LAYER} current")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--ir", required=True, help="folder of NET.current.csv")
    args = parser.parse_args()

    try:
        limit = read_limit(args.lef)
        sections, units = def_sections(args.def_path)
        cuts = via_cuts(sections["VIAS"], args.def_path)
        vias = placed_vias(sections["SPECIALNETS"], cuts, units, args.def_path)
        feeds = feed_points(sections["PINS"], units, args.def_path)
        failed = 0
        for net in sorted({feed[0] for feed in feeds}):
            path = Path(args.ir) / f"{net}.current.csv"
            if not path.is_file():
                raise InputError(f"{path}: missing")
            currents = via_currents(path, net, {key: value for key, value in vias.items() if key[0] == net})

            # The via next to each feed: on the feed's strap, nearest to it
            worst_feed = None
            for _, x0, y0, x1, y1 in (feed for feed in feeds if feed[0] == net):
                centre = (x0 + x1) / 2
                on_strap = [via for via in currents if y0 <= via[1] <= y1]
                if not on_strap:
                    raise InputError(f"{net}: no {CUT_LAYER} on the strap of the feed at ({centre:g}, {(y0 + y1) / 2:g})")
                via = min(on_strap, key=lambda via: abs(via[0] - centre))
                entry = (via[2] / via[3], via, centre)
                worst_feed = max(worst_feed or entry, entry)
            feed_count = sum(1 for feed in feeds if feed[0] == net)
            per_cut, via, centre = worst_feed
            status = "PASS" if per_cut <= limit else "FAIL"
            failed += status == "FAIL"
            print(f"{status}  {net} feed vias: worst {per_cut:.3f} mA a cut (at most {limit:g}) at "
                  f"({via[0]:g}, {via[1]:g}), {via[3]} cut(s), next to the feed at x {centre:g}; {feed_count} feeds")

            # The solver draws each macro's current from one node on each bar of its ring, so
            # the vias nearest that node read more than they carry in the macro, which spreads
            # its current over the ring. The figure errs on the safe side.
            over = [via for via in currents if via[2] / via[3] > limit]
            worst = max(currents, key=lambda via: via[2] / via[3])
            status = "FAIL" if over else "PASS"
            failed += status == "FAIL"
            print(f"{status}  {net} all vias: {len(over)} of {len(currents)} over {limit:g} mA a cut; worst "
                  f"{worst[2] / worst[3]:.3f} mA a cut at ({worst[0]:g}, {worst[1]:g}), {worst[3]} cut(s)")
    except (InputError, OSError) as error:
        print(f"FAIL  {error}")
        return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
