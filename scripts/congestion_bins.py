#!/usr/bin/env python3
"""Gcell edges over capacity in the global router's congestion report, summed in bins."""
import argparse
import collections
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--bin", type=float, default=5.7, help="bin size in um (10 gcells)")
    parser.add_argument("--top", type=int, default=5)
    args = parser.parse_args()

    text = open(args.report).read()
    blocks = [block for block in text.split("violation type:")[1:]]
    if not blocks:
        sys.exit(f"congestion_bins: no entries in {args.report}")
    edges = collections.Counter()
    over_by = collections.Counter()
    tracks = 0
    for block in blocks:
        usage = re.search(r"capacity:(\d+) usage:(\d+) congestion:(\d+)", block)
        box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", block)
        if not usage or not box:
            sys.exit(f"congestion_bins: unparsed entry in {args.report}: {block[:80]!r}")
        over = int(usage.group(3))
        x = (float(box.group(1)) + float(box.group(3))) / 2
        y = (float(box.group(2)) + float(box.group(4))) / 2
        edges[(int(x // args.bin), int(y // args.bin))] += 1
        over_by[min(over, 3)] += 1
        tracks += over
    print(f"edges {len(blocks)}  over by 1, 2, 3+: {over_by[1]}, {over_by[2]}, {over_by[3]}  tracks over {tracks}")
    for (column, row), count in edges.most_common(args.top):
        print(f"bin x {column * args.bin:.1f}-{(column + 1) * args.bin:.1f} "
              f"y {row * args.bin:.1f}-{(row + 1) * args.bin:.1f}: {count} edges")


if __name__ == "__main__":
    main()
