#!/usr/bin/env python3
"""Scan shift and capture simulation of a netlist with stitched chains."""

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

CHAINS = 16
LANE_CHAINS = 4
EXTRA_SHIFTS = 64
BENCH_TOP = "eggshell_cpr_scan_tb"

# The kit ships behavioural models of its RVT cells only. LVT and SLVT cells
# have the same function, so the netlist copy names the RVT cell in their place.
CELL_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
SWITCH = re.compile(r"^(.*u_clock_mux[^.]*)\.u_(func|scan)_gate\.u_icg$")


class Failure(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def reference(name):
    """Verilog spelling of an instance name, as a path below the bench."""
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return f"dut.{name}"
    return f"dut.\\{name} "


def read_chains(path):
    chains = {}
    domains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 4:
            raise Failure(f"{path}:{number}: line not understood: {line!r}")
        if fields[0] == "off":
            continue
        if not (fields[0].isdigit() and fields[1].isdigit()):
            raise Failure(f"{path}:{number}: chain and place are not numbers: {line!r}")
        chain, index, domain, name = int(fields[0]), int(fields[1]), fields[2], unescape(fields[3])
        chains.setdefault(chain, []).append((index, name))
        domains.setdefault(chain, set()).add(domain)

    if sorted(chains) != list(range(CHAINS)):
        raise Failure(f"chain list holds chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    ordered = {}
    for chain, flops in chains.items():
        indices = [index for index, name in flops]
        if sorted(indices) != list(range(len(flops))):
            raise Failure(f"chain {chain}: places are not 0 to {len(flops) - 1} exactly once")
        expected = f"lane{chain}" if chain < LANE_CHAINS else "core"
        if domains[chain] != {expected}:
            raise Failure(f"chain {chain} holds domains {sorted(domains[chain])}, not {expected} alone")
        ordered[chain] = [name for index, name in sorted(flops)]
    return ordered


def find_switches(cells):
    gates = {}
    for name, cell in cells.items():
        match = SWITCH.match(name)
        if match and cell.startswith("ICG"):
            gates.setdefault(match.group(1), {})[match.group(2)] = name
    switches = []
    for prefix, pair in sorted(gates.items()):
        if prefix == "u_clock_mux_core":
            lane = -1
        else:
            match = re.fullmatch(r"g_lane\[(\d)\]\.u_clock_mux", prefix)
            if not match:
                raise Failure(f"clock switch {prefix} belongs to no known domain")
            lane = int(match.group(1))
        if set(pair) != {"func", "scan"}:
            raise Failure(f"clock switch {prefix} lacks a gate: {sorted(pair)}")
        switches.append((lane, pair["func"], pair["scan"]))
    lanes = sorted(lane for lane, func, scan in switches)
    if lanes != [-1, 0, 1, 2, 3]:
        raise Failure(f"clock switches found for domains {lanes}, not the core and four lanes")
    return switches


def write_include(path, chains, switches):
    flops = [(chain, index, name) for chain in range(CHAINS) for index, name in enumerate(chains[chain])]
    lengths = [len(chains[chain]) for chain in range(CHAINS)]
    lanes = [chain if chain < LANE_CHAINS else -1 for chain in range(CHAINS)]

    def array(values):
        return "'{" + ", ".join(str(value) for value in values) + "}"

    lines = [
        f"localparam int CHAINS = {CHAINS};",
        f"localparam int FLOPS = {len(flops)};",
        f"localparam int SWITCHES = {len(switches)};",
        f"localparam int SHIFT_LENGTH = {max(lengths) + EXTRA_SHIFTS};",
        f"localparam int CHAIN_LENGTH [{CHAINS}] = {array(lengths)};",
        f"localparam int CHAIN_LANE [{CHAINS}] = {array(lanes)};",
        f"localparam int FLOP_CHAIN [{len(flops)}] = {array(chain for chain, index, name in flops)};",
        f"localparam int FLOP_INDEX [{len(flops)}] = {array(index for chain, index, name in flops)};",
        f"localparam int SWITCH_LANE [{len(switches)}] = {array(lane for lane, func, scan in switches)};",
        "string flop_name [" + str(len(flops)) + "] = '{"
        + ", ".join('"' + name + '"' for chain, index, name in flops) + "};",
        f"wire [{len(flops) - 1}:0] flop_clock;",
        f"wire [{len(flops) - 1}:0] flop_output;",
        f"wire [{len(switches) - 1}:0] func_clock;",
        f"wire [{len(switches) - 1}:0] scan_clock;",
    ]
    for number, (chain, index, name) in enumerate(flops):
        lines.append(f"assign flop_clock[{number}] = {reference(name)}.CLK;")
        lines.append(f"assign flop_output[{number}] = {reference(name)}.QN;")
    for number, (lane, func, scan) in enumerate(switches):
        lines.append(f"assign func_clock[{number}] = {reference(func)}.GCLK;")
        lines.append(f"assign scan_clock[{number}] = {reference(scan)}.GCLK;")
    Path(path).write_text("\n".join(lines) + "\n")
    return len(flops), min(lengths), max(lengths)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain list written by the stitch")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--macros", nargs="+", required=True, help="simulation models of the macros")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=900, help="seconds")
    arguments = parser.parse_args()

    out = Path(arguments.out)
    log = out / "scan.log"
    try:
        command = shlex.split(os.environ.get("SIM_COMMAND", ""))
        if not command:
            raise Failure("SIM_COMMAND names no simulator")
        out.mkdir(parents=True, exist_ok=True)
        chains = read_chains(arguments.chains)
        text = Path(arguments.netlist).read_text()
        cells = {unescape(name.lstrip("\\")): cell for cell, name in INSTANCE.findall(text) if cell != "module"}

        listed = [name for chain in range(CHAINS) for name in chains[chain]]
        missing = [name for name in listed if name not in cells]
        if missing:
            raise Failure(f"{len(missing)} chain flops are not in the netlist, such as {missing[0]}")
        plain = [name for name in listed if not cells[name].startswith("SDF")]
        if plain:
            raise Failure(f"{len(plain)} chain entries are not scan flops, such as {plain[0]}")
        scan_flops = {name for name, cell in cells.items() if cell.startswith("SDF")}
        if scan_flops != set(listed) or len(listed) != len(scan_flops):
            raise Failure(f"the netlist has {len(scan_flops)} scan flops and the chain list {len(listed)} entries")
        switches = find_switches(cells)

        renamed = re.sub(r"_ASAP7_75t_(?:L|SL)\b", "_ASAP7_75t_R", text)
        (out / "netlist.v").write_text(renamed)
        flops, shortest, longest = write_include(out / "scan_netlist.svh", chains, switches)
        models = [Path(arguments.cells) / name for name in CELL_MODELS]
        for path in models + [Path(p) for p in arguments.macros] + [Path(arguments.bench)]:
            if not path.is_file():
                raise Failure(f"missing file {path}")
        files = [f"+incdir+{out.resolve()}", str(Path(arguments.bench).resolve()), str((out / "netlist.v").resolve())]
        files += [str(Path(p).resolve()) for p in arguments.macros] + [str(p) for p in models]
        (out / "files.f").write_text("\n".join(files) + "\n")

        print(f"Chains from {arguments.chains}: {flops} flops, lengths {shortest} to {longest}")
        try:
            run = subprocess.run(command + [str(out / "files.f")], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                 text=True, timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            raise Failure(f"the simulation ran past {arguments.timeout} s")
        log.write_text(run.stdout)
        report = [line for line in run.stdout.splitlines() if line.startswith("SCAN ")]
        for line in report:
            print(line)
        verdicts = [line for line in report if line.startswith(("SCAN PASS", "SCAN FAIL"))]
        if run.returncode != 0 or len(verdicts) != 1 or not verdicts[0].startswith("SCAN PASS"):
            tail = "\n".join(run.stdout.splitlines()[-15:])
            if not report:
                print(tail)
            raise Failure(f"simulation exit {run.returncode}, verdict {verdicts[-1] if verdicts else 'none'} (log {log})")
    except (Failure, OSError, ValueError) as error:
        print(f"check-scan FAIL {arguments.netlist}: {error}")
        return 1
    print(f"check-scan PASS {arguments.netlist}: {verdicts[0][len('SCAN PASS '):]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
