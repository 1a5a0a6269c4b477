#!/usr/bin/env python3
# A timing model's hold arc of one input against the block's worst endpoint, at every point of its table

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--model", required=True, help="the corner's Liberty model")
parser.add_argument("--points", required=True, help="points_CORNER.tsv of scripts/views/slew_points.tcl")
parser.add_argument("--port", required=True)
parser.add_argument("--edge", default="fall", choices=("fall", "rise"))
args = parser.parse_args()

text = open(args.model).read()
start = text.find(f'pin("{args.port}")')
if start < 0:
    sys.exit(f"slew_points_compare: no pin {args.port} in {args.model}")
arc = re.search(r"timing_type\s*:\s*hold_rising\s*;\s*(.*?)\n\s*\}\s*\n\s*\}", text[start:], re.S)
if not arc:
    sys.exit(f"slew_points_compare: no hold arc for {args.port}")
table = re.search(rf"{args.edge}_constraint\((\w+)\)\s*\{{\s*(?:index_1\(\"([^\"]*)\"\);\s*index_2\(\"([^\"]*)\"\);\s*)?"
                  r"values\(([^;]*)\);", arc.group(1), re.S)
if not table:
    sys.exit(f"slew_points_compare: no {args.edge}_constraint table for {args.port}")
template, index_1, index_2, values = table.groups()
if index_1 is None:
    found = re.search(rf"lu_table_template\({template}\)\s*\{{[^}}]*?index_1\(\"([^\"]*)\"\);\s*index_2\(\"([^\"]*)\"\);",
                      text, re.S)
    if not found:
        sys.exit(f"slew_points_compare: no template {template}")
    index_1, index_2 = found.groups()
clock_slews = [float(value) for value in index_1.split(",")]
data_slews = [float(value) for value in index_2.split(",")]
rows = [[float(value) for value in row.split(",")] for row in re.findall(r"\"([^\"]*)\"", values)]
if len(rows) != len(clock_slews) or any(len(row) != len(data_slews) for row in rows):
    sys.exit("slew_points_compare: the table's size does not match its indices")

block = {}
for number, line in enumerate(open(args.points), 1):
    fields = line.rstrip("\n").split("\t")
    if number == 1:
        continue
    if len(fields) != 7:
        sys.exit(f"slew_points_compare: cannot read line {number} of {args.points}")
    corner, edge, clock_slew, data_slew, endpoint, requirement, _ = fields
    if edge != args.edge or requirement == "":
        continue
    key = (round(float(clock_slew), 3), round(float(data_slew), 3))
    block[key] = max(block.get(key, (float("-inf"), "")), (float(requirement), endpoint))

differences = []
for row, clock_slew in zip(rows, clock_slews):
    for model_value, data_slew in zip(row, data_slews):
        key = (round(clock_slew, 3), round(data_slew, 3))
        if key not in block:
            sys.exit(f"slew_points_compare: no block figure at clock slew {clock_slew}, data slew {data_slew}")
        value, endpoint = block[key]
        differences.append((model_value - value, clock_slew, data_slew, model_value, value, endpoint))
low, high = min(differences), max(differences)
print(f"slew_points_compare: {args.port} {args.edge} hold, {len(differences)} points, model minus block "
      f"{low[0]:+.2f} to {high[0]:+.2f} ps")
print(f"slew_points_compare: at zero slew, model {differences[0][3]:.2f} ps, block {differences[0][4]:.2f} ps "
      f"at {differences[0][5]}")
