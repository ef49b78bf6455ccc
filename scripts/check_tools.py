# ==========================================================================
# check_tools.py  Verdicts and tool sessions of the own checks
# ==========================================================================

import json
import os
import pathlib
import subprocess
import sys
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent

# Exit codes: 1 for a missed target, 2 for a check that could not run
CHECK_FAILED = 1
NOT_RUN = 2


class NotRun(Exception):
    pass


def verdict(name, passed, figures):
    print(f"{name} {'PASS' if passed else 'FAIL'} {figures}")
    return 0 if passed else CHECK_FAILED


def not_run(name, message):
    print(f"{name} FAIL not run: {message}")
    return NOT_RUN


def need_file(path, what="file"):
    path = pathlib.Path(path)
    if not path.is_file():
        raise NotRun(f"{what} {path} is missing")
    return path


# --------------------------------------------------------------------------
# Tool sessions
# --------------------------------------------------------------------------

def run(command, log, timeout, environment=None):
    """Runs a tool to its end, keeps its log, and returns its output."""
    log = pathlib.Path(log)
    log.parent.mkdir(parents=True, exist_ok=True)
    try:
        process = subprocess.run([str(part) for part in command], capture_output=True, text=True, timeout=timeout,
                                 cwd=ROOT, env=dict(os.environ, **(environment or {})))
    except subprocess.TimeoutExpired:
        raise NotRun(f"{pathlib.Path(command[0]).name} timed out after {timeout:g} s, log {log}")
    except FileNotFoundError:
        raise NotRun(f"{command[0]} is not installed")
    log.write_text(process.stdout + process.stderr)
    if process.returncode != 0:
        tail = [line for line in (process.stdout + process.stderr).splitlines() if line.strip()][-3:]
        raise NotRun(f"{pathlib.Path(command[0]).name} exited with {process.returncode}, log {log}: "
                     + " | ".join(tail))
    return process.stdout


def openroad_facts(script, arguments, out, log, timeout=900):
    """Runs an odb measurement in openroad -python and returns its JSON."""
    threads = os.environ.get("THREADS", "2")
    command = [os.environ.get("OPENROAD", "openroad"), "-python", "-no_splash", "-exit", "-threads", threads,
               script, *arguments, out]
    run(command, log, timeout)
    try:
        return json.loads(pathlib.Path(out).read_text())
    except (OSError, json.JSONDecodeError) as error:
        raise NotRun(f"no facts from {script}: {error}")


def mode_constraints(configuration):
    """Each mode's SDC files, as the sign-off configuration lists them."""
    with open(need_file(ROOT / configuration, "configuration"), "rb") as handle:
        modes = tomllib.load(handle).get("mode", [])
    if not modes:
        raise NotRun(f"{configuration} lists no [[mode]]")
    return {mode["name"]: mode["sdc"] for mode in modes}


def main_guard(name, body):
    try:
        code = body()
    except NotRun as error:
        code = not_run(name, error)
    sys.exit(code)
