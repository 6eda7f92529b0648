#!/usr/bin/env python3
"""Place clusters of spare cells in the free sites of a routed layout, for later metal-only changes."""

import argparse
import re
import sys
from pathlib import Path

import numpy as np

# Cluster contents, as (cell, count). A datapath cluster serves the slices, the
# rotator and the interpolator, a control cluster the other units, which are
# more likely to need a new register bit, a decode term or a mux.
DATAPATH_CLUSTER = [("dfxtp_2", 1), ("dfrtp_2", 1), ("inv_2", 2), ("nand2_2", 1), ("nor2_2", 1),
                    ("a21oi_2", 1), ("o21ai_2", 1), ("xor2_2", 1), ("xnor2_2", 1), ("mux2_2", 1),
                    ("buf_4", 1)]
CONTROL_CLUSTER = [("dfrtp_2", 3), ("dfstp_2", 1), ("inv_2", 2), ("nand2_2", 2), ("nor2_2", 2),
                   ("nand3_2", 1), ("a21oi_2", 1), ("o21ai_2", 1), ("a22oi_2", 1), ("xor2_2", 1),
                   ("xnor2_2", 1), ("mux2_2", 2), ("buf_4", 1)]
TIES_PER_CLUSTER = 2
TIE_CELL = "conb_1"
FLOP_CELLS = ("dfxtp", "dfrtp", "dfstp")

# Units by the prefix of their instances, with their cluster and the least share
# of spare cells in their own cell count. The slices come first, since their
# regions have the fewest free runs that take a flop.
UNITS = [(f"slice{index}", rf"g_slice\\?\[{index}\\?\]\.", DATAPATH_CLUSTER, 0.010) for index in range(14)] + [
    ("code", r"u_code\.", CONTROL_CLUSTER, 0.05),
    ("cfg", r"u_cfg\.", CONTROL_CLUSTER, 0.05),
    ("run", r"u_run\.", CONTROL_CLUSTER, 0.05),
    ("loop", r"u_loop\.", CONTROL_CLUSTER, 0.05),
    ("reorder", r"u_reorder\.", CONTROL_CLUSTER, 0.05),
    ("clocks", r"u_clocks\.", CONTROL_CLUSTER, 0.05),
    ("rotator", r"u_rotator\.", DATAPATH_CLUSTER, 0.010),
    ("interp", r"u_interp\.", DATAPATH_CLUSTER, 0.010),
]

# Every register lies within this distance of a spare flop, in x plus y, as an
# ECO wire runs. Clusters are chosen for a smaller radius, since their cells
# spread over the free sites round the chosen point.
RADIUS_UM = 150.0
PLAN_RADIUS_UM = 135.0
SEARCH_UM = 100.0

# Spares keep this far from the clock trunk, the unit gates and their tap
# copies, the forwarded clock cells and the SRAM clock leaves
CLOCK_CLEARANCE_UM = 8.0
CLOCK_CELLS = re.compile(r"^(clk_trunk_|clk_gated_|clk_pin|clk_core_|clk_cfg_|clk_smp_|clk_leaf_clk_\w+_macro\d+$)")

# Flops need runs of 17 free sites or more, which the slices have few of
KEEP_RUN_SITES = 17
KEEP_RUN_COST_UM = 40.0

CELL_PREFIX = "sky130_fd_sc_hd__"
FILL_MASTERS = ("sky130_fd_sc_hd__fill_", "sky130_fd_sc_hd__decap_")


LOG = []


class PlanError(Exception):
    pass


def read_lef_sizes(paths):
    sizes, inputs = {}, {}
    for path in paths:
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
                inputs[macro] = []
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION" and words[1] == "INPUT":
                inputs[macro].append(pin)
            elif macro and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                if pin in inputs[macro]:
                    inputs[macro].remove(pin)
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return sizes, inputs


def read_flop_masters(path):
    flops = set()
    cell = None
    for line in Path(path).read_text().splitlines():
        found = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
        if found:
            cell = found.group(1)
        elif cell and re.match(r"\s*ff\s*\(", line):
            flops.add(cell)
    return flops


class Layout:
    def __init__(self, path):
        self.rows = []
        self.components = []
        self.blockages = []
        section = None
        component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
        rect = re.compile(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
        with open(path) as stream:
            for line in stream:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    self.dbu = int(line.split()[3])
                elif line.startswith("ROW "):
                    words = line.split()
                    self.rows.append((int(words[3]), int(words[4]), words[5], int(words[7]), int(words[11])))
                elif line.startswith("COMPONENTS"):
                    section = "components"
                elif line.startswith("BLOCKAGES"):
                    section = "blockages"
                elif line.startswith("END "):
                    section = None
                elif section == "components":
                    found = component.match(line)
                    if found:
                        name, master, _, x, y, orient = found.groups()
                        self.components.append((name.replace("\\", ""), master, int(x), int(y), orient))
                    elif line.strip().startswith("-"):
                        raise PlanError(f"unplaced or unread component: {line.strip()}")
                elif section == "blockages" and "PLACEMENT" in line:
                    found = rect.search(line)
                    if not found:
                        raise PlanError(f"unread blockage: {line.strip()}")
                    self.blockages.append(tuple(int(v) for v in found.groups()))
        if not self.rows or not self.components:
            raise PlanError(f"{path} has no rows or no components")


class FreeSites:
    """Free site runs of each row, in site units, updated as cells are placed."""

    def __init__(self, layout, sizes, blocked):
        self.dbu = layout.dbu
        self.site = layout.rows[0][4]
        self.row_height = int(round(2.72 * self.dbu))
        self.rows = {}
        for x0, y0, orient, count, step in layout.rows:
            self.rows.setdefault(y0, []).append({"x0": x0, "count": count, "orient": orient})
        by_row = {}
        for name, master, x, y, _ in layout.components:
            if master.startswith(FILL_MASTERS):
                continue
            width, height = sizes[master]
            x1 = x + int(round(width * self.dbu))
            y1 = y + int(round(height * self.dbu))
            pad = self.site if master == CELL_PREFIX + TIE_CELL else 0
            for row_y in self.rows_between(y, y1):
                by_row.setdefault(row_y, []).append((x - pad, x1 + pad))
        for x0, y0, x1, y1 in blocked:
            for row_y in self.rows_between(y0, y1):
                by_row.setdefault(row_y, []).append((x0, x1))
        for row_y, segments in self.rows.items():
            for segment in segments:
                segment["free"] = self.runs(segment, by_row.get(row_y, []))

    def rows_between(self, y0, y1):
        first = min(self.rows)
        start = first + max(0, (y0 - first) // self.row_height) * self.row_height
        found = []
        y = start
        while y < y1:
            if y in self.rows and y + self.row_height > y0:
                found.append(y)
            y += self.row_height
        return found

    def runs(self, row, taken):
        spans = sorted(((max(0, (a - row["x0"]) // self.site),
                         min(row["count"], -(-(b - row["x0"]) // self.site))) for a, b in taken
                        if b > row["x0"] and a < row["x0"] + row["count"] * self.site))
        free = []
        cursor = 0
        for start, end in spans:
            if start > cursor:
                free.append([cursor, start])
            cursor = max(cursor, end)
        if cursor < row["count"]:
            free.append([cursor, row["count"]])
        return free

    def snapshot(self, y, search):
        return [(segment, list(map(list, segment["free"])))
                for row_y in self.rows_between(y - 2 * search, y + 2 * search + self.row_height)
                for segment in self.rows[row_y]]

    @staticmethod
    def restore(saved):
        for segment, runs in saved:
            segment["free"] = runs

    def runs_in(self, box, sites):
        """The left end of every free run of at least this many sites in a box."""
        x0, y0, x1, y1 = box
        found = []
        for row_y in self.rows_between(y0, y1):
            for segment in self.rows[row_y]:
                for start, end in segment["free"]:
                    x = segment["x0"] + start * self.site
                    if end - start >= sites and x0 <= x <= x1:
                        found.append((x, row_y))
        return found

    def nearest(self, x, y, sites, pad, search, keep_runs=0):
        """The free position nearest to (x, y) for a cell of this many sites. A
        run of keep_runs sites or more costs a cell that needs fewer the
        KEEP_RUN_COST_UM, so that small cells leave the long runs to flops."""
        best = None
        need = sites + 2 * pad
        for row_y in self.rows_between(y - search, y + search + self.row_height):
            dy = abs(row_y - y)
            if best and dy >= best[0]:
                continue
            for segment in self.rows[row_y]:
                wanted = (x - segment["x0"]) // self.site
                for index, (start, end) in enumerate(segment["free"]):
                    if end - start < need:
                        continue
                    place = min(max(wanted, start + pad), end - pad - sites)
                    cost = abs(place - wanted) * self.site + dy
                    if keep_runs and need < keep_runs <= end - start:
                        cost += KEEP_RUN_COST_UM * self.dbu
                    if best is None or cost < best[0]:
                        best = (cost, segment, row_y, index, place)
        if best is None:
            return None
        _, segment, row_y, index, place = best
        start, end = segment["free"][index]
        left, right = place - pad, place + sites + pad
        pieces = [piece for piece in ([start, left], [right, end]) if piece[1] > piece[0]]
        segment["free"][index:index + 1] = pieces
        return segment["x0"] + place * self.site, row_y, segment["orient"]


def grow(box, margin):
    x0, y0, x1, y1 = box
    return (x0 - margin, y0 - margin, x1 + margin, y1 + margin)


def plan(args):
    sizes, inputs = read_lef_sizes(args.lef)
    flops = read_flop_masters(args.lib)
    layout = Layout(args.def_file)
    dbu = layout.dbu

    blocked = list(layout.blockages)
    clearance = int(CLOCK_CLEARANCE_UM * dbu)
    for name, master, x, y, _ in layout.components:
        if CLOCK_CELLS.match(name):
            width, height = sizes[master]
            blocked.append(grow((x, y, x + int(width * dbu), y + int(height * dbu)), clearance))
    free = FreeSites(layout, sizes, blocked)

    # Registers and cell counts of each unit
    registers = {}
    cells = {}
    for name, master, x, y, _ in layout.components:
        if name.startswith("spare_"):
            raise PlanError(f"the start layout holds a spare cell already: {name}")
        for unit, pattern, _, _ in UNITS:
            if re.match(pattern, name):
                cells[unit] = cells.get(unit, 0) + 1
                if master in flops:
                    width, height = sizes[master]
                    registers.setdefault(unit, []).append(
                        (x + width * dbu / 2, y + height * dbu / 2))
                break

    radius = RADIUS_UM * dbu
    plan_radius = PLAN_RADIUS_UM * dbu
    placed = []
    spare_flops = np.zeros((0, 2))
    log = LOG

    def place_cluster(unit, number, template, x, y):
        saved = free.snapshot(y, int(SEARCH_UM * dbu))
        try:
            add_cluster(unit, number, template, x, y)
            return True
        except PlanError as error:
            free.restore(saved)
            log.append(f"{unit}: cluster {number} not at ({x / dbu:.1f}, {y / dbu:.1f}), {error}")
            return False

    def add_cluster(unit, number, template, x, y):
        nonlocal spare_flops
        cluster = []
        order = sorted(template, key=lambda entry: (entry[0].split("_")[0] not in FLOP_CELLS,
                                                    sizes[CELL_PREFIX + entry[0]][0]))
        for cell, count in order:
            kind = cell.rsplit("_", 1)[0]
            master = CELL_PREFIX + cell
            sites = int(round(sizes[master][0] * dbu / free.site))
            for index in range(count):
                spot = free.nearest(x, y, sites, 0, int(SEARCH_UM * dbu), KEEP_RUN_SITES)
                if spot is None:
                    raise PlanError(f"no free site for {master} within {SEARCH_UM} um of "
                                    f"({x / dbu:.1f}, {y / dbu:.1f})")
                cluster.append((f"spare_{unit}_{number}_{kind}_{index}", master) + spot)
        # One tie cell beside the first flop, and one beside the cell farthest from it
        first = cluster[0]
        farthest = max(cluster, key=lambda entry: abs(entry[2] - first[2]) + abs(entry[3] - first[3]))
        ties = []
        master = CELL_PREFIX + TIE_CELL
        sites = int(round(sizes[master][0] * dbu / free.site))
        for index, entry in enumerate((first, farthest)[:TIES_PER_CLUSTER]):
            spot = free.nearest(entry[2], entry[3], sites, 1, int(SEARCH_UM * dbu), KEEP_RUN_SITES)
            if spot is None:
                raise PlanError(f"no free site for a tie cell near ({entry[2] / dbu:.1f}, {entry[3] / dbu:.1f})")
            ties.append((f"spare_{unit}_{number}_tie_{index}", master) + spot)
        for entry in cluster:
            if entry[0].split("_")[3] in FLOP_CELLS:
                width, height = sizes[entry[1]]
                spare_flops = np.vstack([spare_flops, [entry[2] + width * dbu / 2, entry[3] + height * dbu / 2]])
        placed.append((unit, number, cluster, ties))

    def distances(points):
        if len(spare_flops) == 0:
            return np.full(len(points), np.inf)
        return np.min(np.abs(points[:, None, 0] - spare_flops[None, :, 0])
                      + np.abs(points[:, None, 1] - spare_flops[None, :, 1]), axis=1)

    for unit, _, template, share in UNITS:
        flop_sites = min(int(round(sizes[CELL_PREFIX + cell][0] * dbu / free.site))
                         for cell, _ in template if cell.split("_")[0] in FLOP_CELLS)
        points = np.array(registers.get(unit, []))
        if len(points) == 0:
            raise PlanError(f"no registers of {unit}")
        size = sum(count for _, count in template)
        wanted = max(1, int(np.ceil(share * cells[unit] / size)))
        margin = SEARCH_UM * dbu
        box = (points[:, 0].min() - margin, points[:, 1].min() - margin,
               points[:, 0].max() + margin, points[:, 1].max() + margin)
        number = 0
        refused = set()
        while True:
            near = distances(points)
            uncovered = points[near > plan_radius]
            if len(uncovered) == 0 and number >= wanted:
                break

            # Free runs that take a flop, scored by the registers that they
            # would bring within reach, or by their distance from the unit's
            # own clusters once every register is in reach
            sites = np.array([spot for spot in free.runs_in(box, flop_sites) if spot not in refused])
            if len(sites) == 0:
                raise PlanError(f"{unit}: no free run of {flop_sites} sites left")
            if len(uncovered):
                reach = (np.abs(sites[:, None, 0] - uncovered[None, :, 0])
                         + np.abs(sites[:, None, 1] - uncovered[None, :, 1])) <= plan_radius
                score = reach.sum(axis=1).astype(float)
            else:
                own = np.array([[e[2], e[3]] for u, _, cluster, _ in placed if u == unit for e in cluster[:1]])
                score = np.min(np.abs(sites[:, None, 0] - own[None, :, 0])
                               + np.abs(sites[:, None, 1] - own[None, :, 1]), axis=1)
                score = np.where(np.min(np.abs(sites[:, None, 0] - points[None, :, 0])
                                        + np.abs(sites[:, None, 1] - points[None, :, 1]), axis=1) < plan_radius,
                                 score, 0.0)
            for candidate in np.argsort(-score, kind="stable")[:20]:
                if score[candidate] <= 0:
                    raise PlanError(f"{unit}: no place left for a cluster")
                x, y = (int(value) for value in sites[candidate])
                if place_cluster(unit, number, template, x, y):
                    break
                refused.add((x, y))
            else:
                raise PlanError(f"{unit}: 20 places refused in a row")
            number += 1
            if number > 100:
                raise PlanError(f"{unit}: over 100 clusters")
        near = distances(points)
        log.append(f"{unit}: {cells[unit]} cells, {len(points)} registers, {number} clusters, "
                   f"worst register {near.max() / dbu:.1f} um and mean {near.mean() / dbu:.1f} um from a spare flop")
        if near.max() > radius:
            raise PlanError(f"{unit}: a register lies {near.max() / dbu:.1f} um from the nearest spare flop")
    design_cells = sum(1 for component in layout.components
                       if not component[1].startswith(FILL_MASTERS + (CELL_PREFIX + "tapvpwrvgnd_",)))
    return placed, inputs, log, design_cells


def write_plan(path, placed, inputs, source):
    lines = [f"# Spare cells for {source}, written by scripts/spare_plan.py",
             "# cell NAME MASTER X Y ORIENT, tie NAME MASTER X Y ORIENT NET, pin NET INSTANCE PIN"]
    for unit, number, cluster, ties in placed:
        for name, master, x, y, orient in cluster + ties:
            lines.append(f"cell {name} {master} {x} {y} {orient}")
        tie_nets = []
        for name, master, x, y, orient in ties:
            net = name.replace("_tie_", "_low_")
            tie_nets.append((net, x, y))
            lines.append(f"tie {name} LO {net}")
        for name, master, x, y, orient in cluster:
            net = min(tie_nets, key=lambda tie: abs(tie[1] - x) + abs(tie[2] - y))[0]
            for pin in inputs[master]:
                lines.append(f"pin {net} {name} {pin}")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout without fill")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF")
    parser.add_argument("--lib", required=True, help="cell Liberty, for the flip-flops")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        placed, inputs, log, design_cells = plan(args)
    except (PlanError, KeyError, OSError) as error:
        print("\n".join(LOG))
        print(f"spare plan: {error}")
        return 1
    for line in log:
        print(line)
    write_plan(args.out, placed, inputs, Path(args.def_file).name)
    total = sum(len(cluster) for _, _, cluster, _ in placed)
    ties = sum(len(tie) for _, _, _, tie in placed)
    print(f"spare plan: {len(placed)} clusters, {total} spare cells and {ties} tie cells, "
          f"{100.0 * (total + ties) / design_cells:.2f}% of {design_cells} placed cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
