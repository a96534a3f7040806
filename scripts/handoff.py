import argparse
import hashlib
import json
import re
import subprocess
import sys
import tomllib
from pathlib import Path


def stop(message):
    print(f"FAIL {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def shown(path, base):
    resolved = Path(path).resolve()
    return str(resolved.relative_to(base)) if resolved.is_relative_to(base) else str(path)


# every mode must read the level's SDC alone, with its name as SDC_MODE
def modes(options):
    try:
        config = tomllib.loads(Path(options.config).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        stop(f"{options.config} cannot be read: {error}")
    names = []
    for mode in config.get("mode", []):
        name = mode.get("name")
        if mode.get("sdc") != [options.sdc] or mode.get("vars") != {"SDC_MODE": name}:
            stop(f"mode {name} of {options.config} does not read {options.sdc} alone with SDC_MODE = {name}")
        names.append(name)
    if not names:
        stop(f"{options.config} lists no mode")
    print(" ".join(names))


# views written with several corners loaded all carry the slow delays,
# so the supply must rise and every clock's insertion fall from slow to fast
def corners(options):
    views = {}
    for corner, path in (("slow", options.slow), ("typical", options.typical), ("fast", options.fast)):
        try:
            text = Path(path).read_text()
        except OSError as error:
            stop(f"{path} cannot be read: {error.strerror}")
        voltage = re.search(r"^\s*nom_voltage\s*:\s*([0-9.]+)\s*;", text, re.MULTILINE)
        if not voltage:
            stop(f"{path} has no nom_voltage")
        insertion = {}
        for pin, body in re.findall(r'^\s*pin\("([^"]+)"\)\s*\{(.*?)^    \}', text, re.MULTILINE | re.DOTALL):
            tree = re.search(r"timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\(\"([-0-9.]+)\"\)", body)
            if tree:
                insertion[pin] = float(tree.group(1))
        if not insertion:
            stop(f"{path} gives no clock tree path")
        views[corner] = (float(voltage.group(1)), insertion, path)
    failed = False
    slow, typical, fast = views["slow"], views["typical"], views["fast"]
    if not slow[0] < typical[0] < fast[0]:
        print(f"FAIL supplies of the views are {slow[0]}, {typical[0]} and {fast[0]} V, not rising from slow to fast")
        failed = True
    for pin in sorted(set(slow[1]) | set(typical[1]) | set(fast[1])):
        values = [view[1].get(pin) for view in (slow, typical, fast)]
        if None in values:
            print(f"FAIL clock {pin} has a clock tree path in only some of the views")
            failed = True
        elif not values[0] > values[1] > values[2]:
            print(f"FAIL clock {pin} has {values[0]:.1f}, {values[1]:.1f} and {values[2]:.1f} ps of insertion, not falling from slow to fast")
            failed = True
        else:
            print(f"{pin}: latest insertion {values[0]:.1f}, {values[1]:.1f} and {values[2]:.1f} ps at {slow[0]}, {typical[0]} and {fast[0]} V")
    if failed:
        print("handoff corners: FAIL")
        sys.exit(1)
    print("handoff corners: PASS")


def manifest(options):
    root = Path(options.root).resolve()
    runs = []
    for level, report in options.run:
        try:
            data = json.loads(Path(report).read_text())
        except (OSError, json.JSONDecodeError) as error:
            stop(f"{report} cannot be read: {error}")
        if "verdict" not in data or "inputs" not in data:
            stop(f"{report} has no verdict or inputs")
        inputs = {str((root / name).resolve()): digest for name, digest in data["inputs"].items()}
        runs.append({"level": level, "name": data.get("name", level), "verdict": data["verdict"],
                     "folder": Path(report).resolve().parent, "inputs": inputs})
    verdicts = {run["level"]: run["verdict"] for run in runs}

    commit = subprocess.run(["git", "-C", str(root), "rev-parse", "HEAD"], capture_output=True, text=True)
    if commit.returncode:
        stop(f"git gives no commit: {commit.stderr.strip()}")
    changed = subprocess.run(["git", "-C", str(root), "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True)
    commit = commit.stdout.strip() + ("-dirty" if changed.stdout.strip() else "")

    out = Path(options.out).resolve()
    rows = []
    failures = []
    for level, view, file, sources in options.view:
        path = Path(file)
        if not path.is_file() or path.stat().st_size == 0:
            stop(f"view {view} of {level}: {file} is missing or empty")
        if level not in verdicts:
            stop(f"view {view}: no sign-off report is given for {level}")
        states = []
        for source in sources.split(","):
            resolved = Path(source).resolve()
            if not resolved.is_file():
                stop(f"view {view} of {level}: source {source} is missing")
            state = "not judged"
            for run in runs:
                if resolved.is_relative_to(run["folder"]):
                    state = f"written by {run['name']}"
                    break
                if str(resolved) in run["inputs"]:
                    if sha256(resolved) == run["inputs"][str(resolved)]:
                        state = f"judged by {run['name']}"
                    else:
                        state = f"differs from what {run['name']} judged"
                        failures.append(f"{source}, the source of {view} of {level}, is not the file that "
                                        f"{run['name']} judged (sha256 {sha256(resolved)[:12]}, judged "
                                        f"{run['inputs'][str(resolved)][:12]})")
                    break
            if state not in states:
                states.append(state)
        rows.append([level, view, shown(path, out.parent), str(path.stat().st_size), sha256(path),
                     ",".join(shown(source, root) for source in sources.split(",")), "; ".join(states),
                     verdicts[level], commit])

    header = ["level", "view", "file", "bytes", "sha256", "source", "source state", "sign-off verdict", "commit"]
    out.write_text("\n".join("\t".join(row) for row in [header] + rows) + "\n")
    print(f"{out}: {len(rows)} views, commit {commit}, verdicts "
          + ", ".join(f"{run['name']} {run['verdict']}" for run in runs))
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print("handoff manifest: FAIL")
        sys.exit(1)
    print("handoff manifest: PASS")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
command = commands.add_parser("modes")
command.add_argument("config")
command.add_argument("--sdc", required=True)
command.set_defaults(handler=modes)
command = commands.add_parser("corners")
command.add_argument("--slow", required=True)
command.add_argument("--typical", required=True)
command.add_argument("--fast", required=True)
command.set_defaults(handler=corners)
command = commands.add_parser("manifest")
command.add_argument("--out", required=True)
command.add_argument("--root", default=".")
command.add_argument("--run", nargs=2, action="append", default=[], metavar=("LEVEL", "REPORT"))
command.add_argument("--view", nargs=4, action="append", default=[], metavar=("LEVEL", "VIEW", "FILE", "SOURCES"))
command.set_defaults(handler=manifest)
arguments = parser.parse_args()
arguments.handler(arguments)
