#!/usr/bin/env python3
"""Registers read by the live copy's data and load enable, from the flattened RTL.

    python3 scripts/check_copy_enable.py NETLIST.json --top hsdpcch --live NAME [...]
        --qualified NAME [...] --count N

NETLIST.json is Yosys's JSON of the top after proc and flatten. Every input of a live register
(its data, enable and synchronous controls) is traced back through the logic to the registers
and ports that drive it. Each such register must be clocked with the live register and be reset
by the same net or not at all, or belong to a qualified crossing, which the host holds still
while the copy is made. A port, an instance output, an undriven net or any other register fails,
since a net that changes between clock edges would let some live registers load and not others.
"""
import argparse
import json
import sys

FLOPS = {
    "$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe",
    "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$sr", "$ff",
}
ASYNC_PINS = ("ARST", "AD", "ALOAD", "SET", "CLR")


class Failure(Exception):
    pass


def bit_names(module):
    """Every name of each bit, the one inside the deepest module first."""
    names = {}
    ordered = sorted(module["netnames"].items(),
                     key=lambda item: (item[1]["hide_name"], -item[0].count("."), -len(item[0]), item[0]))
    for name, net in ordered:
        for bit in net["bits"]:
            if isinstance(bit, int):
                names.setdefault(bit, []).append(name)
    return names


def drivers(module):
    """The cell output or input port that drives each bit."""
    driven = {}
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            for bit in port["bits"]:
                driven[bit] = ("port", name, None)
    for name, cell in module["cells"].items():
        for pin, direction in cell.get("port_directions", {}).items():
            if direction != "output":
                continue
            for index, bit in enumerate(cell["connections"][pin]):
                if isinstance(bit, int):
                    driven[bit] = ("cell", name, (pin, index))
    return driven


def register_key(cell):
    """Clock and asynchronous controls of a register, with their polarities."""
    connections = cell["connections"]
    parameters = cell["parameters"]
    key = [("CLK", tuple(connections.get("CLK", [])), parameters.get("CLK_POLARITY"))]
    for pin in ASYNC_PINS:
        if pin in connections:
            key.append((pin, tuple(connections[pin]), parameters.get(f"{pin}_POLARITY")))
    return tuple(key)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--live", nargs="+", required=True, help="nets of the live copy")
    parser.add_argument("--qualified", nargs="*", default=[], help="registers of qualified crossings")
    parser.add_argument("--count", type=int, required=True, help="live registers expected")
    args = parser.parse_args()

    with open(args.netlist) as stream:
        module = json.load(stream)["modules"][args.top]
    names = bit_names(module)
    driven = drivers(module)
    cells = module["cells"]

    # live registers and the inputs they load from
    live_bits = []
    for name in args.live:
        if name not in module["netnames"]:
            raise Failure(f"no net {name}")
        live_bits += module["netnames"][name]["bits"]
    live_keys = set()
    starts = []
    for bit in live_bits:
        kind, cell_name, place = driven.get(bit, (None, None, None))
        cell = cells.get(cell_name)
        if kind != "cell" or cell["type"] not in FLOPS or place[0] != "Q":
            raise Failure(f"{names.get(bit, [bit])[0]} is not driven by a register")
        live_keys.add(register_key(cell))
        connections = cell["connections"]
        starts.append(connections["D"][place[1]])
        for pin in ("EN", "SRST", "CE"):
            starts += connections.get(pin, [])
    if len(live_bits) != args.count:
        raise Failure(f"{len(live_bits)} live registers, expected {args.count}")
    if len(live_keys) != 1:
        raise Failure(f"the live registers have {len(live_keys)} different clocks or resets")
    live_key = live_keys.pop()

    # back through the logic to registers and ports
    sources = {}
    seen = set()
    stack = [bit for bit in starts if isinstance(bit, int)]
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        kind, cell_name, place = driven.get(bit, ("undriven", None, None))
        if kind == "port":
            sources[bit] = ("port", cell_name)
            continue
        if kind == "undriven":
            sources[bit] = ("undriven", None)
            continue
        cell = cells[cell_name]
        if cell["type"] in FLOPS:
            sources[bit] = ("register", cell_name)
            continue
        if not cell["type"].startswith("$"):
            sources[bit] = ("instance", cell_name)
            continue
        for pin, direction in cell["port_directions"].items():
            if direction == "input":
                stack += [b for b in cell["connections"][pin] if isinstance(b, int)]

    # judge each source, grouped by net
    allowed = {}
    failed = {}
    for bit, (kind, cell_name) in sources.items():
        known = names.get(bit, [str(bit)])
        qualified = [name for name in known if name in args.qualified]
        name = qualified[0] if qualified else known[0]
        if kind == "port":
            name = cell_name
        if kind == "register":
            cell = cells[cell_name]
            if qualified:
                allowed.setdefault(name, "qualified crossing")
                continue
            key = register_key(cell)
            if key[0] == live_key[0] and (len(key) == 1 or key == live_key):
                allowed.setdefault(name, "clocked and reset with the live copy")
                continue
            reset = [names.get(b, [str(b)])[0] for pin, bits, _ in key[1:] for b in bits]
            clock = [names.get(b, [str(b)])[0] for b in key[0][1]]
            if key[0] != live_key[0]:
                failed.setdefault(name, f"register on clock {', '.join(clock)}")
            else:
                failed.setdefault(name, f"register reset asynchronously by {', '.join(reset)}")
        else:
            failed.setdefault(name, {"port": "input port", "undriven": "undriven net",
                                     "instance": f"output of instance {cell_name}"}[kind])

    print(f"{len(live_bits)} live registers read {len(allowed)} nets through their logic:")
    for name in sorted(allowed):
        print(f"  {name}: {allowed[name]}")
    for name in sorted(failed):
        print(f"  {name}: {failed[name]}")
    if failed:
        print(f"FAIL  check-copy-enable: the live copy loads from {', '.join(sorted(failed))}")
        return 1
    print("PASS  check-copy-enable: the live copy loads only from registers of its own clock and reset "
          "and from qualified crossings")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, Failure) as error:
        print(f"FAIL  check-copy-enable: {error}")
        sys.exit(1)
