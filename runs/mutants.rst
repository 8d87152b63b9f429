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
written after the slip entry is not checked against the row count while the
descrambler history is kept. A row lost with no missing block just before a
marker row there leaves the data block after that marker descrambled with the
wrong history, and it is sent as valid. This is listed as a miss in
*Eggshell-CPR verification*, with the model's test that fails on it.
