"""Gate-level runs of routed netlists with the kit's cell models, shared by the scan and reset checks of both levels."""

import glob
import os
import re
import shlex
import subprocess
import sys

KIT_MODELS = "platforms/asap7/verilog/stdcell"
SIMULATION_TIMEOUT = 1800


def kit_model_files():
    # The kit ships models for its RVT cells only. LVT cells have the same function, so the netlist copy names them
    # as their RVT twins.
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), KIT_MODELS)
    files = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*.v"))) + [os.path.join(folder, "empty.v")]
    missing = [path for path in files if not os.path.exists(path)]
    if len(files) < 6 or missing:
        raise FileNotFoundError(f"kit cell models not found in {folder}")
    return files


def netlist_copy(netlist, work, module):
    with open(netlist) as handle:
        text = handle.read()
    if not re.search(rf"^module {module}\b", text, re.MULTILINE):
        raise ValueError(f"{netlist} holds no module {module}")
    path = os.path.join(work, f"{module}.v")
    with open(path, "w") as handle:
        handle.write(re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", text))
    return path


def netlist_copies(netlists, modules, work):
    """Copies one netlist for each module, the level under test first and the blocks it instantiates after it."""
    if len(netlists) != len(modules):
        raise ValueError(f"{len(modules)} netlists needed ({', '.join(modules)}), {len(netlists)} given")
    return [netlist_copy(netlist, work, module) for netlist, module in zip(netlists, modules)]


def block_instances(netlist, module):
    """Names the instances of a hardened block in a netlist, in the order they appear."""
    with open(netlist) as handle:
        names = re.findall(rf"^\s*{module}\s+(\S+)\s*\(", handle.read(), re.MULTILINE)
    if not names:
        raise ValueError(f"{netlist} instantiates no {module}")
    return names


def port_width(netlist, module, port):
    with open(netlist) as handle:
        text = handle.read()
    start = re.search(rf"^module {module}\b", text, re.MULTILINE)
    pattern = re.compile(rf"^\s*(?:input|output)\s+(?:\[(\d+):(\d+)\]\s+)?{port}\s*;", re.MULTILINE)
    declaration = start and pattern.search(text, start.end())
    if not declaration:
        raise ValueError(f"{netlist}: module {module} has no port {port}")
    if declaration.group(1) is None:
        return 1
    return abs(int(declaration.group(1)) - int(declaration.group(2))) + 1


def simulate(sources, models, top, plusargs, work, log_name, timeout=SIMULATION_TIMEOUT):
    """Runs the simulator named in SIMULATE ({files} and {top} are filled in) and returns its log."""
    template = os.environ.get("SIMULATE")
    if not template:
        raise RuntimeError("SIMULATE is not set: the make target gives the simulator's command")
    file_list = os.path.join(work, f"{top}.f")
    with open(file_list, "w") as handle:
        handle.write(f"+incdir+{work}\n")
        for path in sources:
            handle.write(f"{path}\n")
        for path in models:
            handle.write(f"-v {path}\n")
    command = shlex.split(template.format(files=file_list, top=top)) + list(plusargs)
    log_path = os.path.join(work, log_name)
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    with open(log_path) as handle:
        return result.returncode, handle.read(), log_path


def verdict(name, returncode, log, log_path, pass_line):
    passed = returncode == 0 and any(line.startswith(pass_line) for line in log.splitlines())
    for line in log.splitlines():
        if line.startswith(("CHAIN", "CONTROL", "ERROR", "Error", "error")) or pass_line in line:
            print(line)
    print(f"{'PASS' if passed else 'FAIL'} {name} (simulator exit {returncode}, log {log_path})")
    return 0 if passed else 1


def fail_to_run(name, error):
    print(f"FAIL {name}: could not run: {error}", file=sys.stderr)
    return 2


RUN_ERRORS = (OSError, ValueError, RuntimeError, subprocess.SubprocessError)
