#!/usr/bin/env python3
import argparse
import math
import os
import random
import struct
import sys
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import fpc

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")


# FP32 WORDS

def float_to_word(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def exact_word(value):
    """FP32 word of an exact rational value, which must be representable."""
    word = float_to_word(float(value))
    if struct.unpack("<f", struct.pack("<I", word))[0] != value:
        raise ValueError("%s is not an FP32 value" % value)
    return word


def lsb_word(numerator, denominator, k):
    """Word of the value (numerator / denominator) LSB for bound 2^k."""
    return exact_word(Fraction(numerator, denominator) * Fraction(2) ** (k - 4))


SPECIAL_WORDS = [
    0x7FC00000,  # quiet NaN
    0xFFC12345,  # quiet NaN, negative, payload
    0x7F800001,  # signalling NaN
    0xFFA00001,  # signalling NaN, negative
    0x7F800000,  # +infinity
    0xFF800000,  # -infinity
    0x00000000,
    0x80000000,
    0x00000001,  # smallest denormal
    0x80000001,
    0x007FFFFF,  # largest denormal
    0x807FFFFF,
    0x00800000,  # smallest normal
    0x7F7FFFFF,  # largest finite
    0xFF7FFFFF,
]


# SMOOTH FIELDS

class Field:
    """Sum of sinusoids, a gradient, small noise and sparse spikes, in units of the bound."""

    def __init__(self, seed, offset, amplitude, noise, spike_rate, spike_size):
        self.random = random.Random(seed)
        draw = self.random.uniform
        self.offset = offset
        self.waves = [(amplitude * draw(0.3, 1.0), draw(-0.09, 0.09), draw(-0.09, 0.09),
                       draw(-0.09, 0.09), draw(0, 2 * math.pi)) for _ in range(3)]
        self.gradient = tuple(amplitude / 50 * draw(-1, 1) for _ in range(3))
        self.noise = noise
        self.spike_rate = spike_rate
        self.spike_size = spike_size

    def value(self, x, y, z):
        total = self.offset + x * self.gradient[0] + y * self.gradient[1] + z * self.gradient[2]
        for size, kx, ky, kz, phase in self.waves:
            total += size * math.sin(kx * x + ky * y + kz * z + phase)
        total += self.random.gauss(0, self.noise)
        if self.random.random() < self.spike_rate:
            total += self.random.choice((-1, 1)) * self.spike_size * self.random.uniform(1, 3)
        return total

    def block(self, k, block):
        base = (16 * (block % 4), 16 * (block // 4 % 3), 16 * (block // 12))
        scale = 2.0 ** k
        words = []
        for z in range(16):
            for y in range(16):
                for x in range(16):
                    bins = self.value(base[0] + x, base[1] + y, base[2] + z)
                    words.append(float_to_word(bins * scale))
        return words


def smooth_job(seed, k, blocks, offset, amplitude, noise, spike_rate=0.0, spike_size=0.0):
    field = Field(seed, offset, amplitude, noise, spike_rate, spike_size)
    words = []
    for block in range(blocks):
        words.extend(field.block(k, block))
    return words


# DESIGNED BLOCKS

class BlockBuilder:
    """Builds one block value by value with the model's own prediction."""

    def __init__(self, k):
        self.k = k
        self.recon = [0] * fpc.PADDED_VALUES
        self.words = []

    def prediction(self):
        return fpc.predict(self.recon, fpc.POSITIONS[len(self.words)])

    def add(self, word):
        p = fpc.POSITIONS[len(self.words)]
        _, self.recon[p] = fpc.quantize(fpc.to_fixed(word, self.k), fpc.predict(self.recon, p))
        self.words.append(word)

    def add_fixed(self, fixed):
        self.add(lsb_word(fixed, 1, self.k))

    def add_residual(self, residual):
        self.add_fixed(self.prediction() + residual)

    def add_tie(self, offset):
        """Value exactly half an LSB off the grid, offset LSB above the prediction."""
        self.add(lsb_word(2 * (self.prediction() + offset) + 1, 2, self.k))


def designed_block(k, seed, events, offset=60.0, amplitude=30.0, noise=0.3):
    """Smooth block with the events (index to action) placed at their raster indices."""
    field = Field(seed, offset, amplitude, noise, 0.0, 0.0)
    builder = BlockBuilder(k)
    scale = 2.0 ** k
    for index in range(fpc.BLOCK_VALUES):
        action = events.get(index)
        if action is None:
            x, y, z = index % 16, index // 16 % 16, index // 256
            builder.add(float_to_word(field.value(x, y, z) * scale))
        elif isinstance(action, int):
            builder.add(action)
        else:
            action(builder)
    return builder.words


def symbol_block(builder_k, symbols):
    """Block whose every value codes to the given symbol, in the integer domain."""
    builder = BlockBuilder(builder_k)
    for symbol in symbols:
        if symbol == fpc.ESCAPE:
            builder.add_residual(16 * 40)
        else:
            builder.add_residual(16 * (symbol - 31))
    return builder.words


def symbol_chunk(seed, counts, k=4):
    symbols = [symbol for symbol, count in enumerate(counts) for _ in range(count)]
    random.Random(seed).shuffle(symbols)
    words = []
    for block in range(len(symbols) // fpc.BLOCK_VALUES):
        words.extend(symbol_block(k, symbols[block * fpc.BLOCK_VALUES:(block + 1) * fpc.BLOCK_VALUES]))
    return words


def end_straddle(words, k):
    """Fixed-code block whose last few values are made NaN, as few as put the last escape across a beat boundary."""
    for count in range(1, 9):
        trial = words[:-count] + [SPECIAL_WORDS[0]] * count
        sizes = [6 + (32 if symbol == fpc.ESCAPE else 0) for symbol in fpc.quantize_block(trial, k)]
        if sum(sizes[:-1]) % fpc.BEAT_BITS + sizes[-1] > fpc.BEAT_BITS:
            return trial
    raise ValueError("no NaN tail of up to 8 values puts the last escape across a beat boundary")


def residual_events(start, residuals):
    return {start + 2 * i: (lambda builder, r=r: builder.add_residual(r)) for i, r in enumerate(residuals)}


def tie_events(start, offsets):
    return {start + 2 * i: (lambda builder, o=o: builder.add_tie(o)) for i, o in enumerate(offsets)}


def word_events(start, words):
    return {start + i: word for i, word in enumerate(words)}


def fixed_events(start, fixed_values):
    return {start + i: (lambda builder, f=f: builder.add_fixed(f)) for i, f in enumerate(fixed_values)}


# Residuals around the quantizer's ties and the outlier edge, in LSB
EDGE_RESIDUALS = [8, -8, 24, -24, 7, -7, 9, -9, 503, -503, 504, -504, 495, -495, 496, -496, 0]
TIE_OFFSETS = [0, 1, 2, -1, -2, -3]
TOP = 2**31 - 128


# CASES

def tie_counts():
    counts = [0] * fpc.SYMBOLS
    counts[30] = 10943
    counts[31] = 10943
    counts[32] = 10882
    return counts


def skewed_counts():
    """Chain weights whose unlimited Huffman depth is 19, with 51 unused symbols."""
    weights = [51, 52, 103, 155, 258, 413, 671, 1084, 1755, 2839, 4594, 7433]
    weights.append(32768 + 64 - 51 - sum(weights))
    counts = [0] * fpc.SYMBOLS
    for symbol, weight in zip([31, 32, 30, 33, 29, 34, 28, 35, 27, 36, 26, 37, 25], reversed(weights)):
        counts[symbol] = weight - 1
    return counts


def single_counts():
    """Every value of the chunk codes to symbol 23, whose weight 32,769 needs all 16 weight bits."""
    counts = [0] * fpc.SYMBOLS
    counts[23] = fpc.CHUNK_BLOCKS * fpc.BLOCK_VALUES
    return counts


def workload_case():
    lane0 = smooth_job(101, -10, 24, 3000.0, 900.0, 0.35, 0.0008, 200.0)
    lane1 = smooth_job(202, -6, 24, -500.0, 400.0, 0.45, 0.0011, 120.0)
    return [(0, -10, 24, lane0), (1, -6, 24, lane1)]


def extremes_case():
    jobs = []

    # Bound 2^0: R1 sequence, quantizer and conversion ties, range edges
    events = {0: float_to_word(62.5), 1: float_to_word(0.0),
              16: float_to_word(-134217664.0), 17: float_to_word(-2.0**27)}
    events.update(residual_events(256 + 6 * 16, EDGE_RESIDUALS))
    events.update(tie_events(256 + 10 * 16, TIE_OFFSETS))
    events.update(word_events(512 + 3 * 16, SPECIAL_WORDS))
    events.update(fixed_events(768 + 4 * 16, [TOP, TOP, TOP - 128, TOP, -TOP, -TOP, -TOP + 128, 2**31, -2**31]))
    events.update(fixed_events(1024 + 16, [2**30, 2**30 + 128, -2**30, -2**30 - 128]))
    events.update(fixed_events(1280 + 8 * 16, [TOP] * 16))
    events.update(fixed_events(1280 + 10 * 16, [-TOP] * 16))
    events[2048] = float_to_word(2.0**27 - 8)
    block0 = designed_block(0, 11, events)
    block1 = end_straddle(designed_block(0, 12, {**word_events(300, SPECIAL_WORDS),
                                                 **residual_events(2000, EDGE_RESIDUALS)}), 0)
    jobs.append((0, 0, 2, block0 + block1))

    # Lowest bounds, where denormals convert to small integers with ties
    denormal_ties = [0x00010000, 0x00030000, 0x00050000, 0x80030000, 0x80050000, 0x00008000, 0x00018000]
    events = {**word_events(40, SPECIAL_WORDS), **word_events(70, denormal_ties),
              **residual_events(600, EDGE_RESIDUALS), **tie_events(900, [40, 41, -60, -61]),
              **fixed_events(1500, [TOP, TOP, -TOP, 2**31, -2**31]), 1600: float_to_word(1.0)}
    jobs.append((1, -126, 1, designed_block(-126, 21, events, offset=200.0, amplitude=80.0)))
    jobs.append((0, -128, 1, designed_block(-128, 22, events, offset=200.0, amplitude=80.0)))

    # Middle bounds
    events = {**word_events(100, SPECIAL_WORDS), **residual_events(700, EDGE_RESIDUALS),
              **tie_events(1300, TIE_OFFSETS), **fixed_events(2500, [TOP, TOP, -TOP, 2**31, -2**31])}
    jobs.append((1, -1, 1, end_straddle(designed_block(-1, 31, events), -1)))
    jobs.append((1, 1, 1, designed_block(1, 32, events)))
    jobs.append((0, 20, 1, designed_block(20, 33, events)))

    # Highest bound: the largest finite values convert to +-32 and are coded
    events = {**word_events(10, SPECIAL_WORDS), **tie_events(400, [1, 2, -2, -3]),
              4000: 0x7F7FFFFF, 4001: 0x7F7FFFFF, 4002: 0xFF7FFFFF}
    jobs.append((0, 127, 1, designed_block(127, 41, events, offset=0.0, amplitude=0.4, noise=0.05)))
    return jobs


def jobs_case():
    lane0_first = smooth_job(301, -8, 12, 700.0, 300.0, 0.4, 0.001, 100.0)
    lane0_second = (symbol_chunk(307, single_counts(), -5)
                    + smooth_job(302, -5, 24, -120.0, 60.0, 0.5, 0.001, 100.0)[fpc.CHUNK_BLOCKS * fpc.BLOCK_VALUES:])

    rng = random.Random(303)
    mixed = [rng.randrange(fpc.SYMBOLS) for _ in range(fpc.BLOCK_VALUES)]
    lane1 = (symbol_chunk(304, tie_counts()) + symbol_chunk(305, skewed_counts())
             + smooth_job(306, 4, 8, 5000.0, 2000.0, 0.5, 0.001, 100.0)
             + symbol_block(4, mixed))
    return [(0, -8, 12, lane0_first), (1, 4, 25, lane1), (0, -5, 24, lane0_second)]


# FILES

def lane_streams(jobs):
    inputs = {0: [], 1: []}
    outputs = {0: [], 1: []}
    for lane, k, blocks, words in jobs:
        inputs[lane].extend(words)
        outputs[lane].extend(fpc.compress(words, k, blocks))
    return inputs, outputs


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines if lines else ["0"]) + "\n")


def write_case(folder, jobs):
    os.makedirs(folder, exist_ok=True)
    inputs, outputs = lane_streams(jobs)
    beats_in = {}
    for lane in (0, 1):
        words = inputs[lane]
        lines = []
        for start in range(0, len(words), 4):
            beat = 0
            for j, word in enumerate(words[start:start + 4]):
                beat |= word << (32 * j)
            lines.append("%032x" % beat)
        beats_in[lane] = len(lines)
        write_lines(os.path.join(folder, "in%d.hex" % lane), lines)
        write_lines(os.path.join(folder, "out%d.hex" % lane),
                    ["%033x" % (data | (last << 128)) for data, last in outputs[lane]])

    meta = [len(jobs), 2, beats_in[0], beats_in[1], len(outputs[0]), len(outputs[1])]
    write_lines(os.path.join(folder, "meta.hex"), ["%08x" % word for word in meta])
    write_lines(os.path.join(folder, "jobs.hex"),
                ["%08x" % ((lane << 24) | ((k & 0xFF) << 16) | blocks) for lane, k, blocks, _ in jobs])
    return meta


CASE_BUILDERS = {"workload": workload_case, "extremes": extremes_case, "jobs": jobs_case}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=CASES)
    parser.add_argument("names", nargs="*", default=list(CASE_BUILDERS))
    args = parser.parse_args()
    for name in args.names:
        meta = write_case(os.path.join(args.out, name), CASE_BUILDERS[name]())
        print("%-9s jobs %d, beats in %d/%d, out %d/%d" % (name, meta[0], meta[2], meta[3], meta[4], meta[5]))


if __name__ == "__main__":
    main()
