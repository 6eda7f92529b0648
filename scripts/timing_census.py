#!/usr/bin/env python3
"""Setup endpoints with ideal clocks on the placed and clock tree databases, sorted into classes by name."""

import argparse
import os
import re
import shlex
import subprocess
import sys
from dataclasses import dataclass, field
from pathlib import Path

PROJECT_ROOT = Path(__file__).resolve().parent.parent
SESSION_SCRIPT = PROJECT_ROOT / "scripts" / "timing_census.tcl"
MODES = ("hr", "lr")
JUDGED_STAGE = "place"
SLOW_CELLS = "sky130_fd_sc_hd__ss_100C_1v60.lib"
CHECKS = ("setup", "recovery", "clock_gating_setup", "latch_setup", "output_setup", "data_check_setup")

# Units of the top level. A start or end point outside them and the ports cannot be classified.
UNITS = re.compile(r"^(u_clocks|u_cfg|u_run|u_rotator|u_interp|u_code|g_slice\[\d+\]|u_loop|u_reorder"
                   r"|u_gate_\w+|clk_gated_\w+)[./]")

SLICE = r"^g_slice\[(?P<slice>\d+)\]\.u_slice\."

# Classes in the order of the table. Each rule is (check, start pattern, end pattern), with None
# for any; an endpoint that matches no rule is "other", and one that matches two is an error.
CLASSES = [
    ("block counter", [("setup", None, r"^u_interp\.u_assembler\.(block_total|chip_total|remaining)\[")]),
    ("interpolator timing accumulator",
     [("setup", None, r"^u_interp\.(timing\[|point_odd\$|pending_count\[|pending_position\[)")]),
    ("slice arm sums", [("setup", None, SLICE + r"g_arm\[\d+\]\.u_arm\.acc_[iq]\[")]),
    ("slice dump chain", [("setup", None, SLICE + r"u_energy\.(head|middle|tail)_[iq]\[")]),
    ("slice energy products", [("setup", None, SLICE + r"u_energy\.(high_sum|cross_sum|low_sum|energy_[epl])\[")]),
    ("core reset recovery", [("recovery", r"^u_clocks\.u_sync_rst_core\.", None)]),
    ("clock-gate enables", [("setup", None, r"(^|\.)(u_gate\w*\.u_cell|clk_gated_\w+)/GATE$"),
                            ("clock_gating_setup", None, None)]),
    ("code window", [("setup", None, r"^u_code\.")]),
]
OTHER = "other"


class CensusError(Exception):
    pass


@dataclass
class Endpoint:
    slack: float
    check: str
    start: str
    start_clock: str
    end: str
    end_clock: str
    cells: int
    buffers: int
    point_count: int
    points: list = field(default_factory=list)
    kind: str = ""


@dataclass
class Session:
    mode: str
    stage: str
    database: str
    source: str
    bound: float = None
    worst: float = None
    libraries: list = field(default_factory=list)
    clocks: str = ""
    parasitics: str = ""
    endpoints: list = field(default_factory=list)


def classify(endpoint):
    """Class of an endpoint from its check and the names of its start and end points."""
    for name in (endpoint.start, endpoint.end):
        if "/" in name or "." in name:
            if not UNITS.match(name):
                raise CensusError(f"cannot classify {endpoint.start} -> {endpoint.end}: {name} is in no unit")
        elif not re.fullmatch(r"[a-z_]+\w*(\[\d+\])?", name):
            raise CensusError(f"cannot classify {endpoint.start} -> {endpoint.end}: {name} is no port name")
    found = []
    for kind, rules in CLASSES:
        for check, start, end in rules:
            if check != endpoint.check:
                continue
            if start and not re.search(start, endpoint.start):
                continue
            if end and not re.search(end, endpoint.end):
                continue
            found.append(kind)
            break
    if len(found) > 1:
        raise CensusError(f"{endpoint.start} -> {endpoint.end} fits {' and '.join(found)}")
    return found[0] if found else OTHER


def read_report(path):
    """Sessions of a census log, from its CENSUS lines; any line that does not parse is an error."""
    patterns = {
        "session": r"(hr|lr|shift) (place|cts) (\S+)",
        "liberty": r"(\S+)",
        "clocks": r"ideal( \S+)+",
        "parasitics": r"placement",
        "bound": r"(-?\d+\.\d+)",
        "endpoint": r"(-?\d+\.\d+) (\w+) (\S+) (\S+) (\S+) (\S+) (\d+) (\d+) (\d+)",
        "point": r"(\S+) (\S+) ([v^]) (-?\d+\.\d+)",
        "worst": r"(-?\d+\.\d+)",
        "endpoints": r"(\d+)",
        "end": r"",
    }
    try:
        lines = Path(path).read_text(errors="replace").splitlines()
    except OSError as error:
        raise CensusError(f"cannot read {path}: {error}")
    sessions = []
    session = None
    counted = None
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        if line.startswith(("[ERROR", "Error:", "Error ")):
            raise CensusError(f"the session failed at {where}: {line}")
        if not line.startswith("CENSUS"):
            continue
        key, _, rest = line[len("CENSUS "):].partition(" ")
        match = re.fullmatch(patterns.get(key, r"(?!)"), rest.rstrip())
        if not line.startswith("CENSUS ") or not match:
            raise CensusError(f"unparsed line at {where}: {line}")
        values = match.groups()
        if key == "session":
            if session is not None:
                raise CensusError(f"a second session starts at {where} before the first ended")
            session = Session(values[0], values[1], values[2], str(path))
            counted = None
            continue
        if session is None:
            raise CensusError(f"line outside a session at {where}: {line}")
        if key == "liberty":
            session.libraries.append(values[0])
        elif key == "clocks":
            session.clocks = rest.split()[0]
        elif key == "parasitics":
            session.parasitics = rest
        elif key == "bound":
            session.bound = float(values[0])
        elif key == "endpoint":
            if session.bound is None:
                raise CensusError(f"endpoint before the bound at {where}")
            endpoint = Endpoint(float(values[0]), values[1], values[2], values[3], values[4], values[5],
                                int(values[6]), int(values[7]), int(values[8]))
            if endpoint.check not in CHECKS:
                raise CensusError(f"unknown check {endpoint.check} at {where}")
            if endpoint.slack >= session.bound:
                raise CensusError(f"endpoint at {endpoint.slack:+.4f} ns is not under the bound at {where}")
            session.endpoints.append(endpoint)
        elif key == "point":
            if not session.endpoints or len(session.endpoints[-1].points) >= session.endpoints[-1].point_count:
                raise CensusError(f"path point without its endpoint at {where}")
            session.endpoints[-1].points.append((values[0], values[1], values[2], float(values[3])))
        elif key == "worst":
            session.worst = float(values[0])
        elif key == "endpoints":
            counted = int(values[0])
        elif key == "end":
            if session.bound is None or session.worst is None or counted is None:
                raise CensusError(f"{path}: the {session.mode} {session.stage} session ended without its bound, "
                                  "worst slack or endpoint count")
            if session.clocks != "ideal" or session.parasitics != "placement":
                raise CensusError(f"{path}: the {session.mode} {session.stage} session does not state ideal clocks "
                                  "and placement estimates")
            if not any(Path(library).name == SLOW_CELLS for library in session.libraries):
                raise CensusError(f"{path}: the {session.mode} {session.stage} session did not read {SLOW_CELLS}")
            check_session(session, counted)
            sessions.append(session)
            session = None
    if session is not None:
        raise CensusError(f"{path}: the {session.mode} {session.stage} session did not finish its report")
    if not sessions:
        raise CensusError(f"{path} holds no census session")
    return sessions


def check_session(session, counted):
    name = f"{session.source}: {session.mode} {session.stage}"
    if counted != len(session.endpoints):
        raise CensusError(f"{name}: {len(session.endpoints)} endpoint lines, but the session counted {counted}")
    for endpoint in session.endpoints:
        if len(endpoint.points) != endpoint.point_count:
            raise CensusError(f"{name}: {endpoint.end} has {len(endpoint.points)} of {endpoint.point_count} points")
        if endpoint.points[0][0] != endpoint.start or endpoint.points[-1][0] != endpoint.end:
            raise CensusError(f"{name}: the path of {endpoint.end} runs from {endpoint.points[0][0]} "
                              f"to {endpoint.points[-1][0]}")
        endpoint.kind = classify(endpoint)
    # The worst slack of the design must be the worst endpoint's, or lie above the bound
    if session.endpoints:
        worst = min(endpoint.slack for endpoint in session.endpoints)
        if abs(worst - session.worst) > 0.00015:
            raise CensusError(f"{name}: worst endpoint {worst:+.4f} ns, but the design's worst slack is "
                              f"{session.worst:+.4f} ns")
    elif session.worst < session.bound:
        raise CensusError(f"{name}: no endpoint listed, but the worst slack is {session.worst:+.4f} ns")


def run_session(args, mode, stage, database, work):
    environment = dict(os.environ)
    # The flow's own switch leaves scan_en and test_mode free; the functional modes hold them low.
    environment.pop("FLOW_SCAN_FREE", None)
    environment.update({
        "CENSUS_MODE": mode,
        "CENSUS_STAGE": stage,
        "CENSUS_ODB": str(Path(database).resolve()),
        "CENSUS_LIBS": " ".join(str(Path(lib).resolve()) for lib in args.libs),
        "CENSUS_BOUND": f"{args.bound}",
        "CENSUS_RC_SCRIPT": str(Path(args.rc_script).resolve()),
    })
    command = [part.format(script=SESSION_SCRIPT) for part in shlex.split(args.timer)]
    log_path = work / f"census_{mode}_{stage}.log"
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment,
                                    cwd=PROJECT_ROOT, timeout=args.timeout)
    except FileNotFoundError as error:
        raise CensusError(f"the timer did not start: {error}")
    except subprocess.TimeoutExpired:
        raise CensusError(f"{mode} {stage}: the session ran past {args.timeout} s (log {log_path})")
    if result.returncode != 0:
        raise CensusError(f"{mode} {stage}: the session exited with {result.returncode} (log {log_path})")
    return log_path


def name_pattern(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def hold_delay(endpoint):
    """Delay of the hold buffers on a path, which the repair names hold<N>"""
    total = 0.0
    for previous, point in zip(endpoint.points, endpoint.points[1:]):
        instance = point[0].rsplit("/", 1)[0]
        if re.fullmatch(r"hold\d+", instance) and previous[0].rsplit("/", 1)[0] == instance:
            total += point[3] - previous[3]
    return total


def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


def print_session(session, aim, show_paths):
    judged = "judged against the aim" if session.stage == JUDGED_STAGE else "shown, not judged"
    print(f"{session.mode} {session.stage} ({judged}): {session.database}")
    print(f"  {len(session.endpoints)} endpoints under {session.bound:+.3f} ns, worst slack {session.worst:+.4f} ns")
    header = f"  {'class':<32} {'<' + format(session.bound, '+.2f'):>6} {'<' + format(aim, '+.2f'):>6} {'<0':>4} " \
             f"{'worst':>8} {'cells':>5}  worst path"
    print(header)
    by_kind = {}
    for endpoint in session.endpoints:
        by_kind.setdefault(endpoint.kind, []).append(endpoint)
    for kind in [name for name, _ in CLASSES] + [OTHER]:
        members = sorted(by_kind.get(kind, []), key=lambda endpoint: endpoint.slack)
        under_aim = sum(1 for endpoint in members if endpoint.slack < aim)
        negative = sum(1 for endpoint in members if endpoint.slack < 0)
        if not members:
            print(f"  {kind:<32} {0:6d} {0:6d} {0:4d} {'-':>8} {'-':>5}")
            continue
        worst = members[0]
        print(f"  {kind:<32} {len(members):6d} {under_aim:6d} {negative:4d} {worst.slack:+8.4f} {worst.cells:5d}  "
              f"{worst.start} -> {worst.end}")
        padded = [hold_delay(endpoint) for endpoint in members if endpoint.slack < aim]
        padded = [delay for delay in padded if delay > 0]
        if padded:
            print(f"  {'':<32} {len(padded)} of those under {aim:+.2f} ns pass hold buffers "
                  f"({min(padded):.3f} to {max(padded):.3f} ns of delay)")
        slices = {}
        for endpoint in members:
            found = re.match(SLICE, endpoint.end)
            if found:
                slices.setdefault(int(found.group("slice")), []).append(endpoint.slack)
        if slices:
            listed = ", ".join(f"{index} {min(values):+.3f}" for index, values in sorted(slices.items()))
            print(f"  {'':<32} worst by slice: {listed}")
    others = {}
    for endpoint in by_kind.get(OTHER, []):
        key = (endpoint.check, name_pattern(endpoint.start), name_pattern(endpoint.end))
        others.setdefault(key, []).append(endpoint)
    if others:
        print(f"  other, by start and end name:")
        print(f"  {'count':>7} {'<' + format(aim, '+.2f'):>6} {'worst':>8}  check      start -> end")
        for (check, start, end), members in sorted(others.items(), key=lambda item: min(e.slack for e in item[1])):
            worst = min(endpoint.slack for endpoint in members)
            under_aim = sum(1 for endpoint in members if endpoint.slack < aim)
            print(f"  {len(members):7d} {under_aim:6d} {worst:+8.4f}  {check:<10} {start} -> {end}")
    if show_paths:
        for kind in [name for name, _ in CLASSES] + [OTHER]:
            members = sorted(by_kind.get(kind, []), key=lambda endpoint: endpoint.slack)
            if not members:
                continue
            worst = members[0]
            print(f"  worst path of {kind}: slack {worst.slack:+.4f} ns, {worst.check}, {plural(worst.cells, 'cell')} "
                  f"({plural(worst.buffers, 'buffer')}, {hold_delay(worst):.3f} ns in hold buffers), "
                  f"{worst.start_clock} -> {worst.end_clock}")
            for pin, cell, edge, arrival in worst.points:
                print(f"    {arrival:8.4f} {edge} {pin} ({cell})")
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--place", help="placed database (3_place.odb)")
    parser.add_argument("--cts", help="clock tree step's database (4_cts.odb), if there is one")
    parser.add_argument("--libs", nargs="+", default=[], help="slow-corner Liberty: the cells, then the SRAM views")
    parser.add_argument("--rc-script", help="wire RC settings for the placement estimates")
    parser.add_argument("--timer", default="openroad -exit -no_init {script}",
                        help="timing session command, with {script} for the session script")
    parser.add_argument("--reports", nargs="+", help="read saved session logs instead of running sessions")
    parser.add_argument("--work", default="build/checks/census", help="folder for the session logs")
    parser.add_argument("--bound", type=float, default=1.0, help="slack bound of the census, at least 1.0 ns")
    parser.add_argument("--aim", type=float, default=0.45,
                        help="slack that every endpoint in hr and lr must reach at placement, ns")
    parser.add_argument("--paths", action="store_true", help="print the worst path of each class")
    parser.add_argument("--timeout", type=int, default=1800, help="time limit of one session in seconds")
    args = parser.parse_args()

    try:
        if args.bound < 1.0:
            raise CensusError(f"the bound must be at least +1.0 ns, not {args.bound:+.3f}")
        if args.aim >= args.bound:
            raise CensusError(f"the aim {args.aim:+.3f} ns must lie under the bound {args.bound:+.3f} ns")
        if args.reports:
            logs = [Path(report) for report in args.reports]
        else:
            if not args.place or not Path(args.place).is_file():
                raise CensusError(f"no placed database {args.place}")
            if args.cts and not Path(args.cts).is_file():
                raise CensusError(f"no clock tree database {args.cts}")
            if not args.libs or not args.rc_script:
                raise CensusError("the slow corner's Liberty files and the wire RC settings are needed")
            missing = [lib for lib in args.libs if not Path(lib).is_file()]
            if missing:
                raise CensusError(f"no Liberty file {', '.join(missing)}")
            work = Path(args.work).resolve()
            work.mkdir(parents=True, exist_ok=True)
            databases = [("place", args.place)] + ([("cts", args.cts)] if args.cts else [])
            logs = [run_session(args, mode, stage, database, work) for stage, database in databases for mode in MODES]
        sessions = [session for log in logs for session in read_report(log)]
    except CensusError as error:
        print(f"FAIL  timing census: {error}")
        return 1

    print(f"timing census: setup and recovery endpoints under the bound, ideal clocks, placement estimates, "
          f"aim {args.aim:+.2f} ns at placement")
    print()
    seen = {}
    for session in sessions:
        key = (session.mode, session.stage)
        if key in seen:
            print(f"FAIL  timing census: {session.mode} {session.stage} is given twice "
                  f"({seen[key]} and {session.source})")
            return 1
        seen[key] = session.source
        if session.bound < args.bound:
            print(f"FAIL  timing census: {session.source} was made with the bound {session.bound:+.3f} ns, "
                  f"under {args.bound:+.3f} ns")
            return 1
        print_session(session, args.aim, args.paths)

    failures = []
    for mode in MODES:
        if (mode, JUDGED_STAGE) not in seen:
            failures.append(f"{mode} {JUDGED_STAGE}: no census")
    for session in sessions:
        if session.stage != JUDGED_STAGE or session.mode not in MODES:
            continue
        members = sorted(session.endpoints, key=lambda endpoint: endpoint.slack)
        negative = [endpoint for endpoint in members if endpoint.slack < 0]
        under_aim = [endpoint for endpoint in members if endpoint.slack < args.aim]
        if negative:
            failures.append(f"{session.mode} {session.stage}: {plural(len(negative), 'endpoint')} under 0 ns, worst "
                            f"{negative[0].slack:+.4f} ns at {negative[0].end} ({negative[0].kind})")
        if under_aim:
            kinds = [name for name, _ in CLASSES] + [OTHER]
            counts = {kind: sum(1 for endpoint in under_aim if endpoint.kind == kind) for kind in kinds}
            listed = ", ".join(f"{kind} {count}" for kind, count in counts.items() if count)
            failures.append(f"{session.mode} {session.stage}: {plural(len(under_aim), 'endpoint')} under the aim of "
                            f"{args.aim:+.2f} ns ({listed})")
    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        print("timing census: FAIL")
        return 1
    print(f"timing census: PASS, every endpoint in {' and '.join(MODES)} at placement at or above {args.aim:+.2f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
