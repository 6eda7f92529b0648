#!/usr/bin/env python3
"""Write the block's pin map by edge, as reStructuredText, from a placed or routed DEF."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

EDGES = ("west", "north", "east", "south")
POSITION_NAMES = {"west": "y", "east": "y", "north": "x", "south": "x"}
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout", "FEEDTHRU": "feedthrough"}
BUS_BIT = re.compile(r"^(.*)\[(\d+)\]$")

# A bus row ends where the next bit is more than this many times the row's first gap away,
# so pins snapped to alternating track gaps stay in one row and a group of other pins splits it
GAP_RATIO = 1.5


class PinMapError(Exception):
    pass


# DEF reading

def section(text, name, path):
    match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
    if not match:
        raise PinMapError(f"{path}: no {name} section")
    return match.group(1)


def parse_pin(entry, dbu):
    tokens = entry.replace("(", " ( ").replace(")", " ) ").split()
    if len(tokens) < 2 or tokens[0] != "-":
        raise PinMapError(f"cannot read the pin entry '{entry[:60]}'")
    pin = {"name": tokens[1].replace("\\", ""), "direction": None, "use": "SIGNAL",
           "special": False, "ports": []}
    port = None
    position = 2

    def take(count):
        nonlocal position
        words = tokens[position:position + count]
        if len(words) < count:
            raise PinMapError(f"pin {pin['name']}: the entry ends early")
        position += count
        return words

    def point():
        opening, x, y, closing = take(4)
        if opening != "(" or closing != ")":
            raise PinMapError(f"pin {pin['name']}: expected a point, found {opening} {x} {y} {closing}")
        return int(x), int(y)

    def new_port():
        nonlocal port
        port = {"shapes": [], "origin": None, "orientation": None}
        pin["ports"].append(port)

    while position < len(tokens):
        word = tokens[position]
        position += 1
        if word != "+":
            raise PinMapError(f"pin {pin['name']}: unexpected '{word}'")
        keyword = take(1)[0]
        if keyword == "NET":
            take(1)
        elif keyword == "SPECIAL":
            pin["special"] = True
        elif keyword == "DIRECTION":
            pin["direction"] = take(1)[0]
        elif keyword == "USE":
            pin["use"] = take(1)[0]
        elif keyword == "PORT":
            new_port()
        elif keyword == "LAYER":
            if port is None:
                new_port()
            layer = take(1)[0]
            while tokens[position] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                take(2)
            (x0, y0), (x1, y1) = point(), point()
            port["shapes"].append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif keyword in ("FIXED", "PLACED", "COVER"):
            if port is None:
                new_port()
            port["origin"] = point()
            port["orientation"] = take(1)[0]
        else:
            raise PinMapError(f"pin {pin['name']}: unknown keyword {keyword}")

    if not pin["ports"]:
        raise PinMapError(f"pin {pin['name']} has no port")
    shapes = []
    for port in pin["ports"]:
        if port["origin"] is None:
            raise PinMapError(f"pin {pin['name']} is not placed")
        if port["orientation"] != "N":
            raise PinMapError(f"pin {pin['name']}: orientation {port['orientation']} is not read")
        if not port["shapes"]:
            raise PinMapError(f"pin {pin['name']} has a port without a shape")
        ox, oy = port["origin"]
        for layer, x0, y0, x1, y1 in port["shapes"]:
            shapes.append((layer, (ox + x0) / dbu, (oy + y0) / dbu, (ox + x1) / dbu, (oy + y1) / dbu))
    pin["shapes"] = shapes
    return pin


def read_def(path):
    if not Path(path).is_file():
        raise PinMapError(f"no DEF {path}")
    text = Path(path).read_text()
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not (design and units and die):
        raise PinMapError(f"{path}: no DESIGN, UNITS or two-point DIEAREA")
    dbu = float(units.group(1))
    die_box = tuple(int(value) / dbu for value in die.groups())
    body = section(text, "PINS", path)
    entries = [entry.strip() for entry in body.split(";") if entry.strip()]
    declared = int(re.search(r"^\s*PINS\s+(\d+)", text, re.M).group(1))
    if len(entries) != declared:
        raise PinMapError(f"{path}: PINS declares {declared} pins and holds {len(entries)}")
    pins = [parse_pin(entry, dbu) for entry in entries]
    return design.group(1), die_box, pins


# Edges and rows

def edges_touched(shape, die):
    _, x0, y0, x1, y1 = shape
    dx0, dy0, dx1, dy1 = die
    touched = []
    if abs(x0 - dx0) < 1e-3:
        touched.append("west")
    if abs(y1 - dy1) < 1e-3:
        touched.append("north")
    if abs(x1 - dx1) < 1e-3:
        touched.append("east")
    if abs(y0 - dy0) < 1e-3:
        touched.append("south")
    return touched


def signal_pin_place(pin, die):
    if len(pin["shapes"]) != 1:
        raise PinMapError(f"signal pin {pin['name']} has {len(pin['shapes'])} shapes")
    shape = pin["shapes"][0]
    touched = edges_touched(shape, die)
    if len(touched) != 1:
        raise PinMapError(f"signal pin {pin['name']} touches {len(touched)} die edges")
    edge = touched[0]
    layer, x0, y0, x1, y1 = shape
    position = (y0 + y1) / 2.0 if POSITION_NAMES[edge] == "y" else (x0 + x1) / 2.0
    return edge, layer, position


def edge_order(edge, position):
    # West and east pins read north to south, north and south pins west to east
    return -position if edge in ("west", "east") else position


def bus_rows(bits):
    """Split one bus's bits on one edge, in edge order, into rows of stepping indices."""
    rows = []
    for bit in bits:
        row = rows[-1] if rows else None
        if row is not None and row["direction"] == bit["direction"] and row["layer"] == bit["layer"]:
            step = bit["index"] - row["bits"][-1]["index"]
            gap = abs(bit["position"] - row["bits"][-1]["position"])
            first_gap = row.get("gap")
            steps_on = step in (1, -1) and row.get("step", step) == step
            spaced_on = first_gap is None or gap <= GAP_RATIO * first_gap
            if steps_on and spaced_on:
                row["bits"].append(bit)
                row["step"] = step
                row.setdefault("gap", gap)
                continue
        rows.append({"base": bit["base"], "direction": bit["direction"], "layer": bit["layer"], "bits": [bit]})
    return rows


def signal_rows(pins, die):
    by_edge = defaultdict(list)
    for pin in pins:
        if pin["special"] or pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["direction"] not in DIRECTIONS:
            raise PinMapError(f"signal pin {pin['name']} has no direction")
        edge, layer, position = signal_pin_place(pin, die)
        match = BUS_BIT.match(pin["name"])
        by_edge[edge].append({
            "name": pin["name"], "base": match.group(1) if match else pin["name"],
            "index": int(match.group(2)) if match else None,
            "direction": DIRECTIONS[pin["direction"]], "layer": layer, "position": position})

    rows_by_edge = {}
    for edge, entries in by_edge.items():
        entries.sort(key=lambda entry: edge_order(edge, entry["position"]))
        buses = defaultdict(list)
        rows = []
        for entry in entries:
            if entry["index"] is None:
                rows.append({"label": entry["name"], "direction": entry["direction"], "layer": entry["layer"],
                             "first": entry["position"], "last": entry["position"], "count": 1})
            else:
                buses[entry["base"]].append(entry)
        for base, bits in buses.items():
            for row in bus_rows(bits):
                first, last = row["bits"][0], row["bits"][-1]
                label = f"{base}[{first['index']}]" if first is last else f"{base}[{first['index']}:{last['index']}]"
                rows.append({"label": label, "direction": row["direction"], "layer": row["layer"],
                             "first": first["position"], "last": last["position"], "count": len(row["bits"])})
        rows.sort(key=lambda row: (edge_order(edge, row["first"]), row["label"]))
        rows_by_edge[edge] = rows
    return rows_by_edge


def supply_rows(pins, die):
    rows = []
    for pin in pins:
        if not (pin["special"] or pin["use"] in ("POWER", "GROUND")):
            continue
        groups = defaultdict(list)
        for shape in pin["shapes"]:
            touched = edges_touched(shape, die)
            groups[(shape[0], " and ".join(touched) if touched else "none")].append(shape)
        for (layer, edges), shapes in sorted(groups.items()):
            sizes = sorted({(round(s[3] - s[1], 2), round(s[4] - s[2], 2)) for s in shapes})
            size_text = ", ".join(f"{w:.2f} x {h:.2f}" for w, h in sizes)
            # Straps along x are placed by their y centres, boxes and straps along y by their x centres
            axis = "y" if all(s[3] - s[1] > s[4] - s[2] for s in shapes) else "x"
            centres = sorted((s[2] + s[4]) / 2.0 if axis == "y" else (s[1] + s[3]) / 2.0 for s in shapes)
            place = f"{axis} {centres[0]:.2f}" if len(centres) == 1 else f"{axis} {centres[0]:.2f} to {centres[-1]:.2f}"
            rows.append((pin["name"], pin["use"].lower(), layer, edges, len(shapes), size_text, place))
    return rows


# Output

def list_table(header, widths, rows):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(w) for w in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def render(design, die, rows_by_edge, supplies, command):
    width, height = die[2] - die[0], die[3] - die[1]
    lines = [
        "This pin map is generated from the layout by the command below, and is not edited by hand.",
        "",
        "::",
        "",
        f"    {command}",
        "",
        f"The die of ``{design}`` is {width:,.2f} x {height:,.2f} um. Positions are pin centres in um from the",
        "south-west corner of the die, y along the west and east edges and x along the south edge. West and",
        "east pins are listed north to south, south pins west to east. A bus row gives its bits in the order in",
        "which they stand along the edge, with the first and last position.",
        "",
    ]
    for edge in EDGES:
        rows = rows_by_edge.get(edge)
        if not rows:
            continue
        title = f"{edge.capitalize()} edge"
        lines += [title, "~" * len(title), ""]
        axis = POSITION_NAMES[edge]
        table = []
        for row in rows:
            position = f"{row['first']:.2f}" if row["count"] == 1 else f"{row['first']:.2f} to {row['last']:.2f}"
            table.append([f"``{row['label']}``", row["direction"], row["layer"], str(row["count"]), position])
        lines += list_table(["Pin", "Dir", "Layer", "Pins", f"Position ({axis}, um)"], [34, 8, 8, 8, 30], table)
    if supplies:
        lines += ["Supply pins", "~~~~~~~~~~~", ""]
        table = [[f"``{name}``", use, layer, edges, str(count), size, place]
                 for name, use, layer, edges, count, size, place in supplies]
        lines += list_table(["Pin", "Use", "Layer", "Die edges", "Shapes", "Shape (um)", "Centres (um)"],
                            [10, 8, 8, 16, 8, 20, 30], table)
    return "\n".join(lines).rstrip() + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF of the block")
    parser.add_argument("-o", "--output", required=True, help="reStructuredText file to write")
    args = parser.parse_args()
    command = f"python3 scripts/pin_map.py {args.def_file} -o {args.output}"
    try:
        design, die, pins = read_def(args.def_file)
        rows_by_edge = signal_rows(pins, die)
        if not rows_by_edge:
            raise PinMapError(f"{args.def_file}: no signal pin")
        supplies = supply_rows(pins, die)
    except PinMapError as error:
        print(f"FAIL  pin map: {error}")
        return 1
    Path(args.output).write_text(render(design, die, rows_by_edge, supplies, command))
    signals = sum(row["count"] for rows in rows_by_edge.values() for row in rows)
    print(f"{signals} signal pins in {sum(len(rows) for rows in rows_by_edge.values())} rows, "
          f"{len(supplies)} supply rows, written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
