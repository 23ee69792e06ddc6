#!/usr/bin/env python3
"""Compares global-route estimates of setup slack with the extracted routed layout."""
import statistics
import sys


def read(path):
    worst, other = {}, {}
    with open(path) as file:
        for line in file:
            fields = line.split()
            if len(fields) != 3 or fields[0] not in ("worst", "other"):
                sys.exit(f"FAIL correlation: unparsed line in {path}: {line.strip()}")
            (worst if fields[0] == "worst" else other)[fields[1]] = float(fields[2])
    if not worst:
        sys.exit(f"FAIL correlation: no endpoints in {path}")
    return worst, other


def summary(title, pairs):
    # pairs: (estimate, extracted, endpoint), worst first by the reading that chose them
    gaps = [extracted - estimate for estimate, extracted, _ in pairs]
    lines = [f"{title}: {len(pairs)} endpoints",
             f"  extracted minus estimate: mean {statistics.mean(gaps):+.3f} ns, "
             f"mean of the worst 20 {statistics.mean(gaps[:20]):+.3f} ns, "
             f"range {min(gaps):+.3f} to {max(gaps):+.3f} ns"]
    worst_gap = max(gaps[:20], key=abs)
    met = abs(statistics.mean(gaps[:20])) <= 0.1 and abs(worst_gap) <= 0.3
    lines.append(f"  worst 20: mean {statistics.mean(gaps[:20]):+.3f} ns, largest single gap "
                 f"{worst_gap:+.3f} ns; within 0.1 ns in the mean and 0.3 ns each: {'met' if met else 'missed'}")
    for estimate, extracted, name in pairs[:10]:
        lines.append(f"  {estimate:+8.3f} {extracted:+8.3f} {extracted - estimate:+8.3f}  {name}")
    return lines


estimate_worst, estimate_other = read(sys.argv[1])
extracted_worst, extracted_other = read(sys.argv[2])
missing = [name for name in estimate_worst if name not in extracted_other]
missing += [name for name in extracted_worst if name not in estimate_other]
if missing:
    sys.exit(f"FAIL correlation: {len(missing)} endpoints timed in one reading only, first {missing[0]}")

by_estimate = sorted((slack, extracted_other[name], name) for name, slack in estimate_worst.items())
by_extracted = sorted((extracted, estimate_other[name], name) for name, extracted in extracted_worst.items())
by_extracted = [(estimate, extracted, name) for extracted, estimate, name in by_extracted]
report = ["setup slack at slow, clk_core (ns): estimate, extracted, difference",
          f"worst slack: estimate {min(estimate_worst.values()):+.3f}, "
          f"extracted {min(extracted_worst.values()):+.3f}", ""]
report += summary("worst by the global-route estimate", by_estimate) + [""]
report += summary("worst by the extracted layout", by_extracted)
print("\n".join(report))
