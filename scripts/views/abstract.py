# Strict readers for the block's LEF abstract and for the pins and tracks of its DEF

import re


class ParseError(Exception):
    pass


def microns_to_dbu(text, dbu, where):
    value = float(text) * dbu
    if abs(value - round(value)) > 1e-6:
        raise ParseError(f"{where}: {text} is off the database grid")
    return round(value)


def read_lef(path, dbu=1000):
    """Macro size, pins and obstructions of a one-macro LEF, in database units.

    Every line must be one that the abstract writer gives; any other fails."""
    macro = {"name": None, "size": None, "pins": {}, "obstructions": []}
    section = None
    pin = None
    layer = None
    rule_width = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            where = f"{path} line {number}"
            if not line or line.startswith("#"):
                continue
            words = line.split()
            if section is None:
                if re.fullmatch(r"VERSION \S+ ;|BUSBITCHARS \"\[\]\" ;|DIVIDERCHAR \"/\" ;|UNITS|END UNITS|END LIBRARY",
                                line):
                    continue
                if re.fullmatch(r"DATABASE MICRONS \d+ ;", line):
                    if int(words[2]) != dbu:
                        raise ParseError(f"{where}: {words[2]} database units, not {dbu}")
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    macro["name"] = words[1]
                    section = "macro"
                    continue
            elif section == "macro":
                if re.fullmatch(r"FOREIGN \S+ 0 0 ;|CLASS BLOCK ;", line):
                    continue
                if re.fullmatch(r"SIZE \S+ BY \S+ ;", line):
                    macro["size"] = (microns_to_dbu(words[1], dbu, where), microns_to_dbu(words[3], dbu, where))
                    continue
                if words[0] == "PIN" and len(words) == 2:
                    pin = {"direction": None, "use": None, "shapes": []}
                    if words[1] in macro["pins"]:
                        raise ParseError(f"{where}: pin {words[1]} given twice")
                    macro["pins"][words[1]] = pin
                    section, layer = "pin", None
                    pin_name = words[1]
                    continue
                if line == "OBS":
                    section, layer = "obs", None
                    continue
                if line == f"END {macro['name']}":
                    section = "done"
                    continue
            elif section == "pin":
                if re.fullmatch(r"DIRECTION (INPUT|OUTPUT|INOUT) ;", line):
                    pin["direction"] = words[1]
                    continue
                if re.fullmatch(r"USE (SIGNAL|CLOCK|POWER|GROUND) ;", line):
                    pin["use"] = words[1]
                    continue
                if re.fullmatch(r"SHAPE ABUTMENT ;", line) or line in ("PORT", "END"):
                    continue
                if re.fullmatch(r"LAYER \S+ ;", line):
                    layer = words[1]
                    continue
                if words[0] == "RECT" and len(words) == 6 and words[5] == ";" and layer:
                    pin["shapes"].append((layer, *(microns_to_dbu(word, dbu, where) for word in words[1:5])))
                    continue
                if line == f"END {pin_name}":
                    section = "macro"
                    continue
            elif section == "obs":
                match = re.fullmatch(r"LAYER (\S+)(?: DESIGNRULEWIDTH (\S+))? ;", line)
                if match:
                    layer = match.group(1)
                    rule_width = microns_to_dbu(match.group(2), dbu, where) if match.group(2) else None
                    continue
                if words[0] == "RECT" and len(words) == 6 and words[5] == ";" and layer:
                    macro["obstructions"].append((layer, *(microns_to_dbu(word, dbu, where) for word in words[1:5]),
                                                  rule_width))
                    continue
                if line == "END":
                    section = "macro"
                    continue
            elif section == "done" and line == "END LIBRARY":
                continue
            raise ParseError(f"{where}: unparsed line: {line[:100]}")
    if section != "done" or macro["size"] is None:
        raise ParseError(f"{path}: no complete MACRO")
    return macro


def def_statements(handle, end):
    """Statements of a DEF section up to its END line, each as a token list."""
    statement = []
    for raw in handle:
        if raw.startswith(end):
            if statement:
                raise ParseError(f"unfinished statement before {end}")
            return
        statement.extend(raw.replace("(", " ( ").replace(")", " ) ").split())
        if statement and statement[-1] == ";":
            yield statement
            statement = []
    raise ParseError(f"no {end}")


def read_def_pins(path):
    """Units, die area, tracks and pins of a DEF; pin shapes are made absolute."""
    layout = {"dbu": None, "die": None, "tracks": {}, "pins": {}}
    with open(path) as handle:
        for raw in handle:
            words = raw.replace("(", " ( ").replace(")", " ) ").split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                layout["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(numbers) != 4:
                    raise ParseError(f"{path}: die area is not a rectangle")
                layout["die"] = tuple(numbers)
            elif words[0] == "TRACKS":
                match = re.fullmatch(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER ((?:\S+ )+);", " ".join(words))
                if not match:
                    raise ParseError(f"{path}: unparsed tracks: {raw.strip()}")
                for layer in match.group(5).split():
                    layout["tracks"].setdefault(layer, {})[match.group(1)] = tuple(int(match.group(i)) for i in (2, 3, 4))
            elif words[0] == "PINS":
                for statement in def_statements(handle, "END PINS"):
                    name, pin = def_pin(statement)
                    layout["pins"][name] = pin
                break
    if layout["dbu"] is None or layout["die"] is None or not layout["pins"]:
        raise ParseError(f"{path}: no units, die area or pins")
    return layout


def def_pin(tokens):
    if tokens[0] != "-":
        raise ParseError(f"pin statement starts with {tokens[0]}")
    name = tokens[1]
    pin = {"direction": None, "use": None, "shapes": []}
    pending = []
    index = 2
    while index < len(tokens) and tokens[index] != ";":
        if tokens[index] != "+":
            raise ParseError(f"pin {name}: unparsed token {tokens[index]}")
        keyword = tokens[index + 1]
        if keyword in ("NET", "DIRECTION", "USE"):
            if keyword != "NET":
                pin[keyword.lower()] = tokens[index + 2]
            index += 3
        elif keyword in ("SPECIAL", "PORT"):
            index += 2
        elif keyword == "LAYER":
            layer = tokens[index + 2]
            numbers = tokens[index + 3:index + 11]
            if numbers[0] != "(" or numbers[3] != ")" or numbers[4] != "(" or numbers[7] != ")":
                raise ParseError(f"pin {name}: unparsed layer shape")
            pending.append((layer, int(numbers[1]), int(numbers[2]), int(numbers[5]), int(numbers[6])))
            index += 11
        elif keyword in ("FIXED", "PLACED", "COVER"):
            x, y, orient = int(tokens[index + 3]), int(tokens[index + 4]), tokens[index + 6]
            if orient != "N":
                raise ParseError(f"pin {name}: orientation {orient} is not read")
            pin["shapes"] += [(layer, x + x0, y + y0, x + x1, y + y1) for layer, x0, y0, x1, y1 in pending]
            pending = []
            index += 7
        else:
            raise ParseError(f"pin {name}: unparsed keyword {keyword}")
    if pending or not pin["shapes"]:
        raise ParseError(f"pin {name}: shapes without a placement")
    return name, pin


def side(shape, die):
    """The die edge that a pin shape touches, or inside."""
    _, x0, y0, x1, y1 = shape
    edges = [name for name, touches in (("west", x0 == die[0]), ("south", y0 == die[1]),
                                        ("east", x1 == die[2]), ("north", y1 == die[3])) if touches]
    return "+".join(edges) if edges else "inside"
