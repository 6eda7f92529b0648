#!/usr/bin/env python3
"""Re-times a sample of each timing model's arcs on the routed layout.

Every arc of a model is read and sorted into its port group. From each group a
few ports are taken, and each of their figures is timed again by the timer on
the routed netlist with the corner's parasitics and the SDC that the model was
written from. A figure passes when it lies within the tolerance of the timer's.
"""

import argparse
import os
import re
import shlex
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

# Port groups, in order: a port belongs to the first whose pattern it matches
GROUPS = [
    ("resets and rate select", r"rst_n|cfg_aresetn|rate_sel"),
    ("AXI port", r"cfg_\w+"),
    ("sample port", r"smp_\w+"),
    ("symbol port", r"sym_\w+"),
    ("scan port", r"scan_\w+|test_mode"),
    ("forwarded clocks", r"clk_\w+_out"),
    ("clock pins", r"clk_\w+"),
]
ASYNCHRONOUS_GROUP = "resets and rate select"
WHOLE_GROUPS = {"clock pins", "forwarded clocks", ASYNCHRONOUS_GROUP}

CONSTRAINTS = {"setup_rising", "setup_falling", "hold_rising", "hold_falling",
               "recovery_rising", "recovery_falling", "removal_rising", "removal_falling"}
EDGE_ARCS = {"rising_edge", "falling_edge"}
KNOWN = CONSTRAINTS | EDGE_ARCS | {"combinational", "min_pulse_width", "minimum_period",
                                   "min_clock_tree_path", "max_clock_tree_path"}
PROJECT_ROOT = Path(__file__).resolve().parent.parent
SESSION_SCRIPT = PROJECT_ROOT / "scripts" / "check_views.tcl"
TABLES = {"constraint": ("rise_constraint", "fall_constraint"), "delay": ("cell_rise", "cell_fall")}


class Failure(Exception):
    pass


# Liberty

TOKEN = re.compile(r'/\*.*?\*/|//[^\n]*|\\\n|("(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+)', re.S)


class Group:
    def __init__(self, kind, names):
        self.kind, self.names = kind, names
        self.simple, self.complex, self.groups = {}, {}, []


def read_liberty(path):
    tokens = [token for token in TOKEN.findall(path.read_text()) if token]
    root = Group("file", [])
    stack = [root]
    at = 0
    while at < len(tokens):
        token = tokens[at]
        if token in ("}", ";"):
            if token == "}":
                if len(stack) == 1:
                    raise Failure(f"{path}: unbalanced braces")
                stack.pop()
            at += 1
            continue
        following = tokens[at + 1] if at + 1 < len(tokens) else ""
        if following == ":":
            if at + 2 >= len(tokens):
                raise Failure(f"{path}: cannot read Liberty, it ends after '{token} :'")
            stack[-1].simple[token] = tokens[at + 2].strip('"')
            at += 3
        elif following == "(":
            if ")" not in tokens[at:at + 4096]:
                raise Failure(f"{path}: cannot read Liberty, no ')' after '{token} ('")
            end = tokens.index(")", at)
            words = [word.strip('"') for word in tokens[at + 2:end] if word != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = Group(token, words)
                stack[-1].groups.append(group)
                stack.append(group)
                at = end + 2
            else:
                stack[-1].complex[token] = words
                at = end + 1
        else:
            raise Failure(f"{path}: cannot read Liberty near '{' '.join(tokens[at:at + 4])}'")
    if len(stack) != 1:
        raise Failure(f"{path}: unbalanced braces")
    return root


def numbers(words):
    return [float(value) for word in words for value in word.split(",") if value.strip()]


def model_arcs(path):
    """Each figure of the model: (port, related pin, kind, edge, early) -> value at the first table point."""
    root = read_liberty(path)
    libraries = [group for group in root.groups if group.kind == "library"]
    if len(libraries) != 1:
        raise Failure(f"{path}: expected one library group")
    templates = {group.names[0]: group for group in libraries[0].groups if group.kind == "lu_table_template"}
    cells = [group for group in libraries[0].groups if group.kind == "cell"]
    if len(cells) != 1:
        raise Failure(f"{path}: expected one cell")

    pins = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            pins.extend(member for member in group.groups if member.kind == "pin")

    arcs, ports = {}, {}
    for pin in pins:
        port = pin.names[0]
        ports[port] = pin.simple.get("direction", "")
        for timing in (group for group in pin.groups if group.kind == "timing"):
            kind = timing.simple.get("timing_type", "combinational")
            where = f"{port} {kind} from {timing.simple.get('related_pin', '-')}"
            if kind not in KNOWN:
                raise Failure(f"{path}: unparsed arc {where}")
            related = timing.simple.get("related_pin", port)
            early = "sdf_cond" in timing.simple
            family = "constraint" if kind in CONSTRAINTS | {"min_pulse_width", "minimum_period"} else "delay"
            found = 0
            for table_name, edge in zip(TABLES[family], ("rise", "fall")):
                tables = [group for group in timing.groups if group.kind == table_name]
                if not tables:
                    continue
                found += 1
                if len(tables) != 1 or "values" not in tables[0].complex:
                    raise Failure(f"{path}: unparsed arc {where}: {table_name} has no values")
                values = numbers(tables[0].complex["values"])
                if not values:
                    raise Failure(f"{path}: unparsed arc {where}: empty {table_name}")
                first_point(templates, tables[0], pin, where, path)
                arcs[(port, related, kind, edge, early)] = values[0]
            if not found:
                raise Failure(f"{path}: unparsed arc {where}: neither {' nor '.join(TABLES[family])}")
    return arcs, ports


def first_point(templates, table, pin, where, path):
    """The first table point must be an ideal transition and the port's own load, as the timer runs."""
    template = templates.get(table.names[0]) if table.names and table.names[0] != "scalar" else None
    if template is None:
        return
    for number in (1, 2, 3):
        variable = template.simple.get(f"variable_{number}")
        if variable is None:
            continue
        index = numbers(table.complex.get(f"index_{number}") or template.complex.get(f"index_{number}") or [])
        if not index:
            raise Failure(f"{path}: unparsed arc {where}: {variable} has no index")
        if variable.endswith("transition") and abs(index[0]) > 1e-9:
            raise Failure(f"{path}: {where}: first {variable} is {index[0]}, not 0")
        if variable == "total_output_net_capacitance":
            own = float(pin.simple.get("rise_capacitance", pin.simple.get("capacitance", "nan")))
            if not abs(index[0] - own) <= 1e-5:
                raise Failure(f"{path}: {where}: first load {index[0]} is not the port's own {own}")


# Timer reports

NUMBER = r"(-?\d+\.\d+)"


def split_reports(text):
    """The reports of each query, and the clocks of the session."""
    if "CHECK_VIEWS_END" not in text:
        raise Failure("the timer session did not finish")
    answers = defaultdict(str)
    clocks, masters = {}, {}
    query = None
    for line in text.splitlines(keepends=True):
        if line.startswith("CHECK_VIEWS_CLOCK "):
            words = line.split()
            clocks[words[1]] = (words[3] == "1", words[5:])
        elif line.startswith("CHECK_VIEWS_MASTER "):
            words = line.split()
            masters[words[1]] = words[2]
        elif line.startswith("CHECK_VIEWS "):
            query = line.split(None, 1)[1].strip()
        elif query is not None:
            answers[query] += line
    return answers, clocks, masters


def clock_pins(clocks, masters):
    """The block pin that each clock comes from."""
    found = {}

    def pin_of(name, depth=0):
        if depth > len(clocks):
            raise Failure(f"the masters of clock {name} form a loop")
        generated, sources = clocks[name]
        if not generated:
            return sources[0]
        source = masters.get(name)
        if source is None:
            raise Failure(f"generated clock {name} has no recorded master")
        for other, (_, other_sources) in clocks.items():
            if source in other_sources and other != name:
                return pin_of(other, depth + 1)
        raise Failure(f"the master {source} of clock {name} is no clock's source")

    for name in clocks:
        found[name] = pin_of(name)
    return found


def paths(report):
    return [part for part in re.split(r"\n(?=Startpoint: )", report) if part.startswith("Startpoint:")]


def checked_paths(report, port, kind, pins=None):
    """(capture clock, capture edge, figure) for each path from the port that ends in a clocked check.

    With pins, only paths that a clock of the capture clock's own pin launched."""
    found = []
    for path in paths(report):
        launch = re.search(r"^Startpoint: \S+ \(input port clocked by (\S+)\)", path, re.M)
        start = re.search(rf"^\s+{NUMBER}\s+{NUMBER}\s+[v^]\s+{re.escape(port)} \(in\)", path, re.M)
        arrival = re.search(rf"^\s+{NUMBER}\s+data arrival time", path, re.M)
        if not start or not arrival:
            raise Failure(f"unparsed path from {port}:\n{path[:400]}")
        required = path[arrival.end():]
        capture = re.search(r"^\s+" + NUMBER + r"\s+" + NUMBER + r"\s+clock (\S+) \((rise|fall) edge\)", required, re.M)
        if not capture:
            continue
        if pins is not None and (not launch or pins.get(launch[1]) != pins.get(capture[3])):
            continue
        latency = re.search(rf"^\s+{NUMBER}\s+{NUMBER}\s+clock network delay", required, re.M)
        margin = re.search(rf"^\s+{NUMBER}\s+{NUMBER}\s+library (setup|hold|recovery|removal) time", required, re.M)
        if not latency or not margin:
            raise Failure(f"unparsed check of a path from {port}:\n{path[:400]}")
        data = float(arrival[1]) - float(start[2])
        if kind == "setup":
            figure = data - float(margin[1]) - float(latency[1])
        else:
            figure = float(latency[1]) + float(margin[1]) - data
        found.append((capture[3], capture[4], figure))
    return found


def output_paths(report, port):
    """(launch clock, launch edge, arrival after the edge) for each path to the port from a register."""
    found = []
    for path in paths(report):
        if "(input port" in path.split("\n", 2)[0]:
            continue
        launch = re.search(rf"^\s+{NUMBER}\s+{NUMBER}\s+clock (\S+) \((rise|fall) edge\)", path, re.M)
        arrival = re.search(rf"^\s+{NUMBER}\s+data arrival time", path, re.M)
        if not launch or not arrival:
            raise Failure(f"unparsed path to {port}:\n{path[:400]}")
        found.append((launch[3], launch[4], float(arrival[1]) - float(launch[2])))
    return found


def pulse_checks(text):
    """(clock, high or low, required width at the block pin) for each pulse check."""
    found = []
    for block in text.split("Pin: ")[1:]:
        edges = re.findall(rf"^\s+{NUMBER}\s+{NUMBER}\s+clock (\S+) \((?:rise|fall) edge\)", block, re.M)
        required = re.search(rf"^\s+{NUMBER}\s+required pulse width \((high|low)\)", block, re.M)
        actual = re.search(rf"^\s+{NUMBER}\s+actual pulse width", block, re.M)
        pessimism = re.search(rf"^\s+{NUMBER}\s+{NUMBER}\s+clock reconvergence pessimism", block, re.M)
        if len(edges) != 2 or not required or not actual:
            raise Failure(f"unparsed pulse width check:\n{block[:400]}")
        width = float(edges[1][1]) - float(edges[0][1])
        credit = float(pessimism[1]) if pessimism else 0.0
        found.append((edges[0][2], required[2], float(required[1]) - float(actual[1]) + credit + width))
    return found


def latencies(text):
    """{clock: {edge: (min, max)}} from the clock latency report."""
    found = {}
    for block in re.split(r"^Clock ", text, flags=re.M)[1:]:
        name = block.split()[0]
        for edge in ("rise", "fall"):
            part = re.search(rf"^{edge} -> {edge}\n(.*?)^\s*{NUMBER}\s+{NUMBER}\s+latency$", block, re.M | re.S)
            if part:
                found.setdefault(name, {})[edge] = (float(part[2]), float(part[3]))
    return found


def arrivals(text):
    """{clock: {edge: (early, late)}} from report_arrival at a port."""
    found = {}
    for clock, mark, rise, fall in re.findall(r"^\((\S+) ([v^])\) r (\S+) f (\S+)$", text, re.M):
        value = rise if mark == "^" else fall
        if ":" in value and "---" not in value:
            early, late = value.split(":")
            found.setdefault(clock, {})["rise" if mark == "^" else "fall"] = (float(early), float(late))
    return found


# Sample and comparison

def group_of(port):
    return next((name for name, pattern in GROUPS if re.fullmatch(pattern, re.sub(r"\[\d+\]$", "", port))), None)


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def sample(arcs, ports, count):
    """The chosen ports of each group and direction: all of the small groups, else spread over the names."""
    members = defaultdict(set)
    for port, *_ in arcs:
        group = group_of(port)
        if group is None:
            raise Failure(f"port {port} has arcs but belongs to no port group")
        members[(group, ports[port])].add(port)
    chosen = {}
    for (group, direction), names in members.items():
        names = sorted(names, key=natural)
        if group not in WHOLE_GROUPS and len(names) > count:
            names = [names[round(i * (len(names) - 1) / (count - 1))] for i in range(count)]
        for name in names:
            chosen[name] = group
    missing = [name for name, _ in GROUPS if name not in {group for group, _ in members}]
    return chosen, missing


def queries(chosen, arcs):
    """The timer's queries, in the order that it must run them: checks under the constraints as
    they stand, then the asynchronous pins without their bounds, then the delays without derates."""
    kinds = defaultdict(set)
    for port, _, kind, _, _ in arcs:
        if port in chosen:
            kinds[port].add(kind)
    checks, asynchronous, delays = ["pulse"], [], ["delays", "latency"]
    for port in sorted(chosen, key=natural):
        constrained = kinds[port] & CONSTRAINTS
        if chosen[port] == ASYNCHRONOUS_GROUP and constrained:
            asynchronous.append(f"asynchronous {port}")
            continue
        if constrained & {"setup_rising", "setup_falling", "recovery_rising", "recovery_falling"}:
            checks.append(f"setup {port}")
        if constrained & {"hold_rising", "hold_falling", "removal_rising", "removal_falling"}:
            checks.append(f"hold {port}")
        if kinds[port] & EDGE_ARCS:
            delays.append(f"output {port}")
        if kinds[port] & {"combinational", "min_clock_tree_path", "max_clock_tree_path"}:
            delays.append(f"arrival {port}")
    # The fall edge of each pin clock, for the falling arcs of the forwarded clocks
    for port in sorted({related for port, related, kind, _, _ in arcs if port in chosen and kind == "combinational"}):
        delays.append(f"arrival {port}")
    return list(dict.fromkeys(checks + asynchronous + delays))


def retime(arcs, chosen, answers, pins, pulse_text):
    """{figure key: timer value} for each sampled figure that the timer reaches, and the
    (port, pin clock) pairs that the timer gave a forwarded clock's arrival for."""
    timed, reached = {}, set()

    def keep(key, value, pick):
        if key[0] in chosen and key in arcs:
            timed[key] = pick(timed[key], value) if key in timed else value

    fall_edge = {}
    for query, report in answers.items():
        kind, _, port = query.partition(" ")
        if kind in ("setup", "hold", "asynchronous"):
            side = "hold" if kind == "hold" else "setup"
            check = "removal" if side == "hold" else "recovery"
            for path in paths(report):
                start = re.search(rf"^\s+{NUMBER}\s+{NUMBER}\s+([v^])\s+{re.escape(port)} \(in\)", path, re.M)
                edge = "rise" if start and start[3] == "^" else "fall"
                for clock, capture, figure in checked_paths(path, port, side, pins if kind == "asynchronous" else None):
                    active = "rising" if capture == "rise" else "falling"
                    for timing_type in (f"{side}_{active}", f"{check}_{active}"):
                        keep((port, pins[clock], timing_type, edge, False), figure, max)
        elif kind == "output":
            for path in paths(report):
                delay = re.search(r"^Path Type: (max|min)", path, re.M)
                end = re.search(rf"^\s+{NUMBER}\s+{NUMBER}\s+([v^])\s+{re.escape(port)} \(out\)", path, re.M)
                if not delay or not end:
                    raise Failure(f"unparsed path to {port}:\n{path[:400]}")
                early = delay[1] == "min"
                for clock, launch, figure in output_paths(path, port):
                    timing_type = "rising_edge" if launch == "rise" else "falling_edge"
                    key = (port, pins[clock], timing_type, "rise" if end[3] == "^" else "fall", early)
                    keep(key, figure, min if early else max)
        elif kind == "arrival" and port in pins.values():
            # A pin clock's own fall edge, from which its falling arcs count
            for clock, edges in arrivals(report).items():
                if pins.get(clock) == port and "fall" in edges:
                    fall_edge[port] = edges["fall"][0]

    for query, report in answers.items():
        kind, _, port = query.partition(" ")
        if kind != "arrival" or port in pins.values():
            continue
        for clock, edges in arrivals(report).items():
            related = pins[clock]
            reached.add((port, related))
            for edge, (early, late) in edges.items():
                if edge == "fall" and related not in fall_edge:
                    continue
                offset = fall_edge[related] if edge == "fall" else 0.0
                keep((port, related, "combinational", edge, True), early - offset, min)
                keep((port, related, "combinational", edge, False), late - offset, max)

    for clock, edges in latencies(answers.get("latency", "")).items():
        for edge, (low, high) in edges.items():
            keep((pins[clock], pins[clock], "min_clock_tree_path", edge, False), low, min)
            keep((pins[clock], pins[clock], "max_clock_tree_path", edge, False), high, max)

    for clock, kind, figure in pulse_checks(pulse_text):
        edge = "rise" if kind == "high" else "fall"
        keep((pins[clock], pins[clock], "min_pulse_width", edge, False), figure, max)
    return timed, reached


def timer_session(args, mode, corner, chosen_queries, work):
    files = {"odb": Path(args.odb), "spef": Path(args.spef.format(corner=corner)),
             "sdc": Path(args.sdc.format(mode=mode))}
    libs = [Path(lib.format(corner=corner)) for lib in args.libs]
    for path in list(files.values()) + libs:
        if not path.is_file():
            raise Failure(f"no file {path}")
    work.mkdir(parents=True, exist_ok=True)
    query_file = work / "queries.txt"
    query_file.write_text("\n".join(chosen_queries) + "\n")
    pulse_file = work / "pulse.txt"
    pulse_file.unlink(missing_ok=True)

    environment = dict(os.environ)
    environment.pop("FLOW_SCAN_FREE", None)
    environment.update({
        "CHECK_VIEWS_LIBS": " ".join(str(lib.resolve()) for lib in libs),
        "CHECK_VIEWS_ODB": str(files["odb"].resolve()),
        "CHECK_VIEWS_SPEF": str(files["spef"].resolve()),
        "CHECK_VIEWS_SDC": str(files["sdc"].resolve()),
        "CHECK_VIEWS_QUERIES": str(query_file.resolve()),
        "CHECK_VIEWS_PULSE": str(pulse_file.resolve()),
    })
    command = [part.format(script=SESSION_SCRIPT) for part in shlex.split(args.timer)]
    log_path = work / "timer.log"
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment,
                                    cwd=PROJECT_ROOT, timeout=args.timeout)
    except FileNotFoundError as error:
        raise Failure(f"the timer did not start: {error}")
    except subprocess.TimeoutExpired:
        raise Failure(f"the timer session ran past {args.timeout} s (log {log_path})")
    if result.returncode != 0:
        raise Failure(f"the timer session exited with {result.returncode} (log {log_path})")
    if not pulse_file.is_file():
        raise Failure(f"the timer session wrote no pulse width report (log {log_path})")
    return log_path.read_text(), pulse_file.read_text()


def check_model(args, path):
    """Lines of the model's result, and its failures."""
    name = re.fullmatch(rf"{re.escape(args.design)}_([a-z]+)_(\w+)\.lib", path.name)
    if not name:
        raise Failure(f"{path.name} is not named {args.design}_MODE_CORNER.lib")
    mode, corner = name.groups()
    if not path.is_file():
        raise Failure(f"no model {path}")
    arcs, ports = model_arcs(path)
    chosen, missing = sample(arcs, ports, args.sample)
    failures = [f"{mode} {corner}: no arc of the {group}" for group in missing]

    text, pulse_text = timer_session(args, mode, corner, queries(chosen, arcs), Path(args.work) / f"{mode}_{corner}")
    answers, clocks, masters = split_reports(text)
    if not clocks:
        raise Failure(f"{mode} {corner}: the timer session listed no clock")
    pins = clock_pins(clocks, masters)
    timed, reached = retime(arcs, chosen, answers, pins, pulse_text)

    lines, worst, retimed_groups, untimed = [], None, defaultdict(int), defaultdict(int)
    for key in sorted((key for key in arcs if key[0] in chosen), key=lambda key: (natural(key[0]), key[1:])):
        port, related, kind, edge, early = key
        label = f"{port} {kind}{' early' if early else ''} {edge} from {related}"
        if key not in timed:
            untimed[kind] += 1
            # A model may have arcs from a pin clock that the mode does not select, which the
            # timer does not carry to the forwarded clocks, and the timer has no figure for
            # the least period
            expected = kind == "minimum_period" or (kind == "combinational" and (port, related) not in reached)
            if not expected:
                failures.append(f"{mode} {corner}: {label} was not timed again")
            continue
        retimed_groups[chosen[port]] += 1
        deviation = arcs[key] - timed[key]
        allowed = max(args.tolerance_pct / 100 * abs(timed[key]), args.tolerance_ps / 1000)
        verdict = "ok" if abs(deviation) <= allowed else "FAIL"
        lines.append(f"  {label:<58} {arcs[key]:>10.5f} {timed[key]:>10.5f} {deviation * 1000:>9.2f}  {verdict}")
        if verdict == "FAIL":
            failures.append(f"{mode} {corner}: {label} is {arcs[key]:.5f} ns in the model and "
                            f"{timed[key]:.5f} ns in the timer")
        if worst is None or abs(deviation) > abs(worst[0]):
            worst = (deviation, label)
    for group, _ in GROUPS:
        if group not in missing and not retimed_groups[group]:
            failures.append(f"{mode} {corner}: no figure of the {group} was re-timed")
    summary = (f"{mode:<5} {corner:<13} {len(arcs):>5} figures, {sum(retimed_groups.values()):>4} re-timed"
               f" from {len(chosen)} ports")
    if worst:
        summary += f", worst {worst[0] * 1000:+.2f} ps ({worst[1]})"
    if untimed:
        summary += ", not re-timed: " + ", ".join(f"{count} {kind}" for kind, count in sorted(untimed.items()))
    return [summary] + (lines if args.verbose else []), failures


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--models", nargs="+", required=True, help="Liberty models named DESIGN_MODE_CORNER.lib")
    parser.add_argument("--design", default="crewel_dsr")
    parser.add_argument("--odb", required=True, help="the routed database")
    parser.add_argument("--libs", nargs="+", required=True, help="Liberty files of a corner, with {corner}")
    parser.add_argument("--spef", required=True, help="parasitics of a corner, with {corner}")
    parser.add_argument("--sdc", required=True, help="the constraints the models were written from, with {mode}")
    parser.add_argument("--timer", required=True, help="timer command with {script}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--sample", type=int, default=4, help="ports of each group and direction")
    parser.add_argument("--tolerance-pct", type=float, default=0.5)
    parser.add_argument("--tolerance-ps", type=float, default=5.0)
    parser.add_argument("--timeout", type=int, default=1800, help="time limit of one timer session in seconds")
    parser.add_argument("--verbose", action="store_true", help="print every re-timed figure")
    args = parser.parse_args()

    print(f"tolerance {args.tolerance_pct:g}% or {args.tolerance_ps:g} ps, whichever is larger")
    failures = []
    for model in args.models:
        try:
            lines, found = check_model(args, Path(model))
        except Failure as error:
            found, lines = [str(error)], []
        print("\n".join(lines), flush=True)
        failures.extend(found)
    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"check views: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
