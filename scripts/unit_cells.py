#!/usr/bin/env python3
"""Count the cells and area of a flat netlist by unit (first level of the instance path)."""

import argparse
import collections
import pathlib
import re

from floorplan_numbers import liberty_areas

UNIT_PATTERN = re.compile(r"^(g_slice)\[(\d+)\]")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lib", required=True)
    parser.add_argument("--target", type=int, default=90000)
    args = parser.parse_args()

    areas = liberty_areas(args.lib)
    cells = collections.Counter()
    area = collections.Counter()
    registers = collections.Counter()
    slices = set()
    macros = 0
    instance = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\(", re.M)
    for master, name in instance.findall(pathlib.Path(args.netlist).read_text()):
        name = name.lstrip("\\")
        if not master.startswith("sky130_fd_sc_hd__"):
            macros += 1
            continue
        match = UNIT_PATTERN.match(name)
        if match:
            unit = "g_slice[*]"
            slices.add(int(match.group(2)))
        elif name.startswith("u_gate_"):
            unit = "unit gates"
        elif "." in name:
            unit = name.split(".")[0]
        else:
            unit = "top"
        cells[unit] += 1
        area[unit] += areas.get(master, 0.0)
        if re.search(r"__(s?e?df|dl)", master):
            registers[unit] += 1

    total = sum(cells.values())
    print(f"{'unit':<16}{'cells':>10}{'registers':>11}{'area um2':>14}")
    for unit in sorted(cells, key=lambda u: -cells[u]):
        print(f"{unit:<16}{cells[unit]:>10}{registers[unit]:>11}{area[unit]:>14.1f}")
    if slices:
        each = cells["g_slice[*]"] / len(slices)
        print(f"{'one slice':<16}{each:>10.0f}   ({len(slices)} slices)")
    print(f"{'total':<16}{total:>10}{sum(registers.values()):>11}{sum(area.values()):>14.1f}")
    print(f"{'macros':<16}{macros:>10}")
    print(f"target {args.target} cells: {100.0 * total / args.target:.1f}%")


if __name__ == "__main__":
    main()
