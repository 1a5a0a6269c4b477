#!/usr/bin/env python3
# Touched nets' wiring from the scratch session spliced into the patched DEF

import argparse
import sys

sys.dont_write_bytecode = True

from deftext import connections, entries, read_lines, routing, write_section

parser = argparse.ArgumentParser()
parser.add_argument("--patched", required=True)
parser.add_argument("--routed", required=True)
parser.add_argument("--touched", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.touched) as handle:
    touched = [line.strip() for line in handle if line.strip()]

patched = read_lines(args.patched)
routed = read_lines(args.routed)
nets = entries(patched, "NETS")
routed_nets = entries(routed, "NETS")

# Nets
# The scratch session wrote the held nets as special wiring, so in its NETS section only
# the touched nets carry a route.
missing = [name for name in touched if name not in routed_nets or name not in nets]
if missing:
    sys.exit(f"splice: {len(missing)} touched nets missing from a DEF, first {missing[0]}")
extra = [name for name, entry in routed_nets.items() if name not in set(touched) and routing(entry)]
if extra:
    sys.exit(f"splice: {len(extra)} held nets have a route in the routed DEF, first {extra[0]}")
unrouted = 0
for name in touched:
    if connections(routed_nets[name]) != connections(nets[name]):
        sys.exit(f"splice: net {name} has other pins in the routed DEF")
    if not routing(routed_nets[name]):
        unrouted += 1
        if len(connections(nets[name])) > 1:
            sys.exit(f"splice: touched net {name} has no route")
    nets[name] = routed_nets[name]
lines = write_section(patched, "NETS", nets)

# Vias
# The router may make vias of its own, which the patched DEF does not define yet.
vias = entries(lines, "VIAS")
added = 0
for name, entry in entries(routed, "VIAS").items():
    if name not in vias:
        vias[name] = entry
        added += 1
    elif vias[name] != entry:
        sys.exit(f"splice: via {name} differs between the two DEFs")
lines = write_section(lines, "VIAS", vias)

with open(args.out, "w") as handle:
    handle.writelines(lines)
print(f"splice: {len(touched) - unrouted} nets spliced, {unrouted} left without a route (one pin or none), "
      f"{added} vias added, into {args.out}")
