#!/usr/bin/env python3
"""Insertion delay, skew, switch pulse widths, forwarded-clock skew and stage delays in the functional modes.

Each mode and corner is timed on the flow's extraction and, where given, on sign-off's (the SPEF
that the sign-off command writes for each corner). Limits are judged on both; the typical corner,
which only sign-off's extraction has, is shown."""

import argparse
import os
import re
import shlex
import statistics
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass
from pathlib import Path

PROJECT_ROOT = Path(__file__).resolve().parent.parent
SESSION_SCRIPT = PROJECT_ROOT / "scripts" / "clock_report.tcl"
MODES = ("hr", "lr")
CORNERS = {"slow": "ss_100C_1v60", "fast": "ff_n40C_1v95", "typical": "tt_025C_1v80"}
EXTRACTIONS = {"flow": "the flow's extraction", "signoff": "sign-off's extraction"}
FORWARDED = ("clk_smp_out", "clk_core_out", "clk_cfg_out")
# Stages of the trunk when a report does not give them (reports of runs up to 42)
DEFAULT_TRUNK_STAGES = 6
# Arrivals on a path line after its names besides the trunk stage outputs: switch output, first
# cell input and output, leaf output and sink
PATH_EXTRA_ARRIVALS = 5

# Stage budgets at the slow corner, with the late derate (ns)
STAGE_AIMS = {"pin and switch": 0.70, "trunk total": 2.42, "gate": 0.57, "leaf": 0.47, "total": 4.16}
# Rows that tell whether the tree has the expected structure, which fails at every step
STRUCTURE_ROWS = ("sinks on trunk, first cell and leaf", "SRAM clock pins on the tree")


class CheckError(Exception):
    pass


@dataclass
class SinkPath:
    sink: str
    clock: str
    kind: str
    tap: str
    first_cell: str
    leaf_cell: str
    arrivals: list

    @property
    def arrival(self):
        return self.arrivals[-1]

    def stages(self):
        """Delay of each stage, in the order of the stage table"""
        switch, *trunk, first_in, first_out, leaf_out, sink = self.arrivals
        outputs = [switch] + trunk
        delays = {"pin and switch": switch}
        for stage in range(1, len(trunk) + 1):
            delays[f"trunk stage {stage}"] = outputs[stage] - outputs[stage - 1]
        delays["trunk total"] = first_in - switch
        delays["gate"] = first_out - first_in
        delays["leaf"] = sink - first_out
        delays["total"] = sink
        return delays


def libs_of(args, role):
    return {"slow": args.slow_libs, "fast": args.fast_libs, "typical": args.typical_libs}[role]


def spef_of(args, role, extraction):
    if extraction == "signoff":
        return str(Path(args.signoff_parasitics) / f"{CORNERS[role]}.spef")
    return (args.slow_spef if role == "slow" else args.fast_spef) or ""


def run_session(args, mode, role, work, extraction="flow"):
    corner = CORNERS[role]
    environment = dict(os.environ)
    # The flow's own switch leaves scan_en and test_mode free; the functional modes hold them low.
    environment.pop("FLOW_SCAN_FREE", None)
    environment.update({
        "CLOCK_MODE": mode,
        "CLOCK_CORNER": corner,
        "CLOCK_DEF": str(Path(args.def_file).resolve()),
        "CLOCK_LEFS": " ".join(args.lefs),
        "CLOCK_LIBS": " ".join(libs_of(args, role)),
        "CLOCK_SPEF": spef_of(args, role, extraction),
        "CLOCK_EXTRACTION": extraction,
        "CLOCK_RC_SCRIPT": args.rc_script or "",
        "CLOCK_BEFORE_TREE": "1" if args.before_tree else "0",
        "CLOCK_CONSTRAINTS": args.constraints,
    })
    command = [part.format(script=SESSION_SCRIPT) for part in shlex.split(args.timer)]
    suffix = "_signoff" if extraction == "signoff" else ""
    log_path = work / f"clock_{mode}_{corner}{suffix}.log"
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment,
                                    cwd=PROJECT_ROOT, timeout=args.timeout)
    except FileNotFoundError as error:
        raise CheckError(f"the timer did not start: {error}")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{mode} {corner}{suffix}: the session ran past {args.timeout} s (log {log_path})")
    if result.returncode != 0:
        # A session that finds sinks off the expected path prints all its figures before it stops
        # with an error. Its path errors fail the check, and its tables are still shown.
        if re.search(r"^CLOCK paths \d+ [1-9]\d*$", log_path.read_text(errors="replace"), re.MULTILINE):
            return log_path
        raise CheckError(f"{mode} {corner}{suffix}: the session exited with {result.returncode} (log {log_path})")
    return log_path


def read_session(log_path):
    """Figures of one session from its CLOCK lines."""
    # Logs written before sessions named their extraction are the flow's
    figures = {"forwarded": {}, "port_pulses": {}, "paths": [], "taps": {}, "path_errors": [],
               "trunk_stages": DEFAULT_TRUNK_STAGES, "extraction": "flow"}
    patterns = {
        "session": r"(\w+) (\S+)",
        "parasitics": r"(extracted|placement)",
        "extraction": r"(flow|signoff)",
        "switch_arrival": r"(\S+)",
        "pulse": r"(high|low) (\S+)",
        "tree": r"(built|none)",
        "sinks": r"(\d+)",
        "latest": r"(\S+) (\S+)",
        "earliest": r"(\S+) (\S+)",
        "forwarded": r"(\w+) (\S+) (\S+) (\d+)",
        "trunk_stages": r"(\d+)",
        "path": r"(\S+) (clk_core|clk_cfg) (register|macro) (\S+) (\S+) (\S+)((?: \S+)+)",
        "tap": r"(\S+)((?: \S+)+)",
        "path_error": r"(\S+) (.+)",
        "paths": r"(\d+) (\d+)",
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
            elif key == "trunk_stages":
                figures["trunk_stages"] = int(values[0])
            elif key == "path":
                arrivals = [float(value) for value in values[6].split()]
                if len(arrivals) != figures["trunk_stages"] + PATH_EXTRA_ARRIVALS:
                    raise CheckError(f"path line with {len(arrivals)} arrivals for a trunk of "
                                     f"{figures['trunk_stages']} stages in {log_path}: {line}")
                figures["paths"].append(SinkPath(*values[:6], arrivals))
            elif key == "tap":
                cells = values[1].split()
                if len(cells) != figures["trunk_stages"]:
                    raise CheckError(f"tap line with {len(cells)} cells for a trunk of "
                                     f"{figures['trunk_stages']} stages in {log_path}: {line}")
                figures["taps"][values[0]] = cells
            elif key == "path_error":
                figures["path_errors"].append(values)
            elif key == "forwarded":
                figures["forwarded"][values[0]] = (float(values[1]), float(values[2]), int(values[3]))
            elif key in ("latest", "earliest"):
                figures[key] = (float(values[0]), values[1])
            elif key == "sinks":
                figures[key] = int(values[0])
            elif key == "paths":
                figures["path_counts"] = (int(values[0]), int(values[1]))
            elif key == "switch_arrival":
                figures[key] = float(values[0])
            else:
                figures[key] = values if len(values) > 1 else values[0]
        except ValueError:
            raise CheckError(f"unparsed figure in {log_path}: {line}")
    required = ["session", "parasitics", "pulse_high", "pulse_low", "tree"]
    if figures.get("tree") == "built":
        required += ["sinks", "latest", "earliest", "path_counts"]
    missing = [key.replace("path_counts", "paths") for key in required if key not in figures]
    if figures.get("tree") == "built":
        missing += [port for port in FORWARDED if port not in figures["forwarded"]]
        missing += [f"{port} pulses" for port in FORWARDED if port not in figures["port_pulses"]]
    if missing:
        raise CheckError(f"{log_path} lacks {', '.join(missing)}: the session did not finish")
    counted = (len(figures["paths"]), len(figures["path_errors"]))
    if figures["tree"] == "built" and figures["path_counts"] != counted:
        raise CheckError(f"{log_path}: {counted[0]} path and {counted[1]} path error lines, but the session "
                         f"counted {figures['path_counts'][0]} and {figures['path_counts'][1]}")
    return figures


def judge(figures, limits):
    """Rows of (item, value text, limit text, verdict).

    The verdict is True or False for a limit, None when not measured, "shown" for a figure without
    a limit, and ("aim", met) for an aim, which never fails the check.
    """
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

    slow = figures["session"][1] == CORNERS["slow"]
    typical = figures["session"][1] == CORNERS["typical"]
    signoff = figures["extraction"] == "signoff"
    latest, latest_pin = figures["latest"]
    earliest, earliest_pin = figures["earliest"]
    skew = latest - earliest
    rows.append((f"insertion delay ({figures['sinks']} pins)", f"{latest:.3f}",
                 f"<= {limits.max_insertion}", latest <= limits.max_insertion))
    rows.append(("insertion delay, project aim", f"{latest:.3f}", f"aim <= {limits.aim_insertion}",
                 ("aim", latest <= limits.aim_insertion)))
    rows.append(("skew", f"{skew:.3f}", f"<= {limits.max_skew}", skew <= limits.max_skew))
    if signoff:
        aim_skew = limits.aim_skew_signoff_slow if slow else limits.aim_skew_fast
    else:
        aim_skew = limits.aim_skew_slow if slow else limits.aim_skew_fast
    rows.append(("skew, project aim", f"{skew:.3f}", f"aim <= {aim_skew}", ("aim", skew <= aim_skew)))

    off_path = {sink for sink, _ in figures["path_errors"]}
    on_path = sum(1 for path in figures["paths"] if path.sink not in off_path)
    rows.append(("sinks on trunk, first cell and leaf", f"{on_path} of {figures['sinks']}", "all",
                 on_path == figures["sinks"]))
    macro_pins = sum(1 for path in figures["paths"] if path.kind == "macro")
    rows.append(("SRAM clock pins on the tree", f"{macro_pins}", f"= {limits.macro_pins}",
                 macro_pins == limits.macro_pins))

    for port in FORWARDED:
        at_port, mean, count = figures["forwarded"][port]
        offset = at_port - mean
        # A generated clock that the timer finds no way to from its master arrives at 0
        if at_port == 0.0:
            rows.append((f"{port} to its {count} registers", "no arrival", "no clock path", None))
            continue
        rows.append((f"{port} to its {count} registers", f"{offset:+.3f}",
                     f"within {limits.max_forwarded}", abs(offset) <= limits.max_forwarded))
    # Both pulses of every forwarded clock
    for port in FORWARDED:
        high, low = figures["port_pulses"][port]
        for phase, width in (("high", high), ("low", low)):
            rows.append((f"pulse {phase} at {port}", f"{width:.3f}", f">= {limits.min_pulse}",
                         width >= limits.min_pulse))
    figures["extremes"] = (latest_pin, earliest_pin)
    if typical:
        # The limits hold at ss and ff; the typical corner is shown. A tree of another structure
        # still fails there.
        rows = [(item, value, limit, "shown") if item not in STRUCTURE_ROWS else (item, value, limit, passed)
                for item, value, limit, passed in rows]
    return rows


def path_error_groups(figures, session, count=8):
    """Sinks off the expected path, the largest groups of the same finding first."""
    groups = {}
    for sink, found in figures["path_errors"]:
        groups.setdefault(found, []).append(sink)
    ordered = sorted(groups.items(), key=lambda item: -len(item[1]))
    lines = [f"{session}: sink {sinks[0]} off the expected path"
             + (f" (and {len(sinks) - 1} more)" if len(sinks) > 1 else "") + f", {found}"
             for found, sinks in ordered[:count]]
    rest = sum(len(sinks) for _, sinks in ordered[count:])
    if rest:
        lines.append(f"{session}: {rest} more sinks off the expected path, in {len(ordered) - count} other findings")
    return lines


def tap_number(name):
    match = re.search(r"(\d+)$", name)
    return (int(match.group(1)) if match else -1, name)


def print_stages(figures):
    """Worst delay of each stage over all sinks, against the stage budgets at the slow corner."""
    slow = figures["session"][1] == CORNERS["slow"]
    worst = {}
    for path in figures["paths"]:
        for stage, delay in path.stages().items():
            if stage not in worst or delay > worst[stage][0]:
                worst[stage] = (delay, path)
    print(f"{'':<28} {'stage':<18} {'worst ns':>8} {'aim ns':>7}  {'result':<6}  {'cell':<34} sink")
    for stage, (delay, path) in worst.items():
        if stage == "pin and switch":
            cell = "u_clocks.u_combine.u_cell"
        elif stage.startswith("trunk stage"):
            cell = figures["taps"].get(path.tap, ["?"] * figures["trunk_stages"])[int(stage.split()[-1]) - 1]
        elif stage == "trunk total":
            cell = path.tap
        elif stage == "gate":
            cell = path.first_cell
        elif stage == "leaf":
            cell = path.leaf_cell
        else:
            cell = "-"
        if stage in STAGE_AIMS and slow:
            aim = f"{STAGE_AIMS[stage]:.2f}"
            result = "PASS" if delay <= STAGE_AIMS[stage] else "over"
        else:
            aim, result = "-", "-"
        sink = "(every sink)" if stage == "pin and switch" else path.sink
        print(f"{'':<28} {stage:<18} {delay:8.3f} {aim:>7}  {result:<6}  {cell:<34} {sink}")
    if slow:
        print(f"{'':<28} the stage budgets are aims and do not fail the check")
    extra = sum(1 for _, found in figures["path_errors"] if found.startswith("extra cells in the trunk"))
    if extra:
        print(f"{'':<28} {extra} sinks have extra cells in the trunk, each counted in the stage that follows it")


def print_macro_pins(figures):
    """Each SRAM clock pin against the register clock pins of the same session."""
    registers = [path.arrival for path in figures["paths"] if path.kind == "register"]
    macros = sorted((path for path in figures["paths"] if path.kind == "macro"), key=lambda path: path.sink)
    if not registers or not macros:
        return
    mean = statistics.fmean(registers)
    print(f"{'':<28} registers ({len(registers)}): min {min(registers):.3f}, mean {mean:.3f}, "
          f"max {max(registers):.3f}")
    print(f"{'':<28} {'SRAM clock pin':<40} {'arrival':>7} {'offset':>7}  tap")
    for path in macros:
        print(f"{'':<28} {path.sink:<40} {path.arrival:7.3f} {path.arrival - mean:+7.3f}  {path.tap}")


def print_taps(figures):
    """Arrival at the sinks of each tap driver."""
    by_tap = {}
    for path in figures["paths"]:
        by_tap.setdefault(path.tap, []).append(path)
    print(f"{'':<28} {'tap':<12} {'sinks':>6} {'SRAM':>5} {'mean':>7} {'min':>7} {'max':>7} {'range':>6}")
    for tap in sorted(by_tap, key=tap_number):
        arrivals = [path.arrival for path in by_tap[tap]]
        macros = sum(1 for path in by_tap[tap] if path.kind == "macro")
        print(f"{'':<28} {tap:<12} {len(arrivals):6d} {macros:5d} {statistics.fmean(arrivals):7.3f}"
              f" {min(arrivals):7.3f} {max(arrivals):7.3f} {max(arrivals) - min(arrivals):6.3f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", help="placed or routed DEF, or a database")
    parser.add_argument("--lefs", nargs="+", default=[], help="technology LEF first, then cells and macros")
    parser.add_argument("--slow-libs", nargs="+", default=[], help="Liberty files of the slow corner")
    parser.add_argument("--fast-libs", nargs="+", default=[], help="Liberty files of the fast corner")
    parser.add_argument("--slow-spef", help="parasitics of the slow corner; else placement estimates")
    parser.add_argument("--fast-spef", help="parasitics of the fast corner; else placement estimates")
    parser.add_argument("--typical-libs", nargs="+", default=[], help="Liberty files of the typical corner")
    parser.add_argument("--signoff-parasitics",
                        help="folder of sign-off's SPEF files, one a corner named CORNER.spef: every mode "
                             "is timed on them too, the typical corner included")
    parser.add_argument("--rc-script", help="wire RC settings for placement estimates")
    parser.add_argument("--timer", default="openroad -exit -no_init {script}",
                        help="timing session command, with {script} for the session script")
    parser.add_argument("--before-tree", action="store_true",
                        help="the layout has no clock tree yet: report the switch only")
    parser.add_argument("--tree-step", action="store_true",
                        help="the layout is the clock tree step's: limits are shown, not judged as sign-off")
    parser.add_argument("--reports", nargs="+", help="judge saved session logs instead of running sessions")
    parser.add_argument("--work", default="build/checks/clock", help="folder for the session logs")
    parser.add_argument("--parallel", type=int, default=2, help="sessions at a time")
    parser.add_argument("--constraints", default="constraints", help="folder of the modes' SDC files")
    parser.add_argument("--timeout", type=int, default=1800, help="time limit of one session in seconds")
    parser.add_argument("--max-insertion", type=float, default=4.5, help="ns")
    parser.add_argument("--max-skew", type=float, default=0.6, help="ns")
    parser.add_argument("--aim-insertion", type=float, default=4.2, help="project aim, ns")
    parser.add_argument("--aim-skew-slow", type=float, default=0.45, help="project aim at the slow corner, ns")
    parser.add_argument("--aim-skew-fast", type=float, default=0.6, help="project aim at the fast corner, ns")
    parser.add_argument("--aim-skew-signoff-slow", type=float, default=0.55,
                        help="project aim at the slow corner on sign-off's extraction, ns")
    parser.add_argument("--macro-pins", type=int, default=24, help="SRAM clock pins on the tree")
    parser.add_argument("--min-pulse", type=float, default=4.4, help="ns")
    parser.add_argument("--max-forwarded", type=float, default=0.6,
                        help="largest offset of a forwarded clock from its registers' mean arrival, ns")
    args = parser.parse_args()

    failures = []
    limit_failures = []
    logs = []
    if args.tree_step:
        print("clock report at the clock tree step, with placement estimates: not a sign-off result")
    if args.reports:
        logs = args.reports
    else:
        if not args.def_file or not Path(args.def_file).is_file():
            print(f"FAIL  clock report: no layout {args.def_file}")
            return 1
        from_database = Path(args.def_file).suffix == ".odb"
        if (not args.lefs and not from_database) or not args.slow_libs or not args.fast_libs:
            print("FAIL  clock report: LEF (for a DEF) and Liberty files of both corners are needed")
            return 1
        if not args.rc_script and not (args.slow_spef and args.fast_spef):
            print("FAIL  clock report: neither parasitics nor wire RC settings were given")
            return 1
        sessions = [(mode, role, "flow") for mode in MODES for role in ("slow", "fast")]
        if args.signoff_parasitics:
            if not args.typical_libs:
                print("FAIL  clock report: sign-off's extraction has a typical corner, and no typical Liberty was given")
                return 1
            missing = [spef_of(args, role, "signoff") for role in CORNERS
                       if not Path(spef_of(args, role, "signoff")).is_file()]
            if missing:
                print(f"FAIL  clock report: no sign-off parasitics {', '.join(missing)}")
                return 1
            sessions += [(mode, role, "signoff") for mode in MODES for role in CORNERS]
        work = Path(args.work).resolve()
        work.mkdir(parents=True, exist_ok=True)
        with ThreadPoolExecutor(max_workers=args.parallel) as pool:
            futures = [pool.submit(run_session, args, mode, role, work, extraction)
                       for mode, role, extraction in sessions]
            for future in futures:
                try:
                    logs.append(future.result())
                except CheckError as error:
                    failures.append(str(error))

    incomplete = False
    summary = []
    print(f"{'mode':<5} {'corner':<13} {'parasitics':<8} {'item':<36} {'ns':>15} {'limit':>14}  result")
    for log_path in logs:
        try:
            figures = read_session(log_path)
        except CheckError as error:
            failures.append(str(error))
            continue
        mode, corner = figures["session"]
        extraction = figures["extraction"]
        # Findings on the flow's extraction keep the names that they had before sign-off's was read
        session = f"{mode} {corner}" + (" on sign-off's extraction" if extraction == "signoff" else "")
        for item, value, limit, passed in judge(figures, args):
            if isinstance(passed, tuple):
                verdict = "PASS" if passed[1] else "over"
            else:
                verdict = {True: "PASS", False: "FAIL", None: "NOT RUN", "shown": "-"}[passed]
            print(f"{mode:<5} {corner:<13} {extraction:<8} {item:<36} {value:>15} {limit:>14}  {verdict}")
            if passed is None and figures["tree"] == "built":
                failures.append(f"{session}: {item} not measured, {limit}")
            elif passed is None:
                incomplete = True
            elif passed is False:
                if item in STRUCTURE_ROWS:
                    failures.append(f"{session}: {item} is {value}, expected {limit}")
                else:
                    limit_failures.append(f"{session}: {item} is {value} ns, limit {limit}")
        failures += path_error_groups(figures, session)
        untapped = sorted({path.tap for path in figures["paths"]} - set(figures["taps"]))
        if untapped:
            failures.append(f"{session}: no trunk cells given for {', '.join(untapped)}")
        if "extremes" in figures:
            summary.append((extraction, mode, corner, figures["latest"][0],
                            figures["latest"][0] - figures["earliest"][0], *figures["extremes"]))
            print(f"{'':<28} latest pin {figures['extremes'][0]}, earliest {figures['extremes'][1]}")
        if figures["paths"]:
            print_stages(figures)
            print_macro_pins(figures)
            print_taps(figures)
        if figures["parasitics"] == "placement":
            print(f"{'':<28} parasitics are placement estimates, not extracted")

    if summary:
        print(f"\n{'parasitics':<10} {'mode':<5} {'corner':<13} {'insertion':>9} {'skew':>6}  latest pin / earliest pin")
        for extraction, mode, corner, latest, skew, latest_pin, earliest_pin in sorted(summary):
            print(f"{extraction:<10} {mode:<5} {corner:<13} {latest:9.3f} {skew:6.3f}  {latest_pin} / {earliest_pin}")
    for failure in failures + limit_failures:
        print(f"FAIL  {failure}")
    if args.tree_step:
        # Limits are shown at this step. A session that could not run or a tree of another
        # structure still fails.
        if failures:
            print("clock report at the clock tree step: FAIL")
            return 1
        if limit_failures:
            print(f"clock report at the clock tree step: {len(limit_failures)} limits over, not judged")
            return 0
        print("clock report at the clock tree step: limits met, not judged")
        return 0
    if failures or limit_failures:
        print("clock report: FAIL")
        return 1
    if incomplete:
        print("clock report: INCOMPLETE, the limits are judged only on a layout with its clock tree")
        return 1
    print("clock report: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
