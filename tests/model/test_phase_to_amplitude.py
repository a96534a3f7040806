import math
import random

import pytest

import dds_model as model

TABLE = model.standard_table()
FULL_SCALE = 0x7FFF
LIMIT_LSB = 3
OCTANT_EDGES = [octant << 29 for octant in range(8)]


def error_lsb(phase):
    i, q = model.tone_sample(phase, FULL_SCALE, TABLE)
    angle = 2 * math.pi * phase / 2**32
    return max(abs(i - 32767 * math.cos(angle)), abs(q - 32767 * math.sin(angle)))


def worst(phases):
    return max((error_lsb(phase), phase) for phase in phases)


def test_standard_table_corners():
    assert model.unpack_entry(TABLE[0])[:2] == (0, 32767)
    assert model.unpack_entry(TABLE[128])[:2] == (round(32767 * math.sin(math.pi / 8)),
                                                   round(32767 * math.cos(math.pi / 8)))
    for entry in TABLE:
        sine, cosine, sine_slope, cosine_slope = model.unpack_entry(entry)
        assert 0 <= sine < cosine + 1 and sine_slope > 0 and cosine_slope < 0


def test_round_half_away_from_zero():
    assert [model.round_half_away(value) for value in (2.5, -2.5, 0.49, -0.5, 3.0)] == [3, -3, 0, -1, 3]


def test_octant_edges():
    phases = []
    for edge in OCTANT_EDGES:
        phases += [(edge + offset) & 0xFFFF_FFFF for offset in (-1 << 11, -1, 0, 1, 1 << 11)]
    error, phase = worst(phases)
    assert error <= LIMIT_LSB, f"{error:.2f} LSB at phase 0x{phase:08x}"


def test_phase_0x28000000():
    i, q = model.tone_sample(0x2800_0000, FULL_SCALE, TABLE)
    assert abs(i - 32767 * math.cos(math.radians(56.25))) <= LIMIT_LSB
    assert abs(q - 32767 * math.sin(math.radians(56.25))) <= LIMIT_LSB


def test_every_address_of_every_octant():
    phases = [(octant << 29) | (address << 21) | (fraction << 11)
              for octant in range(8)
              for address in range(256)
              for fraction in (0, 1, 511, 512, 1022, 1023)]
    error, phase = worst(phases)
    assert error <= LIMIT_LSB, f"{error:.2f} LSB at phase 0x{phase:08x}"


def test_dense_random_phases():
    source = random.Random(29)
    phases = [source.getrandbits(32) for _ in range(40000)]
    error, phase = worst(phases)
    assert error <= LIMIT_LSB, f"{error:.2f} LSB at phase 0x{phase:08x}"
    assert {phase >> 29 for phase in phases} == set(range(8))


def test_every_table_phase():
    # bits 10 to 0 do not reach the table, so this covers every distinct table read
    error, phase = worst(range(0, 1 << 32, 1 << 11))
    assert error <= LIMIT_LSB, f"{error:.2f} LSB at phase 0x{phase:08x}"


@pytest.mark.parametrize("octant", [1, 3, 5, 7])
def test_odd_octants_complement_address_and_fraction(octant):
    source = random.Random(octant)
    for _ in range(500):
        phase = (octant << 29) | source.getrandbits(29)
        address = (phase >> 21) & 0xFF
        fraction = (phase >> 11) & 0x3FF
        assert model.table_address(phase) == (octant, address ^ 0xFF, fraction ^ 0x3FF)
        # the mirror image in the octant below reads the same entry with the roles of sine and cosine swapped
        mirror = ((octant - 1) << 29) | (~phase & 0x1FFF_FFFF)
        i, q = model.tone_sample(phase, FULL_SCALE, TABLE)
        mirror_i, mirror_q = model.tone_sample(mirror, FULL_SCALE, TABLE)
        swapped = {1: (mirror_q, mirror_i), 3: (-mirror_q, -mirror_i),
                   5: (mirror_q, mirror_i), 7: (-mirror_q, -mirror_i)}[octant]
        assert abs(i - swapped[0]) <= 1 and abs(q - swapped[1]) <= 1


def test_interpolation_rounds_toward_minus_infinity():
    entry = model.pack_entry(100, -100, -25000, 25000)
    assert model.interpolate(entry, 1023) == (2, -3)
    assert model.interpolate(entry, 0) == (100, -100)


def test_scale_keeps_seventeen_bits():
    assert model.scale(0x8000, -32768, 0) == (32768, 0)
    assert model.scale(0x7FFF, -32767, 32767) == (-32767, 32766)
    assert model.scale(0x0000, 32767, -32768) == (0, 0)
