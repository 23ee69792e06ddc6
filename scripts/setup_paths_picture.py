# worst setup paths over the floorplan, with the scheduler's cells and its launch registers
import csv
import re
import sys
from pathlib import Path

import pya


def stop(text):
    print(f"FAIL  setup paths picture: {text}")
    sys.exit(1)


def setting(name):
    value = globals().get(name)
    if not value:
        stop(f"no -rd {name}=... given")
    return value


def base_name(name):
    return re.sub(r"(\[\d+\])+$", "", re.sub(r"\$_.*$", "", name))


def_file = Path(setting("def"))
cells_file = Path(setting("cells"))
out_file = Path(setting("out"))
lef_files = [Path(word) for word in setting("lefs").split()]
launch_points = setting("launch").split()
path_count = int(globals().get("paths") or 10)
width_px = int(globals().get("width") or 1600)
unit = globals().get("unit") or "u_combine_scheduler"

# cell sizes and the SRAMs' masters
sizes = {}
blocks = set()
for lef in lef_files:
    for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", lef.read_text(), re.M | re.S):
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro[2], re.M)
        if size:
            sizes[macro[1]] = (float(size[1]), float(size[2]))
        if re.search(r"^\s*CLASS\s+BLOCK\b", macro[2], re.M):
            blocks.add(macro[1])
if not sizes or not blocks:
    stop("no cell sizes or no SRAM in the LEF files")

# placed cells of the DEF
scale = 1000
die = None
cells = []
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
        elif in_components and words[0] == "-":
            placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            master = words[2]
            if placed and master in sizes and not master.startswith(("sg13g2_fill", "sg13g2_decap")):
                x, y = int(placed[1]) / scale, int(placed[2]) / scale
                width, height = sizes[master]
                if placed[3] in ("E", "W", "FE", "FW"):
                    width, height = height, width
                cells.append((words[1].replace("\\", ""), master, pya.DBox(x, y, x + width, y + height)))
if die is None or not cells:
    stop(f"{def_file} gives no die area or no placed cells")

# worst paths, each a list of cell centres in order
paths = {}
with open(cells_file) as stream:
    for row in csv.DictReader(stream, delimiter="\t"):
        rank = int(row["path"])
        if rank <= path_count:
            entry = paths.setdefault(rank, {"slack": float(row["slack"]), "points": [], "ends": []})
            entry["points"].append(pya.DPoint(float(row["x_um"]), float(row["y_um"])))
            if row["kind"] in ("launch", "capture"):
                entry["ends"].append(row["instance"])
if len(paths) < path_count:
    stop(f"{cells_file} holds {len(paths)} paths, {path_count} wanted")

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("setup_paths")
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


# shapes by layer, drawn once over the die and once magnified around the paths
other = "other cells"
ours = f"{unit} cells"
layer(other, 0xe3e3e3)
layer(ours, 0xfdc086)
layer("SRAM", 0xffffff)
layer("die", 0x000000, False, 2)
marker_colours = [0x4dd0e1, 0xa6d854, 0xffd92f, 0xbdbdbd, 0xffffff]
for at, point in enumerate(launch_points):
    layer(f"launch {point}", marker_colours[at % len(marker_colours)])
path_colours = [0xe31a1c, 0x000000, 0x0570b0, 0x238b45, 0x984ea3, 0xd95f02, 0x737373, 0x1b9e77, 0xe7298a, 0x8c6d31]
for rank in paths:
    layer(f"path {rank}", path_colours[(rank - 1) % len(path_colours)])

shapes = []
macros = []
registers = {point: [] for point in launch_points}
for name, master, box in cells:
    if master in blocks:
        macros.append((name, box))
        shapes.append(("SRAM", box))
        continue
    shapes.append((ours if name.startswith(unit + ".") else other, box))
    if base_name(name) in registers:
        registers[base_name(name)].append(box.center())
marker = 9
for point, found in registers.items():
    if not found:
        stop(f"no register of launch point {point} in {def_file}")
    for centre in found:
        shapes.append((f"launch {point}", pya.DBox(centre.x - marker, centre.y - marker, centre.x + marker, centre.y + marker)))
for rank in sorted(paths, reverse=True):
    shapes.append((f"path {rank}", pya.DPath(paths[rank]["points"], 7.0 if rank == 1 else 4.0)))
    end = paths[rank]["points"][-1]
    shapes.append((f"path {rank}", pya.DBox(end.x - 6, end.y - 6, end.x + 6, end.y + 6)))

# window around the paths that end in the unit, magnified below the die
window = pya.DBox()
ending = [entry for entry in paths.values() if entry["ends"][-1].startswith(unit + ".")] or list(paths.values())
for entry in ending:
    for point in entry["points"]:
        window += point
window = window.enlarged(40, 40) & die
magnification = min(die.width() / window.width(), 4.0)
gap = 70
left = die.left + (die.width() - window.width() * magnification) / 2
lower = die.bottom - gap - window.height() * magnification
inset = pya.DCplxTrans(magnification, 0, False, left - magnification * window.left, lower - magnification * window.bottom)
for name, shape in shapes:
    top.shapes(layers[name][0]).insert(shape)
    if isinstance(shape, pya.DPath):
        if shape.bbox().inside(window):
            top.shapes(layers[name][0]).insert(inset * shape)
    elif shape.overlaps(window):
        top.shapes(layers[name][0]).insert(inset * (shape & window))
top.shapes(layers["die"][0]).insert(die)
top.shapes(layers["die"][0]).insert(window)
top.shapes(layers["die"][0]).insert(inset * window)
frame = inset * window
label(f"window of {window.width():.0f} x {window.height():.0f} um around the paths into {unit}, "
      f"magnified {magnification:.1f} times",
      frame.left, frame.bottom - 30, 30)
for name, box in macros:
    lane = re.match(r"g_lane\[(\d+)\]\.", name)
    if lane:
        text = f"symbol bank {lane[1]}"
    elif "u_weight_bank" in name:
        text = "weight bank"
    elif "u_context_bank" in name:
        text = "context bank"
    else:
        text = name.split(".")[0]
    label(text, box.center().x, box.center().y, 34, pya.HAlign.HAlignCenter)


def short(instance):
    name = re.sub(r"\$_[A-Z0-9_]+_$", "", instance)
    return name[len(unit) + 1:] if name.startswith(unit + ".") else name


# legend below the window
margin = 60
row_height = 52
text_size = 30
entries = [(ours, f"{unit} cells"), (other, "other cells"), ("SRAM", "SRAM outlines")]
entries += [(f"launch {point}", f"launch registers {point}") for point in launch_points]
legend_top = frame.bottom - 110
columns = 2
column_width = die.width() / columns
for at, (key, text) in enumerate(entries):
    x = die.left + (at % columns) * column_width
    y = legend_top - (at // columns) * row_height
    top.shapes(layers[key][0]).insert(pya.DBox(x, y - 18, x + 70, y + 18))
    if key == "SRAM":
        top.shapes(layers["die"][0]).insert(pya.DBox(x, y - 18, x + 70, y + 18))
    label(text, x + 95, y, text_size)
path_top = legend_top - ((len(entries) + columns - 1) // columns) * row_height - 20
label(f"worst setup paths, slack in ns, a square at the capture register ({unit} names without the unit)",
      die.left, path_top, text_size)
for at, rank in enumerate(sorted(paths)):
    y = path_top - (1 + at) * row_height
    entry = paths[rank]
    top.shapes(layers[f"path {rank}"][0]).insert(pya.DBox(die.left, y - 8, die.left + 70, y + 8))
    start, end = (short(name) for name in entry["ends"])
    label(f"{rank:>2}  {entry['slack']:+.3f}  {start} to {end}", die.left + 95, y, text_size)
bottom = path_top - (1.6 + len(paths)) * row_height
area = pya.DBox(die.left - margin, bottom, die.right + margin, die.top + margin)

# drawing
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-lazy-rendering", "false")
view.set_config("text-font", "2")
view.show_layout(layout, False)
view.clear_layers()
outlines = ("SRAM", "die", "labels")
order = [other, ours, "SRAM"] + [name for name in layers if name.startswith("launch ")]
order += sorted((name for name in layers if name.startswith("path ")), key=lambda name: -int(name.split()[1]))
order += ["die", "labels"]
for name in order:
    index, colour, fill, width = layers[name]
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(index).layer}/0"
    properties.name = name
    properties.fill_color = colour
    properties.frame_color = 0x000000 if name in outlines or name.startswith("launch ") else colour
    properties.dither_pattern = 0 if fill else 1
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(area)
height_px = round(width_px * area.height() / area.width())
out_file.parent.mkdir(parents=True, exist_ok=True)
view.save_image(str(out_file), width_px, height_px)
print(f"setup paths picture: {len(paths)} paths, {len(cells)} cells, {len(macros)} SRAMs; "
      f"wrote {out_file} at {width_px} x {height_px} px")
