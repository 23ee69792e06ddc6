# clock arrival of clk_core at the registers over the floorplan, against the mean of the port and
# macro-path registers
import csv
import re
import sys
from pathlib import Path

import pya


def stop(text):
    print(f"FAIL  clock arrival picture: {text}")
    sys.exit(1)


def setting(name):
    value = globals().get(name)
    if not value:
        stop(f"no -rd {name}=... given")
    return value


def_file = Path(setting("def"))
arrivals_file = Path(setting("arrivals"))
out_file = Path(setting("out"))
lef_files = [Path(word) for word in setting("lefs").split()]
title = globals().get("title") or ""
width_px = int(globals().get("width") or 1600)

sizes = {}
blocks = set()
for lef in lef_files:
    for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", lef.read_text(), re.M | re.S):
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro[2], re.M)
        if size:
            sizes[macro[1]] = (float(size[1]), float(size[2]))
        if re.search(r"^\s*CLASS\s+BLOCK\b", macro[2], re.M):
            blocks.add(macro[1])
if not blocks:
    stop("no SRAM in the LEF files")

# die and SRAMs of the DEF
scale = 1000
die = None
macros = []
in_components = False
with open(def_file) as stream:
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            scale = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
            die = pya.DBox(*(value / scale for value in numbers[:4]))
        elif words[0] == "COMPONENTS":
            in_components = True
        elif words[:2] == ["END", "COMPONENTS"]:
            break
        elif in_components and words[0] == "-" and len(words) > 2 and words[2] in blocks:
            placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if placed:
                x, y = int(placed[1]) / scale, int(placed[2]) / scale
                width, height = sizes[words[2]]
                if placed[3] in ("E", "W", "FE", "FW"):
                    width, height = height, width
                macros.append((words[1].replace("\\", ""), pya.DBox(x, y, x + width, y + height)))
if die is None or not macros:
    stop(f"{def_file} gives no die area or no SRAM")

registers = []
with open(arrivals_file) as stream:
    for row in csv.DictReader(stream, delimiter="\t"):
        registers.append((row["register"], float(row["x_um"]), float(row["y_um"]), float(row["arrival_ns"]),
                          row["class"] != "none"))
ports = [entry for entry in registers if entry[4]]
if not ports:
    stop(f"{arrivals_file} holds no port or macro-path register")
mean = sum(entry[3] for entry in ports) / len(ports)
latest = max(ports, key=lambda entry: entry[3])

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("clock_arrival")
layers = {}


def layer(name, colour, fill=True, width=1):
    if name not in layers:
        layers[name] = (layout.layer(len(layers) + 1, 0, name), colour, fill, width)
    return layers[name][0]


def label(text, x, y, size, halign=pya.HAlign.HAlignLeft):
    item = pya.DText(text, pya.DTrans(x, y))
    item.size = size
    item.halign = halign
    item.valign = pya.VAlign.VAlignCenter
    top.shapes(layer("labels", 0x000000, False)).insert(item)


# arrival after the port registers' mean, in bins
bins = [(-1.0, -0.05), (-0.05, 0.05), (0.05, 0.15), (0.15, 0.25), (0.25, 0.35), (0.35, 10.0)]
colours = [0x2c7bb6, 0xabd9e9, 0xffffbf, 0xfdae61, 0xf46d43, 0xa50026]
names = []
for (low, high), colour in zip(bins, colours):
    name = f"{low:+.2f} to {high:+.2f} ns" if -1 < low and high < 10 else (
        f"under {high:+.2f} ns" if low <= -1 else f"over {low:+.2f} ns")
    names.append(name)
    layer(name, colour)
layer("SRAM", 0xffffff)
layer("die", 0x000000, False, 2)


def bin_of(offset):
    for at, (low, high) in enumerate(bins):
        if low <= offset < high:
            return names[at]
    return names[-1]


layer("other registers", 0xd9d9d9)
for name, x, y, arrival, port in sorted(registers, key=lambda entry: entry[4]):
    half = 7.0 if port else 2.5
    key = bin_of(arrival - mean) if port else "other registers"
    top.shapes(layers[key][0]).insert(pya.DBox(x - half, y - half, x + half, y + half))
for name, box in macros:
    top.shapes(layers["SRAM"][0]).insert(box)
top.shapes(layers["die"][0]).insert(die)

# legend
text_size = 30
row_height = 52
legend_top = die.bottom - 70
label(title or "clock arrival of clk_core at the port and macro-path registers", die.left, legend_top, text_size)
label(f"{len(ports)} port and macro-path registers, mean {mean:.3f} ns; latest {latest[3] - mean:+.3f} ns "
      f"({re.sub(r'[$]_.*$', '', latest[0])})", die.left, legend_top - row_height, text_size)
entries = [(name, name) for name in names] + [("other registers", "other registers of clk_core"),
                                               ("SRAM", "SRAM outlines")]
columns = 4
column_width = die.width() / columns
for at, (key, text) in enumerate(entries):
    x = die.left + (at % columns) * column_width
    y = legend_top - (2 + at // columns) * row_height
    top.shapes(layers[key][0]).insert(pya.DBox(x, y - 18, x + 70, y + 18))
    if key == "SRAM":
        top.shapes(layers["die"][0]).insert(pya.DBox(x, y - 18, x + 70, y + 18))
    label(text, x + 95, y, text_size)
bottom = legend_top - (2.8 + (len(entries) + columns - 1) // columns) * row_height
area = pya.DBox(die.left - 90, bottom, die.right + 60, die.top + 60)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-lazy-rendering", "false")
view.set_config("text-font", "2")
view.show_layout(layout, False)
view.clear_layers()
for name in ["other registers", "SRAM"] + names + ["die", "labels"]:
    index, colour, fill, width = layers[name]
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(index).layer}/0"
    properties.name = name
    properties.fill_color = colour
    properties.frame_color = 0x000000 if name in ("SRAM", "die", "labels") else colour
    properties.dither_pattern = 0 if fill else 1
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(area)
height_px = round(width_px * area.height() / area.width())
out_file.parent.mkdir(parents=True, exist_ok=True)
view.save_image(str(out_file), width_px, height_px)
print(f"clock arrival picture: {len(registers)} registers, {len(ports)} on port and macro paths, "
      f"mean {mean:.3f} ns, latest {latest[3] - mean:+.3f} ns; wrote {out_file} at {width_px} x {height_px} px")
