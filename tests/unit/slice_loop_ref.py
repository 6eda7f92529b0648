#!/usr/bin/env python3
"""Reference vectors for the slice and loop engine unit testbench."""

import argparse
import pathlib
import random

SLICES = 16


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def signed10(value):
    return value - 1024 if value & 512 else value


def floor_log2(value):
    return value.bit_length() - 1 if value > 0 else 0


# Slice

def slice_stimulus(rng, cycles):
    """Random chip bus in segments of short and long blocks, ending on every slot."""
    lines = []
    shift = rng.randrange(16)
    last_dump = -100
    segment_end = 0
    for cycle in range(cycles):
        if cycle >= segment_end:
            segment_end = cycle + rng.randrange(100, 400)
            dump_rate = rng.choice([0.3, 0.12, 0.01, 0.003])
            full_scale = rng.choice([0.0, 0.3, 1.0])
            fixed_code = rng.choice([None, 0, 3])
        if cycle - last_dump > 6 and rng.random() < 0.05:
            shift = rng.randrange(16)
        count = rng.choice([0, 1, 2, 2, 2, 3])
        use = 0
        if count >= 1 and rng.random() < 0.9:
            use |= 1
        if count >= 2 and rng.random() < 0.9:
            use |= 2
        # Block ends come at least three cycles apart, as blocks of 256 chips or more do.
        dump = 0
        if count >= 1 and cycle - last_dump >= 3 and rng.random() < dump_rate:
            dump = 1 << rng.randrange(count)
        clear = 1 if rng.random() < 0.005 else 0
        if dump:
            last_dump = cycle
        # Full-scale runs of one sign make the dump values saturate.
        if rng.random() < full_scale:
            data = [0x1FF if fixed_code is not None else rng.choice([0x1FF, 0x200])
                    for _ in range(12)]
        else:
            data = [rng.randrange(1024) for _ in range(12)]
        code = fixed_code if fixed_code is not None else rng.randrange(4)
        lines.append(dict(count=count, use=use, dump=dump, clear=clear, code=code,
                          shift=shift, data=data))
    return lines


def slice_reference(lines):
    acc = [[0, 0] for _ in range(3)]
    dumps = []
    for line in lines:
        terms = [[[0, 0] for _ in range(3)] for _ in range(2)]
        for slot in range(2):
            if not line["use"] >> slot & 1:
                continue
            sign = -1 if line["code"] >> slot & 1 else 1
            for arm in range(3):
                word = line["data"][6 * slot + 2 * arm]
                quad = line["data"][6 * slot + 2 * arm + 1]
                terms[slot][arm] = [sign * signed10(word), sign * signed10(quad)]
        if line["clear"]:
            acc = [[terms[0][a][k] + terms[1][a][k] for k in range(2)] for a in range(3)]
            continue
        if line["dump"]:
            through = 0 if line["dump"] == 1 else 1
            sums = [[acc[a][k] + sum(terms[s][a][k] for s in range(through + 1)) for k in range(2)]
                    for a in range(3)]
            sums = [[wrap(v, 28) for v in arm] for arm in sums]
            shift = min(line["shift"], 12)
            values = [[sat(v >> shift, 16) for v in arm] for arm in sums]
            energies = [arm[0] ** 2 + arm[1] ** 2 for arm in values]
            dumps.append(energies + values[1])
            if through == 0:
                acc = [[terms[1][a][k] for k in range(2)] for a in range(3)]
            else:
                acc = [[0, 0] for _ in range(3)]
        else:
            acc = [[wrap(acc[a][k] + terms[0][a][k] + terms[1][a][k], 28) for k in range(2)]
                   for a in range(3)]
    return dumps


def slice_line_hex(line):
    value = 0
    for index, field in enumerate(line["data"]):
        # Slot j arm a: I in [60j+20a+19:60j+20a+10], Q in [60j+20a+9:60j+20a].
        slot, rest = divmod(index, 6)
        arm, part = divmod(rest, 2)
        position = 60 * slot + 20 * arm + (10 if part == 0 else 0)
        value |= field << position
    value |= line["count"] << 120
    value |= line["use"] << 122
    value |= line["dump"] << 124
    value |= line["clear"] << 127
    value |= line["code"] << 128
    value |= line["shift"] << 130
    return f"{value:034x}"


def dump_hex(dump):
    energy_e, energy_p, energy_l, value_i, value_q = dump
    value = (energy_e << 96) | (energy_p << 64) | (energy_l << 32)
    value |= (value_i & 0xFFFF) << 16 | (value_q & 0xFFFF)
    return f"{value:032x}"


# Loop engine

def random_energy(rng):
    kind = rng.random()
    if kind < 0.1:
        return 0
    if kind < 0.2:
        return rng.choice([0xFFFFFFFF, 0x80000000, 1])
    return rng.randrange(1 << rng.randrange(1, 33))


def random_prompt(rng):
    kind = rng.random()
    if kind < 0.1:
        return rng.choice([0, -32768, 32767, -1, 1])
    return rng.randrange(-(1 << 15), 1 << 15) >> rng.randrange(16)


def code_error(energy_e, energy_l):
    total = energy_e + energy_l
    if total == 0:
        return 0
    return sat(((energy_l - energy_e) << 14) >> floor_log2(total), 16)


def carrier_error(value_i, value_q):
    amplitude = max(abs(value_i), abs(value_q))
    if amplitude == 0:
        return 0
    sign = 1 if value_i >= 0 else -1
    return sat(((sign * value_q) << 14) >> floor_log2(amplitude), 16)


def scale(error, gain):
    return error << (gain - 1) if gain else 0


class Filter:
    def __init__(self):
        self.integrator = 0

    def step(self, error, gain_p, gain_i):
        self.integrator = sat(self.integrator + scale(error, gain_i), 48)
        return sat(self.integrator + scale(error, gain_p), 48) >> 16


def loop_stimulus(rng, events):
    records = []
    config = None
    for index in range(events):
        if index == 0 or rng.random() < 0.04:
            config = dict(
                gains=rng.choice([0, rng.randrange(1 << 32), 0x1F1F1F1F, 0x01010101]),
                threshold=rng.choice([0, random_energy(rng)]),
                sym_shift=rng.randrange(16),
            )
            records.append(dict(kind=1, gap=rng.randrange(20, 40), slice=0, track=0,
                                energies=[0, 0, 0], prompts=[0, 0], **config))
            continue
        # Mostly the tracking slice, with a few taken straight after a start.
        track = rng.randrange(32)
        chosen = min(track, SLICES - 1)
        pulse = chosen if rng.random() < 0.85 else rng.randrange(SLICES)
        gap = rng.randrange(3, 40) if rng.random() < 0.9 else rng.randrange(3, 16)
        records.append(dict(kind=0, gap=gap, slice=pulse, track=track,
                            energies=[random_energy(rng) for _ in range(3)],
                            prompts=[random_prompt(rng), random_prompt(rng)], **config))
    return records


def loop_reference(records):
    blocks = []
    corrections = []
    code_filter = Filter()
    carrier_filter = Filter()
    lock = 0
    run = 0
    since_start = 1 << 30
    for record in records:
        since_start += record["gap"]
        if record["kind"] == 1:
            since_start = 0
            code_filter = Filter()
            carrier_filter = Filter()
            lock = 0
            run = 0
            corrections.append((0, 0))
            continue
        if record["slice"] != min(record["track"], SLICES - 1) or since_start < 16:
            continue
        energy_e, energy_p, energy_l = record["energies"]
        value_i, value_q = record["prompts"]
        symbol = sat(value_i >> record["sym_shift"], 8)
        above = 1 if energy_p >= record["threshold"] else 0
        event = 0
        if above == lock:
            run = 0
        elif run == 3:
            lock = above
            run = 0
            event = 1
        else:
            run += 1
        gains = record["gains"]
        step = code_filter.step(code_error(energy_e, energy_l), gains & 31, gains >> 8 & 31)
        carrier = carrier_filter.step(carrier_error(value_i, value_q), gains >> 16 & 31,
                                      gains >> 24 & 31)
        blocks.append((energy_e, energy_p, energy_l, value_i, value_q, symbol, lock, event))
        corrections.append((step, carrier))
    return blocks, corrections


def loop_record_hex(record):
    energy_e, energy_p, energy_l = record["energies"]
    value_i, value_q = record["prompts"]
    value = record["gap"] << 240
    value |= record["kind"] << 236
    value |= record["slice"] << 228
    value |= record["track"] << 220
    value |= record["sym_shift"] << 216
    value |= record["gains"] << 184
    value |= record["threshold"] << 152
    value |= energy_e << 120 | energy_p << 88 | energy_l << 56
    value |= (value_i & 0xFFFF) << 40 | (value_q & 0xFFFF) << 24
    return f"{value:064x}"


def block_hex(block):
    energy_e, energy_p, energy_l, value_i, value_q, symbol, lock, event = block
    value = energy_e << 120 | energy_p << 88 | energy_l << 56
    value |= (value_q & 0xFFFF) << 40 | (value_i & 0xFFFF) << 24
    value |= (symbol & 0xFF) << 16 | lock << 4 | event
    return f"{value:038x}"


def correction_hex(correction):
    step, carrier = correction
    return f"{(step & 0xFFFFFFFF) << 32 | (carrier & 0xFFFFFFFF):016x}"


def write(path, entries):
    path.write_text(f"{len(entries):08x}\n" + "".join(entry + "\n" for entry in entries))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/slice_loop/vectors", type=pathlib.Path)
    parser.add_argument("--seed", default=1, type=int)
    parser.add_argument("--cycles", default=20000, type=int)
    parser.add_argument("--events", default=3000, type=int)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    args.out.mkdir(parents=True, exist_ok=True)

    lines = slice_stimulus(rng, args.cycles)
    dumps = slice_reference(lines)
    write(args.out / "slice_in.hex", [slice_line_hex(line) for line in lines])
    write(args.out / "slice_out.hex", [dump_hex(dump) for dump in dumps])

    records = loop_stimulus(rng, args.events)
    blocks, corrections = loop_reference(records)
    write(args.out / "loop_in.hex", [loop_record_hex(record) for record in records])
    write(args.out / "loop_blocks.hex", [block_hex(block) for block in blocks])
    write(args.out / "loop_corr.hex", [correction_hex(item) for item in corrections])
    print(f"{len(lines)} slice cycles, {len(dumps)} dumps; {len(records)} loop events, "
          f"{len(blocks)} blocks, {len(corrections)} corrections")


if __name__ == "__main__":
    main()
