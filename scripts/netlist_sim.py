# ==========================================================================
# netlist_sim.py : netlists and ASAP7 cell models for Icarus runs
# ==========================================================================

import json
import os
import re
import subprocess
from pathlib import Path

ROOT       = Path(__file__).resolve().parent.parent
FLOW_HOME  = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_DIR   = FLOW_HOME / "platforms/asap7/verilog/stdcell"
MODEL_DIR  = ROOT / "tb/models"
CELL_NAME  = re.compile(r"^([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL)$")

# Sequential cells get a clock-to-output delay in their run-time copy.
# Clock paths stay at zero delay, so a flop behind a clock gate or buffer
# still samples the old value of a flop on the ungated clock.
CLOCK_TO_OUTPUT_NS = 0.02


class CheckError(Exception):
    pass


def run(command, log, timeout, cwd=ROOT):
    """Run a tool with its output in log; a time-out or a missing tool raises."""
    with open(log, "w") as handle:
        handle.write(" ".join(str(part) for part in command) + "\n\n")
        handle.flush()
        try:
            result = subprocess.run([str(part) for part in command], cwd=cwd, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s (log {log})")
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not installed")
    return result.returncode


# --------------------------------------------------------------------------
# Netlists
# --------------------------------------------------------------------------

def netlist_from(path, folder, timeout=600):
    """Verilog of a netlist or database; a database is written out under folder."""
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"no such netlist or database: {path}")
    if path.suffix != ".odb":
        return path

    folder.mkdir(parents=True, exist_ok=True)
    verilog = folder / (path.stem + ".v")
    script = folder / "write_verilog.tcl"
    script.write_text(f"read_db {{{path.resolve()}}}\nwrite_verilog {{{verilog}}}\n")
    status = run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", script],
                 folder / "write_verilog.log", timeout)
    if status != 0 or not verilog.is_file():
        raise CheckError(f"openroad could not write Verilog from {path} (log {folder / 'write_verilog.log'})")
    return verilog


def defined_modules(verilog):
    text = Path(verilog).read_text(errors="replace")
    return re.findall(r"^\s*module\s+(\w+)", text, flags=re.M)


def instantiated_cells(verilog):
    text = Path(verilog).read_text(errors="replace")
    return set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s", text, flags=re.M))


def design_files(name):
    """RTL files of designs/NAME.json, relative to the root."""
    with open(ROOT / "designs" / f"{name}.json") as handle:
        return [ROOT / file for file in json.load(handle)["files"]]


def model_modules():
    names = set()
    for model in sorted(MODEL_DIR.glob("*.sv")) + sorted(MODEL_DIR.glob("*.v")):
        names.update(defined_modules(model))
    return names


# --------------------------------------------------------------------------
# Cell models
# --------------------------------------------------------------------------
# The platform ships RVT models only. Each LVT and SLVT cell is the RVT
# model under the other name, written to a run-time file under build/.

def read_library():
    modules = {}
    primitives = {}
    files = sorted(CELL_DIR.glob("asap7sc7p5t_*_RVT_*.v")) + sorted(CELL_DIR.glob("empty.v"))
    if len(files) < 2:
        raise CheckError(f"no ASAP7 cell models in {CELL_DIR}")
    for file in files:
        text = file.read_text(errors="replace")
        for found in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, flags=re.M | re.S):
            primitives.setdefault(found.group(1), found.group(0))
        for found in re.finditer(r"^module\s+(\w+).*?^endmodule", text, flags=re.M | re.S):
            modules.setdefault(found.group(1), found.group(0))
    return modules, primitives


def cell_model(modules, cell):
    found = CELL_NAME.match(cell)
    if not found:
        return None
    base, flavour = found.groups()
    text = modules.get(f"{base}_ASAP7_75t_R")
    if text is None:
        return None
    text = re.sub(r"\b(\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{flavour}", text)
    sequential = re.search(r"\baltos_(dff|latch)", text) and not base.startswith("ICG")
    if sequential:
        text = re.sub(r"^(\s*)buf\s*\(\s*(QN?)\s*,", rf"\1buf #({CLOCK_TO_OUTPUT_NS}) (\2,", text, flags=re.M)
    return text


def write_cell_models(netlists, target, extra_cells=()):
    """One file with every kit cell that the netlists use, less tb/models."""
    modules, primitives = read_library()
    wanted = set(extra_cells)
    for netlist in netlists:
        wanted |= instantiated_cells(netlist)
    wanted -= model_modules()

    missing = []
    parts = ["`timescale 1ns/10ps", ""]
    parts += list(primitives.values())
    for cell in sorted(wanted):
        text = cell_model(modules, cell)
        if text is None:
            missing.append(cell)
            continue
        parts += ["`celldefine", text, "`endcelldefine", ""]
    if missing:
        raise CheckError(f"no Verilog model for {', '.join(missing[:10])}")

    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text("// run-time copy of the ASAP7 RVT models under the names in use\n\n"
                      + "\n".join(parts) + "\n")
    return target


def icarus(sources, top, executable, log, defines=(), timeout=600):
    command = ["iverilog", "-g2012", "-gno-assertions", "-s", top, "-o", executable]
    command += [f"-D{define}" for define in defines]
    command += [str(source) for source in sources]
    status = run(command, log, timeout)
    if status != 0 or not Path(executable).is_file():
        raise CheckError(f"iverilog failed on {top} (log {log})")


def vvp(executable, log, plusargs=(), timeout=600):
    status = run(["vvp", "-n", executable] + list(plusargs), log, timeout)
    return status, Path(log).read_text(errors="replace")
