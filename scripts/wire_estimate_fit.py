#!/usr/bin/env python3
"""Fits the wire estimate of each corner to the extraction of the same routed netlist.

    python3 scripts/wire_estimate_fit.py [--write FILE] CORNER=ESTIMATE.spef,EXTRACTED.spef [...]

For every net of at least --floor fF in the extraction, the ratio of extracted to estimated total
capacitance is taken; the factor of a corner is the median ratio, given with the 10th and 90th
percentiles, the least-squares slope through the origin and the number of nets. --write puts the
factors into FILE, one line a corner. It fails on a file without *C_UNIT or *D_NET lines, and
when the two files of a corner share under 90% of the extracted nets.
"""
import argparse
import sys

from spef_net_caps import read as net_caps


def fail(message):
    print(f"FAIL  wire_estimate_fit: {message}")
    sys.exit(1)


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floor", type=float, default=10.0, help="smallest extracted net in fF")
    parser.add_argument("--write", help="file for the factors")
    parser.add_argument("corners", nargs="+", help="CORNER=ESTIMATE,EXTRACTED")
    args = parser.parse_args()

    factors = []
    for entry in args.corners:
        corner, _, files = entry.partition("=")
        estimate_path, _, extracted_path = files.partition(",")
        if not corner or not extracted_path:
            fail(f"cannot read '{entry}'")
        estimate = net_caps(estimate_path)
        extracted = net_caps(extracted_path)
        heavy = [name for name, cap in extracted.items() if cap >= args.floor]
        shared = [name for name in heavy if estimate.get(name, 0.0) > 0.0]
        if not heavy or len(shared) < 0.9 * len(heavy):
            fail(f"{corner}: {len(shared)} of {len(heavy)} extracted nets over {args.floor} fF are estimated")
        ratios = [extracted[name] / estimate[name] for name in shared]
        slope = sum(extracted[name] * estimate[name] for name in shared) / \
            sum(estimate[name] ** 2 for name in shared)
        median = percentile(ratios, 0.5)
        print(f"{corner}: extracted over estimated capacitance, {len(shared)} nets of {args.floor:.0f} fF "
              f"or more: median {median:.3f}, 10% {percentile(ratios, 0.1):.3f}, "
              f"90% {percentile(ratios, 0.9):.3f}, least squares {slope:.3f}")
        factors.append((corner, median))

    if args.write:
        with open(args.write, "w") as out:
            for corner, factor in factors:
                out.write(f"{corner} {factor:.3f}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
