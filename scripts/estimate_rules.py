#!/usr/bin/env python3
"""Writes a copy of the kit's extraction rules with every capacitance scaled, for the estimates.

    python3 scripts/estimate_rules.py RULES FACTORS CORNER OUT

FACTORS holds a factor for each corner (flow/wire_estimate_factors.txt); the coupling and fringe
columns of every capacitance table are multiplied by the factor of CORNER, and the resistance
tables are copied as they are. It fails on a missing corner, on a table row it cannot read, and
when OUT is the rules file itself or a link.
"""
import os
import sys


def fail(message):
    print(f"FAIL  estimate_rules: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 5:
        fail("usage: estimate_rules.py RULES FACTORS CORNER OUT")
    rules_path, factors_path, corner, out_path = sys.argv[1:]
    if os.path.lexists(out_path) and (os.path.islink(out_path) or
                                      os.path.realpath(out_path) == os.path.realpath(rules_path)):
        fail(f"{out_path} is the rules file or a link: the copy must be a file of its own")
    factors = {}
    with open(factors_path) as stream:
        for line in stream:
            words = line.split("#", 1)[0].split()
            if len(words) == 2:
                factors[words[0]] = float(words[1])
            elif words:
                fail(f"{factors_path}: cannot read '{line.strip()}'")
    if corner not in factors:
        fail(f"{factors_path} gives no factor for {corner}")
    factor = factors[corner]

    scaled = 0
    table = None
    rows = 0
    lines = []
    with open(rules_path) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["Metal"]:
                table = "resistance" if "RESOVER" in words else "capacitance"
            elif words[:1] == ["DIST"]:
                rows = int(words[2])
            elif rows:
                if len(words) != 4:
                    fail(f"{rules_path}: table row '{line.strip()}'")
                rows -= 1
                if table == "capacitance":
                    values = [float(word) for word in words]
                    line = f"{words[0]} {values[1] * factor:.6g} {values[2] * factor:.6g} {words[3]}\n"
                    scaled += 1
            lines.append(line)
    if scaled == 0:
        fail(f"{rules_path}: no capacitance table")
    with open(out_path, "w") as out:
        out.writelines(lines)
    print(f"estimate rules: {scaled} rows of capacitance times {factor} ({corner}) in {out_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
