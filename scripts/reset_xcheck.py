#!/usr/bin/env python3
"""Four-state reset simulation in Icarus: every control output must be known from its reset edge on."""

import argparse
import json
import os
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import simulation  # noqa: E402

BENCH = "tests/cases/reset_xcheck/reset_xcheck_tb.sv"
CLOCK_GATE_MODEL = "tests/cases/reset_xcheck/clock_gate_model.v"
RAM_MODEL = "sram/fakeram7_128x64.sv"
CLOCK_GATE = "ICGx1_ASAP7_75t_R"
OUTPUTS = ("kc_kill_valid", "kc_clear_valid", "kc_kill_mask", "kc_clear_mask", "rn_grant_valid",
           "rn_grant_tag", "rn_clear_valid", "rn_clear_mask", "rn_restore_valid", "csr_ack", "csr_rdata")


class CheckError(Exception):
    pass


def clock_gate_models(model, masters, work):
    """Copy the clock gate model to every Vt flavor of it that the netlist uses."""
    text = pathlib.Path(model).read_text()
    if not re.search(rf"\bmodule {CLOCK_GATE}\b", text):
        raise CheckError(f"{model} has no module {CLOCK_GATE}")
    stem = CLOCK_GATE[:-len("R")]
    flavors = sorted({CLOCK_GATE} | {master for master in masters if re.fullmatch(rf"{stem}(L|R|SL)", master)})
    path = work / "clock_gates.v"
    path.write_text("\n".join(re.sub(rf"\b{CLOCK_GATE}\b", flavor, text) for flavor in flavors))
    return str(path), set(flavors)


def design_sources(root, netlist, work, flow_home, clock_gate_model):
    if not netlist:
        with open(root / "design.json") as handle:
            design = json.load(handle)
        return [str(root / name) for name in design["files"]] + [clock_gate_model], "RTL"

    text = pathlib.Path(netlist).read_text()
    masters = simulation.netlist_masters(text)
    gates, replaced = clock_gate_models(clock_gate_model, masters, work)
    library = work / "cells.v"
    missing = simulation.write_library(flow_home, masters, library, replaced=replaced)
    missing = [master for master in missing if master != "fakeram7_128x64"]
    if missing:
        raise CheckError(f"no model for {', '.join(missing)}")
    return [netlist, str(library), gates], f"netlist {netlist}"


def check(args):
    root = pathlib.Path(args.root)
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    flow_home = args.flow_home or os.environ.get("FLOW_HOME", "")
    if args.netlist and not flow_home:
        raise CheckError("FLOW_HOME is not set")

    if not pathlib.Path(args.clock_gate_model).is_file():
        raise CheckError(f"{args.clock_gate_model} not found")
    sources, design = design_sources(root, args.netlist, work, flow_home, args.clock_gate_model)
    sources += [args.ram_model, args.bench]
    for source in sources:
        if not pathlib.Path(source).is_file():
            raise CheckError(f"{source} not found")

    image = work / "reset_xcheck.vvp"
    command = ["iverilog", "-g2012", "-gsupported-assertions", "-s", "reset_xcheck_tb", "-o", str(image)]
    simulation.run(command + sources, work / "compile.log", args.timeout)
    output = simulation.run(["vvp", "-n", str(image)], work / "simulation.log", args.timeout)

    unknown = []
    checked = {}
    summary = None
    for line in output.splitlines():
        if match := re.fullmatch(r"UNKNOWN (\S+) after (\S+) edge (\d+)", line):
            unknown.append(match.groups())
        elif match := re.fullmatch(r"CHECKED (\S+) (\d+)", line):
            if match.group(1) in checked:
                raise CheckError(f"{match.group(1)} reported twice as checked")
            checked[match.group(1)] = int(match.group(2))
        elif match := re.fullmatch(r"SUMMARY first_edge (\d+) core_cycles (\d+) reg_cycles (\d+) core_release (\d+) "
                                   r"reg_release (\d+) unknown_outputs (\d+)", line):
            summary = match
        elif not re.fullmatch(r"\S+:\d+: \$finish called at .*", line):
            raise CheckError(f"unparsed simulation line: {line}")
    if not summary:
        raise CheckError("the simulation ended without its summary line")
    first_edge, core_cycles, reg_cycles, core_release, reg_release, unknown_outputs = \
        (int(value) for value in summary.groups())
    strange = sorted({name for name, _, _ in unknown} - set(OUTPUTS))
    if strange or unknown_outputs != len(unknown):
        raise CheckError(f"unparsed report of unknown outputs {strange or unknown_outputs}")

    # every listed output must have been looked at, not merely left unreported
    unlisted = sorted(set(checked) - set(OUTPUTS))
    if unlisted:
        raise CheckError(f"the testbench checked outputs that are not listed: {', '.join(unlisted)}")
    unchecked = [name for name in OUTPUTS if checked.get(name, 0) == 0]
    if unchecked:
        raise CheckError(f"listed outputs never checked by the testbench: {', '.join(unchecked)}")

    for name, clock, edge in unknown:
        print(f"reset x-check: {name} unknown after {clock} edge {edge}")
    figures = (f"{design}, {len(checked)} control outputs checked from rising edge {first_edge} after the reset "
               f"pins fell, in {core_cycles} core_clk cycles (core_rst_n released after edge {core_release}) "
               f"and {reg_cycles} reg_clk cycles (reg_rst_n released after edge {reg_release})")
    if unknown or core_cycles == 0 or reg_cycles == 0:
        print(f"reset x-check: FAIL, {len(unknown)} outputs unknown, {figures}")
        return 1
    print(f"reset x-check: PASS, {figures}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", default=".", help="folder holding design.json and the RTL it names")
    parser.add_argument("--netlist", help="simulate this netlist with the kit's cell models instead of the RTL")
    parser.add_argument("--bench", default=BENCH)
    parser.add_argument("--clock-gate-model", default=CLOCK_GATE_MODEL)
    parser.add_argument("--ram-model", default=RAM_MODEL)
    parser.add_argument("--work", default="build/own/reset_xcheck", help="folder for the library and logs")
    parser.add_argument("--flow-home", help="ORFS flow folder, else $FLOW_HOME")
    parser.add_argument("--timeout", type=int, default=120, help="seconds for each of compile and simulation")
    args = parser.parse_args()

    try:
        return check(args)
    except (CheckError, simulation.SimulationError, OSError, KeyError, ValueError) as error:
        print(f"reset x-check: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
