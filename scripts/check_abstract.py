#!/usr/bin/env python3
"""Hold the abstract LEF of pheasant_bru to the L of its database.

usage: openroad -python -exit scripts/check_abstract.py --odb DB --lef LEF --layers M1 ... M7 [--feeds TOML]
"""

import argparse
import sys
import tomllib
from decimal import Decimal

from openroad import Design, Tech

SHOWN = 5


class CannotRun(Exception):
    pass


class Results:
    def __init__(self):
        self.failures = 0

    def check(self, section, offenders, text):
        if offenders:
            self.failures += 1
            shown = ", ".join(offenders[:SHOWN]) + (f" and {len(offenders) - SHOWN} more" if len(offenders) > SHOWN else "")
            print(f"FAIL {section}: {len(offenders)} {text}: {shown}")
        else:
            print(f"PASS {section}: no {text}")


class Abstract:
    def __init__(self):
        self.units = None
        self.macro = None
        self.size = None
        self.pins = {}
        self.obstructions = []


def read_lef(path):
    abstract = Abstract()
    state = "top"
    skip_until = None
    pin = None
    pin_name = None
    layer = None
    with open(path) as handle:
        lines = handle.readlines()
    for number, raw in enumerate(lines, start=1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()

        if skip_until is not None:
            if line == skip_until:
                skip_until = None
            continue

        if state == "top":
            if words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
                continue
            if words[0] == "UNITS":
                state = "units"
            elif words[0] == "VIA":
                skip_until = f"END {words[1]}"
            elif words[0] == "MACRO":
                if abstract.macro is not None:
                    raise CannotRun(f"line {number}: a second MACRO")
                abstract.macro = words[1]
                state = "macro"
            elif line == "END LIBRARY":
                state = "done"
            else:
                raise CannotRun(f"line {number} not understood: {line}")

        elif state == "units":
            if words[:2] == ["DATABASE", "MICRONS"]:
                abstract.units = int(words[2])
            elif line == "END UNITS":
                state = "top"
            else:
                raise CannotRun(f"line {number} not understood in UNITS: {line}")

        elif state == "macro":
            if words[0] in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE"):
                continue
            if words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
                abstract.size = (to_units(words[1], abstract, number), to_units(words[3], abstract, number))
            elif words[0] == "PIN":
                pin = {"direction": None, "use": None, "shapes": []}
                abstract.pins[words[1]] = pin
                pin_name = words[1]
                state = "pin"
            elif line == "OBS":
                state = "obs"
                layer = None
            elif line == f"END {abstract.macro}":
                state = "top"
            else:
                raise CannotRun(f"line {number} not understood in MACRO: {line}")

        elif state == "pin":
            if words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] == "SHAPE":
                continue
            elif line == "PORT":
                state = "port"
                layer = None
            elif line == f"END {pin_name}":
                state = "macro"
            else:
                raise CannotRun(f"line {number} not understood in PIN {pin_name}: {line}")

        elif state in ("port", "obs"):
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if layer is None:
                    raise CannotRun(f"line {number}: RECT before any LAYER")
                values = words[3:] if words[1] == "MASK" else words[1:]
                if len(values) != 4:
                    raise CannotRun(f"line {number}: RECT needs four numbers: {line}")
                x0, y0, x1, y1 = (to_units(value, abstract, number) for value in values)
                shape = (layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                (pin["shapes"] if state == "port" else abstract.obstructions).append(shape)
            elif line == "END":
                state = "pin" if state == "port" else "macro"
            else:
                raise CannotRun(f"line {number} cannot be judged here: {line}")

        elif state == "done":
            raise CannotRun(f"line {number} after END LIBRARY: {line}")

    if state not in ("top", "done") or abstract.macro is None or abstract.size is None:
        raise CannotRun(f"{path} ends before its MACRO is complete")
    return abstract


def to_units(text, abstract, number):
    if abstract.units is None:
        raise CannotRun(f"line {number}: a coordinate before DATABASE MICRONS")
    value = Decimal(text) * abstract.units
    if value != value.to_integral_value():
        raise CannotRun(f"line {number}: {text} is off the database grid")
    return int(value)


def l_outline(block):
    """Width, height and the notch's inner corner of the six-vertex L, notch at the northeast."""
    points = sorted({(point.getX(), point.getY()) for point in block.getDieAreaPolygon().getPoints()})
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    width, height = max(xs), max(ys)
    if len(points) != 6 or min(xs) != 0 or min(ys) != 0:
        raise CannotRun(f"the die outline is not the six-vertex L: {points}")
    inner = [(x, y) for x, y in points if 0 < x < width and 0 < y < height]
    if len(inner) != 1 or (width, height) in points:
        raise CannotRun(f"the die outline has no notch at the northeast: {points}")
    return width, height, inner[0][0], inner[0][1]


def feed_points(path, units):
    """The supply feed points of a signoff configuration, as (net, layer, x, y, text) in database units."""
    try:
        with open(path, "rb") as handle:
            sources = tomllib.load(handle).get("power", {}).get("sources", {})
    except tomllib.TOMLDecodeError as error:
        raise CannotRun(f"{path}: {error}")
    if not sources:
        raise CannotRun(f"{path} has no [power] sources")
    points = []
    for net in sorted(sources):
        for entry in sources[net]:
            if len(entry) != 3:
                raise CannotRun(f"{path}: a source of {net} is not [layer, x, y]: {entry}")
            layer, x, y = entry
            text = f"{net} {layer} ({x:g}, {y:g})"
            points.append((net, layer, int(Decimal(str(x)) * units), int(Decimal(str(y)) * units), text))
    return points


def describe(shape, units):
    layer, x0, y0, x1, y1 = shape
    scale = Decimal(units)
    return f"{layer} ({Decimal(x0) / scale} {Decimal(y0) / scale} {Decimal(x1) / scale} {Decimal(y1) / scale})"


def covered(rects, box):
    """Whether the union of rects covers box."""
    x0, y0, x1, y1 = box
    clipped = [(max(a, x0), max(b, y0), min(c, x1), min(d, y1)) for a, b, c, d in rects]
    clipped = [rect for rect in clipped if rect[0] < rect[2] and rect[1] < rect[3]]
    xs = sorted({x0, x1} | {rect[0] for rect in clipped} | {rect[2] for rect in clipped})
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in clipped if rect[0] <= left and rect[2] >= right)
        reached = y0
        for bottom, top in spans:
            if bottom > reached:
                return False
            reached = max(reached, top)
        if reached < y1:
            return False
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--odb", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--layers", nargs="+", required=True, help="routing layers the abstract must close over the L")
    parser.add_argument("--feeds", help="signoff configuration whose [power] sources must lie on the supply pins")
    args = parser.parse_args()

    try:
        tech = Tech()
        design = Design(tech)
        design.readDb(args.odb)
        block = design.getBlock()
        width, height, notch_x, notch_y = l_outline(block)
        abstract = read_lef(args.lef)
        if abstract.units != block.getDbUnitsPerMicron():
            raise CannotRun(f"the LEF has {abstract.units} units a micron and the database {block.getDbUnitsPerMicron()}")
        routing = {layer.getName() for layer in block.getTech().getLayers() if layer.getType() == "ROUTING"}
        unknown = [layer for layer in args.layers if layer not in routing]
        if unknown:
            raise CannotRun(f"{', '.join(unknown)} is no routing layer of the kit")
        feeds = feed_points(args.feeds, abstract.units) if args.feeds else []
        supply_nets = {net.getName() for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")}
        strange = sorted({feed[0] for feed in feeds} - supply_nets) + sorted({feed[1] for feed in feeds} - routing)
        if strange:
            raise CannotRun(f"the feed points name {', '.join(strange)}, which is no supply net or routing layer")
    except (CannotRun, OSError) as error:
        print(f"FAIL abstract check cannot run: {error}")
        print("abstract check: FAIL")
        return 1

    units = abstract.units
    results = Results()
    print(f"     outline: L of {Decimal(width) / units} x {Decimal(height) / units} um, "
          f"notch above ({Decimal(notch_x) / units}, {Decimal(notch_y) / units})")

    results.check("macro", [] if abstract.macro == block.getName() else [abstract.macro], "macro named other than the design")
    results.check("size", [] if abstract.size == (width, height) else [str(abstract.size)],
                  "SIZE other than the die's bounding box")

    def in_notch(shape):
        _, x0, y0, x1, y1 = shape
        return x1 > notch_x and y1 > notch_y and x0 < width and y0 < height

    def off_die(shape):
        _, x0, y0, x1, y1 = shape
        return x0 < 0 or y0 < 0 or x1 > width or y1 > height

    obstructions = abstract.obstructions
    results.check("notch", [describe(shape, units) for shape in obstructions if in_notch(shape)],
                  "obstruction rectangles in the notch")
    pin_shapes = [(name, shape) for name, pin in abstract.pins.items() for shape in pin["shapes"]]
    results.check("notch", [f"{name} {describe(shape, units)}" for name, shape in pin_shapes if in_notch(shape)],
                  "pin shapes in the notch")
    results.check("outline", [describe(shape, units) for shape in obstructions if off_die(shape)] +
                  [f"{name} {describe(shape, units)}" for name, shape in pin_shapes if off_die(shape)],
                  "shapes outside the bounding box")

    # the parent must not route through the block, and keeps M8 and above
    the_l = [(0, 0, width, notch_y), (0, notch_y, notch_x, height)]
    open_layers = [layer for layer in args.layers
                   if not all(covered([shape[1:] for shape in obstructions if shape[0] == layer], part) for part in the_l)]
    results.check("obstructions", open_layers, "named layers left open over the L")
    closed_above = sorted({shape[0] for shape in obstructions if shape[0] in routing and shape[0] not in args.layers})
    results.check("obstructions", closed_above, "other routing layers obstructed")

    # ports and supplies
    missing, wrong_direction, empty = [], [], []
    for bterm in block.getBTerms():
        name = bterm.getName()
        pin = abstract.pins.get(name)
        if pin is None:
            missing.append(name)
            continue
        if not pin["shapes"]:
            empty.append(name)
        if pin["direction"] != bterm.getIoType():
            wrong_direction.append(f"{name} {pin['direction']} for {bterm.getIoType()}")
    supplies = {net.getName(): net.getSigType() for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")}
    for name, kind in supplies.items():
        pin = abstract.pins.get(name)
        if pin is None:
            missing.append(name)
        elif not pin["shapes"]:
            empty.append(name)
        elif pin["use"] != kind:
            wrong_direction.append(f"{name} USE {pin['use']} for {kind}")
    ports = {bterm.getName() for bterm in block.getBTerms()} | set(supplies)
    results.check("pins", missing, "ports without a PIN")
    results.check("pins", empty, "PINs without a shape")
    results.check("pins", wrong_direction, "PINs of the wrong direction or use")
    results.check("pins", sorted(set(abstract.pins) - ports), "PINs that are no port of the design")

    # the parent's vias land on the supply pins at the analysed feed points
    if feeds:
        def on_pin(net, layer, x, y):
            shapes = abstract.pins.get(net, {"shapes": []})["shapes"]
            return any(shape[0] == layer and shape[1] <= x <= shape[3] and shape[2] <= y <= shape[4] for shape in shapes)
        results.check("supplies", [text for net, layer, x, y, text in feeds if not on_pin(net, layer, x, y)],
                      "feed points off their supply pin")
        print(f"     feeds: {len(feeds)} points on {', '.join(sorted({feed[1] for feed in feeds}))}")

    print(f"     counted: {len(abstract.pins)} pins with {len(pin_shapes)} shapes, "
          f"{len(obstructions)} obstruction rectangles on {len({shape[0] for shape in obstructions})} layers")
    print(f"abstract check: {'FAIL' if results.failures else 'PASS'} ({results.failures} failed)")
    return 1 if results.failures else 0


if __name__ == "__main__":
    sys.exit(main())
