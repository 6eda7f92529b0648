#!/usr/bin/env python3
"""Testbench runs on a netlist, with the kit's cell and SRAM models, in four states."""

import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

PROJECT_ROOT = Path(__file__).resolve().parent.parent
BENCH_ERROR = re.compile(r"^\[\d+(?:\.\d+)? ns\] ERROR: .*")
SIMULATOR_ERROR = re.compile(r"^(ERROR|Error|FATAL|Fatal)\b.*")


class CheckError(Exception):
    pass


def model_lines(cell_models, sram_models, work, timing=False):
    """Cell models, and copies of the SRAM models that print nothing on each access.

    The timing models, with their specify blocks, take the delays of an SDF file."""
    models = Path(cell_models)
    lines = [] if timing else [
        "+define+FUNCTIONAL",
        # Flops switch one unit after their clock, so the zero-delay clock tree of the
        # netlist cannot race the data of the next flop.
        "+define+UNIT_DELAY=#1"]
    lines += [str(models / "primitives.v"), str(models / "sky130_fd_sc_hd.v")]
    sources = sorted(Path(sram_models).glob("sky130_sram_*.v"))
    if not sources:
        raise CheckError(f"no SRAM models in {sram_models}")
    for source in sources:
        quiet, count = re.subn(r"parameter\s+VERBOSE\s*=\s*1", "parameter VERBOSE = 0", source.read_text())
        if count != 1:
            raise CheckError(f"{source}: no VERBOSE parameter to turn off")
        if timing:
            # The models give read data a fixed 3 ns after the falling edge. With an SDF file the
            # macro's delay from Liberty takes its place, or the read would be counted twice.
            quiet, count = re.subn(r"parameter\s+DELAY\s*=\s*3\s*;", "parameter DELAY = 0 ;", quiet)
            if count != 1:
                raise CheckError(f"{source}: no DELAY parameter to set to 0")
        copy = work / source.name
        copy.write_text(quiet)
        lines.append(str(copy))
    return lines


def write_file_list(path, lines):
    for line in lines:
        if not line.startswith("+") and not Path(line).is_file():
            raise CheckError(f"no such source {line}")
    path.write_text("\n".join(lines) + "\n")
    return path


def bench_lines(bench_files, bench_include):
    lines = [f"+incdir+{PROJECT_ROOT / folder}" for folder in bench_include]
    return lines + [str(PROJECT_ROOT / path) for path in bench_files]


def simulate(template, files, top, plusargs, log_path, timeout, finished="BENCH PASS", fields=None):
    """Run the simulator and return its log text; any sign of failure raises CheckError."""
    command = []
    for part in shlex.split(template):
        if part == "{plusargs}":
            command += plusargs
        else:
            command.append(part.format(files=files, top=top, **(fields or {})))
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=timeout, cwd=PROJECT_ROOT)
    except FileNotFoundError as error:
        raise CheckError(f"the simulator did not start: {error}")
    except subprocess.TimeoutExpired:
        raise CheckError(f"the simulation ran past {timeout} s (log {log_path})")
    text = Path(log_path).read_text(errors="replace")
    lines = [line.strip() for line in text.splitlines()]
    bench_errors = [line for line in lines if BENCH_ERROR.match(line)]
    other_errors = [line for line in lines if SIMULATOR_ERROR.match(line)]
    if bench_errors:
        raise CheckError(f"{len(bench_errors)} testbench errors, the first: {bench_errors[0]} (log {log_path})")
    if "BENCH FAIL" in lines:
        raise CheckError(f"the testbench failed (log {log_path})")
    if other_errors:
        raise CheckError(f"{len(other_errors)} simulator errors, the first: {other_errors[0]} (log {log_path})")
    if result.returncode != 0:
        raise CheckError(f"the simulation exited with {result.returncode} (log {log_path})")
    if not any(line.startswith(finished) for line in lines):
        raise CheckError(f"the run ended without '{finished}' (log {log_path})")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", nargs="+", required=True,
                        help="flat netlist, or the Verilog sources that stand for the design")
    parser.add_argument("--tests", nargs="+", default=["rate_switch"], help="testbench runs (+test=)")
    parser.add_argument("--plusargs", nargs="*", default=[], help="more plusargs for every run")
    parser.add_argument("--bench-files", nargs="+", default=["tb/crewel_dsr_tb.sv"])
    parser.add_argument("--bench-include", nargs="*", default=["tb"])
    parser.add_argument("--bench-top", default="crewel_dsr_tb")
    parser.add_argument("--cell-models", required=True, help="folder of the kit's cell Verilog models")
    parser.add_argument("--sram-models", required=True, help="folder of the kit's SRAM Verilog models")
    parser.add_argument("--simulator", required=True,
                        help="simulator command, with {files}, {top} and {plusargs} (a word of its own)")
    parser.add_argument("--work", default="build/checks/gatesim", help="folder for file lists and logs")
    parser.add_argument("--timeout", type=int, default=1800, help="time limit of one run in seconds")
    args = parser.parse_args()

    results = []
    try:
        work = Path(args.work).resolve()
        work.mkdir(parents=True, exist_ok=True)
        for source in args.netlist:
            if not Path(source).is_file():
                raise CheckError(f"no netlist {source}")
        lines = model_lines(args.cell_models, args.sram_models, work)
        lines += [str(Path(source).resolve()) for source in args.netlist]
        lines += bench_lines(args.bench_files, args.bench_include)
        files = write_file_list(work / "bench.f", lines)
    except CheckError as error:
        print(f"FAIL  gate-level runs: {error}")
        return 1

    for test in args.tests:
        log_path = work / f"{test}.log"
        began = time.monotonic()
        try:
            text = simulate(args.simulator, files, args.bench_top, [f"+test={test}"] + args.plusargs,
                            log_path, args.timeout)
            verdict, detail = "PASS", ""
        except CheckError as error:
            text = log_path.read_text(errors="replace") if log_path.is_file() else ""
            verdict, detail = "FAIL", str(error)
        seconds = time.monotonic() - began
        simulated = re.search(r"([\d.]+) us simulated", text)
        figures = re.findall(r"^FIGURE (\S+) (\S+)\s*$", text, re.M)
        results.append(verdict)
        span = f"{simulated.group(1)} us simulated" if simulated else "no end of run"
        print(f"{verdict}  {test}: {span} in {seconds:.1f} s")
        for name, value in figures:
            print(f"      {name} {value}")
        if detail:
            print(f"      {detail}")

    netlist = args.netlist[0] if len(args.netlist) == 1 else f"{len(args.netlist)} sources"
    failed = results.count("FAIL")
    print(f"gate-level runs on {netlist}: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
