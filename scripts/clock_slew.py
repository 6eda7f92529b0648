#!/usr/bin/env python3
"""Clock-pin transition at the typical corner on the routed layout."""

import argparse
import shlex
import subprocess
import sys
from pathlib import Path

PROJECT_ROOT = Path(__file__).resolve().parent.parent
SESSION_SCRIPT = PROJECT_ROOT / "scripts" / "clock_slew.tcl"


class CheckError(Exception):
    pass


def run_session(args, log_path):
    env = dict(**__import__("os").environ)
    env.update({"SLEW_LIBS": " ".join(args.libs), "SLEW_ODB": args.odb, "SLEW_SPEF": args.spef,
                "SLEW_MODE": args.mode})
    command = shlex.split(args.timer.format(script=SESSION_SCRIPT))
    log_path.parent.mkdir(parents=True, exist_ok=True)
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, cwd=PROJECT_ROOT, env=env, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"the session ran past {args.timeout} s (log {log_path})")
    if result.returncode != 0:
        raise CheckError(f"the session exited with {result.returncode} (log {log_path})")


def read_log(log_path):
    pins = []
    unannotated = []
    expected = None
    drivers = None
    for line in open(log_path):
        if not line.startswith("SLEW "):
            continue
        fields = line.split()
        if fields[1] == "pin" and len(fields) == 6:
            pins.append((fields[3], fields[2], max(float(fields[4]), float(fields[5]))))
        elif fields[1] == "pins" and len(fields) == 3:
            expected = int(fields[2])
        elif fields[1] == "unannotated" and len(fields) == 4:
            unannotated.append((fields[2], fields[3]))
        elif fields[1] == "unannotated_drivers" and len(fields) == 3:
            drivers = int(fields[2])
        else:
            raise CheckError(f"unparsed line in {log_path}: {line.strip()}")
    if expected is None or drivers is None:
        raise CheckError(f"the session did not finish its report (log {log_path})")
    if expected != len(pins) or not pins:
        raise CheckError(f"{len(pins)} pin lines for {expected} clock pins (log {log_path})")
    return pins, unannotated


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", help="routed database")
    parser.add_argument("--spef", help="parasitics extracted with the typical corner's rules")
    parser.add_argument("--libs", nargs="+", default=[], help="Liberty files of the typical corner")
    parser.add_argument("--mode", default="hr")
    parser.add_argument("--timer", default="openroad -exit -no_init {script}")
    parser.add_argument("--report", help="judge a saved session log instead of running a session")
    parser.add_argument("--work", default="build/checks/clock_slew")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--limit", type=float, default=0.150, help="specification, ns")
    parser.add_argument("--aim", type=float, default=0.140, help="project aim, ns")
    parser.add_argument("--show", type=int, default=10, help="worst pins listed")
    args = parser.parse_args()

    try:
        if args.report:
            log_path = Path(args.report)
        else:
            if not (args.odb and args.spef and args.libs):
                raise CheckError("a database, its typical parasitics and the typical Liberty are needed")
            for name in [args.odb, args.spef, *args.libs]:
                if not Path(name).is_file():
                    raise CheckError(f"no file {name}")
            log_path = Path(args.work) / f"clock_slew_{args.mode}.log"
            run_session(args, log_path)
        pins, unannotated = read_log(log_path)
    except CheckError as error:
        print(f"FAIL  clock slew: {error}")
        return 1

    failures = [f"{pin} has no parasitics on its net (driver {driver})" for pin, driver in unannotated]
    pins.sort(key=lambda entry: -entry[2])
    print(f"{'kind':<9} {'clock pin':<64} {'slew ns':>8}")
    for name, kind, slew in pins[:args.show]:
        print(f"{kind:<9} {name:<64} {slew:>8.4f}")
    for kind in ("register", "macro"):
        group = [entry for entry in pins if entry[1] == kind]
        if not group:
            failures.append(f"no {kind} clock pins in the report")
            continue
        worst = group[0][2]
        over_aim = sum(1 for entry in group if entry[2] > args.aim)
        over_limit = [entry for entry in group if entry[2] > args.limit]
        verdict = "FAIL" if over_limit else "pass"
        print(f"{kind} clock pins: {len(group)}, worst {worst * 1000:.2f} ps ({group[0][0]}), "
              f"{over_aim} over the aim of {args.aim * 1000:.0f} ps, {len(over_limit)} over the limit of "
              f"{args.limit * 1000:.0f} ps: {verdict}")
        if over_limit:
            failures.append(f"{len(over_limit)} {kind} clock pins over {args.limit * 1000:.0f} ps, "
                            f"worst {worst * 1000:.2f} ps at {group[0][0]}")
    for failure in failures:
        print(f"FAIL  clock slew: {failure}")
    if not failures:
        print("PASS  clock slew")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
