#!/usr/bin/env python3
"""Insertion delay, skew, switch pulse widths and forwarded-clock skew in the functional modes."""

import argparse
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

PROJECT_ROOT = Path(__file__).resolve().parent.parent
SESSION_SCRIPT = PROJECT_ROOT / "scripts" / "clock_report.tcl"
MODES = ("hr", "lr")
CORNERS = {"slow": "ss_100C_1v60", "fast": "ff_n40C_1v95"}
FORWARDED = ("clk_smp_out", "clk_core_out", "clk_cfg_out")
JUDGED_PULSE_PORT = "clk_core_out"


class CheckError(Exception):
    pass


def run_session(args, mode, role, work):
    corner = CORNERS[role]
    environment = dict(os.environ)
    # The flow's own switch leaves scan_en and test_mode free; the functional modes hold them low.
    environment.pop("FLOW_SCAN_FREE", None)
    environment.update({
        "CLOCK_MODE": mode,
        "CLOCK_CORNER": corner,
        "CLOCK_DEF": str(Path(args.def_file).resolve()),
        "CLOCK_LEFS": " ".join(args.lefs),
        "CLOCK_LIBS": " ".join(args.slow_libs if role == "slow" else args.fast_libs),
        "CLOCK_SPEF": (args.slow_spef if role == "slow" else args.fast_spef) or "",
        "CLOCK_RC_SCRIPT": args.rc_script or "",
        "CLOCK_BEFORE_TREE": "1" if args.before_tree else "0",
    })
    command = [part.format(script=SESSION_SCRIPT) for part in shlex.split(args.timer)]
    log_path = work / f"clock_{mode}_{corner}.log"
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment,
                                    cwd=PROJECT_ROOT, timeout=args.timeout)
    except FileNotFoundError as error:
        raise CheckError(f"the timer did not start: {error}")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{mode} {corner}: the session ran past {args.timeout} s (log {log_path})")
    if result.returncode != 0:
        raise CheckError(f"{mode} {corner}: the session exited with {result.returncode} (log {log_path})")
    return log_path


def read_session(log_path):
    """Figures of one session from its CLOCK lines."""
    figures = {"forwarded": {}, "segments": [], "port_pulses": {}}
    patterns = {
        "session": r"(\w+) (\S+)",
        "parasitics": r"(extracted|placement)",
        "switch_arrival": r"(\S+)",
        "pulse": r"(high|low) (\S+)",
        "tree": r"(built|none)",
        "sinks": r"(\d+)",
        "latest": r"(\S+) (\S+)",
        "earliest": r"(\S+) (\S+)",
        "forwarded": r"(\w+) (\S+) (\S+) (\d+)",
        "segment": r"(\S+) (\S+) (\S+) (\S+) (\S+) (\d+)",
        "port_pulse": r"(\w+) (\S+) (\S+)",
    }
    try:
        lines = Path(log_path).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {log_path}: {error}")
    for line in lines:
        if not line.startswith("CLOCK "):
            continue
        key, _, rest = line[len("CLOCK "):].partition(" ")
        match = re.fullmatch(patterns.get(key, r"(?!)"), rest.strip())
        if not match:
            raise CheckError(f"unparsed line in {log_path}: {line}")
        values = match.groups()
        try:
            if key == "pulse":
                figures[f"pulse_{values[0]}"] = float(values[1])
            elif key == "port_pulse":
                figures["port_pulses"][values[0]] = (float(values[1]), float(values[2]))
            elif key == "segment":
                figures["segments"].append((values[0], *[float(value) for value in values[1:5]],
                                            int(values[5])))
            elif key == "forwarded":
                figures["forwarded"][values[0]] = (float(values[1]), float(values[2]), int(values[3]))
            elif key in ("latest", "earliest"):
                figures[key] = (float(values[0]), values[1])
            elif key == "sinks":
                figures[key] = int(values[0])
            elif key == "switch_arrival":
                figures[key] = float(values[0])
            else:
                figures[key] = values if len(values) > 1 else values[0]
        except ValueError:
            raise CheckError(f"unparsed figure in {log_path}: {line}")
    required = ["session", "parasitics", "pulse_high", "pulse_low", "tree"]
    if figures.get("tree") == "built":
        required += ["sinks", "latest", "earliest"]
    missing = [key for key in required if key not in figures]
    if figures.get("tree") == "built":
        missing += [port for port in FORWARDED if port not in figures["forwarded"]]
        missing += [f"{port} pulses" for port in FORWARDED if port not in figures["port_pulses"]]
    if figures.get("tree") == "built" and not figures["segments"]:
        missing.append("segment")
    if missing:
        raise CheckError(f"{log_path} lacks {', '.join(missing)}: the session did not finish")
    return figures


def judge(figures, limits):
    """Rows of (item, value text, limit text, verdict): True, False, None when not measured, or "shown"."""
    rows = [
        ("pulse high at the switch", f"{figures['pulse_high']:.3f}", f">= {limits.min_pulse}",
         figures["pulse_high"] >= limits.min_pulse),
        ("pulse low at the switch", f"{figures['pulse_low']:.3f}", f">= {limits.min_pulse}",
         figures["pulse_low"] >= limits.min_pulse),
    ]
    if figures["tree"] != "built":
        # Before the tree the switch drives every clock pin itself, so its edges are far slower
        # than they will be. The pulse widths are shown but not judged.
        rows = [(item, value, "after the tree", "shown") for item, value, _, _ in rows]
        rows.append(("arrival at the switch output", f"{figures['switch_arrival']:.3f}", "-", "shown"))
        for item in ["insertion delay", "skew"] + [f"{port} to its registers" for port in FORWARDED]:
            rows.append((item, "not measured", "no clock tree", None))
        return rows

    latest, latest_pin = figures["latest"]
    earliest, earliest_pin = figures["earliest"]
    skew = latest - earliest
    rows.append((f"insertion delay ({figures['sinks']} pins)", f"{latest:.3f}",
                 f"<= {limits.max_insertion}", latest <= limits.max_insertion))
    rows.append(("skew", f"{skew:.3f}", f"<= {limits.max_skew}", skew <= limits.max_skew))
    for port in FORWARDED:
        at_port, mean, count = figures["forwarded"][port]
        offset = at_port - mean
        rows.append((f"{port} to its {count} registers", f"{offset:+.3f}",
                     f"within {limits.max_forwarded}", abs(offset) <= limits.max_forwarded))
    # The decoder's clock must keep both pulses; the other two are shown
    for port in FORWARDED:
        high, low = figures["port_pulses"][port]
        for phase, width in (("high", high), ("low", low)):
            if port == JUDGED_PULSE_PORT:
                rows.append((f"pulse {phase} at {port}", f"{width:.3f}", f">= {limits.min_pulse}",
                             width >= limits.min_pulse))
            else:
                rows.append((f"pulse {phase} at {port}", f"{width:.3f}", "-", "shown"))
    figures["extremes"] = (latest_pin, earliest_pin)
    return rows


def print_segments(figures, count=6):
    """Switch, trunk, gate and local tree of the latest unit gates, and the ungated sinks."""
    switch = figures["switch_arrival"]
    print(f"{'':<19} {'segment':<28} {'switch':>7} {'trunk':>7} {'gate':>7} {'local':>7} {'latest':>7}"
          f" {'earliest':>8} {'sinks':>6}")
    segments = sorted(figures["segments"], key=lambda segment: -segment[3])
    shown = segments[:count] + [segment for segment in segments[count:] if segment[0] == "ungated"]
    for name, gate_in, gate_out, latest, earliest, sinks in shown:
        if name == "ungated":
            trunk, gate, local = latest - switch, 0.0, 0.0
        else:
            trunk, gate, local = gate_in - switch, gate_out - gate_in, latest - gate_out
        print(f"{'':<19} {name[:28]:<28} {switch:7.3f} {trunk:7.3f} {gate:7.3f} {local:7.3f} {latest:7.3f}"
              f" {earliest:8.3f} {sinks:6d}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", help="placed or routed DEF, or a database")
    parser.add_argument("--lefs", nargs="+", default=[], help="technology LEF first, then cells and macros")
    parser.add_argument("--slow-libs", nargs="+", default=[], help="Liberty files of the slow corner")
    parser.add_argument("--fast-libs", nargs="+", default=[], help="Liberty files of the fast corner")
    parser.add_argument("--slow-spef", help="parasitics of the slow corner; else placement estimates")
    parser.add_argument("--fast-spef", help="parasitics of the fast corner; else placement estimates")
    parser.add_argument("--rc-script", help="wire RC settings for placement estimates")
    parser.add_argument("--timer", default="openroad -exit -no_init {script}",
                        help="timing session command, with {script} for the session script")
    parser.add_argument("--before-tree", action="store_true",
                        help="the layout has no clock tree yet: report the switch only")
    parser.add_argument("--reports", nargs="+", help="judge saved session logs instead of running sessions")
    parser.add_argument("--work", default="build/checks/clock", help="folder for the session logs")
    parser.add_argument("--parallel", type=int, default=2, help="sessions at a time")
    parser.add_argument("--timeout", type=int, default=1800, help="time limit of one session in seconds")
    parser.add_argument("--max-insertion", type=float, default=4.5, help="ns")
    parser.add_argument("--max-skew", type=float, default=0.6, help="ns")
    parser.add_argument("--min-pulse", type=float, default=4.4, help="ns")
    parser.add_argument("--max-forwarded", type=float, default=0.6,
                        help="largest offset of a forwarded clock from its registers' mean arrival, ns")
    args = parser.parse_args()

    failures = []
    logs = []
    if args.reports:
        logs = args.reports
    else:
        if not args.def_file or not Path(args.def_file).is_file():
            print(f"FAIL  clock report: no layout {args.def_file}")
            return 1
        if not args.lefs or not args.slow_libs or not args.fast_libs:
            print("FAIL  clock report: LEF and Liberty files of both corners are needed")
            return 1
        if not args.rc_script and not (args.slow_spef and args.fast_spef):
            print("FAIL  clock report: neither parasitics nor wire RC settings were given")
            return 1
        work = Path(args.work).resolve()
        work.mkdir(parents=True, exist_ok=True)
        sessions = [(mode, role) for mode in MODES for role in CORNERS]
        with ThreadPoolExecutor(max_workers=args.parallel) as pool:
            futures = [pool.submit(run_session, args, mode, role, work) for mode, role in sessions]
            for future in futures:
                try:
                    logs.append(future.result())
                except CheckError as error:
                    failures.append(str(error))

    incomplete = False
    print(f"{'mode':<5} {'corner':<13} {'item':<34} {'ns':>15} {'limit':>14}  result")
    for log_path in logs:
        try:
            figures = read_session(log_path)
        except CheckError as error:
            failures.append(str(error))
            continue
        mode, corner = figures["session"]
        for item, value, limit, passed in judge(figures, args):
            verdict = {True: "PASS", False: "FAIL", None: "NOT RUN", "shown": "-"}[passed]
            print(f"{mode:<5} {corner:<13} {item:<34} {value:>15} {limit:>14}  {verdict}")
            if passed is None:
                incomplete = True
            elif passed is False:
                failures.append(f"{mode} {corner}: {item} is {value} ns, limit {limit}")
        if "extremes" in figures:
            print(f"{'':<19} latest pin {figures['extremes'][0]}, earliest {figures['extremes'][1]}")
        if figures["segments"]:
            print_segments(figures)
        if figures["parasitics"] == "placement":
            print(f"{'':<19} parasitics are placement estimates, not extracted")

    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        print("clock report: FAIL")
        return 1
    if incomplete:
        print("clock report: INCOMPLETE, the limits are judged only on a layout with its clock tree")
        return 1
    print("clock report: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
