Fifth whole sign-off
====================

A clean checkout of a3e9e38, in which the timing models are written with
each gate input timed alone (see *Hand-off views read back*), was built from
an empty build folder and signed off by ``make signoff`` with an empty
``HOME``. It took 46 minutes and ended with exit status 0. The routed DEF is
byte for byte that of the third and fourth runs (324317a, 419839d), and the
two models built equal the ones committed in ``views/``.

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 2 s
    PASS  crossings    5 of 5 items passed, 259 s
    PASS  equiv        6 of 6 items passed, 291 s
    PASS  slack        45 of 45 items passed, 394 s
    PASS  lvs          7 of 7 items passed, 526 s
    PASS  gatesim      24 of 24 items passed, 898 s
    PASS  drc          3 of 3 items passed, 950 s
    PASS  ir           2 of 2 items passed, 1109 s
    PASS  rtl          7 of 7 items passed, 1488 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS eggshell_cpr: 30 passed; not applicable: frozen, antenna, levels, faults

Every check passed, and the recorded figures of ``runs/signoff.csv`` held,
so the file was not written again. The project's own checks on the same
build all passed:

.. code-block:: text

    check-scan PASS build/eggshell_cpr/6_final.v: 16 chains of 393 to 624 flops, 9059 flops in place, two capture pulses per running clock
    check-xprop PASS rtl/files.f: 2190 core cycles checked, 1026 groups and 125 responses out, three resets
    check-slvt PASS: SLVT share within 32 % in 2 netlists
    check-gray PASS SS: 8 buses, worst delay 458.5 ps, worst skew 7.6 ps, 0 failures
    check-gray PASS FF: 8 buses, worst delay 213.5 ps, worst skew 4.9 ps, 0 failures
    check-clocks PASS SS: 5 of 5 clocks measured, worst insertion 302.6 ps, worst skew 33.6 ps, 0 failures
    check-clocks PASS FF: 5 of 5 clocks measured, worst insertion 179.3 ps, worst skew 19.1 ps, 0 failures
    check-reserved-tracks PASS: 0 of 7470 M7 shapes on a reserved track, 60563 routed nets, in 6_final
    own checks passed
    views check passed

The view read-back's output is the same, line for line, as that of the
models rewritten on the fourth run's build. The arcs that had failed:

.. code-block:: text

      corner port               arc        edge clock         model     flat difference
      slow   ctrl_in_valid      hold       rise core_clk      149.5    150.6       -1.1
      slow   ctrl_in_data[0]    hold       fall core_clk      154.4    155.6       -1.1
      slow   ctrl_in_data[0]    setup      rise core_clk      -73.0    -73.0       -0.0
      fast   ctrl_in_data[0]    hold       fall core_clk      112.2    112.5       -0.3

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourth run (419839d)
     - Fifth run (a3e9e38)
   * - sign-off checks failed
     - none (record, before ``--record``)
     - none
   * - own checks failed
     - views check, 4 arcs up to 6.0 ps over
     - none
   * - largest model arc difference
     - 6.0 ps
     - 1.1 ps
   * - setup slack, func SS
     - +24.6 ps
     - +24.6 ps
   * - hold slack, FF
     - +8.5 ps
     - +8.5 ps
   * - IR drop
     - 2.76%
     - 2.76%
   * - power
     - 110.0 mW
     - 110.0 mW

The release bars were not part of this run; they were run on the release
commit (*Release runs*). The typical corner still has no hand-off view.
