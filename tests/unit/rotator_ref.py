#!/usr/bin/env python3
"""Stimulus and expected output of the rotator for the rotator_tb unit testbench."""

import argparse
import math
import random
from pathlib import Path

LATENCY = 7
MASK32 = (1 << 32) - 1

SINE = [int(math.floor(255 * math.sin(2 * math.pi * (k + 0.5) / 1024) + 0.5)) for k in range(256)]


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sin_cos(angle):
    quadrant = angle >> 8
    k = angle & 0xFF
    if quadrant == 0:
        return SINE[k], SINE[255 - k]
    if quadrant == 1:
        return SINE[255 - k], -SINE[k]
    if quadrant == 2:
        return -SINE[k], -SINE[255 - k]
    return -SINE[255 - k], SINE[k]


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def derotate(sample, phase):
    i = signed(sample >> 8, 8)
    q = signed(sample, 8)
    sin, cos = sin_cos(phase >> 22)
    i_out = sat((i * cos + q * sin + 64) >> 7, 10)
    q_out = sat((q * cos - i * sin + 64) >> 7, 10)
    return ((i_out & 0x3FF) << 10) | (q_out & 0x3FF)


def stimulus(seed, cycles):
    rng = random.Random(seed)
    rows = []
    freq = rng.getrandbits(32)
    corr = 0
    ready = 0
    for cycle in range(cycles):
        start = cycle in (10, 1500)
        gate = not (900 <= cycle < 930) and not (1480 <= cycle < 1500)
        if cycle == 30 or cycle == 1530:
            ready = 1
        if cycle == 700:
            ready = 0
        if cycle == 760:
            ready = 1
        if start:
            ready = 0
        load = 0
        if cycle % 97 == 50:
            corr = rng.getrandbits(32) if rng.random() < 0.7 else rng.getrandbits(20) - (1 << 19)
            corr &= MASK32
            load = 1
        if cycle == 1200:
            freq = 0x8000_0000
        if cycle == 1300:
            freq = 0x0000_0000
            corr = 0
        if cycle == 1400:
            freq = rng.getrandbits(32)
        if cycle == 1700:
            freq = 0xFFFF_FFFF
            corr = 0xFFFF_0001
        valid = 1 if rng.random() < 0.85 else 0
        if 1000 <= cycle < 1100:
            lanes = [rng.choice([0x80, 0x7F, 0x81, 0x00]) for _ in range(8)]
        else:
            lanes = [rng.getrandbits(8) for _ in range(8)]
        data = 0
        for lane in range(8):
            data |= lanes[lane] << (8 * lane)
        rows.append(dict(gate=int(gate), start=int(start), valid=valid, ready=ready,
                         load=load, freq=freq, corr=corr, data=data))
    return rows


def expected(rows):
    cycles = len(rows)
    edges = [cycle + 1 for cycle in range(cycles) if rows[cycle]["gate"]]
    inputs = [rows[time - 1] for time in edges]
    start_edges = [edge for edge, row in enumerate(inputs) if row["start"]]
    outputs = {}
    phase = 0
    for edge, row in enumerate(inputs):
        if row["start"]:
            phase = 0
        if not (row["valid"] and row["ready"]) or edge == 0:
            continue
        previous = inputs[edge - 1]
        step = (previous["freq"] + previous["corr"]) & MASK32
        word = 0
        for lane in range(4):
            sample = (row["data"] >> (16 * lane)) & 0xFFFF
            word |= derotate(sample, (phase + lane * step) & MASK32) << (20 * lane)
        phase = (phase + 4 * step) & MASK32
        if any(edge < start <= edge + LATENCY - 1 for start in start_edges):
            continue
        if edge + LATENCY - 1 < len(edges):
            outputs[edge + LATENCY - 1] = word
    valid = [0] * cycles
    data = [0] * cycles
    for edge, word in outputs.items():
        end = edges[edge + 1] if edge + 1 < len(edges) else cycles
        for cycle in range(edges[edge], end):
            valid[cycle] = 1
            data[cycle] = word
    return valid, data


def write(directory, rows):
    valid, data = expected(rows)
    directory.mkdir(parents=True, exist_ok=True)
    with open(directory / "stim.hex", "w") as out:
        out.write(f"{len(rows):034x}\n")
        for row in rows:
            flags = (row["gate"] << 4) | (row["start"] << 3) | (row["valid"] << 2) \
                | (row["ready"] << 1) | row["load"]
            word = (flags << 128) | (row["freq"] << 96) | (row["corr"] << 64) | row["data"]
            out.write(f"{word:034x}\n")
    with open(directory / "expect.hex", "w") as out:
        for cycle in range(len(rows)):
            out.write(f"{(valid[cycle] << 80) | data[cycle]:021x}\n")
    return sum(1 for cycle in range(len(rows)) if valid[cycle])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("directory", type=Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cycles", type=int, default=2000)
    args = parser.parse_args()
    count = write(args.directory, stimulus(args.seed, args.cycles))
    print(f"rotator: {args.cycles} cycles, {count} with rot_valid expected")


if __name__ == "__main__":
    main()
