import argparse
import json
import re
import sys
from pathlib import Path


def stop(message):
    print(f"spoil: {message}", file=sys.stderr)
    sys.exit(1)


def replace_once(text, pattern, replacement, what):
    spoiled, count = re.subn(pattern, replacement, text, count=1, flags=re.MULTILINE)
    if count != 1:
        stop(f"no {what} to spoil")
    return spoiled


def truncate(text, options):
    lines = text.splitlines(keepends=True)
    return "".join(lines[: len(lines) // 2])


def rename_cell(text, options):
    return replace_once(text, rf'^(\s*cell \(")({re.escape(options.cell)})("\))', rf"\g<1>{options.cell}_renamed\3",
                        f"cell {options.cell}")


def period(text, options):
    return replace_once(text, rf"^(create_clock -name {re.escape(options.clock)} -period )\S+", rf"\g<1>{options.period}",
                        f"clock {options.clock}")


def drop_net(text, options):
    match = re.search(rf"^(\*\d+) {re.escape(options.net)}$", text, re.MULTILINE)
    if not match:
        stop(f"net {options.net} is not in the name map")
    start = text.find(f"\n*D_NET {match.group(1)} ")
    end = text.find("\n*END\n", start)
    if start < 0 or end < 0:
        stop(f"net {options.net} has no parasitics to drop")
    return text[:start] + text[end + len("\n*END"):]


def add_element(text, options):
    return replace_once(text, rf"^(create_power_domain {re.escape(options.domain)} -elements \{{)([^}}]*)\}}",
                        rf"\g<1>\2 {options.element}}}", f"domain {options.domain}")


def pin_block(text, pin):
    start = text.find(f'pin("{pin}")')
    if start < 0:
        stop(f"no pin {pin} to spoil")
    depth = 0
    for end in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            return start, end + 1
    stop(f"pin {pin} is not closed")


def clock_tree_path(options):
    return (r"^\s*timing\(\) \{\s*timing_sense : " + re.escape(options.sense) + r";\s*timing_type : "
            rf"{re.escape(options.side)}_clock_tree_path;\s*cell_rise\(scalar\) \{{[^}}]*\}}\s*"
            r"cell_fall\(scalar\) \{[^}]*\}\s*\}\n")


def drop_clock_tree_path(text, options):
    start, end = pin_block(text, options.pin)
    block = replace_once(text[start:end], clock_tree_path(options), "",
                         f"{options.sense} {options.side}_clock_tree_path on {options.pin}")
    return text[:start] + block + text[end:]


def shift_clock_tree_path(text, options):
    start, end = pin_block(text, options.pin)
    block = text[start:end]
    match = re.search(clock_tree_path(options), block, re.MULTILINE)
    if not match:
        stop(f"no {options.sense} {options.side}_clock_tree_path on {options.pin} to spoil")
    shifted = re.sub(r'values\("([-0-9.]+)"\)', lambda value: f'values("{float(value.group(1)) + float(options.ps):.5f}")',
                     match.group(0))
    return text[:start] + block[:match.start()] + shifted + block[match.end():] + text[end:]


def append(text, options):
    return text + options.line + "\n"


def judged_input(text, options):
    report = json.loads(text)
    if options.input not in report.get("inputs", {}):
        stop(f"{options.input} is not an input of the report")
    report["inputs"][options.input] = "0" * 64
    return json.dumps(report, indent=1)


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
for name, handler, arguments in (
        ("truncate", truncate, []),
        ("rename-cell", rename_cell, ["--cell"]),
        ("period", period, ["--clock", "--period"]),
        ("drop-net", drop_net, ["--net"]),
        ("add-element", add_element, ["--domain", "--element"]),
        ("append", append, ["--line"]),
        ("drop-clock-tree-path", drop_clock_tree_path, ["--pin", "--sense", "--side"]),
        ("shift-clock-tree-path", shift_clock_tree_path, ["--pin", "--sense", "--side", "--ps"]),
        ("judged-input", judged_input, ["--input"])):
    command = commands.add_parser(name)
    command.add_argument("source")
    command.add_argument("target")
    for argument in arguments:
        command.add_argument(argument, required=True)
    command.set_defaults(handler=handler)
options = parser.parse_args()
try:
    text = Path(options.source).read_text()
except OSError as error:
    stop(f"{options.source} cannot be read: {error.strerror}")
Path(options.target).write_text(options.handler(text, options))
