# ==============================================================================
# integration_tables.py  Outline, keep-out and pin tables for integration
# ==============================================================================
#
# Run as: openroad -no_init -exit -python scripts/integration_tables.py DATABASE.odb
#         [--write DOCUMENT | --check DOCUMENT]

import os
import re
import sys

import odb

EDGES = ("west", "east", "south", "north")
MARKER = re.compile(r"^\.\. begin table (\w+).*?^\.\. end table \1[^\n]*\n", re.M | re.S)


def fail(message):
    print(f"integration_tables: {message}", file=sys.stderr)
    sys.exit(1)


# ------------------------------------------------------------------------------
# Arguments and database
# ------------------------------------------------------------------------------

arguments = sys.argv[1:]
if len(arguments) not in (1, 3) or (len(arguments) == 3 and arguments[1] not in ("--write", "--check")):
    fail("usage: integration_tables.py DATABASE.odb [--write DOCUMENT | --check DOCUMENT]")
database = arguments[0]
action, document = (arguments[1], arguments[2]) if len(arguments) == 3 else (None, None)

if not os.path.isfile(database):
    fail(f"no database {database}")
db = odb.dbDatabase.create()
if odb.read_db(db, database) is None or db.getChip() is None:
    fail(f"cannot read {database}")
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def width_of(box):
    return box.xMax() - box.xMin()


def height_of(box):
    return box.yMax() - box.yMin()


def layer_names(pins):
    layers = {pin["layer"].getName(): pin["layer"].getRoutingLevel() for pin in pins}
    return ", ".join(sorted(layers, key=layers.get))


def table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(f"{cell:<{width}}" for cell, width in zip(cells, widths)).rstrip()

    return "\n".join([rule, line(header), rule, *map(line, rows), rule]) + "\n"


die = block.getDieArea()
core = block.getCoreArea()
if die.xMin() != 0 or die.yMin() != 0:
    fail("the die does not start at the origin")

# ------------------------------------------------------------------------------
# Outline and keep-out
# ------------------------------------------------------------------------------

blockages = list(block.getBlockages())
if len(blockages) != 1:
    fail(f"expected one placement blockage for the keep-out, found {len(blockages)}")
keepout = blockages[0].getBBox()
keepout_corners = (keepout.xMin(), keepout.yMin(), keepout.xMax(), keepout.yMax())
if keepout.xMax() != die.xMax() or keepout.yMax() != die.yMax():
    fail("the keep-out does not reach the northeast corner of the die")

blocked_layers = []
for obstruction in block.getObstructions():
    box = obstruction.getBBox()
    if (box.xMin(), box.yMin(), box.xMax(), box.yMax()) == keepout_corners:
        blocked_layers.append(box.getTechLayer())
if not blocked_layers:
    fail("the keep-out has no routing obstruction")
blocked_layers.sort(key=lambda layer: layer.getRoutingLevel())

margins = {core.xMin(), core.yMin(), die.xMax() - core.xMax(), die.yMax() - core.yMax()}
if len(margins) != 1:
    fail(f"the core margin differs between edges: {sorted(um(margin) for margin in margins)}")

outline_rows = [
    ("Die", f"{number(um(die.xMax()))} x {number(um(die.yMax()))} um"),
    ("Die aspect", f"{die.xMax() / die.yMax():.3f}:1"),
    ("Core", f"{number(um(core.xMax() - core.xMin()))} x {number(um(core.yMax() - core.yMin()))} um"),
    ("Core margin", f"{number(um(margins.pop()))} um on every edge"),
    ("Keep-out, die coordinates", f"({number(um(keepout.xMin()))}, {number(um(keepout.yMin()))}) to "
                                  f"({number(um(keepout.xMax()))}, {number(um(keepout.yMax()))}) um"),
    ("Keep-out side", f"{number(um(width_of(keepout)))} um, of which "
                      f"{number(um(core.xMax() - keepout.xMin()))} um in the core"),
    ("Keep-out obstructions", "placement, " + ", ".join(layer.getName() for layer in blocked_layers)),
]

# ------------------------------------------------------------------------------
# Signal pins
# ------------------------------------------------------------------------------

def edges_of(box):
    touched = {
        "west": box.xMin() == die.xMin(),
        "east": box.xMax() == die.xMax(),
        "south": box.yMin() == die.yMin(),
        "north": box.yMax() == die.yMax(),
    }
    return [edge for edge in EDGES if touched[edge]]


pins = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if len(boxes) != 1:
        fail(f"port {bterm.getName()} has {len(boxes)} pin shapes, expected one")
    box = boxes[0]
    edges = edges_of(box)
    if len(edges) != 1:
        fail(f"port {bterm.getName()} is not on exactly one die edge")
    side = edges[0] in ("west", "east")
    along = um(box.yMin() + box.yMax()) / 2 if side else um(box.xMin() + box.xMax()) / 2
    width, depth = (um(height_of(box)), um(width_of(box))) if side else (um(width_of(box)), um(height_of(box)))
    match = re.fullmatch(r"(\w+)\[(\d+)\]", bterm.getName())
    pins.append({
        "port": match.group(1) if match else bterm.getName(),
        "bit": int(match.group(2)) if match else 0,
        "edge": edges[0],
        "layer": box.getTechLayer(),
        "along": along,
        "width": width,
        "depth": depth,
    })
if not pins:
    fail("the database has no signal pins")

edge_rows = []
for edge in EDGES:
    on_edge = sorted((pin for pin in pins if pin["edge"] == edge), key=lambda pin: pin["along"])
    if not on_edge:
        continue
    steps = [later["along"] - earlier["along"] for earlier, later in zip(on_edge, on_edge[1:])] or [0.0]
    pitch = f"{min(steps):.3f}" if max(steps) - min(steps) < 0.0015 else f"{min(steps):.3f} to {max(steps):.3f}"
    sizes = sorted({(pin["layer"].getName(), pin["width"], pin["depth"]) for pin in on_edge})
    edge_rows.append((
        edge,
        str(len(on_edge)),
        layer_names(on_edge),
        f"{on_edge[0]['along']:.3f} to {on_edge[-1]['along']:.3f}",
        pitch,
        ", ".join(f"{name} {number(width)} x {number(depth)}" for name, width, depth in sizes),
    ))

ports = {}
for pin in pins:
    ports.setdefault(pin["port"], []).append(pin)

placed_ports = []
for port, members in ports.items():
    edges = {pin["edge"] for pin in members}
    if len(edges) != 1:
        fail(f"port {port} is spread over the {', '.join(sorted(edges))} edges")
    members.sort(key=lambda pin: pin["bit"])
    edge = edges.pop()
    first, last = members[0]["along"], members[-1]["along"]
    row = (f"``{port}``", str(len(members)), edge, layer_names(members),
           f"{first:.3f}", f"{last:.3f}" if len(members) > 1 else "")
    placed_ports.append(((EDGES.index(edge), min(first, last)), row))
port_rows = [row for _, row in sorted(placed_ports)]

# ------------------------------------------------------------------------------
# Supply pins
# ------------------------------------------------------------------------------

supply_rows = []
for kind in ("POWER", "GROUND"):
    terms = [bterm for bterm in block.getBTerms() if bterm.getSigType() == kind]
    if len(terms) != 1:
        fail(f"expected one {kind.lower()} port, found {len(terms)}")
    name = terms[0].getName()
    boxes = sorted((box for bpin in terms[0].getBPins() for box in bpin.getBoxes()), key=lambda box: box.xMin())
    if not boxes:
        fail(f"supply port {name} has no pin shapes")

    layers = {box.getTechLayer().getName() for box in boxes}
    widths = {width_of(box) for box in boxes}
    spans = {(box.yMin(), box.yMax()) for box in boxes}
    if len(layers) != 1 or len(widths) != 1 or len(spans) != 1 or height_of(boxes[0]) <= width_of(boxes[0]):
        fail(f"supply port {name} is not one set of equal vertical straps")

    starts = [box.xMin() for box in boxes]
    steps = {later - earlier for earlier, later in zip(starts, starts[1:])} or {0}
    if len(steps) != 1:
        fail(f"supply port {name} is not on one pitch: steps {sorted(um(step) for step in steps)} um")
    bottom, top = spans.pop()
    supply_rows.append((
        f"``{name}``",
        layers.pop(),
        str(len(boxes)),
        number(um(widths.pop())),
        f"{number(um(starts[0]))} + {number(um(steps.pop()))} k, k = 0 to {len(starts) - 1}",
        f"{number(um(bottom))} to {number(um(top))}",
    ))

# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

generated = {
    "outline": table(("Figure", "Value"), outline_rows),
    "edges": table(("Edge", "Pins", "Layers", "Span (um)", "Pitch (um)", "Width x depth (um)"), edge_rows),
    "ports": table(("Port", "Bits", "Edge", "Layers", "Bit 0 at (um)", "Top bit at (um)"), port_rows),
    "supply": table(("Net", "Layer", "Straps", "Width (um)", "West edge x (um)", "y (um)"), supply_rows),
}


def block_text(name):
    return (f".. begin table {name} (written by scripts/integration_tables.py)\n\n"
            f"{generated[name]}\n.. end table {name}\n")


if action is None:
    for name in generated:
        print(block_text(name))
    sys.exit(0)

if not os.path.isfile(document):
    fail(f"no document {document}")
with open(document) as stream:
    text = stream.read()

found = [match.group(1) for match in MARKER.finditer(text)]
if sorted(found) != sorted(generated):
    fail(f"{document} holds the tables {sorted(found)}, expected each of {sorted(generated)} once")

updated = MARKER.sub(lambda match: block_text(match.group(1)), text)
if action == "--write":
    with open(document, "w") as stream:
        stream.write(updated)
    print(f"integration_tables: {len(generated)} tables written to {document}")
    sys.exit(0)

stale = [old.group(1) for old, new in zip(MARKER.finditer(text), MARKER.finditer(updated))
         if old.group(0) != new.group(0)]
if stale:
    fail(f"{document} differs from {database} in the tables {', '.join(stale)}: FAIL")
print(f"integration_tables: {len(generated)} tables of {document} match {database}: PASS")
