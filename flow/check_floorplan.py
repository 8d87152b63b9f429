#!/usr/bin/env python3
"""Holds the placed design and the layout settings to the floorplan and scan targets of the plan."""

import argparse
import re
import sys
from pathlib import Path

# Targets from the plan, sections First floorplan, Outline, RTL freeze, Compact derivative and Clocks, resets
# and test
OUTLINES = {
    "frozen": {"core": (106.056, 170.640), "utilization": 0.52, "die_area_max": 18924},
    "compact": {"core": (98.496, 155.520), "utilization": 0.62, "die_area_max": 16085},
}
UTILIZATION_TOLERANCE = 0.01
ASPECT = 1.6
ASPECT_TOLERANCE = 0.05
REGFILE_CHANNEL = 2.5
RAM_CHANNEL = 2.3
CHAINS = 16
LANE_CHAINS = 4
CHAIN_BALANCE = 0.10
TOP_SIGNAL_LAYER = "M7"
SUPPLY_LAYERS = ("M8", "M9")
RESERVED_PERIOD = 3

ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
CELL_LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_64x64.lef", "fakeram_32x46.lef"]


class Check:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def expect(self, condition, message):
        if condition:
            self.passed += 1
        else:
            self.failed += 1
            print(f"FAIL {message}")


def read_settings(path, check):
    settings = {}
    pending = ""
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not pending and (not line or line.startswith("#")):
            continue

        # a braced list may run over several lines
        line = f"{pending} {line}".strip() if pending else line
        if line.count("{") > line.count("}"):
            pending = line
            continue
        pending = ""
        match = re.fullmatch(r"set (\w+) (\S+|\{[^}]*\})", line)
        check.expect(match is not None, f"settings line {number} not understood: {line}")
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    check.expect(not pending, f"settings end inside a braced list: {pending}")
    return settings


def read_lefs(platform):
    masters = {}
    for name in CELL_LEFS:
        text = (Path(platform) / "lef" / name).read_text()
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            body = macro.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+)(?: (\w+))?", body)
            pins = {}
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                use = re.search(r"USE (\w+)", pin.group(2))
                rects = [tuple(map(float, r)) for r in re.findall(r"RECT ([\d.-]+) ([\d.-]+) ([\d.-]+) ([\d.-]+)", pin.group(2))]
                pins[pin.group(1)] = (direction.group(1) if direction else "", use.group(1) if use else "SIGNAL", rects)
            masters[macro.group(1)] = {"width": float(size.group(1)), "height": float(size.group(2)),
                                       "class": " ".join(filter(None, kind.groups())), "pins": pins}
    return masters


def section(text, name, optional=False):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match and optional:
        return []
    if not match:
        raise ValueError(f"no {name} section")
    return [item.strip() for item in match.group(1).split(";") if item.strip()]


def read_def(path):
    text = Path(path).read_text()
    design = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    unit = design["units"]
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(v) / unit for v in die.groups())
    design["rows"] = []
    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, step = int(row.group(2)), int(row.group(3)), int(row.group(4)), int(row.group(6))
        design["rows"].append((x / unit, y / unit, (x + count * step) / unit))
    design["tracks"] = [(m.group(1), int(m.group(2)), int(m.group(3)), int(m.group(4)), m.group(5))
                        for m in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M)]
    design["components"] = {}
    for item in section(text, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+)(?:.*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+))?", item, re.S)
        name, master = match.group(1), match.group(2)
        place = None
        if match.group(3):
            place = (match.group(3), int(match.group(4)) / unit, int(match.group(5)) / unit, match.group(6))
        design["components"][name] = (master, place)
    design["pins"] = {}
    for item in section(text, "PINS"):
        name = re.match(r"- (\S+)", item).group(1)
        layers = re.findall(r"\+ LAYER (\S+)", item)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", item)
        special = "+ SPECIAL" in item
        design["pins"][name] = (layers, (int(place.group(1)) / unit, int(place.group(2)) / unit) if place else None, special)
    design["blockages"] = []
    for item in section(text, "BLOCKAGES", optional=True):
        rect = re.search(r"- PLACEMENT(.*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item, re.S)
        if rect:
            x1, y1, x2, y2 = (int(rect.group(i)) / unit for i in range(2, 6))
            design["blockages"].append(("+ SOFT" in rect.group(1), (x1, y1, x2, y2)))
    design["nets"] = {}
    for item in section(text, "NETS"):
        name = re.match(r"- (\S+)", item).group(1)
        connections = re.findall(r"\( (\S+) (\S+) \)", item.split("+ ROUTED")[0])
        routed = re.findall(r"(?:ROUTED|NEW) (M\d+)", item)
        design["nets"][name] = (connections, routed)
    design["special"] = []
    for item in section(text, "SPECIALNETS", optional=True):
        for wire in re.finditer(r"(?:ROUTED|NEW) (M\d+) (\d+) \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", item):
            layer, width, x1, y1 = wire.group(1), int(wire.group(2)), int(wire.group(3)), int(wire.group(4))
            x2 = x1 if wire.group(5) == "*" else int(wire.group(5))
            design["special"].append((layer, width, x1, y1, x2))
    return design


def box(component, masters):
    master, place = component
    width, height = masters[master]["width"], masters[master]["height"]
    _, x, y, orient = place
    if ORIENT[orient] in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return (x, y, x + width, y + height)


def pin_edge(component, masters):
    """The edge of a placed macro on which its signal pins lie."""
    master, place = component
    pins = [rect for direction, use, rects in masters[master]["pins"].values() if use == "SIGNAL" for rect in rects]
    left = all(rect[0] <= 0.001 for rect in pins)
    orient = ORIENT[place[3]]
    if not left:
        return None
    return "west" if orient in ("R0", "MX") else "east" if orient in ("MY", "R180") else None


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def check_outline(floorplan, design, masters, settings, outline, check):
    core_target, target_utilization = outline["core"], outline["utilization"]
    die_area_max = outline["die_area_max"]
    die = design["die"]
    rows = design["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows) + 0.27)
    width, height = core[2] - core[0], core[3] - core[1]
    frozen = (float(settings.get("core_width", 0)), float(settings.get("core_height", 0)))
    check.expect(frozen == core_target, f"the flow's core {frozen} is not the planned outline {core_target}")
    check.expect(abs(width - core_target[0]) < 1e-3 and abs(height - core_target[1]) < 1e-3,
                 f"placed core {width:.3f} x {height:.3f} um is not the planned outline")
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    check.expect(die_area <= die_area_max, f"die area {die_area:.1f} um2 above {die_area_max} um2")
    check.expect(float(settings.get("regfile_channel", 0)) >= REGFILE_CHANNEL, "the flow keeps a narrower channel beside the register files")
    check.expect(float(settings.get("ram_channel", 0)) >= RAM_CHANNEL, "the flow keeps a narrower channel beside the RAMs")
    area = 0.0
    for master, place in floorplan["components"].values():
        area += masters[master]["width"] * masters[master]["height"]
    utilization = area / (width * height)
    print(f"Core {width:.3f} x {height:.3f} um, die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")
    print(f"Starting utilization {100 * utilization:.1f} % (cells after scan swap and macros, over the core)")
    check.expect(abs(utilization - target_utilization) <= UTILIZATION_TOLERANCE,
                 f"starting utilization {utilization:.3f}, not {target_utilization} +/- {UTILIZATION_TOLERANCE}")
    check.expect(abs(height / width - ASPECT) <= ASPECT * ASPECT_TOLERANCE,
                 f"core aspect {height / width:.3f} (height over width), not about {ASPECT}")
    placed = sum(masters[m]["width"] * masters[m]["height"] for m, p in design["components"].values())
    print(f"Placed utilization {100 * placed / (width * height):.1f} % (with taps and repair buffers)")
    return core


def classify_macros(design, masters, check):
    lanes, raw, delay = {}, [], {}
    for name, component in design["components"].items():
        master = component[0]
        if masters[master]["class"] != "BLOCK":
            continue
        check.expect(component[1] is not None and component[1][0] in ("FIXED", "FIRM"), f"macro {name} is not fixed")
        if master == "fakeregfile_64x64":
            match = re.search(r"(?:lane|buffer)[^0-9]*([0-9]+)", name, re.I)
            check.expect(match is not None, f"no lane number in {name}")
            if match:
                lanes[int(match.group(1))] = name
        elif master == "fakeram_32x46" and "u_adapt" in name:
            raw.append(name)
        elif master == "fakeram_32x46" and "u_symbol_delay" in name:
            bank, slice_ = map(int, re.findall(r"[0-9]+", name)[-2:])
            delay[(bank, slice_)] = name
        else:
            check.expect(False, f"macro {name} has no place in the plan")
    check.expect(sorted(lanes) == [0, 1, 2, 3], f"elastic buffers for lanes {sorted(lanes)}")
    check.expect(len(raw) == 4, f"{len(raw)} raw-sample macros")
    check.expect(sorted(delay) == [(b, s) for b in (0, 1) for s in (0, 1, 2)], f"symbol delay macros {sorted(delay)}")
    return lanes, raw, delay


def check_macros(design, masters, settings, core, check):
    lanes, raw, delay = classify_macros(design, masters, check)
    components = design["components"]
    macros = {n: c for n, c in components.items() if masters[c[0]]["class"] == "BLOCK" and c[1]}
    boxes = {n: box(c, masters) for n, c in macros.items()}
    width, height = core[2] - core[0], core[3] - core[1]
    halo_x, halo_y = float(settings["macro_row_halo_x"]), float(settings["macro_row_halo_y"])

    for name, component in macros.items():
        orient = ORIENT[component[1][3]]
        check.expect(orient in ("R0", "MY", "MX", "R180"), f"{name} is turned {orient}, so its M4 stripes are not horizontal")
        if component[0] == "fakeregfile_64x64":
            check.expect(orient in ("R0", "MY"), f"{name} is {orient}, not R0 or MY")
        b = boxes[name]
        check.expect(b[0] >= core[0] - 1e-6 and b[1] >= core[1] - 1e-6 and b[2] <= core[2] + 1e-6 and b[3] <= core[3] + 1e-6,
                     f"{name} lies outside the core")
        for other, other_box in boxes.items():
            if other != name:
                check.expect(not overlaps(b, other_box), f"{name} overlaps {other}")

        # Pins face logic across a hold channel: no macro and no core edge within it
        edge = pin_edge(component, masters)
        channel = REGFILE_CHANNEL if component[0] == "fakeregfile_64x64" else RAM_CHANNEL
        check.expect(edge is not None, f"{name} has no single pin edge facing east or west")
        if edge:
            strip = (b[0] - channel, b[1], b[0], b[3]) if edge == "west" else (b[2], b[1], b[2] + channel, b[3])
            check.expect(strip[0] >= core[0] - 1e-6 and strip[2] <= core[2] + 1e-6, f"{name} has its pins towards the core edge")
            for other, other_box in boxes.items():
                check.expect(other == name or not overlaps(strip, other_box), f"{name} has its pins towards {other}")
            rows_in_channel = [r for r in design["rows"] if r[0] < strip[2] and r[2] > strip[0] and b[1] <= r[1] < b[3]]
            check.expect(len(rows_in_channel) > 0, f"{name} has no rows in its pin channel")
            covered = any(soft and area[0] <= strip[0] + 0.001 and area[2] >= strip[2] - 0.001 and area[1] <= strip[1] + 0.001
                          and area[3] >= strip[3] - 0.001 for soft, area in design["blockages"])
            check.expect(covered, f"the pin channel of {name} has no soft placement blockage")

        # Keep-out: no row within the halo
        keep_out = (b[0] - halo_x + 0.001, b[1] - halo_y + 0.001, b[2] + halo_x - 0.001, b[3] + halo_y - 0.001)
        intruders = [row for row in design["rows"] if overlaps(keep_out, (row[0], row[1], row[2], row[1] + 0.27))]
        check.expect(not intruders, f"{len(intruders)} rows enter the keep-out of {name}")

    # Lane bands, lane 0 at the north, each buffer flush with the west edge
    band = height / 4
    for lane, name in lanes.items():
        b = boxes.get(name)
        if b:
            top = core[3] - lane * band
            check.expect(b[1] >= top - band - 0.05 and b[3] <= top + 0.05, f"{name} is not in the band of lane {lane}")
            check.expect(abs(b[0] - core[0]) < 0.001, f"{name} is not flush with the west edge")
            check.expect(pin_edge(macros[name], masters) == "east", f"{name} does not face the lane logic")

    # Raw-sample column between the lanes and the search
    raw_boxes = [boxes[n] for n in raw if n in boxes]
    check.expect(len({round(b[0], 3) for b in raw_boxes}) == 1, "the raw-sample macros are not in one column")
    for name in raw:
        b = boxes[name]
        check.expect(b[0] >= core[0] + 0.25 * width and b[2] <= core[0] + 0.47 * width,
                     f"{name} is outside the region of the corrector (25 to 47 % of the width)")

    # Search region free of macros
    search = (core[0] + 0.47 * width, core[1], core[0] + 0.78 * width, core[3])
    for name, b in boxes.items():
        check.expect(not overlaps(b, search), f"{name} lies in the search region")

    # Symbol delay: two columns of three, back to back, bank 0 facing west
    for bank, facing in ((0, "west"), (1, "east")):
        names = [delay[(bank, s)] for s in range(3) if (bank, s) in delay]
        check.expect(len({round(boxes[n][0], 3) for n in names}) == 1, f"symbol delay bank {bank} is not one column")
        for name in names:
            check.expect(pin_edge(macros[name], masters) == facing, f"{name} does not face {facing}")
            check.expect(boxes[name][0] >= core[0] + 0.78 * width, f"{name} is west of the east region")
    if (0, 0) in delay and (1, 0) in delay:
        check.expect(abs(boxes[delay[(0, 0)]][2] - boxes[delay[(1, 0)]][0]) < 0.001, "the symbol delay columns are not back to back")


def check_pins(design, core, check):
    die = design["die"]
    sides = {}
    for name, (layers, place, special) in design["pins"].items():
        if special:
            check.expect(layers and all(layer == "M9" for layer in layers), f"supply pin {name} is not on M9")
            continue
        check.expect(place is not None, f"pin {name} is not placed")
        if not place:
            continue
        x, y = place
        side = "west" if x <= die[0] + 0.1 else "east" if x >= die[2] - 0.1 else "south" if y <= die[1] + 0.1 else "north" if y >= die[3] - 0.1 else "inside"
        sides[name] = (side, x, y)
        check.expect(all(int(layer[1:]) <= int(TOP_SIGNAL_LAYER[1:]) for layer in layers), f"pin {name} is above {TOP_SIGNAL_LAYER}")
        if name.startswith("lane"):
            expected = "west"
        elif name.startswith("sym_out"):
            expected = "east"
        elif name.startswith("ctrl_"):
            expected = "north"
        elif name.startswith(("core_clk", "core_rst_n", "scan_")):
            expected = "south"
        else:
            expected = None
        check.expect(expected is not None, f"pin {name} is not in the plan")
        check.expect(side == expected, f"pin {name} is on the {side} edge, not the {expected}")

    # Lane order and clocks in the middle of their data pins
    band = (core[3] - core[1]) / 4
    lows = []
    for lane in range(4):
        ys = [y for name, (side, x, y) in sides.items() if name.startswith(f"lane{lane}_")]
        top = core[3] - lane * band
        check.expect(ys and min(ys) >= top - band and max(ys) <= top, f"lane {lane} pins leave the band of lane {lane}")
        if ys:
            lows.append((min(ys), max(ys)))
        clock = sides.get(f"lane{lane}_rclk")
        data = [y for name, (side, x, y) in sides.items() if name.startswith(f"lane{lane}_rx_data")]
        if clock:
            above = sum(1 for y in data if y > clock[2])
            check.expect(abs(above - (len(data) - above)) <= 1, f"lane{lane}_rclk has {above} data pins above and {len(data) - above} below")
    for upper, lower in zip(lows, lows[1:]):
        check.expect(lower[1] < upper[0], "lane pins are not in lane order from north to south")

    # South pins at the middle
    xs = [x for name, (side, x, y) in sides.items() if side == "south"]
    if xs:
        middle = (die[0] + die[2]) / 2
        check.expect(abs((min(xs) + max(xs)) / 2 - middle) < 0.1 * (die[2] - die[0]), "clock, reset and scan pins are not at the middle of the south edge")


def check_layers(design, settings, check):
    top = settings.get("signal_layers", "").split("-")[-1]
    check.expect(top == TOP_SIGNAL_LAYER, f"signal routing goes up to {top}, not {TOP_SIGNAL_LAYER}")
    clock_top = settings.get("clock_layers", "").split("-")[-1]
    check.expect(clock_top and int(clock_top[1:]) <= int(TOP_SIGNAL_LAYER[1:]), f"clock routing goes up to {clock_top}")
    for name, (connections, routed) in design["nets"].items():
        for layer in routed:
            check.expect(layer not in SUPPLY_LAYERS, f"signal net {name} is routed on {layer}")
    for layer in SUPPLY_LAYERS:
        check.expect(any(wire[0] == layer for wire in design["special"]), f"no supply straps on {layer}")

    # Reserved M7 tracks: two grids at three pitches, and the third track of each period free
    m7 = [t for t in design["tracks"] if t[4] == "M7" and t[0] == "X"]
    period = None
    if m7:
        period = m7[0][3]
        check.expect(len(m7) == 2 and all(t[3] == period for t in m7), f"M7 has {len(m7)} vertical track grids, not two of one step")
    check.expect(int(settings.get("reserved_m7_period", 0)) == RESERVED_PERIOD, "the flow reserves another share of M7")
    if period:
        used = {t[1] % period for t in m7}
        pitch = period // RESERVED_PERIOD
        check.expect(len(used) == 2 and abs(m7[0][1] - m7[1][1]) == pitch, "the M7 grids do not leave one track in three")
        reserved = [(r + pitch) % period for r in used if (r + pitch) % period not in used]
        for layer, width, x1, y1, x2 in design["special"]:
            if layer == "M7":
                centre = x1 % period
                check.expect(centre in used and width <= pitch // 2, f"M7 supply wire at x {x1} is not a narrow wire on a used track")


def trace_chains(design, components, check):
    loads = {}
    outputs = {}
    for net, (connections, routed) in design["nets"].items():
        for inst, pin in connections:
            loads.setdefault(net, []).append((inst, pin))
            if pin in ("QN", "Y"):
                outputs[inst] = net

    # Scan inputs and outputs behind the buffers and inverters that placement put on a net
    def reached(net):
        found = []
        for inst, pin in loads.get(net, []):
            if inst == "PIN" or pin == "SI":
                found.append((inst, pin))
            elif pin == "A" and re.match(r"(BUF|INV|HB)", components[inst][0]) and inst in outputs:
                found.extend(reached(outputs[inst]))
        return found

    chains = {}
    for chain in range(CHAINS):
        net = next((n for n, pairs in loads.items() if ("PIN", f"scan_in[{chain}]") in pairs), None)
        check.expect(net is not None, f"scan_in[{chain}] drives nothing")
        flops = []
        seen = set()
        while net is not None:
            ends = reached(net)
            if ("PIN", f"scan_out[{chain}]") in ends:
                break
            following = [inst for inst, pin in ends if pin == "SI"]
            check.expect(len(following) == 1, f"chain {chain} forks or stops at net {net}")
            if len(following) != 1 or following[0] in seen:
                flops = None
                break
            flops.append(following[0])
            seen.add(following[0])
            net = outputs.get(following[0])
        check.expect(net is not None and flops is not None, f"chain {chain} does not reach scan_out[{chain}]")
        chains[chain] = flops or []
    return chains


def check_scan(design, masters, settings, chain_file, check):
    components = design["components"]
    check.expect(int(settings.get("scan_chains", 0)) == CHAINS, "the flow makes another number of chains")
    check.expect(int(settings.get("lane_chains", 0)) == LANE_CHAINS, "the flow gives the lanes another number of chains")
    check.expect(float(settings.get("chain_balance", 1)) <= CHAIN_BALANCE, "the flow allows chains further apart")
    chains = trace_chains(design, components, check)

    domains = {}
    for number, line in enumerate(Path(chain_file).read_text().splitlines(), 1):
        fields = line.split()
        check.expect(len(fields) == 4, f"chain file line {number} not understood")
        if len(fields) == 4:
            domains[fields[3]] = (None if fields[0] == "off" else int(fields[0]), fields[2])
    scan_flops = {n for n, (m, p) in components.items() if m.startswith("SDF")}
    check.expect(all(domains.get(f, (None,))[0] is not None for f in scan_flops), "a scan flop is listed off the chains")
    on_chains = [f for flops in chains.values() for f in flops]
    check.expect(set(on_chains) == scan_flops and len(on_chains) == len(scan_flops), "not every scan flop is on exactly one chain")

    for chain, flops in chains.items():
        expected = f"lane{chain}" if chain < LANE_CHAINS else "core"
        wrong = [f for f in flops if domains.get(f, (None, None))[1] != expected]
        check.expect(not wrong, f"chain {chain} holds {len(wrong)} flops outside the {expected} domain")
    core_lengths = [len(chains[c]) for c in range(LANE_CHAINS, CHAINS)]
    print("Chain lengths: " + " ".join(str(len(chains[c])) for c in range(CHAINS)))
    if core_lengths and min(core_lengths) > 0:
        spread = (max(core_lengths) - min(core_lengths)) / min(core_lengths)
        check.expect(spread <= CHAIN_BALANCE, f"core chains differ by {100 * spread:.1f} %")

    # No chain ends on a synchronizer's first stage: the last flop's data cone holds no register of
    # another domain.
    drivers, inputs = {}, {}
    for net, (connections, routed) in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                continue
            direction = masters[components[inst][0]]["pins"].get(pin, ("",))[0]
            if direction == "OUTPUT":
                drivers[net] = inst
            elif direction == "INPUT":
                inputs.setdefault(inst, []).append((pin, net))
    sequential = re.compile(r"(DFF|SDF|DHL|DLL|ICG|fake)")
    for chain, flops in chains.items():
        if not flops or flops[-1] not in domains:
            continue
        last = flops[-1]
        pending = [net for pin, net in inputs.get(last, []) if pin == "D"]
        seen, crossing = set(), None
        while pending and crossing is None:
            net = pending.pop()
            if net in seen or net not in drivers:
                continue
            seen.add(net)
            source = drivers[net]
            if source in domains:
                if domains[source][1] != domains[last][1]:
                    crossing = source
            elif not sequential.match(components[source][0]):
                pending.extend(n for pin, n in inputs.get(source, []))
        check.expect(crossing is None, f"chain {chain} ends on {last}, which samples {crossing} of another domain")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="placed", required=True, help="placed design")
    parser.add_argument("--floorplan", required=True, help="DEF after the scan swap, for the starting utilization")
    parser.add_argument("--chains", required=True, help="chain list written by the stitch")
    parser.add_argument("--settings", required=True, action="append",
                        help="layout settings, read in order, a later file overriding an earlier one")
    parser.add_argument("--outline", choices=sorted(OUTLINES), default="frozen", help="the outline's targets")
    parser.add_argument("--platform", required=True)
    arguments = parser.parse_args()

    check = Check()
    try:
        settings = {}
        for path in arguments.settings:
            settings.update(read_settings(path, check))
        masters = read_lefs(arguments.platform)
        design = read_def(arguments.placed)
        floorplan = read_def(arguments.floorplan)
        core = check_outline(floorplan, design, masters, settings, OUTLINES[arguments.outline], check)
        check_macros(design, masters, settings, core, check)
        check_pins(design, core, check)
        check_layers(design, settings, check)
        check_scan(design, masters, settings, arguments.chains, check)
    except (OSError, ValueError, KeyError, AttributeError, IndexError) as error:
        check.expect(False, f"check could not run: {error!r}")
    print(f"floorplan check: {check.passed} items met, {check.failed} missed")
    return 1 if check.failed else 0


if __name__ == "__main__":
    sys.exit(main())
