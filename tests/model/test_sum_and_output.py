import pytest

import dds_model as model
from dds_model import ToneState
from conftest import slice_case_writes


@pytest.mark.parametrize("total, shift, expected", [
    (32767, 0, 32767),
    (32768, 0, 32767),
    (-32768, 0, -32768),
    (-32769, 0, -32768),
    (5, 1, 3),
    (-5, 1, -2),
    (-6, 2, -1),
    (6, 2, 2),
    (1_572_816, 5, 32767),
    (-1_572_816, 6, -24575),
    (1 << 20, 15, 32),
])
def test_combine_rounds_and_saturates(total, shift, expected):
    assert model.combine(total, shift) == expected


def test_sample_word_packs_i_high():
    assert model.sample_word(-1, 2) == 0xFFFF_0002
    assert model.sample_parts(0x8000_7FFF) == (-32768, 32767)


def test_in_phase_tones_saturate_the_slice_sum():
    staged = {(lane, tone): ToneState(amplitude=0x7FFF) for lane in range(2) for tone in range(3)}
    writes = slice_case_writes(staged=staged, control=0x103)
    samples = model.run_slice(writes, [(1, 0)], 3)
    assert samples[8:12] == [model.sample_word(32767, 0)] * 4
    writes = slice_case_writes(staged=staged, control=0x303)
    samples = model.run_slice(writes, [(1, 0)], 3)
    assert samples[8] == model.sample_word((6 * 32766 + 4) >> 3, 0)


def test_lane_that_does_not_run_adds_zero():
    staged = {(0, 0): ToneState(amplitude=0x4000), (1, 5): ToneState(amplitude=0x2000)}
    both = model.run_slice(slice_case_writes(staged=staged, control=0x003), [(1, 0)], 3)
    lane_one = model.run_slice(slice_case_writes(staged=staged, control=0x002), [(1, 0)], 3)
    assert model.sample_parts(both[8])[0] == 0x3FFF + 0x1FFF
    assert model.sample_parts(lane_one[8])[0] == 0x1FFF
