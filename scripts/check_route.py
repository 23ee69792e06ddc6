#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys


class Unreadable(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as stream:
            return stream.read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path} ({error.strerror})")


def pending_keys(path):
    """(name, check, item) patterns of the rows of a pending list; item None stands for the
    whole check. Rows of the early run and the project's own rows are left out."""
    keys = []
    for line in read_lines(path):
        fields = line.split(None, 1)
        if not fields or fields[0].startswith("#") or fields[0].startswith("early/"):
            continue
        parts = fields[0].split(":", 2)
        if len(parts) < 2:
            continue
        keys.append((parts[0], parts[1], parts[2] if len(parts) == 3 else None))
    return keys


def listed(keys, name, check, item):
    for key_name, key_check, key_item in keys:
        if not (fnmatch.fnmatchcase(name, key_name) or fnmatch.fnmatchcase(name, key_name + "-*")):
            continue
        if not fnmatch.fnmatchcase(check, key_check):
            continue
        if key_item is None or fnmatch.fnmatchcase(item, key_item):
            return True
    return False


# router violations of the kept pass

COUNT = re.compile(r"^router DRC violations: (\d+)$")
LAYER = re.compile(r"\bon Layer (\S+)\s*$")


def router_drc(args):
    counts = [int(match[1]) for match in map(COUNT.match, read_lines(args.count_report)) if match]
    if len(counts) != 1:
        raise Unreadable(f"{len(counts)} lines 'router DRC violations: N' in {args.count_report}")
    count = counts[0]

    items = {}
    kind = None
    for line in read_lines(args.drc_report):
        if line.startswith("violation type:"):
            if kind is not None:
                raise Unreadable(f"a violation without its layer in {args.drc_report}")
            kind = line.split(":", 1)[1].strip()
            continue
        layer = LAYER.search(line)
        if layer and kind is not None:
            item = f"rules/{kind.replace(' ', '_')}/{layer[1]}"
            items[item] = items.get(item, 0) + 1
            kind = None
    if kind is not None:
        raise Unreadable(f"a violation without its layer in {args.drc_report}")
    entries = sum(items.values())
    if entries != count:
        raise Unreadable(f"the count is {count} and {args.drc_report} lists {entries} violations")

    if count == 0:
        return True, f"{args.level}: 0 router violations on the kept routed layout"
    keys = pending_keys(args.pending)
    unlisted = [item for item in sorted(items) if not listed(keys, args.level, "routing", item)]
    text = ", ".join(f"{item} {items[item]}" for item in sorted(items))
    if unlisted:
        return False, (f"{args.level}: {count} router violations on the kept routed layout ({text}); "
                       f"not in {args.pending}: {', '.join(unlisted)}")
    return True, f"{args.level}: {count} router violations ({text}), each listed in {args.pending}"


# nets with an open in the final wiring

OPENS = re.compile(r"^nets with an open: (\d+)$")


def unrouted(args):
    lines = read_lines(args.wiring_report)
    if not lines or not OPENS.match(lines[0]):
        raise Unreadable(f"no line 'nets with an open: N' at the head of {args.wiring_report}")
    count = int(OPENS.match(lines[0])[1])
    nets = [line.split(None, 1) for line in lines[1:] if line.strip()]
    if len(nets) != count or any(len(net) != 2 for net in nets):
        raise Unreadable(f"{args.wiring_report} gives {count} nets with an open and lists "
                         f"{len(nets)} lines")
    if count == 0:
        return True, "no unrouted or partly routed net in the final wiring"
    shown = ", ".join(f"{name} ({kind})" for name, kind in nets[:10])
    more = f" and {count - 10} more" if count > 10 else ""
    return False, f"{count} {'net' if count == 1 else 'nets'} with an open in the final wiring: {shown}{more}"


# slack of the final timing

HEADER = re.compile(r"^scene\s+setup wns\s+setup tns\s+hold wns\s+hold tns$")
NUMBER = r"(-?(?:\d+\.\d+|inf|Inf|INF))"
ROW = re.compile(rf"^(\S+)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}$")


def slack_tables(path, scenes):
    """The tables of the report by layout: without_fill and with_fill, each scene's setup and hold
    worst slack as printed."""
    lines = read_lines(path)
    tables = {}
    for index, line in enumerate(lines):
        if not HEADER.match(line):
            continue
        title = lines[index - 1] if index else ""
        layout = "with_fill" if "metal fill as ground" in title else "without_fill"
        if layout in tables:
            raise Unreadable(f"two tables {layout} in {path}")
        rows = {}
        for row in lines[index + 1:index + 1 + len(scenes)]:
            match = ROW.match(row)
            if not match:
                raise Unreadable(f"unread row '{row}' in the table {layout} of {path}")
            rows[match[1]] = (match[2], match[4])
        if sorted(rows) != sorted(scenes):
            raise Unreadable(f"the table {layout} of {path} has the scenes {', '.join(rows)}")
        tables[layout] = rows
    for layout in ("without_fill", "with_fill"):
        if layout not in tables:
            raise Unreadable(f"no table {layout} in {path}")
    return tables


def final_slack(args):
    corners = dict(entry.split("=", 1) for entry in args.corner)
    tables = slack_tables(args.timing_report, corners)
    keys = pending_keys(args.pending)
    names = {"without_fill": args.level, "with_fill": f"{args.level}_fill_timing"}

    readings, failed, excused = [], [], []
    for layout, rows in tables.items():
        readings.append(f"{layout} " + ", ".join(f"{scene} {'/'.join(rows[scene])}" for scene in corners))
        for scene, corner in corners.items():
            for kind, text in zip(("setup", "hold"), rows[scene]):
                if not text.startswith("-"):
                    continue
                key = f"{names[layout]}:slack:{kind}/{args.mode}/{corner}"
                (excused if listed(keys, names[layout], "slack", f"{kind}/{args.mode}/{corner}")
                 else failed).append(f"{key} {text} ns")
    text = "setup/hold in ns: " + "; ".join(readings)
    if failed:
        return False, f"{args.level}: negative slack not in {args.pending}: {', '.join(failed)} ({text})"
    if excused:
        return True, f"{args.level}: negative slack listed in {args.pending}: {', '.join(excused)} ({text})"
    return True, f"{args.level}: no negative slack ({text})"


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="gate", required=True)

    command = commands.add_parser("router-drc")
    command.add_argument("--level", required=True)
    command.add_argument("--pending", required=True)
    command.add_argument("count_report")
    command.add_argument("drc_report")

    command = commands.add_parser("unrouted")
    command.add_argument("wiring_report")

    command = commands.add_parser("final-slack")
    command.add_argument("--level", required=True)
    command.add_argument("--pending", required=True)
    command.add_argument("--mode", required=True)
    command.add_argument("--corner", action="append", required=True, help="SCENE=CORNER")
    command.add_argument("timing_report")

    args = parser.parse_args()
    gate = {"router-drc": router_drc, "unrouted": unrouted, "final-slack": final_slack}[args.gate]
    name = f"check-{args.gate}"
    try:
        passed, text = gate(args)
    except Unreadable as error:
        print(f"FAIL  {name}: {error}")
        return 1
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {text}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
