import math
from dataclasses import dataclass, field

import numpy as np

# CONSTANTS
SUBSTREAMS = 3
CONTEXTS = 42
LATENTS_PER_WORD = 8
MAX_WORDS = 256
TABLE_WORDS = 128
Q_LIMIT = 32769
MAX_CLASS = 14
UNSET = 0x8000
HALF = 0x8000
WEIGHT_DEFAULT = 0x80808080
RATES_DEFAULT = 0x74

ZERO = 0
SIGN = 1
GT1 = 2
GT2 = 3
EXPONENT = 4
MANTISSA = 5


# FIELD HELPERS
def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate16(value):
    return max(-32768, min(32767, value))


def latent_parameters(word, index):
    field_value = (word >> (16 * index)) & 0xFFFF
    scale = field_value & 0xFF
    mean = signed(field_value >> 8, 8)
    return mean, scale


def pack_map_word(parameters):
    word = 0
    for index, (mean, scale) in enumerate(parameters):
        word |= ((mean & 0xFF) << 8 | (scale & 0xFF)) << (16 * index)
    return word


def pack_latents(latents):
    word = 0
    for index, latent in enumerate(latents):
        word |= (latent & 0xFFFF) << (16 * index)
    return word


def unpack_latents(word):
    return [signed(word >> (16 * index), 16) for index in range(LATENTS_PER_WORD)]


def mean_integer(mean):
    return mean >> 2


def table_address(mean, scale):
    return min(scale, 31) << 2 | (mean & 3)


def context_group(scale):
    return min(scale, 31) >> 2


# BINARIZATION
def binarize(q):
    """Bins of one coded value as (kind, exponent index, bin) triples."""
    if q == 0:
        return [(ZERO, 0, 0)]
    magnitude = abs(q)
    if magnitude > Q_LIMIT:
        raise ValueError(f"coded value {q} outside +-{Q_LIMIT}")
    bins = [(ZERO, 0, 1), (SIGN, 0, 0 if q > 0 else 1)]
    if magnitude == 1:
        return bins + [(GT1, 0, 0)]
    bins.append((GT1, 0, 1))
    if magnitude == 2:
        return bins + [(GT2, 0, 0)]
    bins.append((GT2, 0, 1))
    offset = magnitude - 3
    exponent = (offset + 1).bit_length() - 1
    bins += [(EXPONENT, j, 1) for j in range(exponent)]
    if exponent < MAX_CLASS:
        bins.append((EXPONENT, exponent, 0))
    mantissa = offset + 1 - (1 << exponent)
    bins += [(MANTISSA, 0, (mantissa >> bit) & 1) for bit in range(exponent - 1, -1, -1)]
    return bins


def bin_count(q):
    if q == 0:
        return 1
    magnitude = abs(q)
    if magnitude <= 2:
        return 2 + magnitude
    exponent = (magnitude - 2).bit_length() - 1
    return 4 + 2 * exponent + (exponent < MAX_CLASS)


def coded_value(latent, mean):
    return max(-Q_LIMIT, min(Q_LIMIT, latent - mean_integer(mean)))


def decoded_latent(q, mean):
    return saturate16(mean_integer(mean) + q)


# PROBABILITY MODEL
def blend(p_ctx, p_cdf, weight):
    return p_ctx + ((weight * (p_cdf - p_ctx)) >> 8)


def range_split(range_value, p):
    p10 = min(max(p >> 6, 1), 1022)
    return ((range_value >> 7) * p10) >> 3


def adapt(estimate, bin_value, shift):
    if bin_value == 0:
        return estimate + ((65535 - estimate) >> shift)
    return estimate - (estimate >> shift)


class ContextModel:
    """Private contexts of one substream and the probability of each bin kind."""

    def __init__(self, table, weight, rates):
        self.table = table
        self.weight = weight
        self.fast_shift = rates & 0xF
        self.slow_shift = (rates >> 4) & 0xF
        self.fast = [UNSET] * CONTEXTS
        self.slow = [UNSET] * CONTEXTS

    def context(self, kind, index, scale):
        if kind == EXPONENT:
            return 32 + min(index, 9)
        return kind * 8 + context_group(scale)

    def probability(self, kind, index, mean, scale):
        if kind == MANTISSA:
            return HALF, None
        context = self.context(kind, index, scale)
        p_ctx = (self.fast[context] + self.slow[context]) >> 1
        if kind == EXPONENT:
            return p_ctx, context
        p_cdf = (self.table[table_address(mean, scale)] >> (16 * kind)) & 0xFFFF
        weight = (self.weight >> (8 * kind)) & 0xFF
        return blend(p_ctx, p_cdf, weight), context

    def update(self, context, bin_value):
        if context is None:
            return
        self.fast[context] = adapt(self.fast[context], bin_value, self.fast_shift)
        self.slow[context] = adapt(self.slow[context], bin_value, self.slow_shift)


# ARITHMETIC CODER
class ArithmeticEncoder:
    def __init__(self):
        self.low = 0  # unbounded, so a carry needs no handling
        self.range = 0xFFFF
        self.shifts = 0

    def encode(self, p, bin_value):
        split = range_split(self.range, p)
        if bin_value == 0:
            self.range = split
        else:
            self.low += split
            self.range -= split
        shift = 16 - self.range.bit_length()
        self.range <<= shift
        self.low <<= shift
        self.shifts += shift

    @property
    def bits(self):
        return self.shifts + 16

    def finish(self):
        """Chunks holding the N + 16 code bits, zero padded to whole chunks."""
        bits = self.bits
        count = -(-bits // 64)
        value = self.low << (64 * count - bits)
        mask = (1 << 64) - 1
        return [(value >> (64 * (count - 1 - index))) & mask for index in range(count)]


class ArithmeticDecoder:
    def __init__(self, chunks):
        self.chunks = list(chunks)
        self.position = 0
        self.range = 0xFFFF
        self.offset = self.read(16)

    def read(self, count):
        value = 0
        for _ in range(count):
            chunk = self.position >> 6
            if chunk >= len(self.chunks):
                raise ValueError(f"substream ran out of bits at bit {self.position}")
            bit = (self.chunks[chunk] >> (63 - (self.position & 63))) & 1
            value = value << 1 | bit
            self.position += 1
        return value

    def decode(self, p):
        split = range_split(self.range, p)
        if self.offset < split:
            bin_value = 0
            self.range = split
        else:
            bin_value = 1
            self.offset -= split
            self.range -= split
        shift = 16 - self.range.bit_length()
        self.range <<= shift
        self.offset = (self.offset << shift) | self.read(shift)
        return bin_value


# SUBSTREAM DECODER
class SubstreamDecoder:
    def __init__(self, chunks, table, weight, rates):
        self.model = ContextModel(table, weight, rates)
        self.chunks = chunks
        self.coder = None
        self.bins = 0

    def bin(self, kind, index, mean, scale):
        p, context = self.model.probability(kind, index, mean, scale)
        bin_value = self.coder.decode(p)
        self.model.update(context, bin_value)
        self.bins += 1
        return bin_value

    def value(self, mean, scale):
        if self.bin(ZERO, 0, mean, scale) == 0:
            return 0
        negative = self.bin(SIGN, 0, mean, scale)
        if self.bin(GT1, 0, mean, scale) == 0:
            magnitude = 1
        elif self.bin(GT2, 0, mean, scale) == 0:
            magnitude = 2
        else:
            exponent = 0
            while exponent < MAX_CLASS and self.bin(EXPONENT, exponent, mean, scale):
                exponent += 1
            mantissa = 0
            for _ in range(exponent):
                mantissa = mantissa << 1 | self.bin(MANTISSA, 0, mean, scale)
            magnitude = (1 << exponent) - 1 + mantissa + 3
        return -magnitude if negative else magnitude

    def word(self, map_word):
        """Decode one word at once; substreams share nothing but the table."""
        if self.coder is None:
            self.coder = ArithmeticDecoder(self.chunks)
        start = self.bins
        latents = []
        for index in range(LATENTS_PER_WORD):
            mean, scale = latent_parameters(map_word, index)
            latents.append(decoded_latent(self.value(mean, scale), mean))
        return latents, self.bins - start

    @property
    def bits_used(self):
        return 0 if self.coder is None else self.coder.position


@dataclass
class DecodedLane:
    words: list  # (addr, data, last) in output order
    bins: int
    bits_used: list
    finish_times: dict = field(default_factory=dict)


def decode_lane(map_words, table, weight, rates, length, chunks):
    """Decode one lane's job by stepping the ring one slot at a time."""
    if not 1 <= length <= MAX_WORDS:
        raise ValueError(f"LEN {length} outside 1..256")
    substreams = [SubstreamDecoder(chunks[s], table, weight, rates) for s in range(SUBSTREAMS)]
    current = [None] * SUBSTREAMS  # [address, latents, bins left]
    next_address = 0

    def take_word(s):
        nonlocal next_address
        if next_address >= length:
            current[s] = None
            return
        latents, bins = substreams[s].word(map_words[next_address])
        current[s] = [next_address, latents, bins]
        next_address += 1

    for s in range(SUBSTREAMS):
        take_word(s)

    # ring slots
    finished = []
    finish_times = {}
    time = 0
    while any(current):
        s = time % SUBSTREAMS
        if current[s] is not None:
            current[s][2] -= 1
            if current[s][2] == 0:
                address, latents, _ = current[s]
                finished.append((address, pack_latents(latents)))
                finish_times[address] = time
                take_word(s)
        time += 1

    for s in range(SUBSTREAMS):
        if substreams[s].coder is None and chunks[s]:
            raise ValueError(f"substream {s} decodes no word but has {len(chunks[s])} chunks")
    words = [(address, data, index == len(finished) - 1) for index, (address, data) in enumerate(finished)]
    return DecodedLane(words, sum(sub.bins for sub in substreams),
                       [sub.bits_used for sub in substreams], finish_times)


# ENCODER
def assign_words(word_bins):
    """Substream of each word and the output order, from the bin counts alone."""
    totals = [0] * SUBSTREAMS
    assignment = []
    last_time = {}
    for address, bins in enumerate(word_bins):
        if address < SUBSTREAMS:
            s = address
        else:
            # equal counts: the lower slot finishes first in the ring
            s = min(range(SUBSTREAMS), key=lambda sub: (totals[sub], sub))
        totals[s] += bins
        assignment.append(s)
        last_time[address] = SUBSTREAMS * (totals[s] - 1) + s
    order = sorted(range(len(word_bins)), key=lambda address: last_time[address])
    return assignment, order, last_time


@dataclass
class EncodedLane:
    chunks: list  # per substream
    bits: list  # code bits per substream, N + 16
    bins: int
    word_bins: list
    assignment: list
    order: list
    expected: list  # decoded latents per word, saturated


def encode_values(map_words, values, table, weight, rates):
    """Encode coded values q (one list of eight per word)."""
    length = len(values)
    if not 1 <= length <= MAX_WORDS:
        raise ValueError(f"LEN {length} outside 1..256")
    word_bins = [sum(bin_count(q) for q in word) for word in values]
    assignment, order, _ = assign_words(word_bins)
    models = [ContextModel(table, weight, rates) for _ in range(SUBSTREAMS)]
    coders = [ArithmeticEncoder() for _ in range(SUBSTREAMS)]
    used = [False] * SUBSTREAMS
    expected = []
    for address in range(length):
        s = assignment[address]
        used[s] = True
        latents = []
        for index, q in enumerate(values[address]):
            mean, scale = latent_parameters(map_words[address], index)
            for kind, exponent, bin_value in binarize(q):
                p, context = models[s].probability(kind, exponent, mean, scale)
                coders[s].encode(p, bin_value)
                models[s].update(context, bin_value)
            latents.append(decoded_latent(q, mean))
        expected.append(latents)
    chunks = [coders[s].finish() if used[s] else [] for s in range(SUBSTREAMS)]
    bits = [coders[s].bits if used[s] else 0 for s in range(SUBSTREAMS)]
    return EncodedLane(chunks, bits, sum(word_bins), word_bins, assignment, order, expected)


def encode_lane(map_words, latents, table, weight, rates):
    """Encode int16 latents (one list of eight per word); LEN is len(latents)."""
    values = []
    for address, word in enumerate(latents):
        values.append([coded_value(latent, latent_parameters(map_words[address], index)[0])
                       for index, latent in enumerate(word)])
    return encode_values(map_words, values, table, weight, rates)


# GAUSSIAN TABLE
def scale_sigma(scale):
    """Scale ladder sigma = 0.11 * exp(0.17 * scale5), 0.11 to about 21.4."""
    return 0.11 * math.exp(0.17 * min(scale, 31))


def _upper_tail(threshold, fraction, sigma):
    """P(q >= threshold) for q = floor(x + 0.5), x ~ N(fraction, sigma)."""
    return 0.5 * math.erfc((threshold - 0.5 - fraction) / (sigma * math.sqrt(2)))


def _lower_tail(threshold, fraction, sigma):
    """P(q <= -threshold)."""
    return 0.5 * math.erfc((threshold - 0.5 + fraction) / (sigma * math.sqrt(2)))


def _probability_field(numerator, denominator):
    p = numerator / denominator if denominator > 0 else 0.5
    return max(0, min(65535, round(p * 65536)))


def gaussian_table_word(scale, fraction):
    sigma = scale_sigma(scale)
    at_least = [_upper_tail(m, fraction, sigma) + _lower_tail(m, fraction, sigma) for m in range(4)]
    nonzero = at_least[1]
    zero = 1.0 - nonzero
    positive = _upper_tail(1, fraction, sigma)
    fields = [
        _probability_field(zero, 1.0),
        _probability_field(positive, nonzero),
        _probability_field(at_least[1] - at_least[2], at_least[1]),  # both signs, one field
        _probability_field(at_least[2] - at_least[3], at_least[2]),
    ]
    return sum(value << (16 * kind) for kind, value in enumerate(fields))


def gaussian_table():
    return [gaussian_table_word(address >> 2, (address & 3) / 4) for address in range(TABLE_WORDS)]


# SAMPLER
def sample_latents(map_words, length, rng):
    """Latents drawn from N(mean, sigma(scale)), rounded half up, clipped to int16."""
    latents = []
    for address in range(length):
        word = []
        for index in range(LATENTS_PER_WORD):
            mean, scale = latent_parameters(map_words[address], index)
            value = math.floor(mean / 4 + rng.normal(0.0, scale_sigma(scale)) + 0.5)
            word.append(saturate16(value))
        latents.append(word)
    return latents


def expected_bins(scale, fraction, span=12):
    """Mean bin count of one latent under the Gaussian of the table."""
    sigma = scale_sigma(scale)
    reach = int(math.ceil(span * sigma)) + 3
    q = np.arange(-reach, reach + 1)
    upper = (q + 0.5 - fraction) / (sigma * math.sqrt(2))
    lower = (q - 0.5 - fraction) / (sigma * math.sqrt(2))
    erf = np.vectorize(math.erf)
    probability = 0.5 * (erf(upper) - erf(lower))
    counts = np.array([bin_count(int(value)) for value in q])
    return float(np.sum(probability * counts) / np.sum(probability))
