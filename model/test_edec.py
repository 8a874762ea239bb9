#!/usr/bin/env python3
import os
import sys

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import edec  # noqa: E402

TABLE = edec.gaussian_table()
WEIGHTS = [edec.WEIGHT_DEFAULT, 0xFFFFFFFF, 0x00000000, 0xFF00FF00, 0x00FF00FF]
RATES = [edec.RATES_DEFAULT, 0xF1, 0x11, 0x00, 0xFF, 0x0F, 0xF0]


# HELPERS
def round_trip(parameters, values, table=TABLE, weight=edec.WEIGHT_DEFAULT, rates=edec.RATES_DEFAULT):
    map_words = [edec.pack_map_word(params) for params in parameters]
    encoded = edec.encode_values(map_words, values, table, weight, rates)
    decoded = edec.decode_lane(map_words, table, weight, rates, len(map_words), encoded.chunks)
    assert decoded.bins == encoded.bins == sum(encoded.word_bins), (decoded.bins, encoded.bins)
    assert decoded.bits_used == encoded.bits, (decoded.bits_used, encoded.bits)
    for s in range(edec.SUBSTREAMS):
        assert len(encoded.chunks[s]) == -(-encoded.bits[s] // 64), s
        assert (len(encoded.chunks[s]) == 0) == (s >= len(values)), s
    addresses = [address for address, _, _ in decoded.words]
    assert addresses == encoded.order, (addresses, encoded.order)
    assert sorted(addresses) == list(range(len(values)))
    assert [last for _, _, last in decoded.words] == [False] * (len(values) - 1) + [True]
    for address, data, _ in decoded.words:
        for index, latent in enumerate(edec.unpack_latents(data)):
            mean = parameters[address][index][0]
            assert latent == edec.saturate16(edec.mean_integer(mean) + values[address][index]), \
                (address, index, latent, values[address][index], mean)
    return encoded, decoded


def random_parameters(rng, length, scales=(0, 256), means=(-128, 128)):
    return [[(int(rng.integers(*means)), int(rng.integers(*scales))) for _ in range(8)] for _ in range(length)]


def sampled(rng, parameters):
    map_words = [edec.pack_map_word(params) for params in parameters]
    latents = edec.sample_latents(map_words, len(map_words), rng)
    return [[edec.coded_value(latent, mean) for latent, (mean, _) in zip(word, params)]
            for word, params in zip(latents, parameters)]


# BINARIZATION
def test_binarization():
    counts = set()
    for q in range(-edec.Q_LIMIT, edec.Q_LIMIT + 1):
        bins = edec.binarize(q)
        assert len(bins) == edec.bin_count(q), q
        counts.add(len(bins))
        if abs(q) >= 16386:
            exponents = [b for kind, _, b in bins if kind == edec.EXPONENT]
            assert exponents == [1] * 14, q
    assert counts == {1, 3, 4, 32} | set(range(5, 32, 2)), sorted(counts)
    assert edec.bin_count(edec.Q_LIMIT) == 32
    assert edec.bin_count(16385) == 31
    assert [b for _, _, b in edec.binarize(3)] == [1, 0, 1, 1, 0]
    assert [b for _, _, b in edec.binarize(-5)] == [1, 1, 1, 1, 1, 0, 1]
    for q in (edec.Q_LIMIT + 1, -edec.Q_LIMIT - 1):
        try:
            edec.binarize(q)
        except ValueError:
            continue
        raise AssertionError(f"{q} was binarized")


# SPLIT CLAMP
def test_split_clamp():
    for range_value in range(0x8000, 0x10000):
        for p in (0, 1, 63, 64, 0x8000, 65471, 65472, 65535):
            split = edec.range_split(range_value, p)
            assert split >= 32 and range_value - split >= 32, (hex(range_value), p, split)
    assert edec.range_split(0x8000, 0) == 32
    assert 0x8000 - edec.range_split(0x8000, 65535) == 64
    assert edec.range_split(0xFFFF, 0x8000) == 32704
    for p_ctx in (0, 1, 0x8000, 65535):
        for p_cdf in (0, 65535):
            for weight in (0, 0x80, 0xFF):
                p = edec.blend(p_ctx, p_cdf, weight)
                assert min(p_ctx, p_cdf) <= p <= max(p_ctx, p_cdf), (p_ctx, p_cdf, weight, p)
    assert edec.blend(65535, 0, 0xFF) == 255
    assert edec.blend(0, 65535, 0xFF) == 65279


# HAND-WORKED VALUES
def test_known_answers():
    # encoder and decoder share the probability model, so pin it by hand
    assert edec.blend(0x8000, 1221, 0x80) == 16994
    assert edec.range_split(0xFFFF, 16994) == 16926
    assert edec.adapt(0x8000, 0, 4) == 34815
    assert edec.adapt(0x8000, 0, 7) == 33023
    assert edec.adapt(0x8000, 1, 4) == 30720
    assert edec.adapt(1000, 1, 0) == 0
    assert edec.adapt(1000, 0, 0) == 65535

    model = edec.ContextModel([0x1111_2222_3333_4444] * 128, 0x40C0FF00, 0x74)
    assert model.probability(edec.ZERO, 0, 0, 9) == (0x8000, 2)
    assert model.probability(edec.SIGN, 0, 0, 40) == (0x8000 + ((0xFF * (0x3333 - 0x8000)) >> 8), 15)
    assert model.probability(edec.GT1, 0, 0, 0) == (0x8000 + ((0xC0 * (0x2222 - 0x8000)) >> 8), 16)
    assert model.probability(edec.GT2, 0, 0, 31) == (0x8000 + ((0x40 * (0x1111 - 0x8000)) >> 8), 31)
    assert model.probability(edec.EXPONENT, 12, 0, 0) == (0x8000, 41)
    assert model.probability(edec.MANTISSA, 0, 0, 0) == (0x8000, None)
    model.update(41, 0)
    assert (model.fast[41], model.slow[41]) == (34815, 33023)

    encoder = edec.ArithmeticEncoder()
    encoder.encode(16994, 0)
    assert (encoder.range, encoder.shifts, encoder.low) == (33852, 1, 0)

    decoder = edec.ArithmeticDecoder([0xC000_0000_0000_0000])
    assert decoder.decode(0x8000) == 1
    assert (decoder.offset, decoder.range, decoder.position) == (16448, 32831, 16)
    assert decoder.decode(0x8000) == 1
    assert (decoder.offset, decoder.range, decoder.position) == (128, 32894, 17)


# ROUND TRIPS
def test_random_round_trips():
    rng = np.random.default_rng(11)
    for trial in range(24):
        length = int(rng.integers(1, 257)) if trial % 3 else int(rng.choice([1, 2, 3, 4, 255, 256]))
        parameters = random_parameters(rng, length, scales=(0, 40))
        round_trip(parameters, sampled(rng, parameters),
                   weight=WEIGHTS[trial % len(WEIGHTS)], rates=RATES[trial % len(RATES)])


def test_every_length():
    rng = np.random.default_rng(12)
    for length in range(1, 257):
        parameters = random_parameters(rng, length, scales=(0, 3))
        values = [[0 if rng.random() < 0.9 else int(rng.integers(-3, 4)) for _ in range(8)]
                  for _ in range(length)]
        round_trip(parameters, values, rates=RATES[length % len(RATES)])


def test_every_bin_kind():
    rng = np.random.default_rng(13)
    magnitudes = list(range(0, 40)) + [1 << k for k in range(5, 15)] + \
        [(1 << k) + 2 for k in range(5, 15)] + [16385, 16386, 32768, edec.Q_LIMIT]
    values = [int(rng.choice([-1, 1])) * m for m in magnitudes]
    values += [-v for v in values]
    values += [0] * (-len(values) % 8)
    words = [values[i:i + 8] for i in range(0, len(values), 8)]
    for weight in WEIGHTS:
        for rates in RATES:
            parameters = random_parameters(rng, len(words))
            round_trip(parameters, words, weight=weight, rates=rates)


def test_class_cap_and_saturation():
    rng = np.random.default_rng(14)
    extremes = [edec.Q_LIMIT, -edec.Q_LIMIT, 32768, -32768, 16386, -16386, 16385, -16385]
    parameters = [[(int(rng.choice([-128, 127, -125, 124])), int(rng.integers(0, 256))) for _ in range(8)]
                  for _ in range(40)]
    values = [[int(rng.choice(extremes)) for _ in range(8)] for _ in range(40)]
    _, decoded = round_trip(parameters, values, weight=0xFFFFFFFF, rates=0x11)
    outputs = {address: edec.unpack_latents(data) for address, data, _ in decoded.words}
    for address in range(40):
        for index in range(8):
            q = values[address][index]
            assert edec.bin_count(q) >= 31
            if q == edec.Q_LIMIT and parameters[address][index][0] >= 0:
                assert outputs[address][index] == 32767
            if q == -edec.Q_LIMIT and parameters[address][index][0] < 0:
                assert outputs[address][index] == -32768

    # encoder side: values beyond the limit become the nearest codable value
    assert edec.coded_value(-32768, 127) == -edec.Q_LIMIT
    assert edec.mean_integer(127) + edec.coded_value(-32768, 127) == -32738
    assert edec.coded_value(32767, -128) == edec.Q_LIMIT
    assert edec.mean_integer(-128) + edec.coded_value(32767, -128) == 32737
    assert edec.decoded_latent(edec.Q_LIMIT, 127) == 32767
    assert edec.decoded_latent(-edec.Q_LIMIT, -128) == -32768


def test_smallest_scale_outliers():
    rng = np.random.default_rng(15)
    for weight in (0xFFFFFFFF, 0x00000000):
        for rates in (0xF1, 0x11, 0x00):
            parameters = random_parameters(rng, 256, scales=(0, 1))
            values = []
            for params in parameters:
                word = []
                for mean, _ in params:
                    latent = edec.mean_integer(mean)
                    if rng.random() < 0.05:
                        latent = int(rng.choice([-32768, 32767]))
                    word.append(edec.coded_value(latent, mean))
                values.append(word)
            round_trip(parameters, values, weight=weight, rates=rates)

    # table at the ends of the 16-bit range
    table = [0 if address % 2 else 0xFFFF_FFFF_FFFF_FFFF for address in range(edec.TABLE_WORDS)]
    parameters = random_parameters(rng, 64, scales=(0, 40))
    round_trip(parameters, sampled(rng, parameters), table=table, weight=0xFFFFFFFF, rates=0xF1)


# WORD ASSIGNMENT AND OUTPUT ORDER
def test_long_word_does_not_hold_back():
    parameters = [[(0, 12)] * 8 for _ in range(6)]
    values = [[5, -7, 2, 1, 0, 0, 3, 2]] + [[0] * 8 for _ in range(5)]
    encoded, decoded = round_trip(parameters, values)
    assert encoded.word_bins == [34, 8, 8, 8, 8, 8], encoded.word_bins
    assert encoded.assignment == [0, 1, 2, 1, 2, 1], encoded.assignment
    assert [address for address, _, _ in decoded.words] == [1, 2, 3, 4, 5, 0]
    assert decoded.words[-1][2] and decoded.words[-1][0] == 0
    assert decoded.finish_times == {1: 22, 2: 23, 3: 46, 4: 47, 5: 70, 0: 99}, decoded.finish_times


def test_equal_counts():
    parameters = [[(0, 0)] * 8 for _ in range(7)]
    values = [[0] * 8 for _ in range(7)]
    encoded, decoded = round_trip(parameters, values)
    assert encoded.assignment == [0, 1, 2, 0, 1, 2, 0], encoded.assignment
    assert [address for address, _, _ in decoded.words] == list(range(7))


def test_order_follows_bin_counts():
    rng = np.random.default_rng(16)
    for _ in range(200):
        length = int(rng.integers(1, 40))
        word_bins = [int(rng.integers(8, 257)) for _ in range(length)]
        assignment, order, last_time = edec.assign_words(word_bins)
        clock = [s for s in range(3)]
        for address in range(length):
            s = assignment[address]
            if address >= 3:
                assert s == min(range(3), key=lambda sub: clock[sub]), (word_bins, address)
            clock[s] = last_time[address] + 3
        assert order == sorted(range(length), key=lambda address: last_time[address])


# REVIEW CASES
def test_zero_bin_returns_mean_integer():
    map_word = edec.pack_map_word([(13, scale) for scale in range(8)])
    decoded = edec.decode_lane([map_word], TABLE, edec.WEIGHT_DEFAULT, edec.RATES_DEFAULT, 1, [[0], [], []])
    assert edec.unpack_latents(decoded.words[0][1]) == [3] * 8
    assert decoded.bins == 8

    map_word = edec.pack_map_word([(-13, 0)] * 8)
    decoded = edec.decode_lane([map_word], TABLE, edec.WEIGHT_DEFAULT, edec.RATES_DEFAULT, 1, [[0], [], []])
    assert edec.unpack_latents(decoded.words[0][1]) == [-4] * 8

    encoded, decoded = round_trip([[(13, 5)] * 8], [[edec.coded_value(3, 13)] * 8])
    assert encoded.bins == 8 and encoded.bits[1:] == [0, 0]


def test_exact_bit_use():
    map_word = edec.pack_map_word([(0, 31)] * 8)
    try:
        edec.decode_lane([map_word], TABLE, edec.WEIGHT_DEFAULT, edec.RATES_DEFAULT, 1, [[], [], []])
    except ValueError:
        pass
    else:
        raise AssertionError("decoder read from an empty substream")

    rng = np.random.default_rng(17)
    parameters = random_parameters(rng, 50, scales=(20, 32))
    values = sampled(rng, parameters)
    map_words = [edec.pack_map_word(params) for params in parameters]
    encoded = edec.encode_values(map_words, values, TABLE, edec.WEIGHT_DEFAULT, edec.RATES_DEFAULT)
    short = [chunks[:-1] for chunks in encoded.chunks]
    try:
        edec.decode_lane(map_words, TABLE, edec.WEIGHT_DEFAULT, edec.RATES_DEFAULT, 50, short)
    except ValueError:
        pass
    else:
        raise AssertionError("decoder finished without its last chunks")


def test_table():
    assert len(TABLE) == 128
    for word in TABLE:
        assert 0 <= word < 1 << 64
    zero = [(TABLE[scale << 2] & 0xFFFF) for scale in range(32)]
    assert zero == sorted(zero, reverse=True), zero
    assert TABLE[0] & 0xFFFF == 0xFFFF
    assert (TABLE[2] >> 16) & 0xFFFF == 0xFFFF
    assert (TABLE[0] >> 16) & 0xFFFF == 0x8000


def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    for name, function in tests:
        function()
        print(f"pass {name}")
    print(f"{len(tests)} tests passed")


if __name__ == "__main__":
    main()
