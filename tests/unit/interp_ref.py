#!/usr/bin/env python3
"""Reference of the interpolator and chip timing for the interp_tb unit testbench."""

import argparse
import random
from fractions import Fraction
from pathlib import Path

MIN_STEP = 0x1FE00000
MAX_STEP = 0xFFFFFFFF
FOUR = 1 << 31
FIFTH = None

# Clocks from the select of a cycle's points (the clock in which the next accepted cycle is at
# the input) to chip_count_early; the bus follows one clock later.
SELECT_TO_EARLY = 4


def round_half_away(value):
    magnitude = abs(value)
    whole = magnitude.numerator // magnitude.denominator
    if magnitude - whole >= Fraction(1, 2):
        whole += 1
    return whole if value >= 0 else -whole


def coefficients():
    table = []
    for phase in range(32):
        u = Fraction(phase, 32)
        taps = [
            -u * (u - 1) * (u - 2) / 6,
            (u + 1) * (u - 1) * (u - 2) / 2,
            -(u + 1) * u * (u - 2) / 2,
            (u + 1) * u * (u - 1) / 6,
        ]
        table.append([round_half_away(h * 256) for h in taps])
    return table


COEF = coefficients()


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def clamp_step(chip_step, correction):
    if correction >= 1 << 31:
        correction -= 1 << 32
    return max(MIN_STEP, min(MAX_STEP, chip_step + correction))


def interpolate(samples, position):
    """Value of the point at an absolute position in units of 2^-29 sample."""
    index = position >> 29
    phase = (position >> 24) & 31
    result = []
    for part in range(2):
        total = 0
        for tap in range(4):
            sample_index = index - 1 + tap
            sample = samples[sample_index][part] if sample_index >= 0 else 0
            total += COEF[phase][tap] * sample
        result.append(saturate((total + 128) >> 8, 10))
    return tuple(result)


def pack_point(value):
    return ((value[0] & 0x3FF) << 10) | (value[1] & 0x3FF)


class Run:
    """Stream state of one run, from a start."""

    def __init__(self):
        self.timing = 0
        self.samples = []
        self.points = []
        self.pending = None
        self.cycle = 0
        self.five_point_cycles = 0

    def accept(self, cycle_samples, step):
        group = None
        self.samples.extend(cycle_samples)
        if self.pending is not None:
            group = self.finish(self.pending)
        first = len(self.points)
        found = []
        while self.timing + len(found) * step < FOUR:
            found.append(self.cycle * 4 * (1 << 29) + self.timing + len(found) * step)
        assert len(found) <= 5
        self.timing = self.timing + len(found) * step - FOUR
        if len(found) == 5:
            self.five_point_cycles += 1
        self.points.extend([0] * len(found))
        self.pending = (first, found)
        self.cycle += 1
        return group

    def finish(self, pending):
        first, found = pending
        for offset, position in enumerate(found):
            if offset == 4:
                self.points[first + offset] = FIFTH
            else:
                self.points[first + offset] = interpolate(self.samples, position)
        chips = []
        for late in range(first, first + len(found)):
            if late % 2 or late < 2:
                continue
            arms = self.points[late - 2:late + 1]
            skipped = any(arm is FIFTH for arm in arms)
            chips.append((not skipped, None if skipped else arms))
        assert len(chips) <= 3
        assert sum(1 for used, _ in chips if used) <= 2
        if len(chips) == 3:
            assert not chips[2][0]
        return chips


class Unit:
    """Clock-level view of the unit: the stream of Run placed at the unit's latency."""

    def __init__(self):
        self.step_loaded = MIN_STEP
        self.step_force = MIN_STEP
        self.run = Run()
        self.scheduled = {}
        self.count = 0
        self.use = 0
        self.dump = 0
        self.clear = 0
        self.data = 0
        self.chip_total = 0
        self.block_total = 0
        self.in_block = 0
        self.stats = {"chips": 0, "used": 0, "skipped": 0, "dumps": 0, "dropped": 0, "five": 0,
                      "dump_slot0": 0, "dump_slot1": 0, "dump_slot2": 0}

    def clock(self, clock, stim):
        group = self.scheduled.pop(clock, None)
        enter = group is not None and stim["code_ready"] and not stim["start"]
        early = len(group) if enter else 0
        outputs = {
            "early": early,
            "count": self.count,
            "use": self.use,
            "dump": self.dump,
            "clear": self.clear,
            "data": self.data,
            "chip_total": self.chip_total,
            "block_total": self.block_total,
            "step_now": self.step_force,
        }
        if group is not None and not enter:
            self.stats["dropped"] += len(group)

        # Bus registers
        block_size = max(stim["block_length"], 255) + 1
        if stim["start"] or not stim["code_ready"]:
            self.in_block = 0
        dump = 0
        use = 0
        data = 0
        if enter:
            for slot, (used, arms) in enumerate(group):
                self.in_block += 1
                if self.in_block == block_size:
                    dump |= 1 << slot
                    self.stats[f"dump_slot{slot}"] += 1
                    self.in_block = 0
                if used:
                    use |= 1 << slot
                    for arm, value in enumerate(arms):
                        data |= pack_point(value) << (60 * slot + 20 * arm)
            self.stats["chips"] += early
            self.stats["used"] += bin(use).count("1")
            self.stats["skipped"] += early - bin(use).count("1")
            self.stats["dumps"] += bin(dump).count("1")
        self.count = early
        self.use = use
        self.dump = dump
        self.clear = 1 if stim["start"] or not stim["code_ready"] else 0
        self.data = data
        if stim["start"]:
            self.chip_total = 0
            self.block_total = 0
        else:
            self.chip_total = (self.chip_total + early) & 0xFFFFFFFF
            self.block_total = (self.block_total + (1 if dump else 0)) & 0xFFFFFFFF

        # Timing and points
        step = self.step_force
        if stim["start"]:
            self.stats["five"] += self.run.five_point_cycles
            self.run = Run()
            self.scheduled = {}
        elif stim["rot_valid"]:
            cycle_samples = []
            for n in range(4):
                word = (stim["rot_data"] >> (20 * n)) & 0xFFFFF
                cycle_samples.append((signed(word >> 10, 10), signed(word & 0x3FF, 10)))
            chips = self.run.accept(cycle_samples, step)
            if chips is not None:
                self.scheduled[clock + SELECT_TO_EARLY] = chips

        # Step load
        correction = 0 if stim["start"] else stim["step_corr"]
        self.step_force = self.step_loaded
        self.step_loaded = clamp_step(stim["chip_step"], correction)
        return outputs


def signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) else value


def slot_two_block(step):
    """Block length (minus one) whose first block ends on a slot 2 chip."""
    run = Run()
    chip = 0
    while True:
        chips = run.accept([(0, 0)] * 4, step)
        if chips is None:
            continue
        for slot in range(len(chips)):
            if slot == 2 and chip >= 255:
                return chip
            chip += 1


def stimulus(seed):
    """The unit test: one run for each case, each begun by a start in mid-traffic."""
    rng = random.Random(seed)
    cases = [
        # name, chip_step, block_length, clocks, gap share, sample range
        ("below_one", 0x1FF00000, 255, 1200, 0.1, 511),
        ("slot_two", MIN_STEP, slot_two_block(MIN_STEP), 700, 0.1, 511),
        ("min_step", MIN_STEP, 10, 700, 0.0, 511),
        ("one_and_half", 0x30000000, 299, 900, 0.2, 511),
        ("seven_three", round(7.3 * (1 << 29)), 255, 5200, 0.1, 511),
        ("corrected", 0x20000000, 400, 1500, 0.1, 300),
        ("one", 0x20000000, 256, 700, 0.3, 512),
        ("restart", 0x2AAAAAAB, 255, 1500, 0.1, 511),
        ("top_step", 0xF0000000, 255, 600, 0.1, 511),
    ]
    # The loop engine clears its correction in the start cycle, so the old value is still seen
    # there. Two cases keep code_ready high through the start.
    vectors = []
    correction = 0
    for name, chip_step, block_length, clocks, gap, extent in cases:
        for clock in range(clocks):
            start = clock == 0
            if clock == 1:
                correction = 0
            code_ready = 0 if 1 <= clock < 6 and name not in ("one", "top_step") else 1
            if name == "restart" and 500 <= clock < 512:
                code_ready = 0
            if name == "restart" and 900 <= clock < 901:
                code_ready = 0
            corr_load = 0
            if name == "corrected" and clock % 37 == 36:
                corr_load = 1
                correction = rng.choice([-(1 << 28), -(1 << 20), 0, 1 << 18, -(1 << 31), 1 << 26]) & 0xFFFFFFFF
            if name == "top_step" and clock == 300:
                corr_load = 1
                correction = 0x7FFFFFFF
            rot_valid = 1 if clock >= 10 and rng.random() >= gap else 0
            if start or clock % 97 == 3:
                rot_valid = 1
            data = 0
            for n in range(4):
                if extent == 512:
                    value_i = rng.choice([-512, 511, rng.randint(-512, 511)])
                    value_q = rng.choice([-512, 511, rng.randint(-512, 511)])
                else:
                    value_i = rng.randint(-extent - 1, extent)
                    value_q = rng.randint(-extent - 1, extent)
                data |= (((value_i & 0x3FF) << 10) | (value_q & 0x3FF)) << (20 * n)
            vectors.append({
                "start": 1 if start else 0,
                "code_ready": code_ready,
                "rot_valid": rot_valid,
                "corr_load": corr_load,
                "chip_step": chip_step,
                "step_corr": correction,
                "block_length": block_length,
                "rot_data": data,
            })
    return vectors


def stim_word(stim):
    word = stim["start"]
    word = (word << 1) | stim["code_ready"]
    word = (word << 1) | stim["rot_valid"]
    word = (word << 1) | stim["corr_load"]
    word = (word << 32) | stim["chip_step"]
    word = (word << 32) | stim["step_corr"]
    word = (word << 16) | stim["block_length"]
    word = (word << 80) | stim["rot_data"]
    return word


def expect_word(out):
    word = out["early"]
    word = (word << 2) | out["count"]
    word = (word << 2) | out["use"]
    word = (word << 3) | out["dump"]
    word = (word << 1) | out["clear"]
    word = (word << 120) | out["data"]
    word = (word << 32) | out["chip_total"]
    word = (word << 32) | out["block_total"]
    word = (word << 32) | out["step_now"]
    return word


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=Path("build/interp"))
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    vectors = stimulus(args.seed)
    unit = Unit()
    expected = [unit.clock(clock, stim) for clock, stim in enumerate(vectors)]
    unit.stats["five"] += unit.run.five_point_cycles

    args.out.mkdir(parents=True, exist_ok=True)
    with open(args.out / "interp_stim.hex", "w") as handle:
        handle.write(f"{len(vectors):041x}\n")
        for stim in vectors:
            handle.write(f"{stim_word(stim):041x}\n")
    with open(args.out / "interp_expect.hex", "w") as handle:
        handle.write(f"{len(expected):057x}\n")
        for out in expected:
            handle.write(f"{expect_word(out):057x}\n")
    figures = " ".join(f"{key}={value}" for key, value in unit.stats.items())
    print(f"clocks={len(vectors)} {figures}")


if __name__ == "__main__":
    main()
