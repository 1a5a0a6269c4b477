# Regular wire of a DEF net entry, as sets of segments, vias and patches

import re

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def shapes(entry):
    """Segments (layer, x0, y0, x1, y1), vias (name, x, y) and patches (layer, x, y, rect) of a net."""
    text = " ".join(line.strip() for line in entry)
    index = text.find(" + ROUTED")
    if index < 0:
        return set(), set(), set()
    text = text[index + 3:]
    text = re.split(r" \+ (?!ROUTED|NEW)", text)[0].rstrip(" ;")
    segments, vias, patches = set(), set(), set()
    for piece in re.split(r"\b(?:ROUTED|NEW)\b", text):
        words = piece.split()
        if not words:
            continue
        layer = words[0]
        rest = " ".join(words[1:])
        rest = re.sub(r"\b(TAPER|TAPERRULE \S+|STYLE \d+|MASK \d+)\b", "", rest)
        rect = re.search(r"RECT\s*\(([^)]*)\)", rest)
        tokens = re.findall(r"\([^)]*\)|[A-Za-z_]\S*", re.sub(r"RECT\s*\([^)]*\)", "", rest))
        points = []
        last = (None, None)
        for token in tokens:
            if token.startswith("("):
                x, y = token.strip("()").split()[:2]
                point = (int(last[0]) if x == "*" else int(x), int(last[1]) if y == "*" else int(y))
                if points:
                    (x0, y0), (x1, y1) = points[-1], point
                    if (x0, y0) != (x1, y1):
                        segments.add((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                points.append(point)
                last = point
            else:
                if not points:
                    raise SystemExit(f"kept_wires: a via without a point in '{piece.strip()[:80]}'")
                vias.add((token, *points[-1]))
        if rect and points:
            patches.add((layer, *points[-1], rect.group(1).strip()))
    return segments, vias, patches


def covered(segment, pool):
    """Whether a segment lies within the union of the collinear segments of a pool."""
    layer, x0, y0, x1, y1 = segment
    if y0 == y1:
        spans = sorted((a, c) for lay, a, b, c, d in pool if lay == layer and b == d == y0)
        low, high = x0, x1
    else:
        spans = sorted((b, d) for lay, a, b, c, d in pool if lay == layer and a == c == x0)
        low, high = y0, y1
    reach = low
    for start, end in spans:
        if start <= reach:
            reach = max(reach, end)
        if reach >= high:
            return True
    return reach >= high
