# Gate-level simulation runs

import os
import re
import shlex
import subprocess
import time


class SimulationError(Exception):
    pass


def models():
    """Return the cell and SRAM models that every gate-level run reads."""
    files = []
    for name in ("SIGNOFF_CELL_MODELS", "SIGNOFF_SRAM_MODELS"):
        value = os.environ.get(name, "").split()
        if not value:
            raise SimulationError(f"{name} is not set")
        files.extend(value)
    for path in files:
        if not os.path.isfile(path):
            raise SimulationError(f"model {path} is missing")
    return files


def run(top, sources, log, plusargs=(), timeout=1800, defines=("FUNCTIONAL",), sdf=None, sdf_scope=None):
    """Simulate sources under top, write log, and return its text; fail on a crash or a time-out.

    With sdf, the delays of that file are annotated below sdf_scope."""
    command = shlex.split(os.environ.get("SIGNOFF_GATESIM", ""))
    if not command:
        raise SimulationError("SIGNOFF_GATESIM is not set")
    if sdf:
        if not os.path.isfile(sdf):
            raise SimulationError(f"delay file {sdf} is missing")
        command += ["--sdf", f"{sdf_scope}={os.path.abspath(sdf)}"]
    for path in sources:
        if not os.path.isfile(path):
            raise SimulationError(f"source {path} is missing")
    file_list = os.path.splitext(log)[0] + ".f"
    with open(file_list, "w") as handle:
        for define in defines:
            handle.write(f"+define+{define}\n")
        for path in models() + list(sources):
            handle.write(os.path.abspath(path) + "\n")
    start = time.time()
    try:
        result = subprocess.run(command + [top, file_list, log] + list(plusargs), timeout=timeout)
    except subprocess.TimeoutExpired:
        raise SimulationError(f"{top} ran past {timeout} s, log {log}")
    except OSError as error:
        raise SimulationError(f"the simulator did not start: {error}")
    seconds = time.time() - start
    try:
        text = open(log).read()
    except OSError:
        raise SimulationError(f"{top} left no log {log}")
    if result.returncode != 0:
        tail = "\n".join(text.strip().split("\n")[-5:])
        raise SimulationError(f"{top} exited with {result.returncode} after {seconds:.0f} s, log {log}:\n{tail}")
    return text, seconds


ANNOTATION = re.compile(r"^gatesim: sdf cells (\d+) of (\d+), paths (\d+) of (\d+), wires (\d+) of (\d+), "
                        r"parse errors (\d+)$", re.M)


def annotation(text):
    """Return the cells, paths and wires that a delay-annotated run took, each as (taken, total)."""
    found = ANNOTATION.findall(text)
    if len(found) != 1:
        raise SimulationError(f"the run printed {len(found)} annotation summaries")
    numbers = [int(value) for value in found[0]]
    return {"cells": tuple(numbers[0:2]), "paths": tuple(numbers[2:4]), "wires": tuple(numbers[4:6]),
            "parse_errors": numbers[6]}
