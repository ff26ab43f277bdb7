#!/usr/bin/env python3
"""Writes the design file of the changed copy, with its paths from the project root."""
import json
import os
import sys

source, out = sys.argv[1], sys.argv[2]
design = json.load(open(os.path.join(source, "design.json")))


def moved(path):
    return os.path.join(source, path)


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["data"] = [moved(path) for path in design["bench"]["data"]]
design["model"] = moved(design["model"])
with open(out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
