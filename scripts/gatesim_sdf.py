#!/usr/bin/env python3
"""Testbench runs on the routed netlist with the delays that the timer writes as SDF at one corner."""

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
SESSION_SCRIPT = PROJECT_ROOT / "scripts" / "gatesim_sdf.tcl"
ARRIVAL = re.compile(r"^SDF arrival (\S+) (rise|fall) (-?[\d.]+)\s*$", re.M)
PERIOD = re.compile(r"^SDF period ([\d.]+)\s*$", re.M)
IOPATH = re.compile(r"(\(IOPATH \S+ \S+ \()([\d.]+)(::)([\d.]+)(\))")
PULSE_LIMIT_NS = 4.4
SHORT_PULSE = re.compile(r"^\[[\d.]+ ns\] ERROR: (\S+) (high|low) pulse of ([\d.]+) ns", re.M)


def write_sdf(args, sdf_path):
    """Run the timer session that writes the SDF, and return the clock period and its arrivals."""
    for label, path in (("netlist", args.netlist), ("layout", args.def_file), ("parasitics", args.spef)):
        if not Path(path).is_file():
            raise CheckError(f"no {label} {path}")
    environment = dict(os.environ,
                       SDF_LEFS=" ".join(args.lefs), SDF_LIBS=" ".join(args.libs), SDF_DEF=str(args.def_file),
                       SDF_SPEF=str(args.spef), SDF_MODE=args.mode, SDF_FILE=str(sdf_path),
                       SDF_OPTIONS=args.sdf_options)
    command = [part.format(script=SESSION_SCRIPT) for part in shlex.split(args.timer)]
    log_path = sdf_path.with_suffix(".log")
    if sdf_path.exists():
        sdf_path.unlink()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment,
                                    timeout=args.timeout, cwd=PROJECT_ROOT)
    except FileNotFoundError as error:
        raise CheckError(f"the timer did not start: {error}")
    except subprocess.TimeoutExpired:
        raise CheckError(f"the timer ran past {args.timeout} s (log {log_path})")
    text = log_path.read_text(errors="replace")
    errors = [line for line in text.splitlines() if re.match(r"^\[?ERROR", line)]
    if result.returncode != 0 or errors:
        first = errors[0] if errors else f"exit {result.returncode}"
        raise CheckError(f"the timer session failed: {first} (log {log_path})")
    if not sdf_path.is_file() or f"SDF written {sdf_path}" not in text:
        raise CheckError(f"the timer wrote no SDF (log {log_path})")

    arrivals = {}
    for pin, edge, value in ARRIVAL.findall(text):
        arrivals[(pin, edge)] = float(value)
    period = PERIOD.search(text)
    if len(arrivals) != 4 or not period:
        raise CheckError(f"the timer gave {len(arrivals)} of 4 clock arrivals, or no period (log {log_path})")
    return float(period.group(1)), arrivals


def slow_rise(sdf_path, instance, extra_ns):
    """Add extra_ns to the rise delays of one instance's paths, for the check's bad input."""
    escaped = instance.replace(".", "\\.")
    text = sdf_path.read_text()
    head = f"(INSTANCE {escaped})"
    start = text.find(head)
    if start < 0:
        raise CheckError(f"no instance {instance} in {sdf_path}")
    end = text.find("(CELL", start)
    block = text[start:end if end > 0 else len(text)]
    changed, count = IOPATH.subn(lambda match: "".join([
        match.group(1), f"{float(match.group(2)) + extra_ns:.4f}", match.group(3),
        f"{float(match.group(4)) + extra_ns:.4f}", match.group(5)]), block)
    if count == 0:
        raise CheckError(f"instance {instance} has no IOPATH in {sdf_path}")
    sdf_path.write_text(text[:start] + changed + text[start + len(block):])
    print(f"      {count} paths of {instance} rise {extra_ns:.3f} ns later")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="routed netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout")
    parser.add_argument("--spef", required=True, help="parasitics of the routed layout")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--libs", nargs="+", required=True, help="Liberty of the corner, cells and macros")
    parser.add_argument("--corner", required=True, help="name of the corner, for the report")
    parser.add_argument("--mode", default="hr", help="constraints whose drivers and loads the timer takes")
    parser.add_argument("--timer", required=True, help="timer command, with {script}")
    parser.add_argument("--sdf-options", default="", help="more options of the SDF writer")
    parser.add_argument("--simulator", required=True,
                        help="simulator command, with {files}, {top}, {sdf}, {scope}, {work} and {plusargs}")
    parser.add_argument("--annotated", required=True,
                        help="pattern of the simulator's line that shows every cell annotated")
    parser.add_argument("--scope", default="crewel_dsr_tb.dut", help="instance that the SDF describes")
    parser.add_argument("--tests", nargs="+", default=["rate_switch"], help="testbench runs (+test=)")
    parser.add_argument("--bench-files", nargs="+", default=["tb/crewel_dsr_tb.sv"])
    parser.add_argument("--cell-models", required=True)
    parser.add_argument("--sram-models", required=True)
    parser.add_argument("--slow-rise", metavar="INSTANCE=NS",
                        help="delay the rises of one instance, to see the check fail")
    parser.add_argument("--work", required=True, help="folder for the SDF, file lists and logs")
    parser.add_argument("--timeout", type=int, default=3600, help="time limit of each step in seconds")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    sdf_path = work / f"crewel_dsr_{args.corner}.sdf"
    try:
        annotated = re.compile(args.annotated)
        if "unresolved" not in annotated.groupindex:
            raise CheckError("the annotation pattern has no group 'unresolved'")
        began = time.monotonic()
        period, arrivals = write_sdf(args, sdf_path)
        print(f"SDF at {args.corner} written in {time.monotonic() - began:.1f} s: {sdf_path}")
        # A fall arrival counts from the clock's rising edge, so the high phase is fall less rise
        for pin in sorted({pin for pin, _ in arrivals}):
            high = arrivals[(pin, "fall")] - arrivals[(pin, "rise")]
            print(f"      timer at {pin}: high {high:.3f} ns, low {period - high:.3f} ns "
                  f"(rise {arrivals[(pin, 'rise')]:.3f} ns)")
        # The kit's antenna diode has an input pin and nothing behind it, so its wires have no delay to take
        diode_wires = len(re.findall(r"^\s*\(INTERCONNECT \S+ \S+/DIODE ", sdf_path.read_text(), re.M))
        if args.slow_rise:
            instance, _, extra = args.slow_rise.partition("=")
            slow_rise(sdf_path, instance, float(extra))
        lines = model_lines(args.cell_models, args.sram_models, work, timing=True)
        lines.append(str(Path(args.netlist).resolve()))
        lines += bench_lines(args.bench_files, ["tb"])
        files = write_file_list(work / "bench.f", lines)
    except (CheckError, re.error) as error:
        print(f"FAIL  gate-level runs with delays: {error}")
        return 1

    failed = 0
    for test in args.tests:
        log_path = work / f"{test}_{args.corner}.log"
        began = time.monotonic()
        text, verdict, detail = "", "PASS", ""
        try:
            text = simulate(args.simulator, files, "crewel_dsr_tb", [f"+test={test}"], log_path, args.timeout,
                            fields={"sdf": sdf_path, "scope": args.scope, "work": work})
            summary = next((match for match in map(annotated.search, text.splitlines()) if match), None)
            if summary is None:
                raise CheckError(f"no line shows the SDF annotated in full (log {log_path})")
            if int(summary.group("unresolved")) > diode_wires:
                raise CheckError(f"{summary.group('unresolved')} wires left without their delay, and only "
                                 f"{diode_wires} lead into antenna diodes (log {log_path})")
            if test == "rate_switch":
                shortest = re.search(r"^FIGURE min_core_pulse_ns (\S+)\s*$", text, re.M)
                if not shortest:
                    raise CheckError(f"no FIGURE min_core_pulse_ns (log {log_path})")
                if float(shortest.group(1)) < PULSE_LIMIT_NS:
                    raise CheckError(f"shortest clk_core_out pulse {shortest.group(1)} ns, under {PULSE_LIMIT_NS} ns")
        except CheckError as error:
            text = log_path.read_text(errors="replace") if log_path.is_file() else ""
            verdict, detail = "FAIL", str(error)
            failed += 1
        seconds = time.monotonic() - began
        simulated = re.search(r"([\d.]+) us simulated", text)
        span = f"{simulated.group(1)} us simulated" if simulated else "no end of run"
        print(f"{verdict}  {test} at {args.corner}: {span} in {seconds:.1f} s")
        for line in re.findall(r"^shortest pulses: .*$", text, re.M):
            print(f"      {line}")
        short = {}
        for clock, level, width in SHORT_PULSE.findall(text):
            short[(clock, level)] = min(float(width), short.get((clock, level), float("inf")))
        for (clock, level), width in sorted(short.items()):
            print(f"      {clock} {level} pulses down to {width:.3f} ns before the bench stopped")
        if detail:
            print(f"      {detail}")

    print(f"gate-level runs with delays at {args.corner}: {len(args.tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
