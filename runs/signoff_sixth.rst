Sixth whole sign-off
====================

A clean checkout of 7d37eb4, which holds the new ``scan_clk`` feeds (see
*scan_clk skew in shift*), the hold repair margin of 11 ps and the timing
models rebuilt for that layout, was built from an empty build folder and
signed off by ``make signoff`` with an empty ``HOME``. It took 47 minutes
and ended with exit status 0. The routed DEF is byte for byte that of the
clean checkout of 996cbc6 from which the committed models and picture
were made.

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 2 s
    PASS  crossings    5 of 5 items passed, 221 s
    PASS  equiv        6 of 6 items passed, 220 s
    PASS  slack        45 of 45 items passed, 384 s
    PASS  lvs          7 of 7 items passed, 484 s
    PASS  gatesim      24 of 24 items passed, 897 s
    PASS  drc          3 of 3 items passed, 910 s
    PASS  clocks       22 of 22 items passed, 1155 s
    PASS  ir           2 of 2 items passed, 1194 s
    PASS  rtl          7 of 7 items passed, 1473 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS eggshell_cpr: 30 passed; not applicable: frozen, antenna, levels, faults

Every check passed (the lines above are a selection), and the recorded
figures of ``runs/signoff.csv`` held within the command's 2%, so the file
was not written again. The project's own checks on the same build all
passed, ``scan_clk`` in shift among them:

.. code-block:: text

    check-scan PASS build/eggshell_cpr/6_final.v: 16 chains of 393 to 624 flops, 9059 flops in place, two capture pulses per running clock
    check-xprop PASS rtl/files.f: 2190 core cycles checked, 1026 groups and 125 responses out, three resets
    check-slvt PASS: SLVT share within 32 % in 2 netlists
    check-gray PASS SS: 8 buses, worst delay 200.2 ps, worst skew 24.3 ps, 0 failures, on 6_final with parasitics from 6_final_slow.spef
    check-gray PASS FF: 8 buses, worst delay 94.6 ps, worst skew 9.9 ps, 0 failures, on 6_final with parasitics from 6_final_fast.spef
    check-clocks PASS SS func: 5 of 5 clocks measured, worst insertion 302.6 ps, worst skew 34.3 ps, 0 failures, on 6_final with parasitics from 6_final_slow.spef
    check-clocks PASS FF func: 5 of 5 clocks measured, worst insertion 179.7 ps, worst skew 19.9 ps, 0 failures, on 6_final with parasitics from 6_final_fast.spef
    check-clocks PASS SS shift: 1 of 1 clocks measured, worst insertion 339.1 ps, worst skew 62.9 ps, 0 failures, on 6_final with parasitics from 6_final_slow.spef
    check-clocks PASS FF shift: 1 of 1 clocks measured, worst insertion 195.4 ps, worst skew 29.8 ps, 0 failures, on 6_final with parasitics from 6_final_fast.spef
    check-reserved-tracks PASS: 0 of 6561 M7 shapes on a reserved track, 60669 routed nets, in 6_final
    own checks passed
    views check passed

The SLVT share is 13.6% of the synthesized netlist and 11.3% of the final
one. The view read-back matched sign-off's worst slack within 0.1 ps in
every mode, corner and kind of check, and the models' port arcs matched
flat timing within 0.7 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Fifth run (a3e9e38, release 1.1)
     - Sixth run (7d37eb4)
   * - sign-off checks failed
     - none
     - none
   * - own checks failed
     - none, but ``scan_clk`` was not measured
     - none
   * - ``scan_clk`` skew in shift, SS and FF
     - 202.8 and 114.8 ps (measured afterwards)
     - 62.9 and 29.8 ps
   * - setup slack, func SS
     - +24.6 ps
     - +29.6 ps
   * - hold slack, FF, both modes
     - +8.5 ps
     - +9.7 ps
   * - Gray pointers, worst delay and skew, SS
     - 458.5 and 7.6 ps
     - 200.2 and 24.3 ps
   * - placed cells, cell area
     - 53,704, 8,193.7 um2
     - 53,810, 8,199.0 um2
   * - largest model arc difference
     - 1.1 ps
     - 0.7 ps
   * - IR drop
     - 2.76%
     - 2.76%
   * - power
     - 110.0 mW
     - 110.2 mW

The release bars were not part of this run; they were run on the release
commit (*Release runs*). The typical corner still has no hand-off view.
