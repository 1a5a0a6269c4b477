# Flat gate netlist with the kit's cell functions, evaluated on random register states

import glob
import gzip
import os
import random
import re

LIBERTY = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram)")
WIDTH = 512


def cell_functions():
    """Output pin functions of every combinational cell, from the TT Liberty files."""
    functions = {}
    paths = glob.glob(os.path.join(LIBERTY, "*_TT_*.lib*"))
    if not paths:
        raise SystemExit(f"netlist: no Liberty files in {LIBERTY}")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell, body in re.findall(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)(?=\n\s*cell\s*\(|\Z)", text, re.S):
            pins = {}
            for pin, pin_body in re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
                match = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", pin_body)
                if match and re.search(r"direction\s*:\s*output", pin_body):
                    pins[pin] = match.group(1)
            if pins:
                functions[cell] = pins
    return functions


def to_python(function):
    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    return re.sub(r"\b([A-Z][A-Z0-9]*)\b", r"p['\1']", text)


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        if re.search(r"^\s*assign\s", text, re.M):
            raise SystemExit("netlist: assignments are not read")
        self.inputs = []
        for width, names in re.findall(r"^\s*input\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            for name in names.split(","):
                name = name.strip()
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    self.inputs += [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                else:
                    self.inputs.append(name)
        self.cells = {}
        self.driver = {}
        self.loads = {}
        pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
        for master, name, body in pattern.findall(text):
            if master in ("module", "input", "output", "wire"):
                continue
            name = name.lstrip("\\")
            pins = {pin: net.strip().lstrip("\\").strip() for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body)}
            self.cells[name] = (master, pins)
        self.functions = cell_functions()
        for name, (master, pins) in self.cells.items():
            base = master
            outputs = self.output_pins(master)
            for pin, net in pins.items():
                if not net:
                    continue
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.values = {}

    def output_pins(self, master):
        if master in self.functions:
            return set(self.functions[master])
        if master.startswith("fakeram"):
            return {"rd_out"}
        return {"QN", "Q", "GCLK", "H", "L"}

    def register(self, stem):
        """The register cell whose name is the RTL name followed by the synthesis suffix."""
        found = [name for name in self.cells if name == stem or name.startswith(stem + "$")]
        if len(found) != 1:
            raise SystemExit(f"netlist: {len(found)} registers named {stem}")
        return found[0]

    def randomize(self, seed=1):
        """Every register, latch, gate output, macro output and input port takes a random word."""
        generator = random.Random(seed)
        self.values = {}
        for net in self.inputs:
            self.values[net] = generator.getrandbits(WIDTH)
        for name, (master, pins) in self.cells.items():
            if SEQUENTIAL.match(master) or master not in self.functions:
                for pin, net in pins.items():
                    if net and pin in self.output_pins(master):
                        if master.startswith("TIEHI"):
                            self.values[net] = (1 << WIDTH) - 1
                        elif master.startswith("TIELO"):
                            self.values[net] = 0
                        else:
                            self.values[net] = generator.getrandbits(WIDTH)

    def value(self, net):
        mask = (1 << WIDTH) - 1
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current not in self.driver:
                raise SystemExit(f"netlist: net {current} has no driver")
            cell, pin = self.driver[current]
            master, pins = self.cells[cell]
            function = self.functions[master][pin]
            needed = [pins[name] for name in set(re.findall(r"\b([A-Z][A-Z0-9]*)\b", function))
                      if pins.get(name) and pins[name] not in self.values]
            if needed:
                stack.extend(needed)
                continue
            inputs = {name: self.values[pins[name]] for name in set(re.findall(r"\b([A-Z][A-Z0-9]*)\b", function))}
            self.values[current] = eval(to_python(function), {}, {"p": inputs}) & mask
            stack.pop()
        return self.values[net]

    def set_state(self, stem, word):
        """Gives a register a chosen value, before any net is evaluated."""
        master, pins = self.cells[self.register(stem)]
        mask = (1 << WIDTH) - 1
        if pins.get("QN"):
            self.values[pins["QN"]] = ~word & mask
        else:
            self.values[pins["Q"]] = word

    def state(self, stem):
        """A register's value, from its inverting output."""
        master, pins = self.cells[self.register(stem)]
        mask = (1 << WIDTH) - 1
        if pins.get("QN"):
            return ~self.values[pins["QN"]] & mask
        return self.values[pins["Q"]]
