# ------------------------------------------------------------------------------
# simulate.py    Cell models, top ports and simulator runs
# ------------------------------------------------------------------------------

import glob
import os
import re
import shlex
import subprocess

from readers import CheckError

VT_SUFFIXES = ("R", "L", "SL")


# ==============================================================================
# Cell models
# ==============================================================================

def defined_modules(paths):
    names = set()
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"missing input {path}")
        with open(path, errors="replace") as handle:
            names.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), flags=re.M))
    return names


def cell_library(kit_dir, out_dir, skip):
    """Run-time copies of the kit's cell models, one for each threshold flavour.

    The kit ships RVT models only, and the flavours share their function, so
    each copy renames the cells. Modules named in skip are left out, so that
    the project's own model of a cell stands alone.
    """
    sources = sorted(glob.glob(os.path.join(kit_dir, "asap7sc7p5t_*.v")))
    if not sources:
        raise CheckError(f"no cell models in {kit_dir}")
    os.makedirs(out_dir, exist_ok=True)
    block = re.compile(r"module\s+(\w+)\b.*?\bendmodule", re.S)
    paths = []
    for source in sources:
        with open(source, errors="replace") as handle:
            text = handle.read()
        for vt in VT_SUFFIXES:
            renamed = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", text)
            renamed = block.sub(lambda match: "" if match.group(1) in skip else match.group(0), renamed)
            path = os.path.join(out_dir, f"{os.path.basename(source)[:-2]}_{vt}.v")
            with open(path, "w") as handle:
                handle.write(renamed)
            paths.append(path)
    return paths


def physical_cells(paths, defined, out_path):
    """Empty modules for cells that a netlist places without any pin (taps, fill).

    The kit has no model for them, and they carry no function.
    """
    names = set()
    for path in paths:
        with open(path, errors="replace") as handle:
            names.update(re.findall(r"^\s*([A-Za-z_]\w*)\s+\\?\S+\s*\(\s*\)\s*;", handle.read(), flags=re.M))
    names -= defined
    with open(out_path, "w") as handle:
        for name in sorted(names):
            handle.write(f"module {name};\nendmodule\n\n")
    return out_path


# ==============================================================================
# Top ports
# ==============================================================================

PORT = re.compile(r"\b(input|output|inout)\b\s*(?:wire|logic|reg|var)?\s*(?:signed\s*)?"
                  r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;)]*)")


def top_ports(paths, top):
    """Ports of the top module as {name: (direction, msb, lsb or None)}."""
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"missing input {path}")
        with open(path, errors="replace") as handle:
            text = handle.read()
        match = re.search(rf"^\s*module\s+{re.escape(top)}\b(.*?)\bendmodule", text, flags=re.S | re.M)
        if match is None:
            continue
        body = re.sub(r"//[^\n]*|/\*.*?\*/", "", match.group(1), flags=re.S)
        ports = {}
        declarations = re.split(r"[;,]\s*(?=input\b|output\b|inout\b)|;", body)
        for declaration in declarations:
            found = PORT.search(declaration)
            if not found:
                continue
            direction, msb, lsb, names = found.groups()
            for name in re.split(r"\s*,\s*", names.strip()):
                name = name.strip().split("=")[0].strip()
                if not re.fullmatch(r"[A-Za-z_]\w*", name):
                    if name:
                        raise CheckError(f"{path}: port declaration '{declaration.strip()[:60]}' is not understood")
                    continue
                ports[name] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
        if not ports:
            raise CheckError(f"{path}: no port of {top} found")
        return ports
    raise CheckError(f"no module {top} in {', '.join(paths)}")


def declare(name, port, kind):
    direction, msb, lsb = port
    width = f" [{msb}:{lsb}]" if msb is not None else ""
    return f"  {kind}{width} {name};"


# ==============================================================================
# Runs
# ==============================================================================

def simulator_command(template, file_list, top, work_dir, fields):
    if not template:
        raise CheckError("no simulator: set SIM to a command with {filelist} and {top}, "
                         "as tools/checks.mk does")
    if "{filelist}" not in template or "{top}" not in template:
        raise CheckError("SIM must hold {filelist} and {top}")
    command = []
    for part in shlex.split(template):
        if part == "{plusargs}":
            command.extend(shlex.split(fields.get("plusargs", "")))
            continue
        try:
            command.append(part.format(filelist=file_list, top=top, workdir=work_dir, **fields))
        except KeyError as missing:
            raise CheckError(f"the simulator command names {missing}, which this script does not fill")
    return command


def run(template, files, top, work_dir, timeout, fields=None, cwd=None):
    """Writes the file list into work_dir and runs the simulator; returns its output."""
    os.makedirs(work_dir, exist_ok=True)
    for path in files:
        if not os.path.isfile(path):
            raise CheckError(f"missing input {path}")
    file_list = os.path.abspath(os.path.join(work_dir, "files.f"))
    with open(file_list, "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in files) + "\n")
    command = simulator_command(template, file_list, top, os.path.abspath(work_dir), fields or {})
    log_path = os.path.join(work_dir, "simulation.log")
    print(f"simulation     {' '.join(command)}", flush=True)
    try:
        result = subprocess.run(command, cwd=cwd or work_dir, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, errors="replace", timeout=timeout)
    except FileNotFoundError:
        raise CheckError(f"simulator {command[0]} not found")
    except subprocess.TimeoutExpired:
        raise CheckError(f"simulation ran past {timeout} s")
    with open(log_path, "w") as handle:
        handle.write(result.stdout)
    print(f"log            {log_path}", flush=True)
    if result.returncode != 0:
        tail = " / ".join(result.stdout.strip().splitlines()[-4:])
        raise CheckError(f"simulator exited with {result.returncode}: {tail}")
    return result.stdout
