# Layout database access for the checks that run inside openroad -python

import fnmatch
import glob
import os
import subprocess

import odb
from openroad import Design, Tech

from common import ROOT, cached_name, fail, input_file, is_current, tool_command, work_dir

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")


class Layout:
    """One design read from DEF, with the kit views and the flow's settings."""

    def __init__(self, check, path, corner=None):
        self.check = check
        self.tech = Tech()
        self.design = Design(self.tech)
        self.tcl = self.design.evalTclString
        for settings in sorted(glob.glob(os.path.join(ROOT, "flow/settings/*.tcl"))):
            self.tcl(f"source {settings}")

        def_file = self.def_file(path)
        self.def_path = def_file
        self.tcl(f"read_lef {PLATFORM}/lef/asap7_tech_1x_201209.lef")
        for tag in self.settings_list("kit(vt_tags)"):
            self.tcl(f"read_lef {PLATFORM}/lef/asap7sc7p5t_28_{tag}_1x_220121a.lef")
        for sram in self.settings_list("kit(srams)"):
            self.tcl(f"read_lef {PLATFORM}/lef/{sram}.lef")
        if corner:
            self.read_liberty(corner)
        self.tcl(f"read_def {def_file}")

        self.block = self.design.getBlock()
        if self.block is None:
            fail(check, f"cannot run: no design read from {def_file}")
        self.db_tech = self.block.getTech()
        self.dbu = self.block.getDbUnitsPerMicron()

    # The router's .odb has a newer schema than openroad reads, so the router
    # itself writes it out as DEF first.
    def def_file(self, path):
        input_file(self.check, path)
        if not path.endswith(".odb"):
            return path
        out = os.path.join(work_dir(self.check), cached_name(path, ".def"))
        if is_current(out, path):
            return out
        command = tool_command(self.check, "PNR_RUN").split()
        env = dict(os.environ, OWN_CHECK_ODB=os.path.abspath(path), OWN_CHECK_DEF=out)
        log = out[:-4] + "_to_def.log"
        with open(log, "w") as handle:
            status = subprocess.run(command + [os.path.join(ROOT, "scripts/signoff/odb_to_def.tcl")],
                                    env=env, stdout=handle, stderr=subprocess.STDOUT).returncode
        if status != 0 or not os.path.isfile(out):
            fail(self.check, f"cannot run: {path} was not written as DEF (see {log})")
        return out

    def read_liberty(self, corner):
        for flavour in self.settings_list("kit(vt_names)"):
            libraries = sorted(glob.glob(f"{PLATFORM}/lib/NLDM/asap7sc7p5t_*_{flavour}_{corner}_nldm_2*.lib*"))
            if not libraries:
                fail(self.check, f"cannot run: no {flavour} Liberty at {corner}")
            for library in libraries:
                self.tcl(f"read_liberty {library}")
        # The SRAMs have a typical view only, which stands for every corner.
        for sram in self.settings_list("kit(srams)"):
            self.tcl(f"read_liberty {PLATFORM}/lib/NLDM/{sram}.lib")

    def setting(self, name):
        return self.tcl(f"set {name}")

    def settings_list(self, name):
        text = self.tcl(f"join ${name} \\n")
        return [item for item in text.split("\n") if item]

    def um(self, value):
        return value / self.dbu

    # Cells
    def is_physical(self, master):
        """Taps, fill and decap cells, which have no logic function."""
        return master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL") or self.signal_pins(master) == 0

    def signal_pins(self, master):
        return sum(1 for mterm in master.getMTerms() if mterm.getSigType() in ("SIGNAL", "CLOCK"))

    def is_clock_gate(self, master):
        return any(fnmatch.fnmatchcase(master.getName(), pattern) for pattern in self.settings_list("scan(clock_gates)"))

    # Routed wires
    # The wires are read from the DEF text, because the database's wire shapes cannot
    # be listed from Python. Each path becomes its segments (layer, box, length along
    # the path), and each via and router patch its metal boxes with no length.
    def routed_wires(self, wanted=None):
        wires = {}
        for name, rule, elements in def_routes(self.def_path):
            if wanted is not None and name not in wanted:
                continue
            shapes = []
            for path in elements:
                shapes.extend(self.path_shapes(name, rule, path))
            wires[name] = shapes
        return wires

    def path_shapes(self, net_name, rule_name, path):
        layer = self.db_tech.findLayer(path[0])
        if layer is None:
            fail(self.check, f"cannot run: net {net_name} is routed on unknown layer {path[0]}")
        width = self.wire_width(layer, rule_name)
        shapes = []
        point = None
        index = 1
        while index < len(path):
            token = path[index]
            if token == "(":
                close = path.index(")", index)
                values = path[index + 1:close]
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else width // 2
                if point is not None:
                    shapes.append(segment(layer, point, (x, y), width, extension))
                point = (x, y)
                index = close + 1
            elif token == "RECT":
                x0, y0, x1, y1 = (int(value) for value in path[index + 2:index + 6])
                shapes.append((layer.getName(), point[0] + x0, point[1] + y0, point[0] + x1, point[1] + y1, 0))
                index += 7
            elif token == "VIRTUAL":
                close = path.index(")", index)
                point = (int(path[index + 2]), int(path[index + 3]))
                index = close + 1
            elif token in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
                if token == "TAPER":
                    width = layer.getWidth()
                index += 1 if token == "TAPER" else 2
            else:
                via = self.block.findVia(token) or self.db_tech.findVia(token)
                if via is None:
                    fail(self.check, f"cannot run: net {net_name} uses unknown via {token}")
                if point is None:
                    fail(self.check, f"cannot run: net {net_name} has a via without a point")
                for box in via.getBoxes():
                    box_layer = box.getTechLayer()
                    if box_layer is not None and box_layer.getType() == "ROUTING":
                        shapes.append((box_layer.getName(), point[0] + box.xMin(), point[1] + box.yMin(),
                                       point[0] + box.xMax(), point[1] + box.yMax(), 0))
                bottom = via.getBottomLayer()
                layer = via.getTopLayer() if layer.getName() == bottom.getName() else bottom
                width = self.wire_width(layer, rule_name)
                index += 1
                if index < len(path) and path[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    index += 1
        return shapes

    def wire_width(self, layer, rule_name):
        if rule_name:
            rule = self.block.findNonDefaultRule(rule_name)
            layer_rule = rule.getLayerRule(layer) if rule is not None else None
            if layer_rule is not None:
                return layer_rule.getWidth()
        return layer.getWidth()

    def special_shapes(self, net):
        shapes = []
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    x, y = sbox.getViaXY()
                    via = sbox.getTechVia() or sbox.getBlockVia()
                    for box in via.getBoxes():
                        box_layer = box.getTechLayer()
                        if box_layer is not None:
                            shapes.append((box_layer.getName(), x + box.xMin(), y + box.yMin(),
                                           x + box.xMax(), y + box.yMax()))
                else:
                    shapes.append((sbox.getTechLayer().getName(), sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()))
        return shapes

    # Clock networks
    # A clock's network runs from its port through buffers, inverters and clock
    # gates. Its sinks are the clock pins of registers, latches and SRAMs and, because
    # each gate starts a tree of its own, the clock pins of the gates.
    def clock_network(self, port_name):
        port = self.block.findBTerm(port_name)
        if port is None or port.getNet() is None:
            fail(self.check, f"cannot run: clock port {port_name} has no net")
        nets = []
        sinks = {}
        pending = [port.getNet()]
        seen = set()
        while pending:
            net = pending.pop()
            if net.getName() in seen:
                continue
            seen.add(net.getName())
            nets.append(net)
            sinks[net.getName()] = []
            for iterm in net.getITerms():
                if iterm.isOutputSignal():
                    continue
                master = iterm.getInst().getMaster()
                if self.is_tree_cell(master):
                    for output in iterm.getInst().getITerms():
                        if output.isOutputSignal() and output.getNet() is not None:
                            pending.append(output.getNet())
                if not self.is_buffer(master) and iterm.getMTerm().getSigType() in ("SIGNAL", "CLOCK"):
                    sinks[net.getName()].append(iterm)
        return nets, sinks

    def is_buffer(self, master):
        return not master.isBlock() and (self.design.isBuffer(master) or self.design.isInverter(master))

    def is_tree_cell(self, master):
        return self.is_buffer(master) or self.is_clock_gate(master)


def def_routes(path):
    """Yield (net, nondefault rule, paths) for every routed net in a DEF file's NETS."""
    with open(path) as handle:
        in_nets = False
        statement = []
        for line in handle:
            if not in_nets:
                in_nets = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                return
            statement.extend(line.replace("(", " ( ").replace(")", " ) ").split())
            if not statement or statement[-1] != ";":
                continue
            tokens, statement = statement, []
            name = tokens[1]
            rule = None
            paths = []
            index = 2
            while index < len(tokens):
                if tokens[index] == "+" and tokens[index + 1] == "NONDEFAULTRULE":
                    rule = tokens[index + 2]
                    index += 3
                elif tokens[index] == "+" and tokens[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    index += 2
                    current = [tokens[index]]
                    index += 1
                    while tokens[index] not in ("+", ";"):
                        if tokens[index] == "NEW":
                            paths.append(current)
                            current = [tokens[index + 1]]
                            index += 2
                        else:
                            current.append(tokens[index])
                            index += 1
                    paths.append(current)
                else:
                    index += 1
            yield name, rule, paths
    raise ValueError(f"{path} has no end of NETS")


def segment(layer, start, end, width, extension):
    """A path segment as (layer, box, length)."""
    (x0, y0), (x1, y1) = sorted([start, end])
    half = width // 2
    if x0 == x1:
        box = (x0 - half, y0 - extension, x1 + half, y1 + extension)
    else:
        box = (x0 - extension, y0 - half, x1 + extension, y1 + half)
    return (layer.getName(), *box, abs(x1 - x0) + abs(y1 - y0))
