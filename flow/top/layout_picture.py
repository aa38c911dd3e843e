# Top layout picture
import os
import re
import xml.etree.ElementTree as ElementTree

import pya


def fail(message):
    raise RuntimeError(f"picture: {message}")


settings = globals()
for name in ("gds", "lyp", "out"):
    if name not in settings:
        fail(f"-rd {name}=... is missing")
def_path = settings.get("def_path", os.path.join(os.path.dirname(gds), "final.def"))
lef_dir = settings.get("lef_dir", os.path.join(os.path.dirname(os.path.dirname(lyp)), "lef"))
long_side = int(settings.get("long_side", 1000))
for path in (gds, lyp, def_path, lef_dir):
    if not os.path.exists(path):
        fail(f"{path} not found")

# Find the metal layers by name
metal = {}
for entry in ElementTree.parse(lyp).getroot().iter("properties"):
    source = re.match(r"(\d+)/(\d+)@", entry.findtext("source", ""))
    words = entry.findtext("name", "").split()[-2:]
    if source and words[-1:] == ["drawing"]:
        metal[words[0]] = (int(source[1]), int(source[2]))
for name in ("M6", "M7", "M8"):
    if name not in metal:
        fail(f"{lyp} names no {name} drawing layer")

# Read the layout
layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
gds_dbu = layout.dbu
die = top.dbbox()
print(f"picture: read {gds}, top cell {top.name}, die {die.width():.3f} by {die.height():.3f} um", flush=True)

# Find the slices and the SRAMs
# The SRAM abstracts carry no shapes in the GDS, so each outline is the
# placement of its empty cell applied to the SIZE in its LEF.
slices = sorted((instance.dbbox() for instance in top.each_inst() if instance.cell.name == "dcc_slice"),
                key=lambda box: -box.top)
if len(slices) != 4:
    fail(f"{len(slices)} dcc_slice instances in {top.name}, expected 4")
strip = pya.DBox(die.left, slices[2].top, die.right, slices[1].bottom)

sram_sizes = {}
srams = []
instances = top.begin_instances_rec()
while not instances.at_end():
    cell = instances.inst_cell()
    if cell.name.startswith("fakeram"):
        if cell.name not in sram_sizes:
            lef = os.path.join(lef_dir, cell.name + ".lef")
            if not os.path.exists(lef):
                fail(f"{lef} not found")
            lef_size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(lef).read())
            if not lef_size:
                fail(f"{lef} has no SIZE")
            sram_sizes[cell.name] = (float(lef_size[1]), float(lef_size[2]))
        width, height = sram_sizes[cell.name]
        place = (instances.trans() * instances.inst_trans()).to_itrans(gds_dbu)
        srams.append(place * pya.DBox(0, 0, width, height))
    instances.next()
print(f"picture: {len(slices)} slices, {len(srams)} SRAMs", flush=True)

# Read the nets' wires from the DEF
# The GDS carries no net names, and other clock nets share M6 and M7 with the
# H-tree, so the DEF's centre lines pick the GDS shapes of each net.
tree_nets = {"clock_trunk", "clock_tap_north", "clock_tap_south"}
supply_nets = {"VDD", "VSS"}
units = 1000.0
segments = {}
slice_names = {}
section = None
net = None
statement = []


def add_segments(net_name, tokens):
    layer = None
    points = []
    for token in tokens + ["NEW"]:
        if token in ("NEW", "ROUTED", "FIXED", "COVER", "SHIELD"):
            if layer in ("M6", "M7", "M8") and len(points) > 1:
                segments.setdefault((net_name, layer), []).append(points)
            layer = "next"
            points = []
        elif layer == "next":
            layer = token
        elif token.startswith("(") and layer is not None:
            values = token.strip("()").split()
            x = points[-1][0] if values[0] == "*" else float(values[0]) / units
            y = points[-1][1] if values[1] == "*" else float(values[1]) / units
            points.append((x, y))
        elif token in ("RECT", "VIRTUAL") or (points and not token.startswith("+")):
            layer = None


with open(def_path) as stream:
    for line in stream:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith(("COMPONENTS", "SPECIALNETS", "NETS", "END ")):
            section = line.split()[0]
        elif section == "COMPONENTS" and " dcc_slice " in line:
            words = line.split()
            slice_names[round(float(words[words.index("(") + 2]) / units, 3)] = words[1]
        elif section in ("SPECIALNETS", "NETS"):
            if line.lstrip().startswith("- "):
                name = line.split()[1]
                net = name if name in (supply_nets if section == "SPECIALNETS" else tree_nets) else None
                statement = []
            if net is None:
                continue
            statement.append(line)
            if line.rstrip().endswith(";"):
                add_segments(net, re.findall(r"\([^)]*\)|\S+", " ".join(statement)))
                net = None
for name in sorted(tree_nets | supply_nets):
    if not any(key[0] == name for key in segments):
        fail(f"{def_path} has no M6 to M8 wires for {name}")
labels = []
for box in slices:
    if round(box.bottom, 3) not in slice_names:
        fail(f"{def_path} places no slice at y {box.bottom:.3f} um")
    labels.append(slice_names[round(box.bottom, 3)])
print(f"picture: read {def_path}, slices {' '.join(labels)} from north to south", flush=True)


def gds_shapes(net_names, layer_name, straps_only):
    lines = pya.Region()
    for name in net_names:
        for points in segments.get((name, layer_name), []):
            lines.insert(pya.DPath([pya.DPoint(x, y) for x, y in points], 0.002).to_itype(gds_dbu))
    index = layout.find_layer(*metal[layer_name])
    if index is None:
        fail(f"{gds} has no {layer_name} shapes")
    iterator = top.begin_shapes_rec(index)
    iterator.max_depth = 0
    shapes = pya.Region(iterator)
    shapes.merged_semantics = False
    if straps_only:
        shapes = shapes.with_bbox_min(int(round(0.5 / gds_dbu)), None, False)
    picked = shapes.interacting(lines)
    if picked.is_empty():
        fail(f"no {layer_name} shapes of {' '.join(sorted(net_names))} in {gds}")
    print(f"picture: {picked.count()} {layer_name} shapes of {' '.join(sorted(net_names))}", flush=True)
    return picked


def boxes(items):
    region = pya.Region()
    for box in items:
        region.insert(box.to_itype(gds_dbu))
    return region


# Style every item
# Each row gives the legend's name, the fill and frame colours, the frame's
# width in pixels, whether the whole die shows it, and its shapes. An
# outlined item is filled below the straps and framed above them. The straps
# are drawn in the right panel only, because on the whole die the M8 straps
# (4.2 um apart) would cover everything in stripes and each M7 pair would
# merge into one line.
items = [
    ("strip", "#fff1c4", "#c77700", 2, True, boxes([strip])),
    ("slice", "#ebebeb", "#444444", 2, True, boxes(slices)),
    ("SRAM macro", "#eadcf5", "#6a2c9e", 2, True, boxes(srams)),
    ("VDD strap, M8", "#f4c4c4", None, 0, False, gds_shapes({"VDD"}, "M8", True)),
    ("VSS strap, M8", "#c4d6f4", None, 0, False, gds_shapes({"VSS"}, "M8", True)),
    ("VDD strap, M7", "#d62728", None, 1, False, gds_shapes({"VDD"}, "M7", True)),
    ("VSS strap, M7", "#1f4fb4", None, 1, False, gds_shapes({"VSS"}, "M7", True)),
    ("H-tree, M6", "#111111", None, 3, True, gds_shapes(tree_nets, "M6", False)),
    ("H-tree, M7", "#00a84f", None, 3, True, gds_shapes(tree_nets, "M7", False)),
]

# Set out the two panels
# The whole die stands on the left at its own scale. The strip's east part,
# which holds the tap line, the H-tree's root and both ledger SRAMs, stands
# on the right, magnified, with the legend below it.
zoom = 3.5
window = pya.DBox(die.right - 120.0, strip.bottom - 4.0, die.right, strip.top + 4.0)
zoom_left = die.right + 30.0
zoom_trans = pya.DCplxTrans(zoom, 0, False, zoom_left - window.left * zoom, die.top - window.top * zoom)
zoom_box = zoom_trans * window
to_dbu = pya.CplxTrans(gds_dbu).inverted()
zoom_dbu = to_dbu * zoom_trans * to_dbu.inverted()

picture = pya.Layout()
picture.dbu = gds_dbu
canvas = picture.create_cell("picture")
layers = []
origins = []


def picture_layer(name, fill, frame, width, hollow):
    for index, entry in enumerate(layers):
        if entry[0] == name:
            return picture.layer(pya.LayerInfo(index + 1, 0))
    layers.append((name, fill, frame, width, hollow))
    return picture.layer(pya.LayerInfo(len(layers), 0))


def write(string, x, y, size=8.0):
    tag = pya.DBox(x - 1.5, y - 0.75 * size, x + 0.72 * size * len(string) + 1.5, y + 0.75 * size)
    canvas.shapes(picture_layer("label", "#ffffff", "#ffffff", 0, False)).insert(tag.to_itype(gds_dbu))
    label = pya.DText(string, x, y)
    label.size = size
    label.valign = 1
    canvas.shapes(picture_layer("text", "#000000", "#000000", 1, True)).insert(label)
    origins.append(pya.DBox(x - 0.8, y - 0.8, x + 0.8, y + 0.8))


# Draw the fills, the straps, the outlines and the H-tree
clip = pya.Region(window.to_itype(gds_dbu))
outlined = [item for item in items if item[2] is not None]
straps = [item for item in items if "strap" in item[0]]
wires = [item for item in items if item[0].startswith("H-tree")]
drawing = [(name + " fill", fill, fill, 0, False, whole_die, region)
           for name, fill, frame, width, whole_die, region in outlined]
drawing += [(name, fill, fill, width, False, whole_die, region)
            for name, fill, frame, width, whole_die, region in straps]
drawing += [(name + " frame", fill, frame, width, True, whole_die, region)
            for name, fill, frame, width, whole_die, region in outlined]
drawing += [(name, fill, fill, width, False, whole_die, region)
            for name, fill, frame, width, whole_die, region in wires]
for name, fill, frame, width, hollow, whole_die, region in drawing:
    layer = picture_layer(name, fill, frame, width, hollow)
    if whole_die:
        canvas.shapes(layer).insert(region)
    canvas.shapes(layer).insert((region & clip).transformed(zoom_dbu))
window_layer = picture_layer("window", "#000000", "#000000", 1, True)
canvas.shapes(window_layer).insert(window.to_itype(gds_dbu))
canvas.shapes(window_layer).insert(zoom_box.to_itype(gds_dbu))

# Label the panels
for name, box in zip(labels, slices):
    write(name, box.left + 20.0, box.center().y)
    if box.overlaps(window):
        margin = (box & window).center()
        write(name, zoom_left + 6.0, (zoom_trans * margin).y, 7.0)
write("strip", strip.left + 20.0, strip.center().y)
write(f"die, {die.width():.1f} by {die.height():.1f} um", die.left, die.top + 10.0, 9.0)
write(f"strip, east {window.width():.0f} um, {zoom:g} times larger", zoom_left, zoom_box.top + 10.0, 9.0)

# Draw the legend
legend_top = zoom_box.bottom - 22.0
for row, (name, fill, frame, width, whole_die, region) in enumerate(items):
    y = legend_top - row * 16.0
    if frame is None:
        swatch = pya.DBox(zoom_left, y - 4.0, zoom_left + 18.0, y + 4.0)
        if width > 1:
            swatch = pya.DBox(zoom_left, y - 0.5, zoom_left + 18.0, y + 0.5)
        canvas.shapes(picture_layer(name, fill, fill, width, False)).insert(swatch.to_itype(gds_dbu))
    else:
        swatch = pya.DBox(zoom_left, y - 5.0, zoom_left + 18.0, y + 5.0)
        for layer_name in (name + " fill", name + " frame"):
            canvas.shapes(picture_layer(layer_name, fill, frame, width, False)).insert(swatch.to_itype(gds_dbu))
    write(name + ("" if whole_die else " (right panel only)"), zoom_left + 28.0, y)
y -= 16.0
canvas.shapes(window_layer).insert(pya.DBox(zoom_left, y - 5.0, zoom_left + 18.0, y + 5.0).to_itype(gds_dbu))
write("window of the right panel", zoom_left + 28.0, y)

# Hide the text origins
# KLayout marks each text's origin with a dot, so every text stands on a
# white label and a white square covers the dot.
mask = picture_layer("text origin", "#ffffff", "#ffffff", 0, False)
for box in origins:
    canvas.shapes(mask).insert(box.to_itype(gds_dbu))

# Render off screen
view = pya.LayoutView()
for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("grid-show-ruler", "false"),
                   ("text-visible", "true"), ("text-font", "2"), ("apply-text-trans", "true"),
                   ("cell-box-visible", "false")):
    view.set_config(key, value)
view.show_layout(picture, False)
view.clear_layers()
for index, (name, fill, frame, width, hollow) in enumerate(layers):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{index + 1}/0"
    properties.name = name
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.width = width
    properties.dither_pattern = 1 if hollow else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
extent = canvas.dbbox().enlarged(8.0, 8.0)
scale = long_side / max(extent.width(), extent.height())
width = int(round(extent.width() * scale))
height = int(round(extent.height() * scale))
view.save_image_with_options(out, width, height, 0, 1, 0, extent, False)
print(f"picture: wrote {out}, {width} by {height} pixels", flush=True)
