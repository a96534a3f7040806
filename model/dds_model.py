"""Bit-exact frame-level model of dds_slice and dds_top after the Kootenay-DDS interface specification."""

import math

LANES = 2
TONES = 24
SLICES = 8
SWITCHED_SLICES = range(4, 8)
TABLE_ENTRIES = 256
FRAME_CYCLES = 96
SAMPLES_PER_FRAME = 4

SLICE_CUTOFF_CYCLE = 84
TOP_CUTOFF_CYCLE = 72
BUSY_END_CYCLE = 16

CORE_PERIOD_NS = 0.88889
FRAME_NS = FRAME_CYCLES * CORE_PERIOD_NS
WRITE_NS = 40.0
SETTLE_FRAMES = 8

SLICE_WINDOWS = 0x0010_0000
SLICE_BROADCAST = 0x0018_0000
LANE_BROADCAST = 0x0019_0000
WINDOW_SIZE = 0x1_0000

ID = 0x000
POWER = 0x004
STATUS = 0x008
SEQ_LENGTH = 0x014
SEQ_INDEX = 0x018
SEQ_STEP = 0x100
SEQ_STEPS = 16
TOP_IGNORED_WRITES = (0x00C, 0x010)

SLICE_CTRL = 0x0000
SLICE_INFO = 0x0004

CLAMP = 0x1
GROUP_RESET = 0x2


class ModelError(Exception):
    """A case that the specification does not define, or that uses unwritten SRAM words."""


class AccessError(ModelError):
    """A host access that the design answers with ERROR."""


def wrap(value, bits):
    return value & ((1 << bits) - 1)


def signed(value, bits):
    value = wrap(value, bits)
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def round_half_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


# octant table

def standard_entry(index):
    step = math.pi / 1024
    sine = round_half_away(32767 * math.sin(index * step))
    cosine = round_half_away(32767 * math.cos(index * step))
    sine_slope = round_half_away(32767 * 256 * (math.sin((index + 1) * step) - math.sin(index * step)))
    cosine_slope = round_half_away(32767 * 256 * (math.cos((index + 1) * step) - math.cos(index * step)))
    return pack_entry(sine, cosine, sine_slope, cosine_slope)


def standard_table():
    return [standard_entry(index) for index in range(TABLE_ENTRIES)]


def pack_entry(sine, cosine, sine_slope, cosine_slope):
    return (wrap(sine, 16) << 48) | (wrap(cosine, 16) << 32) | (wrap(sine_slope, 16) << 16) | wrap(cosine_slope, 16)


def unpack_entry(entry):
    return (signed(entry >> 48, 16), signed(entry >> 32, 16), signed(entry >> 16, 16), signed(entry, 16))


# phase to amplitude

def table_address(phase):
    octant = phase >> 29
    address = (phase >> 21) & 0xFF
    fraction = (phase >> 11) & 0x3FF
    if octant & 1:
        address ^= 0xFF
        fraction ^= 0x3FF
    return octant, address, fraction


def interpolate(entry, fraction):
    sine, cosine, sine_slope, cosine_slope = unpack_entry(entry)
    s = signed(sine + ((sine_slope * fraction) >> 18), 16)
    c = signed(cosine + ((cosine_slope * fraction) >> 18), 16)
    return s, c


def fold(octant, s, c):
    if (octant ^ (octant >> 1)) & 1:
        s, c = c, s
    if octant in (2, 3, 4, 5):
        c = signed(-c, 16)
    if octant in (4, 5, 6, 7):
        s = signed(-s, 16)
    return c, s


def scale(amplitude, cosine, sine):
    amplitude = signed(amplitude, 16)
    return (amplitude * cosine) >> 15, (amplitude * sine) >> 15


def tone_sample(phase, amplitude, table):
    octant, address, fraction = table_address(phase)
    entry = table[address]
    if entry is None:
        raise ModelError(f"table entry {address} read before it was written")
    s, c = interpolate(entry, fraction)
    cosine, sine = fold(octant, s, c)
    return scale(amplitude, cosine, sine)


# tone state

class ToneState:
    def __init__(self, phase=0, frequency=0, chirp=0, amplitude=0, slope=0, ramp=0):
        self.phase = wrap(phase, 32)
        self.frequency = wrap(frequency, 32)
        self.chirp = wrap(chirp, 24)
        self.amplitude = wrap(amplitude, 16)
        self.slope = wrap(slope, 16)
        self.ramp = wrap(ramp, 8)

    @classmethod
    def from_words(cls, words):
        if None in words:
            raise ModelError("tone state read before all four words were written")
        return cls(phase=words[0],
                   frequency=words[1],
                   chirp=words[2] >> 8,
                   amplitude=words[3] >> 16,
                   slope=words[3],
                   ramp=words[2])

    def words(self):
        return [self.phase,
                self.frequency,
                (self.chirp << 8) | self.ramp,
                (self.amplitude << 16) | self.slope]

    def is_static(self):
        return self.frequency == 0 and self.chirp == 0 and self.ramp == 0

    def __eq__(self, other):
        return self.words() == other.words()

    def __repr__(self):
        return "ToneState(" + ", ".join(f"0x{word:08x}" for word in self.words()) + ")"


def visit_start(live, staged, move):
    if not move:
        return live
    return ToneState(live.phase, staged.frequency, staged.chirp, staged.amplitude, staged.slope, staged.ramp)


def advance_tone(state):
    phase = state.phase
    frequency = state.frequency
    amplitude = state.amplitude
    ramp = state.ramp
    chirp = signed(state.chirp, 24)
    points = []
    for _ in range(SAMPLES_PER_FRAME):
        points.append((phase, amplitude))
        phase = wrap(phase + frequency, 32)
        frequency = wrap(frequency + chirp, 32)
        if ramp:
            amplitude = wrap(amplitude + state.slope, 16)
            ramp -= 1
    return points, ToneState(phase, frequency, state.chirp, amplitude, state.slope, ramp)


def visit_tone(live, staged, move, table):
    points, written_back = advance_tone(visit_start(live, staged, move))
    samples = [tone_sample(phase, amplitude, table) for phase, amplitude in points]
    return samples, written_back


# sum and output

def sat16(value):
    return max(-32768, min(32767, value))


def combine(total, shift):
    half = 1 << (shift - 1) if shift else 0
    return sat16((total + half) >> shift)


def sample_word(i, q):
    return (wrap(i, 16) << 16) | wrap(q, 16)


def sample_parts(word):
    return signed(word >> 16, 16), signed(word, 16)


# slice

class Lane:
    def __init__(self):
        self.table = [None] * TABLE_ENTRIES
        self.held_half = None
        self.states = {False: [[None] * 4 for _ in range(TONES)],
                       True: [[None] * 4 for _ in range(TONES)]}

    def live(self, tone):
        return ToneState.from_words(self.states[False][tone])

    def staged(self, tone):
        return ToneState.from_words(self.states[True][tone])

    def write_back(self, tone, state):
        self.states[False][tone] = state.words()

    def visit_all(self, move):
        totals = [[0, 0] for _ in range(SAMPLES_PER_FRAME)]
        for tone in range(TONES):
            staged = self.staged(tone) if move else None
            samples, written_back = visit_tone(self.live(tone), staged, move, self.table)
            self.write_back(tone, written_back)
            for k, (i, q) in enumerate(samples):
                totals[k][0] += i
                totals[k][1] += q
        return totals


def lane_offset(lane, offset):
    return ((1 + lane) << 14) | offset


def tone_offset(lane, staged, tone, word):
    return lane_offset(lane, (int(staged) << 9) | (tone << 4) | (word << 2))


def table_offset(lane, entry, half):
    return lane_offset(lane, (1 << 13) | (entry << 3) | (half << 2))


class Slice:
    def __init__(self, lanes=LANES):
        self.lane_count = lanes
        self.lanes = [Lane() for _ in range(lanes)]
        self.lane_enable = 0
        self.shift = 0

    def write(self, offset, data, all_lanes=False):
        offset = wrap(offset, 16) & ~3
        data = wrap(data, 32)
        region = offset >> 14
        if region == 0:
            self.write_register(offset, data)
            return
        lane = region - 1
        if lane >= self.lane_count:
            raise AccessError(f"slice offset 0x{offset:04x} names lane {lane}")
        targets = range(self.lane_count) if all_lanes else [lane]
        for target in targets:
            self.write_lane(target, offset & 0x3FFF, data)

    def write_register(self, offset, data):
        if offset == SLICE_CTRL:
            self.lane_enable = data & ((1 << self.lane_count) - 1)
            self.shift = (data >> 8) & 0xF
        elif offset == SLICE_INFO:
            raise ModelError("write to SLICE_INFO is not defined")
        else:
            raise AccessError(f"slice register offset 0x{offset:04x}")

    def write_lane(self, lane, offset, data):
        target = self.lanes[lane]
        if offset >> 13 == 0:
            staged, tone, word = self.decode_tone(offset)
            target.states[staged][tone][word] = data
            return
        entry, half = self.decode_table(lane, offset)
        if half == 0:
            target.held_half = data
        elif target.held_half is None:
            raise ModelError("table half 1 written before half 0")
        else:
            target.table[entry] = (target.held_half << 32) | data

    def read(self, offset):
        offset = wrap(offset, 16) & ~3
        region = offset >> 14
        if region == 0:
            if offset == SLICE_CTRL:
                return (self.shift << 8) | self.lane_enable
            if offset == SLICE_INFO:
                return (TONES << 8) | self.lane_count
            raise AccessError(f"slice register offset 0x{offset:04x}")
        lane = region - 1
        if lane >= self.lane_count:
            raise AccessError(f"slice offset 0x{offset:04x} names lane {lane}")
        offset &= 0x3FFF
        if offset >> 13 == 0:
            staged, tone, word = self.decode_tone(offset)
            return self.lanes[lane].states[staged][tone][word]
        entry, half = self.decode_table(lane, offset)
        value = self.lanes[lane].table[entry]
        if value is None:
            return None
        return value >> 32 if half == 0 else wrap(value, 32)

    def decode_tone(self, offset):
        if (offset >> 10) & 0x7:
            raise AccessError(f"lane offset 0x{offset:04x}")
        tone = (offset >> 4) & 0x1F
        if tone >= TONES:
            raise AccessError(f"lane offset 0x{offset:04x} names tone {tone}")
        return bool((offset >> 9) & 1), tone, (offset >> 2) & 0x3

    def decode_table(self, lane, offset):
        if (offset >> 11) & 0x3:
            raise AccessError(f"lane offset 0x{offset:04x}")
        if (self.lane_enable >> lane) & 1:
            raise AccessError(f"table access while lane {lane} is enabled")
        return (offset >> 3) & 0xFF, (offset >> 2) & 1

    def run_frame(self, running, move):
        totals = [[0, 0] for _ in range(SAMPLES_PER_FRAME)]
        for lane in range(self.lane_count):
            if not (running >> lane) & 1:
                continue
            for k, (i, q) in enumerate(self.lanes[lane].visit_all(move)):
                totals[k][0] += i
                totals[k][1] += q
        return [sample_word(combine(i, self.shift), combine(q, self.shift)) for i, q in totals]

    def live_states_static(self):
        for lane in range(self.lane_count):
            if not (self.lane_enable >> lane) & 1:
                continue
            for tone in range(TONES):
                state = self.lanes[lane].live(tone)
                if not state.is_static() or state.amplitude != 0:
                    return False
        return True


# moves

def slice_move_frame(frame, cycle):
    return frame + 1 if cycle <= SLICE_CUTOFF_CYCLE else frame + 2


def slice_move_frames(commands):
    move_frames = set()
    previous_move = None
    for frame, cycle in commands:
        if not 0 <= cycle < FRAME_CYCLES or frame < 0:
            raise ModelError(f"move_cmd at frame {frame} cycle {cycle}")
        if previous_move is not None and frame <= previous_move:
            raise ModelError(f"move_cmd at frame {frame} before move frame {previous_move} has ended")
        previous_move = slice_move_frame(frame, cycle)
        move_frames.add(previous_move)
    return move_frames


def top_move_frame(frame, cycle):
    return frame + 1 if cycle <= TOP_CUTOFF_CYCLE else frame + 2


def busy_end(move_frame):
    return (move_frame + 1, BUSY_END_CYCLE)


class Sequencer:
    def __init__(self):
        self.length = 1
        self.index = 0
        self.steps = [0] * SEQ_STEPS

    def next_mask(self):
        mask = self.steps[self.index]
        self.index = 0 if self.index == self.length - 1 else wrap(self.index + 1, 4)
        return mask


def accept_triggers(triggers, sequencer):
    """Return the accepted moves as (trigger, move frame, slice mask) and the ignored triggers."""
    moves = []
    ignored = []
    ready_at = (0, 0)
    previous = None
    for frame, cycle in triggers:
        if not 0 <= cycle < FRAME_CYCLES or frame < 0:
            raise ModelError(f"trigger at frame {frame} cycle {cycle}")
        if previous is not None and (frame, cycle) <= previous:
            raise ModelError("triggers must be in time order, one a cycle")
        previous = (frame, cycle)
        if (frame, cycle) < ready_at:
            ignored.append((frame, cycle))
            continue
        move_frame = top_move_frame(frame, cycle)
        moves.append(((frame, cycle), move_frame, sequencer.next_mask()))
        ready_at = busy_end(move_frame)
    return moves, ignored


# top

class Top:
    def __init__(self, lanes=LANES):
        self.lane_count = lanes
        self.power = CLAMP | GROUP_RESET
        self.sequencer = Sequencer()
        self.slices = [Slice(lanes) for _ in range(SLICES)]

    def accessible(self, index):
        return index not in SWITCHED_SLICES or self.power == 0

    def clamped(self, index):
        return index in SWITCHED_SLICES and self.power & CLAMP

    def write(self, address, data):
        address = wrap(address, 32)
        data = wrap(data, 32)
        if address & 3:
            raise AccessError(f"unaligned address 0x{address:08x}")
        if address < 0x1000:
            self.write_register(address, data)
        elif SLICE_WINDOWS <= address < SLICE_BROADCAST:
            index = (address - SLICE_WINDOWS) // WINDOW_SIZE
            if not self.accessible(index):
                raise AccessError(f"slice {index} is clamped or held in reset")
            self.slices[index].write(address, data)
        elif SLICE_BROADCAST <= address < LANE_BROADCAST + WINDOW_SIZE:
            all_lanes = address >= LANE_BROADCAST
            for index in range(SLICES):
                if self.accessible(index):
                    self.slices[index].write(address, data, all_lanes)
        else:
            raise AccessError(f"unmapped address 0x{address:08x}")

    def write_register(self, offset, data):
        if offset == POWER:
            self.write_power(data & (CLAMP | GROUP_RESET))
        elif offset == SEQ_LENGTH:
            length = data & 0x1F
            if not 1 <= length <= SEQ_STEPS:
                raise AccessError(f"SEQ_LENGTH {length}")
            self.sequencer.length = length
        elif offset == SEQ_INDEX:
            self.sequencer.index = data & 0xF
        elif SEQ_STEP <= offset < SEQ_STEP + 4 * SEQ_STEPS:
            self.sequencer.steps[(offset - SEQ_STEP) // 4] = data & 0xFF
        elif offset in TOP_IGNORED_WRITES:
            pass
        elif offset in (ID, STATUS):
            raise ModelError(f"write to read-only register 0x{offset:03x} is not defined")
        else:
            raise AccessError(f"unnamed top register 0x{offset:03x}")

    def write_power(self, power):
        if power & GROUP_RESET and not self.power & GROUP_RESET:
            for index in SWITCHED_SLICES:
                self.slices[index] = Slice(self.lane_count)
        self.power = power

    def check_static(self):
        for index in range(SLICES):
            if not self.slices[index].live_states_static():
                raise ModelError(f"slice {index} has a live state that is not static, "
                                 "so the samples would depend on when the writes land")

    def channel_words(self, frame_words):
        return [0 if self.clamped(index) else word
                for index, word in enumerate(frame_words)]


def earliest_trigger_frame(write_count):
    return math.ceil(write_count * WRITE_NS / FRAME_NS) + SETTLE_FRAMES


def run_slice(writes, commands, frames, lanes=LANES, before_frame=None):
    """Expected sample_data of frames 0 to frames-1, four words a frame.

    The writes are (word, data) pairs as in a slice case, with all_lanes in
    bit 31, and all land before the first frame_start. No lane runs in frame
    0 because no frame cycle 88 precedes it.
    """
    slice_model = Slice(lanes)
    for word, data in writes:
        slice_model.write(word & 0xFFFF, data, all_lanes=bool(word >> 31))
    move_frames = slice_move_frames(commands)
    samples = []
    for frame in range(frames):
        if before_frame:
            before_frame(frame, [slice_model], int(frame in move_frames))
        running = slice_model.lane_enable if frame > 0 else 0
        samples.extend(slice_model.run_frame(running, frame in move_frames))
    return samples


def run_top(writes, triggers, frames, lanes=LANES, before_frame=None):
    """Expected channel samples of frames 0 to frames-1, one list of eight words a period.

    The host writes land at times that the model does not know, so every
    running live state must be static with zero amplitude until the first
    move, and the first trigger must come after the writes have finished.
    """
    top = Top(lanes)
    for address, data in writes:
        top.write(address, data)
    top.check_static()

    if triggers and triggers[0][0] < earliest_trigger_frame(len(writes)):
        raise ModelError(f"first trigger in frame {triggers[0][0]}, "
                         f"before frame {earliest_trigger_frame(len(writes))}")
    moves, _ = accept_triggers(triggers, top.sequencer)
    first_move = moves[0][1] if moves else frames
    move_masks = {}
    for _, move_frame, mask in moves:
        move_masks[move_frame] = mask

    periods = []
    for frame in range(frames):
        if frame < first_move:
            periods.extend([[0] * SLICES for _ in range(SAMPLES_PER_FRAME)])
            continue
        mask = move_masks.get(frame, 0)
        if before_frame:
            before_frame(frame, top.slices, mask)
        # a slice held in reset was cleared by the POWER write, so its lanes are disabled and it adds 0
        frame_words = [slice_model.run_frame(slice_model.lane_enable, bool((mask >> index) & 1))
                       for index, slice_model in enumerate(top.slices)]
        for k in range(SAMPLES_PER_FRAME):
            periods.append(top.channel_words([words[k] for words in frame_words]))
    return periods


# sample links

def slice_output_cycle(frame, k):
    return frame + 1, 24 * k + 20


def link_beat_cycle(frame, k):
    cycle = 24 * k + 28
    return frame + 1 + cycle // FRAME_CYCLES, cycle % FRAME_CYCLES


def link_beats(channel_words):
    """Beats of one sample period as [(data, last), (data, last)] for link 0 and link 1."""
    links = []
    for base in (0, 4):
        first = (channel_words[base] << 32) | channel_words[base + 1]
        second = (channel_words[base + 2] << 32) | channel_words[base + 3]
        links.append([(first, 0), (second, 1)])
    return links
