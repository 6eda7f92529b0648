#!/usr/bin/env python3
"""Line and branch coverage of the RTL from the merged bench coverage (LCOV trace file)."""

import argparse
import sys
from collections import defaultdict
from pathlib import Path

KNOWN_RECORDS = {"TN", "SF", "FN", "FNDA", "FNF", "FNH", "FNL", "FNA", "DA", "LF", "LH",
                 "BRDA", "BRF", "BRH", "end_of_record"}


class CoverageError(Exception):
    pass


def read_trace(path):
    """LCOV records -> {source: ({line: count}, {(line, block, branch): count})}."""
    files = {}
    lines = branches = None
    with open(path) as trace:
        for number, text in enumerate(trace, 1):
            text = text.strip()
            if not text:
                continue
            kind, _, value = text.partition(":")
            if kind not in KNOWN_RECORDS:
                raise CoverageError(f"{path}:{number}: unknown record '{text[:60]}'")
            try:
                if kind == "SF":
                    lines, branches = defaultdict(int), defaultdict(int)
                    files[value] = (lines, branches)
                elif kind == "end_of_record":
                    lines = branches = None
                elif kind == "DA":
                    line, count = value.split(",")[:2]
                    lines[int(line)] += int(count)
                elif kind == "BRDA":
                    line, block, branch, count = value.split(",")
                    taken = 0 if count == "-" else int(count)
                    branches[(int(line), block, branch)] += taken
            except (ValueError, TypeError) as error:
                raise CoverageError(f"{path}:{number}: cannot read '{text[:60]}' ({error})")
    if lines is not None:
        raise CoverageError(f"{path}: the last record has no end_of_record")
    return files


def read_exclusions(path):
    """Lines 'FILE | TEXT | REASON'; a point is excluded where its source line holds TEXT."""
    exclusions = []
    with open(path) as table:
        for number, text in enumerate(table, 1):
            text = text.strip()
            if not text or text.startswith("#"):
                continue
            fields = [field.strip() for field in text.split("|")]
            if len(fields) != 3 or not all(fields):
                raise CoverageError(f"{path}:{number}: expected 'FILE | TEXT | REASON'")
            exclusions.append(tuple(fields))
    return exclusions


def excluded_lines(root, exclusions):
    """{source path: set of line numbers}, and every exclusion must match a line."""
    result = defaultdict(set)
    for source, fragment, _ in exclusions:
        path = (root / source).resolve()
        if not path.is_file():
            raise CoverageError(f"exclusion names a missing file: {source}")
        text = path.read_text().splitlines()
        found = [number for number, line in enumerate(text, 1) if fragment in line]
        if not found:
            raise CoverageError(f"exclusion matches no line of {source}: '{fragment}'")
        for number in found:
            result[str(path)].update(block_lines(text, number))
    return result


def block_lines(text, first):
    """The matched line, and through its 'end' when it opens a begin block."""
    lines = [first]
    depth = text[first - 1].split("//")[0].split().count("begin")
    number = first
    while depth > 0 and number < len(text):
        number += 1
        words = text[number - 1].split("//")[0].replace(";", " ").split()
        depth += words.count("begin") - words.count("end")
        lines.append(number)
    return lines


def percent(hit, found):
    return 100.0 * hit / found if found else 100.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("trace", type=Path, help="LCOV trace file from the merged coverage")
    parser.add_argument("--root", type=Path, default=Path("."), help="project root")
    parser.add_argument("--rtl", default="rtl", help="folder of the RTL under the root")
    parser.add_argument("--exclusions", type=Path, help="table of excluded lines with reasons")
    parser.add_argument("--minimum", type=float, default=90.0, help="percent of lines and of branches")
    arguments = parser.parse_args()

    try:
        files = read_trace(arguments.trace)
        exclusions = read_exclusions(arguments.exclusions) if arguments.exclusions else []
        skipped = excluded_lines(arguments.root, exclusions)
    except (OSError, CoverageError) as error:
        print(f"FAIL  {error}")
        return 1

    rtl = (arguments.root / arguments.rtl).resolve()
    rows = []
    misses = []
    for source, (lines, branches) in sorted(files.items()):
        path = Path(source) if Path(source).is_absolute() else (arguments.root / source)
        path = path.resolve()
        if rtl not in path.parents:
            continue
        gone = skipped.get(str(path), set())
        line_counts = [count for line, count in lines.items() if line not in gone]
        branch_counts = [count for (line, _, _), count in branches.items() if line not in gone]
        rows.append((path.relative_to(arguments.root.resolve()), line_counts, branch_counts,
                     len(lines) - len(line_counts) + len(branches) - len(branch_counts)))
        missed = sorted({line for line, count in lines.items() if not count and line not in gone}
                        | {line for (line, _, _), count in branches.items() if not count and line not in gone})
        if missed:
            text = path.read_text().splitlines()
            misses += [f"missed    {rows[-1][0]}:{line}  {text[line - 1].strip() if line <= len(text) else ''}"
                       for line in missed]
    if not rows:
        print(f"FAIL  no source under {arguments.rtl}/ in {arguments.trace}")
        return 1

    print(f"{'file':<32} {'lines':>15} {'branches':>15} {'excluded':>9}")
    totals = [0, 0, 0, 0]
    for path, line_counts, branch_counts, excluded in rows:
        line_hit = sum(1 for count in line_counts if count)
        branch_hit = sum(1 for count in branch_counts if count)
        totals[0] += line_hit
        totals[1] += len(line_counts)
        totals[2] += branch_hit
        totals[3] += len(branch_counts)
        print(f"{str(path):<32} {line_hit:>5}/{len(line_counts):<5} {percent(line_hit, len(line_counts)):5.1f}%"
              f" {branch_hit:>5}/{len(branch_counts):<5} {percent(branch_hit, len(branch_counts)):5.1f}%"
              f" {excluded:>9}")
    line_total = percent(totals[0], totals[1])
    branch_total = percent(totals[2], totals[3])
    print(f"{'total':<32} {totals[0]:>5}/{totals[1]:<5} {line_total:5.1f}%"
          f" {totals[2]:>5}/{totals[3]:<5} {branch_total:5.1f}%")
    for source, fragment, reason in exclusions:
        print(f"excluded  {source}: '{fragment}' ({reason})")
    for line in misses:
        print(line)

    if line_total < arguments.minimum or branch_total < arguments.minimum:
        print(f"FAIL  line coverage {line_total:.1f}%, branch coverage {branch_total:.1f}%, "
              f"below {arguments.minimum:.0f}%")
        return 1
    print(f"pass  line coverage {line_total:.1f}%, branch coverage {branch_total:.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
