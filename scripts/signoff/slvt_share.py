#!/usr/bin/env -S openroad -python -no_splash -exit -threads 3
# SLVT cells as a share of all logic cells, against the specification's 28%

import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from common import FINAL_DEF, argument, finish, fail, main
from layout import Layout

CHECK = "slvt_share"
LIMIT = 0.28


def run():
    path = argument(1, FINAL_DEF)
    layout = Layout(CHECK, path)
    tags = layout.settings_list("kit(vt_tags)")
    names = layout.settings_list("kit(vt_names)")
    slvt_tag = tags[names.index("SLVT")]

    # Taps, fill and decap cells carry no logic and are left out of the count.
    counts = {tag: 0 for tag in tags}
    for inst in layout.block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or layout.is_physical(master):
            continue
        tag = master.getName().rsplit("_", 1)[-1]
        if tag not in counts:
            fail(CHECK, f"cell {inst.getName()} has master {master.getName()} of no known flavour")
        counts[tag] += 1

    total = sum(counts.values())
    if total == 0:
        fail(CHECK, f"cannot run: {path} has no logic cells")
    share = counts[slvt_tag] / total
    text = f"{share:.1%} SLVT ({counts[slvt_tag]} of {total} logic cells), limit {LIMIT:.0%}"
    finish(CHECK, "PASS" if share <= LIMIT else "FAIL", text)


main(CHECK, run)
