#!/usr/bin/env python3
"""Design file of the ECO top: the patched copy's own, with its paths into the copy."""
import json
import sys

design_path, source, constraints = sys.argv[1:4]
with open(design_path) as stream:
    design = json.load(stream)


def moved(path):
    return f"{source}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
design["flow"]["sdc"] = [f"{constraints}/{path.split('/')[-1]}" for path in design["flow"]["sdc"]]
json.dump(design, sys.stdout, indent=2)
print()
