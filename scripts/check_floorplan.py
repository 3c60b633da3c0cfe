# ==============================================================================
# check_floorplan.py  Floorplan and scan rules on placed or finished layouts
# ==============================================================================
#
# Run as: openroad -no_init -exit -python scripts/check_floorplan.py DATABASE.odb [--start FLOORPLAN.odb]
#         [--final [--lef ABSTRACT.lef]]

import argparse
import decimal
import math
import os
import re
import sys

import odb

# ------------------------------------------------------------------------------
# Rules
# ------------------------------------------------------------------------------

# Port buffers, ties and electrical repair come on top of the 54% that the
# floorplan sizes for, so the placed figure may lie a few points above it.
UTILIZATION_RANGE = (52.0, 58.0)
START_UTILIZATION_RANGE = (53.5, 54.5)
ASPECT = 1.6
KEEPOUT_FRACTION = 0.2
ROW_HEIGHT = 0.27
KEEPOUT_LAYERS = ("M1", "M2", "M3", "M4")
LOWEST_LAYER_IN_KEEPOUT = "M5"
SIGNAL_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
MACRO_ORIENTATIONS = ("R0", "MX")
SLVT_SUFFIX = "_ASAP7_75t_SL"
SLVT_LIMIT = 28.0
CORE_CHAINS = 7
CHAIN_BALANCE = 0.01

PIN_SIDES = (
    (r"tx[12]_.*|rx_.*|clk|rst_n", "west", ("M4", "M6")),
    (r"out_.*", "east", ("M4", "M6")),
    (r"reg_.*|scan_.*", "south", ("M5", "M7")),
)

PASS_THROUGH = re.compile(r"(BUF|INV|HB)")
CONFIG = "flow/config.tcl"

failures = []


def report(name, good, detail):
    print(f"{'PASS' if good else 'FAIL'}  {name:<22} {detail}")
    if not good:
        failures.append(name)


# ------------------------------------------------------------------------------
# Database
# ------------------------------------------------------------------------------

parser = argparse.ArgumentParser(prog="check_floorplan.py")
parser.add_argument("database")
parser.add_argument("--final", action="store_true", help="finished layout with its hand-off views")
parser.add_argument("--lef", help="hand-off abstract, by default views/DESIGN.lef beside the database")
parser.add_argument("--start", metavar="FLOORPLAN_ODB",
                    help="floorplan database, whose synthesized cells give the starting utilization")
arguments = parser.parse_args()
final = arguments.final
if arguments.lef and not final:
    sys.exit("check_floorplan.py: --lef needs --final")

if not os.path.isfile(arguments.database):
    sys.exit(f"no database {arguments.database}")
db = odb.dbDatabase.create()
if odb.read_db(db, arguments.database) is None or db.getChip() is None:
    sys.exit(f"cannot read {arguments.database}")
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


def box_of(box):
    return (um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax()))


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


core = box_of(block.getCoreArea())
die = box_of(block.getDieArea())
core_width = core[2] - core[0]
core_height = core[3] - core[1]
insts = list(block.getInsts())

# ------------------------------------------------------------------------------
# Size
# ------------------------------------------------------------------------------

def is_physical(master):
    kind = master.getType()
    return (kind in ("CORE_SPACER", "CORE_WELLTAP") or kind.startswith("ENDCAP")
            or master.getName().startswith(("FILLER", "TAPCELL", "DECAP")))


cell_area = 0.0
macro_area = 0.0
cells = 0
slvt_cells = 0
for inst in insts:
    master = inst.getMaster()
    area = um(master.getWidth()) * um(master.getHeight())
    if master.isBlock():
        macro_area += area
    elif not is_physical(master):
        cell_area += area
        cells += 1
        slvt_cells += master.getName().endswith(SLVT_SUFFIX)
utilization = 100.0 * (cell_area + macro_area) / (core_width * core_height)
detail = f"{utilization:.1f}% (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2)"

# The starting utilization counts the synthesized cells of the floorplan
# database, every flop at the size of its scan twin, as the floorplan sizes
# the core. Taps, end caps and ties are left out.
if arguments.start:
    swap = dict(re.findall(r"(DFFHQNx\w+)\s+(SDFHx\w+)", open(CONFIG).read()))
    start_db = odb.dbDatabase.create()
    if not swap:
        report("start utilization", False, f"no scan swap table in {CONFIG}")
    elif not os.path.isfile(arguments.start) or odb.read_db(start_db, arguments.start) is None:
        report("start utilization", False, f"cannot read {arguments.start}")
    else:
        start_block = start_db.getChip().getBlock()
        start_core = start_block.getCoreArea()
        start_cells = 0.0
        start_macros = 0.0
        missing = set()
        for inst in start_block.getInsts():
            master = inst.getMaster()
            if master.getName() in swap:
                twin = start_db.findMaster(swap[master.getName()])
                if twin is None:
                    missing.add(swap[master.getName()])
                    continue
                master = twin
            area = um(master.getWidth()) * um(master.getHeight())
            if master.isBlock():
                start_macros += area
            elif not is_physical(master) and not master.getName().startswith("TIE"):
                start_cells += area
        start_utilization = 100.0 * (start_cells + start_macros) / (um(start_core.dx()) * um(start_core.dy()))
        report("start utilization", not missing and
               START_UTILIZATION_RANGE[0] <= start_utilization <= START_UTILIZATION_RANGE[1],
               f"{start_utilization:.2f}% (cells with scan flops {start_cells:.0f} um2, macros {start_macros:.0f} um2), "
               f"range {START_UTILIZATION_RANGE[0]} to {START_UTILIZATION_RANGE[1]}%" +
               (f", no master {' '.join(sorted(missing))}" if missing else ""))

# The window holds for the starting utilization. The finished layout adds the
# clock tree and hold buffers, so its figure is reported and not judged.
if final:
    print(f"INFO  {'utilization':<22} {detail}, not judged on the finished layout")
else:
    report("utilization", UTILIZATION_RANGE[0] <= utilization <= UTILIZATION_RANGE[1], detail)

# The die is the outline that the SoC sees. The floorplan snaps the core to
# whole rows and sites and derives the width from the height, so the width
# may miss 1.6 times the height by less than one site.
die_width = die[2] - die[0]
die_height = die[3] - die[1]
rows = list(block.getRows())
site_width = um(rows[0].getSite().getWidth()) if rows else None
excess = round(die_width - ASPECT * die_height, 3) + 0.0
report("die aspect", site_width is not None and abs(excess) < site_width,
       f"{die_width:.3f} x {die_height:.3f} um, {die_width / die_height:.4f}:1, width {excess:+.3f} um "
       f"off {ASPECT} x height" + (f", allowed under one site ({site_width:.3f} um)" if rows else ", no rows"))
print(f"INFO  {'core aspect':<22} {core_width:.3f} x {core_height:.3f} um, "
      f"{core_width / core_height:.4f}:1, not judged")

slvt_share = 100.0 * slvt_cells / max(1, cells)
slvt_allowed = math.floor(SLVT_LIMIT * cells / 100)
report("slvt share", cells > 0 and slvt_cells <= slvt_allowed,
       f"{slvt_share:.2f}% ({slvt_cells} of {cells} standard cells, limit {SLVT_LIMIT:.1f}% or {slvt_allowed} cells)")

# ------------------------------------------------------------------------------
# Keep-out
# ------------------------------------------------------------------------------

# The square is kept in database units, so that it compares exactly with the
# blockage and the rows.
# From the die corner it is a fifth of the die's short side, rounded up to
# whole rows of the core.
core_box = block.getCoreArea()
die_corner_box = block.getDieArea()
margin = um(die_corner_box.yMax() - core_box.yMax())
side = round(math.ceil((min(die_width, die_height) * KEEPOUT_FRACTION - margin) / ROW_HEIGHT - 1e-6) * ROW_HEIGHT * dbu)
keepout_dbu = (core_box.xMax() - side, core_box.yMax() - side, core_box.xMax(), core_box.yMax())
keepout = tuple(um(value) for value in keepout_dbu)
side = um(side)

blocked = any(not blockage.isSoft() and covers(box_of(blockage.getBBox()), keepout)
              for blockage in block.getBlockages())
report("keep-out blockage", blocked, f"{side:.2f} um square at ({keepout[0]:.2f}, {keepout[1]:.2f})")

obstructed = {layer: False for layer in KEEPOUT_LAYERS}
for obstruction in block.getObstructions():
    box = obstruction.getBBox()
    layer = box.getTechLayer()
    if layer is not None and layer.getName() in obstructed and covers(box_of(box), keepout):
        obstructed[layer.getName()] = True
missing = [layer for layer, found in obstructed.items() if not found]
report("keep-out routing", not missing, "blocked on " + " ".join(KEEPOUT_LAYERS) if not missing
       else "no obstruction on " + " ".join(missing))

intruders = [inst.getName() for inst in insts if overlaps(box_of(inst.getBBox()), keepout)]
intruders += [row.getName() for row in block.getRows() if overlaps(box_of(row.getBBox()), keepout)]
report("keep-out cells", not intruders, f"{len(intruders)} cells or rows inside" +
       (f", first {intruders[0]}" if intruders else ""))

missing = [name for name in KEEPOUT_LAYERS + (LOWEST_LAYER_IN_KEEPOUT,) if tech.findLayer(name) is None]
if missing:
    sys.exit(f"no layer {' '.join(missing)} in the technology")
limit = tech.findLayer(LOWEST_LAYER_IN_KEEPOUT).getRoutingLevel()


def below_limit(layer):
    return layer is not None and layer.getType() == "ROUTING" and layer.getRoutingLevel() < limit


supply_shapes = []
for net in block.getNets():
    for swire in net.getSWires():
        for shape in swire.getWires():
            if shape.isVia():
                via = shape.getTechVia() or shape.getBlockVia()
                layer = via.getBottomLayer()
            else:
                layer = shape.getTechLayer()
            if below_limit(layer) and overlaps(box_of(shape), keepout):
                supply_shapes.append(f"{net.getName()} {layer.getName()}")
report("keep-out supply", not supply_shapes, f"{len(supply_shapes)} shapes below {LOWEST_LAYER_IN_KEEPOUT}" +
       (f", first {supply_shapes[0]}" if supply_shapes else ""))

# Wire shapes in database units

# The decoder's getRect has no Python binding for its four output arguments,
# so patch offsets are read from the raw words that follow each rectangle
# opcode, in the order that the decoder meets them.
RAW_RECT = 14
RAW_OPERAND = 11
decoder = odb.dbWireDecoder()
PATH_STARTS = (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE)


def layer_width(layer, rule):
    if rule is not None and rule.getNonDefaultRule() is not None:
        layer_rule = rule.getNonDefaultRule().getLayerRule(layer)
        if layer_rule is not None:
            return layer_rule.getWidth()
    return layer.getWidth()


def segment_box(start, end, width):
    half = width // 2
    (x1, y1, ext1), (x2, y2, ext2) = sorted((start, end), key=lambda point: point[:2])
    ext1 = half if ext1 is None else ext1
    ext2 = half if ext2 is None else ext2
    if x1 == x2:
        return (x1 - half, y1 - ext1, x2 + half, y2 + ext2)
    return (x1 - ext1, y1 - half, x2 + ext2, y2 + half)


def patch_offsets(wire):
    offsets = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & 0x1f != RAW_RECT:
            continue
        operands = range(index + 1, index + 4)
        if any(wire.getOpcode(operand) & 0x1f != RAW_OPERAND for operand in operands):
            raise ValueError("rectangle without its operands")
        offsets.append([wire.getData(index)] + [wire.getData(operand) for operand in operands])
    return offsets


def wire_shapes(wire):
    """Layer and box in database units of every segment, via box and patch of a wire."""
    layer = None
    rule = None
    point = None
    patches = []
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in PATH_STARTS:
            layer = decoder.getLayer()
            rule = None
            point = None
        elif opcode == odb.dbWireDecoder.RULE:
            rule = decoder.getRule()
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            if opcode == odb.dbWireDecoder.POINT:
                current = tuple(decoder.getPoint()) + (None,)
            else:
                current = tuple(decoder.getPoint_ext())
            if point is not None:
                yield layer, segment_box(point, current, layer_width(layer, rule))
            point = current
        elif opcode in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            x, y = point[:2]
            for box in via.getBoxes():
                yield box.getTechLayer(), (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())
            bottom = via.getBottomLayer()
            layer = via.getTopLayer() if layer.getName() == bottom.getName() else bottom
            point = (x, y, None)
        elif opcode == odb.dbWireDecoder.RECT:
            patches.append((layer, point))
        elif opcode not in (odb.dbWireDecoder.ITERM, odb.dbWireDecoder.BTERM):
            raise ValueError(f"wire opcode {opcode}")
    if patches:
        offsets = patch_offsets(wire)
        if len(offsets) != len(patches):
            raise ValueError(f"{len(patches)} patches decoded, {len(offsets)} encoded")
        for (layer, (x, y, _)), (left, bottom, right, top) in zip(patches, offsets):
            yield layer, (x + left, y + bottom, x + right, y + top)


def overlaps_keepout(box):
    return box[0] < keepout_dbu[2] and keepout_dbu[0] < box[2] and box[1] < keepout_dbu[3] and keepout_dbu[1] < box[3]


# Routed wires, finished layout only
if final:
    offenders = []
    routed = 0
    unreadable = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        routed += 1
        try:
            shapes = list(wire_shapes(wire))
        except (ValueError, TypeError, AttributeError) as error:
            unreadable.append(f"{net.getName()} ({error})")
            continue
        for layer, box in shapes:
            if below_limit(layer) and overlaps_keepout(box):
                offenders.append(f"{net.getName()} {layer.getName()} ({', '.join(f'{um(value):.3f}' for value in box)})")
    if not routed:
        detail = "no routed signal or clock net"
    elif unreadable:
        detail = f"{len(unreadable)} wires not decoded, first {unreadable[0]}"
    else:
        detail = (f"{len(offenders)} shapes below {LOWEST_LAYER_IN_KEEPOUT} in {routed} routed nets" +
                  (f", first {offenders[0]}" if offenders else ""))
    report("keep-out wires", routed and not unreadable and not offenders, detail)

# ------------------------------------------------------------------------------
# Hand-off abstract
# ------------------------------------------------------------------------------

class LefError(Exception):
    pass


LEF_NUMBER = r"-?\d+(?:\.\d+)?"
LEF_HEADER = re.compile(r"^(VERSION \S+|BUSBITCHARS \S+|DIVIDERCHAR \S+|NAMESCASESENSITIVE \w+) ;$")
LEF_MACRO_STATEMENT = re.compile(r"^(CLASS|FOREIGN|SYMMETRY|SITE|PROPERTY) .* ;$")
LEF_PIN_STATEMENT = re.compile(r"^(DIRECTION|SHAPE|ANTENNA\w*|PROPERTY) .* ;$")
LEF_LAYER = re.compile(r"^LAYER (\S+)( EXCEPTPGNET)?( (SPACING|DESIGNRULEWIDTH) \S+)? ;$")
LEF_RECT = re.compile(rf"^RECT( MASK \d+)? ({LEF_NUMBER}) ({LEF_NUMBER}) ({LEF_NUMBER}) ({LEF_NUMBER}) ;$")
LEF_POLYGON = re.compile(rf"^POLYGON( MASK \d+)?((?: {LEF_NUMBER} {LEF_NUMBER}){{3,}}) ;$")


def lef_dbu(value):
    return int((decimal.Decimal(value) * dbu).to_integral_value())


def read_abstract(path):
    """Macro name, size, pins and obstructions of a one-macro LEF, in database units."""
    macro = None
    size = None
    origin = (0, 0)
    pins = {}
    obstructions = []
    context = ["top"]
    pin = None
    shapes = None
    layer = None
    with open(path) as stream:
        lines = stream.read().splitlines()
    for number, raw in enumerate(lines, 1):
        line = " ".join(raw.split("#", 1)[0].split())
        if not line:
            continue
        words = line.split()
        where = context[-1]
        if where == "top":
            if LEF_HEADER.match(line):
                continue
            if line == "UNITS":
                context.append("units")
                continue
            if words[0] == "MACRO" and len(words) == 2 and macro is None:
                macro = words[1]
                context.append("macro")
                continue
            if line == "END LIBRARY":
                context.append("end")
                continue
        elif where == "units":
            if re.fullmatch(r"DATABASE MICRONS \d+ ;", line):
                continue
            if line == "END UNITS":
                context.pop()
                continue
        elif where == "macro":
            if LEF_MACRO_STATEMENT.match(line):
                continue
            match = re.fullmatch(rf"SIZE ({LEF_NUMBER}) BY ({LEF_NUMBER}) ;", line)
            if match:
                size = tuple(lef_dbu(value) for value in match.groups())
                continue
            match = re.fullmatch(rf"ORIGIN ({LEF_NUMBER}) ({LEF_NUMBER}) ;", line)
            if match:
                origin = tuple(lef_dbu(value) for value in match.groups())
                continue
            if words[0] == "PIN" and len(words) == 2:
                pin = words[1]
                pins[pin] = {"use": None, "shapes": []}
                context.append("pin")
                continue
            if line == "OBS":
                shapes = obstructions
                layer = None
                context.append("shapes")
                continue
            if line == f"END {macro}":
                context.pop()
                continue
        elif where == "pin":
            match = re.fullmatch(r"USE (\w+) ;", line)
            if match:
                pins[pin]["use"] = match.group(1)
                continue
            if LEF_PIN_STATEMENT.match(line):
                continue
            if line == "PORT":
                shapes = pins[pin]["shapes"]
                layer = None
                context.append("shapes")
                continue
            if line == f"END {pin}":
                context.pop()
                continue
        elif where == "shapes":
            match = LEF_LAYER.match(line)
            if match:
                layer = tech.findLayer(match.group(1))
                if layer is None:
                    raise LefError(f"line {number}: no layer {match.group(1)} in the technology")
                continue
            if line == "END":
                context.pop()
                continue
            match = LEF_RECT.match(line)
            points = None
            if match:
                points = [lef_dbu(value) for value in match.groups()[1:]]
            match = LEF_POLYGON.match(line)
            if match:
                points = [lef_dbu(value) for value in match.group(2).split()]
            if points is not None and layer is not None:
                xs, ys = points[0::2], points[1::2]
                box = (min(xs) + origin[0] + die_dbu[0], min(ys) + origin[1] + die_dbu[1],
                       max(xs) + origin[0] + die_dbu[0], max(ys) + origin[1] + die_dbu[1])
                shapes.append((layer, box))
                continue
        raise LefError(f"line {number}: unparsed '{line}'")
    if context != ["top", "end"]:
        raise LefError(f"the file ends inside {context[-1]}")
    if macro is None or size is None:
        raise LefError("no macro with a size")
    return macro, size, pins, obstructions


die_box = block.getDieArea()
die_dbu = (die_box.xMin(), die_box.yMin(), die_box.xMax(), die_box.yMax())

# The monitor of the SoC sits in the square and reaches the die edge, so the
# abstract is held free up to the die's northeast corner.
abstract_keepout = (keepout_dbu[0], keepout_dbu[1], die_dbu[2], die_dbu[3])


def abstract_rules(path):
    macro, size, pins, obstructions = read_abstract(path)

    width, height = die_dbu[2] - die_dbu[0], die_dbu[3] - die_dbu[1]
    report("abstract outline", macro == block.getName() and size == (width, height),
           f"{os.path.basename(path)}: macro {macro}, {um(size[0]):.3f} x {um(size[1]):.3f} um, "
           f"die {block.getName()} {um(width):.3f} x {um(height):.3f} um")

    # Every layer before M5 in the technology counts, implants and wells too,
    # because the monitor brings cells of its own.
    limit = tech.findLayer(LOWEST_LAYER_IN_KEEPOUT).getNumber()
    low = [(f"pin {name}", layer, box) for name, pin in pins.items() for layer, box in pin["shapes"]]
    low += [("obstruction", layer, box) for layer, box in obstructions]
    low = [shape for shape in low if shape[1].getNumber() < limit]
    inside = [f"{kind} {layer.getName()} ({', '.join(f'{um(value):.3f}' for value in box)})"
              for kind, layer, box in low if overlaps(box, abstract_keepout)]
    report("abstract keep-out", not inside,
           f"{len(inside)} of {len(low)} shapes below {LOWEST_LAYER_IN_KEEPOUT} in "
           f"({', '.join(f'{um(value):.3f}' for value in abstract_keepout)})" +
           (f", first {inside[0]}" if inside else ""))

    wrong = []
    found = []
    for bterm in block.getBTerms():
        use = bterm.getSigType()
        if use not in ("POWER", "GROUND"):
            continue
        expected = sorted((box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                          for pin in bterm.getBPins() for box in pin.getBoxes())
        pin = pins.get(bterm.getName())
        if pin is None:
            wrong.append(f"no pin {bterm.getName()}")
            continue
        written = sorted((layer.getName(), box) for layer, box in pin["shapes"])
        if pin["use"] != use:
            wrong.append(f"{bterm.getName()} has USE {pin['use']}, not {use}")
        elif written != expected:
            wrong.append(f"{bterm.getName()} has {len(written)} shapes, the database {len(expected)}")
        else:
            layers = sorted({layer for layer, _ in expected})
            found.append(f"{bterm.getName()} {use} {len(expected)} on {' '.join(layers)}")
    uses = {bterm.getSigType() for bterm in block.getBTerms()}
    if not {"POWER", "GROUND"} <= uses:
        wrong.append("the database has no POWER or no GROUND port")
    report("abstract supply", not wrong, ", ".join(wrong) if wrong else ", ".join(found) + ", as the database")


if final:
    lef_path = arguments.lef or os.path.join(os.path.dirname(arguments.database), "views", block.getName() + ".lef")
    try:
        if not os.path.isfile(lef_path):
            raise LefError("no such file")
        abstract_rules(lef_path)
    except (LefError, OSError, UnicodeDecodeError) as error:
        report("abstract", False, f"{lef_path}: {error}")

# ------------------------------------------------------------------------------
# Signal layers
# ------------------------------------------------------------------------------

config = open(CONFIG).read()
settings = dict(re.findall(r"^set\s+(\w+_layer)\s+(\S+)", config, re.MULTILINE))
layer_settings = {key: value for key, value in settings.items() if key.startswith(("min_", "max_"))}
wrong = [f"{key}={value}" for key, value in layer_settings.items() if value not in SIGNAL_LAYERS]
if not layer_settings:
    wrong.append(f"no routing layer settings in {CONFIG}")

wired_layers = set()
for net in block.getNets():
    wire = net.getWire()
    if net.getSigType() in ("POWER", "GROUND") or wire is None:
        continue
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            wired_layers.add(decoder.getLayer().getName())
wrong += sorted(f"wire on {layer}" for layer in wired_layers if layer not in SIGNAL_LAYERS)
report("signal layers", not wrong, ", ".join(wrong) if wrong else
       ", ".join(f"{key} {value}" for key, value in sorted(layer_settings.items())))

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------


def side_of(box):
    left, bottom, right, top = box
    sides = []
    if left <= die[0] + 1e-3:
        sides.append("west")
    if right >= die[2] - 1e-3:
        sides.append("east")
    if bottom <= die[1] + 1e-3:
        sides.append("south")
    if top >= die[3] - 1e-3:
        sides.append("north")
    return sides


misplaced = []
for bterm in block.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    rule = next((rule for rule in PIN_SIDES if re.fullmatch(rule[0], name)), None)
    if rule is None:
        misplaced.append(f"{name} has no side")
        continue
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not boxes:
        misplaced.append(f"{name} is not placed")
    for box in boxes:
        if rule[1] not in side_of(box_of(box)) or box.getTechLayer().getName() not in rule[2]:
            misplaced.append(f"{name} on {box.getTechLayer().getName()} {side_of(box_of(box))}")
report("pin sides", not misplaced, f"{len(misplaced)} misplaced" + (f", first {misplaced[0]}" if misplaced else ""))

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

macros = [inst for inst in insts if inst.getMaster().isBlock()]
wrong = []
for inst in macros:
    box = box_of(inst.getBBox())
    if inst.getOrient() not in MACRO_ORIENTATIONS:
        wrong.append(f"{inst.getName()} {inst.getOrient()}")
    if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
        wrong.append(f"{inst.getName()} {inst.getPlacementStatus()}")
    if not covers(core, box) or overlaps(box, keepout):
        wrong.append(f"{inst.getName()} outside the core or in the keep-out")
report("macros", macros and not wrong, f"{len(macros)} macros, pins west" if not wrong else ", ".join(wrong))

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------


def pass_input(inst):
    name = inst.getMaster().getName()
    if name.startswith("ICG"):
        return inst.findITerm("CLK")
    if PASS_THROUGH.match(name):
        return inst.findITerm("A")
    return None


def source(net):
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        driver = net.getFirstOutput()
        if driver is None:
            return None
        inst = driver.getInst()
        through = pass_input(inst)
        if through is None:
            return inst
        net = through.getNet()
    return None


clock_roots = {}


def domain(inst):
    net = inst.findITerm("CLK").getNet()
    if net is None:
        return None
    if net.getName() not in clock_roots:
        root = source(net)
        clock_roots[net.getName()] = root if isinstance(root, str) else None
    return clock_roots[net.getName()]


def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("SDFH")


def first_stage(inst):
    origin = source(inst.findITerm("D").getNet())
    if isinstance(origin, str):
        return origin in ("rst_n", "reg_rst_n")
    return origin is not None and is_scan_flop(origin) and domain(origin) != domain(inst)


def next_links(net):
    """Scan inputs and scan outputs reached from a net through buffers and inverters."""
    found = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        for bterm in current.getBTerms():
            if bterm.getName().startswith("scan_out"):
                found.append(bterm.getName())
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if is_scan_flop(inst) and pin == "SI":
                found.append(inst)
            elif PASS_THROUGH.match(inst.getMaster().getName()) and pin == "A":
                output = next(term for term in inst.getITerms() if term.isOutputSignal())
                pending.append(output.getNet())
    return found


scan_flops = [inst for inst in insts if is_scan_flop(inst)]
plain_flops = [inst.getName() for inst in insts if inst.getMaster().getName().startswith("DFF")]
chains = []
problems = []
visited = set()
for index in range(CORE_CHAINS + 1):
    expected = "clk" if index < CORE_CHAINS else "reg_clk"
    port = block.findBTerm(f"scan_in[{index}]")
    links = next_links(port.getNet()) if port and port.getNet() else []
    flops = []
    while True:
        targets = [link for link in links if not isinstance(link, str)]
        ports = [link for link in links if isinstance(link, str)]
        if len(targets) + len(ports) != 1:
            problems.append(f"chain {index} forks or breaks after {len(flops)} flops")
            break
        if ports:
            if ports[0] != f"scan_out[{index}]":
                problems.append(f"chain {index} ends on {ports[0]}")
            break
        inst = targets[0]
        if inst.getName() in visited:
            problems.append(f"chain {index} reaches {inst.getName()} twice")
            break
        visited.add(inst.getName())
        flops.append(inst)
        links = next_links(inst.findITerm("QN").getNet())
    crossing = [inst.getName() for inst in flops if domain(inst) != expected]
    if crossing:
        problems.append(f"chain {index} holds {len(crossing)} flops outside {expected}, first {crossing[0]}")
    if flops and first_stage(flops[-1]):
        problems.append(f"chain {index} ends on the first stage {flops[-1].getName()}")
    chains.append(len(flops))

core_lengths = chains[:CORE_CHAINS]
spread = (max(core_lengths) - min(core_lengths)) / max(1, sum(core_lengths) / CORE_CHAINS)
if spread > CHAIN_BALANCE:
    problems.append(f"core chains differ by {100 * spread:.2f}%")
if len(visited) != len(scan_flops):
    problems.append(f"{len(scan_flops) - len(visited)} scan flops on no chain")
if plain_flops:
    problems.append(f"{len(plain_flops)} flops without scan, first {plain_flops[0]}")
report("scan chains", not problems,
       "lengths " + " ".join(str(length) for length in chains) + (f"; {'; '.join(problems)}" if problems else ""))

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if failures:
    print(f"FAILED: {', '.join(failures)}")
    sys.exit(1)
print("floorplan and scan rules met")
