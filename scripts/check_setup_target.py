#!/usr/bin/env python3
"""Holds a level's setup slack and port skew to the targets for metal-only changes.

    python3 scripts/check_setup_target.py --target NS --port-skew-max NS LABEL=report.json [...]

Reads setup_slack_func_slow_1p08V_125C_ns and port_skew_ns from the report of each sign-off run
(the run without fill and the run with the fill as ground). It fails when the least setup slack
is under the target, when the largest port skew is over its bound, or when a report is missing,
unreadable, or lacks a figure.
"""
import argparse
import json
import sys

SETUP = "setup_slack_func_slow_1p08V_125C_ns"
SKEW = "port_skew_ns"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--target", type=float, required=True, help="least setup slack in ns")
    parser.add_argument("--port-skew-max", type=float, required=True, help="largest port skew in ns")
    parser.add_argument("reports", nargs="+", help="LABEL=report.json")
    args = parser.parse_args()

    readings = []
    for entry in args.reports:
        label, _, path = entry.partition("=")
        try:
            with open(path) as stream:
                figures = json.load(stream)["figures"]
            readings.append((label, float(figures[SETUP]), float(figures[SKEW])))
        except (OSError, ValueError, KeyError, TypeError) as error:
            print(f"FAIL  check-setup-target: {label}: cannot read {SETUP} and {SKEW} from {path} ({error})")
            return 1

    least = min(slack for _, slack, _ in readings)
    largest = max(skew for _, _, skew in readings)
    setup_text = ", ".join(f"{label} {slack:+.3f} ns" for label, slack, _ in readings)
    skew_text = ", ".join(f"{label} {skew:.3f} ns" for label, _, skew in readings)
    status = 0
    verdict = "PASS" if least >= args.target else "FAIL"
    print(f"{verdict}  check-setup-target: {SETUP} {setup_text}; least {least:+.3f} ns "
          f"against {args.target:+.3f} ns")
    if verdict == "FAIL":
        status = 1
    verdict = "PASS" if largest <= args.port_skew_max else "FAIL"
    print(f"{verdict}  check-setup-target: {SKEW} {skew_text}; largest {largest:.3f} ns "
          f"against {args.port_skew_max:.3f} ns")
    if verdict == "FAIL":
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
