#!/usr/bin/env python3
"""Read the hand-off views back as a chip integrator would, and compare them with sign-off and flat timing."""

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
from pathlib import Path

PROCESS = {"slow": "SS", "fast": "FF"}

# Ports whose model arcs are set against flat timing: lane inputs, symbol outputs and control ports
ARC_PORTS = ["lane0_rx_data[0]", "lane0_rx_valid", "lane3_rx_data[65]",
             "sym_out_valid", "sym_out_start", "sym_out_data[0]", "sym_out_data[95]",
             "ctrl_in_valid", "ctrl_in_data[0]", "ctrl_out_ready", "ctrl_in_ready", "ctrl_out_valid"]

# Kinds of check as the timer names them, and as sign-off's slack items do
KINDS = {"setup": "setup", "output setup": "output_setup", "recovery": "recovery", "clock gating setup": "gating_setup",
         "hold": "hold", "output hold": "output_hold", "removal": "removal", "clock gating hold": "gating_hold"}


def run(name, command, env, out):
    """Runs one session and returns its log, or None when it failed."""
    log = out / f"{name}.log"
    log.parent.mkdir(parents=True, exist_ok=True)
    with open(log, "w") as file:
        status = subprocess.run(command, env=os.environ | env, stdout=file, stderr=subprocess.STDOUT).returncode
    text = log.read_text(errors="replace")
    return text if status == 0 else None


def numbers(pattern, text):
    return {match[:-1]: float(match[-1]) for match in re.findall(pattern, text, re.M)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, type=Path)
    parser.add_argument("--design", required=True)
    parser.add_argument("--mended", required=True, type=Path, help="sequential cells' Liberty for the timer")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--signoff", required=True, type=Path, help="report.json of sign-off's slack check")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--slack-ps", type=float, default=3.0, help="largest difference from sign-off's slack")
    parser.add_argument("--arc-ps", type=float, default=3.0, help="largest difference of a model arc from flat timing")
    args = parser.parse_args()

    views, design, flow = args.views, args.design, Path(__file__).resolve().parent.parent / "flow"
    failures = []
    missing = [str(path) for path in [views / f"{design}.lef", views / f"{design}.v", args.signoff]
               + [views / f"{design}_{corner}.{kind}" for corner in args.corners for kind in ("lib", "spef")]
               + [views / f"{design}_{mode}_{corner}.sdc" for mode in args.modes for corner in args.corners]
               if not path.is_file()]
    if missing:
        sys.exit("FAIL missing: " + ", ".join(missing))
    if "PLATFORM_DIR" not in os.environ:
        sys.exit("FAIL PLATFORM_DIR, the platform's folder, is not set")

    # Sessions
    # Each corner's abstract and model in a top, each mode and corner in the timer, and each corner's
    # flat port arcs, four at a time.
    sessions = {}
    for corner in args.corners:
        sessions[f"top_{corner}"] = (["openroad", "-exit", "-no_init", "-no_splash", str(flow / "handoff_top.tcl")], {
            "CORNER": corner, "BLOCK_LEF": str(views / f"{design}.lef"), "BLOCK_LIB": str(views / f"{design}_{corner}.lib"),
            "TOP_NETLIST": str(args.out / f"top_{corner}.v"), "ARC_PORTS": " ".join(ARC_PORTS),
            "HANDOFF_SDC": str(views / f"{design}_func_{corner}.sdc")})
        timer = {"CORNER": corner, "MENDED_LIB_DIR": str(args.mended), "NETLIST": str(views / f"{design}.v"),
                 "SPEF": str(views / f"{design}_{corner}.spef")}
        for mode in args.modes:
            sessions[f"slack_{mode}_{corner}"] = (["sta", "-no_init", "-exit", str(flow / "handoff_timing.tcl")],
                                                  timer | {"HANDOFF_SDC": str(views / f"{design}_{mode}_{corner}.sdc")})
        sessions[f"arcs_{corner}"] = (["sta", "-no_init", "-exit", str(flow / "handoff_timing.tcl")],
                                      timer | {"HANDOFF_SDC": str(views / f"{design}_func_{corner}.sdc"), "ARC_PORTS": " ".join(ARC_PORTS)})
    args.out.mkdir(parents=True, exist_ok=True)
    with concurrent.futures.ThreadPoolExecutor(4) as pool:
        logs = dict(zip(sessions, pool.map(lambda name: run(name, *sessions[name], args.out), sessions)))
    for name, text in logs.items():
        if text is None:
            failures.append(f"{name}: the session failed, see {args.out / name}.log")
    logs = {name: text or "" for name, text in logs.items()}

    # Constraints as read
    # The hand-off SDC must load in the bare timer with no warning.
    for name, text in logs.items():
        if name.startswith(("slack_", "arcs_")):
            part = re.search(r"^reading (\S+)\n(.*?)^read \1$", text, re.M | re.S)
            complaints = re.findall(r"^(?:Warning|Error).*$", part[2], re.M) if part else ["the SDC was not read"]
            for line in complaints:
                failures.append(f"{name}: {line}")
        unannotated = re.search(r"^unannotated loaded nets: (\d+)", text, re.M)
        if name.startswith("slack_") and (not unannotated or int(unannotated[1])):
            failures.append(f"{name}: nets without parasitics: {unannotated[1] if unannotated else 'not reported'}")

    # Abstract and model
    print("Abstract and timing model in a top of their own")
    for corner in args.corners:
        text = logs[f"top_{corner}"]
        shape = re.search(r"^abstract (.*)$", text, re.M)
        print(f"  {corner}: {shape[1] if shape else 'not read'}")
        for side in ("abstract", "model"):
            only = re.search(rf"^pins only in the {side}: (\d+)(.*)$", text, re.M)
            if not only or int(only[1]):
                failures.append(f"top_{corner}: pins only in the {side}: {only[1] + only[2] if only else 'not reported'}")

    # Slack against sign-off
    report = json.loads(args.signoff.read_text())
    figures = report.get("figures", {})
    items = {}
    for item in report.get("checks", {}).get("slack", {}).get("items", []):
        value = re.match(r"(-?[\d.]+) ns", item.get("text", ""))
        if value:
            items[item["name"]] = 1000 * float(value[1])
    print(f"\nWorst slack in ps: hand-off views in the timer against sign-off ({args.signoff})")
    print(f"  {'mode':6} {'corner':6} {'check':12} {'hand-off':>9} {'sign-off':>9} {'difference':>10}")
    for mode in args.modes:
        for corner in args.corners:
            text = logs[f"slack_{mode}_{corner}"]
            found = numbers(r"^slack (\w+) (-?[\d.]+)$", text)
            for check in ("setup", "hold"):
                key = f"{check}_slack_{mode}_{PROCESS[corner]}_ns"
                ours = found.get((check,))
                theirs = figures.get(key)
                if ours is None or theirs is None:
                    failures.append(f"{mode} {corner} {check}: no figure ({'hand-off' if ours is None else key})")
                    continue
                difference = ours - 1000 * theirs
                print(f"  {mode:6} {corner:6} {check:12} {ours:9.1f} {1000 * theirs:9.1f} {difference:10.1f}")
                if abs(difference) > args.slack_ps:
                    failures.append(f"{mode} {corner} {check}: {ours:.1f} ps against sign-off's {1000 * theirs:.1f} ps")
            # Worst slack of each kind of check that both report
            kinds = {KINDS.get(role, role): value for (side, role), value in numbers(r"^kind (\w+) \{([^}]*)\} (-?[\d.]+)$", text).items()}
            theirs_kinds = {name.split("/")[0] for name in items if name.endswith(f"/{mode}/{PROCESS[corner]}")} & set(KINDS.values())
            for kind in sorted(kinds.keys() | theirs_kinds):
                ours, theirs = kinds.get(kind), items.get(f"{kind}/{mode}/{PROCESS[corner]}")
                if ours is None or theirs is None:
                    failures.append(f"{mode} {corner} {kind}: only in {'sign-off' if ours is None else 'the hand-off views'}")
                    continue
                print(f"  {'':13} {kind:12} {ours:9.1f} {theirs:9.1f} {ours - theirs:10.1f}")
                if abs(ours - theirs) > args.slack_ps:
                    failures.append(f"{mode} {corner} {kind} paths: {ours:.1f} ps against sign-off's {theirs:.1f} ps")

    # Model arcs against flat timing
    print("\nPort arcs in ps: timing model in the top against the flat netlist with the hand-off SDC")
    print("  (the SDC's derates, no driving cell or uncertainty; outputs into 10 fF)")
    print(f"  {'corner':6} {'port':18} {'arc':10} {'edge':4} {'clock':10} {'model':>8} {'flat':>8} {'difference':>10}")
    pattern = r"^arc (\S+) (\w+) (\w+) (\S+) (-?[\d.]+)$"
    model_by_corner = {}
    for corner in args.corners:
        model, flat = numbers(pattern, logs[f"top_{corner}"]), numbers(pattern, logs[f"arcs_{corner}"])
        model_by_corner[corner] = model
        for key in sorted(model.keys() | flat.keys(), key=lambda key: (ARC_PORTS.index(key[0]) if key[0] in ARC_PORTS else 0, key)):
            port, kind, edge, clock = key
            if key not in model or key not in flat:
                failures.append(f"{corner} {port} {kind} {edge} against {clock}: only in the {'model' if key in model else 'flat netlist'}")
                continue
            difference = model[key] - flat[key]
            print(f"  {corner:6} {port:18} {kind:10} {edge:4} {clock:10} {model[key]:8.1f} {flat[key]:8.1f} {difference:10.1f}")
            if abs(difference) > args.arc_ps:
                failures.append(f"{corner} {port} {kind} {edge}: model {model[key]:.1f} ps, flat {flat[key]:.1f} ps")
        if not model or not flat:
            failures.append(f"{corner}: no arc from the {'model' if not model else 'flat netlist'}")

    # The fast model must be quicker than the slow one on every output.
    if {"slow", "fast"} <= model_by_corner.keys():
        for key, slow in model_by_corner["slow"].items():
            fast = model_by_corner["fast"].get(key)
            if key[1] == "output" and (fast is None or fast >= slow):
                failures.append(f"{key[0]} {key[2]}: fast model {fast} ps, not below the slow model's {slow:.1f} ps")

    print()
    for failure in failures:
        print("FAIL " + failure)
    print("views check " + ("FAILED" if failures else "passed"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
