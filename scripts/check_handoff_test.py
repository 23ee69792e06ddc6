#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path


class Failure(Exception):
    pass


def group_end(text, start):
    """Index just past the brace that closes the group opened at or after start."""
    depth = 0
    for at in range(text.index("{", start), len(text)):
        if text[at] == "{":
            depth += 1
        elif text[at] == "}":
            depth -= 1
            if depth == 0:
                return at + 1
    raise Failure("unbalanced braces")


def raised_setup(text, pin, extra):
    """The Liberty text with every setup value of one pin raised by extra ns."""
    head = re.search(r'^\s*pin\("' + re.escape(pin) + r'"\)\s*\{', text, re.M)
    if not head:
        raise Failure(f"no pin {pin} in the Liberty view")
    pin_end = group_end(text, head.start())
    found = re.search(r"timing\(\)\s*\{[^{}]*timing_type\s*:\s*setup_rising", text[head.end():pin_end])
    if not found:
        raise Failure(f"pin {pin} has no setup arc")
    start = head.end() + found.start()
    end = group_end(text, start)

    def shift(values):
        return re.sub(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", lambda number: f"{float(number[0]) + extra:.5f}", values[0])

    group = re.sub(r"values\([^)]*\)", shift, text[start:end])
    return text[:start] + group + text[end:]


def without_pin(text, pin):
    block = re.compile(r"^  PIN " + re.escape(pin) + r"\n.*?^  END " + re.escape(pin) + r"\n", re.M | re.S)
    if not block.search(text):
        raise Failure(f"no pin {pin} in the LEF")
    return block.sub("", text)


def wider(text, extra):
    size = re.compile(r"^(\s*SIZE\s+)([\d.]+)(\s+BY)", re.M)
    if not size.search(text):
        raise Failure("no SIZE in the LEF")
    return size.sub(lambda match: f"{match[1]}{float(match[2]) + extra:.3f}{match[3]}", text, count=1)


def without_net(source, target):
    """The SPEF without the first net that joins a driver to a load inside the block."""
    dropped = None
    names = {}
    with open(source) as lines, open(target, "w") as out:
        held = []
        for line in lines:
            if not names.get("done") and re.match(r"^\*\d+ \S+$", line):
                key, name = line.split()
                names[key] = name
            if held or (dropped is None and line.startswith("*D_NET")):
                held.append(line)
                if not line.startswith("*END"):
                    continue
                joins = [entry for entry in held if entry.startswith("*I ")]
                names["done"] = True
                if dropped is None and len(joins) >= 2 and not any(entry.startswith("*P ") for entry in held):
                    dropped = held[0].split()[1]
                else:
                    out.writelines(held)
                held = []
                continue
            out.write(line)
    if dropped is None:
        raise Failure("no net inside the block in the SPEF")
    return names.get(dropped, dropped)


def faulty_folder(good, folder, name, text=None, writer=None):
    """A copy of the hand-off that differs only in one file, the others linked."""
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    for view in good.iterdir():
        (folder / view.name).symlink_to(view.resolve())
    (folder / name).unlink()
    if writer:
        return writer(good / name, folder / name)
    (folder / name).write_text(text)


def run_check(folder, config, work, parts):
    environment = dict(os.environ, HANDOFF_PARTS=parts)
    done = subprocess.run(["scripts/check_handoff.sh", str(folder), str(work), config],
                          capture_output=True, text=True, env=environment)
    return done.returncode, done.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("handoff", type=Path)
    parser.add_argument("folder", type=Path)
    parser.add_argument("config")
    parser.add_argument("--design", default="hsdpcch")
    args = parser.parse_args()

    # bad inputs
    # One setup arc of a west input is raised by 2 ns, past the 1.2 ns that the west budget leaves
    # it at slow, one result pin is dropped from the abstract, the abstract is made 10 um wider
    # than the layout, one net inside the block loses its slow parasitics, and the fast timing view
    # carries the slow view's delays under the fast library's name, as a view written with both
    # corners loaded carries the slow clock-to-output.
    setup_pin, extra, lost_pin = "fin_valid", 2.0, "res_valid"
    liberty = f"{args.design}_slow.lib"
    try:
        faulty_folder(args.handoff, args.folder / "setup_arc", liberty,
                      raised_setup((args.handoff / liberty).read_text(), setup_pin, extra))
        faulty_folder(args.handoff, args.folder / "missing_pin", "final.lef",
                      without_pin((args.handoff / "final.lef").read_text(), lost_pin))
        faulty_folder(args.handoff, args.folder / "wider_lef", "final.lef",
                      wider((args.handoff / "final.lef").read_text(), 10.0))
        lost_net = faulty_folder(args.handoff, args.folder / "lost_net", "final_slow.spef", writer=without_net)
        slow_view = (args.handoff / liberty).read_text()
        fast_name = f"{args.design}_fast"
        renamed, count = re.subn(r"library\s*\(\s*\"?" + re.escape(f"{args.design}_slow") + r"\"?\s*\)",
                                 f"library ({fast_name})", slow_view, count=1)
        if not count:
            raise Failure(f"no library group in {liberty}")
        faulty_folder(args.handoff, args.folder / "slow_as_fast", f"{fast_name}.lib", renamed)
    except (Failure, OSError) as error:
        print(f"FAIL  no bad inputs: {error}")
        return 1

    # the netlist sessions take a minute each, so each case runs the parts that read its file
    views = "views slow fast gds"
    cases = [
        ("good", args.handoff, views + " agree_fast netlist_func_slow", 0, [r"^PASS  hand-off check"]),
        ("setup_arc", args.folder / "setup_arc", views, 1,
         [rf"^FAIL  {re.escape(setup_pin)}: setup arc .* at most"]),
        ("missing_pin", args.folder / "missing_pin", views, 1,
         [rf"^FAIL  netlist port {lost_pin} has no LEF pin", rf"^FAIL  Liberty pin {lost_pin} has no LEF pin"]),
        ("wider_lef", args.folder / "wider_lef", views, 1,
         [r"^FAIL  GDS cell \S+ spans", r"^FAIL  pin res_\S+ is not on the east edge"]),
        ("lost_net", args.folder / "lost_net", "netlist_func_slow", 1,
         [r"^FAIL  \S+ drives \d+ loads without parasitics"]),
        ("slow_as_fast", args.folder / "slow_as_fast", "fast agree_fast", 1,
         [r"^FAIL  \S+: \w+ slack -?[\d.]+ ns in the view and -?[\d.]+ ns on the netlist, the view optimistic"]),
    ]
    wrong = 0
    for name, folder, parts, expected, patterns in cases:
        status, output = run_check(folder, args.config, args.folder / f"{name}_check", parts)
        missing = [pattern for pattern in patterns if not re.search(pattern, output, re.M)]
        flagged = [line for line in output.splitlines() if line.startswith("FAIL") and "hand-off" not in line]
        print(f"  {name}: exit {status}, {len(flagged)} failures" + "".join(f"\n    {line}" for line in flagged[:4]))
        if (status != 0) != bool(expected) or missing:
            wrong += 1
            print(f"    expected exit {expected} with {' and '.join(patterns)}")
    if wrong:
        print("FAIL  the hand-off check did not tell the inputs apart")
        return 1
    print(f"PASS  the hand-off check fails on a {setup_pin} setup arc {extra} ns too large, on a LEF without "
          f"{lost_pin}, on a LEF 10 um wider than the GDS, on a SPEF without net {lost_net} and on a fast "
          f"view with the slow delays")
    return 0


if __name__ == "__main__":
    sys.exit(main())
