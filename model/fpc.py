SIDE = 16
BLOCK_VALUES = SIDE * SIDE * SIDE
CHUNK_BLOCKS = 8
SYMBOLS = 64
ESCAPE = 63
CODE_LIMIT = 31
MAX_LENGTH = 15
FIXED_LENGTHS = (6,) * SYMBOLS
BEAT_BITS = 128
BEAT_MASK = (1 << BEAT_BITS) - 1
RANGE_LIMIT = (1 << 31) - 1

# Reconstructions live in a 17x17x17 array whose row, column and plane 0 stay zero,
# so the predictor needs no edge tests.
PAD = SIDE + 1
STEP_Y = PAD
STEP_Z = PAD * PAD
PADDED_VALUES = PAD * PAD * PAD


# CONVERSION

def to_fixed(word, k):
    """Fixed-point value of an FP32 word for bound 2^k, or None when it is special."""
    exponent = (word >> 23) & 0xFF
    if exponent == 255:
        return None

    mantissa = word & 0x7FFFFF
    if exponent:
        mantissa |= 0x800000
    else:
        exponent = 1

    shift = exponent - 146 - k
    if shift >= 0:
        if mantissa and shift > 31:
            return None
        magnitude = mantissa << shift
    else:
        drop = -shift
        magnitude = mantissa >> drop
        remainder = mantissa - (magnitude << drop)
        half = 1 << (drop - 1)
        if remainder > half or (remainder == half and magnitude & 1):
            magnitude += 1

    if magnitude > RANGE_LIMIT:
        return None
    return -magnitude if word >> 31 else magnitude


# PREDICTION AND QUANTIZATION

def padded_index(x, y, z):
    return (x + 1) + STEP_Y * (y + 1) + STEP_Z * (z + 1)


def predict(recon, p):
    return (recon[p - 1] + recon[p - STEP_Y] + recon[p - STEP_Z]
            - recon[p - 1 - STEP_Y] - recon[p - 1 - STEP_Z] - recon[p - STEP_Y - STEP_Z]
            + recon[p - 1 - STEP_Y - STEP_Z])


def quantize(fixed, prediction):
    """Symbol and reconstruction of one value."""
    if fixed is None:
        return ESCAPE, 0
    residual = fixed - prediction
    code = (abs(residual) + 8) >> 4
    if code > CODE_LIMIT:
        return ESCAPE, fixed
    if residual < 0:
        code = -code
    return code + CODE_LIMIT, prediction + 16 * code


def raster_positions():
    for z in range(SIDE):
        for y in range(SIDE):
            for x in range(SIDE):
                yield padded_index(x, y, z)


POSITIONS = tuple(raster_positions())


def reconstruct_block(words, k):
    """Symbols and padded reconstructions of one block of 4,096 FP32 words in raster order."""
    recon = [0] * PADDED_VALUES
    symbols = []
    for word, p in zip(words, POSITIONS):
        symbol, recon[p] = quantize(to_fixed(word, k), predict(recon, p))
        symbols.append(symbol)
    return symbols, recon


def quantize_block(words, k):
    return reconstruct_block(words, k)[0]


# CODE BUILDER

def sorted_symbols(counts):
    weights = [count + 1 for count in counts]
    return sorted(range(SYMBOLS), key=lambda symbol: (weights[symbol], symbol)), weights


def huffman_depth_counts(counts):
    """Leaves per depth of the two-queue Huffman tree, index 0 unused."""
    order, weights = sorted_symbols(counts)
    leaf_weights = [weights[symbol] for symbol in order]
    node_weights = []
    children = []
    leaf_next = 0
    node_next = 0

    def take():
        nonlocal leaf_next, node_next
        if leaf_next < SYMBOLS and (node_next >= len(node_weights)
                                    or leaf_weights[leaf_next] <= node_weights[node_next]):
            leaf_next += 1
            return ("leaf", leaf_next - 1), leaf_weights[leaf_next - 1]
        node_next += 1
        return ("node", node_next - 1), node_weights[node_next - 1]

    for _ in range(SYMBOLS - 1):
        first, first_weight = take()
        second, second_weight = take()
        children.append((first, second))
        node_weights.append(first_weight + second_weight)

    # Depths from the root, which is the last node made
    node_depth = [0] * len(children)
    leaf_depth = [0] * SYMBOLS
    for node in reversed(range(len(children))):
        for kind, index in children[node]:
            if kind == "node":
                node_depth[index] = node_depth[node] + 1
            else:
                leaf_depth[index] = node_depth[node] + 1

    depth_counts = [0] * (max(leaf_depth) + 1)
    for depth in leaf_depth:
        depth_counts[depth] += 1
    return depth_counts


def limit_depth_counts(depth_counts):
    counts = list(depth_counts) + [0] * max(0, MAX_LENGTH + 1 - len(depth_counts))
    for length in range(len(counts) - 1, MAX_LENGTH, -1):
        while counts[length] > 0:
            shallow = length - 2
            while counts[shallow] == 0:
                shallow -= 1
            counts[length] -= 2
            counts[length - 1] += 1
            counts[shallow + 1] += 2
            counts[shallow] -= 1
    return counts[:MAX_LENGTH + 1]


def build_lengths(counts):
    """Code lengths per symbol from a chunk's 64 symbol counts."""
    order, _ = sorted_symbols(counts)
    length_counts = limit_depth_counts(huffman_depth_counts(counts))
    lengths = [0] * SYMBOLS
    position = 0
    for length in range(MAX_LENGTH, 0, -1):
        for symbol in order[position:position + length_counts[length]]:
            lengths[symbol] = length
        position += length_counts[length]
    return lengths


def canonical_codes(lengths):
    length_counts = [0] * (MAX_LENGTH + 1)
    for length in lengths:
        length_counts[length] += 1
    length_counts[0] = 0

    next_code = [0] * (MAX_LENGTH + 1)
    code = 0
    for length in range(1, MAX_LENGTH + 1):
        code = (code + length_counts[length - 1]) << 1
        next_code[length] = code

    codes = []
    for length in lengths:
        codes.append(next_code[length])
        next_code[length] += 1
    return codes


# PACKER

class Packer:
    """Bit stream of one packet cut into 128-bit beats, bit 0 first."""

    def __init__(self):
        self.beats = []
        self.word = 0
        self.fill = 0

    def put(self, value, width):
        self.word |= value << self.fill
        self.fill += width
        while self.fill >= BEAT_BITS:
            self.beats.append(self.word & BEAT_MASK)
            self.word >>= BEAT_BITS
            self.fill -= BEAT_BITS

    def finish(self):
        if self.fill:
            self.beats.append(self.word)
        self.word = 0
        self.fill = 0
        beats = [(data, False) for data in self.beats]
        beats[-1] = (beats[-1][0], True)
        self.beats = []
        return beats


def reverse_bits(value, width):
    return int(format(value, "0%db" % width)[::-1], 2) if width else 0


def stream_table(lengths):
    """Per symbol the codeword as it goes on the stream (MSB first) and its length."""
    codes = canonical_codes(lengths)
    return [(reverse_bits(code, length), length) for code, length in zip(codes, lengths)]


def length_header(lengths):
    header = 0
    for symbol, length in enumerate(lengths):
        header |= length << (4 * symbol)
    return header


# LANE JOB

def compress(words, k, blocks):
    """Output beats (tdata, tlast) of one job on one lane."""
    if len(words) != blocks * BLOCK_VALUES:
        raise ValueError("expected %d values, got %d" % (blocks * BLOCK_VALUES, len(words)))

    histograms = []
    beats = []
    packer = Packer()
    for block in range(blocks):
        chunk, place = divmod(block, CHUNK_BLOCKS)
        if place == 0:
            lengths = FIXED_LENGTHS if chunk < 2 else build_lengths(histograms[chunk - 2])
            table = stream_table(lengths)
            histogram = [0] * SYMBOLS
            histograms.append(histogram)
            packer.put(length_header(lengths), 4 * SYMBOLS)

        block_words = words[block * BLOCK_VALUES:(block + 1) * BLOCK_VALUES]
        for word, symbol in zip(block_words, quantize_block(block_words, k)):
            histogram[symbol] += 1
            code, length = table[symbol]
            if symbol == ESCAPE:
                packer.put(code | (word << length), length + 32)
            else:
                packer.put(code, length)
        beats.extend(packer.finish())
    return beats

