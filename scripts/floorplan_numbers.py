#!/usr/bin/env python3
"""Derive the core and die of crewel_dsr from the synthesized cell area.

Utilization is the synthesized standard-cell area over the core area outside
the macros and their keep-outs, so

    core area = sum over macros of (w + 2k)(h + 2k) + cell area / utilization

and the core is a rectangle of the given aspect (width over height), rounded
up to whole sites and rows. The keep-out k is rounded up the same way, as the
macro placement does. The die adds a margin that is also a whole number of
sites and rows, so that the cell pins stay on the routing tracks. The
settings come from the layout configuration (flow/config.mk).
"""

import argparse
import collections
import math
import pathlib
import re
import sys

SITE_WIDTH = 0.46
ROW_HEIGHT = 2.72


def liberty_areas(path):
    areas = {}
    cell = None
    for line in open(path):
        match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
        if match and cell is not None and cell not in areas:
            areas[cell] = float(match.group(1))
    return areas


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def netlist_masters(path):
    counts = collections.Counter()
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
    text = pathlib.Path(path).read_text()
    for master, _ in pattern.findall(text):
        if master not in ("module", "input", "output", "inout", "wire", "assign"):
            counts[master] += 1
    return counts


def config_values(path):
    values = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def round_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", required=True, help="Liberty of the standard cells")
    parser.add_argument("--macro-lef", nargs="+", default=[])
    parser.add_argument("--config", required=True, help="layout configuration")
    parser.add_argument("--out", help="make include to write")
    args = parser.parse_args()

    config = config_values(args.config)
    utilization = float(config["FLOORPLAN_UTILIZATION"])
    aspect = float(config["FLOORPLAN_ASPECT"])
    halo_x, halo_y = (float(v) for v in config["MACRO_PLACE_HALO"].split())
    keepout_x = round_up(halo_x, SITE_WIDTH)
    keepout_y = round_up(halo_y, ROW_HEIGHT)
    margin = float(config["CORE_MARGIN"])

    areas = liberty_areas(args.lib)
    sizes = lef_sizes(args.macro_lef)
    counts = netlist_masters(args.netlist)

    cell_area = 0.0
    cell_count = 0
    macro_area = 0.0
    blocked_area = 0.0
    unknown = []
    for master, count in counts.items():
        if master in sizes:
            width, height = sizes[master]
            macro_area += count * width * height
            blocked_area += count * (width + 2 * keepout_x) * (height + 2 * keepout_y)
        elif master in areas:
            cell_area += count * areas[master]
            cell_count += count
        else:
            unknown.append(master)
    if unknown:
        sys.exit(f"masters with no Liberty area or LEF size: {' '.join(sorted(unknown))}")

    core_area = blocked_area + cell_area / utilization
    core_height = round_up(math.sqrt(core_area / aspect), ROW_HEIGHT)
    core_width = round_up(core_area / core_height, SITE_WIDTH)
    margin_x = round_up(margin, SITE_WIDTH)
    margin_y = round_up(margin, ROW_HEIGHT)
    die = (0.0, 0.0, core_width + 2 * margin_x, core_height + 2 * margin_y)
    core = (margin_x, margin_y, margin_x + core_width, margin_y + core_height)
    achieved = cell_area / (core_width * core_height - blocked_area)

    lines = [
        f"# cells {cell_count}, cell area {cell_area:.1f} um2",
        f"# macros {sum(counts[m] for m in sizes)}, area {macro_area:.1f} um2, with keep-outs {blocked_area:.1f} um2",
        f"# core {core_width:.2f} x {core_height:.2f} um, utilization {100 * achieved:.2f}%",
        "export DIE_AREA = " + " ".join(f"{v:.2f}" for v in die),
        "export CORE_AREA = " + " ".join(f"{v:.2f}" for v in core),
    ]
    text = "\n".join(lines) + "\n"
    if args.out:
        out = pathlib.Path(args.out)
        out.parent.mkdir(parents=True, exist_ok=True)
        if not out.exists() or out.read_text() != text:
            out.write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
