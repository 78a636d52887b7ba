import os
import random
import struct
import unittest
from fractions import Fraction

import decode
import fpc
import gen_cases

CASES = gen_cases.CASES


def word(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


# CONVERSION

class ConversionTest(unittest.TestCase):

    def test_range_edges(self):
        # Above 2^30 the fixed-point values are multiples of 128, so 2^31 - 1 itself is never
        # reached and 2^31 - 128 is the largest magnitude in range.
        self.assertEqual(fpc.to_fixed(0x4CFFFFFF, 0), 2**31 - 128)
        self.assertEqual(fpc.to_fixed(0xCCFFFFFF, 0), -(2**31 - 128))
        self.assertIsNone(fpc.to_fixed(word(2.0**27), 0))
        self.assertIsNone(fpc.to_fixed(word(-2.0**27), 0))
        self.assertEqual(fpc.to_fixed(word(2.0**26), 0), 2**30)
        self.assertEqual(fpc.to_fixed(word(-2.0**26 - 8), 0), -2**30 - 128)

    def test_ties_to_even(self):
        for value, expected in [(0.5, 0), (1.5, 2), (2.5, 2), (3.5, 4), (-2.5, -2), (-3.5, -4), (2.5000002, 3)]:
            self.assertEqual(fpc.to_fixed(word(value), 4), expected, value)

    def test_denormals(self):
        self.assertEqual(fpc.to_fixed(0x00000001, 0), 0)
        self.assertEqual(fpc.to_fixed(0x80000001, 0), 0)
        # At k = -128 the denormal m converts to m / 2^17
        self.assertEqual(fpc.to_fixed(0x007FFFFF, -128), 64)
        self.assertEqual(fpc.to_fixed(0x00800000, -128), 64)
        self.assertEqual(fpc.to_fixed(0x00010000, -128), 0)
        self.assertEqual(fpc.to_fixed(0x00018000, -128), 1)
        self.assertEqual(fpc.to_fixed(0x00030000, -128), 2)
        self.assertEqual(fpc.to_fixed(0x00050000, -128), 2)
        self.assertEqual(fpc.to_fixed(0x80050000, -128), -2)
        self.assertEqual(fpc.to_fixed(0x007FFFFF, -126), 16)

    def test_bound_exponent_limits(self):
        self.assertIsNone(fpc.to_fixed(word(1.0), -128))
        self.assertEqual(fpc.to_fixed(word(2.0**-101 - 2.0**-125), -128), 2**31 - 128)
        self.assertIsNone(fpc.to_fixed(word(2.0**-101), -128))
        self.assertEqual(fpc.to_fixed(0x7F7FFFFF, 127), 32)
        self.assertEqual(fpc.to_fixed(0xFF7FFFFF, 127), -32)
        self.assertEqual(fpc.to_fixed(word(2.5 * 2.0**123), 127), 2)
        self.assertEqual(fpc.to_fixed(word(-3.5 * 2.0**123), 127), -4)
        self.assertEqual(fpc.to_fixed(word(1.0), 127), 0)

    def test_specials_and_zeros(self):
        for k in (-128, 0, 127):
            for special in (0x7FC00000, 0xFFC12345, 0x7F800001, 0xFFA00001, 0x7F800000, 0xFF800000):
                self.assertIsNone(fpc.to_fixed(special, k))
            self.assertEqual(fpc.to_fixed(0x00000000, k), 0)
            self.assertEqual(fpc.to_fixed(0x80000000, k), 0)

    def test_against_exact_arithmetic(self):
        rng = random.Random(7)
        words = [rng.getrandbits(32) for _ in range(3000)]
        words += [(sign << 31) | (exponent << 23) | fraction
                  for sign in (0, 1) for exponent in range(0, 256, 3) for fraction in (0, 1, 0x400000, 0x7FFFFF)]
        for k in (-128, -127, -126, -20, -1, 0, 1, 4, 20, 126, 127):
            for value in words:
                self.assertEqual(fpc.to_fixed(value, k), decode.fixed_value(value, k), "%08x k=%d" % (value, k))


# PREDICTION AND QUANTIZATION

class QuantizerTest(unittest.TestCase):

    def test_r1_sequence(self):
        words = [0] * fpc.BLOCK_VALUES
        words[0] = word(62.5)
        words[1] = word(0.0)
        words[16] = word(-134217664.0)
        words[17] = word(-2.0**27)
        for index in range(18, fpc.BLOCK_VALUES):
            words[index] = word(float(index % 7))
        symbols, recon = fpc.reconstruct_block(words, 0)

        def at(x, y):
            return recon[fpc.padded_index(x, y, 0)]

        self.assertEqual(symbols[:2] + symbols[16:18], [fpc.ESCAPE] * 4)
        self.assertEqual((at(0, 0), at(1, 0), at(0, 1)), (1000, 0, -2**31 + 1024))

        # A coded -2^31 would reconstruct to -2^31 - 8 from this prediction
        self.assertEqual(fpc.predict(recon, fpc.padded_index(1, 1, 0)), -2**31 + 24)
        self.assertEqual(at(1, 1), 0)
        self.assertTrue(all(abs(value) <= 2**31 - 1 for value in recon))

    def test_half_away_from_zero(self):
        cases = [(8, 32, 16), (-8, 30, -16), (7, 31, 0), (-7, 31, 0), (24, 33, 32), (-24, 29, -32),
                 (503, 62, 496), (-503, 0, -496), (504, 63, None), (-504, 63, None)]
        for residual, symbol, correction in cases:
            got_symbol, got_recon = fpc.quantize(1000 + residual, 1000)
            self.assertEqual(got_symbol, symbol, residual)
            expected = 1000 + residual if correction is None else 1000 + correction
            self.assertEqual(got_recon, expected, residual)
        self.assertEqual(fpc.quantize(None, 1000), (fpc.ESCAPE, 0))


# CODE BUILDER

class CodeTest(unittest.TestCase):

    def test_three_way_tie(self):
        # Weights 10,944 (symbols 30 and 31), 10,883 (symbol 32) and 61 of 1. The 61 light leaves
        # make a node of 61, which joins 10,883 into a node of 10,944. The heads are then leaf
        # 10,944 and node 10,944, so leaf-first pairs the two leaves and all three heavy symbols
        # end at depth 2. The light subtree holds 3 leaves at depth 7 and 58 at depth 8.
        # Node-first would give lengths 1, 2 and 3 to symbols 30, 31 and 32 instead.
        counts = [0] * 64
        counts[30] = 10943
        counts[31] = 10943
        counts[32] = 10882
        self.assertEqual(fpc.huffman_depth_counts(counts), [0, 0, 3, 0, 0, 0, 0, 3, 58])

        lengths = fpc.build_lengths(counts)
        expected = [8] * 64
        expected[30] = expected[31] = expected[32] = 2
        expected[61] = expected[62] = expected[63] = 7
        self.assertEqual(lengths, expected)

        codes = fpc.canonical_codes(lengths)
        self.assertEqual([codes[30], codes[31], codes[32]], [0b00, 0b01, 0b10])
        self.assertEqual([codes[61], codes[62], codes[63]], [0b1100000, 0b1100001, 0b1100010])
        self.assertEqual([codes[0], codes[29], codes[33], codes[60]], [198, 227, 228, 255])

    def test_length_limit(self):
        # Chain weights, each above the node two steps below it, on top of 51 symbols of weight 1.
        # Unlimited, the chain is 13 deep and the light subtree adds 5 or 6.
        weights = [51, 52, 103, 155, 258, 413, 671, 1084, 1755, 2839, 4594, 7433, 13373]
        chain_symbols = [25, 37, 26, 36, 27, 35, 28, 34, 29, 33, 30, 32, 31]
        counts = [0] * 64
        for symbol, weight in zip(chain_symbols, weights):
            counts[symbol] = weight - 1
        self.assertEqual(sum(counts), 32768)
        self.assertEqual(fpc.huffman_depth_counts(counts), [0] + [1] * 13 + [0] * 4 + [13, 38])

        # Traced by hand through the redistribution of depths 19 down to 16
        limited = fpc.limit_depth_counts(fpc.huffman_depth_counts(counts))
        self.assertEqual(limited, [0, 1, 1, 1, 1, 1, 1, 1, 1, 1, 0, 0, 1, 0, 2, 52])

        lengths = fpc.build_lengths(counts)
        expected = [15] * 64
        for symbol, length in zip(chain_symbols, [15, 14, 14, 12, 9, 8, 7, 6, 5, 4, 3, 2, 1]):
            expected[symbol] = length
        self.assertEqual(lengths, expected)
        self.assertEqual(sum(Fraction(1, 2**length) for length in lengths), 1)

    def test_random_skew_limits(self):
        rng = random.Random(11)
        for _ in range(200):
            ratio = rng.uniform(1.2, 1.8)
            raw = [rng.uniform(0.5, 1.5) * ratio ** index for index in range(rng.randrange(16, 40))]
            counts = [int(32768 * value / sum(raw)) for value in raw] + [0] * (64 - len(raw))
            counts[len(raw) - 1] += 32768 - sum(counts)
            rng.shuffle(counts)
            lengths = fpc.build_lengths(counts)
            if len(fpc.huffman_depth_counts(counts)) > 16:
                self.assertEqual(max(lengths), 15)
            self.assertTrue(all(1 <= length <= 15 for length in lengths))
            self.assertEqual(sum(Fraction(1, 2**length) for length in lengths), 1)
            order = sorted(range(64), key=lambda symbol: (counts[symbol], symbol))
            self.assertEqual([lengths[s] for s in order], sorted(lengths, reverse=True))

    def test_stream_order_of_codewords(self):
        counts = [0] * 64
        counts[30] = counts[31] = 10943
        counts[32] = 10882
        table = fpc.stream_table(fpc.build_lengths(counts))
        # Codeword 1100010 goes out MSB first, so stream bits 0..6 are 1,1,0,0,0,1,0
        self.assertEqual(table[63], (0b0100011, 7))
        self.assertEqual(table[32], (0b01, 2))
        self.assertEqual(table[31], (0b10, 2))
        self.assertEqual(table[30], (0b00, 2))


# PACKER

class PackerTest(unittest.TestCase):

    def test_nan_then_zeros(self):
        # Bound 2^0: a quiet NaN, then 4,095 zeros. Every zero has prediction 0 and symbol 31
        # (fixed codeword 011111), so the packet is 256 + 38 + 4,095 x 6 = 24,864 bits.
        words = [0x7FC00000] + [0] * 4095
        beats = fpc.compress(words, 0, 1)
        self.assertEqual(len(beats), 195)
        self.assertEqual([last for _, last in beats], [False] * 194 + [True])

        self.assertEqual(beats[0][0], 0x66666666666666666666666666666666)
        self.assertEqual(beats[1][0], 0x66666666666666666666666666666666)

        # Escape 111111 in bits 5:0, the NaN word in bits 37:6, then 011111 from bit 38 on
        expected = 0x3F | (0x7FC00000 << 6)
        for index in range(15):
            expected |= 0b111110 << (38 + 6 * index)
        self.assertEqual(beats[2][0], expected)
        self.assertEqual(beats[3][0] & 0xF, 0b1110)

        # The last beat holds the last two bits of codeword 4,089 and five whole codewords
        self.assertEqual(beats[194][0], 0xFBEFBEFB)


# DECODER CHECKS

class DecoderTest(unittest.TestCase):

    def setUp(self):
        self.words = [0x7FC00000] + [word(float(index % 5)) for index in range(1, 4096)]
        self.beats = fpc.compress(self.words, 0, 1)

    def test_accepts_model_output(self):
        decode.check(self.words, 0, decode.decode(self.beats, 0, 1))

    def test_rejects_incomplete_or_bad_lengths(self):
        for lengths in ([6] * 63 + [7], [0] + [6] * 63, [5] + [6] * 63, [1] * 64):
            with self.assertRaises(decode.DecodeError):
                decode.CanonicalDecoder(lengths)
        decode.CanonicalDecoder(fpc.build_lengths(gen_cases.skewed_counts()))

    def test_rejects_damaged_streams(self):
        damaged = []
        beats = list(self.beats)
        beats[-1] = (beats[-1][0] | 1 << 127, True)
        damaged.append(beats)
        damaged.append(self.beats[:-1] + [(self.beats[-1][0], False)])
        damaged.append(self.beats + [(0, True)])
        beats = list(self.beats)
        beats[0] = (beats[0][0] ^ 0x3, False)
        damaged.append(beats)
        for beats in damaged:
            with self.assertRaises(decode.DecodeError):
                decode.decode(beats, 0, 1)

    def test_rejects_values_off_the_input(self):
        job = decode.decode(self.beats, 0, 1)
        for index, changed in ((0, 0x7FC00001), (1, word(1.0 + 2**-4 * 9)), (2, 0x7F800000)):
            words = list(self.words)
            words[index] = changed
            with self.assertRaises(decode.DecodeError):
                decode.check(words, 0, job)


# GENERATED CASES

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle.read().split()]


def load_case(name):
    folder = os.path.join(CASES, name)
    meta = read_hex(os.path.join(folder, "meta.hex"))
    jobs = []
    for value in read_hex(os.path.join(folder, "jobs.hex")):
        k = (value >> 16) & 0xFF
        jobs.append((value >> 24, k - 256 if k > 127 else k, value & 0xFFFF))
    inputs = {}
    outputs = {}
    for lane in (0, 1):
        beats = read_hex(os.path.join(folder, "in%d.hex" % lane))
        inputs[lane] = [(beat >> (32 * j)) & 0xFFFFFFFF for beat in beats[:meta[2 + lane]] for j in range(4)]
        lines = read_hex(os.path.join(folder, "out%d.hex" % lane))[:meta[4 + lane]]
        outputs[lane] = [(line & (2**128 - 1), bool(line >> 128)) for line in lines]
    return meta, jobs, inputs, outputs


def split_jobs(jobs, inputs, outputs):
    """Per job: lane, k, blocks, input words and output beats."""
    taken = {0: 0, 1: 0}
    beat_next = {0: 0, 1: 0}
    result = []
    for lane, k, blocks in jobs:
        words = inputs[lane][taken[lane]:taken[lane] + blocks * fpc.BLOCK_VALUES]
        taken[lane] += blocks * fpc.BLOCK_VALUES
        start = beat_next[lane]
        packets = 0
        while packets < blocks:
            packets += outputs[lane][beat_next[lane]][1]
            beat_next[lane] += 1
        result.append((lane, k, blocks, words, outputs[lane][start:beat_next[lane]]))
    return result, taken, beat_next


class CaseTest(unittest.TestCase):

    def round_trip(self, name):
        meta, jobs, inputs, outputs = load_case(name)
        self.assertEqual(meta[0], len(jobs))
        self.assertEqual(meta[1], 2)
        split, taken, beat_next = split_jobs(jobs, inputs, outputs)
        for lane in (0, 1):
            self.assertEqual(taken[lane], 4 * meta[2 + lane])
            self.assertEqual(beat_next[lane], meta[4 + lane])

        decoded = []
        for lane, k, blocks, words, beats in split:
            compressed = fpc.compress(words, k, blocks)
            if compressed != beats:
                first = next((i for i, pair in enumerate(zip(compressed, beats)) if pair[0] != pair[1]),
                             min(len(compressed), len(beats)))
                self.fail("%s lane %d k %d: model differs from the files at beat %d" % (name, lane, k, first))
            job = decode.decode(beats, k, blocks)
            decode.check(words, k, job)
            for index in range(0, len(words), 97):
                value = job.value(index)
                if job.outlier[index]:
                    self.assertEqual(value, words[index])
                else:
                    exact = Fraction(struct.unpack("<f", struct.pack("<I", words[index]))[0])
                    self.assertLessEqual(abs(value - exact), Fraction(2) ** k)
            for chunk in range(2, len(job.chunk_lengths)):
                self.assertEqual(job.chunk_lengths[chunk], fpc.build_lengths(job.chunk_counts[chunk - 2]))
            decoded.append((lane, k, blocks, job))
        return decoded

    def test_workload(self):
        decoded = self.round_trip("workload")
        self.assertEqual([(lane, blocks) for lane, _, blocks, _ in decoded], [(0, 24), (1, 24)])
        for _, _, _, job in decoded:
            share = sum(job.outlier) / len(job.outlier)
            self.assertTrue(0.005 < share < 0.02, share)

    def test_extremes(self):
        decoded = self.round_trip("extremes")
        self.assertEqual(sorted(k for _, k, _, _ in decoded), [-128, -126, -1, 0, 1, 20, 127])
        self.assertLessEqual(sum(blocks for _, _, blocks, _ in decoded), 8)
        _, inputs, _ = load_case("extremes")[1:]
        for special in gen_cases.SPECIAL_WORDS:
            self.assertIn(special, inputs[0])

    def test_jobs(self):
        decoded = self.round_trip("jobs")
        self.assertEqual([(lane, blocks) for lane, _, blocks, _ in decoded], [(0, 12), (1, 25), (0, 24)])
        lane1 = decoded[1][3]
        self.assertEqual(lane1.chunk_counts[0], gen_cases.tie_counts())
        self.assertEqual(lane1.chunk_counts[1], gen_cases.skewed_counts())
        self.assertEqual(max(lane1.chunk_lengths[3]), 15)
        self.assertEqual(decoded[2][3].chunk_lengths[1], [6] * 64)

    def test_file_format(self):
        widths = {"meta.hex": 8, "jobs.hex": 8, "in0.hex": 32, "in1.hex": 32, "out0.hex": 33, "out1.hex": 33}
        for name in gen_cases.CASE_BUILDERS:
            for file_name, width in widths.items():
                with open(os.path.join(CASES, name, file_name)) as handle:
                    lines = handle.read().splitlines()
                self.assertTrue(lines)
                for line in lines:
                    self.assertRegex(line, "^[0-9a-f]{%d}$" % width, "%s/%s" % (name, file_name))


if __name__ == "__main__":
    unittest.main()
