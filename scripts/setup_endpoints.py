#!/usr/bin/env python3
"""Worst setup endpoints of a sign-off timing run, by unit and launch point, beside the run with
the fill as ground."""
import argparse
import math
import re
import statistics
import sys
from pathlib import Path

UNIT = re.compile(r"^((?:g_\w+\[\d+\]\.)*u_\w+)\.")


class Unreadable(Exception):
    pass


def unit_of(name):
    found = UNIT.match(name)
    return found[1] if found else "(top)"


def launch_point(pin):
    # register base name: no pin, no cell type suffix of synthesis, no bit index
    name = re.sub(r"/[^/\]]+$", "", pin)
    name = re.sub(r"\$_.*$", "", name)
    return re.sub(r"(\[\d+\])+$", "", name)


def read_run(path):
    if not path.is_file():
        raise Unreadable(f"{path}: no such file")
    setup = []
    late = []
    worst = None
    ended = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if ended:
                raise Unreadable(f"{path}:{number}: a line after the end line")
            if not re.fullmatch(r"[a-z_]+", fields[0]):
                raise Unreadable(f"{path}:{number}: cannot parse {line.strip()[:80]!r}")
            if fields[0] == "end":
                ended = True
            elif fields[0] == "worst" and len(fields) >= 3 and fields[1] == "max":
                worst = number_of(fields[2], path, number)
            elif fields[0] == "slack":
                if len(fields) != 7 or fields[1] not in ("max", "min") or not fields[2] \
                        or fields[3] not in ("0", "1") or not fields[5] or not fields[6]:
                    raise Unreadable(f"{path}:{number}: cannot parse slack line {line.strip()[:80]!r}")
                slack = number_of(fields[4], path, number)
                if fields[1] == "max":
                    late.append(slack)
                    if fields[2] == "setup":
                        setup.append((slack, fields[5], fields[6]))
    if not ended:
        raise Unreadable(f"{path}: no end line, the file is cut short")
    if worst is None:
        raise Unreadable(f"{path}: no worst max line")
    # the worst late slack of the timer must be one of the listed endpoints
    if not late or abs(min(late) - worst) > 1e-6:
        raise Unreadable(f"{path}: worst late slack {worst:.6f} ns is not the worst listed endpoint")
    return sorted(setup)


def number_of(text, path, number):
    try:
        value = float(text)
    except ValueError:
        raise Unreadable(f"{path}:{number}: slack {text!r} is not a number") from None
    if not math.isfinite(value):
        raise Unreadable(f"{path}:{number}: slack {text!r} is not finite")
    return value


def summary(slacks):
    if not slacks:
        return ["", "", ""]
    return [str(len(slacks)), f"{min(slacks):+.3f}", f"{statistics.median(slacks):+.3f}"]


def table(header, rows, left):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    lines = []
    for at, row in enumerate([header] + rows):
        cells = [cell.ljust(width) if column < left else cell.rjust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
        if at == 0:
            lines.append("  ".join("-" * width for width in widths))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("unfilled", type=Path, help="sta.tsv of the run without fill")
    parser.add_argument("grounded", type=Path, help="sta.tsv of the run with the fill as ground")
    parser.add_argument("--count", type=int, default=100, help="worst setup endpoints taken from each run")
    arguments = parser.parse_args()

    runs = {}
    for label, path in (("without fill", arguments.unfilled), ("fill as ground", arguments.grounded)):
        try:
            runs[label] = read_run(path)
        except Unreadable as problem:
            print(f"FAIL  setup endpoints: {problem}")
            return 1
        if len(runs[label]) < arguments.count:
            print(f"FAIL  setup endpoints: {path} holds {len(runs[label])} setup endpoints, "
                  f"fewer than {arguments.count}")
            return 1

    for (label, endpoints), path in zip(runs.items(), (arguments.unfilled, arguments.grounded)):
        print(f"{label}: {path}, {len(endpoints)} setup endpoints, worst {endpoints[0][0]:+.3f} ns")
    print()

    # worst endpoints by unit and launch point
    groups = {}
    for label, endpoints in runs.items():
        for slack, endpoint, startpoint in endpoints[:arguments.count]:
            unit = unit_of(endpoint)
            for key in ((unit, "all"), (unit, launch_point(startpoint))):
                groups.setdefault(key, {name: [] for name in runs})[label].append(slack)
    worst_of = {key: min(min(values) for values in found.values() if values) for key, found in groups.items()}
    units = sorted({unit for unit, _ in groups}, key=lambda unit: worst_of[(unit, "all")])
    rows = []
    for unit in units:
        launches = sorted((key for key in groups if key[0] == unit and key[1] != "all"), key=worst_of.get)
        for key in [(unit, "all")] + launches:
            name = unit if key[1] == "all" else ""
            rows.append([name, key[1]] + [cell for label in runs for cell in summary(groups[key][label])])
    print(f"Worst {arguments.count} setup endpoints of each run, func, slow corner, slack in ns")
    print()
    header = ["unit", "launch point"]
    for label in runs:
        header += [f"{label} n", "worst", "median"]
    print(table(header, rows, 2))
    print()

    # worst endpoint of each unit over all endpoints
    worst = {}
    for label, endpoints in runs.items():
        for slack, endpoint, _ in endpoints:
            worst.setdefault(unit_of(endpoint), {}).setdefault(label, slack)
    labels = list(runs)
    rows = []
    for unit in sorted(worst, key=lambda unit: min(worst[unit].values())):
        found = worst[unit]
        cells = [f"{found[label]:+.3f}" if label in found else "" for label in labels]
        change = f"{found[labels[1]] - found[labels[0]]:+.3f}" if len(found) == 2 else ""
        rows.append([unit] + cells + [change])
    print("Worst setup slack of each unit over all its endpoints, ns")
    print()
    print(table(["unit"] + labels + ["change"], rows, 1))
    return 0


if __name__ == "__main__":
    sys.exit(main())
