#!/usr/bin/env python3
import argparse
import os
import re
import signal
import subprocess
import sys
from pathlib import Path

SLICES = 8
TOP_CHAINS = (16, 17, 18)
SLICE_CHAINS = (0, 1)
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
REPORT_LINE = re.compile(r"^scan_out\[(\d+)\]\s+(\S+)$")


def fail(message):
    print(f"scan shift: FAIL: {message}")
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


def instances(netlist):
    if not netlist.is_file():
        fail(f"netlist {netlist} is missing")
    found = {}
    for line in netlist.read_text().splitlines():
        match = INSTANCE.match(line)
        if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            found[match.group(2).lstrip("\\")] = match.group(1)
    return found


def read_chains(report, expected, netlist_cells):
    if not report.is_file():
        fail(f"chain report {report} is missing")
    chains = {}
    for number, line in enumerate(report.read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = REPORT_LINE.match(line.strip())
        if not match:
            fail(f"{report}:{number}: unparsed line '{line}'")
        chain = int(match.group(1))
        # odb names come with Tcl escapes
        name = re.sub(r"\\(.)", r"\1", match.group(2))
        chains.setdefault(chain, []).append(name)
    if sorted(chains) != sorted(expected):
        fail(f"{report} has chains {sorted(chains)}, expected {sorted(expected)}")

    # every listed flop is a scan flop of the netlist, once
    listed = set()
    for chain, names in chains.items():
        for name in names:
            master = netlist_cells.get(name)
            if master is None or not master.startswith("SDF"):
                fail(f"{report}: {name} of chain {chain} is not a scan flop of the netlist")
            if name in listed:
                fail(f"{report}: {name} is listed twice")
            if name.startswith("spare_"):
                fail(f"{report}: {name} of chain {chain} is a spare flop, which no chain may hold")
            listed.add(name)
    # the spare flops stand outside the chains until a metal fix uses them
    scan_flops = sum(1 for name, master in netlist_cells.items()
                     if master.startswith("SDF") and not name.startswith("spare_"))
    if scan_flops != len(listed):
        fail(f"{report} lists {len(listed)} flops, the netlist has {scan_flops} scan flops besides its spares")
    return {chain: len(names) for chain, names in chains.items()}


def cut_chain(netlist, flop, copy):
    # ties the shift input of one flop low, to show that a cut chain fails
    text = netlist.read_text()
    escaped = ("\\" + flop + " ") if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", flop) else flop
    start = text.find(" " + escaped + " (")
    if start < 0:
        fail(f"flop {flop} to cut is not in {netlist}")
    end = text.find(";", start)
    cell = re.sub(r"\.SI\([^)]*\)", ".SI(1'b0)", text[start:end], count=1)
    copy.write_text(text[:start] + cell + text[end:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", type=Path, required=True)
    parser.add_argument("--slice-netlist", type=Path, required=True)
    parser.add_argument("--top-chains", type=Path, required=True)
    parser.add_argument("--slice-chains", type=Path, required=True)
    parser.add_argument("--bench", type=Path, required=True)
    parser.add_argument("--models", type=Path, nargs="+", required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--cut", type=int, help="chain of the top to cut at its middle flop")
    args = parser.parse_args()

    # chains and lengths
    top_cells = instances(args.top_netlist)
    slice_cells = instances(args.slice_netlist)
    top_lengths = read_chains(args.top_chains, TOP_CHAINS, top_cells)
    slice_lengths = read_chains(args.slice_chains, SLICE_CHAINS, slice_cells)
    slice_copies = sorted(name for name, master in top_cells.items() if master == "dds_slice")
    if slice_copies != [f"u_slice{s}" for s in range(SLICES)]:
        fail(f"the top has slice instances {slice_copies}")
    lengths = {}
    for s in range(SLICES):
        for bit in SLICE_CHAINS:
            lengths[2 * s + bit] = slice_lengths[bit]
    lengths.update(top_lengths)

    args.work.mkdir(parents=True, exist_ok=True)
    top_netlist = args.top_netlist
    if args.cut is not None:
        if args.cut not in TOP_CHAINS:
            fail(f"only the top's own chains {TOP_CHAINS} can be cut here")
        names = [re.sub(r"\\(.)", r"\1", line.split()[1]) for line in args.top_chains.read_text().splitlines()
                 if line.startswith(f"scan_out[{args.cut}] ")]
        top_netlist = args.work / "dds_top_cut.v"
        cut_chain(args.top_netlist, names[len(names) // 2], top_netlist)
        print(f"scan shift: chain {args.cut} cut at {names[len(names) // 2]}")

    # chain table for the bench
    lines = ["function automatic integer chain_length(input integer chain);", "  case (chain)"]
    for chain in sorted(lengths):
        lines.append(f"    {chain}: chain_length = {lengths[chain]};")
    lines += ["    default: chain_length = 0;", "  endcase", "endfunction", "",
              f"localparam integer CHAINS = {len(lengths)};",
              f"localparam integer LONGEST = {max(lengths.values())};", ""]
    (args.work / "scan_chains.svh").write_text("\n".join(lines))

    # compile and run
    image = args.work / "scan_shift.vvp"
    compile_command = ["iverilog", "-g2012", "-o", str(image), "-s", "scan_shift_tb", "-I", str(args.work),
                       str(args.bench), str(top_netlist), str(args.slice_netlist)] + [str(m) for m in args.models]
    status = run(compile_command, args.work / "compile.log", args.timeout)
    if status != 0:
        fail(f"iverilog exited with {status}, see {args.work / 'compile.log'}")
    status = run(["vvp", "-n", str(image)], args.work / "sim.log", args.timeout)
    output = [line for line in (args.work / "sim.log").read_text().splitlines()
              if line.strip() and "$finish called" not in line]

    # verdict
    for line in output:
        if line.startswith(("chain ", "clamped")) or "FAIL" in line or "PASS" in line:
            print(line)
    passed = [line for line in output if re.match(r"chain \d+ .* ok$", line)]
    if status != 0:
        fail(f"vvp exited with {status}")
    if not output or output[-1].strip() != "SCAN PASS" or any("FAIL" in line for line in output):
        fail(f"the bench did not pass, see {args.work / 'sim.log'}")
    if len(passed) != len(lengths):
        fail(f"{len(passed)} of {len(lengths)} chains reported ok")
    print(f"scan shift: PASS, {len(lengths)} chains")


if __name__ == "__main__":
    main()
