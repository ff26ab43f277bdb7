#!/usr/bin/env python3
"""Hold a placed pheasant_bru database and the flow's settings to the floorplan and scan targets."""

import argparse
import re
import sys
from collections import defaultdict

import odb
from openroad import Design, Tech

SETTINGS = (
    "DIE_WIDTH", "DIE_HEIGHT", "NOTCH_X_FRACTION", "NOTCH_Y_FRACTION", "CORE_EDGE_SPACE",
    "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER",
    "PLACED_UTILIZATION_MIN", "PLACED_UTILIZATION_MAX",
)
BANK_MASTER = "fakeram7_128x64"
CHAINS = 16
VERTICAL_EDGES = ("west", "east", "notch_west")
EDGE_LAYERS = {"horizontal": ("M4", "M6"), "vertical": ("M5", "M7")}
REGISTER_PORT = re.compile(r"^(csr_.*|reg_clk|reg_rst_n)$")
TEST_PORT = re.compile(r"^(test_mode|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$")
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")


class CannotRun(Exception):
    pass


class Results:
    def __init__(self):
        self.failures = 0

    def check(self, section, passed, text):
        print(f"{'PASS' if passed else 'FAIL'} {section}: {text}")
        if not passed:
            self.failures += 1

    def note(self, section, text):
        print(f"     {section}: {text}")


def snap(value, grid):
    return int(value / grid + 0.5) * grid


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            match = re.match(r"^([A-Z0-9_]+):\s*(.*)$", line)
            if not match:
                raise CannotRun(f"{path} line {number} is not 'NAME: value': {line}")
            settings[match.group(1)] = match.group(2).strip()
    missing = [name for name in SETTINGS if not settings.get(name)]
    if missing:
        raise CannotRun(f"{path} lacks {', '.join(missing)}")
    return settings


def read_pin_order(path):
    order = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            line = line.strip()
            if not line or line.startswith("#") or line == "pin,edge,index,layer":
                continue
            fields = line.split(",")
            if len(fields) != 4 or not fields[2].isdigit():
                raise CannotRun(f"{path} line {number} is not 'pin,edge,index,layer': {line}")
            order[fields[0]] = (fields[1], int(fields[2]), fields[3])
    if not order:
        raise CannotRun(f"{path} lists no pins")
    return order


def read_chains(path):
    chains = {}
    flops = defaultdict(list)
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "chain" and len(fields) == 5:
                chains[int(fields[1])] = (fields[2], int(fields[3]))
            elif fields[0] == "flop" and len(fields) == 4:
                flops[int(fields[1])].append((int(fields[2]), fields[3]))
            else:
                raise CannotRun(f"{path} line {number} is not understood: {line.strip()}")
    return chains, {index: [name for _, name in sorted(entries)] for index, entries in flops.items()}


class Outline:
    """The L from the settings, in database units."""

    def __init__(self, settings, dbu):
        width = snap(float(settings["DIE_WIDTH"]), 0.054)
        height = snap(float(settings["DIE_HEIGHT"]), 0.27)
        notch_x = snap(float(settings["NOTCH_X_FRACTION"]) * width, 0.054)
        notch_y = snap(float(settings["NOTCH_Y_FRACTION"]) * height, 0.27)
        self.width, self.height, self.notch_x, self.notch_y, self.space = (
            round(value * dbu) for value in (width, height, notch_x, notch_y, float(settings["CORE_EDGE_SPACE"])))

    def corners(self):
        return {(0, 0), (self.width, 0), (self.width, self.notch_y), (self.notch_x, self.notch_y),
                (self.notch_x, self.height), (0, self.height)}

    def core_area(self):
        inner_width = self.width - 2 * self.space
        inner_height = self.height - 2 * self.space
        return float(inner_width) * inner_height - float(self.width - self.notch_x) * (self.height - self.notch_y)

    def in_core(self, box):
        low = self.space
        if box.xMin() < low or box.yMin() < low:
            return False
        if box.xMax() > self.width - low or box.yMax() > self.height - low:
            return False
        return not (box.xMax() > self.notch_x - low and box.yMax() > self.notch_y - low)

    def edge(self, box):
        if box.xMax() > self.notch_x and box.yMax() > self.notch_y:
            return "notch"
        if box.xMin() == 0:
            return "west"
        if box.yMin() == 0:
            return "south"
        if box.xMax() == self.width:
            return "east"
        if box.yMax() == self.height:
            return "north"
        if box.xMax() == self.notch_x and box.yMin() >= self.notch_y:
            return "notch_west"
        if box.yMax() == self.notch_y and box.xMin() >= self.notch_x:
            return "notch_south"
        return "inside"


def overlaps(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def bus_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def check_outline(results, block, outline):
    polygon = block.getDieAreaPolygon()
    corners = {(point.getX(), point.getY()) for point in polygon.getPoints()}
    results.check("outline", corners == outline.corners(),
                  f"die corners {sorted(corners)}, expected the six-vertex L {sorted(outline.corners())}")

    rows = block.getRows()
    outside = [row.getName() for row in rows if not outline.in_core(row.getBBox())]
    results.check("rows", rows and not outside,
                  f"{len(rows)} rows, {len(outside)} outside the L's core {outside[:5]}")


def check_utilization(results, block, outline, settings, routed):
    # filler cells of the routed design take up space but are not logic
    area = sum(float(inst.getMaster().getWidth()) * inst.getMaster().getHeight() for inst in block.getInsts()
               if not inst.getMaster().isFiller())
    utilization = 100.0 * area / outline.core_area()
    figure = f"{utilization:.1f}% of the L's core ({outline.core_area() / 1e6:.1f} um2)"
    if routed:
        results.note("utilization", f"{figure}, routed, not judged: the band holds the placed design")
        return
    low = float(settings["PLACED_UTILIZATION_MIN"])
    high = float(settings["PLACED_UTILIZATION_MAX"])
    results.check("utilization", low <= utilization <= high, f"{figure}, placed, band {low:.1f} to {high:.1f}%")


def facing(inst):
    box = inst.getBBox()
    sides = set()
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = iterm.getBBox()
        if pin.xMin() == box.xMin():
            sides.add("west")
        elif pin.xMax() == box.xMax():
            sides.add("east")
        elif pin.yMin() == box.yMin():
            sides.add("south")
        elif pin.yMax() == box.yMax():
            sides.add("north")
        else:
            sides.add("inside")
    return sides


def off_track(block, inst):
    grid = block.findTrackGrid(block.getTech().findLayer("M4"))
    patterns = [grid.getGridPatternY(index) for index in range(grid.getNumGridPatternsY())] if grid else []
    missed = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = iterm.getBBox()
        center = (pin.yMin() + pin.yMax()) // 2
        if not any((center - origin) % step == 0 and 0 <= (center - origin) // step < count
                   for origin, count, step in patterns):
            missed.append(iterm.getMTerm().getName())
    return missed


def bank_numbers(insts):
    fields = [[int(number) for number in re.findall(r"\d+", inst.getName())] for inst in insts]
    for field in range(min(len(numbers) for numbers in fields)):
        values = [numbers[field] for numbers in fields]
        if sorted(values) == list(range(len(insts))):
            return dict(zip(values, insts))
    return None


def check_macros(results, block, outline, settings, dbu):
    tech = block.getDb().getTech()
    grid = tech.getManufacturingGrid() if tech.hasManufacturingGrid() else 1
    macros = [inst for inst in block.getInsts() if inst.getMaster().getName() == BANK_MASTER]
    banks = bank_numbers(macros) if len(macros) == 8 else None
    results.check("macros", banks is not None,
                  f"{len(macros)} {BANK_MASTER} instances numbered 0 to 7 by name")
    if banks is None:
        return

    for number, inst in sorted(banks.items()):
        box = inst.getBBox()
        x, y = inst.getLocation()
        west_group = number < 4
        expected = "east" if west_group else "west"
        sides = facing(inst)
        if west_group:
            beside = box.xMax() <= outline.notch_x and box.yMax() > outline.notch_y
        else:
            beside = box.yMax() <= outline.notch_y and box.xMin() >= outline.notch_x
        placed = inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER", "PLACED")
        missed = off_track(block, inst)
        # A FinFET bank is never turned by 90 degrees, whatever its pins face.
        upright = str(inst.getOrient()) in ("R0", "R180", "MX", "MY")
        results.check(f"bank {number}", upright and sides == {expected} and beside and placed
                      and outline.in_core(box) and x % grid == 0 and y % grid == 0 and not missed,
                      f"{inst.getName()} {inst.getOrient()} ({'upright' if upright else 'turned'}) "
                      f"at ({x / dbu:.3f}, {y / dbu:.3f}), pins facing "
                      f"{'/'.join(sorted(sides))} (expected {expected}), "
                      f"{'west' if west_group else 'south'} of the notch {'yes' if beside else 'no'}, "
                      f"{len(missed)} pins off the M4 tracks {missed[:3]}, "
                      f"status {inst.getPlacementStatus()}")

    for first in macros:
        for second in macros:
            if first.getName() < second.getName() and overlaps(first.getBBox(), second.getBBox()):
                results.check("macro overlap", False, f"{first.getName()} overlaps {second.getName()}")

    halo_x = round(float(settings["MACRO_ROWS_HALO_X"]) * dbu)
    halo_y = round(float(settings["MACRO_ROWS_HALO_Y"]) * dbu)
    halos = []
    for inst in macros:
        box = inst.getBBox()
        halos.append(odb.Rect(box.xMin() - halo_x, box.yMin() - halo_y, box.xMax() + halo_x, box.yMax() + halo_y))
    rows_in = [row.getName() for row in block.getRows() if any(overlaps(row.getBBox(), halo) for halo in halos)]
    cells_in = [inst.getName() for inst in block.getInsts()
                if inst.getMaster().getName() != BANK_MASTER and inst.isPlaced()
                and any(overlaps(inst.getBBox(), halo) for halo in halos)]
    results.check("keep-out", not rows_in and not cells_in,
                  f"halo {halo_x / dbu} x {halo_y / dbu} um: {len(rows_in)} rows and {len(cells_in)} cells inside "
                  f"{(rows_in + cells_in)[:5]}")


def check_pins(results, block, outline, pin_order):
    places = {}
    problems = []
    supply_layers = set()
    for bterm in block.getBTerms():
        name = bterm.getName()
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if bterm.getSigType() in ("POWER", "GROUND"):
            supply_layers.update(box.getTechLayer().getName() for box in boxes)
            continue
        if not boxes:
            problems.append(f"{name} is not placed")
            continue
        box = boxes[0]
        layer = box.getTechLayer()
        edge = outline.edge(box)
        places[name] = (edge, layer.getName(), (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
        direction = "horizontal" if edge in VERTICAL_EDGES else "vertical"
        if edge in ("notch", "inside", "north") or layer.getName() not in EDGE_LAYERS[direction]:
            problems.append(f"{name} on {layer.getName()} lies on the {edge} edge")
    results.check("pins placed", not problems, f"{len(places)} signal pins on M4 to M7 on the outline {problems[:5]}")
    results.check("supply pins", supply_layers == {"M7"}, f"supply pins on {sorted(supply_layers)}")

    def side(label, names, edge):
        wrong = [name for name in names if places[name][0] != edge]
        results.check(label, names and not wrong, f"{len(names)} pins on the {edge} edge, misplaced {wrong[:5]}")

    rules = {
        "rpt_": [name for name in places if name.startswith("rpt_")],
        "kc_": [name for name in places if name.startswith("kc_")],
        "rn_": [name for name in places if name.startswith("rn_")],
        "register": [name for name in places if REGISTER_PORT.match(name)],
        "test": [name for name in places if TEST_PORT.match(name)],
        "core": [name for name in places if name in ("core_clk", "core_rst_n")],
    }
    ruled = set().union(*rules.values())
    results.check("pin rules", ruled == set(places),
                  f"ports without a side {sorted(set(places) - ruled)[:5]}")

    side("reports", rules["rpt_"], "south")
    side("core clock and reset", rules["core"], "south")
    middle = [name for name in rules["core"] if abs(places[name][2] - outline.width / 2) > 0.1 * outline.width]
    results.check("core clock and reset", len(rules["core"]) == 2 and not middle,
                  f"within 10% of the south edge's middle, off {middle}")

    side("kill and clear", rules["kc_"], "west")
    queues = len([name for name in rules["kc_"] if name.startswith("kc_kill_valid")])
    tags = len([name for name in rules["kc_"] if name.startswith("kc_kill_mask")]) // max(queues, 1)
    heights = defaultdict(list)
    for name in rules["kc_"]:
        queue = bus_index(name) if "valid" in name else bus_index(name) // tags
        heights[queue].append(places[name][3])
    means = [sum(heights[queue]) / len(heights[queue]) for queue in range(queues)]
    results.check("kill and clear order", queues > 0 and means == sorted(means),
                  f"{queues} queues of {tags} tags, queue 0 at the south")

    order_problems = []
    if set(rules["rn_"]) != set(pin_order):
        order_problems.append(f"pin order and design differ: {sorted(set(rules['rn_']) ^ set(pin_order))[:5]}")
    along = defaultdict(list)
    for name in rules["rn_"]:
        if name not in pin_order:
            continue
        edge, index, layer = pin_order[name]
        if places[name][0] != edge or places[name][1] != layer:
            order_problems.append(f"{name} on {places[name][1]} at {places[name][0]}, ordered {layer} at {edge}")
        position = -places[name][3] if edge == "notch_west" else places[name][2]
        along[edge].append((index, position, name))
    for edge, entries in along.items():
        entries.sort()
        for before, after in zip(entries, entries[1:]):
            if after[1] <= before[1]:
                order_problems.append(f"{after[2]} is out of order after {before[2]} on {edge}")
    results.check("rename pin order", rules["rn_"] and not order_problems,
                  f"{len(rules['rn_'])} pins on the notch edges in the committed order {order_problems[:5]}")

    side("register port", rules["register"], "east")
    high = [name for name in rules["register"] if places[name][3] > outline.notch_y]
    results.check("register port", rules["register"] and not high, f"below the notch, above it {high[:5]}")
    side("test pins", rules["test"], "east")
    lowest_register = min((places[name][3] for name in rules["register"]), default=0)
    high = [name for name in rules["test"] if places[name][3] >= lowest_register]
    results.check("test pins", rules["test"] and not high, f"below the register port, above it {high[:5]}")


def wire_layers(net):
    layers = set()
    wire = net.getWire()
    if wire is None:
        return layers
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        kind = decoder.next()
        if kind == odb.dbWireDecoder.END_DECODE:
            break
        if kind in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                    odb.dbWireDecoder.VWIRE):
            layers.add(decoder.getLayer().getName())
        elif kind == odb.dbWireDecoder.TECH_VIA:
            layers.add(decoder.getTechVia().getTopLayer().getName())
        elif kind == odb.dbWireDecoder.VIA:
            layers.add(decoder.getVia().getTopLayer().getName())
    return layers


def check_layers(results, block, settings, routed_design):
    results.check("routing layers", settings["MIN_ROUTING_LAYER"] == "M2" and settings["MAX_ROUTING_LAYER"] == "M7",
                  f"MIN_ROUTING_LAYER {settings['MIN_ROUTING_LAYER']}, MAX_ROUTING_LAYER "
                  f"{settings['MAX_ROUTING_LAYER']}, expected M2 and M7")
    tech = block.getDb().getTech()
    top = tech.findLayer("M7").getRoutingLevel()
    above = set()
    routed = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for box in swire.getWires():
                    layer = box.getTechLayer() if not box.isVia() else None
                    if layer is not None and layer.getRoutingLevel() > top:
                        above.add(f"{net.getName()} {layer.getName()}")
            continue
        layers = wire_layers(net)
        routed += bool(layers)
        for name in layers:
            if tech.findLayer(name).getRoutingLevel() > top:
                above.add(f"{net.getName()} {name}")
    results.check("top layer", not above, f"{routed} routed signal nets, wires above M7 {sorted(above)[:5]}")
    if routed_design:
        results.check("routed nets", routed > 0, f"{routed} signal nets with wires in the routed design")


def sinks(net, seen=None):
    """Pins that a net reaches, through buffers and inverters."""
    reached = set()
    if net is None:
        return reached
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT":
            reached.add(("port", bterm.getName()))
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if BUFFER.match(inst.getMaster().getName()):
            for output in inst.getITerms():
                if output.isOutputSignal():
                    reached |= sinks(output.getNet())
        else:
            reached.add((inst.getName(), iterm.getMTerm().getName()))
    return reached


def clock_source(net, depth=0):
    """The port that clocks a net, through buffers, inverters and clock gates."""
    if net is None or depth > 64:
        return None
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm.getName()
    for iterm in net.getITerms():
        if not iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if CLOCK_GATE.match(master):
            return clock_source(inst.findITerm("CLK").getNet(), depth + 1)
        if BUFFER.match(master):
            for pin in inst.getITerms():
                if pin.isInputSignal():
                    return clock_source(pin.getNet(), depth + 1)
    return None


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


def check_chains(results, block, path, max_spread):
    declared, chains = read_chains(path)
    insts = {inst.getName(): inst for inst in block.getInsts()}
    problems = []
    if sorted(declared) != list(range(CHAINS)) or sorted(chains) != list(range(CHAINS)):
        problems.append(f"chains {sorted(declared)} declared, {sorted(chains)} listed")

    scan_enable = block.findBTerm("scan_en")
    enabled = sinks(scan_enable.getNet()) if scan_enable else set()
    listed = set()
    for index in range(CHAINS):
        names = chains.get(index, [])
        clock, length = declared.get(index, ("?", -1))
        expected_clock = "core_clk" if index < CHAINS - 1 else "reg_clk"
        if clock != expected_clock or length != len(names):
            problems.append(f"chain {index} declared {clock} x {length}, listed {len(names)} flops")
        scan_in = block.findBTerm(f"scan_in[{index}]")
        reached = sinks(scan_in.getNet()) if scan_in else set()
        for position, name in enumerate(names):
            inst = insts.get(name)
            if inst is None or inst.findITerm("SI") is None:
                problems.append(f"chain {index} flop {name} is not a scan flop in the design")
                break
            if name in listed:
                problems.append(f"{name} is on two chains")
            listed.add(name)
            if (name, "SI") not in reached:
                problems.append(f"chain {index} breaks before {name} (position {position})")
                break
            if (name, "SE") not in enabled:
                problems.append(f"{name} SE is not driven by scan_en")
            if clock_source(inst.findITerm("CLK").getNet()) != expected_clock:
                problems.append(f"{name} on chain {index} is not clocked by {expected_clock}")
            reached = sinks(output_net(inst))
        else:
            if names and ("port", f"scan_out[{index}]") not in reached:
                problems.append(f"chain {index} does not reach scan_out[{index}]")

    flops = {inst.getName() for inst in block.getInsts()
             if inst.getMaster().isSequential() and inst.findITerm("CLK") is not None
             and not CLOCK_GATE.match(inst.getMaster().getName()) and inst.getMaster().getName() != BANK_MASTER}
    off_chain = sorted(flops - listed)
    if off_chain:
        problems.append(f"{len(off_chain)} flops on no chain, e.g. {off_chain[:3]}")

    lengths = [len(chains.get(index, [])) for index in range(CHAINS - 1)]
    spread = max(lengths) - min(lengths) if lengths else -1
    results.check("scan chains", not problems and 0 <= spread <= max_spread,
                  f"{len(listed)} flops, core_clk chains of {min(lengths)} to {max(lengths)} "
                  f"(spread at most {max_spread}), reg_clk chain of {len(chains.get(CHAINS - 1, []))} {problems[:5]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--settings", required=True, help="'NAME: value' lines, as make print-NAME writes them")
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--chains", help="chain list of the scan stitch")
    parser.add_argument("--routed", action="store_true", help="report the utilization without judging it")
    parser.add_argument("--chain-spread", type=int, default=2,
                        help="largest difference in length between two core_clk chains")
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        pin_order = read_pin_order(args.pin_order)
        tech = Tech()
        design = Design(tech)
        design.readDb(args.odb)
        block = design.getBlock()
        if block is None:
            raise CannotRun(f"{args.odb} holds no design")
    except (OSError, RuntimeError, CannotRun) as error:
        print(f"FAIL floorplan check cannot run: {error}")
        return 2

    results = Results()
    dbu = block.getDbUnitsPerMicron()
    outline = Outline(settings, dbu)
    check_outline(results, block, outline)
    check_utilization(results, block, outline, settings, args.routed)
    check_macros(results, block, outline, settings, dbu)
    check_pins(results, block, outline, pin_order)
    check_layers(results, block, settings, args.routed)
    if args.chains:
        try:
            check_chains(results, block, args.chains, args.chain_spread)
        except (OSError, CannotRun) as error:
            results.check("scan chains", False, f"cannot run: {error}")
    else:
        results.note("scan chains", "not checked, no chain file given")

    print(f"floorplan check: {'FAIL' if results.failures else 'PASS'} ({results.failures} failed)")
    return 1 if results.failures else 0


if __name__ == "__main__":
    sys.exit(main())
