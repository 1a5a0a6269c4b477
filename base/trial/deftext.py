# DEF sections and net entries, read as text so that untouched entries stay byte for byte

import re

ENTRY = re.compile(r"^\s*- (\S+)")


def read_lines(path):
    with open(path) as handle:
        return handle.readlines()


def section_bounds(lines, name):
    """Index of the section's header line and of its END line."""
    start = end = None
    for index, line in enumerate(lines):
        if start is None and line.startswith(name + " "):
            start = index
        elif start is not None and line.startswith("END " + name):
            end = index
            break
    if start is None or end is None:
        raise SystemExit(f"no {name} section")
    return start, end


def entries(lines, name):
    """Entries of a section as an ordered dict of name to its lines."""
    start, end = section_bounds(lines, name)
    found = {}
    current = None
    for line in lines[start + 1:end]:
        match = ENTRY.match(line)
        if match:
            current = match.group(1)
            found[current] = []
        if current is not None:
            found[current].append(line)
    return found


def write_section(lines, name, items):
    """The file's lines with one section rewritten from its entries."""
    start, end = section_bounds(lines, name)
    header = re.sub(r"\d+", str(len(items)), lines[start], count=1)
    body = [line for item in items.values() for line in item]
    return lines[:start] + [header] + body + lines[end:]


POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
PATH = re.compile(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)(?:\s+TAPER|\s+TAPERRULE\s+\S+|\s+STYLE\s+\d+)*\s+(.*)")


def wire_length(entry):
    """Centre-line length of an entry's paths by layer, in DEF units; vias and patches add none."""
    text = " ".join(line.strip() for line in entry)
    lengths = {}
    for piece in re.split(r"(?=\b(?:ROUTED|NEW|FIXED|COVER)\b)", text):
        match = PATH.match(piece)
        if not match:
            continue
        layer, rest = match.groups()
        rest = rest.split(" RECT ")[0]
        points = []
        for x, y in POINT.findall(rest):
            last = points[-1] if points else (None, None)
            points.append((int(last[0]) if x == "*" else int(x), int(last[1]) if y == "*" else int(y)))
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            lengths[layer] = lengths.get(layer, 0) + abs(x1 - x0) + abs(y1 - y0)
    return lengths


def connections(entry):
    """The entry's pins, up to its first option."""
    text = " ".join(line.strip() for line in entry)
    head = text.split(" + ")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def routing(entry):
    text = " ".join(line.strip() for line in entry)
    index = text.find(" + ROUTED")
    return text[index:] if index >= 0 else ""
