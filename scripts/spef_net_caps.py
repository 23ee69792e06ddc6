"""Total capacitance of nets in SPEF files, side by side.

    python3 scripts/spef_net_caps.py [--net NAME ...] [--nets-file FILE] [--worst N] LABEL=FILE [...]

Reads each file's *D_NET lines (name through the *NAME_MAP, total capacitance in the file's
*C_UNIT, given here in fF) and prints, for every net named with --net, its capacitance in each
file, and how many nets changed between the first and every later file. --nets-file gives the same
table for a list of nets, with their sum and the largest change from the first file. --worst N
also lists the N nets whose capacitance rose most from the first file to the second, with their
capacitance in every file.

It fails on a file without *D_NET lines or a *C_UNIT, on a net named with --net that a file does
not hold, and on files whose net sets differ.
"""
import argparse
import re
import sys

UNITS = {"PF": 1000.0, "FF": 1.0}


def fail(message):
    print(f"FAIL  spef_net_caps: {message}")
    sys.exit(1)


def read(path):
    names, caps, scale = {}, {}, None
    in_map = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                _, value, unit = line.split()
                if unit.upper() not in UNITS:
                    fail(f"{path}: unknown capacitance unit {unit}")
                scale = float(value) * UNITS[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and re.match(r"^\*[A-Z_]", line) and not line.startswith("*D_NET"):
                in_map = False
            elif in_map and line.startswith("*") and not line.startswith("*D_NET"):
                match = re.match(r"^(\*\d+)\s+(\S+)", line)
                if match:
                    names[match.group(1)] = match.group(2).replace("\\", "")
            elif line.startswith("*D_NET"):
                in_map = False
                _, name, cap = line.split()[:3]
                caps[names.get(name, name.replace("\\", ""))] = float(cap)
    if scale is None:
        fail(f"{path} gives no *C_UNIT")
    if not caps:
        fail(f"{path} holds no *D_NET")
    return {name: cap * scale for name, cap in caps.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--net", action="append", default=[])
    parser.add_argument("--worst", type=int, default=0)
    parser.add_argument("--nets-file", help="a file of net names, one a line: each in a table, and their sum")
    parser.add_argument("files", nargs="+", help="LABEL=FILE")
    arguments = parser.parse_args()
    files = []
    for entry in arguments.files:
        if "=" not in entry:
            fail(f"give LABEL=FILE, not {entry}")
        label, path = entry.split("=", 1)
        files.append((label, path, read(path)))

    first_label, _, first = files[0]
    for label, path, caps in files:
        print(f"{label}: {path}, {len(caps)} nets, {sum(caps.values()) / 1000.0:.3f} pF in all")
    for label, _, caps in files[1:]:
        if set(caps) != set(first):
            fail(f"the nets of {label} differ from those of {first_label}: "
                 f"{len(set(caps) ^ set(first))} in one only")
        changed = sum(1 for name in first if abs(caps[name] - first[name]) > 1e-6)
        risen = sum(1 for name in first if caps[name] - first[name] > 1e-6)
        print(f"{label} against {first_label}: {changed} nets changed, {risen} rose")

    if arguments.net:
        print(f"{'net':<50}" + "".join(f"{label:>16}" for label, _, _ in files) + "   (fF)")
        for net in arguments.net:
            for label, _, caps in files:
                if net not in caps:
                    fail(f"{label} holds no net {net}")
            print(f"{net:<50}" + "".join(f"{caps[net]:>16.3f}" for _, _, caps in files))

    if arguments.nets_file:
        listed = [line.strip() for line in open(arguments.nets_file) if line.strip()]
        if not listed:
            fail(f"{arguments.nets_file} names no net")
        for net in listed:
            for label, _, caps in files:
                if net not in caps:
                    fail(f"{label} holds no net {net} (from {arguments.nets_file})")
        print(f"{len(listed)} nets of {arguments.nets_file}, in fF:")
        print(f"  {'net':<60}" + "".join(f"{label:>14}" for label, _, _ in files))
        for net in listed:
            print(f"  {net:<60}" + "".join(f"{caps[net]:>14.3f}" for _, _, caps in files))
        print(f"  {'sum':<60}" + "".join(f"{sum(caps[net] for net in listed):>14.3f}" for _, _, caps in files))
        for label, _, caps in files[1:]:
            changes = [caps[net] - first[net] for net in listed]
            total = sum(first[net] for net in listed)
            print(f"  {label} against {first_label}: sum {sum(changes):+.3f} fF ({100.0 * sum(changes) / total:+.1f}%), "
                  f"largest rise {max(changes):+.3f} fF, {sum(1 for change in changes if change > 1e-6)} of {len(listed)} rose")

    if arguments.worst and len(files) > 1:
        second_label, _, second = files[1]
        rises = sorted(first, key=lambda name: second[name] - first[name], reverse=True)[:arguments.worst]
        print(f"nets that rose most from {first_label} to {second_label}, in fF:")
        print(f"  {'net':<50}" + "".join(f"{label:>14}" for label, _, _ in files))
        for name in rises:
            print(f"  {name:<50}" + "".join(f"{caps[name]:>14.3f}" for _, _, caps in files))


if __name__ == "__main__":
    main()
