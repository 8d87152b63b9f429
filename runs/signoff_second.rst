Second whole sign-off
=====================

After the fixes that the first whole run called for (the reset
synchronizers' third stage, the GDS stream, denser M5 straps over the
memories and the sign-off entries for crossings and reserved bits), the
block was rebuilt from a clean checkout of 0d708d4 and the whole sign-off
was run again with ``--record``, which wrote ``runs/signoff.csv``.

.. code-block:: text

    PASS  lvs          7 of 7 items passed, 484 s
    PASS  drc          3 of 3 items passed, 842 s
    PASS  ir           2 of 2 items passed, 999 s
    FAIL  crossings    4 of 5 items passed, 227 s
            fail reset/core_rst_n: lane0_rst_n to g_lane[0].u_elastic_buffer.rd_ptr_seen[0]: stage 1 of 2
            (g_lane[0].u_elastic_buffer.rd_ptr_seen[0]) must feed one flip-flop of its own clock and nothing else, ...
    SIGNOFF FAIL eggshell_cpr (not signed off): 27 passed; failed: crossings; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First run (0404510)
     - Second run (0d708d4)
   * - checks failed
     - structure, crossings, ir, drc, lvs, record
     - crossings
   * - setup slack, worst mode and corner
     - 18.8 ps
     - 22.5 ps
   * - hold slack, worst mode and corner
     - 8.7 ps
     - 4.5 ps (shift, FF)
   * - static IR drop
     - 4.30%
     - 2.77%
   * - DRC markers beyond a stock block's
     - 30 rules
     - 0
   * - synthesized cells
     - 48,074
     - 48,606
   * - power on the workload, TT
     - 110.2 mW
     - 110.3 mW

The Gray pointers and reset status now pass the crossing check. What is
left is structural. In the synthesized netlist each reset synchronizer's
scan bypass (``scan_mode ? pin : stage3``) has been merged with the OR and
AND of the synchronous resets behind it into one OA222 gate that takes the
inverted pin on two inputs. Holding ``scan_mode`` at 0 no longer cuts the
pin off there, so the check sees the raw reset reach 226 registers beyond
the synchronizer. A run of the crossing check alone with ``scan_mode`` also
held by the configuration gave the same result. The bypass needs to stay a
cell of its own (kept through synthesis), which is left open in the
pending list.

The project's own checks on the same layout:

.. code-block:: text

    check-scan PASS build/eggshell_cpr/6_final.v: 16 chains of 393 to 624 flops, 9059 flops in place, two capture pulses per running clock
    check-xprop PASS rtl/files.f: 2190 core cycles checked, 1026 groups and 125 responses out, three resets
    check-slvt PASS: SLVT share within 32 % in 2 netlists
    check-gray PASS SS: 8 buses, worst delay 494.5 ps, worst skew 15.5 ps, 0 failures, on 6_final with parasitics from 6_final_slow.spef
    check-gray PASS FF: 8 buses, worst delay 229.8 ps, worst skew 7.3 ps, 0 failures, on 6_final with parasitics from 6_final_fast.spef
    check-clocks FAIL SS: 5 of 5 clocks measured, worst insertion 359.0 ps, worst skew 57.5 ps, 1 failures, on 6_final with parasitics from 6_final_slow.spef
    check-clocks PASS FF: 5 of 5 clocks measured, worst insertion 211.6 ps, worst skew 39.7 ps, 0 failures, on 6_final with parasitics from 6_final_fast.spef
    check-reserved-tracks PASS: 0 of 6968 M7 shapes on a reserved track, 62662 routed nets, in 6_final

The core clock's insertion delay at SS is counted at the latest clock pin
with the 5% late derate. The registers end at 306 ps; the symbol-delay
memories, which hang on copies of leaf buffers, set the 359.0 ps. A shorter
core tree or earlier feeds for the memories is the next step.
