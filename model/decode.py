from fractions import Fraction

SIDE = 16
BLOCK_VALUES = 4096
CHUNK_BLOCKS = 8
ESCAPE = 63
FIXED_LENGTHS = [6] * 64
LIMIT = 2**31 - 1


class DecodeError(Exception):
    pass


# INDEPENDENT CONVERSION

def fp32_parts(word):
    """(signed integer, power of two) of an FP32 word, or None for NaN and infinity."""
    exponent = (word >> 23) & 0xFF
    fraction = word & 0x7FFFFF
    if exponent == 255:
        return None
    if exponent == 0:
        integer, power = fraction, -149
    else:
        integer, power = fraction + 2**23, exponent - 150
    return (-integer if word >> 31 else integer), power


def fixed_value(word, k):
    """round(v x 2^(4-k)) with ties to even, or None when special or out of range."""
    parts = fp32_parts(word)
    if parts is None:
        return None
    integer, power = parts
    power += 4 - k
    if power >= 0:
        fixed = integer * 2**power
    else:
        fixed = round(Fraction(integer, 2**-power))
    if abs(fixed) > LIMIT:
        return None
    return fixed


# STREAM READING

class BitReader:
    def __init__(self, beats):
        self.bits = "".join(format(data, "0128b")[::-1] for data in beats)
        self.position = 0

    def bit(self):
        if self.position >= len(self.bits):
            raise DecodeError("packet ends inside a value")
        self.position += 1
        return self.bits[self.position - 1] == "1"

    def field(self, width):
        if self.position + width > len(self.bits):
            raise DecodeError("packet ends inside a field")
        text = self.bits[self.position:self.position + width]
        self.position += width
        return int(text[::-1], 2)

    def rest_is_zero(self):
        return "1" not in self.bits[self.position:]


class CanonicalDecoder:
    """Decodes codewords bit by bit from the first code and symbol list of each length."""

    def __init__(self, lengths):
        if len(lengths) != 64 or any(not 1 <= length <= 15 for length in lengths):
            raise DecodeError("code lengths outside 1..15: %s" % lengths)
        kraft = sum(Fraction(1, 2**length) for length in lengths)
        if kraft != 1:
            raise DecodeError("code lengths are not a complete prefix code (Kraft sum %s)" % kraft)

        self.by_length = {length: [] for length in range(1, 16)}
        for symbol, length in enumerate(lengths):
            self.by_length[length].append(symbol)
        self.first = {}
        code = 0
        for length in range(1, 16):
            self.first[length] = code
            code = (code + len(self.by_length[length])) * 2

    def symbol(self, reader):
        code = 0
        for length in range(1, 16):
            code = code * 2 + reader.bit()
            offset = code - self.first[length]
            if 0 <= offset < len(self.by_length[length]):
                return self.by_length[length][offset]
        raise DecodeError("no codeword matches")


# PACKETS

def split_packets(beats):
    packets = [[]]
    for data, last in beats:
        if not 0 <= data < 2**128:
            raise DecodeError("beat wider than 128 bits")
        packets[-1].append(data)
        if last:
            packets.append([])
    if packets[-1]:
        raise DecodeError("stream ends without TLAST")
    return packets[:-1]


class Job:
    """Decoded job: per value the FP32 word of an outlier or the reconstruction of a coded value."""

    def __init__(self, k):
        self.k = k
        self.values = []
        self.outlier = []
        self.predictions = []
        self.symbols = []
        self.chunk_lengths = []
        self.chunk_counts = []

    def value(self, index):
        """Decoded value: the FP32 word of an outlier, or the exact number R x 2^(k-4)."""
        if self.outlier[index]:
            return self.values[index]
        return self.values[index] * Fraction(2) ** (self.k - 4)


def lorenzo(recon, x, y, z):
    def at(dx, dy, dz):
        return recon.get((x - dx, y - dy, z - dz), 0)
    return (at(1, 0, 0) + at(0, 1, 0) + at(0, 0, 1)
            - at(1, 1, 0) - at(1, 0, 1) - at(0, 1, 1)
            + at(1, 1, 1))


def decode(beats, k, blocks):
    packets = split_packets(beats)
    if len(packets) != blocks:
        raise DecodeError("%d packets for %d blocks" % (len(packets), blocks))

    job = Job(k)
    for block, packet in enumerate(packets):
        reader = BitReader(packet)
        if block % CHUNK_BLOCKS == 0:
            lengths = [reader.field(4) for _ in range(64)]
            if block < 2 * CHUNK_BLOCKS and lengths != FIXED_LENGTHS:
                raise DecodeError("block %d: chunks 0 and 1 must use the fixed code" % block)
            decoder = CanonicalDecoder(lengths)
            job.chunk_lengths.append(lengths)
            job.chunk_counts.append([0] * 64)

        recon = {}
        for z in range(SIDE):
            for y in range(SIDE):
                for x in range(SIDE):
                    prediction = lorenzo(recon, x, y, z)
                    symbol = decoder.symbol(reader)
                    job.chunk_counts[-1][symbol] += 1
                    job.symbols.append(symbol)
                    if symbol == ESCAPE:
                        word = reader.field(32)
                        fixed = fixed_value(word, k)
                        recon[(x, y, z)] = 0 if fixed is None else fixed
                        job.values.append(word)
                        job.outlier.append(True)
                        job.predictions.append(prediction)
                    else:
                        value = prediction + 16 * (symbol - 31)
                        if abs(value) > LIMIT:
                            raise DecodeError("reconstruction %d outside 32 bits" % value)
                        recon[(x, y, z)] = value
                        job.values.append(value)
                        job.outlier.append(False)
                        job.predictions.append(prediction)

        if reader.position + 128 <= len(reader.bits):
            raise DecodeError("block %d: packet longer than its data" % block)
        if not reader.rest_is_zero():
            raise DecodeError("block %d: padding is not zero" % block)
    return job


# ERROR BOUND

def check(words, k, job):
    """Checks every decoded value against its input and the quantizer's choice."""
    if len(words) != len(job.values):
        raise DecodeError("%d inputs, %d decoded values" % (len(words), len(job.values)))
    for index, word in enumerate(words):
        fixed = fixed_value(word, k)
        if job.outlier[index]:
            if job.values[index] != word:
                raise DecodeError("value %d: outlier %08x, input %08x" % (index, job.values[index], word))
            prediction = job.predictions[index]
            if fixed is not None and abs(fixed - prediction) < 16 * 31 + 8:
                raise DecodeError("value %d: sent verbatim although codable" % index)
            continue

        if fixed is None:
            raise DecodeError("value %d: special input %08x was coded" % (index, word))
        reconstruction = job.values[index]
        prediction = job.predictions[index]
        residual = fixed - prediction
        code = (1 if residual >= 0 else -1) * ((abs(residual) + 8) // 16)
        if reconstruction != prediction + 16 * code:
            raise DecodeError("value %d: code %d, expected %d" % (index, (reconstruction - prediction) // 16, code))

        # |R x 2^(k-4) - v| <= 2^(k-1) + 2^(k-5), all terms scaled to integers
        integer, power = fp32_parts(word)
        base = min(power, k - 5)
        error = abs((reconstruction << (k - 4 - base)) - (integer << (power - base)))
        if error > 17 << (k - 5 - base):
            raise DecodeError("value %d: error above half the bound plus half an LSB (k = %d)" % (index, k))
