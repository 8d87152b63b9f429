Eggshell-CPR verification
=========================

We check the RTL against a bit-exact reference model written in Python from
the specification (*Eggshell-CPR interface* and *Eggshell-CPR plan*). A
generator turns the model into lane streams and expected outputs, and a
self-checking testbench plays the streams into ``eggshell_cpr`` and compares
every output group with the model's, word for word. The core datapath
advances only with new groups, so the output sequence does not depend on
where bubbles fall, and the comparison can be exact without a cycle model.

Reference model
---------------

The model in ``model/`` has no clock. The lane side takes one line (one lane
clock cycle) at a time on every lane, and the core takes one group at a
time, so every delay in the core is counted in groups.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - File
     - Covers
   * - ``lanes.py``
     - The RF die's side of the link. Random points with differentially
       coded quadrants, carrier phase (offset, random walk and ramp), noise,
       DC and IQ imbalance of the mixer, quantization to 10 bits, the
       scrambler, rows striped over the lanes, marker rows, idles, lane skew
       and clock period, and the faults that a case asks for (header and type
       errors, drops of ``lane<k>_rx_valid``, extra idles, wrong lane numbers,
       resets, stops of ``core_clk``).
   * - ``receiver.py``
     - Header check, descrambler and row-count rules of each lane receiver
       with its erased and slip entries, its write slot and its queue for
       the entries owed (one entry in the frozen model, two from release
       2.1), the deskew with its stale markers and counters, the
       gearbox's split of every row into three groups, the reset of each
       domain, and full buffers while ``core_clk`` is stopped.
   * - ``datapath.py``
     - The arithmetic of *Eggshell-CPR plan*, section Datapath arithmetic,
       from the corrector to the coefficient registers. A group's update is
       used from 28 groups later, a group leaves when the 22nd later group
       enters, and the estimate looks four groups ahead, as in section
       Latencies in groups.

Once traffic stops with N groups entered since the last core reset, the
registers hold the following, and the expected register values of every case
follow these rules:

.. list-table::
   :header-rows: 1

   * - Register
     - Value after traffic
   * - COEF_DC_I to COEF_CROSS
     - the updates of groups 0 to N - 28
   * - PHASE
     - phase(N - 17)
   * - GROUP_COUNT
     - N - 22
   * - MARKER_COUNT
     - marker rows consumed, the one that aligns the deskew included
   * - ERASED_COUNT_k
     - erased entries in every row read while aligned, a row that then
       loses alignment included
   * - SLIP_COUNT_k
     - slip entries read from lane k, aligned or not

The model leaves out the crossing delays of the elastic buffers. An entry
reaches the deskew in the line in which it is written, which is exact as long
as the deskew only ever waits on content. That holds everywhere except around
a reset or a stop of ``core_clk``, and the generator holds the traffic there
to the rules given under Resets in the cases and Core clock stops in the
cases. For the same reason the deskew calls a marker stale as
soon as 24 entries have been written behind it while another lane has no
marker. The RTL sees the level later, through the pointer synchronizers, but
it drops the same rows as long as the lanes stay within eight blocks of each
other, because a marker that is only late then arrives long before the 24th
entry. While ``core_clk`` runs, the model also leaves out the 64-entry limit
of the buffers, and it raises an error when any buffer would pass 48
entries. While ``core_clk`` is stopped the deskew reads nothing, and each
lane receiver gets the room that its buffer has left (64 less the entries
in it) and follows the rule of *Eggshell-CPR interface*, section Full
buffer.

Case generator and formats
--------------------------

``python3 model/gen_cases.py`` writes all twelve case folders of
``tests/cases`` and their README from fixed seeds, in one process.
``--test-phases N`` generates them for another ``TEST_PHASES``, ``--out DIR``
writes them elsewhere, and case names on the command line restrict the run
to those cases. For each
case it also prints the label error rate against the labels that were sent
and the coefficients at the end, which is how we watch tracking quality. The
cases are generated files, so we change the generator and run it again
rather than edit them, and CI regenerates them and fails if they differ from
the committed ones.

Every lane stream starts with eight idle lines and four data rows, then the
first marker row (row 0), so alignment comes within a few rows and all
twelve runs fit the bench's time budget. Each lane earns row credit at
360 Mrow/s x 4096/4095 of its own clock period and sends an idle whenever it
has less than one row of credit. Lanes on different clocks therefore carry
rows at one rate, below the 366.7 Mrow/s that the core can take. Idle blocks
carry random bits in the fields that are not read.

Every file is hex text for ``$readmemh``, one value a line, with no comments
and no address markers. A file whose count in ``meta.hex`` is 0 is not
written.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - File
     - Digits
     - One line
   * - ``lane<k>.hex``
     - 17
     - {valid, block[65:0]} for one rising edge of lane k, counted from the
       start of playback
   * - ``expected.hex``
     - 25
     - {start, sym_out_data[95:0]} of one output group, in output order.
       The last 22 groups that enter stay in the datapath and are not listed.
   * - ``setup.hex``
     - 10
     - {address[7:0], data[31:0]}, a control write made after the initial
       reset and before playback
   * - ``checks.hex``
     - 10
     - {address[7:0], value[31:0]}, a register read after traffic that must
       return exactly the value (19 reads: CONTROL, LMS_STEP, the four
       coefficients, STATUS, PHASE and every counter)
   * - ``events.hex``
     - 18
     - {kind[3:0], lane[3:0], line[31:0], hold[31:0]}, a reset in mid-traffic
       (kind 1 core, kind 2 lane), asserted at the falling edge of the given
       lane where the given line goes onto the pins, and held for ``hold``
       cycles of its own clock. Kind 3 is a scan capture: the lane stops
       before the given line, and its ``hold`` lines are taken by the capture
       pulses (see the ``scan`` run). Kinds 4 and 5 stop ``core_clk`` where
       the given line of the given lane goes onto the pins, for ``hold``
       lines of that lane, kind 4 with the lanes quiet around it and kind 5
       in flowing traffic (see Core clock stops in the cases)
   * - ``breaks.hex``
     - 8
     - index of an expected group that follows a stall in traffic
   * - ``meta.hex``
     - 8
     - one word by position, as below

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Word
     - Content
   * - 0
     - format version, 1
   * - 1 to 4
     - lines in ``lane0.hex`` to ``lane3.hex``
   * - 5
     - lines in ``expected.hex``
   * - 6
     - expected lines that belong before a core reset (0 without one)
   * - 7
     - the least number of those that must come out before it
   * - 8 to 11
     - lines in ``setup.hex``, ``checks.hex``, ``events.hex`` and
       ``breaks.hex``
   * - 12 to 15
     - lane 0 to 3 clock period in fs (2,727,000 nominal, +/-545 at
       200 ppm)
   * - 16
     - ``TEST_PHASES`` used by the model

A row is listed in ``breaks.hex`` when the model's row stream stalls for two
lines or more before it, or when it is the first row to wait on a line in
which some lane had a missing block, because the lanes' crossing delays can
turn that into a stall. The index is the row's first group less 22. Marker
rows and ordinary idles are never breaks, so their gaps must fit the loop
bound.

Testbench
---------

The testbench is ``tb/eggshell_cpr_tb.sv`` (top ``eggshell_cpr_tb``). It
runs one case, named by ``+test=<case>``, and reads only that folder.
``+period_ns`` sets the ``core_clk`` period (0.909 by default) and ``+seed``
the pattern of random back-pressure. Lane clocks run at the periods in
``meta.hex``, lane k starting k x 0.6 ns late, and every clock edge falls on
its exact time in fs rounded to a ps, so the mean period is exact at
+/-200 ppm. Inputs change and outputs are sampled on falling edges, half a
cycle away from the edges that the design uses, so the same bench runs on
the RTL and on a netlist. Outputs are judged only from 16 core cycles after
the initial reset is asserted, because a netlist's flops start from random
values. A stop of ``core_clk`` leaves out its rising edges, so the clock
stays low and then runs on at its own phase, and the bench counts no core
cycle while it is stopped.

A run goes as follows. All five reset pins are low from time 0 and released
together at 40 ns. With the datapath idle, the ``ctrl`` case makes its
register checks, ``setup.hex`` is written (every write must return status 0),
and CONFIG[7:0] must equal the ``TEST_PHASES`` of the case. Playback then
starts on all four lanes at once. Lanes carry valid idles before and after
their lines. The resets and core clock stops of ``events.hex`` fall as their
lines come up. When
every line has been played and the last expected group has come out, the
bench waits 400 cycles, reads ``checks.hex``, prints its figures and ends
with ``BENCH PASS`` or ``BENCH FAIL``.

Every run checks the following:

- Each group with ``sym_out_valid`` high equals the next expected line,
  start flag included, and at the end the count equals the list. A
  repeated group shows as a mismatch.
- Any 27 consecutive output groups fall within 32 cycles (see below).
- No unknown value on ``ctrl_in_ready``, ``ctrl_out_*``, ``sym_out_valid``
  or ``sym_out_start``, nor on ``sym_out_data`` in a valid cycle.
- ``ctrl_in_ready``, ``ctrl_out_valid`` and ``sym_out_valid`` are low while
  the core domain is in reset.
- ``ctrl_in_ready`` stays low until a whole response has been taken, a
  response word is held while ``ctrl_out_ready`` is low, and no response
  comes without a request.
- Every read of ``checks.hex`` returns exactly its value.
- A watchdog ends the run at the playback time plus 80 us.

Outside the ``scan`` run the scan inputs are held at 0 and ``scan_clk``
does not run. ``scan_in`` is always 0, and ``scan_out`` is not read.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Run
     - Exercises
     - Checks beyond every run's
   * - ``workload``
     - 3,300 rows of sustained 64-QAM on reset values (adaptation on), with
       mild IQ imbalance, DC, noise and phase walk
     - the throughput figures and the activity window for power
   * - ``skew_ppm``
     - lanes skewed by 0, 8, 3 and 6 blocks, with clock periods of +545,
       -545, +545 and -545 fs (+/-200 ppm)
     - no lost or repeated symbol, and two result lines on skew, clock
       periods and symbol counts (see Skew and clock offset)
   * - ``reset_core``
     - a core reset of 40 core cycles about 100 rows before a marker row,
       with rows flowing on every lane
     - a read held valid through the reset is not taken, and eleven
       registers read in the first cycles after release hold their reset
       values. Output before the reset is checked as a prefix, after it
       exactly.
   * - ``reset_lane``
     - a reset of 12 cycles on each lane in turn, one per marker period,
       while the other three keep sending (16-QAM, LMS_STEP 0x0B09). Lanes 0
       and 2 stop about 100 rows before a marker row. Lanes 1 and 3 stop 30
       rows after one, while their buffers still hold the marker entry, so
       the output restarts a marker period later.
     - REALIGN_COUNT read before each reset and in the first cycle after
       release is one more if STATUS showed the deskew aligned before it
       (in every reset of this run), and STATUS shows the deskew unaligned
       and the other lanes up. Output is exact across every reset.
   * - ``errors``
     - four marker periods of 16-QAM with header and type errors on data,
       idle and marker blocks, ``rx_valid`` drops of 1, 2 and 8 blocks and on
       idles, gaps of exactly eight rows on every lane, extra idles, a
       20-block drop that slips and realigns, two more slips just before that
       marker row (nine missing blocks on lane 3, and on lane 2 three rows
       replaced by good idles, so the marker entry waits behind the slip
       entry), a marker row with three faulty markers, and a slip of exactly
       12 rows. The deskew stays unaligned after that slip. Lane 1 then
       slips and is reset 30 rows later, with the slip entry still in its
       buffer memory, and at the next marker row (12288) lane 3's marker has
       a type error (0x78). The other three markers go stale, and 300 rows
       follow the marker row after it.
     - alignment, and output, from marker row 16384 on, with none of the
       rows between. REALIGN_COUNT unchanged by the lane reset, then
       ERASED_COUNT 18, 16, 14, 18, SLIP_COUNT 1, 2, 1, 1, REALIGN_COUNT 2,
       MARKER_COUNT 4 and STATUS 0x1F at the end
   * - ``ctrl``
     - register accesses with the datapath idle (reset values, field widths
       and sign extension, statuses 1 to 4 with packets of up to eight
       words, a stalled response holding off a request, eight queued reads
       under random back-pressure), then traffic on written coefficients
       with adaptation off that undo the mixer exactly
     - GROUP_COUNT read and cleared in traffic, checked as a range, and
       every counter cleared and read back 0 at the end
   * - ``qpsk``
     - QPSK at a carrier phase of 2.0 rad (past pi/2), LMS_STEP 0x0B09
     - decisions and differential labels
   * - ``qam16``
     - 16-QAM, ending with four rows lost on every lane and four good rows
       after the erased one that follows them
     - decisions and labels, and PHASE at the end taken from a window of
       erased groups, where all sums are equal (D = 0)
   * - ``qam64``
     - 64-QAM with modulation code 3
     - decisions and labels
   * - ``impairments``
     - 16-QAM with gain 0.95, cross term 0.04, DC of (6, -5) LSB, phase walk
       and a ramp of one full turn, so the unwrap crosses pi/2 four times
       (LMS_STEP 0x0907)
     - corrector and search tracking
   * - ``scan``
     - QPSK (LMS_STEP 0x0B09). Before the initial reset is released, a load,
       capture and unload with ``scan_clk`` and every reset pin low. In
       traffic, every lane misses eight rows, and a scan capture takes the
       last two missing blocks (see below)
     - the nine erased rows on every lane that only exactly two capture
       pulses give, and a read request taken by the core's capture pulses
   * - ``buffer_full``
     - 64-QAM on reset values. ``core_clk`` stops for 233 lane cycles, and
       73 rows come on every lane while it is stopped, so every buffer fills
       and the last nine rows are lost. Where the first row finds no room,
       lane 0 has two rows replaced by idles and then its row, a count jump,
       followed by six missing blocks; lane 1 has three missing blocks and
       then its row, lane 2 nine missing blocks, and lane 3 just its row.
       The lanes are quiet before the stop and around the restart. Output
       resumes at marker row 4096. Then ``core_clk`` stops for 240 lane
       cycles while rows flow, and a core reset 400 rows later ends that
       stretch. Two more stops of 227 lane cycles end just before marker
       rows 12288 and 16384. The 67 rows from 68 before the marker row to 2
       before it come while the clock is stopped, so the last three are
       lost, and the row before the marker row is an idle on every lane.
       Each lane loses its last row once as a plain row and once as a count
       jump after two rows replaced by idles (lanes 1 and 3 at the first of
       these stops, lanes 0 and 2 at the second).
     - STATUS 0x1F before each stop and 0x0F 600 cycles after it,
       REALIGN_COUNT one more, SLIP_COUNT_0 to 3 one more after the first,
       third and fourth stops (lane 0's first row after the first restart
       is erased with no second slip entry) and at least one more after the
       second. Output exact across the first, third and fourth stops, where
       the data row after each marker row is erased on every lane, a prefix
       of the model's across the second (no symbol of a lost row sent), and
       exact from marker row 8192 on

The twelve runs play 67,285 lines on each lane, about 200,000 core cycles of
traffic (the sum of the ``cycles`` figures in the sign-off bench check of
the current bench), in 3.9 s of simulation. The sign-off command's bench
check runs every run in its list, in CI too.

Scan capture
------------

The RTL has no scan chains, so a shift with ``scan_clk`` edges leaves the
registers in a state that only a netlist with chains defines. The ``scan``
run therefore shifts only while every reset pin is low, before the initial
reset is released, and judges no output until 16 core cycles after
``scan_mode`` falls. That part shows that the clock switches and the reset
bypass return the block to functional operation.

The capture in traffic changes no register through a shift. Each lane stops
its playback on idles at its capture line, six lines into a gap of eight
missing blocks, and the bench waits 300 core cycles. ``scan_mode`` and
``scan_en`` rise together, with ``scan_clk`` held low. A read of ID waits on
the request port, ``ctrl_out_ready`` is held low, and the lanes show
missing blocks (``lane<k>_rx_valid`` low). ``scan_en`` then falls, and after
60 core cycles the bench drops the request, puts idles back on the lanes
and lowers ``scan_mode``. Playback resumes at the line after the two
captured ones.

With exactly two lane pulses each lane has seen eight missing blocks when
its next row arrives eight counts on, so it writes eight erased rows and
erases the next one for its unknown history. One pulse fewer, or one more,
turns the gap into a slip, and the output stops until the next marker row.
The read of ID must get its response without being sent again, which needs
at least one core pulse. No ``scan_clk`` edge falls while the run checks
anything, so a netlist with chains should give the same result, but no
gate-level run of it is recorded yet.

Corrector loop bound
--------------------

The loop from the corrector input to the coefficient update is 27 advances
long (*Eggshell-CPR plan*, section Latencies in groups). In cycles it grows
by every bubble that falls inside, and the specification bounds it at 32
cycles. We measure it at the output, where each advance gives one group. The
bench keeps the cycle numbers of the last 27 groups out, and the cycles from
the first to the last of them, both counted, must be at most 32, which
allows five bubbles. A window that spans a break of ``breaks.hex``, or the
switch-over of a core reset, is not measured. A run in which no window of 27
groups came out fails, so the bound is never skipped silently.

At the end of a run the bench prints its figures, which the sign-off command
reads as ``bench_<name>``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Figure
     - Meaning
   * - ``max_loop_cycles``
     - the longest 27-group window, in cycles
   * - ``symbols_per_valid_cycle``
     - four times the groups out over the cycles with ``sym_out_valid``
       high, which must be 4.0
   * - ``symbols_per_cycle``
     - four times the groups out over the cycles from the first group to
       the last
   * - ``cycles``
     - cycles from the start of playback to the last group
   * - ``traffic_start_ns``, ``traffic_end_ns``
     - times of the first and last group, the window for power analysis

Skew and clock offset
---------------------

``skew_ppm`` is the specification's acceptance run for lane skew and clock
offset, and it prints two result lines for that record before its
comparison line. The first gives each lane's skew in blocks where the lanes
put their first marker block on the pins, the same skew in time, and each
lane clock's period as set (with its offset from the nominal 2,727,000 fs)
and as measured over its rising edges. An offset of 545 fs is 199.9 ppm,
the nearest whole fs below 200 ppm. The second line counts the symbols in
the data blocks put on the pins, per lane and in total, split at the first
marker row, and the symbols out (four for each valid group). The deskew
drops the rows before the first marker row, and the last 22 groups that
enter stay in the datapath (*Eggshell-CPR interface*, section Symbol
output), so 88 more symbols go in after the marker row than come out. The
lines only report, and the run is judged by its comparison with the model.
From the sign-off bench check of the current bench::

    skew_ppm lanes: skew 0 8 3 6 blocks (0.000 22.357 9.383 15.377 ns) at the first marker row;
      clock periods 2727545 2726455 2727545 2726455 fs (+199.9 -199.9 +199.9 -199.9 ppm),
      measured 2727.545 2726.455 2727.545 2726.455 ps
    skew_ppm symbols: 17988 in (4497 4497 4497 4497 per lane), 48 before the first marker row
      and 17940 after it; 17852 out (4463 valid groups x 4), 88 fewer than in after the marker row
    skew_ppm: 4463 of 4463 groups compared, 0 differ, 0 errors

The first two lines are each one line in the log, wrapped here.

Resets in the cases
-------------------

A reset must not decide which rows enter the datapath, or no model could
give exact expectations. The generator therefore shapes the traffic around
each reset, and the model raises an error when a case breaks the rules.
Two margins are used. Rows that arrived 24 lines before a reset have surely
entered, and 48 lines after its release both sides of every buffer have
surely seen each other leave reset.

For a core reset, rows keep flowing on every lane. Which groups enter before
it depends on the crossing delays, so the output before the reset is only
checked to be a prefix of the first ``meta[6]`` expected lines, at least
``meta[7]`` long (the groups of rows that arrived 24 lines before the
reset). After release the deskew drops everything up to the next marker row,
so the model restarts there with a fresh datapath at reset values, and the
output from then on must match exactly. The case sends at least two data
rows on every lane between release plus 48 lines and that marker row, so
the descrambler history is known when the marker row arrives. Register
writes are lost in a core reset and are not made again, so ``reset_core``
runs on reset values.

For a reset of lane k, only lane k goes quiet. It sends idles in place of
its rows from its last row before the reset, the reset falls 25 lines
after that lane's last row has arrived on every lane, and lane k stays idle
until 48 lines after release. It then resumes with the other lanes' row
numbering. Lane k starves the deskew, so exactly the rows up to its last one
enter, and the other lanes' later rows are dropped once alignment is lost.
The lane reset in ``errors`` falls while the deskew is unaligned, where no
row enters either way.
The expected output is the model's run over those rows followed by the rows
from the next marker row, with no core state reset in between, so the
coefficients, the phase and the quadrant history carry over. The first group
after the stall is listed in ``breaks.hex``.

A handshake on the control request port at the first ``core_clk`` edge after
``core_rst_n`` falls is discarded by the reset, because ``ctrl_in_ready``
comes from a register that falls only at that edge. The bench does not count
such a handshake.

Core clock stops in the cases
-----------------------------

A stop of ``core_clk`` fills the buffers, and which rows are lost then
depends on the rows queued when the core last read and on when room appears
after the restart. The model knows neither, so the generator uses two forms
of stop.

In the first (kind 4) every lane sends only idles for 24 lines before the
stop, so the deskew has read every entry and the buffers are empty when the
clock stops. Each buffer then takes exactly the next 64 rows, and every later
row is lost. The lanes are quiet again from 8 lines before the restart to 128
lines after it, so each slip entry is written with no row arriving, and the
core has read the 64 rows and the slip entry (about 200 core cycles) before
the next row comes. Under these rules the model gives the rows exactly, the
output is compared exactly across the stop, and the bench asks for exactly
one more slip entry per lane. The model raises an error when a case breaks
the rules.

A restart that meets a marker row needs care. After a row lost for want of
room the receiver has forgotten the row count, so the first row after the
slip entry is taken with any count, and a row lost just before it with a
good idle in its place leaves no trace. If that first row is a marker row,
the data block after it has no trusted history. The receiver therefore
forgets the descrambler history as well (*Eggshell-CPR interface*, section
Full buffer), and that data block is written as an erased row. Before commit
a8e04a0 the history was kept, and the data block was descrambled with the
history of an older row and sent as valid data once the deskew aligned on
the marker row. The third and fourth stops of ``buffer_full`` give this
traffic. The row before the marker row is an idle on every lane, and every
lane receiver loses its last row before the restart once as a plain row and
once as a count jump, so both rules that lose a row for want of room run in
all four receivers. The lanes stay quiet for 300 lines after such a restart,
so that the bench reads STATUS while the deskew is still unaligned. The RTL
from before the fix fails this run (see *Mutants on the first complete
bench*, section The history after a full buffer).

In the second (kind 5) rows flow through the stop and the restart. The rows
that enter then depend on the crossing delays, so the model runs over the
lines as if there were no stop, and a core reset must follow before the next
marker row. The output before that reset is checked as for any core reset,
as a prefix of the model's output that is at least as long as the groups of
the rows that arrived 24 lines before the stop. A group of a lost row, or a
group made of different rows, fails that check. The model raises an error
when no core reset follows the stop or a marker row comes between them. Here
the bench asks for at least one more slip entry per lane.

Unit tests
----------

The RTL units have no testbenches of their own in the project. They are
checked through the top-level bench. The model has its unit tests in
``model/test_model.py``, run with ``python3 model/test_model.py`` or pytest,
which check its parts against independent references and run first in CI.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Test
     - Checks
   * - ``test_scrambler``
     - the word-wide scrambler and descrambler against a bit-by-bit one over
       200 random blocks, and the row count readable before the history
   * - ``test_folded_distance``
     - the folded distance against the distance to the nearest level, over
       every 13-bit value and modulation
   * - ``test_sine_table``
     - the quarter-wave table and the four quadrants against the sine
       function within half an LSB
   * - ``test_slicer_labels``
     - known labels, labels kept under a quarter turn, and noiseless
       symbols coming out with the labels they were sent with
   * - ``test_interpolation``
     - four windows worked out by hand at 9 test phases (a tie rounded up,
       and q = 16 at the wrap among them), and 20,000 random windows at 6, 8,
       9 and 12 test phases against a bit-serial division with a round bit
   * - ``test_phase_tracking_one_fine_step``
     - noiseless QPSK and 16-QAM estimates at 9 test phases within one fine
       step (4 binary units) at every offset, a listed miss (see below)
   * - ``test_phase_tracking_two_fine_steps``
     - the same within two fine steps
   * - ``test_phase_tracking_one_fine_step_eight_phases``
     - the one-fine-step test at 8 test phases
   * - ``test_lane_receiver``
     - the entry types that the receiver writes for a stream with a header
       error, a dropped block, a marker row and a 12-row drop
   * - ``test_lane_receiver_full_buffer``
     - the entries that a receiver writes while its buffer is full, against
       sequences worked out from the receiver's rules: a row, three missing
       blocks, nine missing blocks and two idles in place of rows where the
       buffer fills, and gaps with room for some or all of their erased rows
       but not for the row after them. The first data block after each slip
       entry must be erased, and every data entry must be a sent row
   * - ``test_lane_receiver_full_buffer_marker_restart``
     - the buffer fills, a row is lost with a good idle in its place, and
       the first row after the slip entry is a marker row. Every data entry
       must be a sent row
   * - ``test_deskew_stale_marker``
     - a lane eight rows late aligns on the first marker row, and a lost
       marker, on a late lane or not, makes the others stale, so the rows
       that come out are whole rows from the second marker row on

A failing test that is listed as a known miss is printed with its reason and
does not fail the script. Any other failure does.

Release 1.3 and its ECO
-----------------------

Release 1.3 rounds the interpolation (*Eggshell-CPR plan*, section Window
and search) and is built as a functional ECO. The frozen model, cases and
testbench stay as release 1.2 has them, and ``make eco-source`` applies the
patches under ``eco/`` to a copy in ``build/eco``, whose model then
generates that copy's cases. Everything above holds for the copy too, with
these changes:

- The model's ``interpolate`` follows the rounded rule, its tracking tests
  run at the design's 9 test phases (and at 8 as an extra test), and
  ``test_interpolation`` checks the rule against hand-worked windows and a
  bit-serial division with a round bit.
- Two cases differ. In ``reset_core`` the carrier phase moves by -0.6 rad
  while the core is in reset, so that an estimate left from before the
  reset would put the unwrapped phase a quarter turn off. In ``ctrl`` the
  carrier phase is -1.087 rad in place of -1.1, which leaves the last
  estimate on test phase 3 (341) with q = 0 and the direction upward, so
  that PHASE read at the end shows the estimate's lowest bit.
- The search unit gets a testbench of its own, ``cpr_bps_search_tb``, at
  9 test phases. ``model/gen_search_cases.py`` writes its vectors with the
  expected estimates from the model's ``interpolate``, which it checks
  against a second copy of the rule on every vector. Its 15 cases (8,428
  cycles, 7,382 estimates) hold the directed windows: every sum equal
  (D = 0), N = D in both directions (q = 16), every exact tie of
  ``32 N / D`` at six denominators, windows just either side of a tie, the
  largest offset in each direction and the wrap below 0, argmin ties,
  equal neighbours, sums of 4095 and small denominators, then stalls,
  resets and random windows.

- From release 1.3.1 the block testbench reads PHASE through start-up
  and after each core reset, in ``reset_core``, ``qpsk``, ``qam16`` and
  ``qam64``. Every lane pauses after data rows 4, 5, 16 and 17 behind the
  marker row at which the output starts, and PHASE is read in each pause
  against the model's value for the groups entered by then (0, 0, and the
  phases of groups 31 and 34). PHASE is also polled back to back from
  before the alignment until about 100 groups have come out. A polled
  value must be 0 while no group has come out, or else the phase of a
  group m with G1 + 5 <= m <= G2 + 5, where G1 and G2 are the groups out
  when the request was taken and when its response came, and m never goes
  back. The bound follows from *Eggshell-CPR interface* (PHASE shows group
  m from the second cycle after group m + 16 enters, and group m leaves in
  the cycle after group m + 22 enters), with the response taking PHASE in
  the cycle where its header is taken. The design reaches both ends of it.
- ``reset_core`` has a second core reset, asserted after every lane has
  sent only idles for 40 lines, so the datapath has stalled before the
  reset begins. The carrier is set for estimates near +480 before it and
  turned back by 570 binary units across it, and the generator checks that
  an estimate left from before the reset would unwrap a quarter turn away
  from the model's. The output restarts at marker row 8192.
- ``qam16`` and ``qam64`` start with the carrier at the quarter-turn
  ambiguity (-0.775 and +0.78 rad), where an estimate from a window of
  fewer groups can fall on the other side.
- For these the ECO's cases are in format 2. Words 6 and 7 of
  ``meta.hex`` count the core resets in mid-traffic and the group phases,
  ``resets.hex`` gives for each such reset the groups out before it, the
  fewest that must have come out and the group phases before it, and
  ``phases.hex`` holds the unwrapped phase of every group, one segment
  after another. Events of kind 6 are PHASE reads in a pause, with the
  pause's remaining lines and the expected value, and kind 7 is a poll
  window. The model checks that every lane is idle from 24 lines before a
  pause read until 16 lines after it, and keeps polls away from other
  events and out of ``ctrl``, whose counter checks use the control port
  at the same time.

``make ECO=1 check-search-unit`` runs that testbench on the patched unit,
then on 22 deliberately broken copies of it (``eco/mutants``), each of
which must fail, and reports the unit's coverage from a Verilator run. Among
the broken copies are the round bit stuck at 0, q capped at 15, the ``+ 8``
left out, ties rounded down, the zero-denominator override lost, a carry
or borrow ignored, the low bit of the upward estimates stuck at 0, and the
stage flags and stall gate faults that the sign-off draw left alive (see
below). The frozen 1.2 unit fails the same testbench with 5,818 differing
outputs in 8,428 cycles, which is how the check was seen to fail.

The ECO's sign-off configuration draws its mutants in the search unit
alone, because the other units are release 1.2's. Every unit but the top
is kept as written there. Its figures are in the ECO's run record.

Release 1.4
-----------

Release 1.4 changes the layout only, so its RTL, model, cases and
testbench are the ECO's, in ``build/eco``. Its sign-off configuration runs
the same bench, coverage and mutants on them, and its gate-level
simulation takes release 1.4's final netlist, whose cells differ from the
ECO's in flavour, size and buffering. The project's own checks on its
layout are the block's (scan shift and capture through every chain on the
final netlist, the four-state run, the SLVT share, the Gray buses, the
clocks, the outline and the reserved tracks), and ``check-abstract-pins``,
which holds the abstract's pins and size equal to release 1.3.1's. The
search unit testbench is the ECO's and is not run again for release 1.4.
``scripts/test_power_breakdown.py`` tests the power breakdown script on a
made-up sign-off folder and on six broken copies of it, each of which must
make the script stop with its own message.

Release 2.1
-----------

Release 2.1 fixes two faults at the lane front end (*Eggshell-CPR plan*,
section Release 2.1). After a core reset of the shortest length the read
sides now stay in reset for 16 more core cycles, and the lane receiver
keeps the blocks that wait for its write slot in a two-entry queue, with
the slip entries owed before each queued block and after the last one. A
data block that comes after a slip entry, up to the next marker, is left
out whenever it arrives in a cycle where an owed entry is written
(*Eggshell-CPR interface*, section Full buffer). Its own slip entry is still
owed and its row count and history are kept, so a count jump on a data
block adds no entry to the queue.

The model, cases and testbench of release 2.1 are the ECO's with two more
patches, ``fix_model.patch`` and ``fix_bench.patch``, applied after the
RTL's ``fix_rtl.patch``. Everything above holds for the copy too, with
these changes.

Model
~~~~~

- ``LaneReceiver`` keeps the queue of two blocks, the slip entries owed
  before each of them (up to three) and after the last one, and a flag
  that is set from a slip entry to the next marker. While that flag is set
  or the block has a count jump of its own, a data block that arrives as
  an owed entry is written is left out, with its slip entry added to those
  owed. Blocks lost one after another owe one slip entry together.
- A core reset resets every receiver and starts a new deskew, so no entry
  written before the reset is read after it and the reset writes no slip
  entry.
- Events of kind ``counter_read`` give the value of one counter at a line.
  The model checks that the counter holds the same value 32 lines before
  and after that line, so that the crossing delays cannot change the
  answer.
- ``LinkBuilder.count_error`` flips one bit of a data block's row count
  (block bit 62 + bit), and ``expect_restart`` asks for a group with the
  start flag within a number of lines after every lane has sent a line.

Cases
~~~~~

Each new check reads SLIP_COUNT_0 to SLIP_COUNT_3, REALIGN_COUNT and
MARKER_COUNT in traffic, 16 lines apart, before and after its fault, and
the generator stops if a counter moves by other than the step that the
check asks for, so that a change of the model cannot make the check empty.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Case
     - Traffic
     - Counter steps and restarts
   * - ``reset_core``
     - core resets of 8 core cycles in flowing traffic, one in mid-period
       (row 10240) and one 30 rows after marker row 16384
     - from zero after each reset, MARKER_COUNT 1 and every SLIP_COUNT 0
       60 rows after the next marker row, a start group within 80 lines
       of that marker row, and no group before it
   * - ``errors``
     - count hits in rows r and r + 2 of four unbroken rows on every lane
       while aligned (the queue-taken case)
     - SLIP_COUNT +4 on every lane, REALIGN_COUNT +1
   * - ``errors``
     - a hit in the last data block before marker row 20480 on lanes 0, 1
       and 3 (unaligned), and before marker row 28672 on lane 2 alone
       (aligned)
     - SLIP_COUNT +2 on each lane hit, MARKER_COUNT +1, REALIGN_COUNT +1
       at 28672, and a start group within 80 lines of each marker row
   * - ``errors``
     - hits in the last two data blocks before marker row 40960 on every
       lane, with no idle from the first hit to three rows after the
       marker, while aligned
     - SLIP_COUNT +3 on every lane, REALIGN_COUNT +1, MARKER_COUNT +1,
       and a start group within 80 lines of the marker row

The single hit gives, on its lane, a slip entry, the hit block (erased), a
slip entry and the marker. In the double hit the second hit block is left
out, the marker joins the queue behind its own slip entry, and no block
after the marker is lost, so output resumes with the first group after
it. Each marker check in ``errors`` has a marker period before it, so that
a design that misses one has aligned again before the next. ``errors`` now
runs to row 41260 (42,054 lines, 89,951 groups out).

Testbench
~~~~~~~~~

- The testbench finds its case folder next to its own source
  (``__FILE__``), so the same file runs the cases of whichever copy it
  stands in.
- From a core reset in mid-traffic until every lane has sent the next
  marker row, any group on ``sym_out`` fails the run, because the
  deskew is unaligned and the datapath empty. The first group after that
  must carry the start flag.
- Event kind 8 reads a counter once every lane has reached the event's
  line and the answer must come within 32 lines. Each read is judged by
  its step since the last read of the same counter (or since the last
  core reset), against the model's step, so that a fault is reported by
  the check in whose lines it happened. The counters at the end of the run
  are still compared whole.
- Event kind 9 asks for a group with the start flag within its number of
  lines after every lane has reached its line.
- The expected output list holds up to 131,072 groups.

Unit tests
~~~~~~~~~~

``model/test_model.py`` gains these tests. Each works a lane stream
through ``LaneReceiver`` alone, or four lanes through ``Link``.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Test
     - Checks
   * - ``test_lane_receiver_full_buffer``
     - (changed) the first row after the restart is left out as the owed
       slip entry is written, and the rows after it are data; with room
       for two of three erased rows, row 32 is left out as row 31 is
       written
   * - ``test_lane_receiver_count_hit_before_marker``
     - slip entry, erased hit block, slip entry, marker, then the first
       data block after the marker erased
   * - ``test_lane_receiver_count_hits_before_marker``
     - slip entry, erased row -2, slip entry, slip entry, marker, erased
       row 1, with row -1 left out and no other row missing
   * - ``test_lane_receiver_count_hits_queue_full``
     - four slip entries, row 0 erased, rows 1 to 4 left out, row 5 data
   * - ``test_count_hits_before_marker_restart``,
       ``test_count_hit_lane_before_marker_restart``
     - with hits in the last two data blocks before marker row 4096 on
       every lane, or on lane 1 alone, a start group after that marker
       row, REALIGN_COUNT 1, MARKER_COUNT 2 and SLIP_COUNT 3 on each lane
       hit
   * - ``test_lane_receiver_lost_rows_one_slip``
     - six rows lost in a row owe one slip entry
   * - ``test_short_core_reset``
     - after a core reset of eight cycles the first group is the first
       after marker row 4096, with the start flag, and no slip entry is
       counted

Each test was seen to fail on a broken copy of the model. With the old
rule, in which a block is left out only when the queue is full, six of the
lane tests fail, among them both restart tests with REALIGN_COUNT 2 for 1.
A copy in which every lost block owes its own slip entry fails
``test_lane_receiver_full_buffer`` and
``test_lane_receiver_lost_rows_one_slip``, a copy that never leaves a
block out fails the same six as the old rule, and a copy whose core reset
keeps the deskew fails ``test_short_core_reset``.

Seen to fail without the fix
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same model, cases and testbench were run on the ECO's RTL without
``fix_rtl.patch``. The testbench failed ``reset_core`` and ``errors`` and
passed the other ten runs. Each new check failed in its own lines:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Check
     - First failure without the fix
   * - short core reset
     - ``SLIP_COUNT_0 read 1 at line 13110, the model gives 0 (a step of 1
       since reset, the model's 0): slip entries were read that the lane's
       stream does not owe``, on every lane and at both resets
   * - queue taken
     - ``SLIP_COUNT_0 read 4 at line 17927, the model gives 5 (a step of 3
       since line 17520, the model's 4): slip entries that the lane's
       stream owes were not read``, on every lane
   * - single hit, unaligned
     - ``no group with the start flag within 80 lines of the marker row at
       line 20877, so output did not resume at that marker row``, then
       ``MARKER_COUNT ... (a step of 0 since line 20651, the model's 1)``
   * - single hit, aligned
     - the same at line 29219, then ``MARKER_COUNT ... (a step of 0 since
       line 28994, the model's 1)``
   * - double hit
     - ``SLIP_COUNT_0 read 8 at line 41794, the model gives 10 (a step of
       2 since line 41427, the model's 3): slip entries that the lane's
       stream owes were not read``, on every lane

With the fix every run passes. The figures below come from runs of the
release's configuration on a copy of the fixed sources, ``signoff run``
with ``--only design,bench,coverage`` and ``--only design,bench,mutants``,
and the whole sign-off of release 2.1 repeats them (run record *Lane
front-end fixes*):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench
     - 20 of 20 items, 12 runs, 3.9 s of simulation; the bench check took
       41 to 43 s with its build
   * - coverage
     - lines 98.6% (992 of 1,006), branches 96.3% (314 of 326)
   * - mutants, all
     - 26 of 30 caught (86.7%, bar 85%), 3 proved equivalent
   * - mutants, control
     - 17 of 20 caught (85%, bar 70%), 1 proved equivalent

Known weaknesses and misses of releases 2.1 and 2.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The testbench's short core resets showed the stray slip entries of the
  fault but never the groups that the read side re-sends, because its
  resets fall at another phase to the lane clocks than the one that
  re-reads whole entries. That part of the fault is covered by reasoning
  about the read hold, not by a run.
- The model takes a core reset at a line and resets every receiver for its
  length in lines, with no crossing delay. Around a reset the generator
  holds the traffic to the rules under Resets in the cases, so the
  outcome does not depend on the timing, but the model does not check the
  cycle at which each side leaves reset.
- The read hold of 16 core cycles covers lane clocks down to about 210 MHz.
  Every run uses lane clocks near 366.7 MHz, and nothing tests a slower
  one.
- Without the fix, the double hit resumed output at its marker row as
  well, so its restart check and REALIGN_COUNT read passed there. It
  failed on the slip counts alone. The release-2.1 rule (left out whenever
  an owed entry is written) and the earlier rule (left out only when the
  queue is full) differ on that check in the model's unit tests, but no
  RTL with the earlier rule was run against these cases.
- Seven mutants survive in the whole sign-off of release 2.2 (16b3e41),
  all in ``cpr_lane_rx`` or in the read side's reset status. Release 2.1's
  run drew the same faults in the queue and the synchronizers under
  other numbers (20, 28 and 103 for 21, 29 and 102):

  .. list-table::
     :header-rows: 1
     :widths: 10 45 45

     * - Mutant
       - Fault
       - What would show it
     * - 14
       - an owed queue entry written with no room
       - a full buffer while blocks are queued
     * - 15
       - the ninth missing block writes its slip entry while busy or full
       - nine missing blocks while entries are owed or the buffer is full
     * - 21
       - the second queued block loses two of its owed slip entries
       - two or more slip entries owed before the second queued block
     * - 29
       - two owed slip entries become three when a block is lost
       - a lost block while two slip entries are owed
     * - 102
       - the first flop of a read-status synchronizer not reset
       - a reset that meets a change of the other domain's state
     * - 106
       - the decoded block's row flag not reset
       - a reset that meets a row block in flight
     * - 108
       - a left-out block clears the flag that leaves out the blocks
         after it
       - a full buffer while a block after a slip entry waits; in a link
         with idles the entries it adds are dropped by the deskew unread

  A stop of ``core_clk`` in ``buffer_full`` that filled the buffers two
  rows after marker row 20480, with a count hit in the row before it, would
  have held two queued blocks at the fill (mutant 14). It could not be
  kept: the testbench's stop check holds the traffic to the specification's
  example (one slip entry a lane and REALIGN_COUNT + 1 across a stop), and
  the model does not know the deskew's wait for 12 entries after the
  alignment on that marker row, so the loop bound check failed on the
  design with the fix (276 cycles for 27 groups). That stop needs a check
  of its own in the testbench, with the model's counter values.

Release 2.2
-----------

Release 2.2 mends the lane receiver's erased rows (*Eggshell-CPR plan*,
section Release 2.2). A block that goes missing while entries are owed
still counts in the gap, and its erased row is written ahead once nothing
is owed, or is owed before the next row block in the queue
(*Eggshell-CPR interface*, section Full buffer). Its model, cases and
testbench are release 2.1's with ``erased_model.patch`` and
``erased_bench.patch``, applied after the RTL's ``erased_rtl.patch``.

Model
~~~~~

- ``LaneReceiver`` counts every missing block in g and gives a row block a
  slip entry only for m > g. Erased rows are written ahead one a line, in
  the lines with no owed entry to write, no row block and room.
- A queued block carries up to three slip entries and then up to eight
  erased rows owed before it. A row block with 1 <= m <= g that finds
  fewer than m erased rows written ahead writes the next one in its own
  line when nothing is owed and waits in the queue behind the rest, or
  joins the queue with all m when entries are owed. A data block that is
  left out takes the erased rows owed before it out with it.

Cases
~~~~~

``errors`` gains one marker row, 45056, the first a marker period after
the last check at which no lane has an idle among the rows used. Every
lane carries a fault there, and the check reads ERASED_COUNT_0 to
ERASED_COUNT_3 as well as the counters of release 2.1:

.. list-table::
   :header-rows: 1

   * - Lane
     - Row before the marker row
     - Rows missing after it
     - SLIP_COUNT
     - ERASED_COUNT
   * - 0
     - row count hit
     - 1, a block error
     - +2
     - +2
   * - 1
     - lost, a good idle in its place
     - 1, ``lane1_rx_valid`` low
     - +1
     - +2
   * - 2
     - row count hit
     - 3, ``lane2_rx_valid`` low
     - +2
     - +4
   * - 3
     - lost, a good idle in its place
     - 2, block errors
     - +1
     - +3

REALIGN_COUNT and MARKER_COUNT each advance by one, and a group with the
start flag must come within 80 lines of the marker row. On lanes 2 and 3
the gap outlasts the owed entries, so some of its erased rows are written
ahead and the rest are owed. ``errors`` now runs to row 45356 (46,226
lines).

Testbench
~~~~~~~~~

Counter reads in traffic name ERASED_COUNT_k in their messages and give
their own fault text. The checks themselves are release 2.1's.

Unit tests
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Test
     - Checks
   * - ``test_lane_receiver_erased_row_behind_marker_hit``,
       ``..._hit_valid_low``, ``..._behind_lost_marker_row``,
       ``..._behind_lost_marker_row_error``
     - a row count hit or a lost row before marker row 0 and one missing
       block after it, as a block error or with ``rx_valid`` low: (slip
       entry, erased hit block,) slip entry, marker, erased row, erased
       row 2, data, with row counts 0 to 3 and no other slip entry
   * - ``test_lane_receiver_partly_owed_gap``
     - two missing blocks after the marker, of which one or both come
       while entries are owed: three erased rows before the data
   * - ``test_lane_receiver_erased_rows_after_slip_in_queue``
     - a constructed stream in which a queued marker carries a slip entry
       and then an erased row, in that order
   * - ``test_lane_receiver_full_buffer``
     - (changed) with room for two of three erased rows, row 31 now finds
       no room for itself and its erased rows and is lost, so the entries
       are a slip entry, row 33 as data with row 32's history (row 32 is
       left out) and a second slip entry

The six new tests and the changed one fail on release 2.1's model, and
all 24 pass on release 2.2's. No link stream with room in the buffer was
found that queues a block with both slip entries and erased rows before
it, which is why the last new test uses a constructed stream.

Seen to fail without the mend
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same model, cases and testbench were run on release 2.1's RTL
(without ``erased_rtl.patch``), ``signoff run`` with ``--only
design,bench``. The testbench failed ``errors`` and passed the other
eleven runs:

.. code-block:: text

   no group with the start flag within 80 lines of the marker row at line 45904, so output did not resume at that marker row
   SLIP_COUNT_0 read 13 at line 45965, the model gives 12 (a step of 3 since line 45599, the model's 2)
   ERASED_COUNT_0 read 20 at line 46029, the model gives 22 (a step of 0 since line 45663, the model's 2)
   REALIGN_COUNT read 7 at line 46093, the model gives 6 (a step of 2 since line 45727, the model's 1)
   output stopped after 101336 of 102233 groups

Every lane failed its SLIP_COUNT and ERASED_COUNT reads. MARKER_COUNT
stepped by one either way, since release 2.1 aligned on the marker row
and lost the alignment at the next row. With the mend every run passes.
The whole sign-off of release 2.2's layout, built from 16b3e41, gave
``bench`` 20 of 20 items, ``coverage`` 98.6% of lines (1,013 of 1,027) and
96.4% of branches (319 of 331), and ``mutants`` 26 of 30 (2 more proved
equivalent) and control 17 of 20. The known weaknesses of release 2.2 are
listed with release 2.1's above.

Known weaknesses and misses
---------------------------

These stand open. Figures name the run that gave them.

- 64-QAM tracked poorly between test phases at 8 test phases: 0.2 to 0.4%
  wrong labels at high SNR in ``workload`` and ``reset_core`` (the
  generator's figures), with the cross term settling at -0.08 or +0.08
  where the mixer has +0.01, because the cross term and the phase estimate
  trade against each other. At the chosen 9 test phases the generator
  prints 0.00% wrong labels in every case, which rounds away single
  errors: a probe of its counts found one wrong label in each of
  ``reset_lane``, ``errors`` and ``buffer_full``, with either rule. The
  margin against that effect has not been measured.
- Since release 1.3 the interpolation rounds q and the final shift, and
  noiseless 16-QAM at 9 test phases and both modulations at 8 stay within
  one fine step. QPSK at 9 test phases is still 5 binary units off at 4 of
  the 512 offsets (0.8%, against 7 units at 19.1% of offsets with 1.2's
  floors), because the 2-bit shift of its distance coarsens the window
  sums. The model's one-fine-step test stays in as a listed miss. The
  figures and the probe behind the cause are in the plan, section Window
  and search.
- The derotator uses the phase without its two low bits, so the block
  testbench sees the estimate's low bits only in PHASE. Before release
  1.3.1 it read PHASE only at the end of each run, and a mutant with bit 0
  of the upward estimates stuck at 0 survived it. The polled reads of
  1.3.1 catch that mutant (in ``qam64`` in the whole sign-off of a47ec91,
  where the check stops at the first failing run), but only where a polled
  estimate happens to be upward with an odd low bit. The search unit testbench
  catches the fault for every count.
- In the ECO's sign-off configuration the mutants are drawn in the search
  unit alone. Two control survivors stand (see *PHASE tests for the search
  unit's flags* in ``runs/`` for the figures): the stage flags
  ``valid_13`` and ``valid_15`` with a reset value of 1. A core reset
  lasts eight cycles or more, all of which reach the search unit, so its
  stage registers hold values of the window's zero sums when it ends, and
  such a flag hands the unwrap one estimate of 0 against a phase of 0.
  Probe copies of the RTL with either fault passed every run. No proof of
  our own was made, and the command's proof leaves them undecided.
- The stage flags stuck at 1 show only in the four advances before group
  0's estimate, which fall in the burst after the deskew's fill. The
  polled reads see them because those estimates, from one to four groups,
  differ from the phases of groups 0 to 5 that the bound allows while no
  group has come out, and ``qam16`` and ``qam64`` because the unwrap then
  settles a quarter turn away. A stream whose short-window estimates equal
  the full ones would hide them. Pause reads with 13 to 16 groups entered,
  which would show them on any carrier away from 0, can't be made, since
  after an alignment no group enters before 12 rows are queued.
- The model leaves out the deskew's wait for 12 entries after an
  alignment, which changes only when groups enter. In the start-up pauses
  after data rows 4 and 5 it counts 12 and 15 groups entered where the
  design has none, and PHASE is 0 either way.
- The stall gate fault without the reset term shows only where a core
  reset begins while ``advance`` is low. ``reset_core``'s second reset is
  built for it. In the whole sign-off of a47ec91 ``qam64`` caught it
  first, from the random start of the simulator's registers.
- With a DC step shift ``sd`` of 6 the DC loop hunts by about +/-2 LSB
  (standard deviation 2.3 LSB when the model runs the ``impairments``
  stream), because a DC step of up to 0.25 LSB a group meets the 28-group
  loop delay. At 7 it is 0.5 LSB and at 8 (the reset value) 0.4 LSB. Every
  case uses 7 or more, so shifts below 7 are not exercised.
- Only ``buffer_full`` fills a buffer, and only by stopping ``core_clk``.
  A lane that delivers rows faster than the others, the other way to fill
  one, is not run, because that lane ends up further ahead than the deskew
  can align. In the flowing stop of ``buffer_full`` each lane wrote one slip
  entry (seen with a probe on a copy of the RTL), so a buffer that fills a
  second time while the deskew reads its queue is specified but not
  exercised, and the bench's check of at least one more slip entry would
  not tell it apart. Gaps with room for some of their erased rows, or for
  all of them but not the row after them, are checked only in the model's
  unit test, not on the RTL.
- The model follows the receiver's write slot and one-entry register line
  by line, so it also loses a row whose count jump comes while the register
  is taken. No case has two count jumps that close together, so that part
  of the model is checked only by the unit test's sequences.
- The capture in ``scan`` tells exactly two lane pulses from one or three,
  but on the core it only shows that at least one pulse came. Which edges
  the capture passes, and what a rise of ``scan_mode`` with ``scan_en`` low
  does, are not specified, so the bench does not test them.
- The shift part of ``scan`` checks nothing while ``scan_clk`` runs, and the
  reset bypass is seen only through the functional reset that follows. The
  project's scan check (``make check-scan``) shifts through every chain of
  the stitched netlist and counts the capture pulses there; the bench's RTL
  has no chains.
- A mutant that keeps the symbol delay's read capture gate always on shows
  no effect with the memory models, which hold their output. A mutant of the
  gearbox's run-length reset moves only where bubbles fall, which no port
  rule fixes.
- Mutant and coverage figures from the sign-off function checks on the
  current RTL, cases and bench with its twelve runs: 30 of 30 mutants
  caught over the design against a bar of 26, and 20 of 20 in control
  logic against 14; 98.5% of lines and 96.5% of branches covered against
  90 each. Not reached: the saturations of the derotator (sat12), the
  corrector (yq) and the update (sat16, sat18), and a row waiting in the
  receiver's one-entry register while the buffer is full. No drawn mutant
  lies on the two lines that forget the history after a row lost for want
  of room. Copies of the RTL without them fail ``buffer_full`` instead
  (see *Mutants on the first complete bench*).
- The stale-marker rule hides a read side that runs on through its lane
  reset from ``reset_lane``, because the old marker entry that it reads
  again is now dropped as stale. Only the slip entry that ``errors`` leaves
  in lane 1's buffer memory before its reset catches that mutant, through
  SLIP_COUNT_1, and the other lanes have no such test.
- The specification gives no control response latency, so a counter read
  while groups flow is checked only as a range.
- CONTROL and LMS_STEP are changed only with the datapath idle. Which group
  a change in traffic reaches first depends on the bubbles, and it is not
  tested.
- A gap of more than eight blocks whose row count shows no loss (16 rows or
  16 idles lost) is taken as a slip, and the data block after it is
  written as erased. No case has one.
- Whether a core reset also resets the lane receivers is not observed. The
  model keeps them running, and ``reset_core`` is built so that either
  choice gives the same output.
- The bench runs on the RTL and, in sign-off's gate-level check, on the
  synthesized and the final netlist from three random starts and from all
  ones. All twelve runs, ``buffer_full`` with its four clock stops among
  them, passed on both netlists in the whole sign-off of a clean checkout
  of 419839d (24 of 24 items).
- The four-state check (``make check-xprop``) resets and clocks the RTL in
  the four-state simulator for about 2,200 core cycles with three resets,
  and checks only the control and symbol valid outputs, not the data.
- The equivalence check does not cover glitches on clocks and resets or the
  crossings. Those are left to the sign-off crossing check.
- The Gray pointer report (``make check-gray``) measures each pointer bit's
  delay from its launching flop's clock pin to the first synchronizer
  stage, without the clock trees, as the crossing bound does. Its skew
  adds the launch clock's arrival and subtracts the capture clock's, so it
  counts the spread of both trees over a bus.
