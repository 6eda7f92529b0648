"""Bit-true stream model of the Crewel-DSR despreader."""

import math
import sys
from collections import deque
from dataclasses import dataclass, field
from fractions import Fraction

import numpy as np

MASK32 = (1 << 32) - 1
FRACTION_BITS = 29
FOUR_SAMPLES = 4 << FRACTION_BITS
MIN_STEP = 0x1FE00000
# Valid cycles from the cycle that holds a block's last late point to the first cycle that
# uses its corrections, as the RTL gives them with smp_valid high in every cycle. Both units
# load in the same clock cycle, but the interpolator works on samples six cycles older than
# the rotator's input register.
CODE_LATENCY = 26
CARRIER_LATENCY = 32
DEFAULT_NUM_SLICES = 16


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return min(max(value, low), high)


def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def to_signed32(value):
    return wrap(value & MASK32, 32)


def round_half_away(value):
    if value >= 0:
        return math.floor(value + Fraction(1, 2))
    return -math.floor(-value + Fraction(1, 2))


# Register map

REG_ID = 0x000
REG_CTRL = 0x004
REG_STATUS = 0x008
REG_IRQ_ENABLE = 0x00C
REG_IRQ_STATUS = 0x010
REG_CARRIER_FREQ = 0x020
REG_CHIP_STEP = 0x024
REG_CODE_LENGTH = 0x028
REG_CODE_PHASE = 0x02C
REG_BLOCK_LENGTH = 0x030
REG_SHIFTS = 0x034
REG_LOOP_GAINS = 0x038
REG_TRACK_SLICE = 0x03C
REG_LOCK_THRESHOLD = 0x040
REG_SLICE_ENABLE = 0x044
REG_DEINT_ROWS = 0x048
REG_DEINT_COLS = 0x04C
REG_SYM_SKIP = 0x050
REG_BLOCK_COUNT = 0x060
REG_CHIP_COUNT = 0x064
REG_CODE_CORR = 0x068
REG_CARRIER_CORR = 0x06C
REG_TRACK_EARLY = 0x070
REG_TRACK_PROMPT = 0x074
REG_TRACK_LATE = 0x078
REG_TRACK_IQ = 0x07C
REG_SLICE_OFFSET = 0x080
REG_SLICE_ENERGY = 0x100
CODE_MEM_BASE = 0x1000
CODE_MEM_WORDS = 1024

CTRL_RX_ENABLE = 1 << 0
CTRL_CODE_RESTART = 1 << 1
CTRL_SYM_SYNC = 1 << 2

STATUS_LOCK = 1 << 0
STATUS_OVERFLOW = 1 << 1
STATUS_CODE_READY = 1 << 2
STATUS_CLK_LR = 1 << 3
STATUS_SYNCED = 1 << 4


@dataclass(frozen=True)
class Register:
    name: str
    address: int
    access: str
    reset: int | None
    mask: int
    core: bool = False
    stopped: bool = False


def register_map(num_slices=DEFAULT_NUM_SLICES):
    """Registers with reset values and the bits that read back."""
    registers = [
        Register("ID", REG_ID, "RO", 0x44535200 + num_slices, MASK32),
        # CODE_RESTART and SYM_SYNC are write-one pulses and read 0
        Register("CTRL", REG_CTRL, "RW", 0, CTRL_RX_ENABLE),
        Register("STATUS", REG_STATUS, "RO", None, 0x1F, core=True),
        Register("IRQ_ENABLE", REG_IRQ_ENABLE, "RW", 0, 0x7),
        Register("IRQ_STATUS", REG_IRQ_STATUS, "W1C", 0, 0x7),
        Register("CARRIER_FREQ", REG_CARRIER_FREQ, "RW", 0, MASK32),
        Register("CHIP_STEP", REG_CHIP_STEP, "RW", 0x30000000, MASK32),
        Register("CODE_LENGTH", REG_CODE_LENGTH, "RW", 0x3FF, 0x7FFF, stopped=True),
        Register("CODE_PHASE", REG_CODE_PHASE, "RW", 0, 0x7FFF),
        Register("BLOCK_LENGTH", REG_BLOCK_LENGTH, "RW", 0x3FF, 0xFFFF, stopped=True),
        Register("SHIFTS", REG_SHIFTS, "RW", 0, 0x0F0F),
        Register("LOOP_GAINS", REG_LOOP_GAINS, "RW", 0, 0x1F1F1F1F),
        Register("TRACK_SLICE", REG_TRACK_SLICE, "RW", 0, 0x1F),
        Register("LOCK_THRESHOLD", REG_LOCK_THRESHOLD, "RW", 0, MASK32),
        Register("SLICE_ENABLE", REG_SLICE_ENABLE, "RW", (1 << num_slices) - 1,
                 (1 << num_slices) - 1),
        Register("DEINT_ROWS", REG_DEINT_ROWS, "RW", 4, 0x3FFF, stopped=True),
        Register("DEINT_COLS", REG_DEINT_COLS, "RW", 1, 0x3FFF, stopped=True),
        Register("SYM_SKIP", REG_SYM_SKIP, "RW", 0, 0x3FFF),
        Register("BLOCK_COUNT", REG_BLOCK_COUNT, "RO", 0, MASK32, core=True),
        Register("CHIP_COUNT", REG_CHIP_COUNT, "RO", 0, MASK32, core=True),
        Register("CODE_CORR", REG_CODE_CORR, "RO", 0, MASK32, core=True),
        Register("CARRIER_CORR", REG_CARRIER_CORR, "RO", 0, MASK32, core=True),
        Register("TRACK_EARLY", REG_TRACK_EARLY, "RO", 0, MASK32, core=True),
        Register("TRACK_PROMPT", REG_TRACK_PROMPT, "RO", 0, MASK32, core=True),
        Register("TRACK_LATE", REG_TRACK_LATE, "RO", 0, MASK32, core=True),
        Register("TRACK_IQ", REG_TRACK_IQ, "RO", 0, MASK32, core=True),
    ]

    # Offsets and energies above NUM_SLICES read 0 and ignore writes
    for s in range(32):
        offset_name = f"SLICE_OFFSET[{s}]"
        energy_name = f"SLICE_ENERGY[{s}]"
        if s < num_slices:
            registers.append(Register(offset_name, REG_SLICE_OFFSET + 4 * s, "RW",
                                      (4 * s) % 64, 0x3F))
            registers.append(Register(energy_name, REG_SLICE_ENERGY + 4 * s, "RO",
                                      0, MASK32, core=True))
        else:
            registers.append(Register(offset_name, REG_SLICE_OFFSET + 4 * s, "RO", 0, 0))
            registers.append(Register(energy_name, REG_SLICE_ENERGY + 4 * s, "RO", 0, 0))
    return registers


def register_reset_values(num_slices=DEFAULT_NUM_SLICES):
    """Reset value of every mapped register by address (None where the value is live)."""
    return {register.address: register.reset for register in register_map(num_slices)}


# Configuration

@dataclass
class Config:
    """Register contents at the start of a run, as written over AXI."""
    registers: dict
    code_words: dict = field(default_factory=dict)
    num_slices: int = DEFAULT_NUM_SLICES

    @classmethod
    def reset(cls, num_slices=DEFAULT_NUM_SLICES):
        values = {address: value for address, value in register_reset_values(num_slices).items()
                  if value is not None}
        return cls(values, {}, num_slices)

    @classmethod
    def from_writes(cls, writes, num_slices=DEFAULT_NUM_SLICES):
        config = cls.reset(num_slices)
        for address, data in writes:
            config.write(address, data)
        return config

    def write(self, address, data):
        if CODE_MEM_BASE <= address < CODE_MEM_BASE + 4 * CODE_MEM_WORDS:
            self.code_words[(address - CODE_MEM_BASE) >> 2] = data & MASK32
            return
        for register in register_map(self.num_slices):
            if register.address == address:
                if register.access in ("RW",) and register.mask:
                    self.registers[address] = data & register.mask
                return
        raise ValueError(f"write to unmapped address {address:#x}")

    def bits(self, address, low=0, width=32):
        return (self.registers[address] >> low) & ((1 << width) - 1)

    @property
    def carrier_freq(self):
        return self.bits(REG_CARRIER_FREQ)

    @property
    def chip_step(self):
        return self.bits(REG_CHIP_STEP)

    @property
    def code_length(self):
        return self.bits(REG_CODE_LENGTH, 0, 15) + 1

    @property
    def code_phase(self):
        return self.bits(REG_CODE_PHASE, 0, 15)

    @property
    def block_length(self):
        return max(self.bits(REG_BLOCK_LENGTH, 0, 16), 255) + 1

    @property
    def dump_shift(self):
        return min(self.bits(REG_SHIFTS, 0, 4), 12)

    @property
    def sym_shift(self):
        return self.bits(REG_SHIFTS, 8, 4)

    @property
    def code_gains(self):
        return self.bits(REG_LOOP_GAINS, 0, 5), self.bits(REG_LOOP_GAINS, 8, 5)

    @property
    def carrier_gains(self):
        return self.bits(REG_LOOP_GAINS, 16, 5), self.bits(REG_LOOP_GAINS, 24, 5)

    @property
    def track_slice(self):
        return min(self.bits(REG_TRACK_SLICE, 0, 5), self.num_slices - 1)

    @property
    def lock_threshold(self):
        return self.bits(REG_LOCK_THRESHOLD)

    def slice_enabled(self, s):
        return bool((self.bits(REG_SLICE_ENABLE) >> s) & 1)

    def slice_offset(self, s):
        return self.bits(REG_SLICE_OFFSET + 4 * s, 0, 6)

    @property
    def deint_rows(self):
        return max(self.bits(REG_DEINT_ROWS, 0, 14), 1)

    @property
    def deint_cols(self):
        return max(self.bits(REG_DEINT_COLS, 0, 14), 1)

    @property
    def sym_skip(self):
        return self.bits(REG_SYM_SKIP, 0, 14)


# Input samples

def unpack_samples(words):
    """smp_data words of the valid cycles -> I and Q of every sample (int64 arrays)."""
    words = np.asarray(words, dtype=np.uint64)
    lanes = np.arange(4, dtype=np.uint64)
    i_bytes = (words[:, None] >> (16 * lanes + 8)) & np.uint64(0xFF)
    q_bytes = (words[:, None] >> (16 * lanes)) & np.uint64(0xFF)
    i_values = i_bytes.astype(np.int64).reshape(-1)
    q_values = q_bytes.astype(np.int64).reshape(-1)
    i_values = np.where(i_values >= 128, i_values - 256, i_values)
    q_values = np.where(q_values >= 128, q_values - 256, q_values)
    return i_values, q_values


def pack_samples(i_values, q_values):
    """Signed 8-bit I and Q, four samples a cycle -> smp_data words."""
    i_bytes = np.asarray(i_values, dtype=np.int64).reshape(-1, 4) & 0xFF
    q_bytes = np.asarray(q_values, dtype=np.int64).reshape(-1, 4) & 0xFF
    words = np.zeros(i_bytes.shape[0], dtype=np.uint64)
    for lane in range(4):
        words |= i_bytes[:, lane].astype(np.uint64) << np.uint64(16 * lane + 8)
        words |= q_bytes[:, lane].astype(np.uint64) << np.uint64(16 * lane)
    return words


# Rotator

def sine_table():
    values = [math.floor(255 * math.sin(2 * math.pi * (k + 0.5) / 1024) + 0.5) for k in range(256)]
    return np.array(values, dtype=np.int64)


SINE = sine_table()


def sin_cos(phase):
    """Phase words -> signed 9-bit sin and cos of 2*pi*(a+0.5)/1024, a = phase[31:22]."""
    angle = (np.asarray(phase, dtype=np.int64) >> 22) & 0x3FF
    quadrant = angle >> 8
    forward = SINE[angle & 0xFF]
    reverse = SINE[255 - (angle & 0xFF)]
    sin = np.choose(quadrant, [forward, reverse, -forward, -reverse])
    cos = np.choose(quadrant, [reverse, -forward, -reverse, forward])
    return sin, cos


def rotate(i_values, q_values, phase):
    """Derotate samples by exp(-j*theta) -> signed 10-bit I and Q."""
    sin, cos = sin_cos(phase)
    i_rotated = i_values * cos + q_values * sin
    q_rotated = q_values * cos - i_values * sin
    return sat((i_rotated + 64) >> 7, 10), sat((q_rotated + 64) >> 7, 10)


def open_loop_phases(num_samples, carrier_freq):
    return (np.arange(num_samples, dtype=np.int64) * (carrier_freq & MASK32)) & MASK32


# Interpolator

def interp_coefficients():
    """Cubic Lagrange taps at -1, 0, 1, 2 for the 32 filter phases, scaled by 256."""
    table = []
    for p in range(32):
        u = Fraction(p, 32)
        taps = [-u * (u - 1) * (u - 2) / 6,
                (u + 1) * (u - 1) * (u - 2) / 2,
                -(u + 1) * u * (u - 2) / 2,
                (u + 1) * u * (u - 1) / 6]
        table.append([round_half_away(256 * tap) for tap in taps])
    return np.array(table, dtype=np.int64)


COEFFICIENTS = interp_coefficients()


def pad_history(i_values, q_values, tail=8):
    """Prepend s[-1] = 0 and append zeros for taps past the last sample."""
    pad_front = np.zeros(1, dtype=np.int64)
    pad_back = np.zeros(tail, dtype=np.int64)
    return (np.concatenate([pad_front, i_values, pad_back]),
            np.concatenate([pad_front, q_values, pad_back]))


def interpolate(history_i, history_q, positions):
    """Interpolants at absolute positions (2^-29 sample units) from padded rotated samples."""
    positions = np.asarray(positions, dtype=np.int64)
    sample = positions >> FRACTION_BITS
    phase = (positions >> 24) & 0x1F
    taps = COEFFICIENTS[phase]
    # history index of s[n-1] is n because of the leading zero
    index = sample[:, None] + np.arange(4)
    i_sum = (taps * history_i[index]).sum(axis=1)
    q_sum = (taps * history_q[index]).sum(axis=1)
    return sat((i_sum + 128) >> 8, 10), sat((q_sum + 128) >> 8, 10)


def step_in_force(chip_step, code_corr):
    return min(max(chip_step + code_corr, MIN_STEP), MASK32)


def chip_timing(t, step):
    """One valid cycle of the timing accumulator -> point offsets in the cycle and the next t."""
    points = []
    x = t
    while x < FOUR_SAMPLES:
        points.append(x)
        x += step
    return points, x - FOUR_SAMPLES


def open_loop_points(num_cycles, step):
    """Points x_m = m*s of a run at constant step -> positions, cycles, fifth-point flags."""
    count = -(-num_cycles * FOUR_SAMPLES // step)
    positions = np.arange(count, dtype=np.int64) * step
    cycles = positions >> 31
    return positions, cycles, fifth_points(cycles)


def fifth_points(cycles):
    """Flag the fifth point of every cycle that holds five."""
    cycles = np.asarray(cycles, dtype=np.int64)
    fifth = np.zeros(cycles.shape, dtype=bool)
    if cycles.size >= 5:
        fifth[4:] = cycles[4:] == cycles[:-4]
    return fifth


# Chip assembler

@dataclass
class Chips:
    entry_cycle: np.ndarray
    slot: np.ndarray
    skipped: np.ndarray

    def __len__(self):
        return len(self.entry_cycle)


def assemble_chips(cycles, fifth):
    """Chip k takes points 2k, 2k+1, 2k+2 and enters in the cycle of its L point."""
    cycles = np.asarray(cycles, dtype=np.int64)
    fifth = np.asarray(fifth, dtype=bool)
    count = max((len(cycles) - 1) // 2, 0)
    late = 2 * np.arange(count) + 2
    entry = cycles[late]
    skipped = fifth[late - 2] | fifth[late - 1] | fifth[late]
    slot = np.zeros(count, dtype=np.int64)
    if count:
        first = np.concatenate([[True], entry[1:] != entry[:-1]])
        start = np.maximum.accumulate(np.where(first, np.arange(count), 0))
        slot = np.arange(count) - start
    return Chips(entry, slot, skipped)


def chip_values(history_i, history_q, positions, first, last):
    """Interpolants of chips first..last-1 as columns EI, EQ, PI, PQ, LI, LQ."""
    count = last - first
    used = np.asarray(positions[2 * first:2 * last + 1], dtype=np.int64)
    i_values, q_values = interpolate(history_i, history_q, used)
    values = np.empty((count, 6), dtype=np.int64)
    for arm in range(3):
        values[:, 2 * arm] = i_values[arm:arm + 2 * count:2]
        values[:, 2 * arm + 1] = q_values[arm:arm + 2 * count:2]
    return values


# Code

def code_signs(code_words, length, phase, offset, chips):
    """+1 for code bit 0 and -1 for bit 1, for the chips correlated at this offset."""
    index = (phase + np.asarray(chips, dtype=np.int64) + offset) % length
    words = np.array([code_words.get(w, 0) for w in range((length + 31) // 32)], dtype=np.int64)
    bits = (words[index >> 5] >> (index & 31)) & 1
    return 1 - 2 * bits


# Slices

@dataclass
class Dumps:
    """One slice's dumps, one row per block."""
    values: np.ndarray
    early: np.ndarray
    prompt: np.ndarray
    late: np.ndarray


def slice_dumps(values, skipped, signs, block_length, dump_shift):
    """Block sums of the summed chips, dumped to 16 bits, and E, P and L energies."""
    blocks = len(values) // block_length
    used = blocks * block_length
    terms = values[:used] * (signs[:used] * ~skipped[:used])[:, None]
    sums = wrap(terms.reshape(blocks, block_length, 6).sum(axis=1), 28)
    dumped = sat(sums >> dump_shift, 16)
    energy = dumped[:, 0::2] ** 2 + dumped[:, 1::2] ** 2
    return Dumps(dumped, energy[:, 0], energy[:, 1], energy[:, 2])


# Loop engine

def code_discriminator(early, late):
    total = early + late
    if total == 0:
        return 0
    return ((late - early) << 14) >> (total.bit_length() - 1)


def carrier_discriminator(prompt_i, prompt_q):
    amplitude = max(abs(prompt_i), abs(prompt_q))
    if amplitude == 0:
        return 0
    product = prompt_q if prompt_i >= 0 else -prompt_q
    return sat((product << 14) >> (amplitude.bit_length() - 1), 16)


class LoopFilter:
    """Second-order loop filter with shift gains (0 = off, g = multiply by 2^(g-1))."""

    def __init__(self, proportional_gain, integral_gain):
        self.proportional_gain = proportional_gain
        self.integral_gain = integral_gain
        self.integrator = 0
        self.output = 0

    @staticmethod
    def scale(error, gain):
        return error << (gain - 1) if gain else 0

    def update(self, error):
        proportional = self.scale(error, self.proportional_gain)
        self.integrator = sat(self.integrator + self.scale(error, self.integral_gain), 48)
        self.output = sat(self.integrator + proportional, 48)
        return self.correction

    @property
    def correction(self):
        return self.output >> 16


class LockDetector:
    """Lock after 4 blocks in a row at or above threshold, loss after 4 below."""
    RUN = 4

    def __init__(self, threshold):
        self.threshold = threshold
        self.locked = False
        self.run = 0

    def update(self, prompt_energy):
        agrees = (prompt_energy >= self.threshold) == self.locked
        self.run = 0 if agrees else self.run + 1
        if self.run == self.RUN:
            self.locked = not self.locked
            self.run = 0
            return True
        return False


def soft_symbol(prompt_i, sym_shift):
    return sat(prompt_i >> sym_shift, 8)


# Reorder buffer

def frame_positions(rows, cols):
    """Byte position in the frame of each symbol (row order in, column order out)."""
    return [(i % cols) * rows + i // cols for i in range(rows * cols)]


def frame_words(symbols, rows, cols):
    """One frame of soft symbols -> its symbol port words, byte 4j in bits 7:0 of word j."""
    frame = bytearray(rows * cols)
    for symbol, position in zip(symbols, frame_positions(rows, cols)):
        frame[position] = symbol & 0xFF
    return [int.from_bytes(frame[4 * j:4 * j + 4], "little") for j in range(len(frame) // 4)]


@dataclass
class ReorderResult:
    words: list
    frames: int
    dropped: int
    overflow: bool


def reorder(symbols, rows, cols, skip, symbol_cycles=None, read_delay=2):
    """Frames after SYM_SYNC at start, for a reader that never stalls.

    A frame needs a free half at its first symbol. The half of a complete frame is held
    until read_delay cycles plus one cycle per word after its last symbol.
    """
    size = rows * cols
    word_count = size // 4
    if symbol_cycles is None:
        symbol_cycles = [i << 20 for i in range(len(symbols))]
    words = []
    frames = dropped = 0
    busy_until = []
    reader_free = 0
    position = skip
    while position + size <= len(symbols):
        start_cycle = symbol_cycles[position]
        busy_until = [cycle for cycle in busy_until if cycle > start_cycle]
        frame = symbols[position:position + size]
        position += size
        if len(busy_until) >= 2:
            dropped += 1
            continue
        complete = symbol_cycles[position - 1]
        read_start = max(complete + read_delay, reader_free)
        reader_free = read_start + word_count
        busy_until.append(reader_free)
        frame_data = frame_words(frame, rows, cols)
        words.extend((word, j == word_count - 1) for j, word in enumerate(frame_data))
        frames += 1
    return ReorderResult(words, frames, dropped, dropped > 0)


# Receiver

@dataclass
class Block:
    end_cycle: int
    end_slot: int
    early: int
    prompt: int
    late: int
    prompt_i: int
    prompt_q: int
    code_error: int
    carrier_error: int
    code_corr: int
    carrier_corr: int
    symbol: int
    lock: bool


@dataclass
class Run:
    config: Config
    blocks: list
    chips: Chips
    positions: np.ndarray
    cycles: np.ndarray
    fifth: np.ndarray
    steps: np.ndarray
    freqs: np.ndarray
    history_i: np.ndarray
    history_q: np.ndarray
    slices: dict
    symbols: list
    reorder: ReorderResult
    registers: dict


class Receiver:
    """Closed-loop stream model, one valid cycle at a time.

    The code correction of a block is in force from valid cycle c + code_latency and the
    carrier correction from c + carrier_latency, c being the cycle in which its last chip
    entered. Points are interpolated once the next cycle is rotated, because the last tap of
    a point can lie in that cycle.
    """

    def __init__(self, config, code_latency=CODE_LATENCY, carrier_latency=CARRIER_LATENCY):
        if min(code_latency, carrier_latency) < 2:
            raise ValueError("latency below 2 cycles is not modelled")
        self.config = config
        self.code_latency = code_latency
        self.carrier_latency = carrier_latency

    def run(self, smp_words):
        config = self.config
        i_in, q_in = unpack_samples(smp_words)
        num_cycles = len(i_in) // 4
        history_i = np.zeros(len(i_in) + 9, dtype=np.int64)
        history_q = np.zeros(len(i_in) + 9, dtype=np.int64)

        track = config.track_slice
        track_on = config.slice_enabled(track)
        track_offset = config.slice_offset(track)
        block_length = config.block_length
        code_filter = LoopFilter(*config.code_gains)
        carrier_filter = LoopFilter(*config.carrier_gains)
        lock = LockDetector(config.lock_threshold)

        code_pending = deque()
        carrier_pending = deque()
        code_corr = carrier_corr = 0
        phase = 0
        t = 0
        positions, cycles, fifth = [], [], []
        steps = np.zeros(num_cycles, dtype=np.int64)
        freqs = np.zeros(num_cycles, dtype=np.int64)
        chip_count = 0
        slot_of_chip = []
        ended = None
        blocks = []
        lanes = np.arange(4, dtype=np.int64)

        def finish_block(end_cycle, end_slot):
            first = len(blocks) * block_length
            last = first + block_length
            values = chip_values(history_i, history_q, positions, first, last)
            skipped = block_skips(first, last)
            signs = code_signs(config.code_words, config.code_length, config.code_phase,
                               track_offset, np.arange(first, last))
            dumps = slice_dumps(values, skipped, signs, block_length, config.dump_shift)
            early, prompt, late = (int(dumps.early[0]), int(dumps.prompt[0]),
                                   int(dumps.late[0]))
            prompt_i, prompt_q = int(dumps.values[0, 2]), int(dumps.values[0, 3])
            code_error = code_discriminator(early, late)
            carrier_error = carrier_discriminator(prompt_i, prompt_q)
            new_code = code_filter.update(code_error)
            new_carrier = carrier_filter.update(carrier_error)
            code_pending.append((end_cycle + self.code_latency, new_code))
            carrier_pending.append((end_cycle + self.carrier_latency, new_carrier))
            lock.update(prompt)
            blocks.append(Block(end_cycle, end_slot, early, prompt, late, prompt_i, prompt_q,
                                code_error, carrier_error, new_code, new_carrier,
                                soft_symbol(prompt_i, config.sym_shift), lock.locked))

        def block_skips(first, last):
            flags = np.asarray(fifth[2 * first:2 * last + 1], dtype=bool)
            return flags[0:-1:2] | flags[1::2] | flags[2::2]

        for c in range(num_cycles):
            while code_pending and code_pending[0][0] <= c:
                _, code_corr = code_pending.popleft()
            while carrier_pending and carrier_pending[0][0] <= c:
                _, carrier_corr = carrier_pending.popleft()
            freq = (config.carrier_freq + carrier_corr) & MASK32
            step = step_in_force(config.chip_step, code_corr)
            steps[c] = step
            freqs[c] = freq

            # rotate this cycle
            sample_phase = (phase + lanes * freq) & MASK32
            rotated_i, rotated_q = rotate(i_in[4 * c:4 * c + 4], q_in[4 * c:4 * c + 4],
                                          sample_phase)
            history_i[4 * c + 1:4 * c + 5] = rotated_i
            history_q[4 * c + 1:4 * c + 5] = rotated_q
            phase = (phase + 4 * freq) & MASK32

            # the block that ended last cycle now has every tap
            if ended is not None:
                finish_block(*ended)
                ended = None

            # timing and chip entry
            offsets, t = chip_timing(t, step)
            base = c * FOUR_SAMPLES
            slot = 0
            for n, offset in enumerate(offsets):
                index = len(positions)
                positions.append(base + offset)
                cycles.append(c)
                fifth.append(n == 4)
                if index >= 2 and index % 2 == 0:
                    chip_count += 1
                    slot_of_chip.append(slot)
                    if track_on and chip_count % block_length == 0:
                        ended = (c, slot)
                    slot += 1

        if ended is not None:
            finish_block(*ended)

        positions = np.array(positions, dtype=np.int64)
        cycles = np.array(cycles, dtype=np.int64)
        fifth = np.array(fifth, dtype=bool)
        chips = assemble_chips(cycles, fifth)
        if not np.array_equal(chips.slot, np.array(slot_of_chip, dtype=np.int64)):
            raise AssertionError("chip slots of the accumulator and the assembler differ")
        return finish_run(config, blocks, chips, positions, cycles, fifth, steps, freqs,
                          history_i, history_q, code_filter, carrier_filter)


def all_slice_dumps(config, chips, positions, history_i, history_q):
    values = chip_values(history_i, history_q, positions, 0, len(chips))
    result = {}
    for s in range(config.num_slices):
        if not config.slice_enabled(s):
            continue
        signs = code_signs(config.code_words, config.code_length, config.code_phase,
                           config.slice_offset(s), np.arange(len(chips)))
        result[s] = slice_dumps(values, chips.skipped, signs, config.block_length,
                                config.dump_shift)
    return result


def finish_run(config, blocks, chips, positions, cycles, fifth, steps, freqs,
               history_i, history_q, code_filter, carrier_filter):
    slices = all_slice_dumps(config, chips, positions, history_i, history_q)
    symbols = [block.symbol for block in blocks]
    symbol_cycles = [block.end_cycle for block in blocks]
    frames = reorder(symbols, config.deint_rows, config.deint_cols, config.sym_skip,
                     symbol_cycles)

    registers = {
        REG_BLOCK_COUNT: (len(chips) // config.block_length) & MASK32,
        REG_CHIP_COUNT: len(chips) & MASK32,
        REG_CODE_CORR: code_filter.correction & MASK32,
        REG_CARRIER_CORR: carrier_filter.correction & MASK32,
    }
    if blocks:
        last = blocks[-1]
        registers[REG_TRACK_EARLY] = last.early
        registers[REG_TRACK_PROMPT] = last.prompt
        registers[REG_TRACK_LATE] = last.late
        registers[REG_TRACK_IQ] = ((last.prompt_q & 0xFFFF) << 16) | (last.prompt_i & 0xFFFF)
        registers[REG_STATUS] = (STATUS_LOCK if last.lock else 0) | STATUS_CODE_READY | STATUS_SYNCED
    for s, dumps in slices.items():
        registers[REG_SLICE_ENERGY + 4 * s] = int(dumps.prompt[-1]) if len(dumps.prompt) else 0
    return Run(config, blocks, chips, positions, cycles, fifth, steps, freqs, history_i,
               history_q, slices, symbols, frames, registers)


def open_loop(config, smp_words):
    """Whole-run model at constant step and frequency (both loops off), vectorized."""
    i_in, q_in = unpack_samples(smp_words)
    num_cycles = len(i_in) // 4
    rotated_i, rotated_q = rotate(i_in, q_in, open_loop_phases(len(i_in), config.carrier_freq))
    history_i, history_q = pad_history(rotated_i, rotated_q)
    step = step_in_force(config.chip_step, 0)
    positions, cycles, fifth = open_loop_points(num_cycles, step)
    chips = assemble_chips(cycles, fifth)

    slices = all_slice_dumps(config, chips, positions, history_i, history_q)
    block_length = config.block_length
    lock = LockDetector(config.lock_threshold)
    code_filter = LoopFilter(0, 0)
    carrier_filter = LoopFilter(0, 0)
    blocks = []
    track = config.track_slice
    if track in slices:
        dumps = slices[track]
        for b in range(len(dumps.prompt)):
            last_chip = (b + 1) * block_length - 1
            early, prompt, late = int(dumps.early[b]), int(dumps.prompt[b]), int(dumps.late[b])
            prompt_i, prompt_q = int(dumps.values[b, 2]), int(dumps.values[b, 3])
            lock.update(prompt)
            blocks.append(Block(int(chips.entry_cycle[last_chip]), int(chips.slot[last_chip]),
                                early, prompt, late, prompt_i, prompt_q,
                                code_discriminator(early, late),
                                carrier_discriminator(prompt_i, prompt_q), 0, 0,
                                soft_symbol(prompt_i, config.sym_shift), lock.locked))
    steps = np.full(num_cycles, step, dtype=np.int64)
    freqs = np.full(num_cycles, config.carrier_freq & MASK32, dtype=np.int64)
    return finish_run(config, blocks, chips, positions, cycles, fifth, steps, freqs,
                      history_i, history_q, code_filter, carrier_filter)


# Case files

def read_hex(path):
    entries = []
    with open(path) as file:
        for line in file:
            text = line.split("//")[0].strip().replace("_", "")
            if text:
                entries.extend(int(word, 16) for word in text.split())
    return entries


def read_case(prefix, num_slices=DEFAULT_NUM_SLICES):
    """Case files NAME.*.hex -> (config, start CTRL value, smp words, sym words, info)."""
    writes = []
    ctrl = None
    for entry in read_hex(f"{prefix}.cfg.hex"):
        address, data = entry >> 32, entry & MASK32
        if address == MASK32:
            ctrl = data
            break
        writes.append((address, data))
    config = Config.from_writes(writes, num_slices)
    samples = read_hex(f"{prefix}.smp.hex")
    symbols = read_hex(f"{prefix}.sym.hex")
    info = read_hex(f"{prefix}.info.hex")
    words = samples[1:1 + samples[0]]
    info = info[1:1 + info[0]]
    # The bench sends the sample file again and again up to the cycles that info[7] gives
    if len(info) > 7 and info[7] > len(words):
        words = (words * -(-info[7] // len(words)))[:info[7]]
    return config, ctrl, words, symbols[1:1 + symbols[0]], info


def run_model(config, smp_words, code_latency=CODE_LATENCY, carrier_latency=CARRIER_LATENCY):
    closed = any(config.code_gains) or any(config.carrier_gains)
    if closed:
        return Receiver(config, code_latency, carrier_latency).run(smp_words)
    return open_loop(config, smp_words)


def symbol_port_words(run):
    return [(int(last) << 32) | word for word, last in run.reorder.words]


# Self-test

def check(condition, message):
    if not condition:
        raise AssertionError(message)


def test_tables():
    check(SINE.min() > 0 and SINE.max() <= 255, "sine table range")
    check(SINE[0] == 1 and SINE[255] == 255, "sine table ends")
    phases = np.arange(1024, dtype=np.int64) << 22
    sin, cos = sin_cos(phases)
    angle = 2 * np.pi * (np.arange(1024) + 0.5) / 1024
    check(np.abs(sin - 255 * np.sin(angle)).max() <= 0.5, "sin quadrants")
    check(np.abs(cos - 255 * np.cos(angle)).max() <= 0.5, "cos quadrants")
    check(COEFFICIENTS[0].tolist() == [0, 256, 0, 0], "coefficients at phase 0")
    check(np.abs(COEFFICIENTS).max() < 512, "coefficients fit 10 bits")
    sums = COEFFICIENTS.sum(axis=1)
    check(sums.min() >= 255 and sums.max() <= 257, "coefficient sums")


def test_rotator():
    generator = np.random.RandomState(1)
    i_values = generator.randint(-128, 128, 4000).astype(np.int64)
    q_values = generator.randint(-128, 128, 4000).astype(np.int64)
    phases = generator.randint(0, 1 << 32, 4000, dtype=np.int64)
    i_out, q_out = rotate(i_values, q_values, phases)
    sin, cos = sin_cos(phases)
    exact = (i_values + 1j * q_values) * (cos - 1j * sin) / 128
    check(np.abs(i_out - exact.real).max() <= 0.5 + 1e-9, "rotator I rounding")
    check(np.abs(q_out - exact.imag).max() <= 0.5 + 1e-9, "rotator Q rounding")
    check(i_out.max() <= 511 and i_out.min() >= -512, "rotator width")
    i_edge, q_edge = rotate(np.array([-128]), np.array([-128]), np.array([(1 << 32) - (1 << 28)]))
    check(abs(int(i_edge[0])) <= 512 and abs(int(q_edge[0])) <= 512, "rotator corner")


def test_interpolator():
    ramp = np.arange(64, dtype=np.int64) * 4 - 100
    history_i, history_q = pad_history(ramp, -ramp)
    positions = (np.arange(5, 50, dtype=np.int64) << FRACTION_BITS) + (7 << 24)
    i_values, q_values = interpolate(history_i, history_q, positions)
    expected = 4 * (positions / 2.0 ** FRACTION_BITS) - 100
    check(np.abs(i_values - expected).max() <= 1, "interpolated ramp")
    check(np.abs(q_values + expected).max() <= 1, "interpolated ramp Q")
    whole = np.arange(1, 50, dtype=np.int64) << FRACTION_BITS
    i_values, _ = interpolate(history_i, history_q, whole)
    check(np.array_equal(i_values, ramp[1:50]), "interpolation at whole samples")
    first, _ = interpolate(history_i, history_q, np.array([0], dtype=np.int64))
    check(int(first[0]) == ramp[0], "sample before the start reads 0")


def test_timing():
    for step in (0x30000000, 0x20000000, 0xF0000000, MIN_STEP, 0x1FF7CED9, 0x2A3D70A4):
        cycles = 700
        t = 0
        positions, counts = [], []
        for c in range(cycles):
            offsets, t = chip_timing(t, step)
            positions.extend(c * FOUR_SAMPLES + x for x in offsets)
            counts.append(len(offsets))
        expected, expected_cycles, fifth = open_loop_points(cycles, step)
        check(np.array_equal(np.array(positions), expected), f"accumulator at step {step:#x}")
        check(max(counts) <= 5, "at most five points a cycle")
        check((max(counts) == 5) == (step < FOUR_SAMPLES // 4), "five points only below 1.0")
        check(int(fifth.sum()) == counts.count(5), "fifth points flagged")
        chips = assemble_chips(expected_cycles, fifth)
        check(chips.slot.max() <= 2, "chip slots")
        check(np.all(chips.skipped[chips.slot == 2]), "slot 2 is always skipped")
        summed = np.bincount(chips.entry_cycle[~chips.skipped], minlength=cycles)
        check(summed.max() <= 2, "at most two summed chips a cycle")


def test_code():
    words = {0: 0x0000000F, 1: 0x80000001}
    signs = code_signs(words, 40, 0, 0, np.arange(80))
    check(signs[:4].tolist() == [-1] * 4 and signs[4] == 1, "code bits of word 0")
    check(signs[32] == -1 and signs[33] == 1 and signs[39] == 1, "code bits of word 1")
    check(signs[40] == -1 and signs[44] == 1, "code wraps at its length")
    shifted = code_signs(words, 40, 30, 2, np.arange(4))
    check(shifted.tolist() == [-1, 1, 1, 1], "code phase and slice offset")


def test_slices():
    values = np.ones((600, 6), dtype=np.int64) * 500
    skipped = np.zeros(600, dtype=bool)
    skipped[5] = True
    signs = np.ones(600, dtype=np.int64)
    dumps = slice_dumps(values, skipped, signs, 256, 0)
    check(len(dumps.prompt) == 2, "complete blocks only")
    check(int(dumps.values[0, 0]) == 32767 and int(dumps.values[1, 0]) == 32767, "dump saturates")
    dumps = slice_dumps(values, skipped, signs, 256, 3)
    check(int(dumps.values[0, 0]) == (255 * 500) >> 3, "skipped chip adds nothing")
    check(int(dumps.values[1, 0]) == (256 * 500) >> 3, "dump shift")
    check(int(dumps.prompt[1]) == 2 * (16000 ** 2), "prompt energy")
    negative = slice_dumps(-values, skipped, signs, 256, 4)
    check(int(negative.values[1, 0]) == -(256 * 500) >> 4, "arithmetic dump shift")


def test_loop():
    check(code_discriminator(0, 0) == 0, "code discriminator at zero")
    check(carrier_discriminator(0, 0) == 0, "carrier discriminator at zero")
    generator = np.random.RandomState(2)
    for _ in range(3000):
        early = int(generator.randint(0, 1 << 31)) >> int(generator.randint(0, 31))
        late = int(generator.randint(0, 1 << 31)) >> int(generator.randint(0, 31))
        error = code_discriminator(early, late)
        check(abs(error) < (1 << 15), "code discriminator width")
        if early + late:
            ratio = (late - early) / (early + late) * (1 << 14)
            scale = (early + late) / (1 << ((early + late).bit_length() - 1))
            check(abs(error - ratio * scale) <= 1, "code discriminator value")
        prompt_i = int(generator.randint(-32768, 32768))
        prompt_q = int(generator.randint(-32768, 32768))
        error = carrier_discriminator(prompt_i, prompt_q)
        check(-32768 <= error <= 32767, "carrier discriminator width")
    check(carrier_discriminator(-5, -32768) == 16384, "carrier discriminator edge")
    check(carrier_discriminator(-1, 3) == -3 << 13, "sgn(I) times Q")

    loop = LoopFilter(3, 2)
    check(loop.update(1 << 16) == 6, "filter output")
    check(loop.integrator == 2 << 16, "filter integrator")
    saturating = LoopFilter(31, 31)
    for _ in range(8):
        saturating.update(32767)
    check(saturating.output == (1 << 47) - 1, "filter saturates")
    check(saturating.correction == ((1 << 47) - 1) >> 16, "correction is the top 32 bits")

    lock = LockDetector(100)
    history = []
    for energy in [100, 200, 300, 99, 100, 100, 100, 100, 0, 0, 0, 200, 0, 0, 0, 0]:
        lock.update(energy)
        history.append(int(lock.locked))
    check(history == [0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 1, 1, 1, 1, 0], "lock rule")
    check(soft_symbol(-32768, 0) == -128 and soft_symbol(32767, 7) == 127, "symbol saturates")
    check(soft_symbol(-1, 4) == -1 and soft_symbol(1000, 3) == 125, "symbol shift")


def test_reorder():
    check(frame_positions(2, 4) == [0, 2, 4, 6, 1, 3, 5, 7], "column order")
    words = frame_words(list(range(8)), 2, 4)
    check(words == [0x05010400, 0x07030602], "frame words")
    result = reorder(list(range(1, 30)), 2, 4, 3)
    check(result.frames == 3 and len(result.words) == 6, "frames after the skip")
    check(result.words[0] == (0x09050804, False) and result.words[1] == (0x0B070A06, True),
          "first frame")
    crowded = reorder(list(range(40)), 2, 2, 0, symbol_cycles=list(range(40)), read_delay=20)
    check(crowded.overflow and crowded.frames + crowded.dropped == 10, "overflow drops frames")


def test_registers():
    values = register_reset_values(16)
    check(values[REG_ID] == 0x44535210, "ID")
    check(values[REG_CHIP_STEP] == 0x30000000 and values[REG_CODE_LENGTH] == 0x3FF, "defaults")
    check(values[REG_SLICE_OFFSET + 4 * 15] == 60 and values[REG_SLICE_OFFSET + 4 * 16] == 0,
          "slice offsets")
    check(register_reset_values(6)[REG_SLICE_ENABLE] == 0x3F, "slice enable")
    config = Config.reset()
    check(config.block_length == 1024 and config.code_length == 1024, "effective lengths")
    config.write(REG_BLOCK_LENGTH, 17)
    check(config.block_length == 256, "short blocks act as 256")
    config.write(REG_SHIFTS, 0xFFFF)
    check(config.dump_shift == 12 and config.sym_shift == 15, "shift fields")
    config.write(REG_TRACK_SLICE, 31)
    check(config.track_slice == 15, "tracking slice limit")


def test_engine_matches_open_loop():
    generator = np.random.RandomState(3)
    writes = [(REG_CHIP_STEP, 0x1FFBE76D), (REG_CARRIER_FREQ, 0x01234567),
              (REG_CODE_LENGTH, 300 - 1), (REG_BLOCK_LENGTH, 256), (REG_SHIFTS, 0x0701),
              (REG_TRACK_SLICE, 2), (REG_LOCK_THRESHOLD, 1000), (REG_DEINT_COLS, 4),
              (REG_DEINT_ROWS, 1), (REG_SYM_SKIP, 1)]
    writes += [(CODE_MEM_BASE + 4 * w, int(generator.randint(0, 1 << 32, dtype=np.int64)))
               for w in range(10)]
    config = Config.from_writes(writes)
    i_values = generator.randint(-100, 100, 4 * 1500)
    q_values = generator.randint(-100, 100, 4 * 1500)
    words = pack_samples(i_values, q_values)
    reference = open_loop(config, words)
    stepped = Receiver(config).run(words)
    check(np.array_equal(reference.positions, stepped.positions), "point positions")
    check(np.array_equal(reference.history_i, stepped.history_i), "rotated samples")
    check(len(reference.blocks) == len(stepped.blocks) > 8, "block count")
    for a, b in zip(reference.blocks, stepped.blocks):
        check(a == b, "block results")
    for s in reference.slices:
        check(np.array_equal(reference.slices[s].values, stepped.slices[s].values), "slice dumps")
    check(reference.reorder.words == stepped.reorder.words, "symbol words")
    check(int(reference.chips.skipped.sum()) > 0, "fifth points seen")
    i_back, q_back = unpack_samples(words)
    check(np.array_equal(i_back, i_values) and np.array_equal(q_back, q_values), "sample packing")


TESTS = [test_tables, test_rotator, test_interpolator, test_timing, test_code, test_slices,
         test_loop, test_reorder, test_registers, test_engine_matches_open_loop]


def self_test():
    failed = 0
    for test in TESTS:
        try:
            test()
            print(f"pass  {test.__name__}")
        except AssertionError as error:
            failed += 1
            print(f"FAIL  {test.__name__}: {error}")
    print(f"{len(TESTS) - failed} passed, {failed} failed")
    return failed == 0


def replay(prefix, num_slices=DEFAULT_NUM_SLICES):
    """Run the model on a case's files, compare with its symbol words and print the end state."""
    config, _, words, port, info = read_case(prefix, num_slices)
    run = run_model(config, words)
    same = symbol_port_words(run) == port
    print(f"{prefix}: {len(words)} cycles, {len(run.blocks)} blocks, "
          f"{run.reorder.frames} frames, symbol words {'match' if same else 'DIFFER'}")
    names = {register.address: register.name for register in register_map(num_slices)}
    for address, value in sorted(run.registers.items()):
        print(f"  {names[address]:<18} {value & MASK32:08x}")
    return same


if __name__ == "__main__":
    if len(sys.argv) > 1:
        sys.exit(0 if all([replay(prefix) for prefix in sys.argv[1:]]) else 1)
    sys.exit(0 if self_test() else 1)
