#!/usr/bin/env python3
import re
import sys


def strip(text):
    out = []
    position = 0
    removed = 0
    for match in re.finditer(r"\binternal_power\s*\(\s*\)\s*\{", text):
        if match.start() < position:
            continue
        depth = 0
        end = None
        for index in range(match.end() - 1, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    end = index + 1
                    break
        if end is None:
            sys.exit("unbalanced braces in an internal_power group")
        line_start = text.rfind("\n", 0, match.start()) + 1
        if text[line_start:match.start()].strip() == "":
            start = line_start
        else:
            start = match.start()
        if text[end:end + 1] == "\n":
            end += 1
        out.append(text[position:start])
        position = end
        removed += 1
    out.append(text[position:])
    return "".join(out), removed


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: strip_internal_power.py IN.lib OUT.lib")
    with open(sys.argv[1]) as source:
        text = source.read()
    if text.count("{") != text.count("}"):
        sys.exit(f"{sys.argv[1]}: unbalanced braces")
    result, removed = strip(text)
    if removed == 0:
        sys.exit(f"{sys.argv[1]}: no internal_power group found")
    if "cell_leakage_power" not in result or "cell_rise" not in result:
        sys.exit(f"{sys.argv[1]}: leakage or timing missing after stripping")
    if "internal_power" in result:
        sys.exit(f"{sys.argv[1]}: an internal_power group was left behind")
    with open(sys.argv[2], "w") as target:
        target.write(result)
    print(f"{sys.argv[2]}: removed {removed} internal_power groups")


if __name__ == "__main__":
    main()
