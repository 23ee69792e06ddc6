#!/usr/bin/env python3
"""Fits the extracted resistance and capacitance of routed nets to their wire and via counts.

usage: wire_rc_fit.py ROUTED.def EXTRACTED.spef
"""
import re
import sys

import numpy

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
CUTS = ["Via1", "Via2", "Via3", "Via4"]


def routed_lengths(path):
    segment = re.compile(r"(?:ROUTED|NEW)\s+(Metal\d|TopMetal\d)\s+\(\s*(\S+)\s+(\S+)\s*(?:\S+\s*)?\)\s*(.*)")
    point = re.compile(r"\(\s*(\S+)\s+(\S+)\s*(?:\S+\s*)?\)")
    via = re.compile(r"\b(Via\d|TopVia\d)\w*")
    nets, name, inside = {}, None, False
    with open(path) as file:
        for line in file:
            if line.startswith("NETS"):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1].replace("\\", "")
                nets[name] = dict.fromkeys(LAYERS + CUTS, 0.0)
                continue
            match = segment.search(text)
            if not match or name is None:
                continue
            layer, x0, y0, rest = match.groups()
            end = point.match(rest)
            if end:
                x1 = int(x0) if end.group(1) == "*" else int(end.group(1))
                y1 = int(y0) if end.group(2) == "*" else int(end.group(2))
                if layer in nets[name]:
                    nets[name][layer] += (abs(x1 - int(x0)) + abs(y1 - int(y0))) / 1000.0
                rest = rest[end.end():]
            cut = via.search(rest)
            if cut and cut.group(1) in nets[name]:
                nets[name][cut.group(1)] += 1
    return nets


def extracted(path):
    names, capacitance, resistance = {}, {}, {}
    section, name = None, None
    with open(path) as file:
        for line in file:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map" and line.startswith("*") and line[1:2].isdigit():
                key, value = line.split(None, 1)
                names[key] = value.strip().replace("\\", "")
                continue
            if line.startswith("*D_NET"):
                fields = line.split()
                name = names.get(fields[1], fields[1])
                capacitance[name] = float(fields[2])
                resistance[name] = 0.0
                section = "net"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*"):
                section = None
            elif section == "res":
                fields = line.split()
                if len(fields) == 4:
                    resistance[name] += float(fields[3])
    if not capacitance:
        sys.exit(f"no nets in {path}")
    return capacitance, resistance


lengths = routed_lengths(sys.argv[1])
capacitance, resistance = extracted(sys.argv[2])
rows = [(name, counts) for name, counts in lengths.items()
        if name in capacitance and sum(counts[layer] for layer in LAYERS) >= 20.0]
if len(rows) < 1000:
    sys.exit(f"only {len(rows)} routed nets of 20 um or more matched the SPEF")
wires = numpy.array([[counts[layer] for layer in LAYERS] for _, counts in rows])
cuts = numpy.array([[counts[cut] for cut in CUTS] for _, counts in rows])
farads = numpy.array([capacitance[name] * 1000.0 for name, _ in rows])
ohms = numpy.array([resistance[name] for name, _ in rows])

per_um, *_ = numpy.linalg.lstsq(wires, farads, rcond=None)
ratio = farads / (wires @ per_um)
print(f"{len(rows)} routed nets of 20 um or more")
print("capacitance (fF/um): " + ", ".join(f"{layer} {value:.4f}" for layer, value in zip(LAYERS, per_um)))
print("  extracted over fitted: median %.3f, 10%% %.3f, 90%% %.3f" % tuple(numpy.percentile(ratio, [50, 10, 90])))

both = numpy.hstack([wires, cuts])
weight = numpy.sqrt(wires.sum(axis=1))
fit, *_ = numpy.linalg.lstsq(both * weight[:, None], ohms * weight, rcond=None)
ratio = ohms / (both @ fit)
print("resistance (ohm/um): " + ", ".join(f"{layer} {value:.3f}" for layer, value in zip(LAYERS, fit[:4])))
print("resistance (ohm/cut): " + ", ".join(f"{cut} {value:.2f}" for cut, value in zip(CUTS, fit[4:])))
print("  extracted over fitted: median %.3f, 10%% %.3f, 90%% %.3f" % tuple(numpy.percentile(ratio, [50, 10, 90])))
