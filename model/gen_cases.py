#!/usr/bin/env python3
"""Writes the testbench's lane streams, control writes, resets and expected outputs."""

import argparse
import bisect
import math
import os
import sys
import time

from datapath import OUTPUT_GROUPS
from lanes import LANES, NOMINAL_PERIOD_FS, LinkBuilder, SymbolSource
from receiver import BUFFER_ENTRIES, DRAIN_LINES, RESTART_LINES, STOP_RESTART_LINES, STOP_SETTLE_LINES, Link

FORMAT_VERSION = 1
CORE_RESET_CYCLES = 40
LANE_RESET_LINES = 12
FLOWING_STOP_LINES = 240
STOP_LEAD_LINES = 150
STOP_MARKER_LINES = 300
PPM_200_FS = 545
CHECKED_REGISTERS = (0x02, 0x03, 0x04, 0x05, 0x06, 0x07, 0x08, 0x09,
                     0x10, 0x11, 0x12, 0x13, 0x14, 0x15, 0x16, 0x17, 0x18, 0x19, 0x1A)

MILD = dict(noise=2.5, walk=0.0008, gain=0.99, cross=0.01, dc_i=1.5, dc_q=-1.0)


def source_for(setup, seed, **impairments):
    control = dict(setup).get(0x02, 0x12)
    return SymbolSource(control & 3, seed, **impairments)


# Cases

def workload():
    setup = []
    builder = LinkBuilder(source_for(setup, 11, phase=0.4, **MILD), 11, first_count=5, first_marker=17)
    builder.send_rows(3300)
    return builder, setup


def skew_ppm():
    setup = []
    periods = (NOMINAL_PERIOD_FS + PPM_200_FS, NOMINAL_PERIOD_FS - PPM_200_FS,
               NOMINAL_PERIOD_FS + PPM_200_FS, NOMINAL_PERIOD_FS - PPM_200_FS)
    builder = LinkBuilder(source_for(setup, 12, phase=-0.25, **MILD), 12, first_count=9,
                          skew=(0, 8, 3, 6), periods_fs=periods)
    builder.send_rows(1500)
    return builder, setup


def reset_core():
    # Register writes do not survive a core reset, so this case runs on reset values.
    setup = []
    builder = LinkBuilder(source_for(setup, 13, phase=0.9, **MILD), 13, first_count=2, first_marker=200)
    builder.send_until(4096 - 100)
    builder.reset("core", builder.row_line[0][4096 - 101] + 1, CORE_RESET_CYCLES)
    builder.send_until(4096 + 300)
    return builder, setup


def reset_lane():
    # Each lane in turn stops and is reset while the others go on. Lanes 0 and 2 stop
    # shortly before a marker row. Lanes 1 and 3 stop 30 rows after one, while their
    # buffers still hold the marker entry, and the output restarts a marker period later.
    setup = [(0x02, 0x11), (0x03, 0x0B09)]
    builder = LinkBuilder(source_for(setup, 14, phase=0.3, **dict(MILD, noise=4.0)), 14,
                          first_count=14, skew=(2, 0, 1, 3))
    for lane in range(LANES):
        if lane % 2:
            last = 4096 * lane + 30
            marker = 4096 * (lane + 1)
        else:
            marker = 4096 * (lane + 1)
            last = marker - 100
        builder.send_until(last + 1)
        trigger = max(builder.row_line[other][last] for other in range(LANES)) + DRAIN_LINES + 1
        builder.reset("lane", trigger, LANE_RESET_LINES, lane)
        builder.silence(lane, trigger + LANE_RESET_LINES + RESTART_LINES)
        if builder.next_row > marker - 4:
            raise ValueError(f"lane {lane} restarts too close to the marker row")
    builder.send_until(4096 * LANES + 300)
    return builder, setup


def errors():
    setup = [(0x02, 0x11)]
    builder = LinkBuilder(source_for(setup, 15, phase=0.6, **dict(MILD, noise=4.0)), 15, first_count=7)
    builder.send_until(400)
    builder.extra_idles(2, 5)
    builder.send_until(5000)
    builder.extra_idles(0, 8)
    builder.send_until(8320)

    # header and type errors, single and double
    builder.header_error(0, 50, 0b00)
    builder.header_error(3, 60, 0b11)
    builder.idle_error(1, 80, header=0b00)
    builder.idle_error(2, 110, block_type=0x2D)
    builder.header_error(0, 300)
    builder.header_error(0, 301)
    double = next_row_before_idle(builder, 2, 320)
    builder.header_error(2, double)
    builder.idle_error(2, double, header=0b11)
    builder.header_error(1, next_row_before_idle(builder, 1, 350))

    # rx_valid drops that keep alignment
    builder.drop_blocks(3, 140, 1)
    builder.drop_idle(0, 170)
    builder.drop_blocks(1, 200, 2)
    builder.drop_blocks(2, 230, 8)

    # slip before the second marker row, realigned there
    builder.drop_blocks(1, 4060, 20)

    builder.header_error(3, 4500, 0b11)
    builder.drop_blocks(0, 4600, 1)
    builder.idle_error(2, 4700, header=0b11)

    # marker faults, and an erased row just before them
    builder.header_error(0, 8191)
    builder.header_error(1, 8192, 0b11)
    builder.drop_blocks(3, 8192, 1)
    builder.marker_lane_error(2, 8192, 1)

    # gaps of exactly eight rows on the other lanes
    for lane, row in ((3, 5200), (0, 5300), (1, 5400)):
        builder.drop_row_span(lane, builder.unbroken_rows(lane, row, 8), 8)

    # slips just before the second marker row: nine missing blocks on lane 3, and
    # on lane 2 a count jump with no missing block, so the marker waits behind the slip
    builder.drop_before(3, 4096, 9)
    builder.idles_for_rows(2, 4093, 3)

    # slip of a multiple of four rows
    builder.drop_row_span(0, 8260, 12)

    # Still unaligned, lane 1 slips and is reset 30 rows later. Its buffer memory
    # then holds the slip entry, which a read side left running would count again.
    builder.send_until(9031)
    builder.drop_blocks(1, 9000, 20)
    trigger = max(builder.row_line[lane][9030] for lane in range(LANES)) + DRAIN_LINES + 1
    builder.reset("lane", trigger, LANE_RESET_LINES, 1)
    builder.silence(1, trigger + LANE_RESET_LINES + RESTART_LINES)

    # Lane 3's marker is lost while the deskew is still unaligned.
    # The other three markers go stale, and every lane aligns a marker period later.
    builder.send_until(4 * 4096 + 300)
    builder.marker_type_error(3, 3 * 4096, 0x78)
    return builder, setup


def next_row_before_idle(builder, lane, row):
    while builder.kinds[lane][builder.row_line[lane][row] + 1] != "idle" or row % 4096 == 0:
        row += 1
    return row


def buffer_full():
    # The core clock stops while every lane sends a burst of rows, so every buffer fills and
    # the rest of the burst is lost. The lanes are quiet before the stop and around the
    # restart, which fixes the rows that enter. Where the first row finds no room, lane 0
    # has two rows replaced by idles, so its next row is a count jump, and six missing
    # blocks end its burst. Its first row after the restart must then be erased with no
    # second slip entry. Lane 1 has three missing blocks before its row, lane 2 nine missing
    # blocks, and lane 3 just that row.
    # The case has a core reset, so it runs on reset values.
    setup = []
    builder = LinkBuilder(source_for(setup, 22, phase=-0.4, **MILD), 22, first_count=10)
    builder.send_until(240)
    stop = builder.end_line() + DRAIN_LINES
    builder.pause(stop + STOP_LEAD_LINES)
    full = builder.next_row + BUFFER_ENTRIES
    builder.send_rows(BUFFER_ENTRIES + 9)
    builder.idles_for_rows(0, full, 2)
    builder.drop_blocks(0, full + 3, len(builder.lines[0]) - builder.row_line[0][full + 3])
    builder.drop_row_span(1, full, 3)
    builder.drop_blocks(2, full, 9)
    restart = builder.end_line() + STOP_SETTLE_LINES
    builder.stop_core(stop, restart - stop)
    builder.pause(restart + STOP_RESTART_LINES)

    # A second stop while rows flow, where the rows that enter depend on the crossing
    # delays. A core reset ends that stretch before the next marker row.
    builder.send_until(4096 + 300)
    stop = builder.end_line()
    builder.send_rows(FLOWING_STOP_LINES)
    builder.stop_core(stop, FLOWING_STOP_LINES, flowing=True)
    builder.send_rows(400)
    builder.reset("core", builder.end_line(), CORE_RESET_CYCLES)

    # Two more stops, whose restarts meet marker rows 12288 and 16384. The row before the
    # marker row is an idle on every lane, so the marker row is the first row after the slip
    # entry, with no count to show the loss, and the data block after it must be erased for
    # want of history. Each lane loses its last row once as a plain row and once as a count
    # jump, so every receiver drops the history in both ways. The marker row waits 300 lines,
    # so the testbench reads the registers while the deskew is still unaligned.
    for marker, jumps in ((3 * 4096, (1, 3)), (4 * 4096, (0, 2))):
        full = marker - 4
        builder.send_until(full - BUFFER_ENTRIES)
        stop = builder.end_line() + DRAIN_LINES
        builder.pause(stop + STOP_LEAD_LINES)
        builder.send_until(marker - 1)
        for lane in jumps:
            builder.idles_for_rows(lane, full, 2)
        restart = builder.end_line() + STOP_SETTLE_LINES
        builder.stop_core(stop, restart - stop)
        builder.pause(restart + STOP_MARKER_LINES)
        builder.send_until(marker + 1)
        for lane in range(LANES):
            builder.idles_for_rows(lane, marker - 1, 1)
    builder.send_until(4 * 4096 + 300)
    return builder, setup


def ctrl():
    # Adaptation is off, so the written coefficients stay and must undo the mixer exactly.
    setup = [(0x02, 0x01), (0x03, 0x0C0A), (0x04, 0xFFFFFF38), (0x05, 0xABCD0096),
             (0x06, 0x0F000), (0x07, 0xFFFFFC00)]
    source = source_for(setup, 16, noise=3.0, phase=-1.1, walk=0.001,
                        gain=0x0F000 / 65536, cross=-1024 / 65536, dc_i=-200 / 64, dc_q=150 / 64)
    builder = LinkBuilder(source, 16, first_count=11)
    builder.send_rows(600)
    return builder, setup


def qpsk():
    setup = [(0x02, 0x10), (0x03, 0x0B09)]
    builder = LinkBuilder(source_for(setup, 17, noise=8.0, phase=2.0, walk=0.002, gain=1.02, cross=-0.015,
                                     dc_i=-4.0, dc_q=3.0), 17, first_count=3)
    builder.send_rows(600)
    return builder, setup


def qam16():
    # Four rows lost on every lane near the end, and the one after them erased too, so
    # that PHASE at the end comes from a window of erased groups, where every sum is 0.
    setup = [(0x02, 0x11)]
    builder = LinkBuilder(source_for(setup, 18, noise=4.0, phase=-0.7, walk=0.0015, gain=0.985, cross=0.012,
                                     dc_i=2.0, dc_q=1.0), 18, first_count=0)
    builder.send_rows(600)
    for lane in range(LANES):
        builder.drop_row_span(lane, builder.next_row - 9, 4)
    return builder, setup


def qam64():
    setup = [(0x02, 0x13)]
    builder = LinkBuilder(source_for(setup, 19, phase=0.15, **dict(MILD, noise=2.0, walk=0.0005)), 19,
                          first_count=6)
    builder.send_rows(600)
    return builder, setup


def impairments():
    # The ramp turns the carrier by a full circle over the case, so the unwrap crosses pi/2 four times.
    setup = [(0x02, 0x11), (0x03, 0x0907)]
    rows = 2400
    ramp = math.tau / (rows * 12)
    builder = LinkBuilder(source_for(setup, 20, noise=3.0, phase=0.2, ramp=ramp, walk=0.002, gain=0.95,
                                     cross=0.04, dc_i=6.0, dc_q=-5.0), 20, first_count=12)
    builder.send_rows(rows)
    return builder, setup


def scan():
    # Every lane misses eight rows, and the scan capture's two pulses take the last two
    # missing blocks. With any other number of pulses the gap becomes a slip.
    setup = [(0x02, 0x10), (0x03, 0x0B09)]
    builder = LinkBuilder(source_for(setup, 21, noise=6.0, phase=0.7, walk=0.001, gain=1.01, cross=0.01,
                                     dc_i=1.0, dc_q=-2.0), 21, first_count=4)
    builder.send_rows(450)
    builder.capture_gap(200)
    return builder, setup


CASES = {
    "workload": workload,
    "skew_ppm": skew_ppm,
    "reset_core": reset_core,
    "reset_lane": reset_lane,
    "errors": errors,
    "ctrl": ctrl,
    "qpsk": qpsk,
    "qam16": qam16,
    "qam64": qam64,
    "impairments": impairments,
    "scan": scan,
    "buffer_full": buffer_full,
}


# Traffic breaks

def breaks(link):
    """Output indices just after a stall that the gearbox may not hide.

    Rows are taken at most one per lane line. A stall of two lines or more is
    a break, and so is the first row that waits on a line where some lane had
    a missing block, whatever the stall, because the crossing delays of the
    lanes can turn it into one.
    """
    indices = []
    before = 0
    for segment in link.segments:
        outputs = max(0, len(segment) - OUTPUT_GROUPS)
        ready = [segment[first][3] for first in range(0, len(segment), 3)]
        marked = set()
        taken = None
        for row, line in enumerate(ready):
            start = line if taken is None else max(line, taken + 1)
            if taken is not None and start - taken - 1 >= 2:
                marked.add(row)
            taken = start
        for line in link.missing_lines:
            row = bisect.bisect_left(ready, line)
            if 0 < row < len(ready):
                marked.add(row)
        for row in sorted(marked):
            index = 3 * row - OUTPUT_GROUPS
            if 0 <= index < outputs:
                indices.append(before + index)
        before += outputs
    return indices


# Decisions against the sent labels

def label_errors(link, builder):
    """Wrong labels among the symbols that can be traced to a sent row, after the first row.

    A symbol right after an erased one is left out, because its quadrant is
    decoded against an older symbol than the one it was coded against.
    """
    compared = 0
    wrong = 0
    words = [word for _, word in link.output()]
    before = 0
    for segment in link.segments:
        outputs = max(0, len(segment) - OUTPUT_GROUPS)
        for first in range(3, outputs - 2, 3):
            groups = segment[first:first + 3]
            raw = [symbol for group in groups for symbol in group[0]]
            erased = [segment[first - 1][1][3]] + [flag for group in groups for flag in group[1]]
            labels = [(words[before + first + j] >> (24 * s)) & 0x3F for j in range(3) for s in range(4)]
            for lane in range(LANES):
                sent = builder.truth.get((lane, tuple(raw[3 * lane:3 * lane + 3])))
                if sent is None:
                    continue
                for s in range(3):
                    index = 3 * lane + s
                    if erased[index] or erased[index + 1]:
                        continue
                    compared += 1
                    wrong += labels[index] != sent[s]
        before += outputs
    return wrong, compared


# Files

def write_lines(path, values, digits):
    """One hex value a line. A list with no value is written as no file at all."""
    lines = [f"{value:0{digits}x}\n" for value in values]
    if not lines:
        if os.path.exists(path):
            os.remove(path)
        return
    with open(path, "w") as handle:
        handle.writelines(lines)


def write_case(folder, name, test_phases):
    builder, setup = CASES[name]()
    builder.finish()
    events = builder.events
    if any(event["kind"] == "core" for event in events) and setup:
        raise ValueError(f"{name}: writes would be lost at the core reset")

    resets = [event for event in events if event["kind"] != "scan"]
    link = Link(test_phases, setup).run(builder.lines, resets)
    words = link.output()
    before_reset = len(link.words) if len(link.segments) > 1 else 0
    registers = link.registers()
    checks = [(address, registers[address]) for address in CHECKED_REGISTERS]
    break_list = breaks(link)

    path = os.path.join(folder, name)
    os.makedirs(path, exist_ok=True)
    for lane in range(LANES):
        write_lines(os.path.join(path, f"lane{lane}.hex"),
                    ((valid << 66) | block for valid, block in builder.lines[lane]), 17)
    write_lines(os.path.join(path, "expected.hex"), ((start << 96) | word for start, word in words), 25)
    write_lines(os.path.join(path, "setup.hex"), ((address << 32) | (value & 0xFFFFFFFF) for address, value in setup), 10)
    write_lines(os.path.join(path, "checks.hex"), ((address << 32) | value for address, value in checks), 10)
    kinds = {"core": 1, "lane": 2, "scan": 3, "stop": 4, "stop_flowing": 5}
    write_lines(os.path.join(path, "events.hex"),
                ((kinds[e["kind"]] << 68) | (e["lane"] << 64) | (e["line"] << 32) | e["hold"] for e in events), 18)
    write_lines(os.path.join(path, "breaks.hex"), break_list, 8)

    meta = [FORMAT_VERSION]
    meta += [len(lines) for lines in builder.lines]
    least = link.sure_outputs[0] if link.sure_outputs else 0
    meta += [len(words), before_reset, least, len(setup), len(checks), len(events), len(break_list)]
    meta += list(builder.periods_fs)
    meta += [test_phases]
    write_lines(os.path.join(path, "meta.hex"), meta, 8)

    wrong, compared = label_errors(link, builder)
    return {
        "lines": len(builder.lines[0]),
        "rows": builder.next_row,
        "groups_in": sum(len(segment) for segment in link.segments),
        "groups_out": len(words),
        "breaks": len(break_list),
        "label_errors": wrong / compared if compared else 0.0,
        "registers": registers,
    }


def signed32(value):
    return value - (1 << 32) if value >> 31 else value


def write_readme(folder):
    with open(os.path.join(folder, "README.rst"), "w") as handle:
        handle.write(
            "Test cases\n"
            "==========\n\n"
            "Every file in these folders is generated by ``python3 model/gen_cases.py``\n"
            "from the reference model in ``model/``, so edit the generator and run it\n"
            "again rather than editing a file. Each folder holds one testbench run:\n\n"
            "- ``lane0.hex`` to ``lane3.hex``: one {valid, block} per lane clock cycle\n"
            "- ``expected.hex``: one {start, sym_out_data} per output group\n"
            "- ``setup.hex``: control writes before traffic\n"
            "- ``checks.hex``: register values read after traffic\n"
            "- ``events.hex``: resets and scan captures in mid-traffic\n"
            "- ``breaks.hex``: output groups that follow a stall in traffic\n"
            "- ``meta.hex``: line counts, lane clock periods and ``TEST_PHASES``\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    parser.add_argument("--test-phases", type=int, default=9)
    parser.add_argument("cases", nargs="*", default=list(CASES))
    args = parser.parse_args()

    folder = os.path.normpath(args.out)
    os.makedirs(folder, exist_ok=True)
    write_readme(folder)
    for name in args.cases:
        began = time.time()
        summary = write_case(folder, name, args.test_phases)
        registers = summary["registers"]
        print(f"{name:12s} lines {summary['lines']:6d}  groups in {summary['groups_in']:6d}"
              f"  out {summary['groups_out']:6d}  breaks {summary['breaks']:3d}"
              f"  label errors {100 * summary['label_errors']:5.2f}%"
              f"  dc {signed32(registers[0x04]) / 64:+.2f} {signed32(registers[0x05]) / 64:+.2f}"
              f"  gain {signed32(registers[0x06]) / 65536:.4f}  cross {signed32(registers[0x07]) / 65536:+.4f}"
              f"  {time.time() - began:5.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
