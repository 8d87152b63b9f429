"""Lane side of the RF die: rows, blocks, scrambler, idles and faults."""

import cmath
import math
import random

HEADER_DATA = 0b01
HEADER_CONTROL = 0b10
TYPE_IDLE = 0x1E
TYPE_MARKER = 0x4B

LANES = 4
ROW_SYMBOLS = 12
MARKER_PERIOD = 4096

MASK_64 = (1 << 64) - 1
MASK_39 = (1 << 39) - 1
MASK_25 = (1 << 25) - 1


# Scrambler x^58 + x^39 + 1 over payload bits [63:0] (block bits [65:2])
#
# History is the last 58 scrambled bits of the lane, bit 0 the oldest, so
# s[i - 58] of the current block is history bit i and s[i - 39] is bit i + 19.

def scramble(data, history):
    low = (data & MASK_39) ^ ((history >> 19) & MASK_39) ^ (history & MASK_39)
    stream = history | (low << 58)
    high = (data >> 39) ^ ((stream >> 58) & MASK_25) ^ ((stream >> 39) & MASK_25)
    scrambled = low | (high << 39)
    return scrambled, scrambled >> 6


def descramble(scrambled, history):
    stream = history | (scrambled << 58)
    return scrambled ^ ((stream >> 19) & MASK_64) ^ (stream & MASK_64)


def row_count_of(scrambled):
    """Row count of a data block, which does not depend on the history."""
    return descramble(scrambled, 0) >> 60


# Blocks

def pack_symbols(symbols):
    payload = 0
    for j, (i_value, q_value) in enumerate(symbols):
        payload |= ((i_value & 0x3FF) | ((q_value & 0x3FF) << 10)) << (20 * j)
    return payload


def unpack_symbols(payload):
    symbols = []
    for j in range(3):
        field = (payload >> (20 * j)) & 0xFFFFF
        i_value = field & 0x3FF
        q_value = field >> 10
        symbols.append((i_value - 1024 if i_value >> 9 else i_value,
                        q_value - 1024 if q_value >> 9 else q_value))
    return symbols


def data_payload(symbols, count):
    return pack_symbols(symbols) | ((count & 15) << 60)


def data_block(scrambled):
    return (scrambled << 2) | HEADER_DATA


def marker_block(lane, marker_count, count):
    return (((count & 15) << 62) | ((marker_count & 0xFF) << 18) | ((lane & 0xFF) << 10)
            | (TYPE_MARKER << 2) | HEADER_CONTROL)


def idle_block(filler=0):
    return ((filler << 10) & ((1 << 66) - 1)) | (TYPE_IDLE << 2) | HEADER_CONTROL


# Symbol source

RAW_UNIT = (128, 64, 32, 32)
LEVELS_BY_MODULATION = (2, 4, 8, 8)


def quantize(value):
    return max(-512, min(511, math.floor(value + 0.5)))


class SymbolSource:
    """Random points, differentially coded quadrants, and the channel and mixer impairments.

    The carrier phase rotates the point, noise is added, and then the mixer
    applies its DC and IQ imbalance. The imbalance is given as the gain and
    cross term that the corrector must learn (1.0 and 0.0 when there is none).
    """

    def __init__(self, modulation, seed, noise=0.0, phase=0.0, ramp=0.0, walk=0.0,
                 gain=1.0, cross=0.0, dc_i=0.0, dc_q=0.0):
        self.random = random.Random(seed)
        self.unit = RAW_UNIT[modulation]
        self.half_levels = LEVELS_BY_MODULATION[modulation] // 2
        self.noise = noise
        self.phase = phase
        self.ramp = ramp
        self.walk = walk
        self.gain = gain
        self.cross = cross
        self.dc = (dc_i, dc_q)
        self.quadrant = 0
        self.count = 0

    def label_bits(self, ia, ib):
        if self.half_levels == 2:
            return (ia << 2) | (ib << 3)
        if self.half_levels == 4:
            return (ia << 2) | (ib << 4)
        return 0

    def symbol(self):
        rand = self.random
        step = rand.randrange(4)
        ia = rand.randrange(self.half_levels)
        ib = rand.randrange(self.half_levels)
        self.quadrant = (self.quadrant + step) & 3
        x, y = self.unit * (2 * ia + 1), self.unit * (2 * ib + 1)
        for _ in range(self.quadrant):
            x, y = -y, x

        angle = self.phase + self.ramp * self.count
        self.phase += rand.gauss(0.0, self.walk) if self.walk else 0.0
        self.count += 1
        point = complex(x, y) * cmath.exp(1j * angle)
        if self.noise:
            point += complex(rand.gauss(0.0, self.noise), rand.gauss(0.0, self.noise))

        si = point.real + self.dc[0]
        sq = (point.imag - self.cross * point.real) / self.gain + self.dc[1]
        return (quantize(si), quantize(sq)), step | self.label_bits(ia, ib)

    def row(self):
        pairs = [self.symbol() for _ in range(ROW_SYMBOLS)]
        return [p[0] for p in pairs], [p[1] for p in pairs]


# Lane streams

NOMINAL_PERIOD_FS = 2727000
ROW_RATE = 360e6 * MARKER_PERIOD / (MARKER_PERIOD - 1)


class LinkBuilder:
    """Per-lane lines of {valid, block}, one for each lane clock cycle.

    Rows are numbered from the first marker row (row 0), and a marker row is
    sent wherever the row number is a multiple of 4096. Each lane earns row
    credit at 360 Mrow/s (plus markers) of its own clock period and sends an
    idle whenever it has less than one row of credit, so lanes on different
    clocks still carry rows at one rate. Idles added for skew and extra idles
    earn nothing, so each shifts its lane for good.
    """

    def __init__(self, source, seed, first_row=-4, first_count=0, first_marker=0,
                 skew=(0, 0, 0, 0), periods_fs=(NOMINAL_PERIOD_FS,) * LANES, preamble=8):
        self.source = source
        self.random = random.Random(seed ^ 0x5A5A)
        self.next_row = first_row
        self.count_offset = first_count - first_row
        self.marker_offset = first_marker
        self.skew = skew
        self.periods_fs = periods_fs
        self.rates = [ROW_RATE * period * 1e-15 for period in periods_fs]
        self.credits = [1.0 + (lane + 0.5) / LANES for lane in range(LANES)]
        self.lines = [[] for _ in range(LANES)]
        self.kinds = [[] for _ in range(LANES)]
        self.row_line = [{} for _ in range(LANES)]
        self.histories = [self.random.getrandbits(58) for _ in range(LANES)]
        self.truth = {}
        self.events = []
        self.silent = set()
        for lane in range(LANES):
            for _ in range(preamble + skew[lane]):
                self.idle(lane)

    def idle(self, lane):
        self.lines[lane].append((1, idle_block(self.random.getrandbits(56))))
        self.kinds[lane].append("idle")

    def put(self, lane, row, block):
        while self.credits[lane] < 1.0:
            self.idle(lane)
            self.credits[lane] += self.rates[lane]
        self.credits[lane] += self.rates[lane] - 1.0
        if lane in self.silent:
            self.idle(lane)
            return
        self.row_line[lane][row] = len(self.lines[lane])
        self.lines[lane].append((1, block))
        self.kinds[lane].append("row")

    def send_rows(self, count):
        for _ in range(count):
            row = self.next_row
            self.next_row += 1
            row_count = (row + self.count_offset) & 15
            if row % MARKER_PERIOD == 0:
                marker_count = self.marker_offset + row // MARKER_PERIOD
                for lane in range(LANES):
                    self.put(lane, row, marker_block(lane, marker_count, row_count))
                continue
            symbols, labels = self.source.row()
            for lane in range(LANES):
                part = symbols[3 * lane:3 * lane + 3]
                self.truth[(lane, tuple(part))] = labels[3 * lane:3 * lane + 3]
                scrambled, self.histories[lane] = scramble(data_payload(part, row_count), self.histories[lane])
                self.put(lane, row, data_block(scrambled))

    def send_until(self, row):
        self.send_rows(row - self.next_row)

    def extra_idles(self, lane, count):
        for _ in range(count):
            self.idle(lane)

    def silence(self, lane, until_line):
        """The lane sends an idle in place of each row until it reaches a line, while the others go on."""
        self.silent.add(lane)
        while len(self.lines[lane]) < until_line:
            self.send_rows(1)
        self.silent.discard(lane)

    def reset(self, kind, line, hold, lane=0):
        self.events.append({"kind": kind, "lane": lane, "line": line, "hold": hold})

    def stop_core(self, line, hold, flowing=False):
        """The core clock stops at a line of lane 0 and runs again hold lines later."""
        self.events.append({"kind": "stop_flowing" if flowing else "stop", "lane": 0, "line": line, "hold": hold})

    def pause(self, until_line):
        """Every lane sends idles up to a line. No row is lost, the rows only wait."""
        for lane in range(LANES):
            while len(self.lines[lane]) < until_line:
                self.idle(lane)

    def end_line(self):
        return max(len(lines) for lines in self.lines)

    def finish(self, tail=16):
        end = max(len(lines) for lines in self.lines) + tail
        for lane in range(LANES):
            while len(self.lines[lane]) < end:
                self.idle(lane)

    # Faults, applied in place so that line numbers stay

    def idle_after(self, lane, row):
        line = self.row_line[lane][row]
        while self.kinds[lane][line] != "idle":
            line += 1
        return line

    def set_header(self, lane, line, header):
        valid, block = self.lines[lane][line]
        self.lines[lane][line] = (valid, (block & ~3) | header)

    def set_type(self, lane, line, block_type):
        valid, block = self.lines[lane][line]
        self.lines[lane][line] = (valid, (block & ~(0xFF << 2)) | (block_type << 2))

    def header_error(self, lane, row, header=0b00):
        self.set_header(lane, self.row_line[lane][row], header)

    def idle_error(self, lane, row, header=None, block_type=None):
        line = self.idle_after(lane, row)
        if header is not None:
            self.set_header(lane, line, header)
        if block_type is not None:
            self.set_type(lane, line, block_type)
        return line

    def marker_type_error(self, lane, row, block_type):
        self.set_type(lane, self.row_line[lane][row], block_type)

    def marker_lane_error(self, lane, row, wrong_lane):
        line = self.row_line[lane][row]
        valid, block = self.lines[lane][line]
        self.lines[lane][line] = (valid, (block & ~(0xFF << 10)) | (wrong_lane << 10))

    def drop(self, lane, line, length):
        for index in range(line, line + length):
            self.lines[lane][index] = (0, self.random.getrandbits(66))

    def drop_blocks(self, lane, row, length):
        """rx_valid low for a number of lines, from the line of a row on."""
        self.drop(lane, self.row_line[lane][row], length)

    def drop_row_span(self, lane, row, rows):
        """rx_valid low over exactly this many rows, with any idles between them."""
        first = self.row_line[lane][row]
        self.drop(lane, first, self.row_line[lane][row + rows] - first)

    def drop_idle(self, lane, row):
        self.drop(lane, self.idle_after(lane, row), 1)

    def drop_before(self, lane, row, length):
        """rx_valid low on the lines just before a row, so that row is the first good block after them."""
        self.drop(lane, self.row_line[lane][row] - length, length)

    def unbroken_rows(self, lane, row, rows):
        """First row from this one on whose next rows sit on consecutive lines, with no marker among them."""
        while True:
            span = range(row, row + rows + 1)
            if all(r % MARKER_PERIOD and r in self.row_line[lane] for r in span):
                if self.row_line[lane][row + rows] - self.row_line[lane][row] == rows:
                    return row
            row += 1

    def idles_for_rows(self, lane, row, rows):
        """Good idles in place of some rows, so the row count jumps with no missing block."""
        for r in range(row, row + rows):
            line = self.row_line[lane].pop(r)
            self.lines[lane][line] = (1, idle_block(self.random.getrandbits(56)))
            self.kinds[lane][line] = "idle"

    def capture_gap(self, row, rows=8, captured=2):
        """Missing blocks over some rows on every lane, the last few of them taken by a scan capture.

        The testbench stops each lane's playback at its first captured line
        and lets the capture pulses take those lines, so the row count on
        resuming shows exactly rows lost over rows missing blocks.
        """
        for lane in range(LANES):
            first = self.unbroken_rows(lane, row, rows)
            line = self.row_line[lane][first]
            self.drop(lane, line, rows)
            self.events.append({"kind": "scan", "lane": lane, "line": line + rows - captured, "hold": captured})
