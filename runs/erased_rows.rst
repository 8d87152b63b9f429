Erased rows while entries are owed (release 2.2)
================================================

A fault of release 2.1's lane receiver was shown at the ports with legal
input, and release 2.2 mends it in the RTL and is laid out anew from
synthesis in release 2.0's outline (``make COMPACT=1``, sources from ``make
fix-source`` in ``build/fix``). Unless another run is named, the figures
come from the layout built from commit 16b3e41 (routed DEF md5 25cc4e39),
the whole sign-off of ``signoff/eggshell_cpr_compact.toml`` with
``--record`` on it, and the own checks and read-back of the views that
``make signoff`` runs after it.

The fault
---------

In release 2.1's ``cpr_lane_rx`` a missing block wrote its erased row ahead
only while the write slot was free (``count_known && !slot_busy &&
ahead_count < room``). While an owed entry took the slot, a missing block
wrote nothing and left nothing that would write its row later, so the next
good row block found fewer rows written ahead than it had lost. It took the
slip branch and was left out, and its own slip entry followed. After a
count jump at a marker row the receiver runs an entry or two behind until
the lane's next idle, so one lost block in those rows cost up to a marker
period of output.

With a count hit in the last data block before a marker row and a block
error right after the marker, lane k wrote a slip entry, the hit block
(erased), a slip entry, the marker and then a third slip entry in place of
the erased row and the next block. The deskew aligned on the marker row
and lost the alignment again at the next row. SLIP_COUNT_k advanced by 3,
REALIGN_COUNT by 2 and ERASED_COUNT_k by 0, where the rules give 2, 1 and
2, and 897 groups were missing 300 rows after the marker row. With the row
lost and a good idle in its place, SLIP_COUNT_k and REALIGN_COUNT each
advanced by 2 where the rules give 1.

The mend
--------

Every missing block now counts in the gap g, and a row block takes a slip
entry only for m > g. Erased rows not yet written ahead are written one a
lane cycle once nothing is owed, no row block arrives and there is room.
Each queue entry carries a 4-bit count of the erased rows owed before its
block, after its slip entries. A row block that finds fewer than m rows
written ahead writes the next one in its own cycle and waits in the queue
behind the rest, or joins the queue with all m when entries are owed
(*Eggshell-CPR interface*, section Full buffer). The change is
``eco/erased_rtl.patch``, with the model, cases and testbench in
``erased_model.patch`` and ``erased_bench.patch``.

On the same cases, with marker row 45056 added to ``errors`` (a fault on
every lane), release 2.1's RTL failed ``errors`` and passed the other
eleven runs (``signoff run`` with ``--only design,bench``):

.. code-block:: text

   no group with the start flag within 80 lines of the marker row at line 45904, so output did not resume at that marker row
   SLIP_COUNT_0 read 13 at line 45965, the model gives 12 (a step of 3 since line 45599, the model's 2)
   ERASED_COUNT_0 read 20 at line 46029, the model gives 22 (a step of 0 since line 45663, the model's 2)
   REALIGN_COUNT read 7 at line 46093, the model gives 6 (a step of 2 since line 45727, the model's 1)
   output stopped after 101336 of 102233 groups

With the mend all twelve runs pass (*Eggshell-CPR verification*, section
Release 2.2).

Layout runs
-----------

Run 1 is the synthesis of the mended RTL in full, 49,898 cells with 9,444
registers (release 2.1: 49,383 and 9,412), at 62.6% starting utilization.
It was first built in the working tree before the model's patch and
signed off on release 2.1's cases, where ``mutants`` failed (24 of 30,
the new traffic missing) and ``rebuilt`` failed on release 2.1's timing
models. ``make signoff`` on the sources of 1e24b2a built the same layout
and the sign-off failed on ``rebuilt`` alone, but the own clock check
failed in shift:

.. code-block:: text

   scan_clk: 16 buffers from the pin to the lane switches, chains of 1 4 5 5
   scan_clk      9437     24     334.2     213.4   120.8  g_lane[2].u_lane_rx.missing_count[2]$_DFF_P_/CLK, g_lane[0].u_elastic_buffer.u_ram.u_macro/wclk
   FAIL scan_clk: skew 120.8 ps over 80

The clock tree stage had fed lane 0's switch through one buffer at the
end of a 181 um wire from the ``scan_clk`` root. Placement estimates had
put lane 0's registers at 290 to 314 ps at SS, inside the core's window,
and routed they arrived at 213 to 238 ps, 77 ps earlier. The chains of
four and five buffers of the other lanes came 13 to 40 ps earlier than
estimated. The estimates for lane 0 were flat from one to four buffers
(49.5 to 57.2 ps of spread with the core), so the error of the long wire
decided the choice. The stage now gives each chain at least as many
buffers as keep every wire to 50 um (``scan_feed_span`` in
``flow/compact_settings.tcl``, commit 16b3e41), which gave run 2 chains of
4, 4, 5 and 5.

.. code-block:: text

   check-clocks PASS SS shift: 1 of 1 clocks measured, worst insertion 330.3 ps, worst skew 64.7 ps, 0 failures, on 6_final with parasitics from 6_final_slow.spef
   check-clocks PASS FF shift: 1 of 1 clocks measured, worst insertion 191.2 ps, worst skew 34.5 ps, 0 failures, on 6_final with parasitics from 6_final_fast.spef

Run 2's whole sign-off failed on ``rebuilt`` alone, because the committed
timing models were still release 2.1's; its new models were then committed
and ``signoff run --only rebuilt`` passed on the same build. The threshold
swaps ended at +5.0 ps, the slack kept in hand, with no repair of paths
left short.

.. code-block:: text

   SIGNOFF FAIL eggshell_cpr_compact (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record
   PASS  rebuilt      3 of 3 items passed, 1 s

Against release 2.1
-------------------

Release 2.1's figures are from its run record, *Lane front-end fixes*.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2
     - Release 2.1
   * - cells synthesized, placed
     - 49,884, 55,063
     - 49,369, 54,627
   * - starting and routed utilization
     - 62.6%, 66.0%
     - 62.3%, 65.7%
   * - signal wire length, vias
     - 243,698 um, 486,075
     - 239,741 um, 483,002
   * - signal wire on M5, M6, M7
     - 40,928 um, 20,094 um, 15,135 um
     - 39,626 um, 20,244 um, 13,117 um
   * - power of the block, of the logic
     - 108.75 mW, 36.31 mW
     - 108.70 mW, 36.26 mW
   * - setup at SS, func
     - +9.1 ps
     - +9.4 ps
   * - hold, both modes at FF
     - +10.1 ps
     - +9.0 ps
   * - ``core_clk`` insertion at SS, skew with the memories (own check)
     - 327.8 ps, 52.5 ps
     - 328.6 ps, 54.5 ps
   * - ``scan_clk`` skew in shift, SS and FF
     - 64.7 ps, 34.5 ps
     - 60.8 ps, 30.6 ps
   * - static drop, worse net
     - 1.406% (9.84 mV, VSS)
     - 1.405% (9.84 mV, VSS)
   * - Gray pointer buses, worst delay and skew at SS
     - 205.8 ps, 29.6 ps
     - 197.3 ps, 30.5 ps
   * - SLVT share of the final netlist
     - 7.8%
     - 7.9%
   * - router violations, deck violations, markers not judged
     - 0, 0, 24,516
     - 0, 0, 24,257
   * - mutants, all and control
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20
   * - coverage, lines and branches
     - 98.6% (1,013 of 1,027), 96.4% (319 of 331)
     - 98.6% (992 of 1,006), 96.3% (314 of 326)

The lane clocks' insertion is at most 168.1 ps and their skew at most
24.6 ps at SS. At FF the Gray pointer buses give 97.1 ps and 14.1 ps. The
abstract built from this layout is release 2.0's byte for byte, and ``make
COMPACT=1 views-check`` passed.

.. image:: eggshell_cpr_compact_route.png
   :width: 224
   :alt: Routed layout of release 2.2

Not run or not checked
----------------------

- The release bars on a clean checkout are in *Release runs*; the runs
  above were made in the working tree.
- Seven mutants survive, as in release 2.1 (*Eggshell-CPR verification*,
  section Known weaknesses and misses of releases 2.1 and 2.2).
- No link stream with room in the buffer was found that queues a block
  with both slip entries and erased rows before it; only the model's unit
  test with a constructed stream makes one, and no bench run does.
- No stop of ``core_clk`` with entries owed, no reset that meets a block
  in flight, and no lane clock slower than 366.7 MHz less 200 ppm was
  simulated.
- The chain rule was checked on this layout alone. Releases 1.2 to 2.1 keep
  their chains, since the span limit is set for the derivative only.
- Dynamic drop, current density and the deck's undrawn windows were not
  checked, as in release 2.1.
