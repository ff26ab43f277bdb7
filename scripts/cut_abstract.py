#!/usr/bin/env python3
"""Close each obstructed layer of an abstract LEF over its die outline, and nothing outside it.

write_abstract_lef -bloat_occupied_layers gives each layer that the block uses
one rectangle over the bounding box of the block's shapes, which stops short of
the die where the core is inset and covers the notch of a rectilinear die. LEF
has no outline other than SIZE, so each such layer gets the die polygon instead,
as rectangles. Pins are kept as written.

usage: openroad -python -exit scripts/cut_abstract.py --odb DB --lef IN --output OUT
"""

import argparse
import re
import sys
from decimal import Decimal

from openroad import Design, Tech

RECT = re.compile(r"^\s*RECT\s+(?:MASK\s+\d+\s+)?(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")


class CannotRun(Exception):
    pass


def die_polygon(odb_path):
    tech = Tech()
    design = Design(tech)
    design.readDb(odb_path)
    block = design.getBlock()
    points = [(point.getX(), point.getY()) for point in block.getDieAreaPolygon().getPoints()]
    if points[0] == points[-1]:
        points.pop()
    return points, block.getDbUnitsPerMicron()


def inside(points, x, y):
    crossings = 0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings += 1
    return crossings % 2 == 1


def outside_boxes(points):
    """The bounding box less the polygon, as boxes of the grid that the polygon's vertices span."""
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    boxes = []
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if not inside(points, (x0 + x1) / 2, (y0 + y1) / 2):
                boxes.append((x0, y0, x1, y1))
    return boxes


def subtract(rect, hole):
    x0, y0, x1, y1 = rect
    hx0, hy0, hx1, hy1 = hole
    if hx0 >= x1 or hx1 <= x0 or hy0 >= y1 or hy1 <= y0:
        return [rect]
    pieces = []
    if x0 < hx0:
        pieces.append((x0, y0, hx0, y1))
    if hx1 < x1:
        pieces.append((hx1, y0, x1, y1))
    middle_x0, middle_x1 = max(x0, hx0), min(x1, hx1)
    if y0 < hy0:
        pieces.append((middle_x0, y0, middle_x1, hy0))
    if hy1 < y1:
        pieces.append((middle_x0, hy1, middle_x1, y1))
    return pieces


def microns(value, units):
    text = format(Decimal(value) / Decimal(units), "f")
    return text.rstrip("0").rstrip(".") if "." in text else text


def to_units(text, units, number):
    value = Decimal(text) * units
    if value != value.to_integral_value():
        raise CannotRun(f"line {number}: {text} is off the database grid")
    return int(value)


def cut(lines, die, holes, units):
    """The LEF with every OBS layer's rectangles replaced by the die's, and the number of layers."""
    pieces = [die]
    for hole in holes:
        pieces = [piece for part in pieces for piece in subtract(part, hole)]
    output = []
    in_obs = False
    layers = 0
    for number, line in enumerate(lines, start=1):
        stripped = line.strip()
        if not in_obs:
            output.append(line)
            in_obs = stripped == "OBS"
            continue
        if stripped == "END":
            output.append(line)
            in_obs = False
            continue
        if re.match(r"^LAYER\s+\S+\s*;$", stripped):
            output.append(line)
            indent = line[:len(line) - len(line.lstrip())] + " "
            output.extend(f"{indent}RECT  {' '.join(microns(value, units) for value in piece)} ;\n" for piece in pieces)
            layers += 1
            continue
        match = RECT.match(line)
        if not match:
            raise CannotRun(f"line {number} in OBS is neither LAYER nor RECT: {stripped}")
        x0, y0, x1, y1 = (to_units(value, units, number) for value in match.groups())
        if x0 < die[0] or y0 < die[1] or x1 > die[2] or y1 > die[3]:
            raise CannotRun(f"line {number}: an obstruction beyond the die: {stripped}")
    if in_obs:
        raise CannotRun("the OBS section has no END")
    return output, layers


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--odb", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        with open(args.lef) as handle:
            lines = handle.readlines()
        units_line = next((line for line in lines if re.match(r"^\s*DATABASE MICRONS\s+\d+\s*;", line)), None)
        if units_line is None:
            raise CannotRun(f"{args.lef} has no DATABASE MICRONS")
        units = int(re.search(r"\d+", units_line).group())
        points, dbu = die_polygon(args.odb)
        if dbu != units:
            raise CannotRun(f"the database has {dbu} units a micron and {args.lef} {units}")
        die = (min(x for x, _ in points), min(y for _, y in points), max(x for x, _ in points), max(y for _, y in points))
        holes = outside_boxes(points)
        if not holes:
            raise CannotRun("the die outline is a rectangle, so there is nothing to cut")
        output, layers = cut(lines, die, holes, units)
    except (CannotRun, OSError) as error:
        print(f"cut abstract: FAIL, {error}")
        return 1

    with open(args.output, "w") as handle:
        handle.writelines(output)
    for hole in holes:
        print(f"cut abstract: outside the die {' '.join(microns(value, units) for value in hole)}")
    print(f"cut abstract: {layers} layers closed over the die outline, written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
