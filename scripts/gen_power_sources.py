#!/usr/bin/env python3
"""Write the static drop analysis's feed points into the signoff configuration.

The parent is assumed to cross the block's M7 straps with M8 straps of the same
pitch, VDD and VSS alternating as on M7, and to feed each M7 strap at every
crossing with M8 of its own net. The points are written as sources.VDD and
sources.VSS of the [power] table.

usage: openroad -python -exit scripts/gen_power_sources.py --odb DB --config signoff/pheasant_bru_common.toml
"""

import argparse
import re
import sys

from openroad import Design, Tech

NETS = ("VDD", "VSS")
LAYER = "M7"
POINTS_PER_LINE = 4


def straps(block, net_name):
    net = block.findNet(net_name)
    if net is None:
        sys.exit(f"FAIL no net {net_name} in the database")
    dbu = block.getDbUnitsPerMicron()
    found = []
    for wire in net.getSWires():
        for box in wire.getWires():
            if box.isVia() or box.getTechLayer().getName() != LAYER:
                continue
            if box.getDX() >= box.getDY():
                sys.exit(f"FAIL {net_name} has a {LAYER} shape that is not a vertical strap")
            found.append(((box.xMin() + box.xMax()) / 2 / dbu, box.yMin() / dbu, box.yMax() / dbu))
    if not found:
        sys.exit(f"FAIL {net_name} has no {LAYER} strap")
    return sorted(found)


def crossings(strap_list, first, pitch):
    points = []
    for x, bottom, top in strap_list:
        step = int((bottom - first) // pitch)
        y = first + step * pitch
        while y <= top:
            if y >= bottom:
                points.append((x, y))
            y += pitch
    return points


def toml_line(net, points):
    entries = [f'["{LAYER}", {x:.3f}, {y:.3f}]' for x, y in points]
    lines = [", ".join(entries[i:i + POINTS_PER_LINE]) for i in range(0, len(entries), POINTS_PER_LINE)]
    return f"sources.{net} = [\n  " + ",\n  ".join(lines) + ",\n]\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--pitch", type=float, default=10.8, help="pitch of the parent's M8 straps of one net, um")
    args = parser.parse_args()

    tech = Tech()
    design = Design(tech)
    design.readDb(args.odb)
    block = design.getBlock()

    # The M8 pattern repeats the M7 one turned by 90 degrees, so each net's
    # first M8 strap lies as far from the die's south edge as its first M7
    # strap lies from the west edge.
    found = {net: straps(block, net) for net in NETS}
    text = {}
    counts = {}
    for net in NETS:
        first = found[net][0][0] % args.pitch
        points = crossings(found[net], first, args.pitch)
        counts[net] = len(points)
        text[net] = toml_line(net, points)

    with open(args.config) as handle:
        config = handle.read()
    for net in NETS:
        pattern = re.compile(rf"^sources\.{net} = \[.*?^\]\n", re.MULTILINE | re.DOTALL)
        if not pattern.search(config):
            sys.exit(f"FAIL {args.config} has no sources.{net} array to replace")
        config = pattern.sub(lambda match: text[net], config, count=1)
    with open(args.config, "w") as handle:
        handle.write(config)
    print(f"{args.config}: {counts['VDD']} VDD and {counts['VSS']} VSS feed points on {LAYER}, "
          f"pitch {args.pitch:g} um, from {args.odb}")


if __name__ == "__main__":
    main()
