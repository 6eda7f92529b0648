#!/usr/bin/env python3
"""Puts a header line with the generating command on a written LEF or Liberty view."""

import argparse
import re
import sys
from pathlib import Path

COMMENT = {".lef": "# {}", ".lib": "/* {} */"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("view")
    parser.add_argument("--command", required=True, help="what made the file, for its first line")
    args = parser.parse_args()

    path = Path(args.view)
    style = COMMENT.get(path.suffix)
    if style is None:
        sys.exit(f"views_stamp: no comment style for {path.name}")
    lines = path.read_text().splitlines()
    if not lines:
        sys.exit(f"views_stamp: {path} is empty")

    # The writer's own first line names the program and its build, which
    # would change the file with every new build of the tool
    if re.search(r"generated-by", lines[0]):
        lines = lines[1:]
    path.write_text("\n".join([style.format(args.command)] + lines) + "\n")


if __name__ == "__main__":
    main()
