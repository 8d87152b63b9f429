"""Self-checks of the reference model. Run with python3 model/test_model.py or pytest."""

import functools
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from datapath import DISTANCE_SHIFT, LEVELS, SINE_TABLE, Datapath, decide, folded_distance, point_label, quadrant, sin_cos
from lanes import LinkBuilder, SymbolSource, descramble, row_count_of, scramble
from receiver import DATA, ERASED, MARKER, SLIP, Deskew, LaneReceiver

FINE_STEP = 4


# Scrambler and descrambler

def scramble_bitwise(data, history):
    bits = [(history >> j) & 1 for j in range(58)]
    for i in range(64):
        bits.append(((data >> i) & 1) ^ bits[-39] ^ bits[-58])
    scrambled = sum(bit << i for i, bit in enumerate(bits[58:]))
    return scrambled, scrambled >> 6


def check_scrambler(scrambler=scramble, descrambler=descramble):
    # A single one in the first payload bit reappears 39 and 58 bits later.
    scrambled, _ = scrambler(1, 0)
    assert scrambled == 1 | (1 << 39) | (1 << 58), hex(scrambled)

    rand = random.Random(1)
    history = rand.getrandbits(58)
    receiver_history = history
    for _ in range(200):
        data = rand.getrandbits(64)
        scrambled, next_history = scrambler(data, history)
        assert (scrambled, next_history) == scramble_bitwise(data, history)
        assert descrambler(scrambled, receiver_history) == data
        assert row_count_of(scrambled) == data >> 60
        history = next_history
        receiver_history = scrambled >> 6


# Folded distance

def nearest_level_distance(value, unit):
    levels = LEVELS[unit]
    return min(abs(value - unit * level) for level in range(-(levels - 1), levels, 2))


def check_folded_distance(distance=folded_distance):
    for unit, shift in DISTANCE_SHIFT.items():
        for value in range(-4096, 4096):
            expected = min(nearest_level_distance(value, unit) >> shift, 63)
            assert distance(value, unit) == expected, (unit, value)


# Sine and cosine table

def check_sine_table(table=SINE_TABLE):
    assert len(table) == 257
    assert (table[0], table[128], table[256]) == (0, 1447, 2047)
    assert all(a <= b for a, b in zip(table, table[1:])), "not monotonic"
    for index, value in enumerate(table):
        assert abs(value - 2047 * math.sin(2 * math.pi * index / 1024)) <= 0.5, index
    assert [sin_cos(p) for p in (0, 1024, 2048, 3072)] == [(0, 2047), (2047, 0), (0, -2047), (-2047, 0)]
    for phase in range(0, 4096, 4):
        sine, cosine = sin_cos(phase)
        angle = 2 * math.pi * phase / 4096
        assert abs(sine - 2047 * math.sin(angle)) <= 0.5 and abs(cosine - 2047 * math.cos(angle)) <= 0.5, phase


# Slicer labels

def check_slicer_labels(label=point_label):
    # (I, Q) in level units and the label bits above the quadrant
    known = [(256, (1, 1), 0), (128, (1, 3), 0b1000), (128, (3, 1), 0b0100), (128, (3, 3), 0b1100),
             (64, (3, 5), 0b100100), (64, (7, 1), 0b001100), (64, (1, 7), 0b110000)]
    for unit, (i_level, q_level), bits in known:
        di, dq = decide(unit * i_level + 5, unit), decide(unit * q_level - 5, unit)
        assert (di, dq) == (unit * i_level, unit * q_level)
        assert label(di, dq, 0, unit) == bits, (unit, i_level, q_level)

    # a quarter turn moves the quadrant and keeps the point bits
    for unit, levels in ((256, 2), (128, 4), (64, 8)):
        for i_index in range(levels // 2):
            for q_index in range(levels // 2):
                x, y = unit * (2 * i_index + 1), unit * (2 * q_index + 1)
                bits = label(x, y, 0, unit)
                for turn in range(4):
                    assert quadrant(x, y) == turn
                    assert label(x, y, turn, unit) == bits, (unit, x, y, turn)
                    x, y = -y, x

    # noiseless symbols at zero phase come out with the labels they were sent with
    for modulation in (0, 1, 2):
        source = SymbolSource(modulation, 3)
        datapath = Datapath(control=modulation)
        sent = []
        for _ in range(200):
            pairs = [source.symbol() for _ in range(4)]
            sent.append([p[1] for p in pairs])
            datapath.push([p[0] for p in pairs], [False] * 4, False)
        for labels, (_, word) in list(zip(sent, datapath.words))[1:]:
            assert [(word >> (24 * j)) & 0x3F for j in range(4)] == labels, modulation


# Phase tracking

@functools.lru_cache(maxsize=None)
def tracking_errors(modulation, offsets, test_phases=8, groups=40):
    errors = []
    for units in offsets:
        source = SymbolSource(modulation, 5, phase=2 * math.pi * units / 4096)
        datapath = Datapath(test_phases, control=modulation)
        for _ in range(groups):
            datapath.push([source.symbol()[0] for _ in range(4)], [False] * 4, False)
        errors.extend(((phase - units + 512) % 1024) - 512 for phase in datapath.phases[8:])
    return errors


def check_phase_tracking(tolerance=FINE_STEP, reported_offset=0):
    offsets = tuple(range(0, 1024, 2))
    for modulation in (0, 1):
        worst = max(abs(e - reported_offset) for e in tracking_errors(modulation, offsets))
        assert worst <= tolerance, f"modulation {modulation}: worst error {worst} binary units"


# Lane receiver

RECEIVER_KINDS = ([ERASED] + [DATA] * 9 + [ERASED, ERASED] + [DATA] * 8 + [ERASED, ERASED] + [DATA] * 18
                  + [MARKER] + [DATA] * 9 + [SLIP, ERASED] + [DATA] * 17)


def check_lane_receiver(expected_kinds=RECEIVER_KINDS):
    # Rows -40 to 39 with the marker row at 0. The first row has no history
    # after reset, the row after an errored or dropped one has none either,
    # and a drop of 12 rows is a slip.
    lane = 2
    builder = LinkBuilder(SymbolSource(1, 7), 7, first_row=-40, preamble=0)
    builder.send_rows(80)
    builder.header_error(lane, -30)
    builder.drop_blocks(lane, -20, 1)
    builder.drop_row_span(lane, 10, 12)

    receiver = LaneReceiver(lane)
    entries = []
    for valid, block in builder.lines[lane]:
        entries.extend(receiver.receive(valid, block))
    assert [kind for kind, _, _ in entries] == list(expected_kinds)
    for kind, symbols, _ in entries:
        if kind == DATA:
            assert (lane, tuple(symbols)) in builder.truth


# Lane receiver at a full buffer

def full_buffer_entries(fault, capacity, first=1, stop_row=20, restart_row=45):
    # Sixty rows on lane 1. The core stops from one row to another, and the
    # buffer then takes capacity entries. With the defaults the fault falls
    # on row 28, where the buffer fills.
    lane = 1
    builder = LinkBuilder(SymbolSource(1, 9), 9, first_row=first, preamble=0)
    builder.send_rows(60)
    builder.finish()
    fault(builder, lane)
    stop, restart = builder.row_line[lane][stop_row], builder.row_line[lane][restart_row]

    receiver = LaneReceiver(lane)
    entries = []
    written = 0
    for line, (valid, block) in enumerate(builder.lines[lane]):
        room = capacity - written if stop <= line < restart else None
        new = receiver.receive(valid, block, room)
        written += len(new) if stop <= line < restart else 0
        entries.extend(new)
    for index, (kind, symbols, _) in enumerate(entries):
        if kind == DATA:
            assert (lane, tuple(symbols)) in builder.truth, f"data entry {index} is no row that was sent"
    return [kind for kind, _, _ in entries]


FULL_BUFFER_FAULTS = {
    "row": lambda builder, lane: None,
    "three rows dropped": lambda builder, lane: builder.drop_row_span(lane, 28, 3),
    "nine blocks dropped": lambda builder, lane: builder.drop_blocks(lane, 28, 9),
    "two rows as idles": lambda builder, lane: builder.idles_for_rows(lane, 28, 2),
}


def check_full_buffer():
    before = [ERASED] + [DATA] * 18 + [DATA] * 8

    # However the first row that finds no room arrives, it and the rest of
    # the stop are lost, and one slip entry goes before row 45. Without a
    # row count the history is dropped too, so row 45 is erased and the rows
    # after it are data.
    for name, fault in FULL_BUFFER_FAULTS.items():
        assert full_buffer_entries(fault, 8) == before + [SLIP, ERASED] + [DATA] * 15, name

    # Room for two of three erased rows: a slip entry, then row 31 (erased)
    # and row 32 from the one-entry register. Row 33 is lost, so is row 45,
    # which arrives while the register empties, and a second slip entry
    # goes before row 46, which is erased.
    three_rows = FULL_BUFFER_FAULTS["three rows dropped"]
    assert full_buffer_entries(three_rows, 10) == before + [SLIP, ERASED, DATA, SLIP, ERASED] + [DATA] * 14

    # Room for the three erased rows but not for row 31: the erased rows
    # are never committed and the row is lost. The room is still there, so
    # the slip entry follows at once, then rows 32 (erased) and 33, and row
    # 34 waits in the register until the restart. Row 45 is lost as above.
    assert full_buffer_entries(three_rows, 11) == before + [SLIP, ERASED, DATA, DATA, SLIP, ERASED] + [DATA] * 14


def check_full_buffer_marker_restart():
    # The buffer fills at row 4084, and the restart comes with marker row 4096.
    # Row 4095 is lost with no missing block, a good idle in its place. The
    # marker is the first row after the slip entry and is taken with any
    # count, so row 4097 has no trusted history and must be erased, not
    # descrambled with the history of row 4094.
    full_buffer_entries(lambda builder, lane: builder.idles_for_rows(lane, 4095, 1), 8,
                        first=4056, stop_row=4076, restart_row=4096)


# Deskew

def check_deskew_markers(lost_lane, late_lane, delay=8):
    # Rows 0 to 59 with marker rows at 0 and 40, one lane's entries arriving
    # some rows after the others'. The lost lane has an erased entry in place
    # of its first marker. Every symbol holds its row number, so a row made of
    # entries from different rows shows. Gives the step at which the deskew
    # aligned and the row numbers found in each row that came out.
    deskew = Deskew()
    aligned_at = None
    values = []
    for step in range(60 + delay):
        for lane in range(4):
            row = step - (delay if lane == late_lane else 0)
            if not 0 <= row < 60:
                continue
            kind = MARKER if row % 40 == 0 else DATA
            if lane == lost_lane and row == 0:
                kind = ERASED
            deskew.buffers[lane].append((kind, [(row, 0)] * 3 if kind == DATA else None, row & 3))

        was_aligned = deskew.aligned
        for symbols, _, _ in deskew.groups():
            values.extend(i_value for i_value, _ in symbols)
        if deskew.aligned and not was_aligned:
            aligned_at = step
    return aligned_at, [set(values[first:first + 12]) for first in range(0, len(values), 12)]


def check_deskew():
    # A lane eight rows late aligns on the first marker row, and all 58 data rows come out.
    assert check_deskew_markers(None, 3) == (8, [{row} for row in range(1, 60) if row != 40])

    # A lost marker leaves the others stale, so the lanes align on the second
    # marker row and only rows 41 to 59 come out.
    last = [{row} for row in range(41, 60)]
    assert check_deskew_markers(3, None) == (40, last)
    assert check_deskew_markers(0, 2) == (48, last)
    assert check_deskew_markers(3, 3) == (48, last)


def test_scrambler():
    check_scrambler()


def test_folded_distance():
    check_folded_distance()


def test_sine_table():
    check_sine_table()


def test_slicer_labels():
    check_slicer_labels()


def test_phase_tracking_one_fine_step():
    check_phase_tracking()


def test_phase_tracking_two_fine_steps():
    check_phase_tracking(tolerance=2 * FINE_STEP)


def test_lane_receiver():
    check_lane_receiver()


def test_lane_receiver_full_buffer():
    check_full_buffer()


def test_lane_receiver_full_buffer_marker_restart():
    check_full_buffer_marker_restart()


def test_deskew_stale_marker():
    check_deskew()


# The plan's interpolation floors q, which biases the estimate toward the
# best test phase, and the 2-bit shift in the QPSK and 16-QAM distances adds
# to it. Noiseless, the error reaches 6 binary units at some offsets.
KNOWN_MISSES = {
    "test_phase_tracking_one_fine_step": "interpolation error up to 1.5 fine steps (floor of q)",
}


def main():
    tests = [(name, function) for name, function in globals().items()
             if name.startswith("test_") and callable(function)]
    passed = failed = 0
    unlisted = 0
    for name, function in tests:
        try:
            function()
        except AssertionError as error:
            failed += 1
            miss = KNOWN_MISSES.get(name)
            if miss is None:
                unlisted += 1
                print(f"FAIL {name}: {error}")
            else:
                print(f"FAIL {name}: {error} (listed miss: {miss})")
            continue
        passed += 1
        print(f"pass {name}")
    print(f"model self-check: {passed} checks pass, {failed - unlisted} listed misses, {unlisted} other failures")
    return 1 if unlisted else 0


if __name__ == "__main__":
    sys.exit(main())
