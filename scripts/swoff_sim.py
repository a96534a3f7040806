#!/usr/bin/env python3
import argparse
import math
import os
import random
import re
import signal
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import dds_model as model
from dds_model import FRAME_CYCLES, LANES, SLICES, SWITCHED_SLICES, TONES, ToneState

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
DECLARATION = re.compile(r"^\s*(input|output|wire)\s+(\[(\d+):(\d+)\]\s+)?(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*;")
CONNECTION = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.DOTALL)
NET = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(\s*\[\d+\])?")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG|ASYNC)")
SRAMS = {"fakeram_256x64": (256, "rd_out"), "fakeregfile_64x64": (64, "rdata_out")}
BENCH_LINE = re.compile(r"(always-on state bit) (\d+)")

# state pin of each sequential master of the netlists, and whether the
# kit model has the scan flop's internals that the random deposit forces
STATE_PINS = {"SDFHx1": ("QN", True), "DFFHQNx1": ("QN", False), "DFFASRHQNx1": ("QN", False),
              "ICGx1": ("int_fwire_IQ", False), "ICGx2": ("int_fwire_IQ", False)}

# scenario
SOUNDING_TONE = 9
RELOAD_LANES = {4: (0, 1), 5: (0, 1), 6: (0,), 7: (1,)}
FIRST_CONTROLS = {"broadcast": 0x103, 2: 0x102}
LAST_CONTROLS = [{4: 0x103, 5: 0x003}, {6: 0x201, 7: 0x102}]
TRIGGER_CYCLE = 20
MOVE_MASK = 0x0F
TOP_CYCLES = 32
REGISTER_CYCLES = 40
MEMORY_CYCLES = 42
ID_VALUE = 0x4B44_5301
SLICE_INFO_VALUE = (TONES << 8) | LANES
STATUS = 0x008
LINK_STATUS = 0x010

OP_WAIT, OP_WRITE, OP_READ, OP_TRIGGER, OP_DEADLINE, OP_POWER_OFF, OP_POWER_ON, OP_BASELINE = range(1, 9)
EXPECT_ERROR = 1
COMPARE_DATA = 2


def fail(message):
    print(f"swoff sim: FAIL: {message}")
    sys.exit(1)


def run(command, log_path, timeout):
    # iverilog leaves its compiler stages behind when only it is ended, so
    # a time-out or an interrupt ends the whole process group
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        except OSError as error:
            fail(f"{command[0]} cannot be run: {error}")
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            fail(f"{command[0]} ran past {timeout} s, see {log_path}")
        except BaseException:
            os.killpg(process.pid, signal.SIGKILL)
            raise


# netlists

class Netlist:
    def __init__(self, path):
        if not path.is_file():
            fail(f"netlist {path} is missing")
        self.text = path.read_text()
        self.ports = {}
        self.cells = []
        for line in self.text.splitlines():
            declaration = DECLARATION.match(line)
            if declaration:
                if declaration.group(1) != "wire":
                    high = int(declaration.group(3)) if declaration.group(3) else 0
                    low = int(declaration.group(4)) if declaration.group(4) else 0
                    self.ports[declaration.group(5)] = (declaration.group(1), high, low)
                continue
            instance = INSTANCE.match(line)
            if instance and instance.group(1) not in ("module", "assign"):
                self.cells.append((instance.group(1), instance.group(2)))
        if not self.cells:
            fail(f"no cells found in {path}")

    def connections(self, name):
        start = re.search(r"^\s*\S+\s+" + re.escape(name) + r"\s*\(", self.text, re.MULTILINE)
        if not start:
            fail(f"no instance {name} in the top netlist")
        end = self.text.find(";", start.end())
        return {port: expression for port, expression in CONNECTION.findall(self.text[start.end():end])}


def reference(name):
    # escaped identifiers end at white space
    return f"{name} " if name.startswith("\\") else name


def display(name):
    return name.lstrip("\\")


def state_pin(master):
    base = re.sub(r"_ASAP7_75t_\w+$", "", master)
    if base not in STATE_PINS:
        fail(f"no state pin is known for the sequential cell {master}")
    return STATE_PINS[base]


def sequential_cells(netlist):
    return [(master, name) for master, name in netlist.cells if SEQUENTIAL.match(master)]


def output_nets(top, slice_netlist, instance):
    nets = []
    for port, expression in top.connections(instance).items():
        direction = slice_netlist.ports.get(port, ("?",))[0]
        if direction == "?":
            fail(f"{instance} connects {port}, which dds_slice does not have")
        if direction != "output":
            continue
        body = expression.strip()
        if body.startswith("{"):
            body = body[1:-1]
        for net in NET.finditer(body):
            nets.append(net.group(0).strip())
    return nets


# bad input: one clamp of slice 5 left open

def open_clamp(netlist, slice_index, bit, copy):
    text = netlist.read_text()
    cell = re.escape(f"\\g_switched[{slice_index}].u_clamp.g_bit[{bit}].u_and")
    match = re.search(r"^\s*\w+\s+" + cell + r"\s*\(", text, re.MULTILINE)
    if not match:
        fail(f"no clamp cell for bit {bit} of slice {slice_index} in {netlist}")
    end = text.find(";", match.end())
    opened, count = re.subn(r"\.B\([^)]*\)", ".B(1'b1)", text[match.start():end], count=1)
    if count != 1:
        fail(f"clamp cell for bit {bit} of slice {slice_index} has no B pin")
    copy.write_text(text[:match.start()] + opened + text[end:])


# scenario and reference model

class Source:
    def __init__(self, seed):
        self.generator = random.Random(seed)

    def bits(self, width):
        return self.generator.getrandbits(width)

    def between(self, low, high):
        return low + self.generator.getrandbits(32) % (high - low + 1)

    def magnitude(self, low, high):
        value = self.between(low, high)
        return -value if self.bits(1) else value


def sounding(source):
    return ToneState(phase=source.bits(32), frequency=source.magnitude(1 << 18, 1 << 24),
                     chirp=source.magnitude(1, 1 << 12), amplitude=source.magnitude(0x0800, 0x2800),
                     slope=source.magnitude(1, 40), ramp=source.between(20, 200))


def reload_state(source):
    # a phase just below a multiple of 2^30 reads table entry 0 on both
    # sides of the octant boundary, so the reload needs that entry alone
    phase = (source.between(0, 3) << 30) - source.between(1 << 14, 1 << 19)
    return ToneState(phase=phase, frequency=source.between(1 << 12, 1 << 15),
                     chirp=source.magnitude(1, 1 << 8), amplitude=source.magnitude(0x1000, 0x3000),
                     slope=source.magnitude(1, 64), ramp=source.between(4, 30))


def slice_address(index, offset):
    return model.SLICE_WINDOWS + index * model.WINDOW_SIZE + offset


class Program:
    """Host operations for the bench, with the frame at which each acts on the model."""

    def __init__(self):
        self.words = []
        self.cycle = 0
        self.events = {}

    def emit(self, kind, first, second, flags=0):
        self.words += [kind, first & 0xFFFF_FFFF, second & 0xFFFF_FFFF, flags]

    def frame(self):
        return self.cycle // FRAME_CYCLES

    def at(self, frame, action):
        self.events.setdefault(frame, []).append(action)

    def wait(self, frame, cycle=0):
        self.emit(OP_WAIT, frame, cycle)
        self.cycle = max(self.cycle, frame * FRAME_CYCLES + cycle)

    def deadline(self, frame, cycle):
        if self.cycle > frame * FRAME_CYCLES + cycle:
            raise SystemExit(f"schedule: the operations before frame {frame} cycle {cycle} do not fit")
        self.emit(OP_DEADLINE, frame, cycle)

    def advance(self, address):
        # the schedule takes each transfer as long as the slowest of its kind
        if address < 0x1000:
            self.cycle += TOP_CYCLES
        elif address & 0xC000 == 0:
            self.cycle += REGISTER_CYCLES
        else:
            self.cycle += MEMORY_CYCLES

    def write(self, address, data, refused=False, frame=None, action=None):
        self.emit(OP_WRITE, address, data, EXPECT_ERROR if refused else 0)
        self.advance(address)
        if action is not None:
            self.at(self.frame() if frame is None else frame, action)

    def read(self, address, expected=None, refused=False):
        flags = (EXPECT_ERROR if refused else 0) | (COMPARE_DATA if expected is not None else 0)
        self.emit(OP_READ, address, expected or 0, flags)
        self.advance(address)

    def trigger(self):
        frame = math.ceil((self.cycle + 10 - TRIGGER_CYCLE) / FRAME_CYCLES)
        self.emit(OP_TRIGGER, frame, TRIGGER_CYCLE)
        self.cycle += 1
        return frame


def model_write(top, address, data, harmless_for=()):
    # every write here is one the design answers OKAY, and a lane broadcast
    # that reaches running slices must leave their words as they are
    for index in harmless_for:
        staged, tone, word = bool((address >> 9) & 1), (address >> 4) & 0x1F, (address >> 2) & 0x3
        for lane in range(LANES):
            if top.slices[index].lanes[lane].states[staged][tone][word] != data:
                raise SystemExit(f"schedule: broadcast to 0x{address:08x} would change slice {index} lane {lane}")
    top.write(address, data)


def scenario(seed):
    source = Source(seed)
    top = model.Top()
    table = model.standard_table()
    live = [[sounding(source) for _ in range(LANES)] for _ in range(SLICES)]
    staged = [[sounding(source) for _ in range(LANES)] for _ in range(SLICES)]

    # preloaded SRAM contents of every slice, left by the host load that
    # the bench does not simulate
    preload = []
    for index in range(SLICES):
        for lane in range(LANES):
            target = top.slices[index].lanes[lane]
            target.table = list(table)
            for tone in range(TONES):
                live_state = live[index][lane] if tone == SOUNDING_TONE else ToneState()
                staged_state = staged[index][lane] if tone == SOUNDING_TONE else ToneState()
                target.states[False][tone] = live_state.words()
                target.states[True][tone] = staged_state.words()
                preload.append((index, lane, tone, live_state.words(), staged_state.words()))

    program = Program()
    lane_offset = lambda lane, staged_copy, word: model.tone_offset(lane, staged_copy, SOUNDING_TONE, word)

    # bring-up and a check of the preloaded words through the host port
    program.read(model.ID, ID_VALUE)
    for power in (model.CLAMP, 0):
        program.write(model.POWER, power, frame=0, action=lambda power=power: top.write(model.POWER, power))
    program.write(model.SEQ_STEP, MOVE_MASK, frame=0, action=lambda: top.write(model.SEQ_STEP, MOVE_MASK))
    program.read(slice_address(4, model.SLICE_INFO), SLICE_INFO_VALUE)
    program.read(slice_address(0, lane_offset(0, False, 0)), live[0][0].words()[0])
    program.read(slice_address(5, lane_offset(1, False, 1)), live[5][1].words()[1])
    program.read(slice_address(3, lane_offset(1, True, 2)), staged[3][1].words()[2])
    program.read(slice_address(6, lane_offset(0, True, 3)), staged[6][0].words()[3])
    program.read(slice_address(7, model.table_offset(1, 200, 0)), table[200] >> 32)
    program.read(slice_address(1, model.table_offset(0, 37, 1)), table[37] & 0xFFFF_FFFF)

    # lanes of every slice start, slice 2 on lane 1 alone
    start = program.frame() + 1
    program.wait(start)
    program.write(model.SLICE_BROADCAST + model.SLICE_CTRL, FIRST_CONTROLS["broadcast"], frame=start + 1,
                  action=lambda: top.write(model.SLICE_BROADCAST + model.SLICE_CTRL, FIRST_CONTROLS["broadcast"]))
    program.write(slice_address(2, model.SLICE_CTRL), FIRST_CONTROLS[2], frame=start + 1,
                  action=lambda: top.write(slice_address(2, model.SLICE_CTRL), FIRST_CONTROLS[2]))
    program.deadline(start, 90)
    program.read(STATUS, 0)

    # clamps closed and group reset, then VDD_SW off; the checks for
    # unknowns start from the state the always-on group has just before
    off = start + 4
    program.wait(off)
    program.emit(OP_BASELINE, 0, 0)
    program.write(model.POWER, model.CLAMP | model.GROUP_RESET, frame=off,
                  action=lambda: top.write(model.POWER, model.CLAMP | model.GROUP_RESET))
    program.emit(OP_POWER_OFF, 0, 0)

    # host traffic while off: switched slices refuse, always-on slices take
    # staged words for the coming move
    amplitude_word = (0x1A00 << 16) | 0x0011
    frequency_word = 0x0123_4567
    program.read(slice_address(4, model.SLICE_INFO), refused=True)
    program.write(slice_address(5, lane_offset(0, True, 1)), 0x5555_0000, refused=True)
    program.read(slice_address(6, model.SLICE_CTRL), refused=True)
    program.write(slice_address(7, model.SLICE_CTRL), 0x103, refused=True)
    broadcast = model.LANE_BROADCAST + lane_offset(0, True, 3)
    program.write(broadcast, amplitude_word, action=lambda: top.write(broadcast, amplitude_word))
    single = slice_address(1, lane_offset(0, True, 1))
    program.write(single, frequency_word, action=lambda: top.write(single, frequency_word))
    program.read(single, frequency_word)
    program.read(slice_address(2, lane_offset(1, True, 3)), amplitude_word)
    program.read(slice_address(3, model.SLICE_CTRL), FIRST_CONTROLS["broadcast"])
    program.read(model.POWER, model.CLAMP | model.GROUP_RESET)

    # a move on channels 0 to 3, and STATUS while it is pending
    trigger_frame = program.trigger()
    program.wait(trigger_frame, TRIGGER_CYCLE + 2)
    program.read(STATUS, 0x1)
    program.deadline(trigger_frame + 2, 10)
    sequencer = model.Sequencer()
    sequencer.steps[0] = MOVE_MASK
    moves, _ = model.accept_triggers([(trigger_frame, TRIGGER_CYCLE)], sequencer)
    move_frame = moves[0][1]
    move_masks = {frame: mask for _, frame, mask in moves}

    # VDD_SW on, reset released first, then the clamps opened
    on = move_frame + 2
    program.wait(on)
    program.emit(OP_POWER_ON, 0, 0)
    program.read(slice_address(4, model.SLICE_INFO), refused=True)
    program.write(model.POWER, model.CLAMP, frame=on, action=lambda: top.write(model.POWER, model.CLAMP))
    program.read(slice_address(5, model.SLICE_CTRL), refused=True)
    program.write(model.POWER, 0, frame=on, action=lambda: top.write(model.POWER, 0))
    program.read(slice_address(4, model.SLICE_INFO), SLICE_INFO_VALUE)
    program.read(slice_address(6, model.SLICE_CTRL), 0)

    # reload of the switched slices: silent tones by lane broadcast, which
    # leaves the silent tones of the running slices as they are, then the
    # sounding tone and table entry 0 of each lane that will run
    reload_frame = on
    for tone in range(TONES):
        if tone == SOUNDING_TONE:
            continue
        for word in range(4):
            address = model.LANE_BROADCAST + model.tone_offset(0, False, tone, word)
            program.write(address, 0, frame=reload_frame,
                          action=lambda address=address: model_write(top, address, 0, harmless_for=range(4)))

        # a read of the first silent tone loads zeros into every switched
        # lane's state register. random power-up state there keeps the idle
        # datapath toggling, which slows the simulation several times over.
        if tone == 0:
            for index in SWITCHED_SLICES:
                for lane in range(LANES):
                    program.read(slice_address(index, model.tone_offset(lane, False, 0, 0)), 0)
    reloaded = {}
    for index, lanes in RELOAD_LANES.items():
        for lane in lanes:
            state = reload_state(source)
            reloaded[index, lane] = state
            for word, value in enumerate(state.words()):
                address = slice_address(index, model.tone_offset(lane, False, SOUNDING_TONE, word))
                program.write(address, value, frame=reload_frame,
                              action=lambda address=address, value=value: top.write(address, value))
            for half, value in enumerate((table[0] >> 32, table[0] & 0xFFFF_FFFF)):
                address = slice_address(index, model.table_offset(lane, 0, half))
                program.write(address, value, frame=reload_frame,
                              action=lambda address=address, value=value: top.write(address, value))
    program.read(slice_address(5, lane_offset(1, False, 0)), reloaded[5, 1].words()[0])
    program.read(slice_address(7, model.table_offset(1, 0, 1)), table[0] & 0xFFFF_FFFF)

    # switched lanes start, two slices a frame
    for controls in LAST_CONTROLS:
        frame = program.frame() + 1
        program.wait(frame)
        for index, control in controls.items():
            address = slice_address(index, model.SLICE_CTRL)
            program.write(address, control, frame=frame + 1,
                          action=lambda address=address, control=control: top.write(address, control))
        program.deadline(frame, 90)
    last_frame = program.frame() + 3

    # model frames
    periods = []
    for frame in range(last_frame + 1):
        for action in program.events.get(frame, []):
            action()
        mask = move_masks.get(frame, 0)
        words = [top.slices[index].run_frame(top.slices[index].lane_enable, bool((mask >> index) & 1))
                 for index in range(SLICES)]
        for k in range(model.SAMPLES_PER_FRAME):
            periods.append([words[index][k] for index in range(SLICES)])
    for frame in program.events:
        if frame > last_frame:
            raise SystemExit(f"schedule: a write acts in frame {frame}, after the last frame {last_frame}")

    # closing reads once the last period is out
    program.wait(last_frame + 2, 10)
    program.read(STATUS, 0)
    program.read(LINK_STATUS, 0)
    program.read(model.ID, ID_VALUE)
    summary = dict(off=off, trigger=trigger_frame, move=move_frame, on=on, last=last_frame,
                   operations=len(program.words) // 4)
    return preload, program.words, periods, summary


# generated bench include

def chunks(items, size):
    for first in range(0, len(items), size):
        yield first, items[first:first + size]


def write_design_include(include, top, slice_netlist, preload):
    lines = []
    top_state = [(f"dut.{reference(name)}.{state_pin(master)[0]}", display(name))
                 for master, name in sequential_cells(top)]
    slice_sequential = sequential_cells(slice_netlist)
    slice_state = [(f"{reference(name)}.{state_pin(master)[0]}", display(name)) for master, name in slice_sequential]
    copies = sorted(name for master, name in top.cells if master == "dds_slice")
    if copies != [f"u_slice{index}" for index in range(SLICES)]:
        fail(f"dds_top has slice instances {copies}")
    state = list(top_state)
    for index in range(4):
        state += [(f"dut.u_slice{index}.{path}", f"u_slice{index}.{name}") for path, name in slice_state]

    # always-on state
    lines += [f"localparam integer STATE_BITS = {len(state)};", "", "logic [STATE_BITS-1:0] state_now;", "",
              "task automatic sample_state;"]
    for first, group in chunks(state, 64):
        refs = ", ".join(path for path, _ in reversed(group))
        lines.append(f"  state_now[{first + len(group) - 1}:{first}] = {{{refs}}};")
    lines += ["endtask", ""]

    # switched outputs
    nets = []
    for index in SWITCHED_SLICES:
        nets += output_nets(top, slice_netlist, f"u_slice{index}")
    if len(nets) != 4 * sum(high - low + 1 for direction, high, low in slice_netlist.ports.values()
                            if direction == "output"):
        fail(f"found {len(nets)} output nets of the switched slices")
    lines.append("task automatic switched_outputs_unknown;")
    lines += [f"  force dut.{reference(net)} = 1'bx;" for net in nets]
    lines += ["endtask", "", "task automatic switched_outputs_release;"]
    lines += [f"  release dut.{reference(net)};" for net in nets]
    lines += ["endtask", ""]

    # switched state
    flops = []
    latches = []
    for index in SWITCHED_SLICES:
        for master, name in slice_sequential:
            path = f"dut.u_slice{index}.{reference(name)}"
            (flops if state_pin(master)[1] else latches).append(path)
    if sum(1 for master, _ in slice_sequential if not state_pin(master)[1] and not master.startswith("ICG")):
        fail("the slice has flops that the random deposit cannot set")
    names = {display(name) for _, name in slice_netlist.cells}
    for lane in range(LANES):
        for sram in ("state_mem/regfile_a", "state_mem/regfile_b", "table_mem/ram"):
            if f"lanes[{lane}].{sram}" not in names:
                fail(f"the slice netlist has no SRAM lanes[{lane}].{sram}")
    memories = []
    for master, name in slice_netlist.cells:
        if master in SRAMS:
            words, output = SRAMS[master]
            for index in SWITCHED_SLICES:
                memories.append((f"dut.u_slice{index}.{reference(name)}", words, output))
    if len(memories) != 4 * 3 * LANES:
        fail(f"found {len(memories) // 4} SRAMs in the slice netlist")
    lines += [f"localparam integer SWITCHED_FLOPS = {len(flops)};", f"localparam integer SWITCHED_LATCHES = {len(latches)};",
              f"localparam integer SWITCHED_MEMORIES = {len(memories)};", "", "logic [SWITCHED_FLOPS-1:0] deposit_bits;", ""]

    # a notifier event turns a kit flop or latch unknown
    lines.append("task automatic switched_state_unknown;")
    lines += [f"  {path}.notifier = {path}.notifier !== 1'b0;" for path in flops + latches]
    for path, words, output in memories:
        lines += [f"  for (memory_row = 0; memory_row < {words}; memory_row = memory_row + 1)",
                  f"    {path}.memory[memory_row] = 64'bx;", f"  {path}.{output} = 64'bx;"]
    lines += ["endtask", ""]

    # a forced edge on the flop's internal clock and data loads a value,
    # and the release leaves it there because the clock is low
    lines.append("task automatic switched_state_random;")
    lines.append("  for (memory_row = 0; memory_row < SWITCHED_FLOPS; memory_row = memory_row + 1)")
    lines.append("    deposit_bits[memory_row] = $urandom;")
    for bit, path in enumerate(flops):
        lines.append(f"  force {path}.delayed_CLK = 1'b0;")
        lines.append(f"  if (deposit_bits[{bit}]) force {path}.int_fwire_d = 1'b1; else force {path}.int_fwire_d = 1'b0;")
    lines.append("  #0.001;")
    lines += [f"  force {path}.delayed_CLK = 1'b1;" for path in flops]
    lines.append("  #0.001;")
    lines += [f"  release {path}.delayed_CLK; release {path}.int_fwire_d;" for path in flops]
    lines += [f"  {path}.notifier = {path}.notifier !== 1'b0;" for path in latches]
    for path, words, output in memories:
        lines += [f"  for (memory_row = 0; memory_row < {words}; memory_row = memory_row + 1)",
                  f"    {path}.memory[memory_row] = {{$urandom, $urandom}};", f"  {path}.{output} = {{$urandom, $urandom}};"]
    lines += ["endtask", ""]

    # preloaded tone states and tables
    table = model.standard_table()
    lines.append("task automatic preload_memories;")
    for index in range(SLICES):
        for lane in range(LANES):
            ram = f"dut.u_slice{index}.\\lanes[{lane}].table_mem/ram "
            lines.append(f"  for (memory_row = 0; memory_row < 256; memory_row = memory_row + 1)")
            lines.append(f"    {ram}.memory[memory_row] = standard_entry(memory_row);")
    for index, lane, tone, live_words, staged_words in preload:
        for row, words in ((tone, live_words), (32 + tone, staged_words)):
            base = f"dut.u_slice{index}.\\lanes[{lane}].state_mem"
            lines.append(f"  {base}/regfile_a .memory[{row}] = 64'h{words[0]:08x}{words[1]:08x};")
            lines.append(f"  {base}/regfile_b .memory[{row}] = 64'h{words[2]:08x}{words[3]:08x};")
    lines += ["endtask", "", "function automatic [63:0] standard_entry(input integer entry);", "  case (entry)"]
    lines += [f"    {entry}: standard_entry = 64'h{value:016x};" for entry, value in enumerate(table)]
    lines += ["    default: standard_entry = 64'bx;", "  endcase", "endfunction", ""]

    include.write_text("\n".join(lines))
    return [name for _, name in state], len(flops), len(latches), len(memories)


def write_words(path, words):
    path.write_text("".join(f"{word & 0xFFFF_FFFF:08x}\n" for word in words))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", type=Path, required=True)
    parser.add_argument("--slice-netlist", type=Path, required=True)
    parser.add_argument("--bench", type=Path, required=True)
    parser.add_argument("--models", type=Path, nargs="+", required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--power-up", choices=("unknown", "random"), nargs="+", default=["unknown", "random"])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--open-clamp", metavar="SLICE:BIT", help="clamp bit of a switched slice to leave open")
    args = parser.parse_args()

    for path in [args.bench] + args.models:
        if not path.is_file():
            fail(f"{path} is missing")
    args.work.mkdir(parents=True, exist_ok=True)
    top = Netlist(args.top_netlist)
    slice_netlist = Netlist(args.slice_netlist)

    top_netlist = args.top_netlist
    if args.open_clamp:
        slice_index, bit = (int(part) for part in args.open_clamp.split(":"))
        top_netlist = args.work / "dds_top_open_clamp.v"
        open_clamp(args.top_netlist, slice_index, bit, top_netlist)
        print(f"swoff sim: clamp bit {bit} of slice {slice_index} left open")

    try:
        preload, program, periods, summary = scenario(args.seed)
    except (model.ModelError, SystemExit) as error:
        fail(f"reference model: {error}")
    names, flops, latches, memories = write_design_include(args.work / "swoff_design.svh", top, slice_netlist, preload)
    write_words(args.work / "swoff_program.hex", program)
    write_words(args.work / "swoff_expected.hex", [word for period in periods for word in period])
    (args.work / "swoff_params.svh").write_text(
        f"localparam integer PROGRAM_OPS = {len(program) // 4};\n"
        f"localparam integer PERIODS = {len(periods)};\n")
    print(f"swoff sim: {len(names)} always-on state bits, {flops} flops, {latches} latches and {memories} SRAMs "
          f"switched; VDD_SW off in frame {summary['off']}, move frame {summary['move']}, on in frame "
          f"{summary['on']}, {summary['operations']} bench operations, {len(periods)} sample periods")

    # compile once, run each power-up
    image = args.work / "swoff_sim.vvp"
    compile_command = ["iverilog", "-g2012", "-o", str(image), "-s", "swoff_sim_tb", "-I", str(args.work),
                       str(args.bench), str(top_netlist), str(args.slice_netlist)] + [str(m) for m in args.models]
    status = run(compile_command, args.work / "compile.log", args.timeout)
    if status != 0:
        fail(f"iverilog exited with {status}, see {args.work / 'compile.log'}")

    failed = []
    for power_up in args.power_up:
        log = args.work / f"sim_{power_up}.log"
        command = ["vvp", "-n", str(image), f"+power_up={power_up}", f"+seed={args.seed}",
                   f"+program={args.work / 'swoff_program.hex'}", f"+expected={args.work / 'swoff_expected.hex'}"]
        status = run(command, log, args.timeout)
        output = [line for line in log.read_text().splitlines() if line.strip() and "$finish called" not in line
                  and "sorry: ifnone" not in line]

        # bench lines with state bits named, and the bits unknown at the
        # baseline counted by module
        groups = {}
        for line in output:
            line = BENCH_LINE.sub(lambda match: name_bit(match, names), line)
            if line.startswith("note: "):
                item = line[len("note: "):].split(" unknown at the baseline")[0]
                group = re.split(r"[/.](?=[^/.]*$)", item.replace("always-on state ", ""))[0]
                groups[group] = groups.get(group, 0) + 1
            else:
                print(line)
        for group, count in sorted(groups.items()):
            print(f"unknown at the baseline: {group}, {count} bits")
        verdict = None
        if status != 0:
            verdict = f"vvp exited with {status}"
        elif not output or output[-1].strip() != "SWOFF PASS" or any(line.startswith("FAIL") for line in output):
            verdict = f"the bench did not pass, see {log}"
        else:
            for label in ("host:", "channels 0-3:", "channels 4-7:", "always-on state:", "outputs:"):
                if not any(line.startswith(label) for line in output):
                    verdict = f"the bench gave no '{label}' line"
        if verdict:
            print(f"swoff sim: FAIL ({power_up} power-up): {verdict}")
            failed.append(power_up)
        else:
            print(f"swoff sim: PASS ({power_up} power-up)")
    if failed:
        sys.exit(1)


def name_bit(match, names):
    index = int(match.group(2))
    if match.group(1) == "always-on state bit":
        return f"always-on state {names[index]}" if index < len(names) else match.group(0)
    return match.group(0)


if __name__ == "__main__":
    main()
