#!/usr/bin/env python3
"""Check the code unit's testbench log against the code chip sequence."""

import argparse
import sys
from pathlib import Path

NUM_SLICES = 16
MIN_LEVEL = 65
READY_LIMIT = 128


def code_chip(words, length, index):
    index %= length
    return (words[index // 32] >> (index % 32)) & 1


def check_case(header, lines):
    length, phase, pattern = header
    offsets = {}
    words = {}
    cycles = []
    for fields in lines:
        if fields[0] == "offset":
            offsets[int(fields[1])] = int(fields[2])
        elif fields[0] == "word":
            words[int(fields[1])] = int(fields[2], 16)
        elif fields[0] == "cycle":
            start, restart, count, ready = (int(value) for value in fields[1:5])
            bits = None if "x" in fields[5].lower() else int(fields[5], 16)
            cycles.append((start, restart, count, ready, bits, int(fields[6])))

    errors = 0
    chip = 0
    checked = 0
    ready_delays = []
    clear_cycle = None
    lowest = None
    for index, (start, restart, count, ready, _, level) in enumerate(cycles):
        if start or restart:
            chip = 0
            clear_cycle = index
            if ready or count:
                print(f"  cycle {index}: code_ready {ready} and {count} chips in a clear cycle")
                errors += 1
        if ready and clear_cycle is not None:
            ready_delays.append(index - clear_cycle)
            clear_cycle = None
        if clear_cycle is not None and index - clear_cycle > READY_LIMIT:
            print(f"  code_ready not up {READY_LIMIT} cycles after the clear in cycle {clear_cycle}")
            errors += 1
            clear_cycle = None
        if ready:
            lowest = level if lowest is None else min(lowest, level)
        if count == 0:
            continue
        bits = cycles[index + 1][4]
        if bits is None:
            print(f"  cycle {index}: code bits unknown")
            errors += 1
            chip += count
            continue
        for slot in range(min(count, 2)):
            for slice_index in range(NUM_SLICES):
                expected = code_chip(words, length, phase + chip + slot + offsets[slice_index])
                got = (bits >> (2 * slice_index + slot)) & 1
                checked += 1
                if got != expected:
                    if errors < 10:
                        print(f"  cycle {index}: chip {chip + slot} slice {slice_index} "
                              f"gave {got}, expected {expected}")
                    errors += 1
        chip += count
    print(f"case length {length} phase {phase} pattern {pattern}: {chip} chips in the last run, "
          f"{checked} bits checked, ready after {ready_delays} cycles, lowest level {lowest}, "
          f"{errors} errors")
    if checked == 0:
        print("  no code bits checked")
        errors += 1
    if lowest is not None and lowest < MIN_LEVEL:
        print(f"  window below {MIN_LEVEL}")
        errors += 1
    return errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("directory", type=Path)
    args = parser.parse_args()
    errors = 0
    cases = 0
    header = None
    lines = []
    for line in (args.directory / "code.log").read_text().splitlines():
        fields = line.split()
        if fields[0] == "case":
            header = tuple(int(value) for value in fields[1:])
            lines = []
        elif fields[0] == "end":
            errors += check_case(header, lines)
            cases += 1
        else:
            lines.append(fields)
    print(f"code: {cases} cases, {errors} errors")
    sys.exit(1 if errors or cases == 0 else 0)


if __name__ == "__main__":
    main()
