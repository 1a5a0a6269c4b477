#!/usr/bin/env python3
"""Moves the paths of a patched copy's design.json under the copy, for the ECO's sign-off."""

import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("--copy", required=True)
parser.add_argument("design")
arguments = parser.parse_args()

with open(arguments.design) as handle:
    design = json.load(handle)


def moved(path):
    return f"{arguments.copy}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["model"] = moved(design["model"])
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["data"] = [moved(path) for path in bench["data"]]

# The bench reads its cases from the copy
bench["plusargs"] = [f"{run} +cases={arguments.copy}/tests/cases/" for run in bench["plusargs"]]

with open(arguments.design, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
