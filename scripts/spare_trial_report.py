#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

PASSING_VERDICTS = {"PASS", "PARTIAL", "OPEN"}
SLACK_FIGURE = re.compile(r"^(setup|hold)_slack_([a-z0-9]+)_(.+)_ns$")
PATH_POINT = re.compile(r"(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]\s+(\S+)\s+\((\S+)\)\s*$")
SETUP_TIME = re.compile(r"(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+library setup time")
CHANGE_KEYS = ["endpoint", "startpoint", "flow_slack_ns", "unit", "logic_net", "driver", "spare", "spare_group",
               "spare_cell", "spare_choice", "spare_groups", "spare_net", "sink_distance_um", "logic_wire_before_um",
               "logic_wire_um", "spare_wire_um"]
NUMBER_KEYS = ["flow_slack_ns", "sink_distance_um", "logic_wire_before_um", "logic_wire_um", "spare_wire_um"]


class Missing(Exception):
    pass


def read_report(folder):
    path = folder / "report.json"
    if not path.exists():
        raise Missing(f"no sign-off report {path}")
    try:
        return json.loads(path.read_text())
    except ValueError as error:
        raise Missing(f"sign-off report {path} not read: {error}")


def read_change(path):
    if not path.exists():
        raise Missing(f"no record of the change {path}")
    change = dict(line.split("\t", 1) for line in path.read_text().splitlines() if "\t" in line)
    absent = [key for key in CHANGE_KEYS if key not in change]
    if absent:
        raise Missing(f"{path} lacks {', '.join(absent)}")
    for key in NUMBER_KEYS:
        try:
            float(change[key])
        except ValueError:
            raise Missing(f"{path} gives {key} as {change[key]!r}, not a number")
    if not change["spare_groups"].isdigit():
        raise Missing(f"{path} gives spare_groups as {change['spare_groups']!r}, not a count")
    return change


def slow_file(run, name):
    corners = [path for path in (run / "timing" / "func").glob("slow*") if path.is_dir()]
    if len(corners) != 1:
        raise Missing(f"{run}/timing/func has {len(corners)} slow corners, not one")
    path = corners[0] / name
    if not path.exists():
        raise Missing(f"no {path}")
    return path


def endpoint_slack(run, endpoint):
    path = slow_file(run, "sta.tsv")
    slacks = []
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[:3] == ["slack", "max", "setup"] and len(fields) > 5 and fields[5] == endpoint:
            slacks.append(float(fields[4]))
    if not slacks:
        raise Missing(f"{path} gives no setup slack at {endpoint}")
    return min(slacks)


# increments at the driver's output, the spare's output and the endpoint, and the setup time, on
# the worst reported path to the endpoint
def last_stages(run, endpoint, driver, spare):
    path = slow_file(run, "setup.rpt")
    register = endpoint.rsplit("/", 1)[0]
    for block in path.read_text().split("Startpoint: ")[1:]:
        if f"Endpoint: {register}\n" not in block:
            continue
        stages = {}
        for line in block.splitlines():
            point = PATH_POINT.search(line)
            if point and point[3] in (driver, f"{spare}/X", endpoint):
                stages.setdefault(point[3], float(point[1]))
            setup = SETUP_TIME.search(line)
            if setup and "setup" not in stages:
                stages["setup"] = -float(setup[1])
        if driver in stages and endpoint in stages and "setup" in stages:
            return stages
    raise Missing(f"{path} has no full path to {endpoint} through {driver}")


def slack_figures(report):
    figures = {}
    for name, value in report.get("figures", {}).items():
        match = SLACK_FIGURE.match(name)
        if match:
            figures[(match[1], f"{match[2]} at {match[3]}")] = value
    if not figures:
        raise Missing(f"sign-off run {report.get('name')} has no slack figures")
    return figures


def failed_items(report):
    lines = []
    for check, result in report.get("checks", {}).items():
        if result.get("status") != "fail":
            continue
        items = [item for item in result.get("items", []) if item.get("status") == "fail"]
        lines += [f"           {check} {item['name']}: {item['text'][:100]}" for item in items[:5]]
        if len(items) > 5:
            lines.append(f"           {check}: {len(items) - 5} more failed items")
        if not items:
            lines.append(f"           {check} failed")
    return lines


def main():
    parser = argparse.ArgumentParser(description="figures and verdicts of the spare timing trial")
    parser.add_argument("--trial", type=Path, required=True, help="the trial's folder")
    parser.add_argument("--signed-off", type=Path, required=True, help="the level's sign-off run")
    parser.add_argument("--signed-off-fill", type=Path, required=True, help="its timing with the fill as ground")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()
    trial = arguments.trial
    problems = []

    try:
        change = read_change(trial / "change.txt")
    except Missing as error:
        print(f"FAIL  spare trial: {error}")
        return 1
    endpoint, spare, driver = change["endpoint"], change["spare"], change["driver"]
    groups = int(change["spare_groups"])
    out = [
        f"spare timing trial in {trial}",
        "",
        f"path      the worst setup path of func at slow that ends in {change['unit']}, by the flow's",
        f"          timing before fill ({float(change['flow_slack_ns']):+.3f} ns): {change['startpoint']} to {endpoint}",
        f"spare     {spare} of group {change['spare_group']} ({change['spare_cell']}, {change['spare_choice']}),"
        f" its input {float(change['sink_distance_um']):.1f} um from the sink in x plus y",
        f"          searched: {groups} spare group{'' if groups == 1 else 's'} with a free buffer",
        f"wire      {change['logic_net']} from {driver}: {float(change['logic_wire_before_um']):.1f} um to the sink"
        f" before, {float(change['logic_wire_um']):.1f} um to the spare after",
        f"          {change['spare_net']} (new): {float(change['spare_wire_um']):.1f} um from the spare to the sink",
    ]

    # runs: (label, trial's folder, signed-off folder)
    runs = [("without fill", trial / "signoff_timing", arguments.signed_off),
            ("fill as ground", trial / "signoff_fill_timing", arguments.signed_off_fill)]
    columns = [(label, role, folder) for label, after, before in runs
               for role, folder in (("signed off", before), ("trial", after))]
    reports = {}
    decks = [("lvs, frozen", "trial", trial / "signoff_lvs"), ("drc", "trial", trial / "signoff_drc")]
    for label, role, folder in columns + decks:
        try:
            reports[(label, role)] = read_report(folder)
        except Missing as error:
            problems.append(str(error))

    out += ["", "last stages of the worst path to the endpoint, func at slow (ns)",
            f"  {'':<28}{'driver':>9}{'spare':>9}{'to sink':>9}{'setup':>9}"]
    for label, role, folder in columns:
        try:
            stages = last_stages(folder, endpoint, driver, spare)
        except Missing as error:
            if role == "trial":
                problems.append(str(error))
            out.append(f"  {label + ', ' + role:<28} none: {error}")
            continue
        spare_stage = f"{stages[spare + '/X']:>9.4f}" if spare + "/X" in stages else f"{'-':>9}"
        out.append(f"  {label + ', ' + role:<28}{stages[driver]:>9.4f}{spare_stage}{stages[endpoint]:>9.4f}"
                   f"{stages['setup']:>9.4f}")
        if role == "trial" and spare + "/X" not in stages:
            problems.append(f"the worst path to {endpoint} in {folder} does not pass {spare}")

    rows = {}
    for label, role, folder in columns:
        report = reports.get((label, role))
        if report is None:
            continue
        try:
            rows.setdefault(("setup", "endpoint, func at slow"), {})[(label, role)] = endpoint_slack(folder, endpoint)
            for key, value in slack_figures(report).items():
                rows.setdefault(key, {})[(label, role)] = value
        except Missing as error:
            problems.append(str(error))
    out += ["", "slack (ns)",
            f"  {'':<42}{'':>13}{'without fill':>13}{'':>13}{'fill as ground':>13}",
            f"  {'':<42}" + "".join(f"{role:>13}" for _, role, _ in columns)]
    order = sorted(rows, key=lambda key: (not key[1].startswith("endpoint"), key[0] != "setup", key[1]))
    for kind, where in order:
        values = rows[(kind, where)]
        cells = [values.get((label, role)) for label, role, _ in columns]
        out.append(f"  {kind + ', ' + where:<42}"
                   + "".join(f"{'none':>13}" if value is None else f"{value:>13.4f}" for value in cells))
        for (label, role, _), value in zip(columns, cells):
            if role == "trial" and value is not None and value < 0:
                problems.append(f"{kind} slack {value:.4f} ns, {where}, {label}")

    out += ["", "runs"]
    for (label, role), report in reports.items():
        folder = next(folder for name, kind, folder in columns + decks if (name, kind) == (label, role))
        verdict = report.get("verdict", "none")
        out.append(f"  {verdict:<8} {label + ', ' + role:<26} {folder}")
        if role == "trial":
            out += failed_items(report)
            if verdict not in PASSING_VERDICTS:
                problems.append(f"sign-off run {folder}: {verdict}")
    frozen = reports.get(("lvs, frozen", "trial"), {}).get("checks", {}).get("frozen", {}).get("figures", {})
    if frozen:
        out.append("  frozen: " + ", ".join(f"{name.replace('_', ' ')} {int(entry['value'])}"
                                            for name, entry in frozen.items()))
    fill_log = trial / "fill_frozen.log"
    verdicts = [line for line in fill_log.read_text().splitlines()
                if line.startswith(("PASS", "FAIL"))] if fill_log.exists() else []
    fill_verdict = verdicts[-1] if verdicts else f"FAIL  frozen fill: no verdict in {fill_log}"
    out.append(f"  {fill_verdict}")
    if not fill_verdict.startswith("PASS"):
        problems.append(fill_verdict.split(":", 1)[1].strip())

    out.append("")
    out += [f"FAIL  spare trial: {problem}" for problem in problems] or [
        f"PASS  spare trial: {spare} in series before {endpoint}"]
    text = "\n".join(out) + "\n"
    arguments.out.write_text(text)
    print(text, end="")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
