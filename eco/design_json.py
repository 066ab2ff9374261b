#!/usr/bin/env python3
"""Writes the design description of a patched copy, with its paths seen from the project root."""
import json
import sys

source, prefix = sys.argv[1:3]
design = json.load(open(source))


def moved(path):
    return f"{prefix.rstrip('/')}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
for key in ("spec", "model"):
    design[key] = moved(design[key])
for macro in design["macros"]:
    macro["model"] = [moved(path) for path in macro["model"]]
design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]
json.dump(design, sys.stdout, indent=2)
print()
