import dds_model as model


def test_beats_carry_two_channels_each():
    channels = [0x1000_0000 + index for index in range(8)]
    link0, link1 = model.link_beats(channels)
    assert link0 == [(0x1000_0000_1000_0001, 0), (0x1000_0002_1000_0003, 1)]
    assert link1 == [(0x1000_0004_1000_0005, 0), (0x1000_0006_1000_0007, 1)]


def test_sample_timing():
    assert model.slice_output_cycle(7, 0) == (8, 20)
    assert model.slice_output_cycle(7, 3) == (8, 92)
    assert [model.link_beat_cycle(7, k) for k in range(4)] == [(8, 28), (8, 52), (8, 76), (9, 4)]
