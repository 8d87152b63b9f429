Eggshell-CPR release 1.2
========================

Release 1.2, commit d8c707e, hands over one routed ``eggshell_cpr``, the
IQ-correcting carrier phase recovery block of the 60 GHz backhaul
receiver, hardened in ASAP7 with ``core_clk`` at 1.1 GHz, four lane clocks
and 14 SRAM macros. The block is signed off. Its layout was first built
by a clean checkout of 7d37eb4 (run record *Sixth whole sign-off*), and
a clean checkout of this release builds the same routed DEF.

Changes from release 1.1
------------------------

Release 1.1 missed one of the specification's targets, which no check of
the project measured then: 80 ps of skew in each domain, for ``scan_clk``.
In the shift mode that clock reaches every register and memory through the
five clock switches, and on the 1.1 layout it spread over 202.8 ps at SS
and 114.8 ps at FF. The registers behind the core switch came 110 to
200 ps after those behind the lane switches, because the switches' scan
gates stayed where placement had put them, one of them 70 um from its
switch, and one BUFx4 at the pin drove all five (run record *scan_clk
skew in shift*).

- ``make check-clocks`` now also measures ``scan_clk`` with the shift
  constraints at SS and FF, over every register and memory clock pin that
  it reaches, and fails above 80 ps.
- The clock tree stage sets each scan gate beside its switch's OR gate,
  gives ``scan_clk`` a BUFx16f root at its pin, and feeds each lane
  switch's scan gate through a chain of 3 to 6 BUFx4 whose length is chosen
  from the arrivals at SS and FF. ``scan_clk`` now spreads over 62.9 ps at
  SS and 29.8 ps at FF; its insertion fell from 421.5 to 339.1 ps at SS.
- The hold repair margin is 11 ps instead of 10, which keeps the routed
  worst hold at FF above release 1.1's.
- The write pointers of the elastic buffers lost the hold buffers that the
  unbalanced shift clock had needed, and the read pointers gained some:
  the Gray pointers' worst delay fell from 458.5 to 200.2 ps at SS and
  their worst skew rose from 7.6 to 24.3 ps, against 800 and 300 ps.
- The RTL, outline, pins and functional clock trees are as they were
  (``core_clk`` insertion 302.6 ps at SS in both). The two timing models
  are rebuilt; the LEF abstract is byte for byte that of 1.1.

Views
-----

``make views`` builds every view from a clean checkout, into
``build/eggshell_cpr/views``. The abstract and the two timing models are
also committed in ``views/``, and sign-off's rebuilt check proves the
committed copies equal to the ones built. *Hand-off views* (in ``views/``) says how
each file is made and what a chip's timer needs to read them.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout
     - ``eggshell_cpr.gds``
   * - abstract, with every third M7 track open and the supplies on M9
     - ``eggshell_cpr.lef``
   * - timing models at SS (0.63 V, 100 C) and FF
     - ``eggshell_cpr_slow.lib``, ``eggshell_cpr_fast.lib``
   * - final netlist
     - ``eggshell_cpr.v``
   * - parasitics of each corner
     - ``eggshell_cpr_slow.spef``, ``eggshell_cpr_fast.spef``
   * - constraints of each mode at each corner, standing alone
     - ``eggshell_cpr_func_slow.sdc``, ``eggshell_cpr_func_fast.sdc``,
       ``eggshell_cpr_shift_slow.sdc``, ``eggshell_cpr_shift_fast.sdc``

The constraints resolve the port budgets to numbers for each corner,
because the output and control budgets count from the mean clock arrival
at the port registers. ``make views-check`` reads the views back as a chip
would. The pins, outline, reserved tracks, supply straps and clock
insertion delays for the chip are in *Integration notes*.

Sign-off
--------

``make signoff`` on a clean checkout of 7d37eb4, which holds the new
``scan_clk`` feeds and models, ended in SIGNOFF PASS with every one of the
project's own checks passing, ``scan_clk`` among them (run record *Sixth
whole sign-off*), and the README's table of targets comes from it. The
figures that sign-off records were written by the fourth whole sign-off
(419839d) and held, within the command's 2%, in the fifth and sixth. The
release bars on a clean checkout of the release are in *Release runs*.

Acceptance
----------

Both results that the specification asks for are in the run record
*Acceptance results*: the Gray pointer buses at SS and FF on the final
layout with extracted parasitics, and the ``skew_ppm`` bench run with 8
blocks of lane skew and +/-200 ppm on every lane, on the RTL and on the
final netlist.

Open items and weaknesses
-------------------------

These stand at this release.

- The models are set against flat timing on 12 ports only. On those, the
  largest difference is 0.7 ps, on output arcs at SS, where a model gives
  more delay than flat timing of the block; the largest on the optimistic
  side is 0.2 ps.
- The models, like sign-off's timer, take each gate input alone. Where one
  signal reaches several inputs of a gate (``ctrl_in_data[0]`` into an
  AO32x1, for one), the layout tool's joint timing gave that gate's fall
  21.4 ps where one input alone takes 35.0 ps. Hold on such paths may
  therefore have less margin than the models and sign-off show.
- A chip's timer must read the kit's sequential cells from the mended copies
  that ``make views`` writes. With the kit's files as shipped, OpenSTA
  passes no rising edge through a clock gate held open by case analysis,
  and the registers behind the clock switches go untimed.
- The models' clock-to-output arcs carry no derate while their check arcs
  do, so the chip applies the 5% derates, and it must propagate the clocks
  at the block's pins.
- There is no view at the typical corner, and the models leave
  ``scan_mode`` free.
- The abstract blocks M9 over the whole die, over the supply straps too.
- The memories have typical views only, which both corners take, so every
  figure that rests on a memory's timing is an estimate.
- In the shift mode ``scan_clk`` reaches the registers on average
  284 ps after its pin at SS (sign-off's ``clock_latency_ns``; 358 ps in
  1.1). The specification's insertion limit names ``core_clk`` and the
  lane clocks only.
- The ``scan_clk`` chains are sized with placement estimates at the clock
  tree stage, where the spread was 41.6 ps at SS; routed it is 62.9 ps,
  17 ps under the limit. A layout whose routing moves the trees further
  apart could miss it with the same chains, and ``make check-clocks``
  would then fail.
- The design and bench weaknesses listed in *Eggshell-CPR verification*,
  section Known weaknesses and misses, among them the reference model's
  one listed miss (interpolation error up to 1.5 fine steps).
