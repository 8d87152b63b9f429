#!/usr/bin/env python3
"""Patched copy of the design for a functional ECO."""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

COPIED = ["rtl", "model", "tb", "design.json"]


def run(command, cwd=None):
    result = subprocess.run(command, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    print(result.stdout, end="")
    if result.returncode != 0:
        raise RuntimeError(f"{' '.join(command)} exited {result.returncode}")


def relocate(path, prefix):
    for top in ("rtl/", "model/", "tb/", "tests/"):
        if path.startswith(top):
            return f"{prefix}/{path}"
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder of the copy, relative to the project's root")
    parser.add_argument("--patches", nargs="+", required=True)
    arguments = parser.parse_args()

    root = Path.cwd()
    out = Path(arguments.out)
    prefix = out.as_posix().rstrip("/")
    try:
        if out.exists():
            shutil.rmtree(out)
        out.mkdir(parents=True)
        for name in COPIED:
            source = root / name
            if source.is_dir():
                shutil.copytree(source, out / name, ignore=shutil.ignore_patterns("__pycache__"))
            else:
                shutil.copy2(source, out / name)

        # Patches
        # A patch must apply exactly, so that a change to the frozen files stops the build.
        for patch in arguments.patches:
            run(["patch", "-p1", "--fuzz=0", "--no-backup-if-mismatch", "--forward", "-d", str(out),
                 "-i", str((root / patch).resolve())])

        # Paths in the copy count from the project's root.
        file_list = out / "rtl" / "files.f"
        lines = []
        for line in file_list.read_text().splitlines():
            stripped = line.strip()
            lines.append(relocate(stripped, prefix) if stripped and not stripped.startswith(("//", "+")) else line)
        file_list.write_text("\n".join(lines) + "\n")

        design = json.loads((out / "design.json").read_text())
        design["files"] = [relocate(name, prefix) for name in design["files"]]
        design["bench"]["files"] = [relocate(name, prefix) for name in design["bench"]["files"]]
        design["bench"]["data"] = [relocate(name, prefix) for name in design["bench"]["data"]]
        design["model"] = relocate(design["model"], prefix)
        (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")

        # Cases from the patched model
        run([sys.executable, str(out / "model" / "gen_cases.py"), "--out", str(out / "tests" / "cases")])
        search_cases = out / "model" / "gen_search_cases.py"
        if search_cases.is_file():
            run([sys.executable, str(search_cases), "--out", str(out / "tests" / "search")])
    except (RuntimeError, OSError, KeyError, ValueError) as error:
        print(f"eco-source FAIL: {error}")
        return 1
    print(f"eco-source: {len(arguments.patches)} patches applied in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
