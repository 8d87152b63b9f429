Eggshell-CPR interface
======================

This page specifies what is seen at the ports and registers of
``eggshell_cpr``. The arithmetic of the datapath, which fixes every output
bit, is in the plan (*Eggshell-CPR plan*, section Datapath arithmetic).
A testbench can be written from these two pages and the reference model.

Ports
-----

Every output is driven from a register and every input goes straight into
one.

.. list-table::
   :header-rows: 1
   :widths: 28 8 14 8 42

   * - Port
     - Dir
     - Clock
     - Edge
     - Function
   * - ``core_clk``
     - in
     -
     - south
     - core clock, 1.1 GHz
   * - ``core_rst_n``
     - in
     - async
     - south
     - core domain reset, active low
   * - ``lane<k>_rclk`` (k = 0..3)
     - in
     -
     - west
     - recovered clock of lane k, 366.7 MHz nominal, +/-200 ppm
   * - ``lane<k>_rst_n``
     - in
     - async
     - west
     - lane k reset, active low
   * - ``lane<k>_rx_data[65:0]``
     - in
     - ``lane<k>_rclk``
     - west
     - one 66-bit block per cycle while valid
   * - ``lane<k>_rx_valid``
     - in
     - ``lane<k>_rclk``
     - west
     - the PHY has block lock and this cycle carries a block
   * - ``ctrl_in_data[31:0]``, ``ctrl_in_valid``, ``ctrl_in_last``
     - in
     - ``core_clk``
     - north
     - control request stream
   * - ``ctrl_in_ready``
     - out
     - ``core_clk``
     - north
     - request word is taken when valid and ready are both high
   * - ``ctrl_out_data[31:0]``, ``ctrl_out_valid``, ``ctrl_out_last``
     - out
     - ``core_clk``
     - north
     - control response stream
   * - ``ctrl_out_ready``
     - in
     - ``core_clk``
     - north
     - response word is taken when valid and ready are both high
   * - ``sym_out_data[95:0]``
     - out
     - ``core_clk``
     - east
     - four decided symbols
   * - ``sym_out_valid``
     - out
     - ``core_clk``
     - east
     - ``sym_out_data`` holds a new group this cycle
   * - ``sym_out_start``
     - out
     - ``core_clk``
     - east
     - this group is the first after a marker row
   * - ``scan_clk``
     - in
     -
     - south
     - scan shift clock, 100 MHz
   * - ``scan_mode``
     - in
     - static
     - south
     - 1 for every scan test, 0 in functional use
   * - ``scan_en``
     - in
     - ``scan_clk``
     - south
     - 1 while the chains shift
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - ``scan_clk``
     - south
     - 16 scan chains

The output stream has no back-pressure. The FEC decoder must take a group
in every cycle where ``sym_out_valid`` is high.

Lane blocks
-----------

Bits [1:0] of a block are the sync header. A data block has header
``01`` (bit 0 is 1, bit 1 is 0). A control block has header ``10`` (bit 1
is 1, bit 0 is 0) and its type in bits [9:2]. Any other header, or a
control type other than the two below, is a block error.

.. list-table::
   :header-rows: 1

   * - Block
     - Bits
     - Content
   * - data
     - [61:2]
     - three symbols, symbol j in [20j+21:20j+2], I in its low 10 bits and
       Q in its high 10 bits, both two's complement
   * - data
     - [65:62]
     - row count modulo 16
   * - idle
     - [9:2]
     - 0x1E; the other bits are not read
   * - marker
     - [9:2]
     - 0x4B
   * - marker
     - [17:10]
     - lane number, which must equal k on lane k or the block is a block
       error
   * - marker
     - [25:18]
     - marker count, not read
   * - marker
     - [61:26]
     - not read
   * - marker
     - [65:62]
     - row count modulo 16

Bits [65:2] of a data block are scrambled by the self-synchronous scrambler
x^58 + x^39 + 1. Bit i of the payload (block bit i+2) is received as
``s[i] = d[i] ^ s[i-39] ^ s[i-58]``, where ``s`` counts back through the
scrambled payload bits of earlier data blocks on the same lane. Control
blocks are sent in clear and do not advance the descrambler. Payload bits
58 to 63 depend only on their own block, so the row count of a data block
can be read before its history is known.

Rows and row counts
~~~~~~~~~~~~~~~~~~~

The RF die stripes rows of 12 consecutive symbols over the lanes: lane k
carries symbols 3k to 3k+2 of every row. A marker row, one marker block on
every lane, follows every 4,095 data rows. Idles are inserted by each lane
on its own and are never part of a row.

Data and marker blocks both count as rows: each carries the row count of
the lane, which advances by one (modulo 16) from one row to the next.
Idles carry no count.

The lane receiver compares the count of each good row block with the last
good one, r. A block error and a cycle with ``lane<k>_rx_valid`` low are
both *missing blocks*. When the next good row block arrives with count c
after g missing blocks, m = (c - r - 1) mod 16 rows were lost:

.. list-table::
   :header-rows: 1

   * - Case
     - Result
   * - m = 0
     - the missing blocks were idles and are dropped
   * - 1 <= m <= g and m <= 8
     - m erased rows are written in place of the lost ones, then the new
       block
   * - m > g, m > 8 or g > 8 without a good block
     - the lane has slipped: a slip entry is written, then the new block

An erased row has zero symbols and the type *erased*. The missing blocks
g are counted from the last good row block, so a good idle between them
does not restart the count. Missing blocks are counted only while the row
count is known. After a reset and after the ninth missing block it is not,
so missing blocks write no erased row or slip entry before the next good
row block, which is taken with any count. When m >= 1, or after more than
eight missing blocks, the descrambler history of the new block is unknown,
because a lost row may have been a data block or a marker. The new block,
if it is a data block, is therefore written as an erased row too, and if it
is a marker, the first data block after it is. After a reset the first
data block is written as an erased row as well, because its history is
unknown. The scrambled payload of such a block serves as history for the
next one.

The elastic buffer entry holds the 60 symbol bits, a two-bit type (0 data,
1 erased, 2 marker, 3 slip) and the row count modulo 4.

Deskew
~~~~~~

After reset and after any loss of alignment the deskew is unaligned. It
drops entries from each lane until the head of that lane's buffer is a
marker entry, and once all four heads are markers it reads the marker row
and becomes aligned. While aligned it reads one entry from every lane
together, whenever all four buffers hold one and the gearbox can take a
row. After each alignment it waits until every buffer holds 12 entries
behind its head register (13 in all) before it passes on the first data
row, so that a later gap on one lane is covered by the entries already
queued. While any buffer holds fewer than 12 entries behind its head
register, the gearbox leaves out a cycle after any seven advances in a
row, so the deskew reads at most 320.8 Mrow/s and the cushion is rebuilt.

Because the lanes are never more than eight blocks apart, a marker that
waits at the head of a buffer with 24 or more entries behind it, while
another lane still shows no marker at its head, is stale: that lane's
marker was lost. The deskew then drops the stale marker and searches on,
so all four lanes align at the next marker row instead of pairing rows of
different marker periods. The threshold leaves room for eight blocks of
skew, up to eight erased rows written after a gap, and the pointer
synchronizers' delay.

A row read while aligned is:

.. list-table::
   :header-rows: 1

   * - Row
     - Result
   * - all data or erased, with equal row counts
     - a data row to the gearbox; symbols of erased entries are erased
   * - at least one marker, the rest markers or erased, equal row counts
     - a marker row: consumed, and the next group carries the start flag
   * - a slip entry on any lane, unequal counts, or markers mixed with data
     - alignment is lost; the row is dropped and the realignment counter
       advances

Full buffer
~~~~~~~~~~~

Each lane's elastic buffer holds 64 entries, and while the core runs one
more waits in the read side's head register. A buffer does not fill in the
operation that this page describes, because the deskew takes at most a
row every third core cycle (366.7 Mrow/s) while aligned and drops entries
faster while unaligned, against at most 360 Mrow/s from each lane. It
fills when its read side stops, for example while ``core_clk`` is stopped,
or when one lane delivers rows faster than another for long enough. The
lane receiver sees the room left through the synchronized read pointer, so
an entry that the core reads is free for the lane about four lane cycles
later.

The receiver writes one entry per lane cycle, or the erased rows of a gap
together with the row after them. An erased row is written ahead for a
missing block only while there is room for it. A slip entry and the block
after it take two lane cycles, so a row block that arrives while earlier
entries are owed waits in a two-entry queue and follows them in stream
order. Each queued block carries the slip entries owed before it (up to
three), then the erased rows owed before it (up to eight). Slip entries
owed after the last queued block wait for the next one, up to three.

A missing block that arrives while entries are owed, or while there is no
room, still counts in g. Erased rows not yet written ahead are written one
a lane cycle, in stream order, in the cycles in which the row count is
known, nothing is owed, no row block arrives and there is room. When a row
block with 1 <= m <= g finds fewer than m erased rows written ahead, the
rest are owed before it. If nothing else is owed and the buffer has room
for the block and all m erased rows, the next erased row is written in
that cycle with those written ahead, and the block waits in the queue
behind the others. If entries are owed, the block joins the queue with all
m erased rows before it. For example, a block error right after a marker
that had to wait behind a slip entry gives the slip entry, the marker, one
erased row and the next block (erased, for want of history), and the
deskew aligns on that marker row as usual.

A data block that comes after a slip entry, up to the next marker, is left
out if it arrives in a cycle where an owed entry is written, because the
deskew drops every entry between a slip entry and the next marker unread.
Its own slip entry, if it has one, is still owed, the erased rows owed
before it are left out with it, and its row count and history are kept. A
count jump on a data block then adds no entry to the queue, and only a
marker row's slip entry can make it grow. The idles that each lane sends
between two marker rows empty it again, so it never overflows.

.. list-table::
   :header-rows: 1

   * - Case
     - Result
   * - with nothing owed, a row block finds no room for itself and the
       erased rows before it
     - the block is lost, the receiver owes a slip entry and forgets the
       row count
   * - the ninth missing block, with no room
     - the receiver owes the slip entry and forgets the row count
   * - a row block in a cycle where an owed entry finds no room
     - the block is lost, and a slip entry is owed; blocks lost one after
       another owe one slip entry together
   * - room appears while entries are owed
     - the first of them is written in that lane cycle, and a row block of
       the same cycle joins the queue behind them, unless it is a data
       block that is left out as above

The rows lost are therefore those that arrive from the first one that finds
no room until the slip entry is written. The row count is forgotten, so the
row after the slip entry is taken with any count, as after a reset. A row
lost on the link just before it (a good idle in its place) would then go
unseen, so the descrambler history is forgotten too, and the first data
block written after the slip entry is an erased row. The scrambled payload
of the first data block after the slip entry, written or left out, serves
as history for the next one.

The slip entry comes after every row written before the buffer filled, and
the deskew reads and sends those rows as usual. SLIP_COUNT_k advances when
the deskew reads a slip entry from lane k, aligned or not. Read while
aligned, the slip entry ends the alignment as in the table of rows above.
Its row is dropped, REALIGN_COUNT advances, and STATUS[4] falls while
STATUS[3:0] still shows every lane up. The deskew then drops entries up to
the next marker row, and output resumes with the first group after it,
which carries the start flag. If that marker row comes while a buffer still
holds 24 or more entries behind a marker and another lane shows none, the
stale-marker rule applies and output resumes a marker period later. No
symbol of a lost or dropped row is sent, and groups already inside the
datapath leave in order once new groups arrive.

A stop of ``core_clk`` is not a reset. Registers, counters and the groups in
the datapath keep their values, nothing leaves the output or the control
response port while the clock is stopped, and a request waits.

For example, when ``core_clk`` stops for 300 ns while rows arrive on every
lane, each buffer fills to 64 entries behind the one in its head register,
and every later row is lost. Each lane writes its slip entry about four
lane cycles after the clock restarts, and the 65 queued rows come out
first. While the deskew reads them, rows go on arriving at nearly the rate
at which it reads, so a buffer can fill again and write a second slip
entry, and SLIP_COUNT_k then advances by two or more. If the lanes send
only idles from the restart until the queued rows have been read, every
lane writes exactly one slip entry, and SLIP_COUNT_0 to SLIP_COUNT_3 and
REALIGN_COUNT each advance by one.

Symbol output
-------------

A valid cycle carries one group of four symbols, symbol j in
``sym_out_data[24j+23:24j]``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [5:0]
     - label: [1:0] the differentially decoded quadrant, [5:2] the point
       within the quadrant (QPSK uses [1:0], 16-QAM [3:0], 64-QAM [5:0],
       unused bits are 0)
   * - [14:6]
     - derotated soft I, 9-bit two's complement
   * - [23:15]
     - derotated soft Q, 9-bit two's complement

An erased symbol comes out with all 24 bits zero. ``sym_out_start`` is high
on the first group after every marker row. Groups leave in order, with no
loss or repeat. Group m appears on the output in the cycle after group m + 22 enters
the datapath, because the datapath advances only with new groups
(*Eggshell-CPR plan*, section Groups and stall). In a continuous link this
is invisible.

Control streams
---------------

A request is a packet of 32-bit words, its last word marked by
``ctrl_in_last``. The first word is the header.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - [31:28]
     - opcode: 1 read, 2 write
   * - [27:20]
     - tag, returned in the response
   * - [19:8]
     - not read
   * - [7:0]
     - register address

A read is the header alone. A write is the header and one data word. Each
request gets one response packet, in request order:

.. list-table::
   :header-rows: 1

   * - Response word
     - Content
   * - 0
     - [31:28] opcode + 8, [27:20] tag, [19:16] status, [15:0] zero
   * - 1 (read with status 0 only)
     - register value

``ctrl_out_last`` marks the last word of each response. A read takes its
register's value in the cycle in which the response header is taken, so a
stalled header makes it later.

.. list-table::
   :header-rows: 1

   * - Status
     - Meaning
   * - 0
     - done
   * - 1
     - no register at this address; nothing is changed
   * - 2
     - wrong length (a write without data, or more words than the
       opcode takes); the words up to ``ctrl_in_last`` are consumed and
       nothing is changed
   * - 3
     - unknown opcode; the packet is consumed and nothing is changed
   * - 4
     - write to a read-only register; nothing is changed

Where several statuses apply, the first of 3, 2, 1, 4 is given. The
response to an unknown opcode carries opcode field 8 + the received opcode,
modulo 16.

One packet is served at a time. ``ctrl_in_ready`` falls in the cycle after
the last word of a request is taken and rises again once the whole
response has been taken, so a stalled response stream holds off the next
request without losing or reordering anything.

Registers
---------

Word addresses. Reads of signed fields are sign-extended to 32 bits;
writes take the low bits of the field and ignore the rest.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 14 50

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ID
     - RO
     - 0x45435052
     - block identifier
   * - 0x01
     - CONFIG
     - RO
     - TEST_PHASES
     - [7:0] number of coarse test phases, [15:8] loop delay in groups (28)
   * - 0x02
     - CONTROL
     - RW
     - 0x12
     - [1:0] modulation (0 QPSK, 1 16-QAM, 2 and 3 64-QAM), [4] adaptation
       enable
   * - 0x03
     - LMS_STEP
     - RW
     - 0x0A08
     - [3:0] DC step shift ``sd``, [11:8] gain and cross step shift ``sg``
   * - 0x04
     - COEF_DC_I
     - RW
     - 0
     - [15:0] signed DC accumulator of I
   * - 0x05
     - COEF_DC_Q
     - RW
     - 0
     - [15:0] signed DC accumulator of Q
   * - 0x06
     - COEF_GAIN
     - RW
     - 0x10000
     - [17:0] signed gain accumulator of Q
   * - 0x07
     - COEF_CROSS
     - RW
     - 0
     - [17:0] signed cross-term accumulator
   * - 0x08
     - STATUS
     - RO
     -
     - [3:0] lane k out of reset as seen by the core, [4] deskew aligned
   * - 0x09
     - PHASE
     - RO
     - 0
     - [11:0] the last unwrapped phase estimate, binary angle,
       zero-extended on read
   * - 0x10 + k
     - ERASED_COUNT_k
     - RC
     - 0
     - [15:0] erased entries read from lane k while aligned
   * - 0x14 + k
     - SLIP_COUNT_k
     - RC
     - 0
     - [15:0] slip entries read from lane k
   * - 0x18
     - REALIGN_COUNT
     - RC
     - 0
     - [15:0] losses of alignment
   * - 0x19
     - MARKER_COUNT
     - RC
     - 0
     - [15:0] marker rows consumed, the one read at each alignment
       included
   * - 0x1A
     - GROUP_COUNT
     - RC
     - 0
     - [15:0] groups sent on the symbol output

RC counters saturate at 0xFFFF and are cleared by a write of any value.

From release 1.3 on, PHASE reads the estimate interpolated with the
rounded quotient and shift (*Eggshell-CPR plan*, section Window and
search). In release 1.2 both are floored, so its PHASE leans toward the
best test phase.

PHASE reads 0 from a core reset until the first estimate arrives. That is
the estimate of group 0, the first group after the marker row at which the
output starts, and its window holds only groups 0 to 4 because the stages
ahead of group 0 score 0 (*Eggshell-CPR plan*, section Window and search).
It is unwrapped against 0, so taken as a signed 12-bit value it lies from
-512 to 511.
From then on PHASE shows the unwrapped phase of group m from the second
cycle after group m + 16 enters the datapath until the phase of group
m + 1 replaces it. PHASE holds while no group enters. For example, with
the lanes sending idles after the fifth data row behind that marker row no
group has entered yet, since the buffers hold fewer than 12 entries, and
PHASE reads 0. After the sixteenth data row groups 0 to 47 have entered
and PHASE reads the phase of group 31. A lane reset or a loss of
alignment does not restart the estimates.

Requests that meet
~~~~~~~~~~~~~~~~~~

- A write to a coefficient in the cycle where the corrector update would
  change it: the written value is kept and that update is lost for that
  coefficient.
- A read of a counter in a cycle where it counts: the value before that
  cycle's increment is returned.
- A clear of a counter in a cycle where it counts: the counter reads 0
  afterwards, and that increment is lost.
- A request while the response stream is stalled: it waits, as above.
- A change of CONTROL or LMS_STEP: a group takes each setting in the cycle
  in which it enters the stage that uses it, numbered as in *Eggshell-CPR
  plan*, section Latencies in groups. The folded distance takes the
  modulation at stage 5 and the slicer at stage 22, and the update takes
  ``sd`` and ``sg`` at stage 27 and the adaptation enable at stage 28. A
  group that waits in the datapath through a change takes the new value at
  every such stage that it has not yet entered.

Resets
------

Each reset pin may be asserted asynchronously. Its own synchronizer takes
both the assertion and the release onto its clock, so the reset acts about
three cycles after the pin falls and ends about three cycles after it
rises. It must be held low for at least eight cycles of its own clock and
of ``core_clk``.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``core_rst_n``
     - every core register to its reset value, counters to zero, the
       datapath empty, the deskew unaligned; the lane receivers and both
       sides of all four elastic buffers are held empty, so lane traffic is
       dropped. ``ctrl_in_ready``, ``ctrl_out_valid`` and ``sym_out_valid``
       are low until the core domain has left reset. The read side of each buffer stays in reset
       for 16 more ``core_clk`` cycles, so that its write side has entered
       reset and the write pointer's zero has crossed before it reads
       again. Nothing written before the reset is read after it, and the
       reset writes no slip entry. After release, output restarts at the
       next marker row. At the rated clocks each lane's receiver takes the
       blocks sampled from the 12th or 13th rising edge of its clock after
       the pin rises, depending on the phase of that clock to ``core_clk``,
       and drops the earlier ones.
   * - ``lane<k>_rst_n``
     - lane k's receiver and both sides of its elastic buffer are held
       empty; the deskew loses alignment (REALIGN_COUNT advances if it was
       aligned) and the output stops. Registers, coefficients and counters
       keep their values, and the groups inside the datapath stay there and
       leave in order once new groups arrive. After release, output
       restarts at the next marker row. At the rated clocks the receiver
       takes the blocks sampled from the 10th rising edge of
       ``lane<k>_rclk`` after the pin rises, or in rare phases of the two
       clocks from the 11th, and drops the earlier ones.

A lane's write side starts only once the core side has left reset, and the
read side of a buffer uses its lane only once the write side has left
reset. The reset state of the other domain is passed through a
synchronizer and two further flops, so it asserts and releases on the
receiving clock. The first edges at which a receiver takes blocks, in the
table above, follow from the flops that each release passes: three lane
flops, six core flops and five lane flops for a lane reset, and twenty
core cycles and five lane flops for a core reset.

Scan
----

``scan_mode`` is 1 for every scan test. While ``scan_en`` is high, every
register is clocked by ``scan_clk`` and the chains shift, ``scan_in[c]`` to
``scan_out[c]``, and every reset synchronizer is bypassed so that the
reset pins act directly. When ``scan_en`` falls with ``scan_clk`` held low,
each functional clock gives exactly two pulses to its registers, and the
chains are unloaded after ``scan_en`` rises again. Each functional clock
must give at least three cycles with ``scan_en`` high before ``scan_en``
falls, because its capture logic rearms only when it sees ``scan_en``
high. The test sequence and chain lengths are in the plan, section Test.
