#!/usr/bin/env python3
"""Count the setup endpoints under a margin in timer reports of scripts/setup_census.tcl."""
import argparse
import collections
import re
import sys

GROUP = re.compile(r"^max_delay/setup group (.+?)\s*$")
ROW = re.compile(r"^(\S+) \((\S+)\)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((MET|VIOLATED)\)\s*$")
HEADER = re.compile(r"^(\s+Required\s+Actual|Endpoint\s+Delay\s+Delay\s+Slack|-+)\s*$")


def register_class(endpoint):
    """The register an endpoint pin belongs to, without bit index or cell suffix."""
    name = endpoint.split("/")[0]
    name = re.sub(r"\$.*$", "", name)
    name = re.sub(r"(\[\d+\])+$", "", name)
    return name


def read_report(path, margin, row_limit):
    groups = collections.OrderedDict()
    errors = []
    group = None
    in_table = False
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if line.startswith("Startpoint:"):
            break
        match = GROUP.match(line)
        if match:
            group = match.group(1)
            groups[group] = []
            in_table = True
            continue
        if not in_table or not line.strip() or HEADER.match(line):
            continue
        match = ROW.match(line)
        if not match:
            errors.append(f"{path}:{number}: unparsed line in group {group}: {line}")
            continue
        groups[group].append((match.group(1), float(match.group(5))))
    if not groups:
        errors.append(f"{path}: no setup group found")
    for name, rows in groups.items():
        if not rows:
            errors.append(f"{path}: group {name} has no endpoint")
        elif len(rows) >= row_limit and rows[-1][1] < margin:
            errors.append(f"{path}: group {name} is cut at {row_limit} endpoints still under the margin")
    return groups, errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="MODE=LOG")
    parser.add_argument("--margin", type=float, required=True, help="ns")
    parser.add_argument("--rows", type=int, required=True, help="endpoints asked for in each group")
    args = parser.parse_args()

    failed = False
    for item in args.reports:
        mode, _, path = item.partition("=")
        groups, errors = read_report(path, args.margin, args.rows)
        for error in errors:
            print(f"ERROR {error}")
            failed = True
        if errors:
            continue
        under = [(group, endpoint, slack) for group, rows in groups.items() for endpoint, slack in rows
                 if slack < args.margin]
        worst = min(slack for rows in groups.values() for _, slack in rows)
        classes = collections.Counter((group, register_class(endpoint)) for group, endpoint, _ in under)
        status = "PASS" if not under else "FAIL"
        print(f"{status}  {mode}: {len(under)} setup endpoints under +{args.margin:.2f} ns, "
              f"{sum(1 for *_, slack in under if slack < 0)} under zero, worst {worst:+.3f} ns")
        for (group, register), count in sorted(classes.items(), key=lambda item: -item[1]):
            least = min(slack for g, endpoint, slack in under if g == group and register_class(endpoint) == register)
            print(f"      {group:14s} {register:60s} {count:3d}  worst {least:+.3f}")
        failed = failed or bool(under)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
