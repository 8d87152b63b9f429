#!/usr/bin/env python3
"""Where the static drop of a supply net builds up, from the files of a sign-off run's ir check.

The ir check leaves, for each net, the voltage of every instance pin (ir/NET.voltage.csv), the
current of every piece of the grid (ir/NET.current.csv) and its inputs (ir/NET.tcl: the supply and
the feed rectangles). The resistance of each piece comes from the same grid written as a SPICE deck
by flow/ir_network.tcl (NETWORK/NET.sp); every piece of the current file must find its resistor
there, and the deck's own current file must equal the run's.

The drop across a piece is its current times its resistance. Node voltages fall monotonically from
the feeds along the way the current takes, so the drop at a node is the least sum of piece drops over
the paths from a feed, and the path that gives it is the way the current comes. This script finds that
path to the worst instance pin of each net and sums its drop by kind of piece; the sum must equal the
run's drop at that pin (within 1% or 0.05 mV), else the pieces were not read right. Around the worst
place it counts the M7 stitches and the cuts between M6 and M8 that carry current, and the current
through them, and it sums the current that each feed rectangle gives the grid. It judges nothing about
the grid.

  python3 scripts/ir_breakdown.py --signoff build/signoff/eggshell_cpr_power --network build/ir/eggshell_cpr_power \\
      [--ir DIR] [--nets VDD VSS] [--window 10.8] [--picture drop.png] [--tsv path.tsv]

With --ir, the currents and voltages are those that flow/ir_network.tcl wrote for another layout with
the run's inputs (make grid-ir), and the same script breaks them down.
"""
import argparse
import heapq
import math
import os
import re
import struct
import sys
import zlib

# Kinds of piece along the way from the M9 pins down, by the layers that a piece joins
KINDS = [
    ('M9 mesh', {('M9', 'M9')}),
    ('M8-M9 cuts', {('M8', 'M9')}),
    ('M8 mesh', {('M8', 'M8')}),
    ('M7-M8 cuts', {('M7', 'M8')}),
    ('M7 stitches', {('M7', 'M7')}),
    ('M6-M7 cuts', {('M6', 'M7')}),
    ('M6 straps', {('M6', 'M6')}),
    ('M5-M6 cuts', {('M5', 'M6')}),
    ('M5 straps', {('M5', 'M5')}),
    ('M4-M5 cuts', {('M4', 'M5')}),
    ('M4 stripes', {('M4', 'M4')}),
    ('M2-M4 via stacks', {('M3', 'M4'), ('M2', 'M3'), ('M3', 'M3')}),
    ('M2 rails', {('M2', 'M2')}),
    ('M1-M2 cuts', {('M1', 'M2')}),
    ('M1 rails', {('M1', 'M1')}),
]
# Groups of kinds as the grid is described: meshes, the join of M8 to M6, straps, macros, rails
GROUPS = [
    ('M9 and M8 meshes', ['M9 mesh', 'M8-M9 cuts', 'M8 mesh']),
    ('M7 stitches and their cuts, M8 to M6', ['M7-M8 cuts', 'M7 stitches', 'M6-M7 cuts']),
    ('M6 and M5 straps', ['M6 straps', 'M5-M6 cuts', 'M5 straps']),
    ('M5 to the macros\' M4 stripes', ['M4-M5 cuts', 'M4 stripes']),
    ('via stacks, M2 and M1 rails', ['M2-M4 via stacks', 'M2 rails', 'M1-M2 cuts', 'M1 rails']),
]


def fail(text):
    print('ir_breakdown: ' + text, file=sys.stderr)
    sys.exit(1)


def kind_of(layer0, layer1):
    pair = tuple(sorted((layer0, layer1)))
    for name, pairs in KINDS:
        if pair in pairs:
            return name
    return None


def dbu(text, path, number):
    try:
        return round(float(text) * 1000)
    except ValueError:
        fail(f'{path}:{number}: a place that is not a number: {text}')


def read_inputs(path):
    """The supply and the feed rectangles that the run's ir/NET.tcl states."""
    volts = None
    sources = []
    try:
        with open(path) as script:
            for line in script:
                match = re.match(r'set ::so::volts "([^"]+)"', line)
                if match:
                    volts = float(match.group(1))
                if line.startswith('set ::so::sources '):
                    for layer, box in re.findall(r'\[list "(\w+)" \[list ((?:"-?\d+" ?){4})\]\]', line):
                        sources.append((layer, [int(value) for value in re.findall(r'-?\d+', box)]))
    except OSError as error:
        fail(str(error))
    if volts is None:
        fail(f'{path}: no supply voltage (::so::volts)')
    if not sources:
        fail(f'{path}: no feed rectangles (::so::sources)')
    return volts, sources


def read_currents(path):
    """Pieces of the grid: ((layer, x, y), (layer, x, y)) in database units, and their current in A."""
    pieces = []
    try:
        with open(path) as table:
            header = table.readline().strip().split(',')
            if header != ['Node0 Layer', 'Node0 X location', 'Node0 Y location', 'Node1 Layer',
                          'Node1 X location', 'Node1 Y location', 'Current']:
                fail(f'{path}: unexpected header {header}')
            for number, line in enumerate(table, 2):
                fields = line.strip().split(',')
                if len(fields) != 7:
                    fail(f'{path}:{number}: {len(fields)} fields, not 7')
                node0 = (fields[0], dbu(fields[1], path, number), dbu(fields[2], path, number))
                node1 = (fields[3], dbu(fields[4], path, number), dbu(fields[5], path, number))
                try:
                    current = abs(float(fields[6]))
                except ValueError:
                    fail(f'{path}:{number}: a current that is not a number')
                if math.isnan(current):
                    fail(f'{path}:{number}: a current that is not a number')
                pieces.append((node0, node1, current))
    except OSError as error:
        fail(str(error))
    if not pieces:
        fail(f'{path}: no pieces')
    return pieces


def read_voltages(path):
    """Instance pins: name, layer, x, y in database units and voltage."""
    pins = []
    try:
        with open(path) as table:
            header = table.readline().strip().split(',')
            if header != ['Instance', 'Terminal', 'Layer', 'X location', 'Y location', 'Voltage']:
                fail(f'{path}: unexpected header {header}')
            for number, line in enumerate(table, 2):
                fields = line.strip().rsplit(',', 5)
                if len(fields) != 6:
                    fail(f'{path}:{number}: {len(fields)} fields, not 6')
                try:
                    voltage = float(fields[5])
                except ValueError:
                    fail(f'{path}:{number}: a voltage that is not a number')
                pins.append((fields[0], fields[2], dbu(fields[3], path, number), dbu(fields[4], path, number),
                             voltage))
    except OSError as error:
        fail(str(error))
    if not pins:
        fail(f'{path}: no instance pins')
    return pins


NODE = re.compile(r'^(ITerm|BPin)?Node_(\w+?)_(-?\d+)_(-?\d+)$')


def read_deck(path):
    """Resistors of the deck: grid pieces by their two nodes, and the links of instance pins. The links
    of the feed pin to the grid are left out: the feeds are the grid's nodes on the feed rectangles."""
    resistors = {}
    links = {}
    feeds = 0
    ended = False
    try:
        with open(path) as deck:
            for number, line in enumerate(deck, 1):
                if line.startswith('* Sinks'):
                    ended = True
                    break
                if not line.startswith('R'):
                    continue
                fields = line.split()
                if len(fields) != 4 or not fields[3].startswith('R='):
                    fail(f'{path}:{number}: not a resistor line: {line.strip()}')
                nodes = []
                for name in fields[1:3]:
                    match = NODE.match(name)
                    if not match:
                        fail(f'{path}:{number}: a node name that gives no layer and place: {name}')
                    nodes.append((match.group(1), (match.group(2), int(match.group(3)), int(match.group(4)))))
                try:
                    ohms = float(fields[3][2:])
                except ValueError:
                    fail(f'{path}:{number}: a resistance that is not a number')
                (term0, node0), (term1, node1) = nodes
                if 'BPin' in (term0, term1):
                    feeds += 1
                elif term0 or term1:
                    pin, grid = (node0, node1) if term0 else (node1, node0)
                    links.setdefault(pin, []).append(grid)
                else:
                    resistors.setdefault(tuple(sorted((node0, node1))), []).append(ohms)
    except OSError as error:
        fail(str(error))
    if not ended:
        fail(f'{path}: the resistor section does not end in "* Sinks"; the deck is cut short')
    if not resistors:
        fail(f'{path}: no resistors')
    return resistors, links


def breakdown(net, signoff, solved, network, window):
    volts, sources = read_inputs(os.path.join(signoff, 'ir', f'{net}.tcl'))
    pieces = read_currents(os.path.join(solved, f'{net}.current.csv'))
    pins = read_voltages(os.path.join(solved, f'{net}.voltage.csv'))
    own = os.path.join(network, f'{net}.current.csv')
    try:
        with open(own, 'rb') as mine, open(os.path.join(solved, f'{net}.current.csv'), 'rb') as theirs:
            if mine.read() != theirs.read():
                fail(f'{own} differs from the run\'s currents: the deck is not the run\'s grid')
    except OSError as error:
        fail(str(error))
    resistors, links = read_deck(os.path.join(network, f'{net}.sp'))

    # Piece drops, each piece matched to its own resistor; parallel pieces in the order of both files
    used = {}
    edges = {}
    for node0, node1, current in pieces:
        key = tuple(sorted((node0, node1)))
        values = resistors.get(key)
        index = used.get(key, 0)
        if values is None or index >= len(values):
            fail(f'{net}: no resistor in the deck for the piece {node0} to {node1}')
        used[key] = index + 1
        ohms = values[index]
        drop = current * ohms
        for start, end in ((node0, node1), (node1, node0)):
            edges.setdefault(start, []).append((end, drop, current, ohms))
    unmatched = sum(len(values) - used.get(key, 0) for key, values in resistors.items())

    # Feeds: the nodes on a feed rectangle's layer that lie on it
    feeds = [node for node in edges if any(node[0] == layer and box[0] <= node[1] <= box[2]
                                           and box[1] <= node[2] <= box[3] for layer, box in sources)]
    if not feeds:
        fail(f'{net}: no node of the grid lies on a feed rectangle')

    # Least drop from a feed to every node, and the piece by which it is reached
    best = {node: 0.0 for node in feeds}
    came = {}
    queue = [(0.0, node) for node in feeds]
    heapq.heapify(queue)
    while queue:
        drop, node = heapq.heappop(queue)
        if drop > best[node]:
            continue
        for other, step, current, ohms in edges.get(node, []):
            total = drop + step
            if total < best.get(other, math.inf):
                best[other] = total
                came[other] = (node, step, current, ohms)
                heapq.heappush(queue, (total, other))

    # Worst instance pin: the lowest voltage on a power net, the highest on a ground net
    ground = volts == 0.0 or net.upper().startswith(('VSS', 'GND'))
    supply = 0.0 if ground else volts
    worst = max(pins, key=lambda pin: abs(supply - pin[4]))
    name, layer, x, y, voltage = worst
    run_drop = abs(supply - voltage)
    grid_nodes = links.get((layer, x, y))
    if not grid_nodes:
        fail(f'{net}: the worst pin {name} at {layer} {x} {y} has no link in the deck')
    reached = [node for node in grid_nodes if node in best]
    if not reached:
        fail(f'{net}: no path from a feed reaches the worst pin {name}')
    end = min(reached, key=lambda node: best[node])
    path_drop = best[end]
    if abs(path_drop - run_drop) > max(0.01 * run_drop, 0.05e-3):
        fail(f'{net}: the drop along the path, {path_drop * 1e3:.3f} mV, differs from the run\'s '
             f'{run_drop * 1e3:.3f} mV at {name}')

    # The path, from the pin back to its feed
    path = []
    node = end
    while node in came:
        previous, step, current, ohms = came[node]
        path.append((previous, node, step, current, ohms))
        node = previous
    path.reverse()
    by_kind = {}
    for start, stop, step, current, ohms in path:
        kind = kind_of(start[0], stop[0])
        if kind is None:
            fail(f'{net}: a piece from {start[0]} to {stop[0]} of no known kind')
        total, count, largest = by_kind.get(kind, (0.0, 0, 0.0))
        by_kind[kind] = (total + step, count + 1, max(largest, current))

    # Around the worst place: stitches and cuts between M6 and M8 that carry current
    half = window * 1000 / 2
    near = {'M7 stitches': set(), 'M7-M8 cuts': 0, 'M6-M7 cuts': 0}
    currents = {'M7-M8 cuts': 0.0, 'M6-M7 cuts': 0.0}
    for node0, node1, current in pieces:
        if current <= 0.0:
            continue
        if not all(abs(node[1] - x) <= half and abs(node[2] - y) <= half for node in (node0, node1)):
            continue
        kind = kind_of(node0[0], node1[0])
        if kind == 'M7 stitches':
            near['M7 stitches'].add(node0[1])
        elif kind in currents:
            near[kind] += 1
            currents[kind] += current

    # Current that each feed rectangle gives the grid: that of the pieces from its nodes to nodes off it
    feed_set = set(feeds)
    by_feed = [0.0] * len(sources)
    for node0, node1, current in pieces:
        if (node0 in feed_set) == (node1 in feed_set):
            continue
        node = node0 if node0 in feed_set else node1
        for index, (layer, box) in enumerate(sources):
            if node[0] == layer and box[0] <= node[1] <= box[2] and box[1] <= node[2] <= box[3]:
                by_feed[index] += current
                break
    feed_currents = [(box, current) for (_, box), current in zip(sources, by_feed)]

    return {
        'net': net, 'supply': supply, 'feed_currents': feed_currents, 'worst': worst, 'run_drop': run_drop, 'path_drop': path_drop,
        'path': path, 'by_kind': by_kind, 'near': near, 'near_currents': currents, 'unmatched': unmatched,
        'feeds': len(feeds), 'pins': pins,
    }


def report(result, window):
    name, layer, x, y, voltage = result['worst']
    net = result['net']
    print(f'{net}: worst pin {name} at ({x / 1000:.3f}, {y / 1000:.3f}) um, {voltage:.6f} V, '
          f'drop {result["run_drop"] * 1e3:.3f} mV ({result["run_drop"] / 0.7 * 100:.3f}% of 0.7 V)')
    print(f'  drop along the path from the M9 feed: {result["path_drop"] * 1e3:.3f} mV in '
          f'{len(result["path"])} pieces; {result["feeds"]} feed nodes; '
          f'{result["unmatched"]} resistors of the deck carry no current in the run\'s file')
    print(f'  {"kind of piece":40s} {"pieces":>6s} {"largest current":>16s} {"drop mV":>8s} {"share":>6s}')
    for kind, _ in KINDS:
        if kind in result['by_kind']:
            total, count, largest = result['by_kind'][kind]
            print(f'  {kind:40s} {count:6d} {largest * 1e3:13.3f} mA {total * 1e3:8.3f} '
                  f'{total / result["path_drop"] * 100:5.1f}%')
    print('  by part of the grid')
    for group, kinds in GROUPS:
        total = sum(result['by_kind'].get(kind, (0.0, 0, 0.0))[0] for kind in kinds)
        print(f'  {group:40s} {total * 1e3:8.3f} mV {total / result["path_drop"] * 100:5.1f}%')
    feeds = ', '.join(f'{(box[0] + box[2]) / 2000:.3f} um {current * 1e3:.2f} mA' for box, current in
                      sorted(result['feed_currents']))
    total = sum(current for _, current in result['feed_currents'])
    print(f'  current from each feed rectangle, by its centre x: {feeds}; {total * 1e3:.2f} mA in all')
    near = result['near']
    print(f'  within a {window:g} um square around it: {len(near["M7 stitches"])} M7 stitches carry current; '
          f'{near["M7-M8 cuts"]} M7-M8 cut pieces carry {result["near_currents"]["M7-M8 cuts"] * 1e3:.3f} mA, '
          f'{near["M6-M7 cuts"]} M6-M7 cut pieces carry {result["near_currents"]["M6-M7 cuts"] * 1e3:.3f} mA')


def write_tsv(path, results):
    with open(path, 'w') as table:
        table.write('net\tstep\tfrom\tto\tcurrent_a\tresistance_ohm\tdrop_v\tkind\n')
        for result in results:
            for number, (start, stop, step, current, ohms) in enumerate(result['path'], 1):
                table.write(f'{result["net"]}\t{number}\t{start[0]} {start[1]} {start[2]}\t'
                            f'{stop[0]} {stop[1]} {stop[2]}\t{current:.6e}\t{ohms:.6e}\t{step:.6e}\t'
                            f'{kind_of(start[0], stop[0])}\n')


def write_picture(path, result, cell=1.0, zoom=3):
    """Drop over the block for one net: the largest drop of the pins in each square of cell um, drawn
    zoom pixels wide, from dark blue (none) through green and yellow to red (the worst), with the worst
    pin in a black square, as a PNG. Squares with no pin stay white: the memories, whose current the
    analysis takes at one pin in the middle of their stripes."""
    pins = result['pins']
    supply = result['supply']
    step = round(cell * 1000)
    width = max(pin[2] for pin in pins) // step + 1
    height = max(pin[3] for pin in pins) // step + 1
    worst = result['run_drop']
    cells = [[-1.0] * width for _ in range(height)]
    for _, _, x, y, voltage in pins:
        row = height - 1 - y // step
        column = x // step
        cells[row][column] = max(cells[row][column], abs(supply - voltage))

    def colour(drop):
        if drop < 0:
            return (255, 255, 255)
        level = min(max(drop / worst, 0.0), 1.0) * 4
        stops = [(0, 0, 128), (0, 128, 255), (0, 200, 0), (255, 230, 0), (220, 0, 0)]
        low = min(int(level), 3)
        part = level - low
        return tuple(round(stops[low][i] + (stops[low + 1][i] - stops[low][i]) * part) for i in range(3))

    pixels = [[colour(cells[row // zoom][column // zoom]) for column in range(width * zoom)]
              for row in range(height * zoom)]
    _, _, x, y, _ = result['worst']
    centre_row = (height - 1 - y // step) * zoom + zoom // 2
    centre_column = x // step * zoom + zoom // 2
    for row in range(centre_row - 4, centre_row + 5):
        for column in range(centre_column - 4, centre_column + 5):
            edge = abs(row - centre_row) == 4 or abs(column - centre_column) == 4
            if edge and 0 <= row < height * zoom and 0 <= column < width * zoom:
                pixels[row][column] = (0, 0, 0)
    raw = b''.join(b'\x00' + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack('>I', len(data)) + kind + data + struct.pack('>I', zlib.crc32(kind + data) & 0xffffffff)

    with open(path, 'wb') as picture:
        picture.write(b'\x89PNG\r\n\x1a\n')
        picture.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width * zoom, height * zoom, 8, 2, 0, 0, 0)))
        picture.write(chunk(b'IDAT', zlib.compress(raw, 9)))
        picture.write(chunk(b'IEND', b''))
    print(f'picture of the {result["net"]} drop: {path}, {width * zoom} x {height * zoom} pixels, {cell:g} um '
          f'squares; white where no pin is, dark blue no drop, red {worst * 1e3:.2f} mV, the worst pin boxed')


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('--signoff', required=True, help='output folder of a sign-off run with an ir check')
    parser.add_argument('--ir', help='folder of the currents and voltages to break down; default: the run\'s ir/, '
                        'else the output of flow/ir_network.tcl for a layout stage with the run\'s inputs')
    parser.add_argument('--network', required=True, help='folder of the decks that flow/ir_network.tcl wrote')
    parser.add_argument('--nets', nargs='+', default=['VDD', 'VSS'])
    parser.add_argument('--window', type=float, default=10.8, help='side of the square around the worst pin, um')
    parser.add_argument('--picture', help='PNG of the drop over the block for the worse net')
    parser.add_argument('--tsv', help='the pieces of each path, one a line')
    args = parser.parse_args()
    results = []
    for net in args.nets:
        result = breakdown(net, args.signoff, args.ir or os.path.join(args.signoff, 'ir'), args.network, args.window)
        report(result, args.window)
        results.append(result)
    if args.tsv:
        write_tsv(args.tsv, results)
    if args.picture:
        write_picture(args.picture, max(results, key=lambda result: result['run_drop']))


if __name__ == '__main__':
    main()
