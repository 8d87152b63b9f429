Lane front-end fixes (release 2.1)
==================================

Two faults of the RTL at the lane front end were shown at the ports with
legal input. Both are in units that releases 1.2 to 2.0 share, so every
earlier release has them. Release 2.1 fixes them in the RTL and is laid
out anew from synthesis in release 2.0's outline (``make COMPACT=1``, sources
from ``make fix-source`` in ``build/fix``). Unless another run is named,
the figures come from the layout built from commit 80adc5a (routed DEF md5
9ef9117c), the whole sign-off of ``signoff/eggshell_cpr_compact.toml`` with
``--record`` on it, and ``make COMPACT=1 own-checks`` on the same build.

Short core reset
----------------

A core reset of the minimum length, eight ``core_clk`` cycles (7.3 ns,
under three lane cycles), in flowing traffic left the elastic buffers'
write sides running. ``cpr_reset_ctrl`` held each read side in reset
exactly as long as the core reset, while the write side learned of it
only through the read side's state on the lane clock, a reset
synchronizer and two flops, about four lane cycles (up to 11 ns) later.
In its first cycle out of reset the read side loaded the write pointer's
synchronizer, which has no reset and still held the old pointer, against
a read pointer of 0, and read up to 64 old entries again, the old marker
among them. The write side then reset its pointer to 0 in one step, and
before that it had computed its room from a read pointer that had jumped
to 0, which could write a slip entry that the link never caused. At the
ports this showed as groups sent again after the reset, MARKER_COUNT
reading 1, and SLIP_COUNT_k reading 1 after the next marker row; resets of
12.5 cycles or more did not show it, and every core reset in the project's
cases lasted 40 cycles.

The fix holds the read sides in reset for 16 core cycles after the core
domain leaves reset (*Eggshell-CPR plan*, section Resets). A handshake in
both directions was the other choice; the hold needs no new crossing and
covers lane clocks down to about 210 MHz, against the 366.7 MHz of the
specification.

Count jump while the register is taken
--------------------------------------

A count jump (m > g) on a row block that arrived while the receiver's
write slot was taken by an owed entry took the path meant for a full
buffer: ``cpr_lane_rx`` dropped the block, owed a slip entry and forgot the
row count, although the buffer had room. A count jump always leaves the
one-entry register taken in the next lane cycle, since the slip entry and
the block need two writes, so the second of two jumps in consecutive row
blocks hit it, and one bit error in a row count makes two such jumps.
With the hit in the last data block before a marker row, the marker was
dropped, the other lanes' markers went stale, and output resumed one
marker period later (897 groups missing in 300 rows). With two hits close
together, SLIP_COUNT_k advanced by 3 where the rules give 4.

The fix gives the receiver a two-entry queue, each entry with the slip
entries owed before it, and counts the slip entries owed after the last
queued block apart (*Eggshell-CPR interface*, section Full buffer). A
first version left a data block after a slip entry out only when the
queue was full. Its model showed that hits in the last two data blocks
before a marker row then filled the queue, so the data block after the
marker was lost and output stopped for a marker period. The receiver now
leaves such a block out whenever an owed entry is written in its cycle,
since the deskew drops every entry between a slip entry and the next
marker unread, so only a marker row's slip entry can make the queue grow.

Tests
-----

The tests are in the fixed copy's model, cases and testbench
(*Eggshell-CPR verification*, section Release 2.1). Each was run with the
same cases on the RTL without ``fix_rtl.patch``, where ``reset_core`` and
``errors`` failed and the other ten runs passed, and on the fixed RTL,
where all twelve passed:

.. code-block:: text

   short core reset   SLIP_COUNT_0 read 1 at line 13110, the model gives 0 (a step of 1 since reset, the model's 0):
                      slip entries were read that the lane's stream does not owe
   queue taken        SLIP_COUNT_0 read 4 at line 17927, the model gives 5 (a step of 3 since line 17520, the model's 4):
                      slip entries that the lane's stream owes were not read
   single hit         no group with the start flag within 80 lines of the marker row at line 20877,
                      so output did not resume at that marker row
   double hit         SLIP_COUNT_0 read 8 at line 41794, the model gives 10 (a step of 2 since line 41427, the model's 3)

The testbench's short core resets fall at a phase at which the faulty RTL
counted the stray slip entries but sent no group twice, so the check that
no group leaves before the next marker row never fired there; the slip
counts failed instead. Without the fix the double hit still resumed at its
marker row and failed on the slip counts alone. No RTL with the first
queue rule was run against these cases; the model's unit tests show it
with REALIGN_COUNT 2 for 1.

The whole sign-off's function checks on the fixed copy:

.. code-block:: text

   PASS  bench        20 of 20 items passed
   PASS  coverage     lines 98.608 % (992 of 1006), branches 96.319 % (314 of 326)
   PASS  mutants      all 26 of 30 caught (3 others proved equivalent), control 17 of 20 (1 proved equivalent)
   PASS  gatesim      every run on the synthesized and final netlists, from three random starts and from all ones

Seven mutants survive in the lane receiver and the read-status
synchronizers, each needing a full buffer or a reset that meets traffic
in flight, which no run makes.

Layout runs
-----------

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Result
   * - 1, the first version of the receiver
     - 49,005 cells, 9,412 registers, 7,877.5 um2 after scan swap
     - routed in one pass; the layout checks of sign-off passed (setup
       +10.4 ps, hold +7.7 ps); not released, since the receiver changed
   * - 2, the released RTL
     - 49,383 cells, 9,412 registers, 7,926.2 um2 after scan swap
     - the threshold swaps stopped at -1.8 ps, under the 5 ps kept in hand
   * - 2, threshold swaps again, aimed at 5 ps
     - as run 2
     - stopped at +4.9 ps
   * - 2, threshold swaps again, aimed at 7 ps
     - as run 2
     - +6.9 ps after the swaps, routed to GDS, sign-off as below

The released netlist starts at 62.3% utilization in the same core, against
61.0% for release 2.0, within the floorplan check's 0.62 +/- 0.01. The
routed repair ended at +15.4 ps setup and +10.2 ps hold at FF, and the
global router left no overflow after its incremental passes.

The threshold swaps give a short path's swapped cells back, worst path
first, and stop at a path that has none on it or among its nets' loads.
In run 2 that path, from ``u_iq_corrector.y_i[13]`` through 13 full adders
of the test-phase rotation to ``held_i[19]`` of phase 7, held none, and its
capture clock arrived 51 ps ahead of its launch clock; it ended 1.8 ps
short. The stage now lets the repair make that path's own cells faster
where the give-back stops short. With the repair's margin at the 5 ps
kept in hand it stopped 0.1 ps short, so the margin is 2 ps above it.
Releases 1.4 and 2.0 never reach that branch, since their give-back ended
above the slack kept in hand.

.. code-block:: text

   After the swaps: 15830 cells to RVT (logic L 7316, logic SL 742, register L 7772), setup -1.8 ps, hold 9.5 ps
   Setup repair by threshold swaps on the paths left short: worst setup -1.8 ps before, 4.9 ps after
   Setup repair by threshold swaps on the paths left short: worst setup -1.8 ps before, 6.9 ps after

Against release 2.0
-------------------

The whole sign-off ended:

.. code-block:: text

   SIGNOFF PASS eggshell_cpr_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record

``make COMPACT=1 own-checks`` passed on the same build, and ``make
COMPACT=1 views-check`` read the views back within 0.1 ps of sign-off's
slack. Release 2.0's figures are from its run record, *Compact
derivative*.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 2.0
   * - cells synthesized, placed
     - 49,369, 54,627
     - 48,117, 53,233
   * - starting and routed utilization
     - 62.3%, 65.7%
     - 61.0%, 64.3%
   * - signal wire length, vias
     - 239,741 um, 483,002
     - 236,955 um, 467,486
   * - signal wire on M5, M6, M7
     - 39,626 um, 20,244 um, 13,117 um
     - 40,479 um, 19,130 um, 13,874 um
   * - power of the block, of the logic
     - 108.70 mW, 36.26 mW
     - 108.35 mW, 35.91 mW
   * - setup at SS, func
     - +9.4 ps
     - +3.4 ps
   * - hold, both modes at FF
     - +9.0 ps
     - +9.5 ps
   * - ``core_clk`` insertion at SS, skew with the memories (own check)
     - 328.6 ps, 54.5 ps
     - 333.8 ps, 45.8 ps
   * - ``scan_clk`` skew in shift, SS and FF
     - 60.8 ps, 30.6 ps
     - 62.0 ps, 32.8 ps
   * - static drop, worse net
     - 1.405% (9.84 mV, VSS)
     - 1.402% (9.82 mV, VSS)
   * - Gray pointer buses, worst delay and skew at SS
     - 197.3 ps, 30.5 ps
     - 203.8 ps, 23.9 ps
   * - SLVT share of the final netlist
     - 7.9%
     - 7.6%
   * - router violations, deck violations, markers not judged
     - 0, 0, 24,257 on 36 of 176 windows
     - 0, 0, 23,977

The first sink of ``core_clk`` at SS is a memory of the corrector update
at 274.1 ps, which makes the own check's skew 54.5 ps; sign-off's, at the
registers alone, is 34.8 ps. The lane pin strips end 80.0 to 83.9% full
(``scripts/lane_strips.py``), against 76.1 to 84.6% in release 2.0. The
abstract built from this layout is release 2.0's byte for byte.

.. image:: eggshell_cpr_compact_route.png
   :width: 224
   :alt: Routed layout of release 2.1

Not run or not checked
----------------------

- The release bars on a clean checkout are in *Release runs*; the runs
  above were made in the working tree.
- No stop of ``core_clk`` with entries owed, no reset that meets a block
  in flight, and no lane clock slower than 366.7 MHz less 200 ppm was
  simulated.
- The faulty RTL's groups sent twice after a short core reset were not
  reproduced by the testbench (see Tests).
- Dynamic drop, current density and the deck's undrawn windows were not
  checked, as in release 2.0.
