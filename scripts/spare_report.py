#!/usr/bin/env python3
import argparse
import collections
import re
import sys

import numpy

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                       re.M)
NOT_LOGIC = re.compile(r"sg13g2_(fill|decap)_")
WIDE_SRAM = "RM_IHPSG13_1P_256x64_c2_bm_bist"
UNITS = [
    (r"g_lane\[", "symbol banks and lanes"),
    (r"g_slice\[", "decoder slices"),
    (r"u_combine_scheduler\.", "combine scheduler"),
    (r"u_config_(ring|live)\.", "configuration ring"),
    (r"u_threshold_unit\.", "threshold unit"),
    (r"u_finger_writer\.", "finger writer"),
    (r"u_weight_(writer|bank)\.", "weight writer and bank"),
    (r"u_soft_hub\.", "soft-value hub"),
    (r"u_result_output\.", "result output"),
    (r"u_sram_bist\.", "SRAM BIST"),
]
REGIONS = ["west strip", "south channel", "centre band", "north channel", "east end"]


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                fields = line.split()
                if len(fields) >= 2 and fields[0] == "MACRO":
                    macro = fields[1]
                elif macro and len(fields) >= 4 and fields[0] == "SIZE":
                    sizes[macro] = (float(fields[1]), float(fields[3]))
    return sizes


def read_def(path, sizes):
    with open(path) as def_file:
        text = def_file.read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)[1])
    start = text.index("\nCOMPONENTS ")
    section = text[start:text.index("\nEND COMPONENTS", start)]
    cells = []
    for name, master, x, y in COMPONENT.findall(section):
        width, height = sizes[master]
        x0, y0 = int(x) / units, int(y) / units
        cells.append((name.replace("\\", ""), master, x0, y0, x0 + width, y0 + height))
    return cells


def unit_of(name):
    for pattern, unit in UNITS:
        if re.match(pattern, name):
            return unit
    return None


def main():
    parser = argparse.ArgumentParser(description="Measures how far the logic cells of a placed "
                                     "block lie from their nearest spare group, and where the "
                                     "groups stand by region and unit.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spares", required=True, help="spare cell list of the flow")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--endpoints", help="scheduler endpoints under the setup bound, with places")
    parser.add_argument("--near", type=float, default=35.0, help="distance of a near group (um)")
    args = parser.parse_args()

    try:
        cells = read_def(args.def_file, lef_sizes(args.lef))
        with open(args.spares) as spare_file:
            listed = [line.split()[0] for line in spare_file.readlines()[1:] if line.strip()]
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL  spare cells: cannot read the inputs: {error}")
        return 1

    macros = [cell for cell in cells if cell[1].startswith("RM_")]
    groups = collections.defaultdict(list)
    logic = []
    for name, master, x0, y0, x1, y1 in cells:
        if master.startswith("RM_") or NOT_LOGIC.match(master):
            continue
        centre = ((x0 + x1) / 2, (y0 + y1) / 2)
        match = re.match(r"spare_(\d+)_", name)
        if match:
            groups[int(match[1])].append((name, master, centre))
        else:
            logic.append((name, centre))
    spare_names = {name for members in groups.values() for name, _, _ in members}
    if not groups or spare_names != set(listed):
        print(f"FAIL  spare cells: {len(spare_names)} in the layout, {len(listed)} in the list")
        return 1

    numbers = sorted(groups)
    centres = numpy.array([numpy.mean([centre for _, _, centre in groups[number]], axis=0)
                           for number in numbers])
    points = numpy.array([centre for _, centre in logic])
    nearest = numpy.empty(len(points), dtype=int)
    distance = numpy.empty(len(points))
    for start in range(0, len(points), 4096):
        chunk = points[start:start + 4096]
        squared = ((chunk[:, None, :] - centres[None, :, :]) ** 2).sum(axis=2)
        nearest[start:start + 4096] = squared.argmin(axis=1)
        distance[start:start + 4096] = numpy.sqrt(squared.min(axis=1))

    # regions from the SRAM tiers: the west strip and the east end lie beyond the tiers' ends,
    # and the channels between each outer and inner tier
    wide = [cell for cell in macros if cell[1] == WIDE_SRAM]
    west = min(cell[2] for cell in wide)
    east = max(cell[4] for cell in wide)
    bottoms = sorted({cell[3] for cell in wide})
    tops = sorted({cell[5] for cell in wide})
    south_channel_top = bottoms[1]
    north_channel_bottom = tops[2]

    def region(x, y):
        if x < west:
            return "west strip"
        if x > east:
            return "east end"
        if y <= south_channel_top:
            return "south channel"
        if y >= north_channel_bottom:
            return "north channel"
        return "centre band"

    spare_count = len(spare_names)
    ties = sum(1 for members in groups.values() for _, master, _ in members if "tie" in master)
    total = spare_count + len(logic)
    lines = [
        f"design {args.def_file}",
        f"spare groups: {len(groups)}, spare cells: {spare_count} ({ties} tie cells), "
        f"{100.0 * spare_count / total:.2f}% of {total} placed cells",
        "group members: " + ", ".join(f"{master}" + (f" ({count})" if count > 1 else "")
                                      for master, count in sorted(collections.Counter(
                                          master for _, master, _ in groups[numbers[0]]).items())),
        "",
        "distance from a logic cell to the centre of its nearest group (um)",
        f"  worst {distance.max():.1f}, 99th percentile {numpy.percentile(distance, 99):.1f}, "
        f"95th {numpy.percentile(distance, 95):.1f}, median {numpy.median(distance):.1f}",
        f"  cells beyond 100 um: {int((distance > 100).sum())} of {len(logic)}",
        f"  farthest: {logic[int(distance.argmax())][0]}",
        f"  cells beyond 120 um: {int((distance > 120).sum())}",
        "",
        f"{'region':<16} {'groups':>7} {'logic cells':>12} {'cells a group':>14}",
    ]
    group_regions = collections.Counter(region(*centre) for centre in centres)
    cell_regions = collections.Counter(region(*centre) for _, centre in logic)
    for name in REGIONS:
        count = group_regions.get(name, 0)
        cells_each = f"{cell_regions.get(name, 0) / count:.0f}" if count else "-"
        lines.append(f"{name:<16} {count:>7} {cell_regions.get(name, 0):>12} {cells_each:>14}")

    # A group belongs to the unit that has the most synthesized cells among those it is nearest
    # to. Cells that the layout added carry no unit.
    catchment = collections.defaultdict(collections.Counter)
    unit_cells = collections.Counter()
    for (name, _), index in zip(logic, nearest):
        unit = unit_of(name)
        if unit:
            catchment[index][unit] += 1
            unit_cells[unit] += 1
    unit_groups = collections.Counter(catchment[index].most_common(1)[0][0]
                                      for index in range(len(numbers)) if catchment[index])
    unattributed = len(numbers) - sum(unit_groups.values())
    lines += ["", f"{'unit':<24} {'groups':>7} {'% groups':>9} {'unit cells':>11} {'% cells':>8}"]
    all_unit_cells = sum(unit_cells.values())
    for unit in sorted(unit_cells, key=lambda name: -unit_cells[name]):
        lines.append(f"{unit:<24} {unit_groups.get(unit, 0):>7} "
                     f"{100.0 * unit_groups.get(unit, 0) / len(numbers):>9.1f} {unit_cells[unit]:>11} "
                     f"{100.0 * unit_cells[unit] / all_unit_cells:>8.1f}")
    lines.append(f"{'no synthesized cells':<24} {unattributed:>7}")

    # scheduler endpoints under the setup bound and their nearest group
    if args.endpoints:
        try:
            with open(args.endpoints) as stream:
                rows = [line.split() for line in stream.readlines()[1:] if line.strip()]
            ends = [(row[0], float(row[1]), float(row[2]), float(row[3])) for row in rows]
        except (OSError, ValueError, IndexError) as error:
            print(f"FAIL  spare cells: cannot read {args.endpoints}: {error}")
            return 1
        lines += ["", f"scheduler endpoints under the setup bound: {len(ends)}"]
        if ends:
            reach = [(numpy.sqrt(((centres - numpy.array([x, y])) ** 2).sum(axis=1)).min(), name, slack)
                     for name, slack, x, y in ends]
            near = sum(1 for far, _, _ in reach if far <= args.near)
            lines.append(f"  within {args.near:.0f} um of a group: {near}; farthest {max(reach)[0]:.1f} um "
                         f"({max(reach)[1]}, {max(reach)[2]:+.3f} ns)")
            worst = min(reach, key=lambda entry: entry[2])
            lines.append(f"  worst endpoint {worst[1]} ({worst[2]:+.3f} ns): nearest group {worst[0]:.1f} um")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
