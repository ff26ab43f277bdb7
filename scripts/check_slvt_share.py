#!/usr/bin/env python3
"""Share of SLVT cells in an ASAP7 netlist, against the specification's limit."""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.MULTILINE)
KEYWORDS = {"module", "assign", "input", "output", "inout", "wire", "reg", "endmodule"}
CELL = re.compile(r"[A-Za-z0-9_]+_ASAP7_75t_(SL|L|R|SRAM)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACROS = {"fakeram7_128x64"}
FLAVORS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="Verilog netlist")
    parser.add_argument("--max", type=float, default=28.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    with open(args.netlist) as netlist:
        text = netlist.read()

    counts = collections.Counter()
    unknown = collections.Counter()
    for master in INSTANCE.findall(text):
        cell = CELL.fullmatch(master)
        if master in KEYWORDS or master in MACROS or PHYSICAL.match(master):
            continue
        if cell:
            counts[FLAVORS[cell.group(1)]] += 1
        else:
            unknown[master] += 1
    if unknown:
        sys.exit(f"{args.netlist}: {sum(unknown.values())} instances of masters without a threshold voltage, "
                 f"such as {sorted(unknown)[0]}")
    total = sum(counts.values())
    if total == 0:
        sys.exit(f"{args.netlist}: no ASAP7 cells found")

    share = 100.0 * counts["SLVT"] / total
    flavors = ", ".join(f"{name} {counts[name]}" for name in ("LVT", "RVT", "SLVT", "SRAM") if counts[name])
    print(f"slvt {share:.1f}% of {total} cells ({flavors}), limit {args.max:g}%")
    if share > args.max:
        sys.exit(f"{args.netlist}: SLVT share {share:.1f}% is above {args.max:g}%")


if __name__ == "__main__":
    main()
