#!/usr/bin/env python3
"""Idle standard-cell power against that of the sustained workload, from the testbench's activity."""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

from gatesim import CheckError, bench_lines, model_lines, simulate, write_file_list

PROJECT_ROOT = Path(__file__).resolve().parent.parent
SESSION_SCRIPT = PROJECT_ROOT / "scripts" / "idle_power.tcl"
RUNS = ("workload", "idle")
DUMP_TOP = "activity_dump"
GROUPS = ("total", "sequential", "combinational", "clock", "macro", "pad")
STANDARD_CELL_GROUPS = ("sequential", "combinational", "clock")

# The wrapper dumps the dut's nets and cell pins over one window of the run and ends the run
# there, so the dump stays small, its last time step closes the window, and the bench itself
# writes no file.
DUMP_WRAPPER = """\
`timescale 1ns / 1ps

module activity_dump;

  {bench_top} bench ();

  real from_ns;
  real to_ns;
  string file;

  initial begin
    if (!$value$plusargs("dump_from_ns=%f", from_ns) || !$value$plusargs("dump_to_ns=%f", to_ns)
        || !$value$plusargs("dump_file=%s", file)) begin
      $fatal(1, "activity_dump needs +dump_from_ns, +dump_to_ns and +dump_file");
    end
    #(from_ns);
    $dumpfile(file);
    $dumpvars(0, bench.dut);
    #(to_ns - from_ns);
    $dumpflush;
    $display("DUMP DONE %0.1f", $realtime);
    $finish;
  end

endmodule
"""


def run_window(text, run, log_path):
    window = {}
    for edge in ("start", "end"):
        match = re.search(rf"^FIGURE {run}_{edge}_ns (\d+(?:\.\d+)?)\s*$", text, re.M)
        if not match:
            raise CheckError(f"{log_path} has no FIGURE {run}_{edge}_ns line")
        window[edge] = float(match.group(1))
    if window["end"] <= window["start"]:
        raise CheckError(f"{log_path}: the {run} window ends before it starts")
    return window["start"], window["end"]


def rebase_dump(raw, rebased):
    """Copy a dump with its times counted from its first time step, so rates span the window alone."""
    offset = None
    with open(raw) as source, open(rebased, "w") as target:
        for line in source:
            if line.startswith("#") and line[1:].strip().isdigit():
                time = int(line[1:])
                if offset is None:
                    offset = time
                line = f"#{time - offset}\n"
            target.write(line)
    if offset is None:
        raise CheckError(f"{raw} holds no time step")
    raw.unlink()


def file_list(args, work):
    lines = model_lines(args.cell_models, args.sram_models, work)
    lines.append(str(Path(args.netlist).resolve()))
    lines += bench_lines(args.bench_files, args.bench_include)
    bench = write_file_list(work / "bench.f", lines)
    wrapper = work / "activity_dump.sv"
    wrapper.write_text(DUMP_WRAPPER.format(bench_top=args.bench_top))
    dump = write_file_list(work / "dump.f", lines + [str(wrapper)])
    return bench, dump


def power_session(args, run, dump, work):
    environment = dict(os.environ)
    environment.pop("FLOW_SCAN_FREE", None)
    environment.update({
        "POWER_RUN": run,
        "POWER_LEFS": " ".join(args.lefs),
        "POWER_LIBS": " ".join(args.libs),
        "POWER_NETLIST": str(Path(args.netlist).resolve()),
        "POWER_DEF": str(Path(args.def_file).resolve()) if args.def_file else "",
        "POWER_SPEF": str(Path(args.spef).resolve()) if args.spef else "",
        "POWER_RC_SCRIPT": args.rc_script or "",
        "POWER_TREE": "1" if args.clock_tree else "0",
        "POWER_SCOPE": f"{DUMP_TOP}/bench/dut",
        "POWER_VCD": str(dump),
    })
    command = [part.format(script=SESSION_SCRIPT) for part in shlex.split(args.timer)]
    log_path = work / f"power_{run}.log"
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment,
                                    cwd=PROJECT_ROOT, timeout=args.timeout)
    except FileNotFoundError as error:
        raise CheckError(f"the power session did not start: {error}")
    except subprocess.TimeoutExpired:
        raise CheckError(f"the {run} power session ran past {args.timeout} s (log {log_path})")
    if result.returncode != 0:
        raise CheckError(f"the {run} power session exited with {result.returncode} (log {log_path})")
    return log_path


def read_power(log_paths):
    """Figures of each run from the POWER lines of its session logs."""
    runs = {}
    current = None
    patterns = {
        "run": r"(\w+)",
        "parasitics": r"(extracted|placement|none)",
        "annotated": r"(\d+) (\d+)",
        "group": r"(\w+) (\S+) (\S+) (\S+) (\S+)",
        "window": r"(\S+) (\S+)",
    }
    for log_path in log_paths:
        try:
            lines = Path(log_path).read_text().splitlines()
        except OSError as error:
            raise CheckError(f"cannot read {log_path}: {error}")
        for line in lines:
            if not line.startswith("POWER "):
                continue
            key, _, rest = line[len("POWER "):].partition(" ")
            match = re.fullmatch(patterns.get(key, r"(?!)"), rest.strip())
            if not match or (key != "run" and current is None):
                raise CheckError(f"unparsed line in {log_path}: {line}")
            values = match.groups()
            try:
                if key == "run":
                    current = runs.setdefault(values[0], {"groups": {}})
                elif key == "group":
                    current["groups"][values[0]] = float(values[4])
                elif key == "annotated":
                    current["annotated"] = (int(values[0]), int(values[1]))
                elif key == "window":
                    current["window"] = (float(values[0]), float(values[1]))
                else:
                    current[key] = values[0]
            except ValueError:
                raise CheckError(f"unparsed figure in {log_path}: {line}")
    for run in RUNS:
        if run not in runs:
            raise CheckError(f"no power figures of the {run} run")
        missing = [group for group in GROUPS if group not in runs[run]["groups"]]
        missing += [key for key in ("parasitics", "annotated") if key not in runs[run]]
        if missing:
            raise CheckError(f"the {run} run lacks {', '.join(missing)}: its session did not finish")
    return runs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", help="flat netlist that the testbench runs on")
    parser.add_argument("--def", dest="def_file", help="placed or routed DEF of that netlist")
    parser.add_argument("--spef", help="extracted parasitics; else placement estimates from the DEF")
    parser.add_argument("--rc-script", help="wire RC settings for placement estimates")
    parser.add_argument("--clock-tree", action="store_true", help="the layout has its clock tree")
    parser.add_argument("--lefs", nargs="+", default=[], help="technology LEF first, then cells and macros")
    parser.add_argument("--libs", nargs="+", default=[], help="Liberty files of the power corner")
    parser.add_argument("--bench-files", nargs="+", default=["tb/crewel_dsr_tb.sv"])
    parser.add_argument("--bench-include", nargs="*", default=["tb"])
    parser.add_argument("--bench-top", default="crewel_dsr_tb")
    parser.add_argument("--cell-models", help="folder of the kit's cell Verilog models")
    parser.add_argument("--sram-models", help="folder of the kit's SRAM Verilog models")
    parser.add_argument("--simulator",
                        help="simulator command, with {files}, {top} and {plusargs} (a word of its own)")
    parser.add_argument("--timer", default="openroad -exit -no_init {script}",
                        help="power session command, with {script} for the session script")
    # Two blocks of the workload case (256 chips at 4/3 chip a cycle, 384 cycles of 8.889 ns), so
    # that every window holds the same number of dumps and loop updates.
    parser.add_argument("--slice-ns", type=float, default=3413.376,
                        help="longest stretch of a run's window that is dumped, taken from its middle")
    parser.add_argument("--limit", type=float, default=0.15, help="largest idle to workload ratio")
    parser.add_argument("--min-annotated", type=float, default=0.95,
                        help="least share of pins that must take their activity from the dump")
    parser.add_argument("--reports", nargs="+", help="judge saved session logs instead of running")
    parser.add_argument("--work", default="build/checks/power", help="folder for dumps and logs")
    parser.add_argument("--timeout", type=int, default=3600, help="time limit of one step in seconds")
    args = parser.parse_args()

    try:
        if args.reports:
            logs = args.reports
        else:
            for name in ("netlist", "cell_models", "sram_models", "simulator"):
                if not getattr(args, name):
                    raise CheckError(f"--{name.replace('_', '-')} is needed")
            if not Path(args.netlist).is_file():
                raise CheckError(f"no netlist {args.netlist}")
            if not args.lefs or not args.libs:
                raise CheckError("LEF and Liberty files are needed")
            if args.def_file and not args.spef and not args.rc_script:
                raise CheckError("placement estimates need --rc-script")
            if args.clock_tree and not args.spef:
                raise CheckError("a layout with its clock tree is measured with extracted parasitics (--spef)")
            if args.spef and not Path(args.spef).is_file():
                raise CheckError(f"no parasitics {args.spef}")
            work = Path(args.work).resolve()
            work.mkdir(parents=True, exist_ok=True)
            bench, dump_list = file_list(args, work)
            logs = []
            for run in RUNS:
                began = time.monotonic()
                plain_log = work / f"bench_{run}.log"
                text = simulate(args.simulator, bench, args.bench_top, [f"+test={run}"], plain_log,
                                args.timeout)
                start, end = run_window(text, run, plain_log)
                if end - start > args.slice_ns:
                    middle = (start + end) / 2.0
                    start, end = middle - args.slice_ns / 2.0, middle + args.slice_ns / 2.0
                print(f"{run}: testbench on {args.netlist} passed in {time.monotonic() - began:.0f} s")

                began = time.monotonic()
                raw = work / f"{run}.raw.vcd"
                dump = work / f"{run}.vcd"
                simulate(args.simulator, dump_list, DUMP_TOP,
                         [f"+test={run}", f"+dump_from_ns={start:.3f}", f"+dump_to_ns={end:.3f}",
                          f"+dump_file={raw}"], work / f"dump_{run}.log", args.timeout, finished="DUMP DONE")
                if not raw.is_file():
                    raise CheckError(f"the {run} run wrote no dump {raw}")
                rebase_dump(raw, dump)
                print(f"{run}: dumped {start:.0f} to {end:.0f} ns in {time.monotonic() - began:.0f} s "
                      f"({dump.stat().st_size / 1e6:.0f} MB)")

                began = time.monotonic()
                logs.append(power_session(args, run, dump, work))
                print(f"{run}: power session in {time.monotonic() - began:.0f} s")
                with open(logs[-1], "a") as log:
                    log.write(f"POWER window {start:.0f} {end:.0f}\n")
        runs = read_power(logs)
    except CheckError as error:
        print(f"FAIL  idle power: {error}")
        return 1

    failures = []
    print(f"{'run':<9} {'window (ns)':>17} {'pins from dump':>15} {'sequential':>11} {'combin.':>9} "
          f"{'clock':>8} {'cells (mW)':>11} {'macros':>8}")
    cells = {}
    for run in RUNS:
        figures = runs[run]
        groups = figures["groups"]
        cells[run] = sum(groups[group] for group in STANDARD_CELL_GROUPS)
        annotated, unannotated = figures["annotated"]
        share = annotated / max(annotated + unannotated, 1)
        window = "-" if "window" not in figures else f"{figures['window'][0]:.0f}-{figures['window'][1]:.0f}"
        print(f"{run:<9} {window:>17} {share:>14.1%} {groups['sequential'] * 1e3:>11.3f} "
              f"{groups['combinational'] * 1e3:>9.3f} {groups['clock'] * 1e3:>8.3f} "
              f"{cells[run] * 1e3:>11.3f} {groups['macro'] * 1e3:>8.3f}")
        if share < args.min_annotated:
            failures.append(f"{run}: only {share:.1%} of the pins take their activity from the dump")
        if figures["parasitics"] != "extracted":
            print(f"{'':<9} parasitics: {'placement estimates' if figures['parasitics'] == 'placement' else 'none, netlist only'}")
    if cells["workload"] <= 0.0:
        failures.append("the workload shows no standard-cell power")
        ratio = float("inf")
    else:
        ratio = cells["idle"] / cells["workload"]
    verdict = "PASS" if ratio <= args.limit and not failures else "FAIL"
    print(f"idle / workload standard-cell power: {ratio:.1%} (limit {args.limit:.0%})  {verdict}")
    if ratio > args.limit:
        failures.append(f"idle power is {ratio:.1%} of the workload's, limit {args.limit:.0%}")
    for failure in failures:
        print(f"FAIL  {failure}")
    print("idle power:", "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
