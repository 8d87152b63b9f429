"""Lane receivers, deskew and gearbox: lane lines in, groups for the datapath out."""

from collections import deque

from datapath import OUTPUT_GROUPS, Datapath
from lanes import (HEADER_CONTROL, HEADER_DATA, LANES, MASK_64, TYPE_IDLE, TYPE_MARKER,
                   descramble, row_count_of, unpack_symbols)

DATA, ERASED, MARKER, SLIP = 0, 1, 2, 3
MAX_GAP = 8

# While unaligned, a marker with this many entries behind it is stale if
# another lane still has no marker. The model tests this before any crossing
# delay. That gives the same rows as long as lane skew stays at eight blocks
# or less and no buffer fills, because a marker that is only late then comes
# long before the 24th entry.
STALE_ENTRIES = 24

# The elastic buffers hold 64 entries. The model reads with no crossing
# delay, so while the core runs it keeps a margin below that. While the core
# clock is stopped nothing is read, and the full size applies.
BUFFER_ENTRIES = 64
BUFFER_LIMIT = 48
UNLIMITED = 1 << 30
COUNTER_MAX = 0xFFFF

# Lines around a reset: rows that arrive this long before it have surely
# entered, and the lane and core sides have surely seen each other leave
# reset this long after it.
DRAIN_LINES = 24
RESTART_LINES = 48
CORE_CYCLES_PER_LINE = 3

# Lanes are quiet from STOP_SETTLE_LINES before a restart of the core clock,
# so that the receivers have settled, to STOP_RESTART_LINES after it, so that
# the core has read the 64 queued rows and the slip entry.
STOP_SETTLE_LINES = 8
STOP_RESTART_LINES = 128


def classify(block, lane):
    header = block & 3
    if header == HEADER_DATA:
        return "data"
    if header != HEADER_CONTROL:
        return "error"
    block_type = (block >> 2) & 0xFF
    if block_type == TYPE_IDLE:
        return "idle"
    if block_type == TYPE_MARKER and ((block >> 10) & 0xFF) == lane:
        return "marker"
    return "error"


class LaneReceiver:
    """Header check, descrambler and row-count bookkeeping of one lane, one lane cycle at a time.

    After reset there is no last count, so the first row block is taken as
    it is, and a data block is erased until one data block has given the
    descrambler its history. The receiver writes one entry a cycle, or the
    erased rows of a gap together with the row after them. Erased rows are
    counted as written ahead, one for each missing block while there is
    room. A row that finds the write slot taken waits in a one-entry
    register, and a slip entry that finds no room is owed until there is.
    """

    def __init__(self, lane):
        self.lane = lane
        self.reset()

    def reset(self):
        self.last_count = None
        self.missing = 0
        self.ahead = 0
        self.history = None
        self.slip_owed = False
        self.held = None

    def lose_row(self):
        self.slip_owed = True
        self.last_count = None
        self.history = None

    def receive(self, valid, block, room=None):
        """Entries that one lane line adds to the buffer.

        room is the number of entries that the buffer can still take, or None
        while the core reads, when the model takes the buffer as never full.
        """
        kind = classify(block, self.lane) if valid else "error"
        free = UNLIMITED if room is None else room
        entries = []

        # entries owed from earlier lines go first
        busy = queued = False
        if self.held is not None:
            busy = True
            if free > 0:
                entries.append(self.held)
                self.held = None
                free -= 1
                queued = not self.slip_owed
        elif self.slip_owed:
            busy = True
            if free > 0:
                entries.append((SLIP, None, 0))
                self.slip_owed = False
                free -= 1
                queued = True

        if kind == "error":
            self.missing = min(self.missing + 1, MAX_GAP + 1)
            if self.last_count is None:
                self.history = None
            elif self.missing > MAX_GAP:
                self.last_count = None
                self.history = None
                self.ahead = 0
                if not busy and free > 0:
                    entries.append((SLIP, None, 0))
                else:
                    self.slip_owed = True
            elif not busy and self.ahead < free:
                self.ahead += 1
            return entries
        if kind == "idle":
            return entries

        scrambled = (block >> 2) & MASK_64
        count = row_count_of(scrambled) if kind == "data" else (block >> 62) & 15
        lost = 0 if self.last_count is None else (count - self.last_count - 1) & 15
        slip = lost > self.ahead

        if kind == "marker":
            row = (MARKER, None, count & 3)
        elif self.history is None or lost >= 1:
            row = (ERASED, None, count & 3)
        else:
            row = (DATA, unpack_symbols(descramble(scrambled, self.history)), count & 3)
        erased = [] if slip else [(ERASED, None, (count - lost + j) & 3) for j in range(lost)]

        # Lost data blocks still give the descrambler its history.
        if kind == "data":
            self.history = scrambled >> 6
        elif lost >= 1:
            self.history = None
        self.last_count = count
        self.missing = 0
        self.ahead = 0

        if slip:
            if not busy and free > 0:
                entries.append((SLIP, None, 0))
                self.held = row
            else:
                self.lose_row()
        elif not busy and len(erased) < free:
            entries.extend(erased + [row])
        elif queued:
            self.held = row
        else:
            self.lose_row()
        return entries


class Deskew:
    """Marker alignment, lockstep reads and the gearbox's split of rows into groups."""

    def __init__(self):
        self.buffers = [deque() for _ in range(LANES)]
        self.aligned = False
        self.start = False
        self.erased_count = [0] * LANES
        self.slip_count = [0] * LANES
        self.realign_count = 0
        self.marker_count = 0

    @staticmethod
    def bump(value):
        return min(value + 1, COUNTER_MAX)

    def lose(self):
        if self.aligned:
            self.realign_count = self.bump(self.realign_count)
        self.aligned = False

    def groups(self):
        out = []
        while True:
            if not self.aligned:
                for lane, buffer in enumerate(self.buffers):
                    while buffer and buffer[0][0] != MARKER:
                        if buffer.popleft()[0] == SLIP:
                            self.slip_count[lane] = self.bump(self.slip_count[lane])
                if not all(self.buffers):
                    stale = [buffer for buffer in self.buffers if len(buffer) > STALE_ENTRIES]
                    if not stale:
                        return out
                    for buffer in stale:
                        buffer.popleft()
                    continue
                for buffer in self.buffers:
                    buffer.popleft()
                self.aligned = True
                self.start = True
                self.marker_count = self.bump(self.marker_count)
                continue

            if not all(self.buffers):
                return out
            row = [buffer.popleft() for buffer in self.buffers]
            kinds = [entry[0] for entry in row]
            for lane, kind in enumerate(kinds):
                if kind == SLIP:
                    self.slip_count[lane] = self.bump(self.slip_count[lane])
                elif kind == ERASED:
                    self.erased_count[lane] = self.bump(self.erased_count[lane])

            if SLIP in kinds or len({entry[2] for entry in row}) > 1 or (MARKER in kinds and DATA in kinds):
                self.lose()
                continue
            if MARKER in kinds:
                self.marker_count = self.bump(self.marker_count)
                self.start = True
                continue

            symbols = []
            erased = []
            for kind, values, _ in row:
                symbols.extend(values if kind == DATA else [(0, 0)] * 3)
                erased.extend([kind != DATA] * 3)
            for j in range(3):
                out.append((symbols[4 * j:4 * j + 4], erased[4 * j:4 * j + 4], self.start and j == 0))
            self.start = False


class Link:
    """Lane lines through receivers, buffers and deskew into one datapath, with resets and core clock stops.

    Entries reach the deskew in the line where they are written, so the model
    takes no account of crossing delays. That is exact as long as the deskew
    only ever waits on content, which holds everywhere except around a reset
    or a stop of the core clock, so the model checks the traffic there.
    Before a core reset, the groups that enter depend on timing: the model
    takes every row that arrived before it, and counts as sure those that
    arrived DRAIN_LINES earlier. While the core clock is stopped the deskew
    reads nothing and each buffer takes BUFFER_ENTRIES entries. A stop in
    flowing traffic (kind "stop_flowing") is left out of the run: the rows
    that enter around it depend on timing, so a core reset must follow it
    before the next marker row, and only rows that arrived DRAIN_LINES
    before the stop count as sure.
    """

    def __init__(self, test_phases=8, setup=()):
        self.test_phases = test_phases
        self.receivers = [LaneReceiver(lane) for lane in range(LANES)]
        self.deskew = Deskew()
        self.datapath = self.new_datapath(setup)
        self.words = []
        self.segments = [[]]
        self.sure_outputs = []
        self.missing_lines = set()
        self.uncertain = None

    def new_datapath(self, setup):
        names = {0x02: "control", 0x03: "lms_step", 0x04: "dc_i", 0x05: "dc_q", 0x06: "gain", 0x07: "cross"}
        return Datapath(self.test_phases, **{names[address]: value for address, value in setup})

    @staticmethod
    def hold_lines(event):
        return -(-event["hold"] // CORE_CYCLES_PER_LINE) if event["kind"] == "core" else event["hold"]

    @staticmethod
    def quiet(lines, first, end, what):
        for lane in range(LANES):
            for line in range(max(first, 0), min(end, len(lines[lane]))):
                valid, block = lines[lane][line]
                if not valid or classify(block, lane) != "idle":
                    raise ValueError(f"lane {lane} line {line} is not an idle {what}")

    def check_stop(self, lines, event, index):
        """A stop of the core clock must not decide which rows enter, so the traffic around it is held to these rules.

        Every lane carries idles for DRAIN_LINES before the stop, so the
        deskew has read every entry and the buffers are empty, and from
        STOP_SETTLE_LINES before the restart to STOP_RESTART_LINES after it.
        Rows that arrive in between fill the buffers while nothing is read.
        """
        restart = index + self.hold_lines(event)
        self.quiet(lines, index - DRAIN_LINES, index, "before the core clock stop")
        self.quiet(lines, restart - STOP_SETTLE_LINES, restart + STOP_RESTART_LINES, "around the core clock restart")
        if any(self.deskew.buffers):
            raise ValueError(f"a buffer is not empty at the core clock stop at line {index}")

    def check_reset(self, lines, event, index):
        """A reset must not decide which rows enter, so the traffic around it is held to these rules.

        Lane reset: the lane carries idles from DRAIN_LINES before the reset
        to RESTART_LINES after its release, and the deskew waits on it.
        Core reset: every lane sends its next marker row, and two data rows
        before it, at least RESTART_LINES after the release.
        """
        release = index + self.hold_lines(event)
        if event["kind"] == "lane":
            lane = event["lane"]
            for line in range(max(index - DRAIN_LINES, 0), min(release + RESTART_LINES, len(lines[lane]))):
                valid, block = lines[lane][line]
                if not valid or classify(block, lane) != "idle":
                    raise ValueError(f"lane {lane} line {line} is not an idle near its reset")
            if self.deskew.buffers[lane]:
                raise ValueError(f"lane {lane} buffer not empty at its reset")
            return

        for lane in range(LANES):
            data = 0
            for line in range(index, len(lines[lane])):
                valid, block = lines[lane][line]
                kind = classify(block, lane) if valid else "error"
                if kind == "marker":
                    break
                if kind == "data" and line >= release + RESTART_LINES:
                    data += 1
            if data < 2:
                raise ValueError(f"lane {lane} has no clean restart after the core reset at line {index}")

    def run(self, lines, events=()):
        total = max(len(lane_lines) for lane_lines in lines)
        starts = {event["line"]: event for event in events}
        held = {}
        for index in range(total):
            event = starts.get(index)
            if event is not None and event["kind"] == "stop_flowing":
                self.uncertain = (index, self.deskew.marker_count)
            elif event is not None:
                if event["kind"] == "stop":
                    self.check_stop(lines, event, index)
                else:
                    self.check_reset(lines, event, index)
                    self.begin_reset(event, index)
                key = event["lane"] if event["kind"] == "lane" else event["kind"]
                held[key] = index + self.hold_lines(event)
            # true in the restart line as well, where the buffers are still full
            stopped = "stop" in held
            held = {key: end for key, end in held.items() if end > index}

            for lane in range(LANES):
                if lane in held or index >= len(lines[lane]):
                    continue
                valid, block = lines[lane][index]
                if not valid or classify(block, lane) == "error":
                    self.missing_lines.add(index)
                room = BUFFER_ENTRIES - len(self.deskew.buffers[lane]) if "stop" in held else None
                entries = self.receivers[lane].receive(valid, block, room)
                if "core" not in held:
                    self.deskew.buffers[lane].extend(entries)

            if not stopped and max(len(buffer) for buffer in self.deskew.buffers) > BUFFER_LIMIT:
                raise ValueError(f"a buffer would fill near line {index}")
            if "stop" in held:
                continue

            for raw, erased, start in self.deskew.groups():
                self.segments[-1].append((raw, erased, start, index))
                self.datapath.push(raw, erased, start)
        if self.uncertain is not None:
            raise ValueError(f"no core reset follows the core clock stop at line {self.uncertain[0]}")
        return self

    def begin_reset(self, event, index):
        if event["kind"] == "core":
            horizon = index
            if self.uncertain is not None:
                horizon, markers = self.uncertain
                if self.deskew.marker_count != markers:
                    raise ValueError(f"a marker row enters between the core clock stop at line {horizon} and the core reset")
                self.uncertain = None
            sure = sum(1 for group in self.segments[-1] if group[3] < horizon - DRAIN_LINES)
            self.sure_outputs.append(max(0, sure - OUTPUT_GROUPS))
            self.words.extend(self.datapath.output())
            self.segments.append([])
            self.datapath = self.new_datapath(())
            self.deskew = Deskew()
        else:
            lane = event["lane"]
            self.receivers[lane].reset()
            self.deskew.buffers[lane].clear()
            self.deskew.lose()

    # Results

    def output(self):
        return self.words + self.datapath.output()

    def registers(self):
        state = self.datapath.registers()
        deskew = self.deskew
        # signed fields read sign-extended
        values = {
            0x02: self.datapath.control,
            0x03: self.datapath.lms_step,
            0x04: state["dc_i"] & 0xFFFFFFFF,
            0x05: state["dc_q"] & 0xFFFFFFFF,
            0x06: state["gain"] & 0xFFFFFFFF,
            0x07: state["cross"] & 0xFFFFFFFF,
            0x08: 0xF | (deskew.aligned << 4),
            0x09: state["phase"],
            0x18: deskew.realign_count,
            0x19: deskew.marker_count,
            0x1A: min(len(self.datapath.output()), COUNTER_MAX),
        }
        for lane in range(LANES):
            values[0x10 + lane] = deskew.erased_count[lane]
            values[0x14 + lane] = deskew.slip_count[lane]
        return values
