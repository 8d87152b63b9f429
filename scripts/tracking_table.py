#!/usr/bin/env python3
"""Floored (release 1.2) against rounded (release 1.3) interpolation: tracking error, offsets and outputs."""

import argparse
import importlib.util
import math
import os
import sys
from collections import Counter

sys.dont_write_bytecode = True

FINE_STEP = 4


def load(folder, tag):
    modules = {}
    for name in ("datapath", "lanes"):
        spec = importlib.util.spec_from_file_location(f"{name}_{tag}", f"{folder}/{name}.py")
        module = importlib.util.module_from_spec(spec)
        spec.loader.exec_module(module)
        modules[name] = module
    return modules


def errors_by_offset(modules, modulation, test_phases, offsets, groups=40):
    result = {}
    for units in offsets:
        source = modules["lanes"].SymbolSource(modulation, 5, phase=2 * math.pi * units / 4096)
        datapath = modules["datapath"].Datapath(test_phases, control=modulation)
        for _ in range(groups):
            datapath.push([source.symbol()[0] for _ in range(4)], [False] * 4, False)
        result[units] = [((phase - units + 512) % 1024) - 512 for phase in datapath.phases[8:]]
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floored", default="model", help="model folder of release 1.2")
    parser.add_argument("--rounded", default="build/eco/model", help="model folder of release 1.3 (make eco-source)")
    parser.add_argument("--floored-cases", default="tests/cases", help="cases of release 1.2")
    parser.add_argument("--rounded-cases", default="build/eco/tests/cases", help="cases of release 1.3")
    args = parser.parse_args()

    models = {"floored (1.2)": load(args.floored, "floored"), "rounded (1.3)": load(args.rounded, "rounded")}
    offsets = range(0, 1024, 2)
    print(f"{'phases':>6} {'modulation':>10} {'rule':>14} {'worst':>6} {'fine':>5} {'mean':>6}"
          f" {'offsets > 1 fine':>16} {'estimates > 1 fine':>18}")
    for test_phases in (9, 8):
        for modulation, name in ((0, "QPSK"), (1, "16-QAM")):
            for rule, modules in models.items():
                errors = errors_by_offset(modules, modulation, test_phases, offsets)
                flat = [e for values in errors.values() for e in values]
                worst = max(abs(e) for e in flat)
                mean = sum(flat) / len(flat)
                offsets_over = sum(max(abs(e) for e in values) > FINE_STEP for values in errors.values())
                estimates_over = sum(abs(e) > FINE_STEP for e in flat)
                print(f"{test_phases:>6} {name:>10} {rule:>14} {worst:>6} {worst / FINE_STEP:>5.2f} {mean:>+6.2f}"
                      f" {100 * offsets_over / len(errors):>15.1f}% {100 * estimates_over / len(flat):>17.2f}%")

    # Offsets of the two rules over every pair N <= D < 1200 at 9 test phases
    half_step = 57
    differences = Counter()
    for denominator in range(1, 1200):
        for numerator in range(denominator + 1):
            floored = min(16 * numerator // denominator, 15) * half_step >> 4
            rounded = ((32 * numerator + denominator) // (2 * denominator) * half_step + 8) >> 4
            differences[rounded - floored] += 1
    pairs = sum(differences.values())
    print("\nrounded offset minus floored offset, N <= D < 1200, H = 57")
    for difference in sorted(differences):
        print(f"{difference:>3} units {100 * differences[difference] / pairs:5.1f}%")

    # Expected outputs of the two sets of cases, symbol by symbol
    print(f"\n{'case':>12} {'symbols':>8} {'labels differ':>14} {'soft differ':>12}")
    for case in sorted(os.listdir(args.floored_cases)):
        floored_file = os.path.join(args.floored_cases, case, "expected.hex")
        rounded_file = os.path.join(args.rounded_cases, case, "expected.hex")
        if not os.path.isfile(floored_file):
            continue
        symbols = labels = soft = 0
        with open(floored_file) as first, open(rounded_file) as second:
            for line_a, line_b in zip(first, second):
                word_a, word_b = int(line_a, 16), int(line_b, 16)
                for j in range(4):
                    symbol_a, symbol_b = (word_a >> (24 * j)) & 0xFFFFFF, (word_b >> (24 * j)) & 0xFFFFFF
                    symbols += 1
                    labels += (symbol_a & 0x3F) != (symbol_b & 0x3F)
                    soft += (symbol_a >> 6) != (symbol_b >> 6)
        print(f"{case:>12} {symbols:>8} {labels:>14} {soft:>12}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
