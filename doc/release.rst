Eggshell-CPR release 1.1
========================

Release 1.1, commit 22a1b05, hands over one routed ``eggshell_cpr``, the
IQ-correcting carrier phase recovery block of the 60 GHz backhaul
receiver, hardened in ASAP7 with ``core_clk`` at 1.1 GHz, four lane clocks
and 14 SRAM macros.
The block is signed off. The layout is that of release 1.0 (commit
8adfcd8), which a clean checkout of 419839d first built. Every layout
input has stayed as it was since then, and a clean checkout of this
release builds the same routed DEF byte for byte.

Changes from release 1.0
------------------------

The two timing models in ``views/`` are written anew. The layout tool that
writes them now times the inputs of one gate that carry one signal each
alone, as OpenSTA does. With its default, which takes such inputs as
switching together, four control-input arcs of the 1.0 models asked up to
6.0 ps more setup or hold than flat timing of the block, and ``make
views-check`` failed. The 1.1 models match flat timing within 1.1 ps on
every compared arc (*Hand-off views read back*). The abstract, netlist,
parasitics, SDCs and GDS are unchanged.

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

``make signoff`` on a clean checkout of a3e9e38, which holds the new
models, ended in SIGNOFF PASS with every one of the project's own checks
passing (run record *Fifth whole sign-off*), and the README's table of
targets comes from it. The figures that sign-off records were written by
the fourth whole sign-off (419839d) and held in the fifth. The release bars
on a clean checkout of the release are in *Release runs*.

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
  largest difference is on hold arcs at SS, where a model asks 1.1 ps less
  hold than flat timing of the block.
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
- In the shift mode ``scan_clk`` reaches the registers on average 358 ps
  after its pin at SS (sign-off's ``clock_latency_ns``). The specification's
  insertion limit names ``core_clk`` and the lane clocks only.
- The design and bench weaknesses listed in *Eggshell-CPR verification*,
  section Known weaknesses and misses, among them the reference model's
  one listed miss (interpolation error up to 1.5 fine steps).
