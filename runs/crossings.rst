Reset synchronizer bypass and the crossing check
================================================

The second whole sign-off (0d708d4) passed every check but the crossing
check, which failed on the reset pins:

.. code-block:: text

    FAIL  crossings    4 of 5 items passed, 227 s
            fail reset/core_rst_n: lane0_rst_n to g_lane[0].u_elastic_buffer.rd_ptr_seen[0]: stage 1 of 2
            (g_lane[0].u_elastic_buffer.rd_ptr_seen[0]) must feed one flip-flop of its own clock and nothing else, ...

Each reset synchronizer ends in a scan bypass, ``scan_mode ? rst_n_in :
stage3``. Synthesis merged that mux with the synchronous resets behind it,
so that one gate per register took the inverted pin on two inputs.
With ``scan_mode`` held at 0 the pin was still connected there, and the
check saw the raw pin reach 226 registers beyond the synchronizers.

The bypass is now a module of its own, ``cpr_test_mux``, built from two
kit cells (an inverter and an AO22) that synthesis keeps, like the clock
gates. The pin enters only the AO22 input whose partner is ``scan_mode``,
so the case analysis cuts it at one known place. The function is
unchanged. The crossing check was then run alone on a layout of 45fcdc4
(working build, flow to GDS).

.. list-table::
   :header-rows: 1

   * - Figure
     - 0d708d4 (second whole sign-off)
     - 45fcdc4 (working build)
   * - crossing check
     - 4 of 5 items, fail on the reset pins
     - 5 of 5 items, 82 crossings
   * - cells after synthesis (synthesis log)
     - 48,620
     - 48,242
   * - equivalence, synthesized netlist
     - equivalent
     - equivalent
   * - equivalence, placed and stitched netlist (``scan_en`` at 0)
     - equivalent
     - equivalent
   * - ``make check-scan`` on the final netlist
     - pass
     - pass, 16 chains of 393 to 624 flops, two capture pulses per running clock
   * - bench on the RTL (``signoff run --only bench``)
     - 19 of 19
     - 19 of 19
   * - setup, worst of SS func and shift
     - +22.5 ps (sign-off)
     - +27.1 ps (final stage report)
   * - hold, worst at FF, func / shift
     - +4.5 ps in shift (sign-off)
     - +8.0 ps / +8.8 ps (final stage report)

The cell count moved by more than the bypass itself: the adders and OR
gates of the datapath came out differently (874 full adders and 1,287 OR2
gates fewer, area 8,628.0 to 8,596.5 um2 in the synthesis log), and the
placed layout still meets timing. The synthesis estimate now names a path
from ``lane2_rst_n`` through two bypass cells as its latest (77 ps over),
because that estimate carries no constant through a cell. The layout's
timer applies the case analysis, and the path appears in no stage report.

The bench on the final netlist (sign-off's gatesim check) was not run on
this working build. It is part of the next whole sign-off.
