# Density of each layer of a level's GDS, global and in windows, beside the kit's bounds.
#
# A figure report for the README and the run records, not a density check: the kit's density
# deck in sign-off (make check-density) judges the rules. The figures follow the deck's reading
# of a layer: drawn shapes and fill joined, slits taken out, over the area of the outline
# (prBoundary), and windows of 800 x 800 um in steps of 400 um from the outline's lower left
# corner, with a last row and column flush with its upper and right edges.
#
#   klayout -b -r scripts/layer_density.py -rd gds=build/hsdpcch/final.gds -rd out=FILE
#
# It fails on an empty GDS, or if a layer named below (TopMetal2 aside) has no shape at all.
import sys
from pathlib import Path

import pya


def stop(message):
    print(f"layer density: {message}")
    sys.exit(1)


gds = globals().get("gds")
out = globals().get("out")
if not gds or not out:
    stop("give -rd gds=FILE -rd out=FILE")
if not Path(gds).is_file():
    stop(f"cannot read {gds}")

# layer: (number, bounds of the global density, rules, bounds of the window density, rules)
# The bounds are the kit's (SG13G2 layout rules, sections 5.6, 5.9, 5.16 to 5.18, 5.22, 5.25).
LAYERS = [
    ("Activ", 1, (0.35, 0.55), "AFil.g, AFil.g1", (0.25, 0.65), "AFil.g2, AFil.g3"),
    ("GatPoly", 5, (0.15, None), "GFil.g", None, ""),
    ("Metal1", 8, (0.35, 0.60), "M1.j, M1.k", (0.25, 0.75), "M1Fil.h, M1Fil.k"),
    ("Metal2", 10, (0.35, 0.60), "M2.j, M2.k", (0.25, 0.75), "M2Fil.h, M2Fil.k"),
    ("Metal3", 30, (0.35, 0.60), "M3.j, M3.k", (0.25, 0.75), "M3Fil.h, M3Fil.k"),
    ("Metal4", 50, (0.35, 0.60), "M4.j, M4.k", (0.25, 0.75), "M4Fil.h, M4Fil.k"),
    ("Metal5", 67, (0.35, 0.60), "M5.j, M5.k", (0.25, 0.75), "M5Fil.h, M5Fil.k"),
    ("TopMetal1", 126, (0.25, 0.70), "TM1.c, TM1.d", None, ""),
    ("TopMetal2", 134, (0.25, 0.70), "TM2.c, TM2.d (the chip's)", None, ""),
]
WINDOW = 800.0
STEP = 400.0

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
dbu = layout.dbu


def region(number, datatype):
    index = layout.find_layer(number, datatype)
    if index is None:
        return pya.Region()
    return pya.Region(top.begin_shapes_rec(index))


# the outline: prBoundary where drawn, else the layout's extent, as the deck takes it
outline = region(189, 0)
if outline.is_empty():
    if top.bbox().empty():
        stop(f"{gds} is empty")
    outline = pya.Region(top.bbox())
outline.merge()
box = outline.bbox()
outline_area = outline.area()


def windows():
    """Windows of the deck's grid, with the last row and column flush with the outline."""
    size = int(round(WINDOW / dbu))
    step = int(round(STEP / dbu))
    width, height = box.width(), box.height()

    def origins(low, length):
        if length <= size:
            return [low]
        found = list(range(low, low + length - size + 1, step))
        if found[-1] != low + length - size:
            found.append(low + length - size)
        return found

    for x in origins(box.left, width):
        for y in origins(box.bottom, height):
            yield pya.Box(x, y, min(x + size, box.right), min(y + size, box.top))


def percent(value):
    return "-" if value is None else f"{100 * value:.2f}"


lines = [
    f"# layer density of {gds}",
    f"# outline {box.width() * dbu:.2f} x {box.height() * dbu:.2f} um; windows "
    f"{WINDOW:.0f} um in steps of {STEP:.0f} um",
    f"{'layer':<10} {'drawn%':>7} {'fill%':>7} {'global%':>8} {'bounds%':>9}  {'window min%':>11} "
    f"{'window max%':>11} {'bounds%':>9}  {'fill shapes':>11}  rules",
]
window_list = list(windows())
for name, number, bounds, rules, window_bounds, window_rules in LAYERS:
    drawn = region(number, 0)
    fill = region(number, 22)
    slit = region(number, 24)
    joined = (drawn + fill).merged() - slit
    if joined.is_empty() and name != "TopMetal2":
        stop(f"{name} has no shape")
    density = joined.area() / outline_area
    drawn_density = (drawn.merged() - slit).area() / outline_area
    fill_density = fill.merged().area() / outline_area
    window_min = window_max = None
    if window_bounds:
        ratios = []
        for window in window_list:
            ratios.append(joined.area(window) / window.area())
        window_min, window_max = min(ratios), max(ratios)
    low, high = bounds
    bound_text = f"{percent(low)}-{percent(high)}" if high else f">={percent(low)}"
    window_text = f"{percent(window_bounds[0])}-{percent(window_bounds[1])}" if window_bounds else "-"
    lines.append(
        f"{name:<10} {percent(drawn_density):>7} {percent(fill_density):>7} {percent(density):>8} "
        f"{bound_text:>9}  {percent(window_min):>11} {percent(window_max):>11} {window_text:>9}  "
        f"{fill.count():>11}  {rules}{'; ' + window_rules if window_rules else ''}")
Path(out).write_text("\n".join(lines) + "\n")
print("\n".join(lines))
