#!/usr/bin/env python3
"""Holds a level's setup slack to the target for metal-only changes.

    python3 scripts/check_setup_target.py --target NS LABEL=report.json [...]

Reads setup_slack_func_slow_1p08V_125C_ns from the report of each sign-off run (the run without
fill and the run with the fill as ground) and fails when the least of them is under the target,
or when a report is missing, unreadable, or lacks the figure.
"""
import argparse
import json
import sys

FIGURE = "setup_slack_func_slow_1p08V_125C_ns"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--target", type=float, required=True, help="least setup slack in ns")
    parser.add_argument("reports", nargs="+", help="LABEL=report.json")
    args = parser.parse_args()

    slacks = []
    for entry in args.reports:
        label, _, path = entry.partition("=")
        try:
            with open(path) as stream:
                figures = json.load(stream)["figures"]
            slacks.append((label, float(figures[FIGURE])))
        except (OSError, ValueError, KeyError, TypeError) as error:
            print(f"FAIL  check-setup-target: {label}: cannot read {FIGURE} from {path} ({error})")
            return 1

    least = min(slack for _, slack in slacks)
    readings = ", ".join(f"{label} {slack:+.3f} ns" for label, slack in slacks)
    verdict = "PASS" if least >= args.target else "FAIL"
    print(f"{verdict}  check-setup-target: {FIGURE} {readings}; least {least:+.3f} ns "
          f"against {args.target:+.3f} ns")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
