# ==============================================================================
# layout_picture.py  Routed layout picture with the units coloured
# ==============================================================================
#
# Run as: klayout -b -r scripts/layout_picture.py -rd def=FINAL.def -rd png=OUT.png

import collections
import glob
import os

import pya

# ------------------------------------------------------------------------------
# Units and colours
# ------------------------------------------------------------------------------

# Instance name prefix, legend text, colour
UNITS = (
    ("u_input",                      "input",                  0x59a14f),
    ("u_product",                    "product array",          0xb6d7a8),
    ("u_filter",                     "estimate filter",        0xf28e2b),
    ("u_capture",                    "capture",                0xe15759),
    ("u_rotation_array.g_cell[0]",   "rotation cell 0",        0x4e79a7),
    ("u_rotation_array.g_cell[1]",   "rotation cell 1",        0x9ecae9),
    ("u_rotation_array.u_rsqrt",     "reciprocal square root", 0xb07aa1),
    ("u_rotation_array.u_sequencer", "sequencer",              0xff9da7),
    ("u_regport",                    "register port",          0x9c755f),
    ("u_config",                     "configuration",          0xedc948),
)
OTHER_COLOUR    = 0xa8a8a8
CELL_AREA       = 0xececec
MACRO_FILL      = 0x39424e
MACRO_EDGE      = 0xffffff
KEEPOUT_COLOUR  = 0xc00000
INK             = 0x202020

# Nets above this fanout (reset, scan enable, broadcast controls) do not
# carry a unit from one cell to the next.
FANOUT_LIMIT    = 16

IMAGE_WIDTH     = 960
OVERSAMPLING    = 2

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def_path = globals().get("def")
png_path = globals().get("png")
if not def_path or not png_path:
    raise RuntimeError("usage: klayout -b -r layout_picture.py -rd def=FINAL.def -rd png=OUT.png")
if not os.path.isfile(def_path):
    raise FileNotFoundError(f"no DEF at {def_path}")
if "FLOW_HOME" not in os.environ:
    raise RuntimeError("FLOW_HOME is not set, so the ASAP7 LEFs cannot be found")

lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
tech_lef = os.path.join(lef_dir, "asap7_tech_1x_201209.lef")
cell_lefs = sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
if not os.path.isfile(tech_lef):
    raise FileNotFoundError(f"no technology LEF at {tech_lef}")
if not cell_lefs:
    raise FileNotFoundError(f"no standard-cell LEF in {lef_dir}")

cell_masters = set()
for path in cell_lefs:
    with open(path) as stream:
        for line in stream:
            if line.startswith("MACRO "):
                cell_masters.add(line.split()[1])

# ------------------------------------------------------------------------------
# Masters and connectivity from the DEF
# ------------------------------------------------------------------------------

def plain(name):
    return name.replace("\\", "")

masters = set()
nets = []
clock_nets = set()
section = None
in_header = False
with open(def_path) as stream:
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "NETS") and len(words) == 3:
            section = words[0]
            continue
        if words[0] == "END":
            section = None
            continue

        if section == "COMPONENTS" and words[0] == "-":
            masters.add(words[2])
        elif section == "NETS":
            if words[0] == "-":
                nets.append([])
                in_header = True
            if not in_header:
                continue
            for index, word in enumerate(words):
                if word == "(" and words[index + 1] != "PIN":
                    nets[-1].append(plain(words[index + 1]))
                elif word == "USE" and words[index + 1] == "CLOCK":
                    clock_nets.add(len(nets) - 1)
            if "+" in words or ";" in words:
                in_header = False

if not masters or not nets:
    raise RuntimeError(f"{def_path} has no COMPONENTS or no NETS section")

macro_masters = masters - cell_masters
macro_lefs = [os.path.join(lef_dir, master + ".lef") for master in sorted(macro_masters)]
for path in macro_lefs:
    if not os.path.isfile(path):
        raise FileNotFoundError(f"no LEF for macro {os.path.basename(path)[:-4]} at {path}")

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [tech_lef] + cell_lefs + macro_lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
options.lefdef_config.instance_property_name = "name"

layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cell()
dbu = layout.dbu

def layer_region(name):
    index = layout.find_layer(pya.LayerInfo(name))
    if index is None:
        raise RuntimeError(f"layer {name} missing from the layout of {def_path}")
    return pya.Region(top.begin_shapes_rec(index))

outline = layout.find_layer(pya.LayerInfo("OUTLINE"))
die = pya.Region(top.shapes(outline)).bbox()
if die.empty():
    raise RuntimeError(f"{def_path} has no DIEAREA")

# The keep-out is the placement blockage together with the routing
# obstructions that cover it.
keepout = layer_region("PLACEMENT_BLK")
for name in ("M1.BLK", "M2.BLK", "M3.BLK", "M4.BLK"):
    keepout += layer_region(name)
if keepout.is_empty():
    raise RuntimeError(f"{def_path} has no placement blockage for the keep-out")
keepout.merge()

# ------------------------------------------------------------------------------
# Cells by unit
# ------------------------------------------------------------------------------

def unit_of(name):
    parts = name.split(".")
    prefix = ".".join(parts[:2]) if parts[0] == "u_rotation_array" else parts[0]
    for index, unit in enumerate(UNITS):
        if unit[0] == prefix:
            return index
    return None

instances = []
for instance in top.each_inst():
    master = instance.cell.name
    if master in macro_masters or master in cell_masters:
        instances.append((plain(instance.property("name")), master, instance))

cell_index = {}
for name, master, instance in instances:
    if master in cell_masters and not master.startswith(("FILLER", "TAPCELL", "DECAP")):
        cell_index[name] = len(cell_index)

# A cell on two clock nets (buffer, gate, root buffer) belongs to the clock tree.
clock_count = collections.Counter()
for net in clock_nets:
    for name in nets[net]:
        clock_count[name] += 1
clock_tree = {cell_index[name] for name, count in clock_count.items() if count >= 2 and name in cell_index}

# Only flops keep their hierarchical names in the flat netlist. Every other
# cell is given the unit that most of its neighbours hold, spreading outward
# from the flops over nets of low fanout.
label = [None] * len(cell_index)
for name, index in cell_index.items():
    if index not in clock_tree:
        label[index] = unit_of(name)

net_cells = []
cell_nets = [[] for _ in cell_index]
for number, members in enumerate(nets):
    cells = [cell_index[name] for name in members if name in cell_index]
    if number in clock_nets or len(cells) > FANOUT_LIMIT:
        continue
    for cell in cells:
        cell_nets[cell].append(len(net_cells))
    net_cells.append(cells)

frontier = [index for index, unit in enumerate(label) if unit is not None]
named = len(frontier)
while frontier:
    candidates = set()
    for cell in frontier:
        for net in cell_nets[cell]:
            for other in net_cells[net]:
                if label[other] is None and other not in clock_tree:
                    candidates.add(other)
    assigned = {}
    for cell in sorted(candidates):
        votes = collections.Counter(
            label[other] for net in cell_nets[cell] for other in net_cells[net] if label[other] is not None)
        assigned[cell] = votes.most_common(1)[0][0]
    for cell, unit in assigned.items():
        label[cell] = unit
    frontier = list(assigned)

print(f"layout_picture: {len(cell_index)} cells, {named} named, "
      f"{sum(unit is not None for unit in label) - named} by connectivity, {len(clock_tree)} clock tree")

# ------------------------------------------------------------------------------
# Picture layers
# ------------------------------------------------------------------------------

picture = pya.Layout()
picture.dbu = dbu
canvas = picture.create_cell("picture")

# Drawing order, bottom first
layer_names = ["cell area", "other"] + [text for _, text, _ in UNITS] + ["macro", "keep-out", "die", "text"]

def picture_layer(name):
    return canvas.shapes(picture.layer(layer_names.index(name) + 1, 0))

outline_boxes = {}
cell_area = pya.Region()
unit_regions = [pya.Region() for _ in UNITS]
other_region = pya.Region()
macro_region = pya.Region()
for name, master, instance in instances:
    if master not in outline_boxes:
        outline_boxes[master] = instance.cell.bbox_per_layer(outline)
        if outline_boxes[master].empty():
            raise RuntimeError(f"master {master} has no outline, so its LEF was not read")
    box = outline_boxes[master].transformed(instance.trans)
    if master in macro_masters:
        macro_region.insert(box)
        continue
    cell_area.insert(box)
    index = cell_index.get(name)
    if index is None:
        continue
    if label[index] is None:
        other_region.insert(box)
    else:
        unit_regions[label[index]].insert(box)

picture_layer("die").insert(die)
picture_layer("cell area").insert(cell_area.merged())
picture_layer("other").insert(other_region)
for (_, text, _), region in zip(UNITS, unit_regions):
    picture_layer(text).insert(region)
picture_layer("macro").insert(macro_region)
picture_layer("keep-out").insert(keepout)

# ------------------------------------------------------------------------------
# Legend
# ------------------------------------------------------------------------------

font = pya.TextGenerator.default_generator()
text_height = 4.2
row_pitch = 9.0
swatch = 5.0

def label_text(text, x, y):
    region = font.text(text, dbu, text_height / font.dheight())
    return region.moved(int(round(x / dbu)), int(round(y / dbu)))

def swatch_box(x, y):
    return pya.DBox(x, y, x + swatch, y + swatch).to_itype(dbu)

entries = [(text, text) for _, text, _ in UNITS]
entries += [("other", "clock tree, other"), ("macro", "SRAM macro"), ("keep-out", "keep-out")]

legend_x = die.right * dbu + 8.0
legend_top = die.top * dbu - swatch
text_region = pya.Region()
for row, (layer, text) in enumerate(entries):
    y = legend_top - row * row_pitch
    picture_layer(layer).insert(swatch_box(legend_x, y))
    text_region += label_text(text, legend_x + swatch + 2.5, y + 0.4)

keepout_text = label_text("keep-out", 0, 0)
keepout_text.move(keepout.bbox().center() - keepout_text.bbox().center())
text_region += keepout_text
picture_layer("text").insert(text_region)

# ------------------------------------------------------------------------------
# Rendering
# ------------------------------------------------------------------------------

view = pya.LayoutView()
view.show_layout(picture, False)
view.max_hier()
view.clear_layers()

styles = [("cell area", CELL_AREA, CELL_AREA, 0), ("other", OTHER_COLOUR, OTHER_COLOUR, 0)]
styles += [(text, colour, colour, 0) for _, text, colour in UNITS]
styles += [
    ("macro",    MACRO_EDGE,     MACRO_FILL,     0),
    ("keep-out", KEEPOUT_COLOUR, KEEPOUT_COLOUR, 5),
    ("die",      INK,            INK,            1),
    ("text",     INK,            INK,            0),
]
for name, edge, fill, pattern in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer_names.index(name) + 1}/0@1"
    properties.frame_color = edge
    properties.fill_color = fill
    properties.dither_pattern = pattern
    properties.width = {"macro": 1, "keep-out": 2, "die": 2}.get(name, 0)
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")

margin = int(4.0 / dbu)
window = (die + canvas.bbox()).enlarged(margin, margin)
height = int(round(IMAGE_WIDTH * window.height() / window.width()))
view.save_image_with_options(png_path, IMAGE_WIDTH, height, 0, OVERSAMPLING, 0, window.to_dtype(dbu), False)
print(f"layout_picture: wrote {png_path}, {IMAGE_WIDTH} x {height}")
