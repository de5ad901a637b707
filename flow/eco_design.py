#!/usr/bin/env python3
"""Point a copy's design description at the copy.

Usage: eco_design.py DESIGN_JSON COPY_DIR

Paths in the design description are read from the project's root, so every
file, data folder, specification and model of the copy gets the copy's
folder in front, and each bench run is told where the copy's cases lie.
"""

import json
import sys


def main():
    path, copy = sys.argv[1], sys.argv[2].rstrip("/")
    with open(path) as handle:
        design = json.load(handle)

    def moved(name):
        return f"{copy}/{name}"

    design["files"] = [moved(name) for name in design["files"]]
    design["inc"] = [moved(name) for name in design["inc"]]
    design["spec"] = moved(design["spec"])
    design["model"] = moved(design["model"])
    bench = design["bench"]
    bench["files"] = [moved(name) for name in bench["files"]]
    bench["inc"] = [moved(name) for name in bench["inc"]]
    bench["data"] = [moved(name) for name in bench["data"]]
    bench["plusargs"] = [f"{run} +cases={copy}/tests/cases" for run in bench["plusargs"]]
    with open(path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
