#!/usr/bin/env python3
import argparse
import re
import sys

STATEMENT = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+[ \t]|\w+)\s*\((.*?)\)\s*;[ \t]*\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}
GROUP = re.compile(r"spare_(\d+)_")


def main():
    parser = argparse.ArgumentParser(description="Copies a flat netlist without its unused spare "
                                     "cells (spare_*): gates and flops whose outputs drive "
                                     "nothing, and the tie cells that then drive nothing. Spares "
                                     "in use stay and are counted.")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    with open(args.source) as source:
        text = source.read()

    statements = [match for match in STATEMENT.finditer(text) if match[1] not in ("module", "assign")]
    loads = {}
    for match in statements:
        for pin, net in PIN.findall(match[3]):
            if net and pin not in OUTPUT_PINS:
                loads.setdefault(net, set()).add(match[2].strip())
    # a net read by a port or an assignment counts as used
    for net in re.findall(r"^\s*assign\s+\S+\s*=\s*(\S+?)\s*;", text, re.M):
        loads.setdefault(net, set()).add("assign")
    ports = set(re.findall(r"^\s*output\s+(?:\[[^\]]*\]\s*)?(\S+?)\s*;", text, re.M))
    for port in ports:
        loads.setdefault(port, set()).add("port")

    spares = {match[2].strip(): match for match in statements if match[2].startswith("spare_")}
    removed = set()

    def unused(name):
        outputs = [net for pin, net in PIN.findall(spares[name][3]) if pin in OUTPUT_PINS and net]
        return all(not (loads.get(net, set()) - removed) for net in outputs)

    # gates and flops first, then the tie cells that fed only them
    for ties in (False, True):
        for name, match in spares.items():
            if ("tie" in match[1]) == ties and unused(name):
                removed.add(name)

    kept = sorted(set(spares) - removed)
    parts = []
    position = 0
    for match in statements:
        if match[2].strip() in removed:
            parts.append(text[position:match.start()])
            position = match.end()
    parts.append(text[position:])
    with open(args.target, "w") as target:
        target.write("".join(parts))

    groups = {GROUP.match(name)[1] for name in spares if GROUP.match(name)}
    in_use = [name for name in kept if "tie" not in spares[name][1]]
    print(f"spare cells: {len(spares)} in {len(groups)} groups, {len(removed)} unused and taken out, "
          f"{len(in_use)} in use and compared{': ' + ' '.join(in_use[:10]) if in_use else ''}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
