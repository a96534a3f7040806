#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import signal
import subprocess
import sys
from pathlib import Path

CONTROL_OUTPUTS = ("move_busy", "link0_valid", "link0_last", "link1_valid", "link1_last",
                   "ahb_hreadyout", "ahb_hresp", "test_tdo")
SLICE_STROBES = ("bist_sel", "bist_start", "frame_start", "move_cmd", "cfg_req_valid",
                 "cfg_rsp_valid", "sample_valid", "bist_done", "bist_fail")
BIST_SELECT = re.compile(r"bist_sel")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
DECLARATION = re.compile(r"^\s*(input|output|wire)\s+(\[\d+:\d+\]\s+)?(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*;")


def fail(message):
    print(f"reset xsim: FAIL: {message}")
    sys.exit(1)


def run(command, log_path, timeout):
    # iverilog leaves its compiler stages behind when only it is ended, so
    # a time-out or an interrupt ends the whole process group
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            fail(f"{command[0]} ran past {timeout} s")
        except BaseException:
            os.killpg(process.pid, signal.SIGKILL)
            raise


def read_netlist(path):
    if not path.is_file():
        fail(f"netlist {path} is missing")
    ports = {}
    wires = []
    cells = []
    for line in path.read_text().splitlines():
        declaration = DECLARATION.match(line)
        if declaration:
            if declaration.group(1) == "wire":
                wires.append(declaration.group(3))
            else:
                ports[declaration.group(3)] = declaration.group(1)
            continue
        instance = INSTANCE.match(line)
        if instance and instance.group(1) not in ("module", "assign"):
            cells.append((instance.group(1), instance.group(2)))
    return ports, wires, cells


def reference(name):
    # escaped identifiers end at white space
    return f"dut.{name} " if name.startswith("\\") else f"dut.{name}"


def spoil_reset(netlist, pattern, copy):
    # gives one flop an unknown next state, to show that a flop left
    # unknown by reset fails
    text = netlist.read_text()
    for match in re.finditer(r"^\s*(SDF\w+|DFF\w+)\s+(\\\S+|\w+)\s*\(", text, re.MULTILINE):
        if fnmatch.fnmatchcase(match.group(2).lstrip("\\"), pattern):
            end = text.find(";", match.end())
            cell = re.sub(r"\.D\([^)]*\)", ".D(1'bx)", text[match.start():end], count=1)
            copy.write_text(text[:match.start()] + cell + text[end:])
            return match.group(2).lstrip("\\")
    fail(f"no flop matches {pattern} in {netlist}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", type=Path, required=True)
    parser.add_argument("--slice-netlist", type=Path, required=True)
    parser.add_argument("--bench", type=Path, required=True)
    parser.add_argument("--models", type=Path, nargs="+", required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--spoil", help="flop of the top (glob) whose next state is made unknown")
    args = parser.parse_args()

    top_ports, top_wires, top_cells = read_netlist(args.top_netlist)
    slice_ports, _, _ = read_netlist(args.slice_netlist)

    # probes: control outputs, bist select at the top, slice strobes
    probes = []
    for port in CONTROL_OUTPUTS:
        if top_ports.get(port) != "output":
            fail(f"dds_top has no output {port}")
        probes.append((port, reference(port)))

    selects = [(wire.lstrip("\\"), reference(wire)) for wire in top_wires if BIST_SELECT.search(wire)]
    for master, name in top_cells:
        if master.startswith(("SDF", "DFF")) and BIST_SELECT.search(name):
            selects.append((name.lstrip("\\") + " QN", reference(name) + ".QN"))
    if not selects:
        fail("no net or flop of the top matches bist_sel")
    probes += selects

    strobes = [port for port in SLICE_STROBES if port in slice_ports]
    copies = sorted(name for master, name in top_cells if master == "dds_slice")
    if not strobes or not copies:
        fail(f"found {len(strobes)} slice strobe ports and {len(copies)} slice instances")
    for copy in copies:
        for port in strobes:
            probes.append((f"{copy}.{port}", f"{reference(copy)}.{port}"))

    args.work.mkdir(parents=True, exist_ok=True)
    top_netlist = args.top_netlist
    if args.spoil:
        top_netlist = args.work / "dds_top_spoiled.v"
        spoiled = spoil_reset(args.top_netlist, args.spoil, top_netlist)
        print(f"reset xsim: next state of {spoiled} made unknown")

    # probe table for the bench
    lines = [f"localparam integer PROBES = {len(probes)};", "", "wire [PROBES-1:0] probe_values;", ""]
    for index, (_, path) in enumerate(probes):
        lines.append(f"assign probe_values[{index}] = ^({path});")
    lines += ["", "function automatic [8*96-1:0] probe_name(input integer index);", "  case (index)"]
    for index, (name, _) in enumerate(probes):
        lines.append(f'    {index}: probe_name = "{name}";')
    lines += ['    default: probe_name = "?";', "  endcase", "endfunction", ""]
    (args.work / "reset_probes.svh").write_text("\n".join(lines))

    # compile and run
    image = args.work / "reset_xsim.vvp"
    compile_command = ["iverilog", "-g2012", "-o", str(image), "-s", "reset_xsim_tb", "-I", str(args.work),
                       str(args.bench), str(top_netlist), str(args.slice_netlist)] + [str(m) for m in args.models]
    status = run(compile_command, args.work / "compile.log", args.timeout)
    if status != 0:
        fail(f"iverilog exited with {status}, see {args.work / 'compile.log'}")
    status = run(["vvp", "-n", str(image)], args.work / "sim.log", args.timeout)
    output = [line for line in (args.work / "sim.log").read_text().splitlines()
              if line.strip() and "$finish called" not in line]

    # verdict
    for line in output:
        print(line)
    if status != 0:
        fail(f"vvp exited with {status}")
    if not output or output[-1].strip() != "XSIM PASS" or any("FAIL" in line for line in output):
        fail(f"the bench did not pass, see {args.work / 'sim.log'}")
    known = [line for line in output if line.startswith("known ")]
    if len(known) != len(probes):
        fail(f"{len(known)} of {len(probes)} probes reported")
    print(f"reset xsim: PASS, {len(probes)} probes known after reset")


if __name__ == "__main__":
    main()
