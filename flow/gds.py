# GDS merge of the routed DEF with the cell and SRAM layouts, in KLayout

import argparse
import re
import sys

import klayout.db as kdb


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as lef:
            for line in lef:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    names.add(match.group(1))
    return names


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file")
parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
parser.add_argument("--gds", action="append", required=True)
parser.add_argument("--allow-empty", default="^$", help="cells that may have no layout")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Routed design
# The technology's layer map and LEF/DEF options are kept, and its LEF list is replaced
# by ours, so nothing is read relative to the DEF's folder.
technology = kdb.Technology()
technology.load(args.tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = args.lef
config.read_lef_with_def = False
options.lefdef_config = config
layout = kdb.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# Cell layouts
libraries = []
for path in args.gds:
    library = kdb.Layout()
    library.read(path)
    libraries.append((path, library))

macros = lef_macros(args.lef)
allow_empty = re.compile(args.allow_empty)
missing = []
merged = 0
empty = 0
for cell in list(layout.each_cell()):
    name = cell.name
    if cell.cell_index() == top.cell_index() or name not in macros:
        continue
    source = None
    for path, library in libraries:
        if library.has_cell(name):
            source = library.cell(name)
            break
    cell.clear()
    if source is not None:
        cell.copy_tree(source)
        merged += 1
    elif allow_empty.search(name):
        empty += 1
    else:
        missing.append(name)

if missing:
    print("gds: no layout for " + " ".join(sorted(missing)), file=sys.stderr)
    sys.exit(1)

# Orphans left by the LEF views
for cell in list(layout.each_cell()):
    if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0 and cell.name not in macros:
        cell.delete()

layout.write(args.out)
print(f"gds: {args.out}, top {top.name}, {merged} cells from their layouts, {empty} left empty")
