Rounded interpolation as a functional ECO
=========================================

Release 1.3 rounds the search unit's interpolation, ``q = round(16 N / D)``
with ties up and the offset ``(q H + 8) >> 4``, where release 1.2 floored
both. The rule, its error bound (2.3 binary units against 4.6 at H = 57)
and the measured tracking error are in *Eggshell-CPR plan*, section Window
and search. The change was made as a functional ECO on release 1.2's
routed database, so the frozen RTL, model, cases, testbench, constraints
and flow scripts are those of release 1.2, and ``make`` still rebuilds
release 1.2's layout.

Unless another run is named, the figures come from ``make signoff`` on a
clean checkout of 71e35c2 with an empty HOME, which rebuilt release 1.2's
layout and the ECO and ran both sign-offs and every own check (*Whole sign-off of release
1.3* below).

Tracking error
--------------

Noiseless tracking error of the model (``python3 scripts/tracking_table.py``
after ``make eco-source``), in binary units, one fine step being 4:

.. list-table::
   :header-rows: 1

   * - Test phases
     - Modulation
     - Worst, 1.2
     - Worst, 1.3
     - Offsets beyond one fine step, 1.2 / 1.3
   * - 9
     - QPSK
     - 7
     - 5
     - 19.1% / 0.8%
   * - 9
     - 16-QAM
     - 8
     - 4
     - 11.9% / 0%
   * - 8
     - QPSK
     - 6
     - 4
     - 7.8% / 0%
   * - 8
     - 16-QAM
     - 6
     - 4
     - 7.8% / 0%

The model's one-fine-step test at 9 test phases still fails on QPSK (5
units at 4 of 512 offsets) and stays a listed miss. Its cause is the 2-bit
shift of the QPSK distance, not the rounding (plan, same section).

The cone
--------

``flow/eco_cone.py`` takes the cone from a netlist: the cells behind the
data pins of ``u_bps_search.est[9:0]``, back to registers, memories and
clock gates, keeping only cells whose every load is in the cone or at those
pins. In release 1.2's final netlist this gives 150 cells and 160 nets, fed
by 43 nets. Thirty-four of them are outputs of the stage-15 registers
(``best_phase``, ``denominator``, ``remainder_15``, ``quotient_high``,
``downward`` and ``flat``), and nine come from inverters and repair
buffers on such outputs that also drive other loads and therefore stay. In the
synthesis of the patched RTL the cone has 323 cells and 370 nets and reads
the same 38 register outputs, so no register is added and the scan chains
stay as they are.

The layout script (``flow/eco_swap.tcl``, stage ``5_5_eco_swap``) reads
release 1.2's ``6_final``, removes the fill, removes the old cone and the
nets that only it used, creates the new cells and nets under names with an
``eco_`` prefix, and connects them to the register outputs and the
estimate registers' data pins. The nets that fed the old cone lose their
wires, so that the router draws them anew for their new loads. Each new
cell starts at the mean position of the pins it shares nets with, and
legalization then runs with every other cell locked, so only new cells
move: the new cells came to lie within 13.7 um of the old cone's centre,
and legalization took 82 of them over up to 12 rows (8.0 um) to free
sites. Timing repair (``repair_design``, setup and hold) runs with every
cell and net of the start layout held, so only the new cells, their nets
and the 47 rewired nets can change. The frozen design's own scripts then
route (``flow/detail_route.tcl``), fill and finish the database. All four
ECO stages took under three minutes at four threads.

Because a fresh synthesis of the whole patched RTL also rebuilds the
unchanged logic, sign-off's equivalence check could not decide 395 of 9,133
registers (the derotator's multipliers) between it and the layout, on a
sign-off run of the ECO before the one recorded here. The ECO's synthesized
netlist (``files.synth``) is therefore release 1.2's synthesized netlist
with the same cone swap, written by ``flow/eco_cone.py``. The ``rtl`` check
compares the layout with the patched RTL itself.

First structure of stage 16
---------------------------

The first patched RTL formed five estimates, each as ``centre +- offset``
with the direction inside a 10-bit adder, and compared ``8r`` with 3D, 5D
and 7D after forming those multiples. A trial swap at global route, before
repairs were in the script, missed setup by 160.6 ps at SS: ``downward``
drove about 50 loads (122 ps at its pin) into a ripple chain of eight full
adders, and the comparisons went through two carry chains in a row. The
RTL was changed before the recorded run: each comparison became one
three-term sum whose sign is read, the offset (below 64) is added to the
low six bits only, with the carry or borrow choosing between the high bits
plus or minus one, and the direction only selects between the two
results. With that structure the swap missed by 137.6 ps before repair,
mostly on the unsized new cells and the fan-out of ``downward``, and met
with 24.8 ps to spare on the paths into the estimate after repair, at
global route.

Planned and measured ECO size
-----------------------------

The goals in ``signoff/eggshell_cpr_eco.toml`` were set from the two cones
and the trial swaps at global route, before the routed run. The figures are
sign-off's ``frozen`` check.

.. list-table::
   :header-rows: 1

   * - Figure
     - Planned (at most)
     - Measured
   * - cells removed
     - 150 (the old cone)
     - 150
   * - cells added
     - 500 (323 of the new cone and half as many again for repair)
     - 464
   * - cells moved
     - 0
     - 0
   * - cells resized
     - 0
     - 0
   * - nets rerouted
     - 1,200 (about 520 of the cone and its repairs, 47 that feed it, and as many again of neighbours)
     - 713

The ``frozen`` check passed on ports, pins, pin order, outline and the clock
tree.

Before and after
----------------

Both columns come from the clean ``make signoff`` of 71e35c2, whose
release 1.2 figures equal those of release 1.2's own release run. Slack is
sign-off's worst in each mode and corner. The rows on ``est`` are
``make cone-paths`` and ``make ECO=1 cone-paths`` (functional constraints,
extracted parasitics), run on builds whose routed DEFs are byte for byte
those of the clean run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - setup, func SS / shift SS (ps)
     - +29.6 / +214.4
     - +29.4 / +214.4
   * - hold, func SS / FF (ps)
     - +25.6 / +9.7
     - +25.6 / +9.7
   * - hold, shift SS / FF (ps)
     - +25.6 / +9.7
     - +25.6 / +9.7
   * - worst setup into ``est`` at SS (ps)
     - +26.0 (from ``remainder_15[0]``)
     - +30.4 (from ``remainder_15[0]``)
   * - worst hold into ``est`` at FF (ps)
     - +26.7
     - +38.9
   * - placed cells, cell area
     - 53,810, 8,199.0 um2
     - 54,124, 8,230.7 um2
   * - wire length
     - 257,384 um
     - 259,759 um
   * - clock skew, latency (sign-off)
     - 41.0 ps, 283.5 ps
     - 41.0 ps, 283.5 ps
   * - ``core_clk`` insertion and skew at SS (``make check-clocks``)
     - 302.6 ps, 34.3 ps
     - 303.0 ps, 34.6 ps
   * - Gray buses at SS, delay and skew (``make check-gray``)
     - 200.2 ps, 24.3 ps
     - 200.2 ps, 24.3 ps
   * - ``scan_clk`` in shift, SS / FF (``make check-clocks``)
     - 62.9 / 29.8 ps
     - 62.9 / 29.8 ps
   * - power, IR drop
     - 110.2 mW, 2.76%
     - 110.4 mW, 2.76%
   * - DRC, LVS
     - 0, clean
     - 0, clean

The clock tree, the scan chains, the pins and the supply grid were not
touched, and sign-off's ``frozen`` check found the tree's cells, places and
sinks unchanged. The ``core_clk`` arrivals still moved by up to 0.4 ps,
because the router redrew wires next to the tree's around the new cells.

Whole sign-off of release 1.3
-----------------------------

``make signoff`` on a clean checkout of 71e35c2, with an empty HOME, took
93 minutes and exited 0. It rebuilt release 1.2's routed DEF byte for byte
(md5 5696956c, as release 1.2) and the ECO's (md5 40297d2b, as the trial
build of a6bb032):

.. code-block:: text

   SIGNOFF PASS eggshell_cpr: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF OPEN eggshell_cpr_eco (not signed off): 30 passed; open: mutants; not applicable: antenna, levels, faults
   OPEN  mutants      17 of 18 items passed, 207 s
           fail control: 60 % (at least 70), 12 of 20 caught (1 others proved equivalent)
   PASS  frozen       5 of 5 items passed
   PASS  goals        7 of 7 items passed

Every own check passed on both layouts (``own checks passed`` and ``views
check passed`` twice in the run's log): scan shift and capture through all
16 chains, the four-state run, SLVT (11.5% of the ECO's final netlist),
the Gray buses at SS and FF, the clocks in both modes with ``scan_clk``
at 62.9 ps (SS) and 29.8 ps (FF), the reserved tracks and the floorplan,
the search unit testbench with 22 of 22 broken copies caught, and
``views-check`` on the ECO's views (slack within 0.1 ps of sign-off's, port
arcs within 0.7 ps of flat timing). The ECO's models built in this run are
byte for byte those committed in ``views/eco``.

Coverage of the patched RTL over all bench runs is 98.6% of lines and
96.5% of branches. Over the search unit testbench alone the unit's stage-16
code is fully covered in lines (10 of 10) and branches, with 498 of 514
toggle points (the rest are constant bits, listed by the check).

CI
--

CI now runs the ECO's sources, model self-check, search unit testbench and
sign-off function checks beside the block's. A dry run of .ci/run on a
fresh clone of 71e35c2 with an empty HOME, next to a clean
``make signoff`` on the same machine, took 18 min 19 s and passed 14 of 14
steps:

.. list-table::
   :header-rows: 1

   * - Steps
     - Time
   * - model self-check and generated cases of the frozen design
     - 51 s
   * - block sign-off function checks (lock, design, bench, coverage, mutants)
     - 307 s
   * - ECO sources and cases, model self-check, search unit testbench
     - 66 s
   * - ECO sign-off function checks (lock, design, bench, mutants)
     - 72 s
   * - synthesis, layout through placement and its checks, equivalence
     - 137 s
   * - SLVT, four-state run, scan shift and capture
     - 40 s
   * - sign-off early checks on the placed design
     - 425 s

What failed or was not checked
------------------------------

- The ECO's ``mutants`` check fails its control bar: 12 of 20 caught
  against 14, with every drawn mutant in the search unit. Eight survivors
  are the unit's stage flags ``valid_13`` to ``est_valid`` stuck at 1 or
  reset to 1, and its stall gate enabled by ``advance`` alone. Every reset
  flushes the search pipeline with the window's zero sums, so an early
  flag only hands the unwrap an estimate of 0 against a phase of 0.
  Simulation of ``valid_13`` stuck at 1 and of the gate without its reset
  term on the ``reset_core`` stream (probes on a copy of the RTL, not kept)
  showed exactly that, and the phase step that ``reset_core`` now makes
  across the reset did not show them either. The item stands in
  ``signoff/pending`` as a fault of the command's proof. The search unit
  testbench catches its own copies of these faults.
- In the check's other draw (27 of 30 against 26) a survivor sits in the
  new logic: bit 0 of one of the upward estimates stuck at 0. The
  derotator drops the estimate's two low bits, so the block testbench sees
  them only in PHASE at the end of each run. ``ctrl`` now ends on an
  estimate that shows the lowest bit for the lowest count, and the
  testbench caught that copy on a probe build, but the drawn mutant, which
  falls on another count, still survives. The search unit testbench
  catches the low bit stuck at 0 for every count.
- The goals were set after two trial swaps at global route, not from the
  cones alone.
- Memories keep their typical-only views, so their timing is an estimate,
  as in release 1.2.
