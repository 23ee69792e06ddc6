#!/usr/bin/env python3
import argparse
import subprocess
import sys
from pathlib import Path

CHECK = Path(__file__).with_name("check_route.py")

parser = argparse.ArgumentParser()
parser.add_argument("gate", choices=["router-drc", "unrouted", "final-slack"])
parser.add_argument("folder", type=Path)
parser.add_argument("--level", default="hsdpcch")
parser.add_argument("--pending", default="signoff/pending")
parser.add_argument("--mode", default="func")
parser.add_argument("--corner", action="append", default=[], help="SCENE=CORNER")
args = parser.parse_args()
args.folder.mkdir(parents=True, exist_ok=True)
corners = dict(entry.split("=", 1) for entry in args.corner) or {"slow": "slow", "fast": "fast"}
base_pending = Path(args.pending).read_text()


def write(name, text):
    path = args.folder / name
    path.write_text(text)
    return str(path)


def pending(name, *rows):
    return write(name, base_pending + "".join(f"{row}  planted for the test\n" for row in rows))


def run(label, gate_args, status, says):
    result = subprocess.run([sys.executable, str(CHECK), args.gate, *gate_args], capture_output=True, text=True)
    line = (result.stdout.strip().splitlines() or ["no output"])[-1]
    good = result.returncode == status and says in line
    print(f"  {'ok  ' if good else 'BAD '} {label}: exit {result.returncode}, {line}")
    return good


def slack_table(title, rows):
    text = f"{title}\n{'scene':<6} {'setup wns':>10} {'setup tns':>12} {'hold wns':>10} {'hold tns':>12}\n"
    for scene, (setup, hold) in rows.items():
        text += f"{scene:<6} {setup:>10} {'0.000':>12} {hold:>10} {'0.000':>12}\n"
    return text


results = []

# router violations of the kept pass, in the layout of the pass report and the router's DRC report
if args.gate == "router-drc":
    head = ("before pass 2, extracted parasitics of 10_eco_1\n"
            + slack_table("", {"slow": ("0.412", "0.301"), "fast": ("1.903", "0.101")}).lstrip("\n")
            + "gates strengthened on the last setup misses: 0\ncells changed: 412, nets rerouted: 1230\n")
    violations = ("violation type: Metal Spacing\n"
                  "\tsrcs: net:_0059_ inst:u_config_ring.ring_bits\\[194\\]$_DFFE_PP_\n"
                  "\tbbox = (2678.0650, 1128.3700) - (2678.0850, 1128.7000) on Layer Metal1\n"
                  "violation type: Short\n"
                  "\tsrcs: net:_0212_ net:net364960\n"
                  "\tbbox = (2679.5150, 1128.2900) - (2679.5600, 1128.3000) on Layer Metal2\n")
    clean = write("clean.rpt", head + "router DRC violations: 0\n")
    empty = write("clean_drc.rpt", "")
    two = write("two.rpt", head + "router DRC violations: 2\n")
    three = write("three.rpt", head + "router DRC violations: 3\n")
    uncounted = write("uncounted.rpt", head)
    drc = write("two_drc.rpt", violations)
    base = pending("pending_base")
    both = pending("pending_both", f"{args.level}:routing:rules/Metal_Spacing/Metal1", f"{args.level}:routing:rules/Short/*")
    one = pending("pending_one", f"{args.level}:routing:rules/Metal_Spacing/*")
    other = pending("pending_other", f"{args.level}4:routing:*")
    level = ["--level", args.level]
    results += [
        run("no violation", level + ["--pending", base, clean, empty], 0, "PASS"),
        run("two violations", level + ["--pending", base, two, drc], 1, "not in"),
        run("both listed", level + ["--pending", both, two, drc], 0, "each listed"),
        run("one of two listed", level + ["--pending", one, two, drc], 1, f"not in {one}: rules/Short/Metal2"),
        run("listed for another level", level + ["--pending", other, two, drc], 1, "rules/Metal_Spacing/Metal1"),
        run("count over the report", level + ["--pending", both, three, drc], 1, "lists 2 violations"),
        run("count of 0 beside violations", level + ["--pending", both, clean, drc], 1, "lists 2 violations"),
        run("no count", level + ["--pending", base, uncounted, empty], 1, "0 lines 'router DRC violations: N'"),
        run("no DRC report", level + ["--pending", base, clean, str(args.folder / "missing_drc.rpt")], 1,
            "cannot read"),
    ]

# nets with an open, in the layout of the final timing stage's wiring report
if args.gate == "unrouted":
    clean = write("clean_wiring.rpt", "nets with an open: 0\n")
    unrouted = write("unrouted_wiring.rpt", "nets with an open: 1\n_0111_ unrouted\n")
    partly = write("partly_wiring.rpt", "nets with an open: 2\n_0212_ partly routed\nnet356154 partly routed\n")
    short = write("short_wiring.rpt", "nets with an open: 0\n_0111_ unrouted\n")
    headless = write("headless_wiring.rpt", "_0111_ unrouted\n")
    results += [
        run("no open", [clean], 0, "PASS"),
        run("unrouted net", [unrouted], 1, "_0111_ (unrouted)"),
        run("partly routed nets", [partly], 1, "2 nets with an open"),
        run("count under the list", [short], 1, "lists 1 lines"),
        run("no count", [headless], 1, "no line 'nets with an open: N'"),
        run("no report", [str(args.folder / "missing_wiring.rpt")], 1, "cannot read"),
    ]

# negative slack, in the layout of the final timing report
if args.gate == "final-slack":
    def report(name, unfilled, filled, with_fill=True):
        text = slack_table("extracted parasitics, clocks propagated, flow constraints", unfilled)
        text += "Design area 1750430 um^2 63% utilization.\n\nslow: setup, worst endpoints\n"
        if with_fill:
            text += "\n" + slack_table("extracted parasitics with the metal fill as ground, clocks propagated, "
                                       "flow constraints", filled)
        return write(name, text + "\nslow, fill as ground: setup, worst endpoints\n")

    good_rows = {"slow": ("0.409", "0.241"), "fast": ("1.872", "0.102")}
    fill_rows = {"slow": ("0.300", "0.238"), "fast": ("1.801", "0.097")}
    good = report("good.rpt", good_rows, fill_rows)
    late = report("late.rpt", {**good_rows, "slow": ("-0.125", "0.241")}, fill_rows)
    early = report("early.rpt", good_rows, {**fill_rows, "fast": ("1.801", "-0.000")})
    unfilled_only = report("unfilled_only.rpt", good_rows, fill_rows, with_fill=False)
    unread = report("unread.rpt", good_rows, {**fill_rows, "slow": ("0.300", "n/a")})
    base = pending("pending_base")
    fill_hold = pending("pending_fill_hold", f"{args.level}_fill_timing:slack:hold/{args.mode}/{corners['fast']}")
    unfilled_hold = pending("pending_unfilled_hold", f"{args.level}:slack:hold/*")
    options = ["--level", args.level, "--mode", args.mode]
    for scene, corner in corners.items():
        options += ["--corner", f"{scene}={corner}"]
    slow_item = f"{args.level}:slack:setup/{args.mode}/{corners['slow']} -0.125 ns"
    fast_item = f"{args.level}_fill_timing:slack:hold/{args.mode}/{corners['fast']} -0.000 ns"
    results += [
        run("no negative slack", options + ["--pending", base, good], 0, "no negative slack"),
        run("setup at slow without fill", options + ["--pending", base, late], 1, slow_item),
        run("hold at fast with the fill as ground", options + ["--pending", base, early], 1, fast_item),
        run("that hold listed", options + ["--pending", fill_hold, early], 0, "listed in"),
        run("hold listed without fill only", options + ["--pending", unfilled_hold, early], 1, fast_item),
        run("no table with the fill", options + ["--pending", base, unfilled_only], 1, "no table with_fill"),
        run("unread row", options + ["--pending", base, unread], 1, "unread row"),
        run("no report", options + ["--pending", base, str(args.folder / "missing.rpt")], 1, "cannot read"),
    ]

if all(results):
    print(f"PASS  check-{args.gate}-test: the check passed its good input and failed each bad one")
    sys.exit(0)
print(f"FAIL  check-{args.gate}-test: {results.count(False)} of {len(results)} inputs judged wrongly")
sys.exit(1)
