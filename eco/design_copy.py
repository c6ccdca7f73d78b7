"""Writes the design file of a patched source copy, with its paths taken from the copy."""

import json
import sys

copy = sys.argv[1].rstrip("/")
design = json.load(open(f"{copy}/design.json"))


def moved(path):
    return f"{copy}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
for key in ("files", "inc", "data"):
    design["bench"][key] = [moved(path) for path in design["bench"][key]]
design["model"] = moved(design["model"])
design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]

json.dump(design, sys.stdout, indent=2)
print()
