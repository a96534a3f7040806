import pytest

import dds_model as model


def slice_address(index, offset):
    return model.SLICE_WINDOWS + index * model.WINDOW_SIZE + offset


def powered_top():
    top = model.Top()
    top.write(model.POWER, model.CLAMP)
    top.write(model.POWER, 0)
    return top


def test_tone_word_lands_in_its_field():
    top = powered_top()
    top.write(slice_address(3, model.tone_offset(1, True, 23, 2)), 0xABCD_EF12)
    assert slice_address(3, model.tone_offset(1, True, 23, 2)) == 0x0013_8378
    assert top.slices[3].lanes[1].states[True][23] == [None, None, 0xABCD_EF12, None]
    assert top.slices[3].read(model.tone_offset(1, True, 23, 2)) == 0xABCD_EF12


def test_table_half_0_is_held_until_half_1():
    loaded = model.Slice()
    loaded.write(model.table_offset(0, 17, 0), 0x1111_2222)
    assert loaded.lanes[0].table[17] is None
    loaded.write(model.table_offset(0, 17, 1), 0x3333_4444)
    assert loaded.lanes[0].table[17] == 0x1111_2222_3333_4444
    assert model.table_offset(0, 17, 1) == 0x608C
    assert [loaded.read(model.table_offset(0, 17, half)) for half in (0, 1)] == [0x1111_2222, 0x3333_4444]


def test_all_lanes_write_reaches_every_lane():
    loaded = model.Slice()
    loaded.write(model.tone_offset(0, False, 4, 1), 77, all_lanes=True)
    assert [lane.states[False][4][1] for lane in loaded.lanes] == [77, 77]


def test_slice_registers():
    loaded = model.Slice()
    loaded.write(model.SLICE_CTRL, 0xFFFF_FFFF)
    assert (loaded.lane_enable, loaded.shift) == (0b11, 15)
    assert loaded.read(model.SLICE_CTRL) == 0x0F03
    assert loaded.read(model.SLICE_INFO) == 0x1802


@pytest.mark.parametrize("offset", [
    0x0008,
    model.tone_offset(0, False, 24, 0),
    model.tone_offset(0, False, 0, 0) | 0x0400,
    model.table_offset(0, 0, 0) | 0x0800,
    model.lane_offset(2, 0),
])
def test_unnamed_slice_offsets_get_error(offset):
    with pytest.raises(model.AccessError):
        model.Slice().write(offset, 0)


def test_table_access_while_the_lane_is_enabled_gets_error():
    loaded = model.Slice()
    loaded.write(model.SLICE_CTRL, 0b10)
    loaded.write(model.table_offset(0, 3, 0), 1)
    with pytest.raises(model.AccessError):
        loaded.write(model.table_offset(1, 3, 0), 1)


def test_switched_slices_refuse_access_until_power_is_cleared():
    top = model.Top()
    with pytest.raises(model.AccessError):
        top.write(slice_address(5, model.SLICE_CTRL), 1)
    top.write(model.LANE_BROADCAST + model.tone_offset(0, False, 0, 0), 9)
    assert [slice_.lanes[1].states[False][0][0] for slice_ in top.slices] == [9] * 4 + [None] * 4
    top.write(model.POWER, model.CLAMP)
    with pytest.raises(model.AccessError):
        top.write(slice_address(5, model.SLICE_CTRL), 1)
    top.write(model.POWER, 0)
    top.write(slice_address(5, model.SLICE_CTRL), 1)


def test_group_reset_forgets_the_switched_slices():
    top = powered_top()
    top.write(model.SLICE_BROADCAST + model.SLICE_CTRL, 0x103)
    top.write(model.POWER, model.CLAMP | model.GROUP_RESET)
    assert [slice_.lane_enable for slice_ in top.slices] == [3] * 4 + [0] * 4


@pytest.mark.parametrize("address, data", [
    (model.SEQ_LENGTH, 0),
    (model.SEQ_LENGTH, 17),
    (0x0020_0000, 0),
    (model.SLICE_WINDOWS + 2, 0),
])
def test_refused_top_writes(address, data):
    with pytest.raises(model.AccessError):
        powered_top().write(address, data)


def test_sequencer_registers():
    top = powered_top()
    top.write(model.SEQ_LENGTH, 16)
    top.write(model.SEQ_INDEX, 0x1F)
    top.write(model.SEQ_STEP + 4 * 15, 0x1A5)
    assert (top.sequencer.length, top.sequencer.index, top.sequencer.steps[15]) == (16, 15, 0xA5)
