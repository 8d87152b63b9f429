Mutants on the first complete bench
===================================

The first run of the sign-off mutant check on the ten-run bench caught 24
of the 30 general mutants (the bar is 26) and 19 of the 20 in control
logic (bar 14). Each survivor pointed at a case the bench did not reach:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Cause
     - Test added
   * - search: the zero-denominator test
     - no window ever had all sums equal
     - the 16-QAM run ends with four rows erased on every lane, so the
       last estimate comes from a window of erased groups
   * - reset control: lane 1's read side held by its reset
     - every lane reset fell just before a marker row, where the buffer
       was nearly empty
     - lanes 1 and 3 are reset 30 rows after a marker row
   * - clock switch: the capture window and its synchronizer
     - no run entered scan mode
     - a new run, ``scan``, makes every lane write exactly nine erased
       rows through a capture of two lane clock pulses
   * - lane receiver: the held block and the largest missing count
     - no gap of exactly eight rows, and no count jump without missing
       blocks
     - the errors run adds both

After these changes the check caught all 30 general mutants and 19 of 20
in control logic, with 96.8% of lines and 94.7% of branches covered. The
one control survivor changes the lane receiver only when a count jump meets
a full buffer. The reference model does not simulate buffer overflow, so no
case can predict that outcome; it stays listed in *Eggshell-CPR
verification*.

From the sign-off report of that run::

    PASS  bench        19 of 19 items passed, 84 s
    PASS  mutants      2 of 2 items passed, 339 s
            note: survivor 103 (control): rtl/cpr_lane_rx.sv:234: 'room != 7'd0' stuck at 1, ...

Survivor 103 and the full buffer
--------------------------------

Survivor 103 holds ``room != 7'd0`` at line 234 of ``cpr_lane_rx`` at 1, in
the logic of lane 0's ``next_count_known``. It changes the receiver only where
a count jump meets a full buffer. The specification had no rule for a full
buffer and the model did not simulate one, so no case filled a buffer.

The rule now stands in *Eggshell-CPR interface*, section Full buffer, the
model follows the receiver's write slot line by line, and a twelfth run,
``buffer_full``, fills every buffer by stopping ``core_clk`` (see
*Eggshell-CPR verification*). The mutant keeps the row count after such a
jump while the slip entry is owed. The next row that is lost clears it again,
so the mutant shows only when the jump row is the lane's last one before the
restart and the next row that the lane takes shows a count jump of its own.
The lane then writes a second slip entry. The first version of the run had
its count jumps on lanes 1 and 3 with more rows after them, and the mutant
survived on lane 0::

    note: survivor 103 (control): rtl/cpr_lane_rx.sv:234: 'room != 7'd0' stuck at 1,
          in the logic of g_lane[0].u_lane_rx.next_count_known

In the run as it stands, lane 0's burst ends with that jump and six missing
blocks, so its first row after the restart must be erased with no second slip
entry. The mutant's run now fails::

    ERROR 2065250 ps: SLIP_COUNT_0 3 after the core clock stop, expected          1
    ERROR 12437861 ps: group 713 differs from the model: start expected 0 got 0

The same run fails on two copies of the RTL made for the purpose: one with
the whole condition at line 234 held at 1 (SLIP_COUNT_0 and SLIP_COUNT_1 too
high, output different from group 713 on), and one whose lost row owes no
slip entry (STATUS still aligned after the stop, every SLIP_COUNT 0, and
groups of rows that should have been dropped sent as valid).

.. list-table::
   :header-rows: 1

   * - Sign-off function check
     - Eleven-run bench
     - With ``buffer_full``
   * - mutants over the design
     - 30 of 30
     - 30 of 30
   * - mutants in control logic
     - 19 of 20
     - 20 of 20
   * - lines covered
     - 96.9%
     - 98.5%
   * - branches covered
     - 94.7%
     - 96.5%
   * - bench check time
     - 39 s
     - 33 s

The left column holds the figures that *Eggshell-CPR verification* gave for
the eleven-run bench, and the time of a bench check of it on the same
machine. The right column comes from ``--only bench``, ``--only mutants`` and
``--only coverage`` runs on the RTL of commit 45fcdc4, unchanged, with the
bench, model, cases and ``design.json`` of this change::

    PASS  bench        20 of 20 items passed, 33 s
    PASS  mutants      2 of 2 items passed, 351 s
            pass all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 1 set aside)
            pass control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
    PASS  coverage     3 of 3 items passed, 43 s
            pass lines: 98.532 % (at least 90), 940 of 954 covered
            pass branches: 96.519 % (at least 90), 305 of 316 covered

``buffer_full`` also passes in the four-state simulator, which gives the same
failure lines on the first mutated copy. It has not run on a netlist, since
the gate-level check was not run. Still unreached in the receiver is a held
row that meets a full buffer (line 152).

Working the mutant through showed that, after a full buffer, the first row
written after the slip entry was not checked against the row count while the
descrambler history was kept. A row lost with no missing block just before a
marker row there left the data block after that marker descrambled with the
wrong history, and it was sent as valid.

The history after a full buffer
-------------------------------

Commit a8e04a0 fixed this in the RTL. Both places where ``cpr_lane_rx``
loses a row for want of room now forget the history with the row count:
line 242 for a count jump with no room for its slip entry, and line 257 for
any other row. The first data block after the slip entry is then written
erased. *Eggshell-CPR interface*, section Full buffer, and the model follow,
and the model's test of a marker row after a slip entry passes.

``buffer_full`` now covers it with two more stops of ``core_clk``, whose
restarts meet marker rows 12288 and 16384. The row before each marker row
is an idle on every lane, and each lane loses its last row before the
restart as a count jump at one stop and as a plain row at the other, so
every receiver runs both lines. On the RTL the run passes, and the data
row after each marker row comes out erased on every lane, as the model
has it. On a copy of the RTL whose ``cpr_lane_rx`` is the one before the
fix, the run fails::

    ERROR 36506389 ps: group 15975 differs from the model: start expected 0 got 0
      symbol 1 expected label 2e I   83 Q -110, got label 2e I   82 Q -111
    ERROR 36509116 ps: group 15977 differs: expected 1000000000000000000000000 got 14e29fc348ff6e8c01e5480f0
    ERROR 50420467 ps: register 0x10 at the end: read 00000000, expected 00000002
    buffer_full: 29125 of 29125 groups compared, 3735 differ, 3744 errors
    BENCH FAIL

Group 15977 is the first after marker row 12288 and must be erased, with
the start flag. The two groups before it differ in their soft values only,
because the phase estimate looks four groups ahead. ERASED_COUNT_0 to
ERASED_COUNT_3 read 0 where each lane has two erased rows, and the
coefficients and PHASE differ at the end.

Eight more copies each take the fix out of one of the two lines in one
lane's receiver alone, and all eight fail the run. The first group that
differs lies between 15975 and 15978, around marker row 12288, for line 242
on lanes 1 and 3 and line 257 on lanes 0 and 2, or between 28249 and 28252,
around marker row 16384, for the other four. In each, that lane's
ERASED_COUNT reads one short. With the third stop alone, the first version
of this change, the copies for line 242 on lanes 0 and 2 and for line 257 on
lanes 1 and 3 passed, which is why the fourth stop swaps the lanes.

The mutant check draws the same 50 mutants as before, none of them on
these two lines, and gives the same verdicts. Survivor 103 is still caught
by ``buffer_full``, now at the first and at the fourth stop::

    ERROR 2065250 ps: SLIP_COUNT_0 3 after the core clock stop, expected          1
    ERROR 48857895 ps: SLIP_COUNT_0 3 after the core clock stop, expected          2

.. list-table::
   :header-rows: 1

   * - Sign-off function check
     - One quiet stop
     - With the marker restarts
   * - mutants over the design
     - 30 of 30
     - 30 of 30
   * - mutants in control logic
     - 20 of 20
     - 20 of 20
   * - lines covered
     - 98.5% (940 of 954)
     - 98.5% (942 of 956)
   * - branches covered
     - 96.5% (305 of 316)
     - 96.5% (305 of 316)
   * - bench check time
     - 33 s
     - 33.5 s
   * - simulation of all runs
     - 3.7 s
     - 3.9 s
   * - ``buffer_full`` alone
     - 0.46 s, 25,565 cycles
     - 1.05 s, 52,129 cycles

The left column is the table above, on the RTL before the fix. The right
column comes from ``--only design,bench``, ``--only mutants`` and ``--only
coverage`` runs on the RTL of commit a8e04a0 with this bench and these
cases::

    PASS  design       14 of 14 items passed, 8 s
    PASS  bench        20 of 20 items passed, 34 s
    PASS  mutants      2 of 2 items passed, 296 s
            pass all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 1 set aside)
            pass control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
    PASS  coverage     3 of 3 items passed, 39 s
            pass lines: 98.536 % (at least 90), 942 of 956 covered
            pass branches: 96.519 % (at least 90), 305 of 316 covered

The points not covered are the same as before. The extended run also
passes in the four-state simulator, which gives the same failure lines on
the copy from before the fix. It has not run on a netlist.
