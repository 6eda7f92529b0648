#!/usr/bin/env python3
"""Reach of the spare cells from each unit's registers in the routed layout."""

import argparse
import math
import re
import sys
from collections import Counter

from check_floorplan import CheckError, read_liberty, read_pending, unescape

LIMIT_UM = 150.0

# Units by their RTL prefix
SLICES = 14
UNITS = {"clocks": "u_clocks.", "cfg": "u_cfg.", "run": "u_run.", "rotator": "u_rotator.",
         "interp": "u_interp.", "code": "u_code.", "loop": "u_loop.", "reorder": "u_reorder."}
UNITS.update({f"slice{index}": f"g_slice[{index}]." for index in range(SLICES)})

# Spare naming: spare_<unit>_<cluster>_<type>_<n>, and tie cells as type tie
SPARE_PREFIX = "spare_"
SPARE_NAME = re.compile(r"spare_([a-z]+\d*)_(\d+)_([a-z][a-z0-9]*)_(\d+)$")
TIE_MASTER = "sky130_fd_sc_hd__conb_1"
CELL_MASTER = re.compile(r"sky130_fd_sc_hd__(\w+)_(\d+)$")

PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
SIDEWAYS = ("E", "W", "FE", "FW")


# Readers

def read_cell_sizes(paths):
    sizes = {}
    for path in paths:
        try:
            stream = open(path)
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error.strerror}")
        macro = None
        with stream:
            for line in stream:
                fields = line.split()
                if len(fields) >= 2 and fields[0] == "MACRO":
                    macro = fields[1]
                elif macro and len(fields) >= 4 and fields[0] == "SIZE" and fields[2] == "BY":
                    sizes[macro] = (float(fields[1]), float(fields[3]))
                    macro = None
    if not sizes:
        raise CheckError(f"no MACRO with a SIZE in {' '.join(paths)}")
    return sizes


def read_components(path, wanted):
    """Placed components whose name or master `wanted` accepts, as name: (master, x, y, orient)."""
    try:
        stream = open(path)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    dbu = declared = None
    found = {}
    with stream:
        for line in stream:
            fields = line.split()
            if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                dbu = float(fields[3])
            elif fields[:1] == ["COMPONENTS"]:
                declared = int(fields[1])
                break
        if dbu is None or declared is None:
            raise CheckError(f"{path}: no {'UNITS DISTANCE MICRONS' if dbu is None else 'COMPONENTS'} line")

        # One entry may span lines up to its semicolon
        count = 0
        entry = []
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if text.startswith("END COMPONENTS"):
                break
            if not text:
                continue
            entry.append(text)
            if not text.endswith(";"):
                continue
            text = " ".join(entry)
            entry = []
            fields = text.split()
            if fields[0] != "-" or len(fields) < 4:
                raise CheckError(f"{path}: unparsed component line {number} after COMPONENTS: {text[:80]}")
            count += 1
            name, master = unescape(fields[1]), fields[2]
            if not wanted(name, master):
                continue
            place = PLACEMENT.search(text)
            if not place:
                raise CheckError(f"{path}: {name} is not placed")
            found[name] = (master, int(place.group(1)) / dbu, int(place.group(2)) / dbu, place.group(3))
        else:
            raise CheckError(f"{path}: no END COMPONENTS")
    if entry:
        raise CheckError(f"{path}: unterminated component entry {entry[0][:80]}")
    if count != declared:
        raise CheckError(f"{path}: {count} components read, COMPONENTS declares {declared}")
    return found


# Nearest point by Manhattan distance, over square bins

class Grid:
    def __init__(self, points):
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        area = max(max(xs) - min(xs), 1.0) * max(max(ys) - min(ys), 1.0)
        self.size = min(max(math.sqrt(area / len(points)), 5.0), 500.0)
        self.bins = {}
        for point in points:
            self.bins.setdefault(self.key(point[0], point[1]), []).append(point)
        columns = [k[0] for k in self.bins]
        rows = [k[1] for k in self.bins]
        self.extent = (min(columns), min(rows), max(columns), max(rows))

    def key(self, x, y):
        return int(math.floor(x / self.size)), int(math.floor(y / self.size))

    def ring(self, column, row, radius):
        """Bins at this Chebyshev radius from the given one, within the occupied extent."""
        left, bottom, right, top = self.extent
        if radius == 0:
            yield column, row
            return
        first, last = max(column - radius, left), min(column + radius, right)
        for edge in (row - radius, row + radius):
            if bottom <= edge <= top:
                for step in range(first, last + 1):
                    yield step, edge
        first, last = max(row - radius + 1, bottom), min(row + radius - 1, top)
        for edge in (column - radius, column + radius):
            if left <= edge <= right:
                for step in range(first, last + 1):
                    yield edge, step

    def nearest(self, x, y):
        column, row = self.key(x, y)
        left, bottom, right, top = self.extent
        # Start at the first ring that reaches an occupied bin
        start = max(left - column, column - right, bottom - row, row - top, 0)
        last = max(column - left, right - column, row - bottom, top - row)
        best = None
        for radius in range(start, last + 1):
            for key in self.ring(column, row, radius):
                for point in self.bins.get(key, ()):
                    distance = abs(point[0] - x) + abs(point[1] - y)
                    if best is None or distance < best[0]:
                        best = (distance, point[2])
            # Every bin further out is at least this far in x or in y
            if best is not None and best[0] <= radius * self.size:
                break
        return best


# Report

def centre(component, sizes):
    master, x, y, orient = component
    if master not in sizes:
        raise CheckError(f"{master} has no SIZE in the cell LEF")
    width, height = sizes[master]
    if orient in SIDEWAYS:
        width, height = height, width
    return x + width / 2, y + height / 2


def reach(registers, grid):
    """Worst and mean distance of the registers to the grid's nearest point, with the worst pair."""
    worst = None
    total = 0.0
    for name, x, y in registers:
        distance, spare = grid.nearest(x, y)
        total += distance
        if worst is None or distance > worst[0]:
            worst = (distance, name, spare)
    return worst[0], total / len(registers), worst[1], worst[2]


def table(rows, left=(0,)):
    widths = [max(len(str(row[i])) for row in rows) for i in range(len(rows[0]))]
    lines = []
    for row in rows:
        cells = [str(cell).ljust(width) if index in left else str(cell).rjust(width)
                 for index, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    return lines


def figure(value):
    return "-" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout with its spares")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF, for the cell sizes")
    parser.add_argument("--lib", required=True, help="Liberty of the standard cells, for the flip-flops")
    parser.add_argument("--limit-um", type=float, default=LIMIT_UM,
                        help=f"farthest register from a spare flop (default {LIMIT_UM:g} um)")
    parser.add_argument("--pending", help="list of known misses, under keys spare_distance.UNIT")
    args = parser.parse_args()

    try:
        flops = {cell for cell, data in read_liberty(args.lib).items() if data["ff"]}
        sizes = read_cell_sizes(args.lef)
        prefixes = tuple(UNITS.values())
        components = read_components(
            args.def_file, lambda name, master: name.startswith(SPARE_PREFIX)
            or (master in flops and name.startswith(prefixes)))
        centres = {name: centre(component, sizes) for name, component in components.items()}
    except CheckError as error:
        print(f"FAIL  spare_distance: {error}")
        return 1

    # Spares by unit and type
    problems = []
    unparsed = []
    mismatched = []
    own = {unit: Counter() for unit in UNITS}
    spare_flops = []
    spare_gates = {}
    for name, (master, *_) in components.items():
        if not name.startswith(SPARE_PREFIX):
            continue
        match = SPARE_NAME.match(name)
        cell = CELL_MASTER.match(master)
        if not match or match.group(1) not in UNITS or not cell:
            unparsed.append(f"{name} ({master})")
            continue
        unit, named = match.group(1), match.group(3)
        x, y = centres[name]
        if master == TIE_MASTER:
            kind = "tie"
        elif master in flops:
            kind = cell.group(1)
            spare_flops.append((x, y, name))
        else:
            kind = cell.group(1)
            spare_gates.setdefault(kind, []).append((x, y, name))
        if named != kind:
            mismatched.append(f"{name} ({master})")
        own[unit][kind] += 1
    if unparsed:
        problems.append(f"{len(unparsed)} spare names do not parse as spare_UNIT_CLUSTER_TYPE_N "
                        f"(first {unparsed[0]})")
    if not spare_flops:
        problems.append("the layout holds no spare flop")
    if not spare_gates:
        problems.append("the layout holds no spare gate")
    own_cells = {unit: sum(n for kind, n in counts.items() if kind != "tie") for unit, counts in own.items()}

    # Registers of each unit
    registers = {unit: [] for unit in UNITS}
    for name, (master, *_) in components.items():
        if master in flops and not name.startswith(SPARE_PREFIX):
            for unit, prefix in UNITS.items():
                if name.startswith(prefix):
                    registers[unit].append((name, *centres[name]))
                    break

    # Reach of each unit's registers
    flop_grid = Grid(spare_flops) if spare_flops else None
    gate_types = sorted(spare_gates)
    gate_grids = {kind: Grid(points) for kind, points in spare_gates.items()}
    results = {}
    for unit in UNITS:
        result = {"flop": None, "gates": {}}
        if registers[unit] and flop_grid:
            result["flop"] = reach(registers[unit], flop_grid)
        for kind in gate_types:
            if registers[unit]:
                result["gates"][kind] = reach(registers[unit], gate_grids[kind])
        results[unit] = result

    # Summary
    head = ["unit", "registers", "spares", "flop worst", "flop mean", *gate_types, "worst register"]
    rows = [head]
    for unit in UNITS:
        flop = results[unit]["flop"]
        gates = results[unit]["gates"]
        rows.append([unit, len(registers[unit]), own_cells[unit],
                     figure(flop and flop[0]), figure(flop and flop[1]),
                     *[figure(gates[kind][0] if kind in gates else None) for kind in gate_types],
                     flop[2] if flop else "-"])
    print("Distance in um from each unit's registers to the nearest spare, worst over the registers "
          "(and mean for the flops), with the unit's own spare gates and flops")
    for line in table(rows, left=(0, len(head) - 1)):
        print(f"  {line}")
    if gate_types:
        print("Mean distance in um to the nearest spare gate of each type")
        rows = [["unit", *gate_types]]
        for unit in UNITS:
            gates = results[unit]["gates"]
            rows.append([unit, *[figure(gates[kind][1] if kind in gates else None) for kind in gate_types]])
        for line in table(rows):
            print(f"  {line}")
    print("Spares of each unit by type")
    for unit in UNITS:
        counts = ", ".join(f"{kind} {n}" for kind, n in sorted(own[unit].items())) or "none"
        print(f"  {unit:9s} {counts}")
    if mismatched:
        print(f"Note: {len(mismatched)} spares whose name gives another type than their master "
              f"(first {mismatched[0]}), counted by the master")

    # Verdicts
    pending = read_pending(args.pending)
    failed = 0
    for problem in problems:
        print(f"FAIL  spare_distance: {problem}")
        failed += 1
    units_failed = 0
    for unit in UNITS:
        key = f"spare_distance.{unit}"
        flop = results[unit]["flop"]
        count = len(registers[unit])
        line = "no registers"
        if flop:
            line = (f"worst register {flop[2]} {flop[0]:.1f} um from the nearest spare flop ({flop[3]}), "
                    f"mean {flop[1]:.1f} um, limit {args.limit_um:g} um")
        misses = []
        if flop and flop[0] > args.limit_um:
            misses.append(line)
        if count and not own_cells[unit]:
            misses.append(f"{count} registers and no spare of its own")
        if count and not flop:
            misses.append(f"{count} registers and no spare flop to measure")
        lines = misses or [line]
        if misses and flop and line not in misses:
            lines.append(line)
        if misses:
            verdict = "OPEN" if key in pending else "FAIL"
        elif key in pending:
            verdict = "FAIL"
            lines.append(f"passes, but {args.pending} still lists {key}")
        else:
            verdict = "PASS"
        units_failed += verdict == "FAIL"
        print(f"{verdict:4s}  {unit}: {lines[0]}")
        for extra in lines[1:]:
            print(f"      {'':{len(unit) + 1}s} {extra}")
    failed += units_failed
    print(f"spare_distance: {len(UNITS) - units_failed} of {len(UNITS)} units passed or pending, "
          f"{len(spare_flops)} spare flops and {sum(map(len, spare_gates.values()))} spare gates")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
