#!/usr/bin/env python3
"""Hold the placed layout and the flow settings to the floorplan and scan rules of the plan.

With --final, hold the routed layout, with the cells added after placement (the ECOs' and the
spares), to the keep-out rules, and show its utilization."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

# Utilization: synthesized cell area over the core less the macros as placed, each with its own
# keep-out (5.25 mm2 as drawn, where the specification gives about 5.2 mm2). Where keep-outs overlap
# across a channel, each macro still counts its own.
UTILIZATION_PCT = 56.0
UTILIZATION_TOLERANCE_PCT = 2.0

# A macro edge with pins faces a channel of at least this width, or the core edge beyond its keep-out
CHANNEL_UM = 60.0

# Port edges of the specification
PIN_SIDES = {
    "west": ["clk_hr", "clk_lr", "rate_sel", "rst_n", "smp_data*", "smp_valid", "clk_smp_out"],
    "east": ["sym_data*", "sym_valid", "sym_last", "sym_ready", "clk_core_out"],
    "south": ["cfg_*", "clk_cfg_out", "clk_scan", "test_mode", "scan_en", "scan_in*", "scan_out*"],
}

# Read port of the 1rw1r macros: its data pins must face the horizontal middle of the core
READ_PORT_PINS = "dout1*"

# Scan chains
CHAIN_COUNT = 16
CHAIN_SPREAD = 1
SCAN_DATA_PIN = "SCD"

# Buffers and inverters may stand between two chain flops
BUFFER_CELLS = ("sky130_fd_sc_hd__buf_", "sky130_fd_sc_hd__bufbuf_", "sky130_fd_sc_hd__bufinv_",
                "sky130_fd_sc_hd__clkbuf_", "sky130_fd_sc_hd__dlygate", "sky130_fd_sc_hd__dlymetal",
                "sky130_fd_sc_hd__inv_", "sky130_fd_sc_hd__clkinv_")

# Only taps, the buffers at the SRAM outputs, the diodes at their inputs and the clock leaves at
# their clock pins stand in a keep-out. The routed layout adds the ECO's buffers in front of the
# SRAM inputs and clock pins, and the leaves that the tree step resized to clock delay cells.
KEEPOUT_MASTERS = ("sky130_fd_sc_hd__tapvpwrvgnd_",)
KEEPOUT_NAMES = ("macro_out", "macro_diode_", "eco_macro_in", "eco_clock_pin")
KEEPOUT_CLOCK_LEAF = re.compile(r"clk_leaf_clk_\w+_macro\d+$")
CLOCK_LEAF_MASTERS = ("sky130_fd_sc_hd__clkbuf_", "sky130_fd_sc_hd__clkdlybuf4s")

# Cell footprints come from their Liberty area over the row height, and the widths of the
# cells that have no Liberty view from the cell LEF
ROW_HEIGHT_UM = 2.72
PHYSICAL_WIDTHS_UM = {"sky130_fd_sc_hd__tapvpwrvgnd_1": 0.46, "sky130_fd_sc_hd__fill_1": 0.46,
                      "sky130_fd_sc_hd__fill_2": 0.92, "sky130_fd_sc_hd__fill_4": 1.84,
                      "sky130_fd_sc_hd__fill_8": 3.68}

# Fill and decap cells, which the last step puts into every free site
FILL_MASTERS = ("sky130_fd_sc_hd__fill_", "sky130_fd_sc_hd__decap_", "sky130_fd_sc_hd__fakediode_")

ROUTING_LAYERS = ["met1", "met2", "met3", "met4", "met5"]

CHECKS = ["utilization", "keepouts", "pins", "orientation", "chains", "layers"]

# The routed layout's checks. The spare flops stand off the scan chains on purpose, and pins,
# orientation and layers are the placed layout's.
FINAL_CHECKS = ["utilization", "keepouts"]

# Spare cells and their tie cells, which are logic cells and never stand in a keep-out
SPARE_PREFIX = "spare_"


class CheckError(Exception):
    pass


# Readers

def read_text(path):
    if not path or not Path(path).is_file():
        raise CheckError(f"missing file {path}")
    return Path(path).read_text()


class Def:
    def __init__(self, path, final=False):
        text = read_text(path)
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        if not units:
            raise CheckError(f"{path}: no UNITS DISTANCE MICRONS line")
        self.dbu = float(units.group(1))
        die = re.search(r"^\s*DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text, re.M)
        if not die:
            raise CheckError(f"{path}: no DIEAREA")
        points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
        self.die = self.box([p[0] for p in points], [p[1] for p in points])
        self.rows = self.read_rows(text)
        if not self.rows:
            raise CheckError(f"{path}: no ROW")
        self.components = self.read_components(path, text)
        self.pins = self.read_pins(path, text)
        # No check of the final run reads the routed wires
        self.nets = {} if final else self.read_nets(path, text)
        self.placement_blockages = []
        self.hard_blockages = []
        for soft, x0, y0, x1, y1 in re.findall(
                r"-\s*PLACEMENT([^;]*?)RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                self.section(text, "BLOCKAGES")):
            box = self.box([int(x0), int(x1)], [int(y0), int(y1)])
            self.placement_blockages.append(box)
            if "SOFT" not in soft and "PARTIAL" not in soft:
                self.hard_blockages.append(box)
        self.special_layers = set() if final else set(re.findall(
            r"\+\s*(?:ROUTED|NEW|FIXED|SHIELD)\s+(\w+)", self.section(text, "SPECIALNETS")))
        self.wire_layers = set() if final else set(re.findall(
            r"(?:\+\s*ROUTED|\bNEW)\s+(\w+)", self.section(text, "NETS")))

    def um(self, value):
        return value / self.dbu

    def box(self, xs, ys):
        return (self.um(min(xs)), self.um(min(ys)), self.um(max(xs)), self.um(max(ys)))

    @staticmethod
    def section(text, name):
        match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
        return match.group(1) if match else ""

    def read_rows(self, text):
        rows = []
        pattern = (r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\w+)\s+DO\s+(\d+)\s+BY\s+(\d+)"
                   r"\s+STEP\s+(\d+)\s+(\d+)")
        for site, x, y, _, count_x, count_y, step_x, step_y in re.findall(pattern, text, re.M):
            x, y = int(x), int(y)
            width = int(count_x) * int(step_x) if int(count_x) > 1 else int(step_x)
            height = int(count_y) * int(step_y) if int(count_y) > 1 else int(step_y)
            rows.append((site, x, y, width, height))
        return rows

    def read_components(self, path, text):
        body = self.section(text, "COMPONENTS")
        if not body:
            raise CheckError(f"{path}: no COMPONENTS section")
        components = {}
        for entry in body.split(";"):
            entry = entry.strip()
            if not entry.startswith("-"):
                continue
            fields = entry.split()
            name, master = unescape(fields[1]), fields[2]
            place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", entry)
            halo = re.search(r"\+\s*HALO\s+(?:SOFT\s+)?(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", entry)
            components[name] = {
                "master": master,
                "placed": bool(place),
                "x": self.um(int(place.group(2))) if place else None,
                "y": self.um(int(place.group(3))) if place else None,
                "orient": place.group(4) if place else None,
                "halo": tuple(self.um(int(v)) for v in halo.groups()) if halo else None,
            }
        return components

    def read_pins(self, path, text):
        body = self.section(text, "PINS")
        if not body:
            raise CheckError(f"{path}: no PINS section")
        pins = {}
        for entry in body.split(";"):
            entry = entry.strip()
            if not entry.startswith("-"):
                continue
            name = unescape(entry.split()[1])
            use = re.search(r"\+\s*USE\s+(\w+)", entry)
            layers = re.findall(r"\+\s*LAYER\s+(\w+)", entry)
            place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            pins[name] = {
                "use": use.group(1) if use else "SIGNAL",
                "layers": layers,
                "x": self.um(int(place.group(2))) if place else None,
                "y": self.um(int(place.group(3))) if place else None,
            }
        return pins

    def read_nets(self, path, text):
        body = self.section(text, "NETS")
        nets = {}
        for entry in body.split(";"):
            entry = entry.strip()
            if not entry.startswith("-"):
                continue
            name = unescape(entry.split()[1])
            connections = [(unescape(inst), pin) for inst, pin in
                           re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])]
            nets[name] = connections
        return nets


def unescape(name):
    return name.replace("\\", "")


def read_liberty(path):
    cells = {}
    cell = pin = None
    for line in read_text(path).splitlines():
        match = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            cells[cell] = {"area": None, "pins": {}, "ff": False}
            pin = None
            continue
        if cell is None:
            continue
        match = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
        if match and cells[cell]["area"] is None:
            cells[cell]["area"] = float(match.group(1))
        match = re.match(r'\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)', line)
        if match:
            pin = match.group(1)
        match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
        if match and pin is not None:
            cells[cell]["pins"].setdefault(pin, match.group(1))
        if re.match(r"\s*ff\s*\(", line):
            cells[cell]["ff"] = True
    if not cells:
        raise CheckError(f"{path}: no cells")
    return cells


def read_lef_macros(paths):
    macros = {}
    for path in paths:
        text = read_text(path)
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                raise CheckError(f"{path}: macro {name} has no SIZE")
            pins = {}
            for pin, pin_body in re.findall(r"PIN\s+(\S+)(.*?)END\s+\1", body, re.S):
                if re.search(r"USE\s+(POWER|GROUND)", pin_body):
                    continue
                rects = [tuple(float(v) for v in r) for r in
                         re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin_body)]
                if rects:
                    pins[pin] = rects
            macros[name] = {"width": float(size.group(1)), "height": float(size.group(2)), "pins": pins}
    return macros


def read_make_settings(path):
    settings = {}
    for line in read_text(path).splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*(\?=|:=|=)\s*(.*?)\s*(?:#.*)?$", line)
        if match:
            name, operator, value = match.groups()
            if operator == "?=" and name in settings:
                continue
            settings[name] = value
    return settings


def netlist_masters(path):
    text = read_text(path)
    masters = re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", text, re.M)
    return [m for m in masters if m not in ("module", "input", "output", "inout", "wire", "assign")]


def read_pending(path):
    rows = {}
    if path and Path(path).is_file():
        for line in Path(path).read_text().splitlines():
            line = line.strip()
            if line and not line.startswith("#"):
                key, _, reason = line.partition(" ")
                rows[key] = reason.strip()
    return rows


def sync_instances(rtl_files):
    names = set()
    for path in rtl_files:
        text = read_text(path)
        names.update(re.findall(r"\bdsr_sync\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*\(", text, re.S))
    return names


# Geometry

def macro_box(component, macro):
    width, height = macro["width"], macro["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def transform(component, macro, x, y):
    width, height = macro["width"], macro["height"]
    orient = component["orient"]
    table = {
        "N": (x, y), "S": (width - x, height - y),
        "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x),
        "FW": (y, x), "FE": (height - y, width - x),
    }
    if orient not in table:
        raise CheckError(f"unknown orientation {orient}")
    dx, dy = table[orient]
    return component["x"] + dx, component["y"] + dy


def grow(box, halo):
    left, bottom, right, top = halo
    return (box[0] - left, box[1] - bottom, box[2] + right, box[3] + top)


def clip(box, limit):
    clipped = (max(box[0], limit[0]), max(box[1], limit[1]), min(box[2], limit[2]), min(box[3], limit[3]))
    return clipped if clipped[0] < clipped[2] and clipped[1] < clipped[3] else None


def cell_area_um2(design, inst, master):
    if master in PHYSICAL_WIDTHS_UM:
        return PHYSICAL_WIDTHS_UM[master] * ROW_HEIGHT_UM
    cell = design.liberty.get(master)
    if cell is None or cell["area"] is None:
        raise CheckError(f"placed cell {inst} of {master} has no Liberty area")
    return cell["area"]


def union_area(boxes):
    xs = sorted({b[0] for b in boxes} | {b[2] for b in boxes})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((b[1], b[3]) for b in boxes if b[0] <= left and b[2] >= right)
        covered = 0.0
        low = high = None
        for bottom, top in spans:
            if high is None or bottom > high:
                if high is not None:
                    covered += high - low
                low, high = bottom, top
            else:
                high = max(high, top)
        if high is not None:
            covered += high - low
        area += covered * (right - left)
    return area


def contains(outer, inner):
    return (outer[0] <= inner[0] + 1e-3 and outer[1] <= inner[1] + 1e-3
            and outer[2] >= inner[2] - 1e-3 and outer[3] >= inner[3] - 1e-3)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# Context shared by the checks

class Design:
    def __init__(self, args):
        self.args = args
        self.final = args.final
        self.layout = Def(args.def_file, final=args.final)
        # The flow reads the design's settings first, so the platform only fills the gaps
        self.settings = read_make_settings(args.config)
        for path in args.platform_config:
            for name, value in read_make_settings(path).items():
                self.settings.setdefault(name, value)
        self.liberty = read_liberty(args.lib)
        self.lef = read_lef_macros(args.macro_lef)
        self.core = self.core_box()
        self.macros = {name: c for name, c in self.layout.components.items() if c["master"] in self.lef}
        if not self.macros:
            raise CheckError("the layout has no macro of the LEF files given")
        unplaced = [name for name, c in self.macros.items() if not c["placed"]]
        if unplaced:
            raise CheckError(f"macros not placed: {' '.join(unplaced)}")

    def core_box(self):
        layout = self.layout
        xs = [r[1] for r in layout.rows] + [r[1] + r[3] for r in layout.rows]
        ys = [r[2] for r in layout.rows] + [r[2] + r[4] for r in layout.rows]
        return layout.box(xs, ys)

    def setting(self, name):
        if name not in self.settings:
            raise CheckError(f"the flow settings give no {name}")
        return self.settings[name]

    def halo(self, component):
        if component["halo"]:
            return component["halo"]
        values = [float(v) for v in self.setting("MACRO_PLACE_HALO").split()]
        if len(values) != 2:
            raise CheckError(f"MACRO_PLACE_HALO is '{self.setting('MACRO_PLACE_HALO')}', not two numbers")
        return (values[0], values[1], values[0], values[1])

    def macro_boxes(self):
        return {name: macro_box(c, self.lef[c["master"]]) for name, c in self.macros.items()}


# Checks

def utilization_area(design):
    core = design.core
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    blocked = [clip(grow(box, design.halo(design.macros[name])), core)
               for name, box in design.macro_boxes().items()]
    blocked = [b for b in blocked if b]
    macro_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in blocked)
    return core_area, blocked, macro_area


def check_utilization(design):
    if design.final:
        return final_utilization(design)
    masters = netlist_masters(design.args.netlist)
    cell_area = 0.0
    unknown = set()
    for master in masters:
        if master in design.lef:
            continue
        cell = design.liberty.get(master)
        if cell is None or cell["area"] is None:
            unknown.add(master)
        else:
            cell_area += cell["area"]
    if unknown:
        raise CheckError(f"cells with no Liberty area: {' '.join(sorted(unknown))}")
    core_area, blocked, macro_area = utilization_area(design)
    utilization = 100.0 * cell_area / (core_area - macro_area)
    low, high = UTILIZATION_PCT - UTILIZATION_TOLERANCE_PCT, UTILIZATION_PCT + UTILIZATION_TOLERANCE_PCT
    lines = [f"{utilization:.2f}% (cell area {cell_area:.0f} um2 over {core_area - macro_area:.0f} um2: core "
             f"{core_area:.0f}, macros with their keep-outs {macro_area:.0f}), limits {low:g} to {high:g}%"]

    # Density over the placeable area, the core less the union of the keep-outs, shown as a figure
    placeable = core_area - union_area(blocked)
    placed_area = 0.0
    for inst, component in design.layout.components.items():
        if inst in design.macros or not component["placed"] or component["master"].startswith(FILL_MASTERS):
            continue
        placed_area += cell_area_um2(design, inst, component["master"])
    lines.append(f"density over the placeable area ({placeable:.0f} um2, the core less the union of the "
                 f"keep-outs): {100.0 * cell_area / placeable:.1f}% synthesized, "
                 f"{100.0 * placed_area / placeable:.1f}% placed ({placed_area:.0f} um2, taps included)")
    return low <= utilization <= high, lines


def final_utilization(design):
    # The routed layout also holds the clock tree, the repair and hold buffers, the taps and the
    # spares, which the 56% target leaves out, so its figure is shown beside the placement
    # figure's definition and not judged.
    core_area, blocked, macro_area = utilization_area(design)
    area = {"logic": 0.0, "spares": 0.0, "taps": 0.0}
    spares = 0
    for inst, component in design.layout.components.items():
        master = component["master"]
        if inst in design.macros or not component["placed"] or master.startswith(FILL_MASTERS):
            continue
        cell_area = cell_area_um2(design, inst, master)
        if master.startswith(KEEPOUT_MASTERS):
            area["taps"] += cell_area
        elif inst.startswith(SPARE_PREFIX):
            area["spares"] += cell_area
            spares += 1
        else:
            area["logic"] += cell_area
    total = sum(area.values())
    available = core_area - macro_area
    placeable = core_area - union_area(blocked)
    low, high = UTILIZATION_PCT - UTILIZATION_TOLERANCE_PCT, UTILIZATION_PCT + UTILIZATION_TOLERANCE_PCT
    lines = [f"{100.0 * total / available:.2f}% with every cell but fill ({total:.0f} um2: logic "
             f"{area['logic']:.0f}, spares {area['spares']:.0f} in {spares} cells, taps {area['taps']:.0f}) "
             f"over {available:.0f} um2 (core {core_area:.0f}, macros with their keep-outs {macro_area:.0f}), "
             f"not judged",
             f"the placement figure over the same area counts the synthesized cell area alone, "
             f"limits {low:g} to {high:g}% on the placed layout",
             f"density over the placeable area ({placeable:.0f} um2, the core less the union of the "
             f"keep-outs): {100.0 * total / placeable:.1f}% with every cell but fill"]
    return "report", lines


def rows_open(design, keepouts, held):
    open_um = 0.0
    for _, row_x, row_y, row_width, row_height in design.layout.rows:
        x0, y0 = design.layout.um(row_x), design.layout.um(row_y)
        row_box = (x0, y0, x0 + design.layout.um(row_width), y0 + design.layout.um(row_height))
        covers = [(b[0], b[2]) for b in design.layout.hard_blockages if b[1] <= y0 + 1e-3 and b[3] >= row_box[3] - 1e-3]
        covers += [(f[0], f[2]) for f in held.get(round(y0, 3), [])]
        for keepout in keepouts.values():
            if not overlap(row_box, keepout):
                continue
            left, right = max(row_box[0], keepout[0]), min(row_box[2], keepout[2])
            cursor = left
            for start, end in sorted(covers):
                if end <= cursor or start >= right:
                    continue
                open_um += max(0.0, start - cursor)
                cursor = max(cursor, end)
            open_um += max(0.0, right - cursor)
    return open_um


def check_keepouts(design):
    problems = []
    boxes = design.macro_boxes()
    keepouts = {name: grow(box, design.halo(design.macros[name])) for name, box in boxes.items()}
    # Room for the pins on edges that face the core edge
    for name, keepout in sorted(keepouts.items()):
        if clip(keepout, design.core) != keepout:
            problems.append(f"the keep-out of {name} reaches past the core edge")

    # Every keep-out is a placement blockage of the layout
    for name, keepout in sorted(keepouts.items()):
        if not any(contains(blockage, keepout) for blockage in design.layout.placement_blockages):
            problems.append(f"no placement blockage covers the keep-out of {name}")

    # Only taps and the SRAM pin buffers and diodes stand in a keep-out, and hard placement
    # blockages close every site of a keep-out row that those leave free
    intruders = {}
    held = {}
    for inst, component in design.layout.components.items():
        if inst in design.macros or not component["placed"]:
            continue
        width = cell_area_um2(design, inst, component["master"]) / ROW_HEIGHT_UM
        footprint = (component["x"], component["y"], component["x"] + width, component["y"] + ROW_HEIGHT_UM)
        allowed = (not inst.startswith(SPARE_PREFIX)
                   and (component["master"].startswith(KEEPOUT_MASTERS) or inst.startswith(KEEPOUT_NAMES)
                        or (KEEPOUT_CLOCK_LEAF.match(inst)
                            and component["master"].startswith(CLOCK_LEAF_MASTERS))))
        for name, keepout in keepouts.items():
            if overlap(footprint, keepout):
                if allowed:
                    held.setdefault(round(component["y"], 3), []).append(footprint)
                elif not component["master"].startswith(FILL_MASTERS):
                    intruders.setdefault(name, []).append(inst)
                break
    for name, cells in sorted(intruders.items()):
        spares = [inst for inst in cells if inst.startswith(SPARE_PREFIX)]
        others = [inst for inst in cells if not inst.startswith(SPARE_PREFIX)]
        if spares:
            shown = ", ".join(spares[:5]) + (f" and {len(spares) - 5} more" if len(spares) > 5 else "")
            problems.append(f"{len(spares)} spare cells inside the keep-out of {name}: {shown}")
        if others:
            problems.append(f"{len(others)} logic cells inside the keep-out of {name} (first {others[0]})")
    if design.final:
        unplaced = [inst for inst, c in design.layout.components.items() if not c["placed"]]
        if unplaced:
            problems.append(f"{len(unplaced)} cells not placed (first {unplaced[0]})")

    # Keep-out rows open to placement
    notes = []
    if design.final and not design.layout.hard_blockages:
        # The flow removes the hard blockages ahead of fill, and any later legalizing takes the
        # fill out again, so the routed layout holds nothing of the closure to judge.
        notes.append("keep-out rows open to placement not judged: the layout has no hard placement blockage")
    else:
        open_um = rows_open(design, keepouts, held)
        if open_um > 0.5:
            problems.append(f"{open_um:.1f} um of keep-out rows open to placement "
                            f"(no hard blockage, tap or SRAM pin cell)")

    # Channels between facing macro edges
    names = sorted(boxes)
    narrowest = None
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            if overlap(a, b):
                problems.append(f"{first} overlaps {second}")
                continue
            facing_x = a[1] < b[3] and b[1] < a[3]
            facing_y = a[0] < b[2] and b[0] < a[2]
            gap = None
            if facing_x:
                gap = max(b[0] - a[2], a[0] - b[2])
            elif facing_y:
                gap = max(b[1] - a[3], a[1] - b[3])
            if gap is None:
                continue
            narrowest = gap if narrowest is None else min(narrowest, gap)
            if gap < CHANNEL_UM - 1e-6:
                problems.append(f"{first} and {second} face each other across {gap:.1f} um, under {CHANNEL_UM:g} um")
    lines = problems or [f"{len(boxes)} macros, keep-outs closed to logic, narrowest channel "
                         f"{narrowest:.1f} um" if narrowest is not None else f"{len(boxes)} macros, no facing edges"]
    return not problems, lines + notes


def check_pins(design):
    problems = []
    die = design.layout.die
    counts = {side: 0 for side in PIN_SIDES}
    matched_patterns = set()
    for name, pin in sorted(design.layout.pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        sides = [side for side, patterns in PIN_SIDES.items()
                 if any(fnmatch.fnmatchcase(name, p) for p in patterns)]
        for side, patterns in PIN_SIDES.items():
            matched_patterns.update((side, p) for p in patterns if fnmatch.fnmatchcase(name, p))
        if len(sides) != 1:
            problems.append(f"{name} has no single side in the specification")
            continue
        if pin["x"] is None:
            problems.append(f"{name} is not placed")
            continue
        distance = {"west": pin["x"] - die[0], "east": die[2] - pin["x"],
                    "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
        found = min(distance, key=distance.get)
        if found != sides[0]:
            problems.append(f"{name} is on the {found} edge, not the {sides[0]}")
        else:
            counts[found] += 1
    for side, patterns in PIN_SIDES.items():
        for pattern in patterns:
            if (side, pattern) not in matched_patterns:
                problems.append(f"no pin of the layout matches {pattern}")
    summary = ", ".join(f"{count} {side}" for side, count in counts.items())
    return not problems, problems or [f"every pin on its edge: {summary}"]


def check_orientation(design):
    problems = []
    middle = (design.core[1] + design.core[3]) / 2
    faced = 0
    for name, component in sorted(design.macros.items()):
        macro = design.lef[component["master"]]
        rects = [r for pin, rs in macro["pins"].items() if fnmatch.fnmatchcase(pin, READ_PORT_PINS) for r in rs]
        if not rects:
            raise CheckError(f"{component['master']} has no pins {READ_PORT_PINS}")
        points = [transform(component, macro, (r[0] + r[2]) / 2, (r[1] + r[3]) / 2) for r in rects]
        box = macro_box(component, macro)
        x = sum(p[0] for p in points) / len(points)
        y = sum(p[1] for p in points) / len(points)
        distance = {"west": x - box[0], "east": box[2] - x, "south": y - box[1], "north": box[3] - y}
        edge = min(distance, key=distance.get)
        centre = (box[1] + box[3]) / 2
        wanted = "south" if centre > middle else "north"
        if edge != wanted:
            problems.append(f"{name} ({component['orient']}) has its read port on the {edge} edge, "
                            f"not the {wanted} edge that faces the middle of the core")
        else:
            faced += 1
    return not problems, problems or [f"{faced} macros with their read ports towards the middle of the core"]


def check_chains(design):
    layout = design.layout
    liberty = design.liberty
    loads = {}
    drivers = {}
    for net, connections in layout.nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                continue
            master = layout.components.get(inst, {}).get("master")
            direction = liberty.get(master, {}).get("pins", {}).get(pin)
            if direction == "output":
                drivers[(inst, pin)] = net
            else:
                loads.setdefault(net, []).append((inst, pin))
    port_nets = {}
    net_ports = {}
    for net, connections in layout.nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                port_nets.setdefault(pin, []).append(net)
                net_ports.setdefault(net, []).append(pin)

    def outputs(inst):
        master = layout.components[inst]["master"]
        return [pin for pin, d in liberty[master]["pins"].items() if d == "output" and (inst, pin) in drivers]

    def next_stages(net, seen):
        found = []
        for inst, pin in loads.get(net, []):
            master = layout.components.get(inst, {}).get("master", "")
            if pin == SCAN_DATA_PIN:
                found.append(("flop", inst))
            elif master.startswith(BUFFER_CELLS) and inst not in seen:
                seen.add(inst)
                for out in outputs(inst):
                    found.extend(next_stages(drivers[(inst, out)], seen))
        for port in net_ports.get(net, []):
            if fnmatch.fnmatchcase(port, "scan_out*"):
                found.append(("port", port))
        return found

    sync_names = sync_instances(design.args.rtl)
    if not sync_names:
        raise CheckError("no dsr_sync instance found in the RTL")
    sync_pattern = re.compile(r"(^|\.)(" + "|".join(sorted(sync_names)) + r")\.")
    first_stage = re.compile(r"(^|\.)(" + "|".join(sorted(sync_names)) + r")\.first_stage\b")

    problems = []
    chains = {}
    in_chain = set()
    scan_ins = sorted(p for p in layout.pins if fnmatch.fnmatchcase(p, "scan_in*"))
    for port in scan_ins:
        nets = port_nets.get(port, [])
        stages = next_stages(nets[0], set()) if nets else []
        chain = []
        while True:
            flops = [s for s in stages if s[0] == "flop"]
            ends = [s for s in stages if s[0] == "port"]
            if len(flops) + len(ends) != 1:
                problems.append(f"{port}: after {len(chain)} flops the chain "
                                f"{'ends nowhere' if not stages else 'forks'}")
                break
            if ends:
                chains[port] = (chain, ends[0][1])
                break
            inst = flops[0][1]
            if inst in in_chain:
                problems.append(f"{port}: {inst} is reached twice")
                break
            in_chain.add(inst)
            chain.append(inst)
            stages = [s for out in outputs(inst) for s in next_stages(drivers[(inst, out)], set())]
    if len(chains) != CHAIN_COUNT:
        problems.append(f"{len(chains)} complete chains, not {CHAIN_COUNT}")
    lengths = [len(c) for c, _ in chains.values()]
    if lengths and max(lengths) - min(lengths) > CHAIN_SPREAD:
        problems.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than {CHAIN_SPREAD}")
    for port, (chain, end) in sorted(chains.items()):
        if chain and first_stage.search(chain[-1]):
            problems.append(f"{port} ends on the synchronizer first stage {chain[-1]}")
    synchronizers = sorted(i for i in in_chain if sync_pattern.search(i))
    if synchronizers:
        problems.append(f"{len(synchronizers)} synchronizer flops are in chains (first {synchronizers[0]})")
    unscanned = sorted(inst for inst, c in layout.components.items()
                       if liberty.get(c["master"], {}).get("ff") and inst not in in_chain
                       and not sync_pattern.search(inst))
    if unscanned:
        problems.append(f"{len(unscanned)} flops outside the synchronizers are in no chain (first {unscanned[0]})")
    if lengths:
        detail = f"{len(chains)} chains of {min(lengths)} to {max(lengths)} flops, {len(in_chain)} in all"
    else:
        detail = "no chain"
    return not problems, problems or [detail]


def check_layers(design):
    problems = []
    for name in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        value = design.setting(name)
        wanted = ROUTING_LAYERS[0] if name.startswith("MIN") else ROUTING_LAYERS[-1]
        if value != wanted:
            problems.append(f"{name} is {value}, not {wanted}")
    layout = design.layout
    pin_layers = {layer for pin in layout.pins.values() for layer in pin["layers"]}
    for kind, layers in (("pins", pin_layers), ("signal wires", layout.wire_layers),
                         ("supply wires", layout.special_layers)):
        outside = sorted(layer for layer in layers if layer.startswith("met") and layer not in ROUTING_LAYERS)
        if outside:
            problems.append(f"{kind} on {' '.join(outside)}")
    return not problems, problems or [f"routing on {ROUTING_LAYERS[0]} to {ROUTING_LAYERS[-1]}"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed layout, or the routed one with --final")
    parser.add_argument("--final", action="store_true",
                        help=f"routed layout: {' and '.join(FINAL_CHECKS)} only, under keys check_floorplan.final.CHECK")
    parser.add_argument("--netlist", help="synthesized netlist, for the cell area")
    parser.add_argument("--lib", required=True, help="Liberty of the standard cells")
    parser.add_argument("--macro-lef", nargs="+", required=True)
    parser.add_argument("--config", required=True, help="flow settings (make include)")
    parser.add_argument("--platform-config", nargs="*", default=[], help="platform defaults, for settings that the flow settings leave out")
    parser.add_argument("--rtl", nargs="*", default=[], help="RTL files, for the synchronizer instances")
    parser.add_argument("--pending", help="list of known misses, under keys check_floorplan.CHECK "
                        "(check_floorplan.final.CHECK with --final)")
    parser.add_argument("--only", nargs="+", choices=CHECKS)
    args = parser.parse_args()
    if args.final and args.only and set(args.only) - set(FINAL_CHECKS):
        parser.error(f"--final runs only {' '.join(FINAL_CHECKS)}")
    checks = args.only or (FINAL_CHECKS if args.final else CHECKS)
    run = "check_floorplan --final" if args.final else "check_floorplan"

    try:
        design = Design(args)
    except CheckError as error:
        print(f"FAIL {run}: {error}")
        return 1
    pending = read_pending(args.pending)
    failed = 0
    for name in checks:
        key = f"check_floorplan.final.{name}" if args.final else f"check_floorplan.{name}"
        try:
            passed, lines = globals()[f"check_{name}"](design)
        except CheckError as error:
            passed, lines = None, [f"could not run: {error}"]
        if passed is None:
            verdict = "FAIL"
        elif passed == "report" and key in pending:
            verdict = "FAIL"
            lines = lines + [f"is shown only, but {args.pending} lists {key}"]
        elif passed == "report":
            verdict = "INFO"
        elif passed and key in pending:
            verdict = "FAIL"
            lines = lines + [f"passes, but {args.pending} still lists {key}"]
        elif passed:
            verdict = "PASS"
        elif key in pending:
            verdict = "OPEN"
        else:
            verdict = "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict:4s}  {name:12s} {lines[0]}")
        for line in lines[1:]:
            print(f"      {'':12s} {line}")
    outcome = "passed, pending or shown" if args.final else "passed or pending"
    print(f"{run}: {len(checks) - failed} of {len(checks)} checks {outcome}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
