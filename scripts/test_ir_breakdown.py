#!/usr/bin/env python3
"""Tests of scripts/ir_breakdown.py on a small made-up ir folder, and on broken copies of it.

The made-up grid of VDD at 0.7 V: an M9 feed node, a cut to M8, an M8 piece, a cut to M7, two M7 pieces
in series with a third in parallel to them (the same drop either way, as in any grid), a cut to M6 and
the M1 pin of one instance. The drop along the way the current takes must be found and summed by kind.
Each broken copy must make the script exit 1 with its message: a piece without a resistor, a deck cut
short, a current that is not a number, a currents file that is not the run's, a pin with no path from
the feed, a drop that does not add up, no feed rectangle, and a voltage file with a field too few.
"""
import os
import shutil
import subprocess
import sys
import tempfile

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), 'ir_breakdown.py')

# pieces: (layer, x, y) in nm, current in A, resistance in ohm
PIECES = [
    (('M9', 1000, 1000), ('M8', 1000, 1000), 2.0e-3, 0.1),    # 0.2 mV
    (('M8', 1000, 1000), ('M8', 5000, 1000), 2.0e-3, 0.5),    # 1.0 mV
    (('M8', 5000, 1000), ('M7', 5000, 1000), 2.0e-3, 1.0),    # 2.0 mV
    (('M7', 5000, 1000), ('M7', 5000, 3000), 1.5e-3, 2.0),    # 3.0 mV
    (('M7', 5000, 3000), ('M7', 5000, 5000), 1.5e-3, 2.0),    # 3.0 mV
    (('M7', 5000, 1000), ('M7', 5000, 5000), 0.5e-3, 12.0),   # 6.0 mV, the same nodes by a longer way
    (('M7', 5000, 5000), ('M6', 5000, 5000), 2.0e-3, 0.5),    # 1.0 mV
]
PIN = ('u_cell', 'M1', 5000, 5000)
DROP = 0.2 + 1.0 + 2.0 + 3.0 + 3.0 + 1.0  # mV, along the way of the current


def write_fixture(folder, pieces=PIECES, deck_pieces=None, cut_deck=False, own_currents=None, volts_line=True,
                  sources=True, pin_voltage=None, pin_link=('M6', 5000, 5000), voltage_line=None, current_text=None):
    ir = os.path.join(folder, 'signoff', 'ir')
    network = os.path.join(folder, 'network')
    os.makedirs(ir)
    os.makedirs(network)
    with open(os.path.join(ir, 'VDD.tcl'), 'w') as script:
        script.write('namespace eval ::so {}\n')
        if volts_line:
            script.write('set ::so::volts "0.7"\n')
        if sources:
            script.write('set ::so::sources [list [list "M9" [list "0" "0" "2000" "2000"]]]\n')
    lines = ['Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current']
    for index, (node0, node1, current, _) in enumerate(pieces):
        text = f'{current:.3e}' if current_text is None or index != 3 else current_text
        lines.append(f'{node0[0]},{node0[1] / 1000:.4f},{node0[2] / 1000:.4f},'
                     f'{node1[0]},{node1[1] / 1000:.4f},{node1[2] / 1000:.4f},{text}')
    currents = '\n'.join(lines) + '\n'
    with open(os.path.join(ir, 'VDD.current.csv'), 'w') as table:
        table.write(currents)
    with open(os.path.join(network, 'VDD.current.csv'), 'w') as table:
        table.write(currents if own_currents is None else own_currents)
    voltage = 0.7 - DROP * 1e-3 if pin_voltage is None else pin_voltage
    with open(os.path.join(ir, 'VDD.voltage.csv'), 'w') as table:
        table.write('Instance,Terminal,Layer,X location,Y location,Voltage\n')
        table.write(voltage_line or f'{PIN[0]},VDD,{PIN[1]},{PIN[2] / 1000:.4f},{PIN[3] / 1000:.4f},{voltage:.6f}\n')
        table.write('u_far,VDD,M1,1.0000,1.0000,0.699900\n')
    with open(os.path.join(network, 'VDD.sp'), 'w') as deck:
        deck.write('* Netlist for VDD on default\n\n* Resistive network\n')
        for number, (node0, node1, _, ohms) in enumerate(PIECES if deck_pieces is None else deck_pieces):
            deck.write(f'R{number} Node_{node0[0]}_{node0[1]}_{node0[2]} Node_{node1[0]}_{node1[1]}_{node1[2]} '
                       f'R={ohms:.6e}\n')
        if pin_link:
            deck.write(f'R90 ITermNode_{PIN[1]}_{PIN[2]}_{PIN[3]} Node_{pin_link[0]}_{pin_link[1]}_{pin_link[2]} '
                       'R=1.000000e-03\n')
        deck.write('R91 BPinNode_M9_1000_1000 Node_M9_1000_1000 R=1.000000e-03\n')
        deck.write('R92 ITermNode_M1_1000_1000 Node_M9_1000_1000 R=1.000000e-03\n')
        if not cut_deck:
            deck.write('\n* Sinks\n')


def run(folder):
    return subprocess.run([sys.executable, SCRIPT, '--signoff', os.path.join(folder, 'signoff'),
                           '--network', os.path.join(folder, 'network'), '--nets', 'VDD'],
                          capture_output=True, text=True)


def main():
    work = tempfile.mkdtemp(prefix='ir_breakdown_test_')
    failures = []
    try:
        good = os.path.join(work, 'good')
        write_fixture(good)
        result = run(good)
        expected = [f'drop along the path from the M9 feed: {DROP:.3f} mV',
                    'M7 stitches and their cuts, M8 to M6        9.000 mV',
                    'M6-M7 cuts                                    1         2.000 mA    1.000',
                    'M9 and M8 meshes                            1.200 mV',
                    'worst pin u_cell at (5.000, 5.000) um']
        if result.returncode != 0 or any(text not in result.stdout for text in expected):
            failures.append(f'good fixture: exit {result.returncode}, output:\n{result.stdout}{result.stderr}')

        broken = {
            'piece without a resistor': (dict(deck_pieces=PIECES[:-1]), 'no resistor in the deck'),
            'deck cut short': (dict(cut_deck=True), 'the deck is cut short'),
            'current not a number': (dict(current_text='x1e-3'), 'a current that is not a number'),
            'currents not the run\'s': (dict(own_currents='Node0 Layer\n'), 'differs from the run\'s currents'),
            'pin with no path': (dict(pin_link=None), 'has no link in the deck'),
            'drop that does not add up': (dict(pin_voltage=0.7 - 2 * DROP * 1e-3), 'differs from the run\'s'),
            'no feed rectangle': (dict(sources=False), 'no feed rectangles'),
            'voltage line a field short': (dict(voltage_line='u_cell,VDD,M1,5.0000,0.690\n'), 'fields, not 6'),
        }
        for name, (change, message) in broken.items():
            folder = os.path.join(work, name.replace(' ', '_').replace('\'', ''))
            write_fixture(folder, **change)
            result = run(folder)
            if result.returncode != 1 or 'ir_breakdown: ' not in result.stderr or message not in result.stderr:
                failures.append(f'{name}: exits {result.returncode} with "{result.stderr.strip()[-160:]}", '
                                f'not 1 with "{message}"')
    finally:
        shutil.rmtree(work)
    for failure in failures:
        print('FAIL ' + failure)
    total = 1 + len(broken)
    print(f'ir breakdown tests: {total} of {total} cases as expected' if not failures
          else f'ir breakdown tests: {len(failures)} failures')
    sys.exit(1 if failures else 0)


if __name__ == '__main__':
    main()
