#!/usr/bin/env python3
import argparse
import sys
import tomllib
from pathlib import Path


def entries(path, seen=()):
    """Entries of the included file come first, as sign-off reads them."""
    path = Path(path)
    if path.resolve() in seen:
        sys.exit(f"port budgets: {path} includes itself")
    config = tomllib.loads(path.read_text())
    found = {"clock": [], "port": []}
    includes = config.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        included = entries(include, seen + (path.resolve(),))
        for kind in found:
            found[kind] += included[kind]
    timing = config.get("timing", {})
    for kind in found:
        found[kind] += timing.get(kind, [])
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config")
    parser.add_argument("--mode", default="func")
    args = parser.parse_args()

    # clock NAME PERIOD HOLD SETUP, port PATTERN INPUT_MIN INPUT_MAX OUTPUT_MIN OUTPUT_MAX DRIVER LOAD_FF
    found = entries(args.config)
    lines = []
    for clock in found["clock"]:
        if args.mode not in clock.get("modes", [args.mode]) or "period_ns" not in clock:
            continue
        hold, setup = clock.get("uncertainty_ns", [0.0, 0.0])
        lines.append(f"clock {clock['name']} {clock['period_ns']} {hold} {setup}")
    for port in found["port"]:
        if args.mode not in port.get("modes", [args.mode]):
            continue
        if "input_ns" not in port and "output_ns" not in port:
            continue
        input_min, input_max = port.get("input_ns", ["-", "-"])
        output_min, output_max = port.get("output_ns", ["-", "-"])
        lines.append(f"port {port['name']} {input_min} {input_max} {output_min} {output_max} "
                     f"{port.get('driver', '-')} {port.get('load_ff', 0)}")
    if not any(line.startswith("clock") for line in lines) or not any(line.startswith("port") for line in lines):
        sys.exit(f"port budgets: {args.config} gives no clock or no port budget in mode {args.mode}")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
