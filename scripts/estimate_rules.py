#!/usr/bin/env python3
"""Writes a copy of the kit's extraction rules with the capacitance scaled, for the estimates.

    python3 scripts/estimate_rules.py [--lef TECH_LEF] [--level LEVEL] RULES FACTORS CORNER OUT

A line of FACTORS is either CORNER FACTOR, for every layer, or CORNER LAYER FACTOR, for the
capacitance tables of one routing layer, which then override the corner's own factor. Layer
names are those of the technology LEF, whose routing layers number the layers of the rules.
Lines after [LEVEL] are that level's own, and those of a corner replace the lines before the
first [...] for that corner. The coupling and fringe columns of a table are multiplied and the
resistance tables are copied. It fails on a line it cannot read, a factor twice or outside 0.5
to 2, a layer the LEF lacks, a table whose layer has no factor, and when OUT is the rules file
itself or a link.
"""
import argparse
import os
import sys

LOWEST, HIGHEST = 0.5, 2.0


def fail(message):
    print(f"FAIL  estimate_rules: {message}")
    sys.exit(1)


def routing_layers(lef_path):
    names = []
    layer = None
    with open(lef_path) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                layer = words[1]
            elif layer and words[:2] == ["TYPE", "ROUTING"]:
                names.append(layer)
            elif words[:1] == ["END"] and words[1:2] == [layer]:
                layer = None
    if not names:
        fail(f"{lef_path}: no routing layer")
    return names


def read_factors(path, layers, level):
    common, own = {}, {}
    section = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) == 1 and words[0].startswith("[") and words[0].endswith("]") and len(words[0]) > 2:
                section = words[0][1:-1]
                continue
            factors = common if section is None else own.setdefault(section, {})
            if len(words) == 2:
                key = (words[0], None)
            elif len(words) == 3:
                key = (words[0], words[1])
                if layers is None:
                    fail(f"{path} line {number}: a layer's factor needs the technology LEF (--lef)")
                if words[1] not in layers:
                    fail(f"{path} line {number}: {words[1]} is no routing layer of the LEF")
            else:
                fail(f"{path} line {number}: cannot read '{line.strip()}'")
            try:
                factor = float(words[-1])
            except ValueError:
                fail(f"{path} line {number}: '{words[-1]}' is not a number")
            if not LOWEST <= factor <= HIGHEST:
                fail(f"{path} line {number}: factor {factor} outside {LOWEST} to {HIGHEST}")
            if key in factors:
                fail(f"{path} line {number}: a second factor for {' '.join(k for k in key if k)}")
            factors[key] = factor
    factors = dict(common)
    level_own = own.get(level, {})
    for corner in {corner for corner, _ in level_own}:
        factors = {key: value for key, value in factors.items() if key[0] != corner}
    factors.update(level_own)
    return factors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", help="technology LEF, whose routing layers name the rules' layers")
    parser.add_argument("--level", help="level whose own lines of FACTORS apply")
    parser.add_argument("rules")
    parser.add_argument("factors")
    parser.add_argument("corner")
    parser.add_argument("out")
    args = parser.parse_args()
    if os.path.lexists(args.out) and (os.path.islink(args.out) or
                                      os.path.realpath(args.out) == os.path.realpath(args.rules)):
        fail(f"{args.out} is the rules file or a link: the copy must be a file of its own")

    layers = routing_layers(args.lef) if args.lef else None
    factors = read_factors(args.factors, layers, args.level)
    if not any(corner == args.corner for corner, _ in factors):
        fail(f"{args.factors} gives no factor for {args.corner}" + (f" of {args.level}" if args.level else ""))

    def factor_of(number):
        name = layers[number - 1] if layers and number <= len(layers) else f"layer {number}"
        if (args.corner, name) in factors:
            return name, factors[(args.corner, name)]
        if (args.corner, None) in factors:
            return name, factors[(args.corner, None)]
        fail(f"{args.factors} gives no factor for {name} at {args.corner}")

    scaled = {}
    table = None
    rows = 0
    lines = []
    with open(args.rules) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["Metal"]:
                if "RESOVER" in words:
                    table = None
                else:
                    table = factor_of(int(words[1]))
            elif words[:1] == ["DIST"]:
                rows = int(words[2])
            elif rows:
                if len(words) != 4:
                    fail(f"{args.rules}: table row '{line.strip()}'")
                rows -= 1
                if table:
                    name, factor = table
                    values = [float(word) for word in words]
                    line = f"{words[0]} {values[1] * factor:.6g} {values[2] * factor:.6g} {words[3]}\n"
                    scaled[table] = scaled.get(table, 0) + 1
            lines.append(line)
    if not scaled:
        fail(f"{args.rules}: no capacitance table")

    unused = [name for corner, name in factors if corner == args.corner and name and
              name not in {name for name, _ in scaled}]
    if unused:
        fail(f"{args.factors}: {', '.join(unused)} has no capacitance table in {args.rules}")
    with open(args.out, "w") as out:
        out.writelines(lines)
    summary = ", ".join(f"{name} {count} times {factor}" for (name, factor), count in sorted(scaled.items()))
    level = f"{args.level}, " if args.level else ""
    print(f"estimate rules ({level}{args.corner}): capacitance rows of {summary} in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
