#!/usr/bin/env python3
# ------------------------------------------------------------------------------------------------
# stage.py : rerun a flow stage only when its inputs' content changes
# ------------------------------------------------------------------------------------------------
"""Run a flow stage when the SHA-256 of its inputs and command differs from the last success.

Usage: stage.py NAME --inputs FILE... [--outputs FILE...] [--clears FILE...]
       [--time-limit SECONDS] -- COMMAND...

The stamp lives in build/stamps/NAME.sha256. Dates are ignored because a later checkout lays
every file anew while build/ survives. A stage whose outputs are missing runs again. Before the
command runs, its outputs and the files named by --clears (results made from the outputs, such
as a bitstream) are removed, so a failed run never leaves an earlier run's files behind. With
--time-limit the command is stopped (SIGTERM, then SIGKILL after 60 s) when it runs longer, and
the stage fails with status 124; the command runs in a process group of its own,
which the limit stops whole. Neither option enters the stamp: a stage kept is one whose
command and inputs are unchanged.
"""

import hashlib
import os
import signal
import subprocess
import sys
from pathlib import Path

TIME_LIMIT_STATUS = 124


def digest(inputs: list[str], command: list[str]) -> str:
    """Hash the command line and the content of every input file."""
    hasher = hashlib.sha256()
    hasher.update("\0".join(command).encode())
    for name in sorted(inputs):
        path = Path(name)
        hasher.update(name.encode())
        if not path.is_file():
            raise SystemExit(f"stage: input {name} is missing")
        hasher.update(path.read_bytes())
    return hasher.hexdigest()


def main(argv: list[str]) -> int:
    if "--" not in argv or len(argv) < 4 or argv[1] != "--inputs":
        print("usage: stage.py NAME --inputs FILE... [--outputs FILE...] [--clears FILE...] "
              "[--time-limit SECONDS] -- COMMAND...")
        return 2
    name = argv[0]
    split = argv.index("--")
    options, command = argv[1:split], argv[split + 1:]
    inputs: list[str] = []
    outputs: list[str] = []
    clears: list[str] = []
    limits: list[str] = []
    target = inputs
    for word in options:
        if word == "--inputs":
            target = inputs
        elif word == "--outputs":
            target = outputs
        elif word == "--clears":
            target = clears
        elif word == "--time-limit":
            target = limits
        else:
            target.append(word)
    if len(limits) > 1 or (limits and not limits[0].isdigit()):
        print(f"stage {name}: --time-limit takes one whole number of seconds")
        return 2
    time_limit = int(limits[0]) if limits else None
    stamp = Path("build/stamps") / f"{name}.sha256"
    wanted = digest(inputs, command)
    if (stamp.is_file() and stamp.read_text().strip() == wanted
            and all(Path(o).exists() for o in outputs)):
        print(f"stage {name}: inputs unchanged, kept")
        return 0
    stamp.unlink(missing_ok=True)
    for old in outputs + clears:
        Path(old).unlink(missing_ok=True)
    # A process group of its own, so that the limit stops the command's children too
    process = subprocess.Popen(command, start_new_session=True)

    def pass_on(number: int, _frame: object) -> None:
        """Stop the command's group when the stage itself is stopped (an interrupt of make)."""
        os.killpg(process.pid, signal.SIGTERM)
        raise SystemExit(128 + number)

    signal.signal(signal.SIGTERM, pass_on)
    signal.signal(signal.SIGINT, pass_on)
    signal.signal(signal.SIGHUP, pass_on)
    try:
        status = process.wait(timeout=time_limit)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGTERM)
        try:
            process.wait(timeout=60)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
        print(f"stage {name}: time limit of {time_limit} s reached, command stopped")
        return TIME_LIMIT_STATUS
    if status != 0:
        print(f"stage {name}: command failed with status {status}")
        return status
    missing = [o for o in outputs if not Path(o).exists()]
    if missing:
        print(f"stage {name}: outputs missing after the run: {' '.join(missing)}")
        return 1
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(wanted + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
