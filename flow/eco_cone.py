#!/usr/bin/env python3
"""Logic cone in front of a set of registers in a flat gate-level netlist."""

import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path

# Cells that end a cone: registers, latches, clock gates and memories
BOUNDARY_MASTERS = ("DFF", "SDF", "DHL", "DLL", "ICG", "fakeram", "fakeregfile", "TAPCELL", "FILLER", "DECAP")


def read_directions(lef_files):
    directions = {}
    macro = pin = None
    for path in lef_files:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions.setdefault(macro, {})
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def read_statements(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    header_end = text.index(";") + 1
    return text[:header_end], [statement.strip() for statement in text[header_end:].split(";")]


def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    if re.search(r"^\s*assign\b", text, flags=re.M):
        raise ValueError(f"{path} has assign statements, which this reader does not follow")
    body = text[text.index(";") + 1:]
    cells = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "inout", "wire", "endmodule")):
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            raise ValueError(f"unparsed statement in {path}: {statement[:80]}")
        master, name, connections = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", connections):
            pins[pin] = net.strip()
        cells[name.lstrip("\\")] = {"master": master, "pins": pins}
    return cells


def boundary(master):
    return master.startswith(BOUNDARY_MASTERS)


def find_cone(cells, directions, registers, data_pin):
    drivers = {}
    loads = {}
    for name, cell in cells.items():
        pin_directions = directions.get(cell["master"])
        if pin_directions is None:
            raise ValueError(f"no LEF for {cell['master']} ({name})")
        for pin, net in cell["pins"].items():
            direction = pin_directions.get(pin)
            if direction is None:
                raise ValueError(f"{cell['master']} has no pin {pin}")
            if direction == "output":
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))

    ends = [name for name in cells if any(fnmatch.fnmatchcase(name, pattern) for pattern in registers)]
    if not ends:
        raise ValueError(f"no register matches {registers}")
    end_pins = {(name, data_pin) for name in ends}

    # Every combinational cell behind the registers' data pins
    cone = set()
    pending = [cells[name]["pins"][data_pin] for name in ends]
    while pending:
        net = pending.pop()
        driver = drivers.get(net)
        if driver is None or driver[0] in cone or boundary(cells[driver[0]]["master"]):
            continue
        cone.add(driver[0])
        for pin, input_net in cells[driver[0]]["pins"].items():
            if directions[cells[driver[0]]["master"]][pin] != "output":
                pending.append(input_net)

    # Only cells whose every load lies in the cone or at those data pins
    changed = True
    while changed:
        changed = False
        for name in sorted(cone):
            for pin, net in cells[name]["pins"].items():
                if directions[cells[name]["master"]][pin] != "output":
                    continue
                if any(load[0] not in cone and load not in end_pins for load in loads.get(net, [])):
                    cone.discard(name)
                    changed = True
                    break

    inputs = {}
    internal = set()
    for name in cone:
        for pin, net in cells[name]["pins"].items():
            if directions[cells[name]["master"]][pin] == "output":
                internal.add(net)
    for name in cone:
        for pin, net in cells[name]["pins"].items():
            if directions[cells[name]["master"]][pin] != "output" and net not in internal:
                driver = drivers.get(net)
                inputs[net] = {"instance": driver[0], "pin": driver[1]} if driver else {"port": net}
    outputs = {}
    for name in ends:
        net = cells[name]["pins"][data_pin]
        driver = drivers.get(net)
        if net in internal:
            outputs[name] = net
        elif driver:
            inputs[net] = {"instance": driver[0], "pin": driver[1]}
            outputs[name] = net
        else:
            inputs[net] = {"port": net}
            outputs[name] = net
    return {
        "registers": sorted(ends),
        "cells": {name: cells[name] for name in sorted(cone)},
        "inputs": inputs,
        "outputs": outputs,
        "internal_nets": sorted(internal),
    }


def tcl_list(items):
    return "{" + " ".join("{" + item + "}" for item in items) + "}"


def write_patch(start, new, path):
    # New cells and nets take a prefix, because the synthesized names repeat the layout's.
    def net_name(net):
        return "eco_" + net.lstrip("\\").replace("[", "_").replace("]", "_")

    sources = new["inputs"]
    lines = [f"# Cone swap written by flow/eco_cone.py: {len(start['cells'])} cells out, {len(new['cells'])} in"]
    lines.append("set eco_removed " + tcl_list(sorted(start["cells"])))
    cells = []
    for name, cell in new["cells"].items():
        pins = []
        for pin, net in sorted(cell["pins"].items()):
            pins.append(pin)
            pins.append(net_name(net) if net not in sources else "source:" + net)
        cells.append(f"eco_{name.lstrip('_').replace('[', '_').replace(']', '_')} {cell['master']} {{{' '.join(pins)}}}")
    lines.append("set eco_cells " + tcl_list(cells))
    entries = []
    for net, driver in sorted(sources.items()):
        if "port" in driver:
            raise ValueError(f"the new cone reads port {driver['port']}, which the swap does not handle")
        entries.append(f"{{source:{net}}} {{{driver['instance']}}} {driver['pin']}")
    lines.append("set eco_sources " + tcl_list(entries))
    ends = []
    for register, net in sorted(new["outputs"].items()):
        ends.append(f"{{{register}}} {net_name(net) if net not in sources else 'source:' + net}")
    lines.append("set eco_ends " + tcl_list(ends))
    lines.append("set eco_nets " + tcl_list(sorted(net_name(net) for net in new["internal_nets"])))
    Path(path).write_text("\n".join(lines) + "\n")


def write_netlist(start_path, start, new, path):
    # The start netlist with its cone swapped, under the names that the layout's swap gives
    header, statements = read_statements(start_path)
    sources = new["inputs"]
    start_cells = read_netlist(start_path)

    def net_name(net):
        if net in sources:
            driver = sources[net]
            return start_cells[driver["instance"]]["pins"][driver["pin"]]
        return "eco_" + net.lstrip("\\").replace("[", "_").replace("]", "_")

    removed = set(start["cells"])
    lines = [header]
    for net in sorted(new["internal_nets"]):
        lines.append(f"  wire {net_name(net)};")
    for statement in statements:
        if not statement or statement.startswith("endmodule"):
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\(", statement)
        name = match.group(2).lstrip("\\") if match and not statement.startswith(("input", "output", "inout", "wire")) else None
        if name in removed:
            continue
        if name in new["outputs"]:
            statement = re.sub(r"\.D\(\s*(\\\S+\s|[^()\s]+)\s*\)", f".D({net_name(new['outputs'][name])})", statement)
        # An escaped name ends at white space, so it needs one ahead of the semicolon.
        gap = " " if re.search(r"[\\]\S+$", statement) else ""
        lines.append(f"  {statement}{gap};")
    for name, cell in new["cells"].items():
        instance = "eco_" + name.lstrip("_").replace("[", "_").replace("]", "_")
        pins = ", ".join(f".{pin}({net_name(net)})" for pin, net in sorted(cell["pins"].items()))
        lines.append(f"  {cell['master']} {instance} ({pins});")
    lines.append("endmodule")
    Path(path).write_text("// Synthesized netlist of the ECO, written by flow/eco_cone.py\n" + "\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="netlist of the layout that the ECO starts from")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--registers", nargs="+", required=True, help="instance patterns of the cone's registers")
    parser.add_argument("--data-pin", default="D")
    parser.add_argument("--tcl", help="the swap for the layout script")
    parser.add_argument("--netlist", help="the start netlist with the cone swapped")
    parser.add_argument("--report", required=True, help="both cones as JSON")
    arguments = parser.parse_args()

    try:
        directions = read_directions(arguments.lef)
        cones = {}
        for kind in ("start", "new"):
            netlist = getattr(arguments, kind)
            cones[kind] = find_cone(read_netlist(netlist), directions, arguments.registers, arguments.data_pin)
            cone = cones[kind]
            print(f"eco-cone {kind} {netlist}: {len(cone['registers'])} registers, {len(cone['cells'])} cells, "
                  f"{len(cone['internal_nets'])} internal nets, {len(cone['inputs'])} inputs")
        if cones["start"]["registers"] != cones["new"]["registers"]:
            raise ValueError("the two netlists end the cone on different registers")
        registers = {value["instance"] for value in cones["new"]["inputs"].values() if "instance" in value}
        print("eco-cone new inputs from " + " ".join(sorted(registers)))
        if arguments.tcl:
            write_patch(cones["start"], cones["new"], arguments.tcl)
        if arguments.netlist:
            write_netlist(arguments.start, cones["start"], cones["new"], arguments.netlist)
    except (OSError, ValueError, KeyError) as error:
        print(f"eco-cone FAIL: {error}")
        return 1
    Path(arguments.report).write_text(json.dumps(cones, indent=1) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
