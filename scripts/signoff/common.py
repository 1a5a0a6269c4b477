# Paths, results and tool command lines shared by the block's own sign-off checks

import hashlib
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
RESULTS = "build/flow/results"
WORK = "build/own_checks"
THREADS = 3
CALLER_DIR = ROOT

# Final layout and its netlist, and the stages read before it
FINAL_DEF = "build/flow/final/haarlem_alf.def"
FINAL_NETLIST = "build/flow/final/haarlem_alf.v"
FLOORPLAN_DB = f"{RESULTS}/1_floorplan.odb"
CHAIN_FILE = f"{RESULTS}/scan_chains.txt"


def finish(check, status, text):
    """Print the one-line result and end the process, also inside the layout tool."""
    sys.stdout.write(f"{check}: {status} {text}\n")
    sys.stdout.flush()
    sys.stderr.flush()
    os._exit(0 if status in ("PASS", "N/A") else 1)


def fail(check, text):
    finish(check, "FAIL", text)


def work_dir(check):
    path = os.path.join(ROOT, WORK, check)
    os.makedirs(path, exist_ok=True)
    return path


def cached_name(path, suffix):
    """A name for a file made from the given one, apart for each source path."""
    stem = os.path.splitext(os.path.basename(path))[0]
    return f"{stem}_{hashlib.sha1(os.path.abspath(path).encode()).hexdigest()[:8]}{suffix}"


def is_current(made, source):
    return os.path.isfile(made) and os.path.getmtime(made) > os.path.getmtime(source)


def input_file(check, path):
    """A check that is given no file, or a missing one, fails on it."""
    if not os.path.isfile(path):
        fail(check, f"cannot run: {path} does not exist")
    if os.path.getsize(path) == 0:
        fail(check, f"cannot run: {path} is empty")
    return path


def tool_command(check, name):
    """A command line of tools/tools.mk, expanded by make, or taken from the environment."""
    if os.environ.get(name):
        return os.environ[name]
    rule = f"print:\n\t@echo '$({name})'\n"
    result = subprocess.run(["make", "--no-print-directory", "-s", "-f", "tools/tools.mk", "-f", "-",
                             f"THREADS={THREADS}", "print"],
                            input=rule, capture_output=True, text=True, cwd=ROOT)
    command = result.stdout.strip()
    if result.returncode != 0 or not command:
        fail(check, f"cannot run: tools/tools.mk defines no {name}")
    return command


def argument(index, default):
    """A path given on the command line, from where the check was started, or the default."""
    if len(sys.argv) > index and not sys.argv[index].startswith("--"):
        return os.path.normpath(os.path.join(CALLER_DIR, sys.argv[index]))
    return default


def main(check, body):
    """Run a check from the repository root; a crash is a failure with its reason."""
    global CALLER_DIR
    CALLER_DIR = os.getcwd()
    os.chdir(ROOT)
    try:
        body()
    except SystemExit:
        raise
    except BaseException as error:
        sys.stdout.flush()
        fail(check, f"cannot run: {type(error).__name__}: {error}")
    fail(check, "cannot run: the check ended without a result")
