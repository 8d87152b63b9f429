First whole sign-off
====================

``make signoff`` rebuilt the block from a clean checkout of 0404510 and ran
the whole sign-off command on it. Timing, electrical limits, routing,
equivalence, the RTL match, the bench on the RTL and both netlists,
coverage, mutants and power all passed in both modes at SS and FF. Six
checks failed:

.. code-block:: text

    FAIL  structure    5 of 6 items passed, 93 s
            fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": ctrl_in_data[18], ctrl_in_data[19]
    FAIL  crossings    1 of 2 items passed, 248 s
            fail unlisted/func: 1643 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to u_symbol_delay.write_count[5] (core_clk), ...
    FAIL  lvs          1 of 3 items passed, 364 s
            fail gds/cells: 349562 cells differ between the GDS and the database: FILLER_101_1020 (FILLER_ASAP7_75t_R) is not at its place in the GDS, ...
    FAIL  drc          2 of 32 items passed, 904 s
            fail rule/ACTIVE.S.2A: 4212 of 'Min. horizontal spacing between ACTIVE layers forming source/drain regions ...'
    FAIL  ir           0 of 2 items passed, 1038 s
            fail drop/VDD: 4.304 % (at most 3), 30.1 mV at u_symbol_delay.g_bank[0].g_macro[1].u_sram.u_macro (93.026, 85.008)
    SIGNOFF FAIL eggshell_cpr (not signed off): 23 passed; failed: structure, crossings, ir, drc, lvs, record

.. code-block:: text

    figures: synth_cells=48074 die_area_um2=18650 core_area_um2=17832 cell_area_um2=8286.5 power_mw=110.16
             period_ns=0.909 setup_slack_ns=0.018826 hold_slack_ns=0.008667 max_delays_ns=0.8

Causes and fixes, each in its own commit after this run:

- structure: bits 18 and 19 of the request word are reserved header bits
  that no register's data reaches. They are listed as unread inputs with
  that reason.
- crossings: apart from the Gray pointers and the reset status, which only
  needed their entries, 1,331 of the crossings were the core reset pin
  reaching ordinary registers. The reset synchronizer's second stage was
  cleared asynchronously and drove the synchronous resets of the whole
  domain, so an assertion reached thousands of flops at any moment of the
  cycle. A third, plain stage now retimes the assertion (an RTL change), and
  the reset crossings are listed.
- lvs and drc: the GDS stream had read only the technology abstract, so it
  did not know the cells' outlines and put every flipped cell one row below
  its place. The diffusion spacing faults came from the same misplaced
  rows. The stream now reads the cell and macro abstracts.
- ir: the worst drop sat at the symbol-delay memories, 1.9 points below the
  cells beside them, because one core M5 strap crossed each memory. The
  memories now get M5 straps at a fifth of the core pitch.
- record: no ``runs/signoff.csv`` had been written yet.

The project's own checks on the same layout:

.. code-block:: text

    check-scan PASS build/eggshell_cpr/6_final.v: 16 chains of 393 to 624 flops, 9059 flops in place, two capture pulses per running clock
    check-xprop PASS rtl/files.f: 2190 core cycles checked, 1022 groups and 126 responses out, three resets
    check-slvt PASS: SLVT share within 32 % in 2 netlists
    check-gray PASS SS: 8 buses, worst delay 481.1 ps, worst skew 27.3 ps, 0 failures, on 6_final with parasitics from 6_final_slow.spef
    check-gray PASS FF: 8 buses, worst delay 223.6 ps, worst skew 10.9 ps, 0 failures, on 6_final with parasitics from 6_final_fast.spef
    check-clocks FAIL SS: 5 of 5 clocks measured, worst insertion 362.9 ps, worst skew 53.3 ps, 1 failures, on 6_final with parasitics from 6_final_slow.spef
    check-clocks PASS FF: 5 of 5 clocks measured, worst insertion 208.7 ps, worst skew 34.2 ps, 0 failures, on 6_final with parasitics from 6_final_fast.spef

``check-outline`` failed only because it could not read a settings list that
runs over two lines; that was fixed in the check. The core_clk insertion
delay at SS, counted with the 5% late derate and including the memories'
clock pins, is 362.9 ps against 350 ps.
