# ==============================================================================
# gate_sim.py  Simulator runs of the routed netlist
# ==============================================================================

import shlex
import subprocess
import time
from pathlib import Path


def missing(paths):
    """Names of the files that are not there."""
    return [str(path) for path in paths if not Path(path).is_file()]


def simulate(template, sources, top, plusargs, log, cwd=None, threads=4, extra="", **fields):
    """Run one simulation and return its exit status, output and seconds."""
    log = Path(log)
    file_list = log.with_suffix(".f")
    file_list.write_text("".join(f"{Path(source).resolve()}\n" for source in sources))
    command = template.format(files=file_list, top=top, plusargs=" ".join(plusargs), threads=threads)
    if extra:
        command += " " + extra.format(**fields)
    start = time.monotonic()
    with open(log, "w") as output:
        output.write(f"# {command}\n")
        output.flush()
        try:
            status = subprocess.run(shlex.split(command), stdout=output, stderr=subprocess.STDOUT,
                                    cwd=cwd).returncode
        except OSError as error:
            output.write(f"cannot start the simulator: {error}\n")
            status = 127
    return status, log.read_text(), time.monotonic() - start
