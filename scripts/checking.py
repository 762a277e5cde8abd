import os
import shlex
import subprocess
from pathlib import Path


class CheckError(Exception):
    pass


def simulate(files, top, folder, timeout, assertions=True):
    for path in files:
        if not Path(path).is_file():
            raise CheckError(f"missing input {path}")
    command = shlex.split(os.environ.get("SIM_RUN", ""))
    if not command:
        raise CheckError("SIM_RUN is not set")

    folder = Path(folder)
    (folder / "files.f").write_text("".join(f"{os.path.abspath(path)}\n" for path in files))
    log = folder / "simulation.log"
    try:
        with open(log, "w") as output:
            words = [str(folder / "files.f"), top] + ([] if assertions else ["noassert"])
            run = subprocess.run(command + words, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"the simulation ran past {timeout} s, see {log}")
    if run.returncode != 0:
        raise CheckError(f"the simulator exited with {run.returncode}, see {log}")
    return log.read_text()


def run_layout_tool(script, environment, log, timeout):
    command = shlex.split(os.environ.get("PNR_RUN", ""))
    if not command:
        raise CheckError("PNR_RUN is not set")
    try:
        run = subprocess.run(command + ["-log", str(log), script], env=dict(os.environ, **environment),
                             stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{script} ran past {timeout} s, see {log}")
    if run.returncode != 0:
        raise CheckError(f"{script} exited with {run.returncode}, see {log}")
