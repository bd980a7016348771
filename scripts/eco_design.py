#!/usr/bin/env python3
"""Prints the design description of a patched copy (build/eco/src) with its paths taken from the project's root.

usage: eco_design.py COPY
"""
import json
import os
import sys


def main(argv):
    if len(argv) != 1:
        sys.exit(__doc__)
    copy = argv[0].rstrip("/")
    with open(os.path.join(copy, "design.json")) as handle:
        design = json.load(handle)

    def moved(path):
        full = os.path.join(copy, path)
        if not os.path.exists(full):
            sys.exit(f"eco_design.py: {full} does not exist")
        return full

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    design["model"] = moved(design["model"])
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main(sys.argv[1:])
