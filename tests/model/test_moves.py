import random

import pytest

import dds_model as model
from dds_model import ToneState
from conftest import slice_case_writes, top_case_writes

TABLE = model.standard_table()


def one_tone(amplitude=0x4000):
    return {(0, 7): ToneState(frequency=0x0123_4567, chirp=0x000321, amplitude=amplitude, slope=3, ramp=200)}


def first_nonzero_frame(samples):
    for index, word in enumerate(samples):
        if word:
            return index // 4
    return None


@pytest.mark.parametrize("cycle, move_frame", [(0, 4), (84, 4), (85, 5), (95, 5)])
def test_slice_cutoff(cycle, move_frame):
    assert model.slice_move_frame(3, cycle) == move_frame
    samples = model.run_slice(slice_case_writes(staged=one_tone()), [(3, cycle)], 8)
    assert first_nonzero_frame(samples) == move_frame


def test_slice_command_inside_a_pending_move_is_refused():
    with pytest.raises(model.ModelError):
        model.slice_move_frames([(3, 90), (5, 10)])
    assert model.slice_move_frames([(3, 90), (6, 10)]) == {5, 7}


def test_every_tone_changes_in_the_move_frame():
    source = random.Random(48)
    live = {(lane, tone): ToneState(phase=source.getrandbits(32)) for lane in range(2) for tone in range(24)}
    staged = {key: ToneState(phase=source.getrandbits(32), frequency=source.getrandbits(32),
                             chirp=source.getrandbits(24), amplitude=source.getrandbits(12),
                             slope=source.getrandbits(4), ramp=source.getrandbits(8))
              for key in live}
    samples = model.run_slice(slice_case_writes(live, staged, control=0x403), [(2, 80)], 4)
    for k in range(4):
        total_i = total_q = 0
        for key, state in staged.items():
            start = ToneState(live[key].phase, state.frequency, state.chirp, state.amplitude, state.slope, state.ramp)
            phase, amplitude = model.advance_tone(start)[0][k]
            i, q = model.tone_sample(phase, amplitude, TABLE)
            total_i += i
            total_q += q
        assert samples[12 + k] == model.sample_word(model.combine(total_i, 4), model.combine(total_q, 4))


def test_lane_that_does_not_run_ignores_the_move():
    loaded = model.Slice()
    for word, data in slice_case_writes(staged={(1, 3): ToneState(frequency=9, amplitude=0x1000)}, control=0):
        loaded.write(word & 0xFFFF, data, all_lanes=bool(word >> 31))
    loaded.run_frame(running=0b01, move=True)
    assert loaded.lanes[1].live(3) == ToneState()
    loaded.run_frame(running=0b11, move=True)
    assert loaded.lanes[1].live(3) == ToneState(phase=36, frequency=9, amplitude=0x1000)


def test_second_move_keeps_the_phase_and_reloads_the_rest():
    staged = one_tone()
    loaded = model.Slice()
    for word, data in slice_case_writes(staged=staged):
        loaded.write(word & 0xFFFF, data, all_lanes=bool(word >> 31))
    loaded.run_frame(0b11, True)
    loaded.run_frame(0b11, False)
    before = loaded.lanes[0].live(7)
    loaded.run_frame(0b11, True)
    after = loaded.lanes[0].live(7)
    _, expected = model.advance_tone(model.visit_start(before, staged[(0, 7)], True))
    assert after == expected
    assert after.phase != model.advance_tone(staged[(0, 7)])[1].phase


@pytest.mark.parametrize("cycle, move_frame", [(0, 11), (72, 11), (73, 12), (95, 12)])
def test_top_cutoff(cycle, move_frame):
    moves, ignored = model.accept_triggers([(10, cycle)], model.Sequencer())
    assert [move[1] for move in moves] == [move_frame] and not ignored


def test_move_busy_ignores_triggers_until_cycle_16_after_the_move_frame():
    triggers = [(10, 40), (10, 41), (11, 50), (12, 15), (12, 16)]
    moves, ignored = model.accept_triggers(triggers, model.Sequencer())
    assert [move[0] for move in moves] == [(10, 40), (12, 16)]
    assert ignored == [(10, 41), (11, 50), (12, 15)]


def test_sequencer_steps_and_wraps():
    sequencer = model.Sequencer()
    sequencer.length = 3
    sequencer.steps[:3] = [0x01, 0x02, 0x04]
    sequencer.index = 1
    triggers = [(10 + 3 * step, 0) for step in range(5)]
    moves, _ = model.accept_triggers(triggers, sequencer)
    assert [move[2] for move in moves] == [0x02, 0x04, 0x01, 0x02, 0x04]


def test_top_channels_follow_the_slice_model():
    writes = top_case_writes(staged=one_tone())
    frame = model.earliest_trigger_frame(len(writes))
    periods = model.run_top(writes, [(frame, 72)], frame + 4)
    slice_samples = model.run_slice(slice_case_writes(staged=one_tone()), [(frame, 80)], frame + 4)
    assert [period[0] for period in periods] == slice_samples
    assert first_nonzero_frame([period[5] for period in periods]) == frame + 1


def test_mask_moves_only_the_named_slices():
    writes = top_case_writes(staged=one_tone(), steps=(0x21,))
    frame = model.earliest_trigger_frame(len(writes))
    last = model.run_top(writes, [(frame, 0)], frame + 3)[-1]
    assert [bool(word) for word in last] == [True, False, False, False, False, True, False, False]


def test_slices_in_group_reset_ignore_moves():
    writes = top_case_writes(staged=one_tone())[2:]
    frame = model.earliest_trigger_frame(len(writes))
    last = model.run_top(writes, [(frame, 0)], frame + 3)[-1]
    assert all(last[:4]) and not any(last[4:])


def test_clamp_zeroes_channels_4_to_7_only():
    open_writes = top_case_writes(staged=one_tone())
    clamped_writes = top_case_writes(staged=one_tone(), power=model.CLAMP)
    frame = model.earliest_trigger_frame(len(clamped_writes))
    open_periods = model.run_top(open_writes, [(frame, 0)], frame + 4)
    clamped_periods = model.run_top(clamped_writes, [(frame, 0)], frame + 4)
    assert any(period[4] for period in open_periods)
    for open_period, clamped_period in zip(open_periods, clamped_periods):
        assert clamped_period == open_period[:4] + [0] * 4


def test_trigger_before_the_writes_have_finished_is_refused():
    writes = top_case_writes(staged=one_tone())
    with pytest.raises(model.ModelError):
        model.run_top(writes, [(model.earliest_trigger_frame(len(writes)) - 1, 95)], 2000)


def test_live_state_that_moves_before_the_first_trigger_is_refused():
    writes = top_case_writes(live={(0, 2): ToneState(frequency=1)})
    with pytest.raises(model.ModelError):
        model.run_top(writes, [], 10)
