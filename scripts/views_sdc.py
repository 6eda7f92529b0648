#!/usr/bin/env python3
"""Flattened constraints of one mode, with the project's sourced SDC files inlined."""

import argparse
import re
import sys
from pathlib import Path

SOURCE = re.compile(r"^\s*source\s+(constraints/\S+\.sdc)\s*$")


def inline(path, root, seen):
    if path in seen:
        sys.exit(f"views_sdc: {path} sources itself")
    file = root / path
    if not file.is_file():
        sys.exit(f"views_sdc: no file {path}")
    lines = []
    for line in file.read_text().splitlines():
        found = SOURCE.match(line)
        if found:
            lines.append(f"# {found[1]}")
            lines.extend(inline(found[1], root, seen | {path}))
            lines.append(f"# end of {found[1]}")
        else:
            lines.append(line)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc", help="the mode's file, such as constraints/hr.sdc")
    parser.add_argument("--out", required=True)
    parser.add_argument("--no-driving-cell", action="store_true",
                        help="leave out set_driving_cell, for the timing models")
    args = parser.parse_args()

    lines = inline(args.sdc, Path("."), frozenset())
    if args.no_driving_cell:
        dropped = [line for line in lines if line.lstrip().startswith("set_driving_cell")]
        if not dropped:
            sys.exit(f"views_sdc: {args.sdc} has no set_driving_cell line to leave out")
        # The model writer would count the input driver into every arc, the clock ports' too
        lines = [f"# left out for the timing model: {line.strip()}" if line in dropped else line
                 for line in lines]
    head = f"# crewel_dsr constraints from {args.sdc}, its sourced files inlined"
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join([head, ""] + lines) + "\n")


if __name__ == "__main__":
    main()
