#!/usr/bin/env python3
# ==========================================================================
# stamp.py  Content-hash stamps for flow stages
# ==========================================================================

import argparse
import hashlib
import pathlib
import subprocess
import sys
import time


def digest(inputs, command):
    summary = hashlib.sha256()
    for name in inputs:
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stamp: input {name} is missing")
        summary.update(name.encode() + b"\0")
        summary.update(hashlib.sha256(path.read_bytes()).digest())

    # The thread count changes no result, so it is left out of the stamp.
    words = list(command)
    for index, word in enumerate(words[:-1]):
        if word == "-threads":
            words[index + 1] = "*"
    summary.update("\0".join(words).encode())
    return summary.hexdigest()


def run(command, log):
    log.parent.mkdir(parents=True, exist_ok=True)
    with log.open("w") as handle:
        process = subprocess.Popen(command, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            sys.stdout.write(line)
            handle.write(line)
        return process.wait()


def main():
    parser = argparse.ArgumentParser(
        usage="stamp.py TARGET --inputs FILE... --log LOG -- COMMAND...",
        description="Run a stage only when the content of its inputs changed.")
    parser.add_argument("target", help="file that the stage writes")
    parser.add_argument("--inputs", nargs="+", required=True)
    parser.add_argument("--log", required=True)

    arguments = sys.argv[1:]
    if "--" not in arguments:
        parser.error("no stage command after --")
    split = arguments.index("--")
    options = parser.parse_args(arguments[:split])
    command = arguments[split + 1:]
    if not command:
        parser.error("no stage command after --")

    target = pathlib.Path(options.target)
    stamp = target.with_name("." + target.name + ".sha256")
    wanted = digest(options.inputs, command)

    if target.exists() and stamp.exists() and stamp.read_text().strip() == wanted:
        print(f"stamp: {target} is up to date")
        return 0

    stamp.unlink(missing_ok=True)
    start = time.monotonic()
    status = run(command, pathlib.Path(options.log))
    elapsed = time.monotonic() - start
    if status != 0:
        print(f"stamp: {target} failed with status {status}", file=sys.stderr)
        return status
    if not target.exists():
        print(f"stamp: {target} was not written", file=sys.stderr)
        return 1

    stamp.write_text(wanted + "\n")
    print(f"stamp: {target} written in {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
