#!/usr/bin/env python3
"""Search unit testbench on the RTL, on deliberately broken copies of it, and with coverage."""

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
import tempfile
import time
from collections import defaultdict
from pathlib import Path


class CheckError(Exception):
    pass


def read_file_list(path):
    # Paths are relative to the list, so one list serves the frozen and the patched tree.
    files = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line and not line.startswith("+"):
            files.append((Path(path).parent / line).resolve())
    return files


def bench_verdict(output):
    lines = [line for line in output.splitlines() if line.startswith("BENCH ")]
    passes = [line for line in lines if line.startswith("BENCH PASS")]
    failures = [line for line in lines if line.startswith("BENCH FAIL")]
    if len(passes) + len(failures) != len(lines):
        return None, lines
    if failures:
        return "fail", lines
    if len(passes) == 1 and lines[-1] == passes[0]:
        return "pass", lines
    return None, lines


def simulate(command, files, vectors, folder, timeout):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "files.f").write_text("".join(f"{name}\n" for name in files))
    began = time.time()
    try:
        run = subprocess.run(command + [str(folder / "files.f"), f"+vectors={vectors}"], stdout=subprocess.PIPE,
                             stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"the simulation ran past {timeout} s (log {folder})")
    (folder / "sim.log").write_text(run.stdout)
    verdict, lines = bench_verdict(run.stdout)
    if verdict == "pass" and run.returncode != 0:
        verdict = None
    if verdict is None:
        tail = "\n".join(run.stdout.splitlines()[-15:])
        raise CheckError(f"no verdict from the bench, simulator exit {run.returncode} (log {folder / 'sim.log'})\n{tail}")
    return verdict, lines, time.time() - began


def case_names(vectors):
    names = {}
    for line in (Path(vectors) / "cases.txt").read_text().splitlines():
        number, name = line.split()
        names[number] = name
    return names


def named(line, names):
    return re.sub(r"case (\d+)", lambda match: f"case {match.group(1)} ({names.get(match.group(1), '?')})", line)


# Mutants

def run_mutants(command, files, unit, vectors, mutants, out, timeout, names):
    patches = sorted(Path(mutants).glob("*.patch"))
    if not patches:
        raise CheckError(f"no patches in {mutants}")
    survivors = []
    for patch in patches:
        name = patch.stem
        folder = out / "mutants" / name
        if folder.exists():
            shutil.rmtree(folder)
        # Patches name the unit by its place in the repository, whatever file stands in for it.
        copy = folder / "rtl" / "cpr_bps_search.sv"
        copy.parent.mkdir(parents=True)
        shutil.copy(unit, copy)
        applied = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch", "-d", str(folder), "-i", str(patch.resolve())],
                                 stdin=subprocess.DEVNULL, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if applied.returncode != 0:
            raise CheckError(f"mutant {name} does not apply to {unit}:\n{applied.stdout}")
        mutated = [copy if path == unit else path for path in files]
        verdict, lines, seconds = simulate(command, mutated, vectors, folder, timeout)
        if verdict == "pass":
            survivors.append(name)
            print(f"mutant {name}: SURVIVED ({seconds:.1f} s)")
        else:
            first = next((line for line in lines if line.startswith("BENCH FAIL cycle")), lines[-1])
            print(f"mutant {name}: caught ({seconds:.1f} s), {named(first, names)}")
    return len(patches), survivors


# Coverage

COVERAGE_KINDS = {"v_line": "line", "v_branch": "branch", "v_toggle": "toggle", "v_expr": "expression"}


def read_coverage(path, unit_name):
    points = []
    for raw in Path(path).read_text(errors="replace").splitlines():
        match = re.match(r"C '(.*)' (\d+)$", raw)
        if not match:
            continue
        fields = {}
        for item in match.group(1).split("\x01"):
            if "\x02" in item:
                key, value = item.split("\x02", 1)
                fields[key] = value
        if Path(fields.get("f", "")).name != unit_name:
            continue
        kind = fields.get("page", "").split("/")[0]
        points.append((COVERAGE_KINDS.get(kind, kind), int(fields.get("l", 0)), fields.get("o", ""),
                       int(match.group(2))))
    return points


def stage_of(line, labels):
    current = "declarations"
    for number, label in labels:
        if number <= line:
            current = label
    return current


def coverage_report(files, unit, vectors, out, timeout, models):
    verilator = os.environ.get("VERILATOR", "verilator")
    if shutil.which(verilator) is None:
        raise CheckError(f"no {verilator} for the coverage build")
    folder = out / "coverage"
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    build = [verilator, "--binary", "--timing", "--coverage-line", "--coverage-toggle", "--coverage-expr",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "4", "--top-module", "cpr_bps_search_tb",
             "-Mdir", str(folder / "obj")] + [str(name) for name in files] + models
    made = subprocess.run(build, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout)
    (folder / "build.log").write_text(made.stdout)
    if made.returncode != 0:
        raise CheckError(f"coverage build failed (log {folder / 'build.log'})")
    data = folder / "coverage.dat"
    try:
        run = subprocess.run([str(folder / "obj" / "Vcpr_bps_search_tb"), f"+vectors={vectors}",
                              f"+verilator+coverage+file+{data}"], stdout=subprocess.PIPE,
                             stderr=subprocess.STDOUT, text=True, timeout=timeout, cwd=folder)
    except subprocess.TimeoutExpired:
        raise CheckError(f"the coverage run ran past {timeout} s")
    (folder / "sim.log").write_text(run.stdout)
    verdict, _ = bench_verdict(run.stdout)
    if verdict is None or not data.is_file():
        raise CheckError(f"coverage run gave no verdict or no data (log {folder / 'sim.log'})")

    points = read_coverage(data, unit.name)
    if not points:
        raise CheckError(f"no coverage points of {unit.name} in {data}")
    source = unit.read_text().splitlines()
    labels = [(number, re.sub(r"^\s*//\s*", "", text).split(",")[0])
              for number, text in enumerate(source, start=1) if re.match(r"\s*//\s*Stage \d+", text)]

    totals = defaultdict(lambda: [0, 0])
    by_stage = defaultdict(lambda: [0, 0])
    missed = []
    for kind, line, comment, count in points:
        totals[kind][0] += count > 0
        totals[kind][1] += 1
        stage = stage_of(line, labels)
        by_stage[(stage, kind)][0] += count > 0
        by_stage[(stage, kind)][1] += 1
        if count == 0:
            missed.append(f"{kind:10s} line {line:4d} {stage}: {comment}  | {source[line - 1].strip() if line else ''}")

    report = [f"Coverage of {unit.name} ({unit}) under the search unit bench, bench verdict {verdict}", ""]
    for kind, (hit, total) in sorted(totals.items()):
        report.append(f"{kind:10s} {hit:5d} of {total:5d}  {100 * hit / total:6.2f}%")
    report.append("")
    for (stage, kind), (hit, total) in sorted(by_stage.items()):
        report.append(f"{stage[:60]:60s} {kind:10s} {hit:5d} of {total:5d}")
    report.append("")
    report.append(f"Not reached: {len(missed)}")
    report += missed
    (out / "coverage.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report[:len(totals) + 2]))
    print(f"coverage: {len(missed)} points not reached, listed in {out / 'coverage.txt'}")
    return verdict


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--files", required=True, help="file list of the RTL and the bench, paths relative to it")
    parser.add_argument("--unit", required=True, help="the search unit's RTL file, as named in the list")
    parser.add_argument("--models", nargs="*", default=[], help="the kit's cell models that the RTL needs")
    parser.add_argument("--vectors", required=True, help="vector folder written by model/gen_search_cases.py")
    parser.add_argument("--out", required=True)
    parser.add_argument("--mutants", help="folder of NAME.patch files, each of which the bench must catch")
    parser.add_argument("--coverage", action="store_true", help="also a coverage run of the unit")
    parser.add_argument("--timeout", type=int, default=300, help="seconds a run")
    arguments = parser.parse_args()

    out = Path(arguments.out).resolve()
    failures = []
    try:
        command = shlex.split(os.environ.get("SIM_COMMAND", ""))
        if not command:
            raise CheckError("SIM_COMMAND names no simulator")
        out.mkdir(parents=True, exist_ok=True)
        vectors = Path(arguments.vectors).resolve()
        unit = Path(arguments.unit).resolve()
        models = [Path(name).resolve() for name in arguments.models]
        files = read_file_list(arguments.files)
        for name in files + models + [vectors / "count.hex", vectors / "stimulus.hex", vectors / "expected.hex",
                                      vectors / "cases.txt"]:
            if not name.is_file():
                raise CheckError(f"missing file {name}")
        if unit not in files:
            raise CheckError(f"{unit} is not in {arguments.files}")
        if arguments.mutants and not Path(arguments.mutants).is_dir():
            raise CheckError(f"missing folder {arguments.mutants}")
        files += models
        names = case_names(vectors)

        verdict, lines, seconds = simulate(command, files, vectors, out / "unit", arguments.timeout)
        for line in lines[-12:]:
            print(named(line, names))
        print(f"bench on {unit}: {verdict} ({seconds:.1f} s)")
        if verdict != "pass":
            failures.append("the bench fails on the unit")

        if arguments.mutants:
            count, survivors = run_mutants(command, files, unit, vectors, arguments.mutants, out,
                                           arguments.timeout, names)
            print(f"mutants: {count - len(survivors)} of {count} caught")
            if survivors:
                failures.append(f"surviving mutants {' '.join(survivors)}")

        if arguments.coverage:
            if coverage_report(files, unit, vectors, out, arguments.timeout, [str(name) for name in models]) != verdict:
                failures.append("the coverage run's verdict differs from the simulator's")
    except (CheckError, OSError, ValueError, subprocess.SubprocessError) as error:
        failures.append(str(error))

    if failures:
        print(f"check-search-unit FAIL {arguments.unit}: {'; '.join(failures)}")
        return 1
    print(f"check-search-unit PASS {arguments.unit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
