#!/usr/bin/env python3
import argparse
import re
import sys

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[\w\[\]]+)\s*=\s*(\\\S+\s|[\w\[\]']+)\s*;", re.M)
REPORT_LINE = re.compile(r"chain\s+(\d+)\s+(\S+)\s+(\d+)\s+registers\s+first\s+(\S+)\s+last\s+(\S+)\s*$")


class Failure(Exception):
    pass


def plain(name):
    """Drops the escapes of a database name and of an escaped Verilog identifier."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\[", "[").replace("\\]", "]")


def read_record(path):
    chains = {}
    with open(path) as record:
        for number, line in enumerate(record, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
                raise Failure(f"{path}:{number}: unparsed line: {line.rstrip()}")
            chain, position = int(fields[0]), int(fields[1])
            registers = chains.setdefault(chain, [])
            if position != len(registers):
                raise Failure(f"{path}:{number}: chain {chain} position {position}, "
                              f"expected {len(registers)}")
            registers.append(plain(fields[2]))
    if not chains:
        raise Failure(f"{path}: no chains")
    if sorted(chains) != list(range(len(chains))):
        raise Failure(f"{path}: chains {sorted(chains)} are not numbered from 0")
    return [chains[index] for index in range(len(chains))]


def check_report(path, chains):
    seen = set()
    with open(path) as report:
        for number, line in enumerate(report, 1):
            if not line.strip():
                continue
            match = REPORT_LINE.match(line)
            if not match:
                raise Failure(f"{path}:{number}: unparsed line: {line.rstrip()}")
            chain, count = int(match[1]), int(match[3])
            if chain >= len(chains):
                raise Failure(f"{path}:{number}: chain {chain} is not in the record")
            registers = chains[chain]
            if count != len(registers):
                raise Failure(f"{path}:{number}: chain {chain} has {count} registers in the "
                              f"report and {len(registers)} in the record")
            if plain(match[4]) != registers[0] or plain(match[5]) != registers[-1]:
                raise Failure(f"{path}:{number}: chain {chain} ends differ from the record")
            seen.add(chain)
    if seen != set(range(len(chains))):
        raise Failure(f"{path}: chains {sorted(set(range(len(chains))) - seen)} not reported")


def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    cells = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match[1], plain(match[2]), match[3]
        if cell == "module":
            continue
        pins = {pin: plain(net) for pin, net in PIN.findall(body)}
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers.setdefault(net, []).append((name, pin))
    aliases = {plain(target): plain(source) for target, source in ASSIGN.findall(text)}
    if not cells:
        raise Failure(f"{path}: no cell instances found")
    return cells, drivers, aliases


def trace(netlist, chain):
    """Walks back from scan_out[chain] through scan registers and buffers to a scan input."""
    cells, drivers, aliases = netlist
    registers = []
    seen = set()
    inversions = 0
    net = f"scan_out[{chain}]"
    while True:
        while net in aliases:
            net = aliases[net]
        if re.fullmatch(r"scan_in\[\d+\]", net):
            registers.reverse()
            return net, registers, inversions
        if net not in drivers:
            raise Failure(f"chain {chain}: net {net} has no driver")
        if len(drivers[net]) > 1:
            raise Failure(f"chain {chain}: net {net} has {len(drivers[net])} drivers")
        name, pin = drivers[net][0]
        cell, pins = cells[name]
        if "SCD" in pins:
            if name in seen:
                raise Failure(f"chain {chain}: loop through {name}")
            seen.add(name)
            registers.append(name)
            inversions += pin == "Q_N"
            net = pins["SCD"]
        elif re.match(r"sg13g2_(buf|dlygate)", cell):
            net = pins["A"]
        elif cell.startswith("sg13g2_inv"):
            inversions += 1
            net = pins["A"]
        else:
            raise Failure(f"chain {chain}: net {net} is driven by {cell} {name}")


def compare(chain, recorded, traced):
    if traced == recorded:
        return None
    for position, (want, have) in enumerate(zip(recorded, traced)):
        if want != have:
            return (f"chain {chain}: position {position} holds {have}, "
                    f"the record has {want}")
    return f"chain {chain}: {len(traced)} registers traced, {len(recorded)} recorded"


def main():
    parser = argparse.ArgumentParser(description="Checks the scan chain record of the stitching "
                                     "step against its report and the chains of a netlist, and "
                                     "writes the chain lengths for the scan shift testbench.")
    parser.add_argument("--record", required=True, help="chain record of the stitching step")
    parser.add_argument("--report", required=True, help="chain report of the stitching step")
    parser.add_argument("--netlist", help="netlist whose chains are traced")
    parser.add_argument("--include", help="SystemVerilog include to write")
    args = parser.parse_args()

    try:
        chains = read_record(args.record)
        check_report(args.report, chains)
        lengths = [len(registers) for registers in chains]
        print(f"record: {len(chains)} chains of {', '.join(map(str, lengths))} registers")

        if args.include:
            with open(args.include, "w") as include:
                include.write(f"// generated by scripts/scan_chains.py from {args.record}\n")
                include.write(f"localparam int CHAINS = {len(chains)};\n")
                include.write(f"localparam int LONGEST_CHAIN = {max(lengths)};\n")
                include.write("localparam int CHAIN_LENGTH [CHAINS] = "
                              f"'{{{', '.join(map(str, lengths))}}};\n")

        wrong = []
        spares = []
        if args.netlist:
            netlist = read_netlist(args.netlist)
            # spare flops are held in reset beside the chains and must be in none of them
            spares = sorted(name for name, (cell, pins) in netlist[0].items()
                            if "SCD" in pins and name.startswith("spare_"))
            for chain, recorded in enumerate(chains):
                try:
                    start, traced, inversions = trace(netlist, chain)
                    problem = compare(chain, recorded, traced)
                    if start != f"scan_in[{chain}]":
                        problem = f"chain {chain}: starts at {start}"
                    elif inversions % 2:
                        problem = f"chain {chain}: inverted by {inversions} inverters"
                    chained_spares = [name for name in traced if name.startswith("spare_")]
                    if chained_spares:
                        print(f"chain {chain}: holds spare flops {' '.join(chained_spares[:5])}")
                        problem = problem or f"chain {chain}: holds {len(chained_spares)} spare flops"
                except Failure as error:
                    problem = str(error)
                if problem:
                    wrong.append(chain)
                    print(problem)
                else:
                    print(f"chain {chain}: {len(traced)} registers traced in recorded order, "
                          f"{inversions} inverters")
            print(f"spare flops: {len(spares)}, in no chain unless named above")
    except (Failure, OSError) as error:
        print(f"error: {error}")
        print(f"FAIL scan_chains: {error}")
        return 1

    if wrong:
        print(f"FAIL scan_chains: chains {' '.join(map(str, wrong))}")
        return 1
    traced = (f"traced in the netlist, {len(spares)} spare flops in none" if args.netlist
              else "not traced")
    print(f"PASS scan_chains: {len(chains)} chains as recorded, {traced}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
