#!/usr/bin/env python3
"""Tests of scripts/power_breakdown.py on a small made-up sign-off folder, and on broken copies of it.

Each broken copy must make the script exit 1: a missing figure, a line with a field too few, a power
that is not a number, a missing instance table and a netlist with no instances.
"""
import json
import os
import shutil
import subprocess
import sys
import tempfile

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), 'power_breakdown.py')

FIGURES = {'power_mw': 3.5, 'internal_power_mw': 2.0, 'switching_power_mw': 0.3, 'leakage_power_mw': 0.2,
           'clock_power_mw': 0.5, 'sequential_power_mw': 1.0, 'combinational_power_mw': 0.5,
           'macro_power_mw': 1.5, 'name': 'fixture'}

# instance, cell, internal, switching, leakage (W): the logic sums to 2.0 mW, the macro to 0.5 mW
INSTANCES = [
    ('u_alu.acc[0]$_DFF_P_', 'SDFHx1_ASAP7_75t_L', 0.8e-3, 0.1e-3, 0.1e-3),
    ('clkbuf_0_core_clk', 'BUFx8_ASAP7_75t_L', 0.3e-3, 0.2e-3, 0.0),
    ('_000001_', 'NAND2x1_ASAP7_75t_R', 0.1e-3, 0.1e-3, 0.0),
    ('hold1', 'BUFx2_ASAP7_75t_R', 0.05e-3, 0.05e-3, 0.0),
    ('rebuffer2', 'BUFx4_ASAP7_75t_SL', 0.1e-3, 0.0, 0.1e-3),
    ('FILLER_0_1', 'FILLER_ASAP7_75t_R', 0.0, 0.0, 0.0),
    ('u_mem', 'fakeram_32x46', 0.4e-3, 0.0, 0.1e-3),
]

NETLIST = '''module top (clk, a, y);
 input clk;
 input a;
 output y;
 SDFHx1_ASAP7_75t_L \\u_alu.acc[0]$_DFF_P_  (.CLK(clknet), .D(n2), .QN(y), .SE(a), .SI(a));
 BUFx8_ASAP7_75t_L clkbuf_0_core_clk (.A(clk), .Y(clknet));
 NAND2x1_ASAP7_75t_R _000001_ (.A(a), .B(a), .Y(n1));
 BUFx2_ASAP7_75t_R hold1 (.A(n1), .Y(n3));
 BUFx4_ASAP7_75t_SL rebuffer2 (.A(n3), .Y(n2));
 fakeram_32x46 u_mem (.clk(clknet), .rd_out(n4));
endmodule
'''


# two nets: a clock net of 10 fF at 2e9 transitions a second and a data net of 4 fF at 1e8
SPEF = '''*SPEF "ieee 1481-1999"
*C_UNIT 1 PF
*NAME_MAP
*1 clknet
*2 n1
*3 clkbuf_0_core_clk
*4 _000001_

*D_NET *1 0.01
*CONN
*I *3:Y O *D BUFx8_ASAP7_75t_L
*END

*D_NET *2 0.004
*CONN
*I *4:Y O *D NAND2x1_ASAP7_75t_R
*END
'''
ACTIVITY = '''set "::so::activity(clkbuf_0_core_clk.Y)" {2e+09 0.5}
set "::so::activity(_000001_.Y)" {1e+08 0.5}
'''


def write_fixture(folder, figures=FIGURES, rows=INSTANCES, netlist=NETLIST, table=True, spef=SPEF):
    for sub in ('power', 'layout', 'parasitics', 'activity'):
        os.makedirs(os.path.join(folder, sub), exist_ok=True)
    open(os.path.join(folder, 'parasitics', 'TT.spef'), 'w').write(spef)
    open(os.path.join(folder, 'activity', 'activity.tcl'), 'w').write(ACTIVITY)
    json.dump({'name': 'fixture', 'figures': figures}, open(os.path.join(folder, 'report.json'), 'w'))
    if table:
        with open(os.path.join(folder, 'power', 'instances.tsv'), 'w') as out:
            out.write('instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n')
            for row in rows:
                if isinstance(row, str):
                    out.write(row + '\n')
                    continue
                name, cell, internal, switching, leakage = row
                out.write(f'{name}\t{cell}\t{internal}\t{switching}\t{leakage}\t{internal + switching + leakage}\n')
    open(os.path.join(folder, 'layout', 'final.v'), 'w').write(netlist)


def run(folder):
    return subprocess.run([sys.executable, SCRIPT, '--signoff', folder, '--nets', '2'], capture_output=True, text=True)


def main():
    failures = []
    work = tempfile.mkdtemp(prefix='power_breakdown_')
    try:
        good = os.path.join(work, 'good')
        write_fixture(good)
        result = run(good)
        expected = ['logic (power_mw less macro_power_mw) 2.000 mW',
                    'instances other than macros sum to 2.000 mW (0.000 mW from the logic figure)',
                    'flip-flops SDFHx1', 'clock tree buffers', 'hold and delay cells', 'repair and port buffers',
                    'logic RVT', 'u_alu', 'clock trees',
                    # 0.5 * 10 fF * 0.49 V2 * 2e9 = 4.9 uW, and 0.5 * 4 fF * 0.49 * 1e8 = 0.098 uW
                    'Wire switching power (mW, 0.7 V): 0.005 in all, 0.005 on clock nets, 0.000 on the others',
                    '4.90 uW', '0.10 uW']
        if result.returncode != 0:
            failures.append(f'good fixture exits {result.returncode}: {result.stderr.strip()}')
        for text in expected:
            if text not in result.stdout:
                failures.append(f'good fixture: "{text}" not printed')
        # the unnamed NAND and the hold and repair buffers reach the register of u_alu
        unit_line = [line for line in result.stdout.splitlines() if line.startswith('u_alu ')]
        if not unit_line or unit_line[0].split()[1] != '4':
            failures.append(f'good fixture: u_alu should hold 4 cells, printed {unit_line}')

        # each broken copy, and the message that the script must give for it
        broken = {
            'missing figure': (dict(figures={k: v for k, v in FIGURES.items() if k != 'macro_power_mw'}),
                               'report.json lacks macro_power_mw'),
            'short line': (dict(rows=INSTANCES + ['u_x\tINVx1_ASAP7_75t_R\t0.1\t0.1\t0.1']), '5 fields, not 6'),
            'power not a number': (dict(rows=INSTANCES + ['u_x\tINVx1_ASAP7_75t_R\tnan?\t0\t0\t0']),
                                   'a power that is not a number'),
            'no instance table': (dict(table=False), 'instances.tsv'),
            'empty netlist': (dict(netlist='module top ();\nendmodule\n'), 'no instances read'),
            'parasitics without a unit': (dict(spef=SPEF.replace('*C_UNIT 1 PF\n', '')), 'no *C_UNIT'),
        }
        for name, (change, message) in broken.items():
            folder = os.path.join(work, name.replace(' ', '_'))
            write_fixture(folder, **change)
            result = run(folder)
            if result.returncode != 1 or 'power_breakdown: ' not in result.stderr or message not in result.stderr:
                failures.append(f'{name}: exits {result.returncode} with "{result.stderr.strip()[-120:]}", '
                                f'not 1 with "{message}"')
    finally:
        shutil.rmtree(work)
    for failure in failures:
        print('FAIL ' + failure)
    print(f'power breakdown tests: {1 + len(broken)} of {1 + len(broken)} cases as expected' if not failures
          else f'power breakdown tests: {len(failures)} failures')
    sys.exit(1 if failures else 0)


if __name__ == '__main__':
    main()
