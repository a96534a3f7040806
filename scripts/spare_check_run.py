#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent / "spare_check.py"
TIMEOUT_S = 600
STACK_FRAME = re.compile(r"^\s*\d+# ")
BANNER = ("OpenROAD ", "Features included", "This program is licensed", "Components of this program", "[INFO ORD-0030]")


def run_level(name, path):
    command = ["openroad", "-python", "-no_init", "-exit", "-threads", "1", str(SCRIPT)]
    environment = dict(os.environ, SPARE_LEVEL=name, SPARE_DB=path)
    try:
        result = subprocess.run(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, errors="replace", timeout=TIMEOUT_S)
    except FileNotFoundError:
        return [], [f"FAIL {name}: openroad is not on the path"]
    except subprocess.TimeoutExpired:
        return [], [f"FAIL {name}: the check did not end within {TIMEOUT_S} s"]
    report = []
    failures = []
    passed = False
    for line in result.stdout.splitlines():
        if line.startswith("FAIL "):
            failures.append(line)
        elif line == f"{name} spare cells: pass":
            passed = True
        elif not line.startswith(BANNER) and not STACK_FRAME.match(line):
            report.append(line)
    # openroad stops the whole session on an exception from odb, with no FAIL line
    if result.returncode != 0 and not failures:
        errors = [line.strip() for line in report if "ERROR" in line or "what():" in line]
        cause = f"signal {-result.returncode}" if result.returncode < 0 else f"exit {result.returncode}"
        failures.append(f"FAIL {name}: openroad stopped with {cause}: {' | '.join(errors) or 'no error message'}")
    elif result.returncode == 0 and not passed:
        failures.append(f"FAIL {name}: the check ended without its pass line")
    return report, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", default="build/signoff/dds_slice/layout/final.odb")
    parser.add_argument("--top", default="build/signoff/dds_top/layout/final.odb")
    args = parser.parse_args()

    results = [(name, *run_level(name, path)) for name, path in (("dds_slice", args.slice), ("dds_top", args.top))]
    for _, report, _ in results:
        print("\n".join(report))
    failed = 0
    for name, _, failures in results:
        if failures:
            print("\n".join(failures))
            failed += 1
        else:
            print(f"{name} spare cells: pass")
    print(f"spare_check: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
