# ----------------------------------------------------------------------------
# icarus.py : compile and run a netlist simulation with Icarus
# ----------------------------------------------------------------------------
import os
import subprocess

# Icarus reports the kit's edge-sensitive ifnone paths as unsupported and
# ignores them, which is harmless in a run without timing.
HARMLESS = ("sorry: ifnone with an edge-sensitive path",)


class SimulationError(Exception):
    pass


def compile_sources(sources, top, output, defines=()):
    missing = [path for path in sources if not os.path.isfile(path)]
    if missing:
        raise SimulationError("missing: " + ", ".join(missing))
    command = ["iverilog", "-g2012", "-o", output, "-s", top]
    command += ["-D" + define for define in defines]
    command += list(sources)
    result = subprocess.run(command, capture_output=True, text=True)
    messages = [line for line in (result.stdout + result.stderr).splitlines()
                if line.strip() and not any(text in line for text in HARMLESS)]
    if result.returncode != 0:
        raise SimulationError("iverilog failed: " + " | ".join(messages[:5]))
    return messages


def run(vvp_file, timeout, log):
    try:
        result = subprocess.run(["vvp", "-n", vvp_file], capture_output=True,
                                text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise SimulationError(f"vvp ran past {timeout} s")
    with open(log, "w") as handle:
        handle.write(result.stdout)
        handle.write(result.stderr)
    if result.returncode != 0:
        raise SimulationError(f"vvp exited with {result.returncode}, see {log}")
    lines = result.stdout.splitlines()
    if "DONE" not in lines:
        raise SimulationError(f"the testbench did not finish, see {log}")
    return lines
