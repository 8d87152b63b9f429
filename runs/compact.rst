Compact derivative
==================

The chip's floorplan asks for a derivative of the block in a die of at most
16,085 um2, 85% of the 18,923.7 um2 of releases 1.0 to 1.5, so that the two
instances of the receiver take less room. Release 2.0 is that derivative: a
new layout of release 1.3.1's function from synthesis to GDS, built by
``make COMPACT=1`` into ``build/eggshell_cpr_compact`` and signed off with
``signoff/eggshell_cpr_compact.toml``. *Eggshell-CPR plan*, section Compact
derivative, derives its outline, regions, pins and grid, and *Design
review*, section Compact derivative, lists what the review of that plan
found before the first layout run.

Unless another run is named, the figures here come from the layout that
``make COMPACT=1 views`` built from commit 53ba0e3 (routed DEF md5
4f78603a), the whole sign-off of ``signoff/eggshell_cpr_compact.toml``
with ``--record`` on it, which ended in SIGNOFF PASS, and ``make COMPACT=1
own-checks`` on the same build. Release 1.5's figures are those of its run
record, *Supply grid*.

Outline
-------

The synthesis of the patched RTL in full, with the frozen design's
synthesis script and settings, gave 48,131 cells (14 of them memories)
and 9,123 registers, 8,596.0 um2 (synthesis log). The floorplan stage
counts 7,721.0 um2 of cells after scan swap (9,059 flops swapped) and
1,617.3 um2 of memories, 9,338.3 um2 in all, against 7,653.1 um2 and the
same memories for release 1.3.1's netlist (release 1.2's synthesis with
the swapped cone). The fresh synthesis is 465 cells (1.0%) larger, and
sign-off counts 48,117 synthesized cells, without the memories, against
release 1.3.1's 47,652.

The largest core of about 1.6:1 whose die stays within 16,085 um2, with
the frozen design's margins, a height of whole eight-row steps and a width
of whole four-site steps, is 98.496 x 155.520 um (1.579:1), in a die of
101.952 x 157.680 um, 16,075.8 um2. The floorplan log gives:

.. code-block:: text

   Cells after scan swap: 7721.0 um2 (9059 flops swapped), macros: 1617.3 um2
   Core 98.496 x 155.520 um, die 101.952 x 157.680 um, utilization 0.610

The floorplan check holds the derivative to this outline, a starting
utilization of 0.61 +/- 0.01 and a die of at most 16,085 um2
(``--outline compact``), and it was seen to fail on release 1.2's placed
layout with those targets (3 items missed: the core, the utilization and
the die).

Runs
----

The layout ran three times from the floorplan to GDS. The first run's
power recovery stopped and ran again with 5 ps kept in hand; its whole
sign-off failed on DRC alone, and the third run mended that (section Stitch
ends). The table gives the first run's stages, and the third run's where
they differ.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
     - Setup, SS (ps)
     - Hold, FF (ps)
     - Notes
   * - placement (ideal clocks)
     - 52,789
     - 62.4%
     - -26.7
     - -11.5 at SS
     - floorplan check 20,974 items met
   * - clock tree
     - 53,100
     - 63.0%
     - -58.8
     - -40.0
     - before repair
   * - repair after the tree
     - 56,238
     - 64.7%
     - +2.5
     - +11.0
     -
   * - global route
     - 56,960
     - 65.2%
     - +8.7
     - +11.0
     - 3 gcell edges over the adjusted capacity, all with free tracks
   * - detailed route and routed repair
     - 56,960
     - 65.2%
     - +14.8
     - +9.8
     - router 0 violations
   * - threshold swaps by slack, first try
     -
     -
     - +6.9
     - +10.3
     - stopped: worst path under the 15 ps kept in hand
   * - threshold swaps by slack, 5 ps kept
     - 56,960
     - 65.2%
     - +5.2
     - +10.3
     - 15,747 cells to RVT
   * - leaf buffers, hold cells, router
     - 55,692
     - 64.3%
     - +2.9
     - +10.1
     - 337 leaf buffers smaller, 2,078 hold cells out
   * - final
     - 55,692
     - 64.3%
     - -1.7
     - +10.1
     - router check 0 violations; the layout tool's own extraction
   * - first whole sign-off
     - 53,211 placed
     - 64.3%
     - +5.2
     - +10.0
     - SIGNOFF FAIL on ``drc`` alone (28 passed): 7 markers of V7.M7.EN.1
   * - third run, global route
     - 56,975
     - 65.2%
     - +11.0
     - +11.0
     - 5 gcell edges over the adjusted capacity, all with free tracks
   * - third run, routed repair
     - 56,975
     - 65.2%
     - +22.6
     - +9.8
     - router 0 violations
   * - third run, power recovery
     - 55,714
     - 64.3%
     - +3.6
     - +10.5
     - 15,831 cells to RVT, 337 leaf buffers smaller, 2,078 hold cells out
   * - third run, final
     - 55,714
     - 64.3%
     - -2.8
     - +10.5
     - the layout tool's own extraction
   * - third run, whole sign-off with ``--record``
     - 53,233 placed
     - 64.3%
     - +3.4
     - +9.5
     - SIGNOFF PASS, 29 checks passed

At global route the congestion map showed three gcell edges over the
adjusted capacity, the same count as release 1.2's, and none in the search
band, so the density of 0.72 was kept and the layout routed in detail.

The threshold swaps of release 1.4 keep 15 ps of setup slack in hand and
give a path's swapped cells back, worst path first. On the derivative the
worst path after the swaps, from a rotation register to a magnitude
register of the test-phase rotation, held no swapped cell, so the stage
stopped at 6.9 ps. Its capture clock arrived 50 ps before its launch clock.
The stage now also gives back swapped cells that load the path's nets or
sit on its registers' clock leaves, and the worst path still held none and
stayed at 6.9 ps. What moved it from above 14.8 ps was not found. The
derivative keeps 5 ps in hand instead (``flow/compact_settings.tcl``). The smaller leaf
buffers and the hold cells taken out then cost 14 ps, which the stage won
back by threshold swaps to +2.9 ps after routing. The final database's
own extraction reads -1.7 ps on two endpoints, and sign-off read +5.2 ps
on the same layout; the layout tool's extraction finds more wire
capacitance than the open extractor that sign-off runs.

Stitch ends
-----------

The first whole sign-off failed ``drc`` on 7 markers of V7.M7.EN.1, M7
enclosure of V7 of at least 11 nm on two opposite sides, at y 154.06 um,
1.34 um apart. The supply grid stage ends each M7 stitch at the outer edge
of its net's outermost M8 strap, and there VDD's top strap was the
outermost of both nets, so the last cut of each VDD stitch stood 20 nm
from the wire's end. The stage now runs every stitch from the core's south
edge to its north edge when ``m7_stitches_to_core_edge`` is set, as the
derivative's settings do. A first try ran them to the die's edges with the
grid tool's own option, which made each stitch end a supply pin on M7, and
the floorplan check failed on it ("supply pin VDD is not on M9"). The
third run's sign-off passed ``drc``, and a second draw of windows
(``signoff run --only drc --seed 7``) passed on it too.

Releases 1.2 to 1.5 have the same stitch ends: VDD's stitches start on the
bottom edge of its lowest M8 strap and VSS's end on the top edge of its
highest. Their sign-offs passed ``drc`` on the windows that the deck drew,
but ``signoff run signoff/eggshell_cpr_grid.toml --only drc --seed 7`` on
release 1.5's layout found 7 markers of the same rule at y 1.30 um. Those
releases must stay byte for byte as they were, so they keep them; a
metal-only change like release 1.5's would mend them.

Lane pin strips
---------------

The strips in front of each lane's west pins, from the core's west edge to
the far side of the elastic buffer's hold channel, in the part of the band
that the memory leaves free (117.4 um2 each), were expected to be the
densest places (*Design review*, row 21). ``scripts/lane_strips.py`` on the
stages' DEFs gives their fill by cells (with hold cells counted):

.. list-table::
   :header-rows: 1

   * - Stage
     - Lane 0
     - Lane 1
     - Lane 2
     - Lane 3
   * - placement
     - 61.9%
     - 66.4%
     - 69.9%
     - 68.1%
   * - repair after the tree
     - 71.6% (75 hold)
     - 76.5% (80)
     - 80.6% (85)
     - 78.0% (85)
   * - routed repair
     - 79.7% (181)
     - 84.4% (196)
     - 88.7% (196)
     - 85.2% (185)
   * - final
     - 76.1% (128)
     - 80.5% (129)
     - 84.6% (134)
     - 81.5% (125)

They stayed below the 84 to 102% that the review feared, because the
placer spread the lane logic east of the channel. How far the hold cells
moved in legalization was not measured.

Supply grid and drop
--------------------

The grid is release 1.5's in layers, widths and pitches, with a stitch of
each net every 1.344 um from the first floorplan. With the core's width,
VDD has ten M9 straps and VSS nine. ``make COMPACT=1 place-ir`` on the first
run's placed stage, at release 1.5's last sign-off's powers, read 8.85 mV on
VDD and 9.80 mV on VSS (1.40%). The version of the estimate that gave the
logic its power at the workload's activity through the timer had read
14.3 and 19.4 mV: on release 1.5's routed layout it put 4 to 12 mV over
the logic where sign-off read 1 to 3 mV, so the powers of the other cells
are now shared by area, and that version read 8.96 and 9.32 mV there
against sign-off's 9.00 and 9.37.

.. list-table::
   :header-rows: 1

   * - Drop
     - Placed estimate
     - Sign-off, first run
     - Sign-off, third run
   * - ``VDD``
     - 8.85 mV
     -
     - 8.89 mV, 1.27%
   * - ``VSS``
     - 9.80 mV
     - 9.81 mV, 1.40%
     - 9.82 mV, 1.40%

Both worst pins are memories of the symbol delay's east column, bank 1
(VDD at slice 1, VSS at slice 2), as in release 1.5, and the drop is
within the block's share of 14.0 mV. ``scripts/strap_currents.py`` gives
each M9 strap's current from the run's ir files (*Integration notes*,
section Compact derivative): the VDD strap at x 89.128 um over the seam of
the two symbol delay columns carries 30.7 mA, the most of either net.

Clock trees
-----------

``make COMPACT=1 check-clocks`` on the final layout with extracted
parasitics:

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion at SS, first and last (ps)
     - Skew SS, FF (ps)
     - Release 1.5, last at SS and skew (ps)
   * - ``core_clk``
     - 288.0 to 333.8
     - 45.8, 25.5
     - 318.5, 48.8
   * - lane clocks, worst
     - 139.6 to 164.4
     - 24.7, 14.7
     - 164.8, 24.6
   * - ``scan_clk`` in shift
     - 275.8 to 337.8
     - 62.0, 32.8
     - 339.6, 62.6 and 29.5

The plan expected ``core_clk`` near 310 ps with spans 8% shorter, and it
came out 15 ps later than release 1.5's. Its last sinks are the read side
of lane 1's elastic buffer, at the far west of the core, and release 1.4's
smaller leaf buffers (337 here) add their delay after the tree is built:
the routed repair's report read 280.0 to 309.4 ps at the registers with the
layout tool's extraction before them. The ``scan_clk`` spread in shift,
62.0 ps at SS, stays under the 70 ps at which the plan would have the
chains chosen again on the routed database.

Against release 1.5
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 1.5
   * - die (um, um2)
     - 101.952 x 157.680, 16,075.8
     - 109.512 x 172.800, 18,923.7
   * - starting and routed utilization
     - 61.0%, 64.3%
     - 51.1%, 54.2%
   * - cells synthesized, placed
     - 48,117, 53,233
     - 47,652, 52,943
   * - signal wire length, vias
     - 236,955 um, 467,486
     - 258,904 um, 479,125
   * - signal wire on M5, M6, M7
     - 40,479 um, 19,130 um, 13,874 um
     - 45,072 um, 20,193 um, 14,813 um
   * - wire capacitance at TT
     - 33.87 pF
     - 36.91 pF
   * - power of the block, of the logic
     - 108.35 mW, 35.91 mW
     - 108.66 mW, 36.22 mW
   * - setup at SS, func and shift
     - +3.4 ps, +97.4 ps
     - +16.0 ps, +120.9 ps
   * - hold, func at SS, both modes at FF
     - +31.7 ps, +9.5 ps
     - +29.8 ps, +8.9 ps
   * - ``core_clk`` skew and insertion at SS (own check)
     - 45.8 ps, 333.8 ps
     - 48.8 ps, 318.5 ps
   * - static drop, worse net
     - 1.402% (9.82 mV, VSS)
     - 1.339% (9.37 mV, VSS)
   * - router violations, deck violations
     - 0, 0
     - 0, 0
   * - deck markers in rules that stock blocks break too (not judged)
     - 23,977 on 36 of 176 windows
     - 26,738
   * - SLVT share of the final netlist (own check)
     - 7.6%
     - 9.8%
   * - Gray pointer buses, worst delay and skew at SS (own check)
     - 203.8 ps, 23.9 ps
     - 205.5 ps, 24.1 ps

Power is at the typical corner on the sustained workload; the logic's is
``power_mw`` less ``macro_power_mw``. The derivative's logic draws 0.31 mW
less than release 1.5's, with 8% less wire, and its 13,874 um of signal
wire on M7 stays far under the tracks that the reserved ones leave.

.. image:: eggshell_cpr_compact_route.png
   :width: 224
   :alt: Routed layout of release 2.0

What limits a further shrink
----------------------------

The last run's congestion map at global route had five gcell edges over
the adjusted capacity, each by one track, all with free tracks, against
three in release 1.2; the search band, which the plan feared most, had
none. Routing is not yet what limits the die. What limits it, read from
the same run:

- Setup. The routed repair ended at +22.6 ps, and the power recovery then
  spent all but about 5 ps of it: sign-off reads +3.4 ps. The worst
  path of the final database runs from a control input through three hold
  buffers to ``u_ctrl.tag[2]``, so hold and the input budget meet there. A
  smaller die would have to give back threshold swaps, and with them
  power, before any other margin.
- The west edge. Each lane band is 38.88 um for a 28 um memory and 69 pins,
  and the strips in front of the lane pins end 76 to 85% full (section
  Lane pin strips). The height is set by the four elastic buffer memories
  and their pins, about 4 x (28 + 8) = 144 um at the least, 11.5 um under
  the core's 155.52.
- ``core_clk`` insertion: 333.8 ps at SS against the limit of 350, after the
  smaller leaf buffers. The last sinks are the read side of lane 1's
  elastic buffer, at the far west of the core.
- The drop, 1.40% against 2.0%, leaves room; the memories' current at
  the east edge is what sets it.

CI
--

CI runs the derivative's lock check, its synthesis and its layout through
placement with the floorplan check. A dry run on a clean clone of 53ba0e3
with an empty HOME passed all 21 steps, but its layout step placed release
1.2's netlist in the derivative's outline: ``make ci`` exports the frozen
design's netlist path, and the derivative's make took it from the
environment. The floorplan check passed on it, since that netlist starts
at 60.4% in the derivative's core, within 0.61 +/- 0.01. The same made
the release run of 77ae79c stop the derivative's floorplan on a missing
stamp (*Release runs*). Commit 9bd35fc sets the derivative's netlist in the
Makefile. A clean clone of 9bd35fc then built the derivative with the
frozen netlist's path in the environment, as ``make signoff`` gives it,
to the recorded routed DEF (md5 4f78603a), and a dry run of CI on it
passed all 21 steps, the derivative's floorplan stage counting its own
7,721.0 um2; the steps took 1,351 s in all, 120 s of them the derivative's,
on a machine that was running a release run at the same time.

Sign-off
--------

``signoff run signoff/eggshell_cpr_compact.toml --record`` on the third
run's layout, with the views built and committed, wrote the configuration's
19 rows of ``signoff.csv``::

    PASS  drc          3 of 3 items passed, 834 s
    PASS  ir           2 of 2 items passed, 1076 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: ... die_area_um2=16076 ... power_mw=108.35 ... setup_slack_ns=0.003389 hold_slack_ns=0.009461 ...
    SIGNOFF PASS eggshell_cpr_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record

The goals are the die at most 16,085 um2 (16,076), the drop at most 2.0%
(1.402%) and four symbols per valid core cycle (4). ``equiv`` passed with
1,943 of 28,903 compare points resting on 20,000 random cycles rather than
a proof, as in release 1.5 (1,957). Every own check passed on the same
build: scan shift and capture through all 16 chains of the final netlist,
the four-state run, the SLVT share, the Gray pointers at both corners, the
clocks in both modes at both corners, the floorplan check with the
derivative's targets (940,329 items), the reserved tracks (0 of 12,932 M7
shapes on one) and the reserved-track check's failure on a drawn supply
wire. ``make COMPACT=1 views-check`` read the views back (section Views of
the release notes).

Not checked: the hold cells' displacement in legalization, dynamic drop,
current density, and the deck on the 140 windows that it did not draw
beyond the one extra draw of 36.
