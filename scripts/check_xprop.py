#!/usr/bin/env python3
"""Four-state simulation of the RTL in which no control output may be unknown after reset."""

import argparse
import os
import shlex
import subprocess
import sys
from pathlib import Path


def read_file_list(path):
    files = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line and not line.startswith("+"):
            files.append(line)
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--files", required=True, help="RTL file list")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="macro models and the kit's cell models that the RTL needs")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=600, help="seconds")
    arguments = parser.parse_args()

    out = Path(arguments.out)
    log = out / "xprop.log"
    try:
        command = shlex.split(os.environ.get("SIM_COMMAND", ""))
        if not command:
            raise RuntimeError("SIM_COMMAND names no simulator")
        out.mkdir(parents=True, exist_ok=True)
        files = [arguments.bench] + read_file_list(arguments.files) + arguments.models
        for name in files:
            if not Path(name).is_file():
                raise RuntimeError(f"missing file {name}")
        (out / "files.f").write_text("\n".join(str(Path(name).resolve()) for name in files) + "\n")
        try:
            run = subprocess.run(command + [str(out / "files.f")], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                 text=True, timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            raise RuntimeError(f"the simulation ran past {arguments.timeout} s")
        log.write_text(run.stdout)
        report = [line for line in run.stdout.splitlines() if line.startswith("XPROP ")]
        for line in report:
            print(line)
        verdicts = [line for line in report if line.startswith(("XPROP PASS", "XPROP FAIL"))]
        if run.returncode != 0 or len(verdicts) != 1 or not verdicts[0].startswith("XPROP PASS"):
            if not report:
                print("\n".join(run.stdout.splitlines()[-15:]))
            raise RuntimeError(f"simulation exit {run.returncode}, verdict {verdicts[-1] if verdicts else 'none'} (log {log})")
    except (RuntimeError, OSError) as error:
        print(f"check-xprop FAIL {arguments.files}: {error}")
        return 1
    print(f"check-xprop PASS {arguments.files}: {verdicts[0][len('XPROP PASS '):]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
