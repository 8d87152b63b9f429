Supply grid
===========

Release 1.4's static drop is 19.28 mV, 2.75% of the 0.7 V supply, and the
specification's 3% is counted at the cells. The chip's grid from the bumps
down to the block's M9 straps adds its own drop to the block's, so the two
levels share the 3%: the block takes at most 2.0% (14.0 mV) and the chip
keeps 1.0% (7.0 mV), as *Eggshell-CPR plan*, section Power grid, derives.
This run record finds where release 1.4's drop builds up, describes the
change that brought it within the block's share in metal alone, on release
1.4's routed database, and gives the figures before and after. The result
is release 1.5's layout, built by ``make GRID=1`` into
``build/eggshell_cpr_grid`` and signed off with
``signoff/eggshell_cpr_grid.toml``, whose ``[[goal]]`` holds
``ir_drop_pct`` to at most 2.0.

Unless another run is named, release 1.4's figures come from the whole
sign-off of ``signoff/eggshell_cpr_power.toml`` on the layout that
``make POWER=1 final`` rebuilt from commit 8aa374d (routed DEF md5
e6a2f8ba, as in its release run). That run ended in SIGNOFF FAIL with 29
checks passed: ``goals`` open on the pending logic-power item, and
``rebuilt`` failed because the views had not been built before it; its
``record`` check passed 22 of 22, so its figures equal the recorded ones.
Release 1.5's figures come from the whole sign-off of
``signoff/eggshell_cpr_grid.toml`` on the layout that ``make GRID=1
views`` built from commit f1e757f (30 checks passed, ``goals`` among them;
``record`` failed since the file had no row for the new configuration
yet), and from the ``--record`` run that followed on the same layout. The
own checks ran with ``make POWER=1 own-checks`` and ``make GRID=1
own-checks`` on the same builds.

Where release 1.4's drop is
---------------------------

``scripts/ir_breakdown.py`` (``make POWER=1 ir-breakdown``) reads the ir
check's files of a sign-off run: the voltage of every instance pin
(``ir/NET.voltage.csv``), the current of every piece of the grid
(``ir/NET.current.csv``) and the inputs that the check states in
``ir/NET.tcl`` (the supply, each instance's power, the layer and cut
resistances and the feed rectangles on M9). The files give no resistances,
so ``flow/ir_network.tcl`` reads the layout that the run analysed with
those inputs, solves the same grid with OpenROAD and writes it as a SPICE
deck. Its currents came out byte for byte equal to the run's, so the
deck's resistors are those of the run's pieces, and the script matches
every piece to its resistor. The drop across a piece is its current times
its resistance; the least sum of these from a feed to a pin is the pin's
drop, and the path that gives it is the way the current comes. For both
nets the sum equalled the run's drop at the worst pin within 0.004 mV. The
script judges nothing. Its tests (``scripts/test_ir_breakdown.py``, run by
CI) give it a made-up grid and eight broken copies, each of which it must
reject; all eight were rejected.

Both nets have their worst pin at the same memory,
``u_symbol_delay.g_bank[1].g_macro[1]``, the middle one of the right-hand
column of the six symbol delay memories at the east edge, which stand
abutted two wide and three high. The 14 memories draw 72.4 of the 108.6 mW
and take it at their own M4 stripes, so the drop is worst where six of
them stand together. The analysis takes each memory's current at one node
in the middle of each of its M4 stripes. Along the path from the M9 pins
(mV, with the share of the worst pin's drop):

.. list-table::
   :header-rows: 1

   * - Part of the grid
     - VDD, release 1.4
     - VSS, release 1.4
   * - M9 and M8 meshes, with their cuts
     - 2.350 (12.2%)
     - 0.885 (4.8%)
   * - M7 stitches and their cuts, M8 to M6
     - 14.318 (74.3%)
     - 7.163 (39.2%)
   * - M6 and M5 straps, with their cuts
     - 1.392 (7.2%)
     - 5.429 (29.7%)
   * - M5 to the memories' M4 stripes
     - 1.219 (6.3%)
     - 4.777 (26.2%)
   * - via stacks, M2 and M1 rails
     - 0
     - 0
   * - worst pin
     - 19.283 mV (2.755%)
     - 18.257 mV (2.608%)

On VDD the path takes 13.294 mV in four pieces of one M7 stitch: the
current enters the stitch from the M8 strap and runs about 5 um along it
to the M6 strap that lies under the other net's M8 strap. A single-track
stitch is 0.032 um wide, 12.5 ohms a micron. On VSS the path goes down the
stitch's stacked cuts, where the M6-M7 cut array alone takes 4.721 mV at
2.3 mA, then along 2 um of M6 strap (4.754 mV at 1.8 mA) and into the
memory's M4 stripes. Within a 10.8 um square around the worst pin, two
stitches of each net carry current, and all of it, 6.7 mA on VDD and
6.5 mA on VSS, passes through 12 pieces of M7-M8 cuts and 4 of M6-M7 cuts.

*Eggshell-CPR plan*, section Power grid, said that the stitch pitch sets
the drop most. The figures confirm it at this power: the stitches and
their cuts take 74% of the worse net's drop and 39% of the other's, and
with the M6 strap between two stitches they carry all the current of the
memories. The M2 and M1 rails and the via stacks to them take nothing at
the worst pin, since the memories' current never enters them.

The feed currents show the same: of each net's 155.2 mA, the M9 strap over
the symbol delay memories gives 29.8 mA (VDD, x 99.928 um) and the one
over the west memories 33.0 mA (VSS, x 8.128 um), against 8 to 11 mA for
the straps over logic alone.

.. image:: ir_drop_release_1_4.png
   :alt: Static drop of VDD over release 1.4's block, from dark blue (none) to red (19.28 mV)

The picture gives the largest VDD drop of the pins in each micron square
(``make POWER=1 ir-breakdown``, from the sign-off run named above): dark
blue for none, red for 19.28 mV, white where no pin stands, with the
memories' middle nodes as dots and the worst pin boxed.

The change
----------

The breakdown points at the stitches and their cuts on both nets, and at
the M6 strap between two stitches on VSS, which more stitches shorten as
well. ``flow/grid.tcl`` (stage ``8_1_grid``) adds stitches so that each
net has one every 1.344 um (7 periods of three tracks) where it had one
every 5.376 um: 57 new stitches for each net, each a copy of the net's
first stitch moved along x, with the same 32 M6-M7 and 16 M7-M8 cut
arrays where it crosses the net's M6 straps and M8 straps. Every copy
stands on the same track of its period as the first, so none touches a
reserved track, and the reserved-track check, which now holds the supply
wires too, passes (13,574 M7 shapes, 7,546 of them the supply's). 5,586
supply shapes were added; no M9 shape changed, and no cell was added,
removed, moved or resized, fill included. A quarter of the pitch gives
each stitch about a quarter of the current, and the M7 tracks were little
used: signal wires on M7 came to 15.8 mm, of about 190 mm of M7 track open
to signals.

``flow/grid_route.tcl`` (stage ``8_2_grid_route``) takes the wires off
the 146 signal nets that had an M7 wire or via closer than the M7 spacing
to a supply shape, and the router draws them again (incremental global
route, then detailed route, which ended with no violation in under a
minute). Sign-off's ``frozen`` counts 202 rerouted nets, since the router
also moved some neighbours.

Before routing, ``make GRID=1 grid-ir`` judged the change: it reads the
new stage as a DEF into OpenROAD with the inputs of release 1.4's ir check
and solves the grid as that check does. On release 1.4's own layout it
gives the check's figure exactly (19.300 mV on VDD). It put the new grid
at 8.996 mV on VDD and 9.371 mV on VSS, which the sign-off then gave to the
microvolt, the signal wires being no part of the grid. The layout tool's
own analysis reads its database with another grid model and gave 23.4 and
25.6 mV on release 1.4's layout, a fifth to two fifths over the sign-off,
so it was not used to judge.

Attempts
--------

One attempt was made, and it met the goal with a third of the share to
spare. Widening the M8 mesh and denser straps over the memories, which the
remaining breakdown still points at, were not tried; see below.

After the change
----------------

The same breakdown of release 1.5's sign-off (``make GRID=1
ir-breakdown``):

.. list-table::
   :header-rows: 1

   * - Part of the grid
     - VDD, release 1.5
     - VSS, release 1.5
   * - M9 and M8 meshes, with their cuts
     - 2.286 (25.4%)
     - 0.352 (3.8%)
   * - M7 stitches and their cuts, M8 to M6
     - 2.962 (32.9%)
     - 7.157 (76.4%)
   * - M6 and M5 straps, with their cuts
     - 0.693 (7.7%)
     - 0.782 (8.3%)
   * - M5 to the memories' M4 stripes
     - 3.054 (33.9%)
     - 1.078 (11.5%)
   * - worst pin
     - 8.996 mV (1.285%) at ``u_symbol_delay.g_bank[0].g_macro[1]``
     - 9.371 mV (1.339%) at ``u_symbol_delay.g_bank[1].g_macro[1]``

VSS is now the worse net. Its path still runs 6.3 mV along one stitch
piece of about 5 um at 0.1 mA, from an M8 strap to the M6 strap under the
other net's M8 strap: each M6 strap of a net lies under an M8 strap of the
net or under one of the other net, and the second half are fed along the
stitches. Within 10.8 um of the worst pin, 8 stitches of each net now
carry current, through 48 pieces of M7-M8 cuts and 16 of M6-M7 cuts. The
feed currents are as before: 30.1 mA from the VDD strap at x 99.928 um and
35.9 mA from the VSS strap at x 8.128 um.

.. image:: ir_drop_release_1_5.png
   :alt: Static drop of VSS over release 1.5's block, from dark blue (none) to red (9.37 mV)

The picture is drawn as the first, for VSS, the worse net of release 1.5,
with red for 9.37 mV.

Figures before and after
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - static drop, worse net (sign-off ``ir_drop_pct``, ``ir_drop_mv``)
     - 2.755%, 19.283 mV (VDD)
     - 1.339%, 9.371 mV (VSS)
   * - VDD drop and its worst pin
     - 19.283 mV, ``u_symbol_delay.g_bank[1].g_macro[1]``
     - 8.996 mV, ``u_symbol_delay.g_bank[0].g_macro[1]``
   * - VSS drop and its worst pin
     - 18.257 mV, ``u_symbol_delay.g_bank[1].g_macro[1]``
     - 9.371 mV, ``u_symbol_delay.g_bank[1].g_macro[1]``
   * - M7 stitches of each net
     - 20, every 5.376 um
     - 77, every 1.344 um
   * - setup slack, func and shift at SS
     - +16.7 ps, +121.8 ps
     - +16.0 ps, +120.9 ps
   * - hold slack, func at SS, both modes at FF
     - +29.7 ps, +8.9 ps
     - +29.8 ps, +8.9 ps
   * - ``core_clk`` insertion and skew at SS (own check)
     - 316.4 ps, 48.2 ps
     - 318.5 ps, 48.8 ps
   * - lane clocks' insertion and skew at SS, worst (own check)
     - 164.5 ps, 24.5 ps
     - 164.8 ps, 24.6 ps
   * - ``scan_clk`` skew in shift, SS and FF (own check)
     - 62.7 ps, 29.7 ps
     - 62.6 ps, 29.5 ps
   * - clock pin slew at TT (sign-off ``clock_slew_ps``)
     - 31.4 ps
     - 31.4 ps
   * - power (``power_mw``, of it ``macro_power_mw``)
     - 108.640 mW, 72.440 mW
     - 108.659 mW, 72.441 mW
   * - wire capacitance at TT
     - 36.70 pF
     - 36.91 pF
   * - signal wire length, vias
     - 259,044 um, 480,130
     - 258,904 um, 479,125
   * - signal wire on M5, M6, M7
     - 44,604 um, 20,855 um, 15,806 um
     - 45,072 um, 20,193 um, 14,813 um
   * - nets rerouted (sign-off ``frozen``)
     - 5,682 (the power recovery)
     - 202
   * - cells added, removed, resized, moved
     - 792, 1,973, 14,528, 0 (the power recovery)
     - 0, 0, 0, 0
   * - router violations, deck violations
     - 0, 0
     - 0, 0
   * - deck markers in rules that stock blocks break too (not judged)
     - 19,364
     - 26,738
   * - Gray pointer buses, SS (own check)
     - 205.5 ps, 24.1 ps
     - 205.5 ps, 24.1 ps
   * - SLVT share of the final netlist (own check)
     - 9.8%
     - 9.8%

Setup lost 0.7 ps and the ``core_clk`` tree 2.1 ps of insertion: the
rerouted nets and the new stitches beside signal wires on M7 add 0.2 pF of
wire capacitance. The rerouted wire moved from M7 and M6 (1.7 mm less) to
M5, M4 and M3 (1.4 mm more). The deck's markers in the rules that stock
blocks break too grew by 7,374 on the 40 windows that the deck ran, all of
them in V7.M8.AUX.2, which went from 2,739 to 10,253 with four times the
M7-M8 cut arrays (V5.M6.AUX.2 fell from 3,123 to 3,007 and M4.S.5 from 644
to 620; the other rules are unchanged). Those rules are not judged, and
the deck found no violation in the others.

Whole sign-off lines
--------------------

Release 1.5, ``signoff run signoff/eggshell_cpr_grid.toml --record`` on the
layout built from f1e757f, after the first whole run below; it wrote the
configuration's 19 rows of ``runs/signoff.csv``::

    PASS  frozen       7 of 7 items passed
    PASS  slack        45 of 45 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        3 of 3 items passed
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=108.66 ... setup_slack_ns=0.015994 hold_slack_ns=0.008895 ...
    SIGNOFF PASS eggshell_cpr_grid: 30 passed; not applicable: antenna, levels, faults, record

The first whole run, ``signoff run signoff/eggshell_cpr_grid.toml`` on the
same layout::

    PASS  frozen       7 of 7 items passed
    PASS  slack        45 of 45 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  goals        3 of 3 items passed
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for eggshell_cpr_grid: run once with --record, and commit it
    figures: ... power_mw=108.66 ... setup_slack_ns=0.015994 hold_slack_ns=0.008895 ...
    SIGNOFF FAIL eggshell_cpr_grid (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

Views
-----

``make GRID=1 views`` built the views of release 1.5. The abstract is
release 1.4's byte for byte, and ``make GRID=1 check-abstract-pins`` found
its 483 pins with 501 shapes and its size equal to release 1.4's
committed abstract. ``make GRID=1 views-check``, against the ``--record``
run's report, read the views back at sign-off's slack within 0.1 ps in
both modes at both corners, and the models' port arcs within 0.7 ps of
flat timing. The models are committed in ``views/grid/``. Their tables
differ from release 1.4's in many entries, after the rerouted nets and the
stitches beside signal wires; how far each arc moved was not tabulated.

What was not checked
--------------------

- Dynamic drop, and the drop at the slow corner's power: the ir check is
  static, at the typical corner's power on the sustained workload.
- Current density: the kit gives no limits, and no check of our own was
  made of the currents in ``ir/NET.current.csv``. The largest current in
  one piece was 3.7 mA in release 1.4, in an M6-M7 cut array of a stitch
  over the symbol delay memories, and is 2.9 mA in release 1.5, in the M8
  mesh over the same memories.
- The memories' own grids: the analysis takes each memory's current at one
  node of each M4 stripe, and their power is what their Liberty views and
  the limits state.
- The chip's grid: the 1.0% share is its budget, not a figure of ours.
- Wider M8 straps and denser M5 or M6 straps over the memories, which the
  breakdown after the change still points at (M8 mesh 25% of VDD's drop,
  the memories' M4 stripes 34%), were not tried, since the goal was met.
