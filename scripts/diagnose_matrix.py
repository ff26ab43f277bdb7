"""Routing demand of the dependency matrix on a placed or routed database.

Cells of the matrix are its registers, the gates in their next-state cones and
the gates of the column OR trees. The script prints the cell density of the
matrix and of the rest of the core in square bins, the router's violations in
each kind of bin, and the length and buffer count of the matrix's broadcast
nets.
"""

import argparse
import collections
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--drc", help="detailed router violation report")
parser.add_argument("--bin", type=float, default=10.0, help="bin edge in um")
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
unit = block.getDbUnitsPerMicron()


def is_logic(inst):
    master = inst.getMaster()
    if master.isBlock():
        return False
    name = master.getName()
    return not (name.startswith("TAPCELL") or name.startswith("FILLER") or name.startswith("DECAP"))


def is_register(inst):
    name = inst.getMaster().getName()
    return name.startswith("DFF") or name.startswith("SDF") or name.startswith("ASYNC_DFF")


def driver(net):
    for term in net.getITerms():
        if term.isOutputSignal():
            return term.getInst()
    return None


def loads(net):
    return [term.getInst() for term in net.getITerms() if term.isInputSignal()]


def is_buffer(inst):
    name = inst.getMaster().getName()
    return name.startswith("BUF") or name.startswith("HB")


# matrix registers, their next-state cones and the OR trees that read them
matrix_registers = [inst for inst in block.getInsts()
                    if inst.getName().startswith("u_dep_matrix.g_column") and is_register(inst)]
if not matrix_registers:
    sys.exit("diagnose_matrix: no matrix register found")
matrix = set(inst.getName() for inst in matrix_registers)

for inst in matrix_registers:
    frontier = [inst]
    for depth in range(3):
        upstream = []
        for cell in frontier:
            for term in cell.getITerms():
                if not term.isInputSignal() or term.getNet() is None:
                    continue
                if term.getMTerm().getSigType() == "CLOCK" or term.getMTerm().getName() in ("SI", "SE"):
                    continue
                source = driver(term.getNet())
                if source is None or is_register(source) or not is_logic(source):
                    continue
                if len(loads(term.getNet())) > 4:
                    continue
                if source.getName() not in matrix:
                    matrix.add(source.getName())
                    upstream.append(source)
        frontier = upstream
    frontier = [inst]
    for depth in range(8):
        downstream = []
        for cell in frontier:
            for term in cell.getITerms():
                if not term.isOutputSignal() or term.getNet() is None:
                    continue
                for sink in loads(term.getNet()):
                    if is_register(sink) or not is_logic(sink) or sink.getName() in matrix:
                        continue
                    if len(loads(term.getNet())) > 4:
                        continue
                    matrix.add(sink.getName())
                    downstream.append(sink)
        frontier = downstream

# density by bin
core = block.getCoreArea()
edge = int(args.bin * unit)
area = collections.defaultdict(float)
matrix_area = collections.defaultdict(float)
site_area = collections.defaultdict(float)
for row in block.getRows():
    box = row.getBBox()
    for x in range(box.xMin(), box.xMax(), edge):
        x_end = min(x + edge, box.xMax())
        for y in range(box.yMin() // edge * edge, box.yMax(), edge):
            overlap_x = x_end - x
            overlap_y = min(box.yMax(), y + edge) - max(box.yMin(), y)
            key = (x // edge, max(box.yMin(), y) // edge)
            site_area[key] += overlap_x * overlap_y / unit / unit
total_matrix = 0.0
total_other = 0.0
for inst in block.getInsts():
    if not is_logic(inst) or not inst.isPlaced():
        continue
    box = inst.getBBox()
    key = ((box.xMin() + box.xMax()) // 2 // edge, (box.yMin() + box.yMax()) // 2 // edge)
    cell = box.getDX() * box.getDY() / unit / unit
    area[key] += cell
    if inst.getName() in matrix:
        matrix_area[key] += cell
        total_matrix += cell
    else:
        total_other += cell

print(f"matrix cells {len(matrix)} ({len(matrix_registers)} registers), {total_matrix:.0f} um2; "
      f"other logic {total_other:.0f} um2")
matrix_bins = [key for key in site_area if site_area[key] > 0.5 * edge * edge / unit / unit
               and matrix_area[key] > 0.5 * area[key]]
other_bins = [key for key in site_area if site_area[key] > 0.5 * edge * edge / unit / unit
              and key not in matrix_bins]


def density(keys):
    free = sum(site_area[key] for key in keys)
    return sum(area[key] for key in keys) / free if free else 0.0


print(f"bins of {args.bin:g} um: {len(matrix_bins)} mostly matrix at {100 * density(matrix_bins):.1f}% "
      f"cell density, {len(other_bins)} others at {100 * density(other_bins):.1f}%")
print(f"matrix share of its bins' cell area: "
      f"{100 * sum(matrix_area[k] for k in matrix_bins) / max(1e-9, sum(area[k] for k in matrix_bins)):.1f}%")

print("density map (percent of row area, M marks a matrix bin), north at the top")
rows_y = sorted(set(key[1] for key in site_area), reverse=True)
cols_x = sorted(set(key[0] for key in site_area))
for y in rows_y:
    line = []
    for x in cols_x:
        key = (x, y)
        if site_area.get(key, 0) < 1:
            line.append("   .")
        else:
            mark = "M" if key in matrix_bins else " "
            line.append(f"{min(99, round(100 * area[key] / site_area[key])):3d}{mark}")
    print(f"{y * args.bin:6.0f} " + "".join(line))

# router violations
if args.drc:
    pattern = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)")
    violations = collections.Counter()
    by_layer = collections.Counter()
    parsed = 0
    with open(args.drc) as report:
        for line in report:
            match = pattern.search(line)
            if not match:
                continue
            parsed += 1
            x = (float(match.group(1)) + float(match.group(3))) / 2
            y = (float(match.group(2)) + float(match.group(4))) / 2
            key = (int(x * unit) // edge, int(y * unit) // edge)
            kind = "matrix" if key in matrix_bins else "other"
            violations[kind] += 1
            by_layer[(kind, match.group(5))] += 1
    if parsed == 0:
        sys.exit("diagnose_matrix: no violation parsed from the report")
    for kind, keys in (("matrix", matrix_bins), ("other", other_bins)):
        print(f"violations in {kind} bins: {violations[kind]} of {parsed} "
              f"({100 * violations[kind] / parsed:.1f}%), {violations[kind] / max(1, len(keys)):.0f} a bin; M2 "
              f"{by_layer[(kind, 'M2')]}, M3 {by_layer[(kind, 'M3')]}")


# broadcast nets and their buffer trees
def tree(net):
    nets = [net]
    buffers = 0
    index = 0
    while index < len(nets):
        for sink in loads(nets[index]):
            if is_buffer(sink):
                buffers += 1
                for term in sink.getITerms():
                    if term.isOutputSignal() and term.getNet() is not None:
                        nets.append(term.getNet())
        index += 1
    return nets, buffers


def routed_length(nets):
    total = 0
    for net in nets:
        wire = net.getWire()
        if wire is not None:
            total += wire.getLength()
    return total / unit


def hpwl(nets):
    total = 0
    for net in nets:
        box = None
        for term in net.getITerms():
            x, y = term.getInst().getLocation()
            if box is None:
                box = [x, y, x, y]
            else:
                box = [min(box[0], x), min(box[1], y), max(box[2], x), max(box[3], y)]
        if box:
            total += box[2] - box[0] + box[3] - box[1]
    return total / unit


# A broadcast is a net from a register or gate, with its buffer tree, that
# reaches 40 or more cells of the matrix.
groups = collections.defaultdict(lambda: [0, 0, [], 0])
for net in block.getNets():
    source = driver(net)
    if source is None or is_buffer(source) or net.getSigType() in ("POWER", "GROUND"):
        continue
    tree_nets, buffers = tree(net)
    reached = sum(1 for tree_net in tree_nets for sink in loads(tree_net) if sink.getName() in matrix)
    if reached < 40:
        continue
    if net.getSigType() == "CLOCK" or source.getMaster().getName().startswith("ICG"):
        label = "column clocks"
    elif is_register(source):
        label = re.sub(r"\\?\[\d+\\?\].*", "", source.getName()) + " registers"
    else:
        label = "gates (take selects and their decode)"
    group = groups[label]
    group[0] += 1
    group[1] += buffers
    group[2] += tree_nets
    group[3] += reached
total_length = 0.0
for label, (count, buffers, nets, reached) in sorted(groups.items()):
    length = routed_length(nets)
    total_length += length
    print(f"broadcast from {label}: {count} nets reaching {reached} matrix pins, {buffers} buffers, "
          f"routed {length / 1000:.1f} mm, HPWL {hpwl(nets) / 1000:.1f} mm")
print(f"broadcast nets routed {total_length / 1000:.1f} mm in all")

hold = sum(1 for inst in block.getInsts() if inst.getName().startswith("hold"))
hold_matrix = 0
for inst in block.getInsts():
    if not inst.getName().startswith("hold"):
        continue
    for term in inst.getITerms():
        if term.isOutputSignal() and term.getNet() is not None:
            if any(sink.getName().startswith("u_dep_matrix.") for sink in loads(term.getNet())):
                hold_matrix += 1
print(f"hold buffers {hold}, of which {hold_matrix} drive matrix registers directly")
