#!/usr/bin/env python3
"""Shift patterns through every scan chain of a netlist in Icarus and check each flop and scan_out."""

import argparse
import os
import pathlib
import re
import shutil
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import simulation  # noqa: E402

CHAINS = 16
CORE_CHAINS = 15
BENCH = "tests/cases/scan_shift/scan_shift_tb.sv"
RAM = "fakeram7_128x64"

PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_$]*)\s*;", re.MULTILINE)
CHAIN_REPORT = re.compile(r"^CHAIN (\d+) length (\d+) compared (\d+) flop_checks (\d+) flop_errors (\d+) "
                          r"first_position (-?\d+) first_cycle (-?\d+) out_checks (\d+) out_errors (\d+) "
                          r"first_out_cycle (-?\d+)$", re.MULTILINE)
DONE = re.compile(r"^DONE cycles (\d+) flop_checks (\d+) out_checks (\d+)$", re.MULTILINE)


class CheckError(Exception):
    pass


def plain_name(name):
    return name.replace("\\", "")


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def read_chains(path):
    declared = {}
    flops = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "chain" and len(fields) == 5 and fields[1].isdigit() and fields[3].isdigit() \
                    and fields[4] in ("0", "1"):
                declared[int(fields[1])] = (fields[2], int(fields[3]), int(fields[4]))
            elif fields[0] == "flop" and len(fields) == 4 and fields[1].isdigit() and fields[2].isdigit():
                positions = flops.setdefault(int(fields[1]), {})
                if int(fields[2]) in positions:
                    raise CheckError(f"{path}:{number}: position {fields[2]} of chain {fields[1]} given twice")
                positions[int(fields[2])] = plain_name(fields[3])
            else:
                raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")

    if sorted(declared) != list(range(CHAINS)):
        raise CheckError(f"{path}: chains {sorted(declared)}, expected 0 to {CHAINS - 1}")
    if set(flops) - set(declared):
        raise CheckError(f"{path}: flops on undeclared chains {sorted(set(flops) - set(declared))}")

    chains = []
    seen = set()
    for index in range(CHAINS):
        clock, length, inverting = declared[index]
        expected_clock = "core_clk" if index < CORE_CHAINS else "reg_clk"
        if clock != expected_clock:
            raise CheckError(f"{path}: chain {index} is on {clock}, expected {expected_clock}")
        positions = flops.get(index, {})
        if length == 0 or sorted(positions) != list(range(length)):
            raise CheckError(f"{path}: chain {index} lists {len(positions)} flops at positions that do not "
                             f"run from 0 to its length {length} less one")
        names = [positions[position] for position in range(length)]
        for name in names:
            if name in seen:
                raise CheckError(f"{path}: {name} stands on a chain twice")
            seen.add(name)
        chains.append((length, inverting, names))
    return chains


def read_netlist(text, top):
    start = re.search(rf"^\s*module\s+{re.escape(top)}\b", text, re.MULTILINE)
    if not start:
        raise CheckError(f"module {top} not found")
    body = text[start.end():text.find("endmodule", start.end())]
    ports = {name: abs(int(msb) - int(lsb)) + 1 if msb else 1 for _, msb, lsb, name in PORT.findall(body)}
    cells = {}
    for master, name in simulation.INSTANCE.findall(body):
        if master not in simulation.KEYWORDS:
            cells[plain_name(name)] = master
    return ports, cells


def write_includes(work, chains):
    max_length = max(length for length, _, _ in chains)
    max_length += max_length % 2
    sizes = [f"localparam int MAX_LENGTH = {max_length};", "",
             "function automatic int chain_length(int chain);", "  case (chain)"]
    sizes += [f"    {index}: return {length};" for index, (length, _, _) in enumerate(chains)]
    sizes += ["  endcase", "  return 0;", "endfunction", "",
              "function automatic logic chain_inverting(int chain);", "  case (chain)"]
    sizes += [f"    {index}: return 1'b{inverting};" for index, (_, inverting, _) in enumerate(chains)]
    sizes += ["  endcase", "  return 1'b0;", "endfunction"]
    (work / "scan_chain_sizes.svh").write_text("\n".join(sizes) + "\n")

    flops = ["task automatic sample_states();"]
    for index, (_, _, names) in enumerate(chains):
        flops += [f"  state[{index}][{position}] = dut.{verilog_name(name)}.QN;" for position, name in enumerate(names)]
    flops.append("endtask")
    (work / "scan_chain_flops.svh").write_text("\n".join(flops) + "\n")


def check(args):
    flow_home = args.flow_home or os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set")
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # the flow may write a new netlist meanwhile, so the run keeps a copy
    netlist = work / "netlist.v"
    shutil.copyfile(args.netlist, netlist)
    text = netlist.read_text()
    chains = read_chains(args.chains)
    ports, cells = read_netlist(text, args.top)

    widths = {"core_clk": 1, "reg_clk": 1, "scan_en": 1, "test_mode": 1, "scan_in": CHAINS, "scan_out": CHAINS}
    for name, width in widths.items():
        if ports.get(name) != width:
            raise CheckError(f"{args.netlist}: port {name} is missing or not {width} bits wide")
    listed = {name for _, _, names in chains for name in names}
    absent = sorted(listed - set(cells))
    if absent:
        raise CheckError(f"{args.chains}: {len(absent)} flops are not in the netlist, the first {absent[0]}")
    not_scan = sorted(name for name in listed if not cells[name].startswith("SDFH"))
    if not_scan:
        raise CheckError(f"{args.chains}: {not_scan[0]} is a {cells[not_scan[0]]}, not a scan flop")
    unchained = sorted(name for name, master in cells.items() if master.startswith("SDFH") and name not in listed)
    if unchained:
        raise CheckError(f"{len(unchained)} scan flops are on no chain, the first {unchained[0]}")

    library = work / "cells.v"
    missing = simulation.write_library(flow_home, set(cells.values()), library)
    missing = [master for master in missing if master != RAM]
    if missing:
        raise CheckError(f"no model for {', '.join(missing)}")
    write_includes(work, chains)

    image = work / "scan_shift.vvp"
    sources = [args.bench, str(netlist), str(library), args.ram_model]
    simulation.run(["iverilog", "-g2012", "-I", str(work), "-s", "scan_shift_tb", "-o", str(image)] + sources,
                   work / "compile.log", args.timeout)
    output = simulation.run(["vvp", "-n", str(image)], work / "simulation.log", args.timeout)

    reports = [[int(value) for value in report] for report in CHAIN_REPORT.findall(output)]
    done = DONE.search(output)
    if not done or sorted(report[0] for report in reports) != list(range(CHAINS)):
        raise CheckError(f"the simulation ended without its summary of each chain, see {work / 'simulation.log'}")
    reports = {report[0]: report[1:] for report in reports}
    cycles, flop_checks, out_checks = (int(value) for value in done.groups())

    # The bench compares each flop in every cycle from the one that fills
    # it, and scan_out from the cycle that fills the chain. Its counts must
    # be those, or a chain or a flop was left out.
    wrong = 0
    unchecked = 0
    lengths = []
    flops = 0
    for index in range(CHAINS):
        length, compared, flop_count, flop_errors, position, cycle, out_count, out_errors, out_cycle = reports[index]
        if length != chains[index][0]:
            raise CheckError(f"chain {index} was simulated at length {length}")
        lengths.append(length)
        flops += compared
        filling = min(cycles, length)
        expected_flops = filling * (filling + 1) // 2 + max(cycles - length, 0) * length
        filled = max(cycles - length + 1, 0)
        if compared != length or flop_count != expected_flops or out_count != filled:
            print(f"scan shift: chain {index} compared {compared} of {length} flops, {flop_count} of "
                  f"{expected_flops} flop states and {out_count} of {filled} scan_out bits")
            unchecked += 1
        if flop_errors:
            print(f"scan shift: chain {index} position {position} ({chains[index][2][position]}) wrong in "
                  f"cycle {cycle}, {flop_errors} flop states wrong")
        if out_errors:
            print(f"scan shift: chain {index} scan_out wrong in cycle {out_cycle}, {out_errors} bits wrong")
        wrong += flop_errors + out_errors
    if sum(report[2] for report in reports.values()) != flop_checks or \
            sum(report[6] for report in reports.values()) != out_checks:
        raise CheckError(f"the chains' counts do not add up to the simulation's totals, see {work / 'simulation.log'}")

    figures = (f"{len(reports)} chains, {flops} flops, core_clk chains of {min(lengths[:CORE_CHAINS])} to "
               f"{max(lengths[:CORE_CHAINS])}, reg_clk chain of {lengths[CORE_CHAINS]}, {cycles} shift cycles, "
               f"{out_checks} scan_out bits and {flop_checks} flop states checked")
    if wrong or unchecked:
        print(f"scan shift: FAIL, {wrong} mismatches, {unchecked} of {CHAINS} chains not wholly compared, {figures}")
        return 1
    print(f"scan shift: PASS, {figures}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="placed or routed Verilog netlist")
    parser.add_argument("--chains", required=True, help="chain file written by the scan stitch")
    parser.add_argument("--ram-model", default="sram/fakeram7_128x64.sv")
    parser.add_argument("--bench", default=BENCH)
    parser.add_argument("--top", default="pheasant_bru")
    parser.add_argument("--work", default="build/own/scan_shift", help="folder for the library, bench files and logs")
    parser.add_argument("--flow-home", help="ORFS flow folder, else $FLOW_HOME")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each of compile and simulation")
    args = parser.parse_args()

    try:
        return check(args)
    except (CheckError, simulation.SimulationError, OSError) as error:
        print(f"scan shift: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
