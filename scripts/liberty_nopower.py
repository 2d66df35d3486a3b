#!/usr/bin/env python3
# ==========================================================================
# liberty_nopower.py : Liberty copy without power tables
# ==========================================================================
# Run as: liberty_nopower.py IN.lib OUT.lib
# Sign-off counts each SRAM at the specification's fixed total, so its own
# internal and leakage power must not count as well.

import re
import sys


def strip_groups(text, name):
    out = []
    position = 0
    pattern = re.compile(r"^[ \t]*" + name + r"\s*\([^)]*\)\s*\{", re.M)
    removed = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            break
        depth = 0
        end = match.end() - 1
        while True:
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    break
            end += 1
            if end >= len(text):
                sys.exit(f"FAIL: unbalanced braces in {name} group")
        line_end = text.find("\n", end)
        out.append(text[position:match.start()])
        position = len(text) if line_end < 0 else line_end + 1
        removed += 1
    out.append(text[position:])
    return "".join(out), removed


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: liberty_nopower.py IN.lib OUT.lib")
    with open(sys.argv[1]) as source:
        text = source.read()

    text, internal = strip_groups(text, "internal_power")
    text, leakage_groups = strip_groups(text, "leakage_power")
    text, leakage = re.subn(r"^[ \t]*cell_leakage_power\s*:[^;]*;\n", "", text, flags=re.M)
    if internal == 0:
        sys.exit(f"FAIL: no internal_power group in {sys.argv[1]}")
    if re.search(r"\b(rise_power|fall_power|power)\s*\(", text):
        sys.exit("FAIL: a power table is left")

    header = ("/* Written by scripts/liberty_nopower.py from "
              f"{sys.argv[1].rsplit('/', 1)[-1]}: power tables removed */\n")
    with open(sys.argv[2], "w") as target:
        target.write(header + text)
    print(f"{sys.argv[2]}: {internal} internal_power and {leakage_groups + leakage} "
          "leakage entries removed")


main()
