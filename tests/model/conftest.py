import sys
from pathlib import Path

import pytest

MODEL_DIR = Path(__file__).resolve().parents[2] / "model"
sys.path.insert(0, str(MODEL_DIR))

import dds_model as model


def slice_case_writes(live=None, staged=None, control=0x003):
    """Slice-case writes that load the standard table and the given tone states.

    live and staged map (lane, tone) to a ToneState; every other state is zero.
    """
    writes = []
    for entry, value in enumerate(model.standard_table()):
        writes.append(((1 << 31) | model.table_offset(0, entry, 0), value >> 32))
        writes.append(((1 << 31) | model.table_offset(0, entry, 1), value & 0xFFFF_FFFF))
    for staged_copy, states in ((False, live or {}), (True, staged or {})):
        for tone in range(model.TONES):
            for word in range(4):
                writes.append(((1 << 31) | model.tone_offset(0, staged_copy, tone, word), 0))
        for (lane, tone), state in states.items():
            for word, value in enumerate(state.words()):
                writes.append((model.tone_offset(lane, staged_copy, tone, word), value))
    writes.append((model.SLICE_CTRL, control))
    return writes


def top_case_writes(live=None, staged=None, control=0x003, steps=(0xFF,), power=0):
    """Top-case writes: the same contents in every slice, loaded by broadcast."""
    writes = [(model.POWER, model.CLAMP), (model.POWER, 0)]
    for word, data in slice_case_writes(live, staged, control):
        if word & (1 << 31):
            writes.append((model.LANE_BROADCAST + (word & 0xFFFF), data))
        else:
            writes.append((model.SLICE_BROADCAST + word, data))
    writes.append((model.SEQ_LENGTH, len(steps)))
    for step, mask in enumerate(steps):
        writes.append((model.SEQ_STEP + 4 * step, mask))
    if power:
        writes.append((model.POWER, power))
    return writes


@pytest.fixture
def table():
    return model.standard_table()
