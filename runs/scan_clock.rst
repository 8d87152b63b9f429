scan_clk skew in shift
======================

The specification limits skew to 80 ps in each domain. In the shift mode
``scan_clk`` clocks every register and memory of the block through the
five clock switches, so it is one domain, but until release 1.1
``make check-clocks`` measured only ``core_clk`` and the lane clocks with
the functional constraints. This record covers the measurement, the cause
of the miss, the new ``scan_clk`` distribution and its figures.

Figures are late arrivals with the 5% derate at the register and memory
clock pins, in ps, read with the shift constraints, one corner a session,
on ``6_final`` with the extracted SPEF of the corner unless a stage with
placement estimates is named.

Measurement on release 1.1
--------------------------

``make check-clocks`` now runs a second pass with ``constraints/shift.sdc``
and ``CLOCK_MODE=shift`` at SS and FF. It measures ``scan_clk`` over every
register clock pin that the clock reaches and adds each memory clock pin
that carries it, prints the spread behind each switch, and fails above
80 ps. It also fails if ``scan_clk`` misses a register or memory clock pin
outside the switches' capture controllers. Run on the layout of release
1.1 (routed DEF byte for byte that of 324317a), it fails:

.. code-block:: text

      behind u_clock_mux_core             7516 sinks from   387.9 to   421.5,  33.6 apart
      behind g_lane[0].u_clock_mux         400 sinks from   255.9 to   277.7,  21.8 apart
      behind g_lane[1].u_clock_mux         400 sinks from   223.7 to   246.2,  22.5 apart
      behind g_lane[2].u_clock_mux         400 sinks from   223.4 to   240.3,  16.9 apart
      behind g_lane[3].u_clock_mux         400 sinks from   218.6 to   237.5,  18.9 apart
    FAIL scan_clk: skew 202.8 ps over 80
    check-clocks FAIL SS shift: 1 of 1 clocks measured, worst insertion 421.5 ps, worst skew 202.8 ps, 1 failures, on 6_final with parasitics from 6_final_slow.spef
      behind u_clock_mux_core             7516 sinks from   214.4 to   233.5,  19.1 apart
      behind g_lane[0].u_clock_mux         400 sinks from   141.5 to   155.6,  14.2 apart
      behind g_lane[1].u_clock_mux         400 sinks from   127.2 to   141.2,  14.0 apart
      behind g_lane[2].u_clock_mux         400 sinks from   124.0 to   134.0,  10.0 apart
      behind g_lane[3].u_clock_mux         400 sinks from   118.7 to   130.6,  11.9 apart
    FAIL scan_clk: skew 114.8 ps over 80
    check-clocks FAIL FF shift: 1 of 1 clocks measured, worst insertion 233.5 ps, worst skew 114.8 ps, 1 failures, on 6_final with parasitics from 6_final_fast.spef

An earlier reading of the same layout took the registers alone and found
185.9 ps at SS and 105.6 ps at FF. The check's figures are larger because
they include the four elastic buffers' write clock pins, which come about
19 ps (SS) before the lane registers behind the same switch. A run of the
check with the memory pins left out, made to compare, gave the earlier
reading exactly:

.. list-table::
   :header-rows: 1

   * - ``scan_clk`` on 1.1
     - Registers alone, SS
     - Check (registers and memories), SS
     - Registers alone, FF
     - Check, FF
   * - behind the core switch (7,516 pins)
     - 387.9 to 421.5
     - 387.9 to 421.5
     - 214.4 to 233.5
     - 214.4 to 233.5
   * - behind lane 0's switch
     - 274.8 to 277.7
     - 255.9 to 277.7
     - 152.8 to 155.6
     - 141.5 to 155.6
   * - behind lanes 1 to 3
     - 235.6 to 246.2
     - 218.6 to 246.2
     - 127.9 to 141.2
     - 118.7 to 141.2
   * - spread
     - 185.9
     - **202.8**
     - 105.6
     - **114.8**

That run, with the memory pins left out of both the measurement and the
reach test, also reported ``misses 4 outside the clock switches``, so the
reach test is seen to catch pins that ``scan_clk`` is not measured on.

The sign-off command's ``clock_skew_ns``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The command's figure ``clock_skew_ns`` was 0.178 on 1.1. Its timing report
for the shift mode at SS (``build/signoff/eggshell_cpr/timing/shift/SS``)
lists the clock arrival at each register clock pin. The largest spread of
any clock in any mode and corner is that of ``scan_clk`` in shift at SS,
over 9,098 register clock pins: from 216.0 ps at
``g_lane[3].u_lane_rx.wr_data[4]`` to 393.8 ps at
``g_lane[0].u_elastic_buffer.u_sync_wr_gray.stage1[0]`` (a first
synchronizer stage, which is clocked from the core switch), 177.8 ps
apart. Its arrivals are lower than the check's, which adds the late derate,
but the pair is the same kind: a lane register against a core register.
The same report gives 101.4 ps at FF and 128.9 ps at TT for ``scan_clk``,
and at most 17.6 ps for any functional clock.

Cause
-----

The switches' gates were not where the clocks needed them. At the clock
tree stage the tree builder moves each switch's functional gate and OR gate
to the root of its tree, beside the lane clock's pin at the west edge or
near the middle of the die for the core, and it builds nothing from
``scan_clk``, which the functional constraints hold low. The scan gates
stayed where placement had put them, in a group at x = 26 to 28 um:

.. code-block:: text

    instance                                     x, y (um)       drives the OR gate at
    u_clock_mux_core.u_scan_gate.u_icg           28.4,  24.3     57.3,  91.5
    g_lane[0].u_clock_mux.u_scan_gate.u_icg      25.7, 121.0     11.6, 155.0
    g_lane[1].u_clock_mux.u_scan_gate.u_icg      26.0, 120.7     11.7, 117.7
    g_lane[2].u_clock_mux.u_scan_gate.u_icg      26.6,  45.6     12.4,  52.1
    g_lane[3].u_clock_mux.u_scan_gate.u_icg      26.2,  24.0     12.2,  15.4

One BUFx4 at the ``scan_clk`` pin (55.9, 0.0) drove all five scan gates.
The core switch's ICGx1 then drove 70 um of wire to its OR gate; repair
later put a BUFx2 on it. At SS the scan edge reached the core switch's scan
gate at 69.8 ps and left it at 105.0 ps, where the functional clock leaves
its own gate at 65.5 ps. On top of that, a register behind the core switch
is 8 to 10 cells below it and one behind a lane switch 5 or 6. So with the
same edge at every switch, the lane registers came first, and the long
wire behind the core switch's scan gate made the gap larger.

Structure chosen
----------------

``flow/clock_tree.tcl`` makes three changes once the functional trees are
built, and the stage now loads both corners and both modes to size them.

1. Scan gates beside their switches. Each scan gate is set at its OR
   gate's place and legalized there, like the functional gate, so that no
   gate of the smallest size drives a long clock wire.
2. A root buffer at the pin. ``scan_clk`` gets a BUFx16f at its pin (the
   functional trees' root cell), which drives the trunk to the core
   switch's scan gate, 90 um away, like ``core_clk``'s own root buffer.
3. A delay chain to each lane switch. Each lane switch's scan gate is fed
   by a chain of BUFx4 from the root, spread evenly along the line from the
   root buffer to the gate. Its length is chosen from the late arrivals in
   the shift mode at SS and at FF, every tenth register and every memory
   behind the switch measured: two trial lengths (0 and 4) give a first
   guess, and then each lane's length moves one buffer at a time until
   both neighbours of the best have been measured. The best is the length
   whose registers, together with the core switch's, spread least at the
   worse corner, and at equal spreads the one whose middle lies nearest the
   core's. Both corners count because a chain of cells and the core's long
   wires do not slow alike from FF to SS.

Chosen on this layout: 3, 4, 5 and 6 buffers for lanes 0 to 3, 19 cells
with the root buffer. Lane 0 stands farthest from the pin, so its wire
gives the most delay and its chain is the shortest. The buffers are kept
from later repairs, and ``scan_clk`` stays free of the functional trees, so
no functional clock reaches a scan gate and no new crossing appears.

Other structures were weighed and not built. Tapping each lane switch's
scan input from a buffer inside the core tree would give the right delay
at both corners by construction, but the core tree carries ``core_clk`` in
the functional mode, so ``core_clk`` would reach the lane switches' clock
pins and load the functional tree. Moving the ``scan_clk`` pin is ruled out
because the pins are frozen. Delay chains alone, with the scan gates left
in place, would have had to delay the lanes to the core's 388 to 422 ps at
SS, behind the long wire of an ICGx1.

At the clock tree stage
-----------------------

The stage's own log, with placement estimates (every tenth register):

.. code-block:: text

    scan_clk, slow_shift: core registers from 321.5 to 356.5 ps
    scan_clk, fast_shift: core registers from 200.2 to 219.1 ps
    scan_clk, g_lane\[0\].u_clock_mux.u_scan_gate.u_icg on 0 buffers: registers from 291.9 to 313.4 ps (SS), 209.8 to 223.2 ps (FF), 64.6 ps together with the core at the worse corner
    scan_clk, g_lane\[3\].u_clock_mux.u_scan_gate.u_icg on 0 buffers: registers from 230.5 to 247.7 ps (SS), 153.3 to 163.3 ps (FF), 126.0 ps together with the core at the worse corner
    ...
    scan_clk, g_lane\[3\].u_clock_mux.u_scan_gate.u_icg on 6 buffers: registers from 332.8 to 350.0 ps (SS), 192.9 to 202.9 ps (FF), 35.0 ps together with the core at the worse corner
    scan_clk: 19 buffers from the pin to the lane switches, chains of 3 4 5 6

``make check-clocks`` on ``4_1_cts`` (placement estimates, every pin):

.. code-block:: text

    check-clocks PASS SS shift: 1 of 1 clocks measured, worst insertion 357.6 ps, worst skew 41.6 ps, 0 failures, on 4_1_cts with placement estimates
    check-clocks PASS FF shift: 1 of 1 clocks measured, worst insertion 218.1 ps, worst skew 24.8 ps, 0 failures, on 4_1_cts with placement estimates

These stage figures are from the clean build of the sixth whole sign-off
(the trial layout gave the same). Routed, the spread grew to 62.9 ps at
SS: the core switch's registers came about 40 ps earlier than the
estimates had them (310.5 against 351.1 ps at the latest), those of lanes
2 and 3 only 13 to 20 ps earlier. It stays within the limit at both
corners.

Results
-------

The final layout is that of 996cbc6, which also raises the hold repair
margin from 10 to 11 ps: with the new feeds and a margin of 10 (78acac8),
the routed worst hold at FF was +8.50 ps (8.498), 0.04 ps under release
1.1's +8.54 ps, on the same scan path in the derotator. The ``scan_clk``
arrivals of the two layouts differ by at most 2.2 ps, and their spreads
were 62.7 ps (SS) and 29.7 ps (FF) with the margin of 10. ``make check-clocks``
on the routed layout of 996cbc6:

.. code-block:: text

      behind u_clock_mux_core             7516 sinks from   276.3 to   310.5,  34.3 apart
      behind g_lane[0].u_clock_mux         400 sinks from   284.2 to   306.0,  21.8 apart
      behind g_lane[1].u_clock_mux         400 sinks from   300.8 to   323.6,  22.8 apart
      behind g_lane[2].u_clock_mux         400 sinks from   309.0 to   326.0,  17.0 apart
      behind g_lane[3].u_clock_mux         400 sinks from   320.5 to   339.1,  18.6 apart
    scan_clk reaches 9116 clock pins, misses 0 outside the clock switches
    check-clocks PASS SS shift: 1 of 1 clocks measured, worst insertion 339.1 ps, worst skew 62.9 ps, 0 failures, on 6_final with parasitics from 6_final_slow.spef
      behind u_clock_mux_core             7516 sinks from   165.6 to   185.5,  19.9 apart
      behind g_lane[0].u_clock_mux         400 sinks from   165.7 to   180.0,  14.3 apart
      behind g_lane[1].u_clock_mux         400 sinks from   172.9 to   186.9,  14.0 apart
      behind g_lane[2].u_clock_mux         400 sinks from   177.9 to   187.9,  10.0 apart
      behind g_lane[3].u_clock_mux         400 sinks from   183.9 to   195.4,  11.5 apart
    scan_clk reaches 9116 clock pins, misses 0 outside the clock switches
    check-clocks PASS FF shift: 1 of 1 clocks measured, worst insertion 195.4 ps, worst skew 29.8 ps, 0 failures, on 6_final with parasitics from 6_final_fast.spef

Before and after, each from a clean checkout built by ``make signoff``:
release 1.1 is the fifth whole sign-off (a3e9e38), and the new layout the
sixth (7d37eb4). Clock figures are ``make check-clocks``'s, Gray
figures ``make check-gray``'s, slack and cells the sign-off command's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - New layout
   * - ``scan_clk``, core switch, SS
     - 387.9 to 421.5
     - 276.3 to 310.5
   * - ``scan_clk``, lane switches 0 to 3, SS
     - 255.9 to 277.7, 223.7 to 246.2, 223.4 to 240.3, 218.6 to 237.5
     - 284.2 to 306.0, 300.8 to 323.6, 309.0 to 326.0, 320.5 to 339.1
   * - ``scan_clk`` spread, SS
     - **202.8**
     - 62.9
   * - ``scan_clk``, core switch, FF
     - 214.4 to 233.5
     - 165.6 to 185.5
   * - ``scan_clk``, lane switches 0 to 3, FF
     - 141.5 to 155.6, 127.2 to 141.2, 124.0 to 134.0, 118.7 to 130.6
     - 165.7 to 180.0, 172.9 to 186.9, 177.9 to 187.9, 183.9 to 195.4
   * - ``scan_clk`` spread, FF
     - **114.8**
     - 29.8
   * - ``core_clk`` insertion and skew, SS
     - 302.6, 33.6
     - 302.6, 34.3
   * - ``core_clk`` insertion and skew, FF
     - 179.3, 19.1
     - 179.7, 19.9
   * - lane clocks, largest insertion and skew, SS
     - 162.2, 22.5
     - 162.8, 22.8
   * - lane clocks, largest insertion and skew, FF
     - 94.0, 14.1
     - 94.0, 14.3
   * - setup slack, func and shift, SS
     - +24.6, +220.0
     - +29.6, +214.4
   * - hold slack, func and shift, FF
     - +8.5, +8.5
     - +9.7, +9.7
   * - Gray pointers, worst delay and skew, SS
     - 458.5, 7.6
     - 200.2, 24.3
   * - Gray pointers, worst delay and skew, FF
     - 213.5, 4.9
     - 94.6, 9.9
   * - sign-off ``clock_skew_ns`` and ``clock_latency_ns``
     - 0.178, 0.358
     - 0.041, 0.284
   * - placed cells (sign-off), cell area
     - 53,704, 8,193.7 um2
     - 53,810, 8,199.0 um2

On the new layout the command's ``clock_skew_ns`` is 0.041: still
``scan_clk`` in shift at SS, now from 271.9 ps at
``u_slicer.q_sin_high_24[52]`` (behind the core switch) to 312.9 ps at
``g_lane[3].u_elastic_buffer.wr_gray[3]`` (behind lane 3's). The largest
functional spread in its reports is 17.9 ps (``core_clk``, SS).

The functional trees are as they were: ``core_clk`` insertion at SS is the
same 302.6 ps, and every functional skew moved by under 1 ps.

The Gray pointer delays changed. In 1.1 the lane registers were clocked
well before the core's in shift, so the write pointers (lane to core),
which are same-clock paths in shift, needed hold buffers there: 360 to
460 ps of delay at SS. With the trees balanced those buffers are gone
(142 to 175 ps), while the read pointers (core to lane) now take the hold
padding that a balanced pair needs (142 to 200 ps, against 83 to 93 ps).
The skew of a bus grew to 24.3 ps at SS, against the 300 ps bound.

Not checked
-----------

- The chains are sized with placement estimates, and the routed spread at
  SS (62.9 ps) is 21.3 ps above the estimate at the clock tree stage. A layout whose routing moves the
  trees further apart could miss the limit with the same chain lengths; the
  check would then fail.
- ``scan_clk`` insertion has no limit in the specification, and none is
  checked.
- Memory clock timing rests on the macros' typical views and is an
  estimate.
