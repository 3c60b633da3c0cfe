#!/usr/bin/python3
# ==============================================================================
# shape_lef.py  Hand-off abstract opened over the keep-out
# ==============================================================================
#
# Run as: shape_lef.py ABSTRACT.lef OUTPUT.lef --dbu N --keepout X0 Y0 X1 Y1 --layers NAME...
#             [--supply NET USE LAYER X0 Y0 X1 Y1]...

import argparse
import decimal
import pathlib
import re
import sys

NUMBER = r"(-?\d+(?:\.\d+)?)"
RECT = re.compile(rf"^\s*RECT\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s*;\s*$")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;\s*$")


class ShapeError(Exception):
    pass


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def subtract(rect, hole):
    """Rectangles that cover rect outside hole."""
    if not overlaps(rect, hole):
        return [rect]
    left, bottom, right, top = rect
    pieces = []
    if bottom < hole[1]:
        pieces.append((left, bottom, right, hole[1]))
    if hole[3] < top:
        pieces.append((left, hole[3], right, top))
    lower, upper = max(bottom, hole[1]), min(top, hole[3])
    if left < hole[0]:
        pieces.append((left, lower, hole[0], upper))
    if hole[2] < right:
        pieces.append((hole[2], lower, right, upper))
    return pieces


def text(value):
    return format(value.normalize(), "f")


def rect_line(rect, indent):
    return f"{indent}RECT  {' '.join(text(value) for value in rect)} ;"


# ------------------------------------------------------------------------------
# Supply pins
# ------------------------------------------------------------------------------

def supply_pins(shapes, dbu):
    nets = {}
    for net, use, layer, *corners in shapes:
        if use not in ("POWER", "GROUND"):
            raise ShapeError(f"supply net {net} has the use {use}")
        box = tuple(decimal.Decimal(int(value)) / dbu for value in corners)
        nets.setdefault(net, (use, {}))[1].setdefault(layer, []).append(box)
    uses = {use for use, _ in nets.values()}
    if uses != {"POWER", "GROUND"}:
        raise ShapeError(f"supply pins of the database have the uses {sorted(uses)}, not POWER and GROUND")

    lines = []
    for net, (use, layers) in nets.items():
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT"]
        for layer, boxes in layers.items():
            lines.append(f"      LAYER {layer} ;")
            lines += [rect_line(box, "        ") for box in boxes]
        lines += ["    END", f"  END {net}"]
    return nets, lines


# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

def pin_shapes(block):
    shapes = {}
    layer = None
    for line in block:
        match = LAYER.match(line)
        if match:
            layer = match.group(1)
            continue
        match = RECT.match(line)
        if match:
            shapes.setdefault(layer, []).append(tuple(decimal.Decimal(value) for value in match.groups()))
    return {layer: sorted(boxes) for layer, boxes in shapes.items()}


def check_pin(pin, block, keepout, open_layers):
    for layer, boxes in pin_shapes(block).items():
        if layer in open_layers and any(overlaps(box, keepout) for box in boxes):
            raise ShapeError(f"pin {pin} has a shape on {layer} in the keep-out")


def shape(lines, keepout, open_layers, supply, supply_lines):
    output = []
    written = {}
    opened = 0
    pin = None
    block = []
    in_obs = False
    layer = None
    supply_written = False
    macro = None

    for number, line in enumerate(lines, 1):
        words = line.split()
        if words[:1] == ["MACRO"] and len(words) == 2:
            macro = words[1]

        # Pins
        if pin is None and not in_obs and words[:1] == ["PIN"] and len(words) == 2:
            pin = words[1]
            block = [line]
            continue
        if pin is not None:
            block.append(line)
            if words == ["END", pin]:
                if pin in supply:
                    written[pin] = block
                else:
                    check_pin(pin, block, keepout, open_layers)
                    output += block
                pin = None
            continue

        # Obstructions
        if words == ["OBS"]:
            output += supply_lines
            supply_written = True
            in_obs = True
            layer = None
            output.append(line)
            continue
        if in_obs:
            if words == ["END"]:
                in_obs = False
                output.append(line)
                continue
            match = LAYER.match(line)
            if match:
                layer = match.group(1)
                output.append(line)
                continue
            if layer not in open_layers:
                output.append(line)
                continue
            match = RECT.match(line)
            if not match:
                raise ShapeError(f"line {number}: cannot shape '{line.strip()}' on {layer}")
            rect = tuple(decimal.Decimal(value) for value in match.groups())
            pieces = subtract(rect, keepout)
            if pieces != [rect]:
                opened += 1
            indent = line[:len(line) - len(line.lstrip())]
            output += [rect_line(piece, indent) for piece in pieces]
            continue

        if macro is not None and words == ["END", macro] and not supply_written:
            output += supply_lines
            supply_written = True
        output.append(line)

    if pin is not None or in_obs:
        raise ShapeError("the abstract ends inside a block")
    if macro is None or not supply_written:
        raise ShapeError("no macro found in the abstract")
    return output, written, opened


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Open the layers below M5 of an abstract over the keep-out")
    parser.add_argument("--dbu", type=int, required=True, help="database units per micron")
    parser.add_argument("--keepout", type=int, nargs=4, required=True, help="keep-out in database units")
    parser.add_argument("--layers", nargs="+", required=True, help="layers to open")
    parser.add_argument("--supply", nargs=7, action="append", default=[], help="NET USE LAYER X0 Y0 X1 Y1")
    parser.add_argument("abstract")
    parser.add_argument("output")
    arguments = parser.parse_args()

    dbu = decimal.Decimal(arguments.dbu)
    keepout = tuple(decimal.Decimal(value) / dbu for value in arguments.keepout)
    source = pathlib.Path(arguments.abstract)
    target = pathlib.Path(arguments.output)
    try:
        if not source.is_file():
            raise ShapeError(f"no abstract {source}")
        nets, supply_lines = supply_pins(arguments.supply, dbu)
        lines = source.read_text().splitlines()
        shaped, written, opened = shape(lines, keepout, set(arguments.layers), nets, supply_lines)
    except ShapeError as error:
        target.unlink(missing_ok=True)
        print(f"shape_lef: {error}")
        return 1

    corners = ", ".join(text(value) for value in keepout)
    layers = f"{arguments.layers[0]} to {arguments.layers[-1]}"
    header = [f"# {target.name}  Written by scripts/shape_lef.py from the abstract of write_abstract_lef",
              f"# Obstructions on {layers} are open over the keep-out ({corners}) um.",
              ""]
    target.write_text("\n".join(header + shaped) + "\n")

    print(f"shape_lef: {opened} obstructions opened over the keep-out ({corners}) um")
    for net, (use, layers) in nets.items():
        if net not in written:
            source_note = "added, the writer left it out"
        elif pin_shapes(written[net]) == {layer: sorted(boxes) for layer, boxes in layers.items()}:
            source_note = "as the writer wrote it"
        else:
            source_note = "replacing the writer's pin, whose shapes differ"
        shapes = ", ".join(f"{len(boxes)} on {layer}" for layer, boxes in layers.items())
        print(f"shape_lef: {net} {use} {shapes} from the database, {source_note}")
    print(f"shape_lef: wrote {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
