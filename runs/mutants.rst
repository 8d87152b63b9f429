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
