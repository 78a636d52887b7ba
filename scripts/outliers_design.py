#!/usr/bin/env python3
"""Writes the design file of the patched copy, with every path pointing into that copy."""

import json
import pathlib
import sys

sources = pathlib.Path(sys.argv[1])
design = json.loads((sources / "design.json").read_text())


def moved(path):
    return str(sources / path)


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["model"] = moved(design["model"])
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]
bench["data"] = [moved(path) for path in bench["data"]]

# The bench opens its vectors from the project's root, so it is told where the patched ones are.
bench["defines"] = {"CASE_DIR": f'"{moved("tests/cases")}/"'}
json.dump(design, sys.stdout, indent=2)
print()
