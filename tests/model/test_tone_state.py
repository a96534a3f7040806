import dds_model as model
from dds_model import ToneState


def test_words_round_trip():
    state = ToneState(phase=0x1234_5678, frequency=0x8000_0001, chirp=0x80_0001,
                      amplitude=0x8001, slope=0xFFFE, ramp=0xA5)
    assert state.words() == [0x1234_5678, 0x8000_0001, 0x8000_01A5, 0x8001_FFFE]
    assert ToneState.from_words(state.words()) == state


def test_phase_and_frequency_advance():
    points, state = model.advance_tone(ToneState(phase=0xFFFF_FFF0, frequency=0x10, chirp=0x000002))
    assert [phase for phase, _ in points] == [0xFFFF_FFF0, 0x0000_0000, 0x0000_0012, 0x0000_0026]
    assert state.phase == 0x0000_003C
    assert state.frequency == 0x18


def test_chirp_is_sign_extended():
    points, state = model.advance_tone(ToneState(frequency=0, chirp=0x800000))
    assert state.frequency == (4 * -(1 << 23)) & 0xFFFF_FFFF
    assert [phase for phase, _ in points] == [0, 0, (-(1 << 23)) & 0xFFFF_FFFF, (-3 << 23) & 0xFFFF_FFFF]


def test_ramp_counts_down_and_stops():
    points, state = model.advance_tone(ToneState(amplitude=0x0100, slope=0xFFF0, ramp=2))
    assert [amplitude for _, amplitude in points] == [0x0100, 0x00F0, 0x00E0, 0x00E0]
    assert state.ramp == 0 and state.amplitude == 0x00E0


def test_amplitude_wraps_modulo_2_16():
    points, state = model.advance_tone(ToneState(amplitude=0x7FFF, slope=0x0001, ramp=9))
    assert [amplitude for _, amplitude in points] == [0x7FFF, 0x8000, 0x8001, 0x8002]
    assert state.amplitude == 0x8003 and state.ramp == 5


def test_move_takes_staged_fields_and_live_phase():
    live = ToneState(phase=0x4000_0000, frequency=5, chirp=6, amplitude=7, slope=8, ramp=9)
    staged = ToneState(phase=0x1111_1111, frequency=50, chirp=60, amplitude=70, slope=80, ramp=90)
    assert model.visit_start(live, staged, True) == ToneState(0x4000_0000, 50, 60, 70, 80, 90)
    assert model.visit_start(live, staged, False) == live
