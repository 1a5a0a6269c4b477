# Four-state simulation of a netlist with the kit's cell models

import glob
import os
import re
import subprocess

from common import ROOT, fail, input_file, tool_command

CELL_MODELS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
REGISTER_CELLS = re.compile(r"^(DFF|SDF|DHL|DLL)")

# Register and latch outputs change 10 ps after the clock edge. Cells have no delay
# otherwise, so without it a register behind a deeper buffer tree would take its
# neighbour's new value in the same edge.
REGISTER_DELAY = "#(0.01)"


def kit_setting(name):
    script = f"source flow/settings/kit.tcl\nputs [join ${name}]\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, cwd=ROOT)
    return result.stdout.split()


def cell_models(check, work, netlist):
    """The kit's models, renamed for each threshold flavour the block uses, with
    register delays, and empty modules for the physical-only cells."""
    sources = sorted(glob.glob(os.path.join(CELL_MODELS, "asap7sc7p5t_*.v")))
    if not sources:
        fail(check, f"cannot run: no cell models in {CELL_MODELS}")
    text = "\n".join(open(source).read() for source in sources)

    # Each model file repeats the primitives it uses, so they are kept once, apart.
    primitives = {}
    for body in re.findall(r"\bprimitive\b.*?\bendprimitive\b", text, flags=re.S):
        primitives.setdefault(body.split("(")[0].split()[1], body)
    text = re.sub(r"\bprimitive\b.*?\bendprimitive\b", "", text, flags=re.S)

    patched = 0

    def delay(match):
        nonlocal patched
        body = match.group(0)
        if REGISTER_CELLS.match(match.group(1)):
            body, count = re.subn(r"\bbuf \((QN?), (int_fwire_IQN?)\);", rf"buf {REGISTER_DELAY} (\1, \2);", body)
            if count != 1:
                fail(check, f"cannot run: the model of {match.group(1)} has {count} register outputs")
            patched += 1
        return body

    text = re.sub(r"\bmodule (\w+)_ASAP7_75t_R\b.*?\bendmodule\b", delay, text, flags=re.S)
    if patched == 0:
        fail(check, "cannot run: no register model was found")

    files = [os.path.join(work, "primitives.v")]
    with open(files[0], "w") as handle:
        handle.write("\n\n".join(primitives.values()) + "\n")
    for tag in kit_setting("kit(vt_tags)"):
        path = os.path.join(work, f"cells_{tag}.v")
        with open(path, "w") as handle:
            handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{tag}", text))
        files.append(path)

    defined = set(re.findall(r"\bmodule (\w+)", text.replace("_ASAP7_75t_R", "")))
    used = set(re.findall(r"^\s*(\w+)_ASAP7_75t_(\w+)\s", open(netlist).read(), flags=re.M))
    empty = []
    for cell, tag in sorted(used):
        if cell in defined:
            continue
        if not PHYSICAL_CELLS.match(cell):
            fail(check, f"cannot run: no model for {cell}_ASAP7_75t_{tag}")
        empty.append(f"module {cell}_ASAP7_75t_{tag};\nendmodule\n")
    path = os.path.join(work, "physical_cells.v")
    with open(path, "w") as handle:
        handle.write("".join(empty))
    files.append(path)

    for sram in kit_setting("kit(srams)"):
        files.append(input_file(check, os.path.join(ROOT, "tb/models", f"{sram}.v")))
    return files


def simulate(check, work, top, files, timeout):
    """Compile and run; returns the log's lines. A run that does not end cleanly fails."""
    command = tool_command(check, "SIM_NETLIST_RUN").split() + [top] + files
    log = os.path.join(work, "sim.log")
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=work,
                                    timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            fail(check, f"cannot run: the simulation took over {timeout} s (see {log})")
    with open(log) as handle:
        lines = handle.read().splitlines()
    if status != 0:
        errors = [line for line in lines if "error" in line.lower()]
        fail(check, f"simulation exited with {status}: {(errors or lines or ['no output'])[0]} (see {log})")
    return lines
