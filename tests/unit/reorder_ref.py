#!/usr/bin/env python3
"""Check the reorder buffer's testbench log against frames built from its input symbols."""

import argparse
import sys
from pathlib import Path


def frame_words(symbols, rows, columns):
    frame = bytearray(rows * columns)
    for index, value in enumerate(symbols):
        row, column = divmod(index, columns)
        frame[column * rows + row] = value
    return [int.from_bytes(frame[4 * j:4 * j + 4], "little") for j in range(len(frame) // 4)]


class Segment:
    def __init__(self):
        self.expected = []
        self.delivered = []
        self.overflows = 0
        self.partial = 0
        self.synced = False
        self.skip = 0
        self.symbols = []
        self.words = []
        self.cycles = []
        self.modes = []

    def take_input(self, start, sync, valid, value, rows, columns, skip):
        if start or sync:
            if self.symbols:
                self.partial += 1
            self.symbols = []
            self.synced = bool(sync)
            self.skip = skip
        elif valid and self.synced:
            if self.skip:
                self.skip -= 1
                return
            self.symbols.append(value)
            if len(self.symbols) == rows * columns:
                self.expected.append(frame_words(self.symbols, rows, columns))
                self.symbols = []

    def take_output(self, cycle, word, last, mode):
        self.words.append(word)
        self.cycles.append(cycle)
        self.modes.append(mode)
        if last:
            self.delivered.append((self.words, self.cycles, self.modes))
            self.words, self.cycles, self.modes = [], [], []

    def check(self, number, cut_by_reset):
        errors = 0
        matched = []
        position = 0
        for words, _, _ in self.delivered:
            while position < len(self.expected) and self.expected[position] != words:
                position += 1
            if position == len(self.expected):
                print(f"  segment {number}: a delivered frame of {len(words)} words matches no "
                      f"expected frame in order")
                errors += 1
                break
            matched.append(position)
            position += 1
        last_matched = matched[-1] if matched else -1
        missing = len(self.expected) - len(matched)
        tail = len(self.expected) - 1 - last_matched
        if self.symbols:
            self.partial += 1
        gaps = 0
        for words, cycles, modes in self.delivered:
            if all(mode == 0 for mode in modes) and cycles[-1] - cycles[0] != len(words) - 1:
                gaps += 1
        if gaps:
            print(f"  segment {number}: {gaps} frames with sym_ready high were not one word a cycle")
            errors += 1
        if self.words:
            print(f"  segment {number}: {len(self.words)} words after the last sym_last")
            errors += 1 if not cut_by_reset else 0
        low = missing - (tail if cut_by_reset else 0)
        if not low <= self.overflows <= missing + self.partial:
            print(f"  segment {number}: {self.overflows} overflow events for {missing} missing "
                  f"frames and {self.partial} partial frames")
            errors += 1
        print(f"segment {number}: {len(self.expected)} frames complete, {len(self.delivered)} "
              f"delivered, {self.overflows} overflow events, {self.partial} partial, "
              f"{errors} errors")
        return errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("directory", type=Path)
    args = parser.parse_args()
    segments = [Segment()]
    in_reset = False
    mode = 0
    for line in (args.directory / "reorder.log").read_text().splitlines():
        fields = line.split()
        if fields[0] == "reset":
            if not in_reset and (segments[-1].expected or segments[-1].delivered):
                segments.append(Segment())
            in_reset = True
            continue
        in_reset = False
        if fields[0] == "in":
            values = [int(value) for value in fields[2:]]
            segments[-1].take_input(*values)
        elif fields[0] == "out":
            word = -1 if "x" in fields[2].lower() else int(fields[2], 16)
            segments[-1].take_output(int(fields[1]), word, int(fields[3]), mode)
        elif fields[0] == "overflow":
            segments[-1].overflows += 1
        elif fields[0] == "ready":
            mode = int(fields[2])
    errors = 0
    for number, segment in enumerate(segments):
        errors += segment.check(number, number < len(segments) - 1)
    delivered = sum(len(segment.delivered) for segment in segments)
    print(f"reorder: {delivered} frames delivered, {errors} errors")
    sys.exit(1 if errors or delivered == 0 else 0)


if __name__ == "__main__":
    main()
