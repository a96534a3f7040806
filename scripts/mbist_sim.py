#!/usr/bin/env python3
import argparse
import os
import re
import signal
import subprocess
import sys
from pathlib import Path

SLICES = 8
SRAMS_PER_SLICE = 6
DEPTHS = {"fakeram_256x64": 256, "fakeregfile_64x64": 64}
KINDS = {"stuck": "sram_fault", "clear": "sram_clear_coupling", "set": "sram_set_coupling"}
PLANTED_BITS = {"stuck": 0, "clear": 1, "set": 2}
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
SRAM_LINE = re.compile(r"^sram (\S+) depth \d+ writes \d+ reads \d+ unknown \d+ planted ([01]{3})$")
DONE_LINE = re.compile(r"^MBIST done after \d+ polls, \d+ ns after the request, fail mask ([0-9a-fx]{2}), "
                       r"expected ([0-9a-f]{2})$")
SLICE_LINE = re.compile(r"^slice (\d) bist_done ([01xz]) bist_fail ([01xz])$")


def fail(message):
    print(f"mbist sim: FAIL: {message}")
    sys.exit(1)


def run(command, log_path, timeout):
    # iverilog leaves its compiler stages behind when only it is ended, so
    # a time-out or an interrupt ends the whole process group
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        except FileNotFoundError:
            fail(f"{command[0]} is not installed")
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None
        except BaseException:
            os.killpg(process.pid, signal.SIGKILL)
            raise


def instances(netlist):
    if not netlist.is_file():
        fail(f"netlist {netlist} is missing")
    found = []
    for line in netlist.read_text().splitlines():
        match = INSTANCE.match(line)
        if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            found.append((match.group(1), match.group(2)))
    return found


def reference(copy, name):
    # escaped identifiers end at white space
    return f"dut.{copy}.{name} " if name.startswith("\\") else f"dut.{copy}.{name}"


def read_faults(entries, srams):
    faults = []
    for entry in entries:
        kind, _, path = entry.partition("=")
        if kind not in KINDS or not path:
            fail(f"fault '{entry}' is not KIND=PATH with KIND one of {', '.join(KINDS)}")
        if path not in srams:
            fail(f"fault '{entry}' names no SRAM of the netlists")
        faults.append((kind, path))
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", type=Path, required=True)
    parser.add_argument("--slice-netlist", type=Path, required=True)
    parser.add_argument("--bench", type=Path, required=True)
    parser.add_argument("--tap-driver", type=Path, required=True)
    parser.add_argument("--models", type=Path, nargs="+", required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--clean", action="store_true", help="also run without faults")
    parser.add_argument("--fault", action="append", default=[], metavar="KIND=PATH",
                        help="fault planted in one SRAM and expected in the fail mask")
    parser.add_argument("--unexpected", action="append", default=[], metavar="KIND=PATH",
                        help="fault planted in one SRAM but left out of the expected mask")
    args = parser.parse_args()

    # slices and SRAMs
    top_cells = instances(args.top_netlist)
    copies = sorted(name for master, name in top_cells if master == "dds_slice")
    if copies != [f"u_slice{s}" for s in range(SLICES)]:
        fail(f"the top has slice instances {copies}")
    macros = [(master, name) for master, name in instances(args.slice_netlist) if master in DEPTHS]
    if len(macros) != SRAMS_PER_SLICE:
        fail(f"the slice netlist has {len(macros)} SRAMs, expected {SRAMS_PER_SLICE}")
    srams = {}
    for s, copy in enumerate(copies):
        for master, name in macros:
            path = copy + "." + name.lstrip("\\")
            srams[path] = (s, master, reference(copy, name))
    for source in [args.bench, args.tap_driver] + args.models:
        if not source.is_file():
            fail(f"{source} is missing")

    try:
        version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True, timeout=60).stdout
    except FileNotFoundError:
        fail("iverilog is not installed")
    print(f"mbist sim: {version.splitlines()[0] if version.strip() else 'iverilog -V gave no version'}")

    planted = read_faults(args.fault, srams)
    unexpected = read_faults(args.unexpected, srams)
    cases = []
    if args.clean:
        cases.append(("clean", []))
    if planted or unexpected:
        cases.append(("faults", planted + unexpected))
    if not cases:
        fail("nothing to run, give --clean or faults")

    # SRAM table for the bench
    names = list(srams)
    lines = [f"localparam integer SLICES = {SLICES};", f"localparam integer SRAMS = {len(names)};", "",
             "wire [SLICES-1:0] slice_bist_sel;", "wire [SLICES-1:0] slice_bist_done;",
             "wire [SLICES-1:0] slice_bist_fail;", "logic [SLICES-1:0] bist_window = '0;",
             "wire [2:0] sram_planted [0:SRAMS-1];", "integer sram_writes [0:SRAMS-1];",
             "integer sram_reads [0:SRAMS-1];", "integer sram_unknown [0:SRAMS-1];", ""]
    for s, copy in enumerate(copies):
        for port in ("bist_sel", "bist_done", "bist_fail"):
            lines.append(f"assign slice_{port}[{s}] = dut.{copy}.{port};")
    lines += ["", "initial begin", "  for (int i = 0; i < SRAMS; i++) begin",
              "    sram_writes[i] = 0;", "    sram_reads[i] = 0;", "    sram_unknown[i] = 0;", "  end", "end", ""]
    for index, name in enumerate(names):
        s, master, path = srams[name]
        lines.append(f"assign sram_planted[{index}] = {{{path}.set_coupling, {path}.clear_coupling, "
                     f"{path}.stuck_bit}};")
        if master == "fakeram_256x64":
            lines += [f"always @(posedge {path}.clk)",
                      f"  if (bist_window[{s}] && {path}.ce_in !== 1'b0) begin",
                      f"    if ({path}.ce_in === 1'b1 && {path}.we_in === 1'b1) sram_writes[{index}]++;",
                      f"    else if ({path}.ce_in === 1'b1 && {path}.we_in === 1'b0) sram_reads[{index}]++;",
                      f"    else sram_unknown[{index}]++;",
                      "  end"]
        else:
            lines += [f"always @(posedge {path}.wclk)",
                      f"  if (bist_window[{s}] && {path}.wen_in === 1'b1) sram_writes[{index}]++;",
                      f"  else if (bist_window[{s}] && {path}.wen_in !== 1'b0) sram_unknown[{index}]++;",
                      f"always @(posedge {path}.rclk)",
                      f"  if (bist_window[{s}] && {path}.ren_in === 1'b1) sram_reads[{index}]++;",
                      f"  else if (bist_window[{s}] && {path}.ren_in !== 1'b0) sram_unknown[{index}]++;"]
    lines += ["", "function automatic string sram_name(input integer index);", "  case (index)"]
    lines += [f'    {index}: return "{name}";' for index, name in enumerate(names)]
    lines += ['    default: return "?";', "  endcase", "endfunction", "",
              "function automatic integer sram_depth(input integer index);", "  case (index)"]
    lines += [f"    {index}: return {DEPTHS[srams[name][1]]};" for index, name in enumerate(names)]
    lines += ["    default: return 0;", "  endcase", "endfunction", ""]
    args.work.mkdir(parents=True, exist_ok=True)
    (args.work / "mbist_srams.svh").write_text("\n".join(lines))

    # compile once
    image = args.work / "mbist_sim.vvp"
    compile_command = ["iverilog", "-g2012", "-o", str(image), "-s", "mbist_sim_tb", "-I", str(args.work),
                       str(args.bench), str(args.tap_driver), str(args.top_netlist), str(args.slice_netlist)]
    compile_command += [str(model) for model in args.models]
    status = run(compile_command, args.work / "compile.log", args.timeout)
    if status is None:
        fail(f"iverilog ran past {args.timeout} s")
    if status != 0:
        fail(f"iverilog exited with {status}, see {args.work / 'compile.log'}")

    # one simulation for each case
    failed = []
    for case, faults in cases:
        expected = 0
        for kind, path in faults:
            if (kind, path) not in unexpected:
                expected |= 1 << srams[path][0]
        plusargs = [f"+expect_fail={expected:02x}"]
        for kind, option in KINDS.items():
            paths = [path for fault_kind, path in faults if fault_kind == kind]
            if paths:
                plusargs.append(f"+{option}={','.join(paths)}")
        print(f"mbist sim: {case}: {' '.join(plusargs)}")
        log_path = args.work / f"sim_{case}.log"
        status = run(["vvp", "-n", str(image)] + plusargs, log_path, args.timeout)
        output = [line.strip() for line in log_path.read_text().splitlines()
                  if line.strip() and "$finish called" not in line]

        reasons = []
        for line in output:
            if line.startswith(("MBIST", "STATUS", "POWER", "slice ")) or "FAIL" in line:
                print(line)
        if status is None:
            reasons.append(f"vvp ran past {args.timeout} s")
        elif status != 0:
            reasons.append(f"vvp exited with {status}")
        if not output or output[-1] != "MBIST PASS" or any("FAIL" in line for line in output):
            reasons.append(f"the bench did not pass, see {log_path}")

        # result lines
        done = [DONE_LINE.match(line) for line in output if line.startswith("MBIST done")]
        if len(done) != 1 or done[0] is None:
            reasons.append("no single parsed MBIST done line")
        slice_lines = [line for line in output if line.startswith("slice ")]
        if len(slice_lines) != SLICES or not all(SLICE_LINE.match(line) for line in slice_lines):
            reasons.append(f"{len(slice_lines)} slice lines, expected {SLICES} parsed ones")
        sram_lines = [SRAM_LINE.match(line) for line in output if line.startswith("sram ")]
        if len(sram_lines) != len(names) or not all(sram_lines):
            reasons.append(f"{len(sram_lines)} SRAM lines, expected {len(names)} parsed ones")
        else:
            # the models must hold exactly the faults asked for
            wanted = {}
            for kind, path in faults:
                wanted[path] = wanted.get(path, 0) | 1 << PLANTED_BITS[kind]
            found = {match.group(1): int(match.group(2), 2) for match in sram_lines}
            if sorted(found) != sorted(names):
                reasons.append("the SRAM lines do not name every SRAM once")
            for name in names:
                if found.get(name, 0) != wanted.get(name, 0):
                    reasons.append(f"{name} holds faults {found.get(name, 0):03b}, asked for {wanted.get(name, 0):03b}")

        if reasons:
            for reason in reasons:
                print(f"mbist sim: {case}: FAIL: {reason}")
            failed.append(case)
        else:
            print(f"mbist sim: {case}: PASS, fail mask {done[0].group(1)}, {len(names)} SRAMs marched")

    if failed:
        fail(f"{', '.join(failed)} failed")
    print(f"mbist sim: PASS, {len(cases)} runs")


if __name__ == "__main__":
    main()
