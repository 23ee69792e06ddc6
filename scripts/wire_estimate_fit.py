#!/usr/bin/env python3
"""Fits the wire estimate of each corner to the extraction of the same routed netlist.

    python3 scripts/wire_estimate_fit.py [--floor FF] [--write FILE [--section LEVEL]]
        [--layer LAYER=DOUBLED.spef ...] CORNER=ESTIMATE.spef,EXTRACTED.spef [...]

For every net of at least --floor fF in the extraction, the ratio of extracted to estimated total
capacitance is taken; the factor of a corner is the median ratio, given with the 10th and 90th
percentiles, the least-squares slope through the origin and the number of nets.

Each --layer names an estimate of the same routes whose rules have that layer's capacitance
doubled, so that its difference from the first corner's estimate is the layer's share of every
net. Each layer then gets a factor of its own: the median of the extracted capacitance less the
other layers' shares at their factors, over the layer's share, with each net weighed by that
share, taken layer by layer until no factor moves by 0.0005. A layer with under 1% of the
estimated capacitance keeps the corner's factor. --write puts the factors into FILE, a line for
each corner and one for each fitted layer, under [LEVEL] with --section.

It fails on a file without *C_UNIT or *D_NET lines, when the two files of a corner share under
90% of the extracted nets, when a doubled estimate lacks a net or lowers one, and when the
layers' factors do not settle.
"""
import argparse
import sys

from spef_net_caps import read as net_caps

SETTLED = 0.0005
SWEEPS = 50
LEAST_SHARE = 0.01


def fail(message):
    print(f"FAIL  wire_estimate_fit: {message}")
    sys.exit(1)


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def weighted_median(pairs):
    pairs = sorted(pairs)
    half = sum(weight for _, weight in pairs) / 2.0
    total = 0.0
    for value, weight in pairs:
        total += weight
        if total >= half:
            return value
    return pairs[-1][0]


def layer_shares(base, doubled_paths):
    shares = {}
    for layer, path in doubled_paths:
        doubled = net_caps(path)
        share = {}
        for name, cap in base.items():
            if name not in doubled:
                fail(f"{path} lacks net {name}")
            part = doubled[name] - cap
            if part < -1e-3:
                fail(f"{path}: net {name} is lighter with {layer} doubled ({doubled[name]:.3f} fF, "
                     f"{cap:.3f} fF)")
            share[name] = max(part, 0.0)
        shares[layer] = share
    return shares


def fit_layers(nets, extracted, estimate, shares, overall):
    total = sum(estimate[name] for name in nets)
    factors, kept = {}, []
    for layer, share in shares.items():
        if sum(share[name] for name in nets) < LEAST_SHARE * total:
            kept.append(layer)
        factors[layer] = overall
    fitted = [layer for layer in shares if layer not in kept]
    rest = {name: estimate[name] - sum(share[name] for share in shares.values()) for name in nets}
    for _ in range(SWEEPS):
        moved = 0.0
        for layer in fitted:
            pairs = []
            for name in nets:
                part = shares[layer][name]
                if part <= 0.0:
                    continue
                others = sum(factors[other] * shares[other][name] for other in shares if other != layer)
                pairs.append(((extracted[name] - others - overall * rest[name]) / part, part / estimate[name]))
            value = weighted_median(pairs)
            moved = max(moved, abs(value - factors[layer]))
            factors[layer] = value
        if moved < SETTLED:
            return factors, kept
    fail(f"the layers' factors did not settle in {SWEEPS} sweeps")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floor", type=float, default=10.0, help="smallest extracted net in fF")
    parser.add_argument("--write", help="file for the factors")
    parser.add_argument("--section", help="level named above the factors in FILE")
    parser.add_argument("--layer", action="append", default=[], help="LAYER=ESTIMATE with that layer doubled")
    parser.add_argument("corners", nargs="+", help="CORNER=ESTIMATE,EXTRACTED")
    args = parser.parse_args()

    doubled_paths = []
    for entry in args.layer:
        layer, _, path = entry.partition("=")
        if not layer or not path:
            fail(f"cannot read '--layer {entry}'")
        doubled_paths.append((layer, path))

    lines = []
    shares = None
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
        lines.append(f"{corner} {median:.3f}")
        if not doubled_paths:
            continue

        # the same routes and rules at every corner, so the layers' shares are read once
        if shares is None:
            shares = layer_shares(estimate, doubled_paths)
        factors, kept = fit_layers(shared, extracted, estimate, shares, median)
        total = sum(estimate[name] for name in shared)
        for layer in shares:
            part = sum(shares[layer][name] for name in shared)
            if layer in kept:
                print(f"  {layer}: {100 * part / total:.1f}% of the estimate, keeps {median:.3f}")
            else:
                print(f"  {layer}: {100 * part / total:.1f}% of the estimate, factor {factors[layer]:.3f}")
                lines.append(f"{corner} {layer} {factors[layer]:.3f}")
        rest = {name: estimate[name] - sum(share[name] for share in shares.values()) for name in shared}
        fitted = [extracted[name] / (sum(factors[layer] * shares[layer][name] for layer in shares) +
                                     median * rest[name]) for name in shared]
        print(f"  extracted over the layers' fit: median {percentile(fitted, 0.5):.3f}, "
              f"10% {percentile(fitted, 0.1):.3f}, 90% {percentile(fitted, 0.9):.3f}")

    if args.write:
        if args.section:
            lines.insert(0, f"[{args.section}]")
        with open(args.write, "w") as out:
            out.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
