#!/usr/bin/env python3
# Cells, nets and wire of the trial's DEF against the base's

import argparse
import re
import sys

sys.dont_write_bytecode = True

from deftext import connections, entries, read_lines, routing, wire_length

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True)
parser.add_argument("--trial", required=True)
parser.add_argument("--touched", required=True)
parser.add_argument("--drc", required=True, help="the router's report of the touched nets")
parser.add_argument("--out", required=True)
args = parser.parse_args()

base = read_lines(args.base)
trial = read_lines(args.trial)
with open(args.touched) as handle:
    touched = {line.strip() for line in handle if line.strip()}


# Cells
def placed(items):
    cells = {}
    for name, entry in items.items():
        text = " ".join(line.strip() for line in entry)
        master = text.split()[2]
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", text)
        cells[name] = (master, place.groups() if place else None)
    return cells


base_cells = placed(entries(base, "COMPONENTS"))
trial_cells = placed(entries(trial, "COMPONENTS"))
added = sorted(set(trial_cells) - set(base_cells))
removed = sorted(set(base_cells) - set(trial_cells))
common = set(base_cells) & set(trial_cells)
moved = sorted(name for name in common if base_cells[name][1] != trial_cells[name][1])
resized = sorted(name for name in common if base_cells[name][0] != trial_cells[name][0])

# Nets
base_nets = entries(base, "NETS")
trial_nets = entries(trial, "NETS")
new_nets = sorted(set(trial_nets) - set(base_nets))
gone_nets = sorted(set(base_nets) - set(trial_nets))
rerouted = sorted(name for name in set(base_nets) & set(trial_nets)
                  if routing(base_nets[name]) != routing(trial_nets[name]))
rewired = sorted(name for name in set(base_nets) & set(trial_nets)
                 if connections(base_nets[name]) != connections(trial_nets[name]))
untouched_changed = sorted(name for name in rerouted + rewired + new_nets + gone_nets if name not in touched)


# Wire by layer, over all nets and over the touched ones
def lengths(nets, names):
    total = {}
    for name in names:
        if name in nets:
            for layer, length in wire_length(nets[name]).items():
                total[layer] = total.get(layer, 0) + length
    return total


layers = [f"M{index}" for index in range(1, 10)]
base_all = lengths(base_nets, base_nets)
trial_all = lengths(trial_nets, trial_nets)
base_touched = lengths(base_nets, touched)
trial_touched = lengths(trial_nets, touched)

with open(args.drc) as handle:
    markers = sum(1 for line in handle if re.match(r"\s*violation type:", line))

lines = []
lines.append(f"cells added {len(added)}, removed {len(removed)}, moved {len(moved)}, resized {len(resized)}")
lines.append(f"nets touched {len(touched)}, new {len(new_nets)}, gone {len(gone_nets)}, "
             f"rerouted {len(rerouted)}, with other pins {len(rewired)}")
lines.append(f"untouched nets changed {len(untouched_changed)}")
lines.append(f"router markers {markers}")
lines.append("")
lines.append(f"{'layer':6} {'base um':>12} {'trial um':>12} {'change um':>10} {'touched before':>15} {'touched after':>14}")
for layer in layers:
    before = base_all.get(layer, 0) / 1000
    after = trial_all.get(layer, 0) / 1000
    lines.append(f"{layer:6} {before:12.1f} {after:12.1f} {after - before:10.1f} "
                 f"{base_touched.get(layer, 0) / 1000:15.1f} {trial_touched.get(layer, 0) / 1000:14.1f}")
for label, names in (("added", added), ("removed", removed), ("moved", moved), ("resized", resized),
                     ("untouched nets changed", untouched_changed)):
    for name in names[:20]:
        lines.append(f"{label}: {name}")

with open(args.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
failed = added or removed or moved or resized or untouched_changed or markers
sys.exit(1 if failed else 0)
