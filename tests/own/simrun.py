import os
import shlex
import subprocess
import time
from pathlib import Path


def simulator(variable="SIM"):
    """The simulator command from the environment, as make passes it on."""
    command = os.environ.get(variable) or os.environ.get("SIM")
    if not command:
        raise SystemExit(f"FAIL {variable} is not set: give the simulator command as make does")
    return shlex.split(command)


def run(command, log, timeout):
    """Run one simulation and return its exit code, output and seconds.

    A run that outlives its time is stopped and given the code -1.
    """
    log = Path(log)
    log.parent.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()
    with open(log, "w") as stream:
        stream.write("# " + shlex.join(command) + "\n")
        stream.flush()
        try:
            code = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            code = -1
        except OSError as error:
            stream.write(f"could not start: {error}\n")
            code = -2
    seconds = time.monotonic() - start
    return code, log.read_text(errors="replace"), seconds


def tail(text, count=8):
    return "\n".join("    " + line for line in text.rstrip().splitlines()[-count:])
