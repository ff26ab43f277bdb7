#!/usr/bin/env python3
"""Power of the cells that the ECO added, from signoff's per-instance power table."""
import argparse
import csv
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--instances", required=True, help="power/instances.tsv of a signoff run")
parser.add_argument("--cells", required=True, help="the ECO's list of added cells, one a line")
args = parser.parse_args()

added = set()
for line in open(args.cells):
    if line.strip():
        added.add(line.strip().replace("\\", ""))
if not added:
    sys.exit("FAIL %s lists no cells" % args.cells)

total = 0.0
share = 0.0
found = set()
with open(args.instances) as handle:
    rows = csv.DictReader(handle, delimiter="\t")
    for column in ("instance", "total_w"):
        if column not in rows.fieldnames:
            sys.exit("FAIL %s has no column %s" % (args.instances, column))
    for row in rows:
        try:
            power = float(row["total_w"])
        except ValueError:
            sys.exit("FAIL unreadable power of %s: %r" % (row["instance"], row["total_w"]))
        total += power
        name = row["instance"].replace("\\", "")
        if name in added:
            share += power
            found.add(name)
missing = added - found
if missing:
    sys.exit("FAIL %d added cells have no power row, such as %s" % (len(missing), sorted(missing)[0]))
print("power share: %d added cells draw %.4f mW of the %.3f mW in the instance table (%.3f%%)"
      % (len(added), share * 1e3, total * 1e3, 100.0 * share / total))
