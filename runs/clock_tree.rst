Core clock insertion delay
==========================

The ``core_clk`` pin stands at the middle of the south edge, and its clock
switch (``u_clock_mux_core``, an ICG and an OR gate) is placed near the
middle of the die, where its 7,507 registers pull it. The tree builder makes
a tree on the pin's net, which reaches the switch and its capture flops, and
another behind the switch, with a BUFx16f root and BUFx4, BUFx8 and BUFx12f
cells in clusters of 24. The 14 memory clock pins on ``core_clk`` (ten
``fakeram_32x46`` and the read clocks of the four ``fakeregfile_64x64``)
and the four write clocks on the lane clocks are taken off before the tree
is built and hung on it afterwards.

Both whole sign-offs so far failed ``check-clocks`` at SS. In the second,
the latest clock pin of ``core_clk`` arrived 359.0 ps after the edge at the
pin, late arrival with the 5% derate, against the specification's limit of
350 ps. The memories set it, not the registers.

Figures below come from three builds in one build folder, each from
synthesis to GDS by ``make final``:

- *before*: 45fcdc4 as committed, rebuilt from an empty build folder;
- *first change*: 45fcdc4 with the trunk and memory branches below, but
  without the early feeds;
- *final*: 45fcdc4 with this change, early feeds included.

Clock figures are from ``make check-clocks`` and ``make clock-tree-report``
on ``6_final`` with the extracted SPEF of each corner. Slack is from
``signoff run signoff/eggshell_cpr.toml --only slack`` on the same layout.
The new report, ``flow/report_clock_tree.tcl``, lists the cells of each tree
by level and the paths to the first and last register and memory. Run on
``3_3_place``, which has no tree, it stops with ``report-clock-tree FAIL:
3_3_place has no built clock tree`` and a non-zero exit.

Tree before the change
----------------------

.. code-block:: text

    check-clocks FAIL SS: 5 of 5 clocks measured, worst insertion 361.8 ps, worst skew 59.4 ps, 1 failures, on 6_final with parasitics from 6_final_slow.spef
    check-clocks PASS FF: 5 of 5 clocks measured, worst insertion 208.9 ps, worst skew 36.2 ps, 0 failures, on 6_final with parasitics from 6_final_fast.spef

A register is 9 to 11 cells from the pin and a memory 10 to 11. The path to
the latest memory, at SS (arrival at each cell's output):

.. code-block:: text

    level cell                         x, y (um)  out (ps) fanout net (um)  instance
        0 BUFx16f_ASAP7_75t_L       56.5     1.1      30.5      1     88.6  clkbuf_0_core_clk
        1 BUFx12f_ASAP7_75t_L       59.2    88.0      60.3      2      1.8  clkbuf_leaf_0_core_clk
        2 ICGx1_ASAP7_75t_R         58.2    88.3      81.9      1      1.4  u_clock_mux_core.u_func_gate.u_icg
        3 OR2x2_ASAP7_75t_SL        60.2    88.0     105.5      1      1.2  _055177_
        4 BUFx16f_ASAP7_75t_L       59.6    88.6     137.4      7    195.4  clkbuf_0__010391_
        5 BUFx12f_ASAP7_75t_L       65.4    62.9     178.2      5    102.6  clkbuf_leaf_1__010391_
        6 BUFx4_ASAP7_75t_L         67.2    67.2     213.0      1      3.5  clkbuf_2_1_0__010391_
        7 BUFx4_ASAP7_75t_L         67.4    70.7     239.5      1      0.2  clkbuf_3_6_0__010391_
        8 BUFx8_ASAP7_75t_L         67.9    70.7     278.5     10    141.1  clkbuf_4_6__f__010391_
        9 BUFx4_ASAP7_75t_L        102.8   102.9     360.1      1      0.8  clkbuf_memory_15

Each memory had a copy of a leaf buffer (BUFx4 or BUFx8) standing at its
clock pin and hung on the output net of a pre-leaf buffer. All six
symbol-delay memories picked ``clkbuf_4_6__f__010391_``, a BUFx8 31 to 67 um
away, because it was the nearest one whose leaves were within 10 ps of the
median. Its net then carried 141 um of wire and ten loads. Each copy saw a
slow edge at the end of that wire and drove a memory clock pin of 25 fF,
which is as much load as about fifty register clock pins, so the memories
came 82 ps after that net, at 360 to 362 ps. The four leaves that shared
the net came late too, and their registers (319 to 327 ps) were the latest
registers of the tree. The bulk of the registers ended near 317 ps.

The trunk from the pin to the switch is 88.6 um. The buffer at the pin
drives it, and the tree builder puts a BUFx12f at its far end that drives
nothing but the switch's gate and the delay cells towards the switch's
capture flops. That repeater sits on every path of the clock.

The lane trees are five or six cells deep and have no such repeater,
because each lane switch stands beside its pin.

Change
------

``flow/clock_tree.tcl`` makes three changes after the tree is built.

Trunk. Where the buffer at a clock pin drives a single buffer, that
repeater is taken out and its loads join the trunk. Only the core trunk has
one. The BUFx16f at the pin then drives the 89 um to the switch itself, and
the switch's output comes 16 ps earlier (89.4 against 105.5 ps at SS). In
the final build the trunk is routed on M7 for 87 of its 89 um.

Memory branches. Each memory gets a copy of a whole register branch instead
of a leaf. A feed buffer (BUFx16f) stands beside a pre-leaf buffer and
shares its input net, and a leaf (BUFx12f) stands beside each memory clock
pin. The feed alone drives the long wire, so no register branch carries it.
Memories that pick the same pre-leaf buffer share one feed. In a first
trial with a feed for each memory, the six symbol-delay feeds loaded the
input net of their branch, driven there by a BUFx4, and that BUFx4's output
came at 254.6 ps instead of 237.5 ps with one shared feed (clock tree stage,
placement estimates, SS). The feed and leaf buffers are kept from later
repairs.

Early feeds. After the memory buffers are in, the memories are timed with
placement estimates. A feed whose memories arrive later than the median
register of its tree moves up one buffer, beside the buffer that drove its
input, until they arrive no later than that median. These arrivals are
midway between early and late. In the final build
only the symbol-delay feed moved, one level up, from 294.7 ps against a
median of 281.1 ps.

.. code-block:: text

    core_clk: repeater clkbuf_leaf_0_core_clk (BUFx12f_ASAP7_75t_L) taken off the trunk, 2 loads moved up
    clkbuf_memory_feed_11: memories at 294.7 ps against a median of 281.1 ps, moved up beside clkbuf_3_6_0__010391_

New settings in ``flow/settings.tcl`` are ``memory_feed_buffer`` and
``memory_clock_buffer``. The tree builder's own options are unchanged.

Tree after the change
---------------------

.. code-block:: text

    check-clocks PASS SS: 5 of 5 clocks measured, worst insertion 300.4 ps, worst skew 24.7 ps, 0 failures, on 6_final with parasitics from 6_final_slow.spef
    check-clocks PASS FF: 5 of 5 clocks measured, worst insertion 178.1 ps, worst skew 15.7 ps, 0 failures, on 6_final with parasitics from 6_final_fast.spef

A register is now 8 to 10 cells from the pin and a memory 8 to 10. The
memories arrive at 276 to 290 ps, at or before the registers (286 to
300 ps), and a register sets the insertion delay. The symbol-delay memories
come first, at 276 to 280 ps. The path to the first of them, at SS:

.. code-block:: text

    level cell                         x, y (um)  out (ps) fanout net (um)  instance
        0 BUFx16f_ASAP7_75t_L       56.5     1.1      30.5      2     89.5  clkbuf_0_core_clk
        1 ICGx1_ASAP7_75t_R         58.2    88.3      65.5      1      1.4  u_clock_mux_core.u_func_gate.u_icg
        2 OR2x2_ASAP7_75t_SL        60.2    88.0      89.4      1      1.2  _055177_
        3 BUFx16f_ASAP7_75t_L       59.6    88.6     121.3      7    195.3  clkbuf_0__010391_
        4 BUFx12f_ASAP7_75t_L       65.4    62.9     162.1      5    102.7  clkbuf_leaf_1__010391_
        5 BUFx4_ASAP7_75t_L         67.2    67.2     200.5      2      3.8  clkbuf_2_1_0__010391_
        6 BUFx16f_ASAP7_75t_L       67.4    70.7     227.8      6     92.1  clkbuf_memory_feed_11
        7 BUFx12f_ASAP7_75t_L       88.8    80.5     273.9      1      0.7  clkbuf_memory_14

Results
-------

Clock figures are at ``6_final`` with extracted parasitics, in ps, late
arrival with the derates. Slack is the sign-off command's, worst over the
paths of that mode and corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - First change
     - Final
   * - ``core_clk`` insertion, SS
     - **361.8**
     - 308.8
     - 300.4
   * - registers, first and last, SS
     - 302.5, 327.2
     - 287.9, 301.6
     - 286.2, 300.4
   * - memories, first and last, SS
     - 315.8, 361.8
     - 285.4, 308.8
     - 275.6, 289.9
   * - ``core_clk`` skew, SS
     - 59.4
     - 23.4
     - 24.7
   * - ``core_clk`` insertion and skew, FF
     - 208.9, 36.2
     - 185.8, 22.7
     - 178.1, 15.7
   * - lane clocks, largest insertion and skew, SS
     - 157.9, 5.1
     - 162.0, 11.5
     - 162.4, 11.3
   * - lane clocks, largest insertion and skew, FF
     - 91.5, 3.8
     - 93.7, 7.0
     - 94.2, 7.2
   * - cells from the pin to a register, to a memory
     - 9 to 11, 10 to 11
     - 8 to 10, 9 to 10
     - 8 to 10, 8 to 10
   * - setup slack, func, SS
     - +32.1
     - +24.5
     - +22.9
   * - hold slack, func, FF
     - +7.8
     - +8.3
     - +8.7
   * - hold slack, shift, FF
     - +8.8
     - +8.3
     - +8.7
   * - cells at ``6_final``
     - 57,936
     - 57,513
     - 57,431

The lane trees gained 4 to 9 ps, because each lane's write-clock feed
hangs on the output of the lane switch's OR gate, beside the lane root.
They stay far below the limit.

The worst setup path of each build runs from register to register (in
``u_bps_search``, ``u_slicer`` and ``u_bps_window``), and none touches a
memory. We did not trace the 9 ps lost against the build before the change
further. Each build repairs setup and hold afresh behind the tree, and the
removed trunk repeater was common to launch and capture, so it cost no
setup slack and its removal gains none.

The earlier memory clocks move slack between the memories' paths. These
figures were read from each build's own SPEF files in a separate timing
session:

.. list-table::
   :header-rows: 1

   * - Memory paths, worst slack (ps)
     - Before
     - Final
   * - setup into the memories, SS
     - 123.3
     - 112.1
   * - setup out of the memories, SS
     - 355.4
     - 432.6
   * - hold into the memories, FF
     - 13.5
     - 13.3
   * - hold out of the memories, FF
     - 185.9
     - 175.4

The sign-off command's clock and electrical checks also pass on the final
layout (``signoff run signoff/eggshell_cpr.toml --only clocks,electrical``):

.. code-block:: text

    PASS  electrical   13 of 13 items passed, 345 s
    PASS  clocks       22 of 22 items passed, 1161 s

The largest clock-pin slew at TT is 30.5 ps against 60 ps, and the port
registers of ``core_clk`` stand at most 7.7 ps from their mean. The
command's figure ``clock_latency_ns`` (0.355) is the mean arrival of
``scan_clk`` in the shift mode at SS. That clock
reaches the core and lane trees through the five switches' scan gates from
one BUFx4 at its pin. The specification's insertion limit names
``core_clk`` and the lane clocks, which ``check-clocks`` measures. Read by
hand at SS with the shift constraints, ``scan_clk`` arrives at 232 to
419 ps on the final build (226 to 465 ps before). We did not trace which
clock gives ``clock_skew_ns`` (0.178) here; it was traced later to
``scan_clk`` in shift at SS (run record *scan_clk skew in shift*), which
missed the specification's 80 ps skew until release 1.2.

Not checked
-----------

- No whole sign-off was run on the final layout, only the slack, clock and
  electrical checks.
- ``check-clocks`` counted each register-file macro once, on ``core_clk``,
  so the write clock pins of the four elastic buffers were in no lane
  clock's figures above. Read by hand at SS, they arrive at 139.8 to
  142.9 ps on the final build (160.2 to 163.8 ps before), against lane
  registers at 149 to 162 ps. The check now adds every macro clock pin to
  the domain of its clock (commit cce1e94).
- Memory clock timing rests on the macros' typical views and is an
  estimate.
