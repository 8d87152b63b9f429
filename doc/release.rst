Eggshell-CPR release 2.2
========================

Release 2.2 hands over the compact derivative of ``eggshell_cpr``, the
IQ-correcting carrier phase recovery block of the 60 GHz backhaul
receiver, hardened in ASAP7 with ``core_clk`` at 1.1 GHz, four lane clocks
and 14 SRAM macros, with the lane receiver's erased rows mended. It is a
new layout from a synthesis of the mended RTL in release 2.0's outline
(101.952 x 157.680 um, 16,075.8 um2) with release 2.0's settings and one
more for the clock tree, so its pins, supply straps and abstract are
release 2.0's byte for byte and its timing models are its own. Release 2.2
is commit 4041502; on a clean
checkout of it ``make signoff SIGNOFF_FLAGS=--release`` rebuilt the routed
DEF byte for byte and passed the release bars, 30 checks, with every own
check and read-back passing (*Release runs* in ``runs/``).

Changes from release 2.1
------------------------

- A block that went missing while the lane receiver's write slot was
  taken by an owed entry wrote no erased row, so the next good row block
  took a slip entry and was left out. After a count jump at a marker row
  one lost block cost up to a marker period of output (897 groups in 300
  rows). Every missing block now counts in the gap, its erased row is
  written ahead once nothing is owed, and a queued block carries the
  erased rows owed before it, so a slip entry is written only where the
  row-count rules give one or where the buffer has no room
  (*Eggshell-CPR interface*, section Full buffer).
- The mend and its tests are three more patches in ``eco/`` on the same
  copy (``make fix-source``, ``build/fix``). The model, ``errors`` (a
  marker row with a fault on every lane and ERASED_COUNT reads) and the
  testbench's messages gain the tests, seen to fail on release 2.1's RTL
  (*Eggshell-CPR verification*, section Release 2.2).
- The clock tree stage keeps every wire of a ``scan_clk`` feed chain to
  50 um in the derivative, since the placement estimates that choose the
  chains err most on a long wire (run record *Erased rows while entries
  are owed*).
- ``make signoff`` and CI build and check release 2.2 alone. Release 2.1
  is rebuilt at commit fb65819.

The queue's erased-row counts add 32 registers, and the fresh synthesis
has 49,884 cells against release 2.1's 49,369; the cells after scan swap
and the memories start at 62.6% of the core, against 62.3%.

Figures
-------

From the whole sign-off of ``signoff/eggshell_cpr_compact.toml`` with
``--record`` on the layout built from 16b3e41, and the own checks and
read-back of the views on the same build (run record *Erased rows while
entries are owed*):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2
     - Release 2.1
   * - starting and routed utilization
     - 62.6%, 66.0%
     - 62.3%, 65.7%
   * - setup at SS, func
     - +9.1 ps
     - +9.4 ps
   * - hold, both modes at FF
     - +10.1 ps
     - +9.0 ps
   * - ``core_clk`` insertion and skew at SS, with the memories (own check)
     - 327.8 ps, 52.5 ps
     - 328.6 ps, 54.5 ps
   * - ``scan_clk`` skew in shift, SS and FF
     - 64.7 ps, 34.5 ps
     - 60.8 ps, 30.6 ps
   * - power, block and logic (typical corner, sustained workload)
     - 108.75 mW, 36.31 mW
     - 108.70 mW, 36.26 mW
   * - static drop, worse net
     - 1.41% (9.84 mV, VSS)
     - 1.41% (9.84 mV, VSS)
   * - signal wire, vias
     - 243,698 um, 486,075
     - 239,741 um, 483,002

Views
-----

``make COMPACT=1 views`` builds every view of release 2.2 into
``build/eggshell_cpr_compact/views``. The abstract,
``views/compact/eggshell_cpr.lef``, is release 2.0's byte for byte, so the
chip's floorplan, pins and grid connections stay as for releases 2.0 and
2.1. The timing models at SS and FF are new and committed in
``views/compact/``, and sign-off's ``rebuilt`` check proves both equal to
a rebuild. The views' read-back (``make COMPACT=1 views-check``) passed.
*Integration notes*, section Compact derivative, gives the currents, drop
and insertion of release 2.2.

Sign-off
--------

The whole sign-off of ``signoff/eggshell_cpr_compact.toml`` with
``--record`` on the layout built from 16b3e41 passed 28 checks, among them
``bench``, ``coverage`` (98.6% of lines, 96.4% of branches), ``mutants``
(26 of 30, control 17 of 20), ``gatesim``, ``equiv``, ``rtl``, ``slack``,
``clocks``, ``ir``, ``drc``, ``lvs`` and ``goals``, and failed ``rebuilt``
on release 2.1's committed timing models. With release 2.2's models
committed, ``rebuilt`` passed on the same build. Every own check and the
read-back of the views passed.

Acceptance
----------

``make COMPACT=1 check-gray`` gives 205.8 ps of delay and 29.6 ps of skew
at SS, 97.1 ps and 14.1 ps at FF, against 800 ps and 300 ps. The
sign-off's ``gatesim`` ran every bench run, ``skew_ppm`` with 8 blocks of
lane skew and +/-200 ppm among them, on the synthesized and the final
netlist, and all passed.

Open items and weaknesses
-------------------------

- The derivative starts at 62.6% utilization, where the specification asks
  for 52%, because the die goal sets the outline.
- Seven mutants survive in the lane receiver and the reset control, each
  needing a full buffer or a reset that meets traffic in flight that no
  bench run makes (*Eggshell-CPR verification*, section Release 2.1).
- No bench run queues a block with both slip entries and erased rows
  before it; only a unit test of the model with a constructed stream does.
- The bench's short core resets do not show the groups that release 2.0's
  read sides sent twice, which depend on the reset's phase.
- The read hold covers lane clocks down to about 210 MHz; nothing tests a
  slower lane clock.
- ``rtl`` proves 7,637 of 9,593 registers' next states equal to the RTL
  and rests the rest on 64 random runs of 20,000 cycles, with no
  difference, rather than a proof, as in releases 2.0 and 2.1.
- The drop is static and at the typical corner; dynamic drop, current
  density and the memories' own grids were not checked. The deck drew 36
  of the die's 176 windows.
- Releases 1.2 to 2.0 keep the two faults that release 2.1 fixed, and
  releases 1.2 to 2.1 keep the fault that release 2.2 mends.

Release 2.1
-----------

Release 2.1 hands over the compact derivative of ``eggshell_cpr``, the
IQ-correcting carrier phase recovery block of the 60 GHz backhaul
receiver, hardened in ASAP7 with ``core_clk`` at 1.1 GHz, four lane clocks
and 14 SRAM macros, with two faults at the lane front end fixed. It is a
new layout from a synthesis of the fixed RTL in release 2.0's outline
(101.952 x 157.680 um, 16,075.8 um2) with release 2.0's settings, so its
pins, supply straps and abstract are release 2.0's byte for byte and its
timing models are its own. Release 2.1 is commit fb65819; on a clean
checkout of it ``make signoff SIGNOFF_FLAGS=--release`` rebuilt the routed
DEF byte for byte and passed the release bars, 30 checks, with every own
check and read-back passing (*Release runs* in ``runs/``).

Changes from release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~

- A core reset of the minimum length, eight ``core_clk`` cycles, let each
  elastic buffer's read side leave reset before its write side had entered
  it, so the read side read its write side's old pointer: old entries were
  read again, slip entries were counted that the link never caused, and at
  some phases groups already delivered were sent again. The read sides
  now stay in reset for 16 core cycles after the core domain leaves reset
  (*Eggshell-CPR interface*, section Resets), which covers lane clocks
  down to about 210 MHz.
- A row-count jump while the lane receiver's write slot was taken dropped
  the block, owed a slip entry and forgot the row count, although the
  buffer had room. One bit error in the row count of the last data block
  before a marker row cost a marker period of output. Blocks now wait in a
  two-entry queue behind the slip entries owed, and a data block after a
  slip entry, which the deskew drops unread, is left out while entries are
  owed (*Eggshell-CPR interface*, section Full buffer).
- The fixes and their tests are patches in ``eco/`` on a copy with release
  1.3's (``make fix-source``, ``build/fix``). The model, the cases of
  ``reset_core`` and ``errors`` and the testbench gain the tests, each seen
  to fail without the fixes (*Eggshell-CPR verification*, section Release
  2.1). The configuration draws mutants in the lane receiver and the reset
  control as well.
- The threshold swaps of the power recovery let the repair make a short
  path's own cells faster where their give-back cannot reach it, and the
  floorplan check holds the derivative to 62% starting utilization.
- ``make signoff`` and CI build and check release 2.1 alone. The flows of
  releases 1.2 to 1.5 stay in the tree, and their last release runs were
  on commit 77ae79c.

The receiver's queue adds 289 registers, and the fresh synthesis has
49,369 cells against release 2.0's 48,117; the cells after scan swap and
the memories start at 62.3% of the core, against 61.0%.

Figures
~~~~~~~

From the whole sign-off of ``signoff/eggshell_cpr_compact.toml`` with
``--record`` on the layout built from 80adc5a, and ``make COMPACT=1
own-checks`` on the same build (run record *Lane front-end fixes*):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 2.0
   * - starting and routed utilization
     - 62.3%, 65.7%
     - 61.0%, 64.3%
   * - setup at SS, func
     - +9.4 ps
     - +3.4 ps
   * - hold, both modes at FF
     - +9.0 ps
     - +9.5 ps
   * - ``core_clk`` insertion at SS, skew at the registers (sign-off)
     - 328.6 ps, 34.8 ps
     - 333.8 ps, 45.8 ps (own check)
   * - ``scan_clk`` skew in shift, SS and FF
     - 60.8 ps, 30.6 ps
     - 62.0 ps, 32.8 ps
   * - power, block and logic (typical corner, sustained workload)
     - 108.70 mW, 36.26 mW
     - 108.35 mW, 35.91 mW
   * - static drop, worse net
     - 1.41% (9.84 mV, VSS)
     - 1.40% (9.82 mV, VSS)
   * - signal wire, vias
     - 239,741 um, 483,002
     - 236,955 um, 467,486

Views
~~~~~

``make COMPACT=1 views`` builds every view of release 2.1 into
``build/eggshell_cpr_compact/views``. The abstract, ``views/compact/eggshell_cpr.lef``,
is release 2.0's byte for byte, so the chip's floorplan, pins and grid
connections stay as for release 2.0. The timing models at SS and FF are
new and committed in ``views/compact/``, and sign-off's rebuilt check
proves both equal to a rebuild. ``make COMPACT=1 views-check`` read the
views back and passed: the hand-off netlist, parasitics and SDCs gave
sign-off's slack within 0.1 ps, and the models' port arcs came within
0.7 ps of flat timing. *Integration notes*, section Compact derivative,
gives the currents, drop and insertion of release 2.1.

Sign-off
~~~~~~~~

The whole sign-off of ``signoff/eggshell_cpr_compact.toml`` with
``--record`` ended in SIGNOFF PASS, 29 checks passed, among them
``bench``, ``coverage`` (98.6% of lines, 96.3% of branches), ``mutants``
(26 of 30, control 17 of 20), ``gatesim``, ``equiv``, ``rtl``, ``slack``,
``clocks``, ``ir``, ``drc``, ``lvs``, ``rebuilt`` and ``goals``. Every own
check passed on that layout.

Acceptance
~~~~~~~~~~

``make COMPACT=1 check-gray`` gives 197.3 ps of delay and 30.5 ps of skew
at SS, 93.3 ps and 14.1 ps at FF, against 800 ps and 300 ps. The
sign-off's ``gatesim`` ran every bench run, ``skew_ppm`` with 8 blocks of
lane skew and +/-200 ppm among them, on the synthesized and the final
netlist, from three random starts and from all ones, and all passed.

Open items and weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~

- The derivative starts at 62.3% utilization, where the specification asks
  for 52%, because the die goal sets the outline.
- Seven mutants survive in the lane receiver and the reset control, each
  needing a full buffer or a reset that meets traffic in flight that no
  bench run makes (*Eggshell-CPR verification*, section Release 2.1).
- The bench's short core resets showed the stray slip entries of the
  fault but not the groups sent twice, which depend on the reset's phase.
- The read hold covers lane clocks down to about 210 MHz; nothing tests a
  slower lane clock.
- ``core_clk`` skew with the memories' clock pins is 54.5 ps at SS, the
  earliest being a corrector update memory at 274.1 ps.
- ``rtl`` proves 7,606 of 9,561 registers' next states equal to the RTL
  and rests the rest on 64 random runs of 20,000 cycles, with no
  difference, rather than a proof, as in release 2.0.
- The drop is static and at the typical corner; dynamic drop, current
  density and the memories' own grids were not checked. The deck drew 36
  of the die's 176 windows.
- Releases 1.2 to 2.0 keep both faults, and release 2.1 keeps the fault
  that release 2.2 mends.

Release 2.0
-----------

Release 2.0 hands over a compact derivative of ``eggshell_cpr``, the
IQ-correcting carrier phase recovery block of the 60 GHz backhaul
receiver, hardened in ASAP7 with ``core_clk`` at 1.1 GHz, four lane clocks
and 14 SRAM macros. Its function, ports and interfaces are release
1.3.1's, and its die is 101.952 x 157.680 um, 16,075.8 um2, 84.95% of the
18,923.7 um2 of releases 1.0 to 1.5, for the chip's slot that asks for at
most 85%. It is a new layout from synthesis to GDS, so its abstract,
pins, supply straps and timing models differ from release 1.5's, and it
is not a drop-in replacement. Releases 1.2 to 1.5 stay as they were, and
``make signoff`` rebuilds their routed DEFs byte for byte. Release 2.0 is
commit 77ae79c with the fix 9bd35fc, which lets ``make signoff`` build the
derivative from its own netlist; *Release runs* in ``runs/`` gives what
its release runs showed.

Changes from release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~

The RTL, model, cases, testbench, patches, workload and constraints are
release 1.3.1's, unchanged. With ``make COMPACT=1`` the flow builds the
derivative into ``build/eggshell_cpr_compact`` (run record *Compact
derivative*):

- Synthesis of the patched RTL in full, with the frozen design's script
  and settings: 48,131 cells and 9,123 registers, 465 cells (1.0%) more
  than release 1.3.1's netlist, which was release 1.2's with a swapped
  cone.
- The frozen design's layout scripts with the derivative's settings in
  ``flow/compact_settings.tcl``, read after ``flow/settings.tcl``: a core of
  98.496 x 155.520 um, a placement density of 0.72, a supply stitch every
  1.344 um from the start, the stitches run to the core's edges, and 5 ps
  of setup slack kept in hand by the threshold swaps. The scripts derive
  regions, macro places, pins, the grid and the trees from the outline.
- Release 1.4's power recovery (threshold swaps by slack, smaller clock
  leaf buffers, fewer hold cells) runs on the routed database before fill,
  as part of the flow.

The derivative starts at 61.0% utilization, against the specification's
52%. This is the one departure from the specification, made for the
chip's slot: 9,338.3 um2 of cells after scan swap and memories at 52%
would need a die of about 18,800 um2. Every other target holds unchanged,
and releases 1.0 to 1.5 keep the 52% (*Eggshell-CPR plan*, section Compact
derivative).

Shared scripts changed for the derivative, each with a default that keeps
releases 1.2 to 1.5 as they were: the layout stages read a derivative's
settings file after the frozen one (``LAYOUT_SETTINGS``), the supply grid
stage can run the stitches to the core's edges, the threshold swaps also
give back swapped cells that load a short path or its registers' clock
leaves, and the floorplan check takes the outline's targets by name
(``--outline``).

Figures
~~~~~~~

From the whole sign-off of ``signoff/eggshell_cpr_compact.toml`` with
``--record`` on the layout that ``make COMPACT=1 views`` built from 53ba0e3,
and ``make COMPACT=1 own-checks`` on the same build (run record *Compact
derivative*, which also sets them beside release 1.5's):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 1.5
   * - die
     - 101.952 x 157.680 um, 16,075.8 um2
     - 109.512 x 172.800 um, 18,923.7 um2
   * - starting and routed utilization
     - 61.0%, 64.3%
     - 51.1%, 54.2%
   * - setup at SS, func
     - +3.4 ps
     - +16.0 ps
   * - hold, both modes at FF
     - +9.5 ps
     - +8.9 ps
   * - ``core_clk`` insertion and skew at SS
     - 333.8 ps, 45.8 ps
     - 318.5 ps, 48.8 ps
   * - ``scan_clk`` skew in shift, SS and FF
     - 62.0 ps, 32.8 ps
     - 62.6 ps, 29.5 ps
   * - power, block and logic (typical corner, sustained workload)
     - 108.35 mW, 35.91 mW
     - 108.66 mW, 36.22 mW
   * - static drop, worse net
     - 1.40% (9.82 mV, VSS)
     - 1.34% (9.37 mV, VSS)
   * - signal wire, vias
     - 236,955 um, 467,486
     - 258,904 um, 479,125

Views
~~~~~

``make COMPACT=1 views`` builds every view of release 2.0 from a clean
checkout, into ``build/eggshell_cpr_compact/views``: the GDS, the abstract,
timing models at SS and FF, the final netlist, parasitics of each corner
and an SDC for each mode at each corner. The abstract and the two timing
models are also committed in ``views/compact/``, and sign-off's rebuilt
check proves them equal to the ones built. *Integration notes*, section
Compact derivative, gives the outline, the pins, the M9 straps and their
currents, the drop, the clock insertion and what the chip must change to
take it; *Hand-off views* (in ``views/``) describes each file. ``make
COMPACT=1 views-check`` read the views back: the hand-off netlist,
parasitics and SDCs gave sign-off's slack within 0.1 ps in both modes at
both corners, and the models' port arcs came within 0.7 ps of flat
timing.

Sign-off
~~~~~~~~

The whole sign-off of ``signoff/eggshell_cpr_compact.toml`` with
``--record`` on the layout that ``make COMPACT=1 views`` built from 53ba0e3
ended in SIGNOFF PASS, 29 checks passed, among them ``slack``, ``clocks``,
``power``, ``ir``, ``drc``, ``lvs``, ``equiv``, ``gatesim``, ``mutants``
(18 of 18), ``rebuilt`` and ``goals`` (the die, the drop and the
throughput). Every own check passed on that layout: scan through the 16
chains, the four-state run, the SLVT share, the Gray pointers, the clocks
in both modes at both corners, the floorplan check against the
derivative's outline, and the reserved tracks. The release bars on clean
checkouts of the release are in *Release runs*: releases 1.2 to 1.5 on
77ae79c and the derivative on 9bd35fc; a single ``make signoff`` of all
five configurations on one commit is still to be run.

Acceptance
~~~~~~~~~~

``make COMPACT=1 check-gray`` gives 203.8 ps of delay and 23.9 ps of skew
at SS, 95.2 ps and 11.0 ps at FF, on the final layout with extracted
parasitics, against 800 ps and 300 ps. The sign-off's ``gatesim`` ran
every bench run, ``skew_ppm`` with 8 blocks of lane skew and +/-200 ppm
among them, on the synthesized and the final netlist of the derivative,
and all passed.

Open items and weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~

- The derivative starts at 61% utilization, where the specification asks
  for 52%, because the die goal sets the outline.
- Setup slack at SS is +3.4 ps, against +16.0 in release 1.5. The
  threshold swaps keep 5 ps in hand, not 15, because the worst path after
  the swaps held no swapped cell; the cause of its loss was not found.
- ``core_clk`` insertion is 333.8 ps at SS, 16 ps under the limit of 350 and
  15 ps over release 1.5's; the plan had expected about 310.
- The supply stitches end on the outermost M8 straps in releases 1.2 to
  1.5, which leaves the last cuts there short of M7 enclosure
  (V7.M7.EN.1): a second draw of the deck's windows found 7 markers on
  release 1.5's layout. Those releases stay byte for byte as they were, so
  they keep them. Release 2.0 runs its stitches to the core's edges.
- ``equiv`` rests 1,943 of 28,903 compare points on 20,000 random cycles
  rather than a proof.
- The drop is static and at the typical corner; dynamic drop, current
  density and the memories' own grids were not checked.
- The deck drew 36 of the die's 176 windows, and one extra draw of 36
  passed; the rest were not run.
- The release bars ran on the four earlier releases in a ``make signoff``
  of 77ae79c and on the derivative in a run of its part of ``make
  signoff`` on 9bd35fc, not in one run of all five on one commit.

Release 1.5
-----------

Release 1.5 hands over one routed ``eggshell_cpr``, the IQ-correcting
carrier phase recovery block of the 60 GHz backhaul receiver, hardened in
ASAP7 with ``core_clk`` at 1.1 GHz, four lane clocks and 14 SRAM macros. It
is release 1.4 with its supply grid changed in metal alone, as a drop-in
replacement: the cells, their places, the fill, the logic, the clock tree,
the outline, the pins and the ports are release 1.4's, and its abstract is
release 1.4's byte for byte. Its static drop is 1.34% of the supply
against release 1.4's 2.75%, within the block's share of 2.0%. Release 1.5
is commit 088fc78, and its release run is in *Release runs* in ``runs/``.

Changes from release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~

The RTL, model, cases, testbench, constraints and the scripts of releases
1.2, 1.3 and 1.4 are unchanged, and ``make signoff`` still rebuilds their
routed DEFs byte for byte. Two new layout stages (``flow/grid.mk``, ``make
GRID=1``) start from release 1.4's routed database (run record *Supply
grid*):

- Each supply net gets an M7 stitch between its M8 and M6 straps every
  1.344 um, where it had one every 5.376 um: 57 new stitches a net, each
  with the cut arrays of the old ones, on the first two tracks of a
  three-track period, so that every third M7 track stays free for the
  chip.
- The 146 signal nets that had an M7 wire or via in the way were routed
  again, with no router violation; sign-off counts 202 rerouted nets.
- No cell was added, removed, moved or resized, and the M9 straps, which
  are the pins, keep their shapes.

The own reserved-track check now holds the supply wires off the reserved
tracks too, and a new own check draws a supply wire on a reserved track
and must see it fail.

Static drop
~~~~~~~~~~~

The specification allows 3% of the supply at the cells, and the block's
drop adds to that of the chip's grid above it. *Eggshell-CPR plan*,
section Power grid, gives the block 2.0% (14.0 mV) and the chip's grid
1.0% (7.0 mV). From the sign-off's ``ir`` check at the typical corner on
the sustained workload (release 1.4: the whole sign-off of its
configuration on the layout rebuilt from 8aa374d; release 1.5: the whole
sign-off of its configuration on the layout built from f1e757f):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - static drop, worse net
     - 2.755% (19.28 mV, VDD)
     - 1.339% (9.37 mV, VSS)
   * - ``VDD``, ``VSS``
     - 19.28 mV, 18.26 mV
     - 9.00 mV, 9.37 mV
   * - worst place, both nets
     - a symbol delay memory at the east edge
     - the same memories
   * - ``power_mw``
     - 108.640
     - 108.659

The breakdown of release 1.4's drop showed 74% of the worse net's drop in
the M7 stitches and their cuts at the symbol delay memories, where six
memories stand together (run record *Supply grid*).

Views
~~~~~

``make GRID=1 views`` builds every view of release 1.5 from a clean
checkout, into ``build/eggshell_cpr_grid/views``. The abstract and the two
timing models are also committed in ``views/grid/``, and sign-off's rebuilt
check proves the committed copies equal to the ones built. The abstract is
release 1.4's byte for byte, and ``make GRID=1 check-abstract-pins``
compares its pins, shapes and size with release 1.4's. The timing models
are new: their tables differ from release 1.4's in many entries, after the
rerouted nets and the stitches beside signal wires (how far each arc moved
was not tabulated). The list of views and what a chip's timer
needs to read them are as for release 1.4 (section Views below and
*Hand-off views* in ``views/``), and the supply currents per strap are in
*Integration notes*.

Sign-off
~~~~~~~~

The whole sign-off of ``signoff/eggshell_cpr_grid.toml`` on the layout
that ``make GRID=1 views`` built from f1e757f passed 30 checks, among them
``frozen`` (base layers, logic, clock tree, ports, pins, pin order and
outline of release 1.4), ``slack``, ``clocks``, ``power``, ``ir``,
``drc``, ``lvs``, ``equiv``, ``gatesim``, ``mutants`` (18 of 18) and
``goals`` (the drop within 2.0%); ``record`` failed since the new
configuration had no row yet. The ``--record`` run that followed on the
same layout wrote the rows, and its verdict is in the run record. Every own
check passed on that layout, among them ``scan_clk`` in shift, the
reserved tracks with the supply wires, the check's failure on a supply
wire drawn on a reserved track, and the abstract's pins. The release bars
on a clean checkout of the release, where ``make signoff`` rebuilds all
four layouts, are in *Release runs*.

Acceptance
~~~~~~~~~~

``make GRID=1 check-gray`` gives 205.5 ps and 24.1 ps at SS, 97.0 ps and
11.5 ps at FF on release 1.5's layout, as on release 1.4's, and its
sign-off ran every bench run on the ECO's RTL, its synthesized netlist and
release 1.5's final netlist.

Open items and weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~

These stand at this release, with those of release 1.4 below, which it
keeps unless named here.

- Release 1.4's goal for the logic's power stays open in its own
  configuration (36.2 mW against 34.2); release 1.5 keeps that power
  (108.66 mW) and sets no power goal of its own.
- Setup slack at SS is +16.0 ps, 0.7 ps less than release 1.4's, from the
  rerouted nets and the stitches' coupling.
- The drop is static and at the typical corner's power; dynamic drop,
  current density and the memories' own grids were not checked, and the
  memories' power is what their views and the limits state.
- The chip's 1.0% is a budget for its grid, not a figure of ours.
- The breakdown after the change still points at the M8 mesh and at the
  memories' M4 stripes; wider M8 straps and denser straps over the
  memories were not tried.
- The deck's markers in rules that stock blocks break too grew from
  19,364 to 26,738 on the windows it ran, with the new cut arrays; they
  are not judged.

Release 1.4
-----------

Release 1.4 hands over one routed ``eggshell_cpr``, the IQ-correcting
carrier phase recovery block of the 60 GHz backhaul receiver, hardened in
ASAP7 with ``core_clk`` at 1.1 GHz, four lane clocks and 14 SRAM macros. It
is release 1.3.1 with power taken out of the layout alone, as a drop-in
replacement: the function, the netlist's logic and register names, the
outline, the pins and the ports are release 1.3.1's, and its abstract is
release 1.3.1's byte for byte, so a chip takes its abstract and timing
models in place of the old ones. Release 1.4 is commit 1737d6f, and its
release run is in *Release runs* in ``runs/``.

Changes from release 1.3.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL, model, cases, testbench, constraints and the scripts of releases
1.2 and 1.3 are unchanged, and ``make signoff`` still rebuilds both earlier
routed DEFs byte for byte. Three new layout stages (``flow/power.mk``,
``make POWER=1``) start from release 1.3.1's routed database (run record
*Power recovery in the layout*):

- 16,876 registers and logic cells take the RVT flavour where their setup
  slack allows: 7,534 of the 9,059 registers and 9,342 LVT or SLVT logic
  cells. The flavours share a footprint, so no wire changed for them. The
  cells of the clock network keep theirs.
- 346 leaf buffers of the ``core_clk`` trees are smaller (BUFx4,
  BUFx5 or BUFx6f for BUFx8 and BUFx12f), with their output slew at SS
  within 45 ps. The lane trees, the memories' clock buffers and the
  ``scan_clk`` chains keep theirs.
- 1,973 hold cells that the slower paths no longer need are gone, and hold
  repair put back 792 buffers where a path then lacked margin.
- Only the new cells were legalized, and the nets whose pins changed were
  routed again, with no router violation.

The logic's power fell from 38.000 to 36.200 mW and the block's from
110.440 to 108.640 mW (typical corner, sustained workload). The goal of
90% of release 1.3.1's logic power, 34.2 mW, is missed and stays open.

Power
~~~~~

From the sign-off's ``power`` check at the typical corner on the sustained
workload (release 1.3.1: its release run; release 1.4: the whole sign-off
of its configuration on the layout built from 3e61f7e), in mW:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3.1
     - Release 1.4
   * - ``power_mw``
     - 110.440
     - 108.640
   * - internal, switching, leakage
     - 68.410, 15.145, 1.885
     - 66.935, 14.848, 1.857
   * - clock, sequential, combinational
     - 5.649, 16.901, 15.450
     - 4.870, 16.343, 14.987
   * - ``macro_power_mw``
     - 72.440
     - 72.440
   * - logic (``power_mw`` less ``macro_power_mw``)
     - 38.000
     - 36.200

``macro_power_mw`` holds the 25.0 mW that the limits give the macros and
47.44 mW that their Liberty views give their pins; the layout changes
neither. The static drop is 2.75% (19.28 mV) against 2.76%, and
*Integration notes* gives the current per supply pin. The run record
*Power recovery in the layout* has the split by kind of cell and by unit
before and after, and the attempts.

Views
~~~~~

``make POWER=1 views`` builds every view of release 1.4 from a clean
checkout, into ``build/eggshell_cpr_power/views``. The abstract and the two
timing models are also committed in ``views/power/``, and sign-off's
rebuilt check proves the committed copies equal to the ones built. The
abstract is release 1.3.1's (and 1.2's) byte for byte, and ``make POWER=1
check-abstract-pins`` compares its pins, shapes and size with release
1.3.1's. The timing models are new: the registers and logic that took RVT
are slower, and the ``core_clk`` tree's leaves are smaller, which moved its
insertion delay (*Integration notes*, section Clocks). *Hand-off views* (in ``views/``) says how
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
~~~~~~~~

The whole sign-off of ``signoff/eggshell_cpr_power.toml`` with
``--record``, on the layout that ``make POWER=1 views`` built from
3e61f7e, ended in SIGNOFF OPEN: 29 checks passed, among them ``frozen``
(logic, ports, pins, pin order and outline of release 1.3.1), ``slack``,
``clocks``, ``power``, ``ir``, ``drc``, ``lvs``, ``equiv``, ``gatesim`` and
``mutants`` (18 of 18 items), and ``goals`` failed only on its pending item,
``logic_power_mw`` at 36.2 against 34.2. Every own check passed on that
layout, among them ``scan_clk`` in shift and the abstract's pins, and
``make POWER=1 views-check`` read the views back at sign-off's slack to
within 0.1 ps, with the models' port arcs within 0.7 ps of flat timing (run
record *Power recovery in the layout*). The release bars on a clean
checkout of the release, where ``make signoff`` rebuilds all three layouts,
are in *Release runs*; the power configuration fails them on its open
item.

Acceptance
~~~~~~~~~~

Both results that the specification asks for are in the run record
*Acceptance results* for release 1.2: the Gray pointer buses at SS and FF
on the final layout with extracted parasitics, and the ``skew_ppm`` bench
run with 8 blocks of lane skew and +/-200 ppm on every lane, on the RTL and
on the final netlist. For release 1.3, ``make ECO=1 check-gray`` gives the
same figures on the ECO's layout, and the ECO's sign-off ran ``skew_ppm``
with every other bench run on its patched RTL, its synthesized netlist and
its final netlist. For release 1.4, ``make POWER=1 check-gray`` gives
205.5 ps and 24.1 ps at SS, 97.0 ps and 11.5 ps at FF on its layout, and its sign-off ran every bench run on the ECO's
RTL, its synthesized netlist and release 1.4's final netlist.

Open items and weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~

These stand at this release.

- The logic's power is 36.2 mW against the goal of 34.2 mW (90% of
  release 1.3.1's 38.0), so ``signoff/pending`` holds the goal, and the
  power configuration's sign-off ends in SIGNOFF OPEN and fails the
  release bars. The registers' own clock energy (about 16 mW), their clock
  pins' load and the datapath's switching at the workload's activity are
  set by the function, and no clock gate may be added. The run record
  *Power recovery in the layout* gives the attempts and what was not
  tried.
- The setup slack kept in hand is smaller than release 1.3.1's: +16.7 ps
  at SS against 29.4, since the threshold swaps spend slack for power.
- The power figures leave out glitches (the activity comes from a run
  without cell delays), and the macros' power is what their views and the
  limits state.

- Two control mutants drawn in the search unit survive the ECO's
  testbench: the stage flags ``valid_13`` and ``valid_15`` with a reset
  value of 1. Every core reset leaves the unit's stages with values of the
  window's zero sums, so such a flag hands the unwrap one estimate of 0
  against a phase of 0. Probe copies of the RTL passed every run, and no
  proof of our own was made. The bar allows six survivors.
- The testbench sees the estimate's two low bits only through PHASE. The
  polled reads caught the drawn mutant with bit 0 of an upward estimate
  stuck at 0, but a polled read shows such a fault only where its estimate
  is upward with an odd low bit. The search unit testbench catches that
  fault for every count.
- The reference model's one-fine-step tracking test still fails on QPSK at
  9 test phases (5 binary units at 4 of 512 offsets), because of the 2-bit
  shift of the QPSK distance. It stays a listed miss.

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
  tree stage, where the spread was 41.6 ps at SS; routed it was 62.9 ps in
  release 1.3.1 and is 62.7 ps in release 1.4, with the smaller
  ``core_clk`` leaves, against the limit of 80. A layout whose routing
  moves the trees further apart could miss it with the same chains, and
  ``make check-clocks`` would then fail; the first build of release 1.4
  did, until its clock switches kept their flavour.
- The design and bench weaknesses listed in *Eggshell-CPR verification*,
  section Known weaknesses and misses.

Release 1.3.1
-------------

Release 1.3.1 (80bc522) was signed off: both its sign-offs ended in
SIGNOFF PASS. Its layout and views are release 1.3's: release 1.2 with a
rounded phase interpolation, made as a functional ECO on release 1.2's
routed database. Release 1.3 was not signed off, because the ECO's
testbench missed the search unit's stage flag faults. Release 1.3.1 added
the tests of PHASE that catch them. Its views are in ``views/eco/``.

Its changes from release 1.3:

The RTL, the layout and every view are unchanged. ``make signoff`` rebuilds
release 1.2's routed DEF and the ECO's byte for byte as in release 1.3.

- *Eggshell-CPR interface* now states that PHASE reads 0 from a core reset
  until the estimate of group 0, the first group after the marker row at
  which the output starts, and that it shows group m's phase from the
  second cycle after group m + 16 enters the datapath. Its section Deskew
  gives the deskew's wait after each alignment until every buffer holds 12
  entries, which the RTL has always had.
- The ECO's testbench reads PHASE in lane pauses and polls it back to back
  through start-up and after each core reset, in ``reset_core``, ``qpsk``,
  ``qam16`` and ``qam64``. ``reset_core`` has a second core reset, with the
  lanes idle and the carrier turned across it, and ``qam16`` and ``qam64``
  start at the quarter-turn ambiguity. The runs are still twelve, and take
  5.2 s of RTL simulation (4.6 s before).
- The ECO's mutants check now catches 18 of the 20 control mutants drawn
  in the search unit (12 in release 1.3, bar 14) and 30 of 30 over the
  design (27, bar 26), so ``signoff/pending`` is empty again. The run
  record *PHASE tests for the search unit's flags* lists each survivor of
  release 1.3 and the line that now catches it.


Release 1.3
-----------

Release 1.3 (bdcf70f) was not signed off: the ECO's sign-off ended in
SIGNOFF OPEN on its mutants check. Its changes from release 1.2:

Release 1.2 interpolated between the best test phase and its neighbour
with two floors, ``q = min(floor(16 N / D), 15)`` and ``(q H) >> 4``, which
pulled every estimate toward the best test phase by up to 4.6 binary units
(*Eggshell-CPR plan*, section Window and search). Release 1.3 rounds both,
``q = round(16 N / D)`` with ties up (0 to 16) and ``(q H + 8) >> 4``,
which bounds that error at 2.3 units.

- In the model's noiseless tracking test at the design's 9 test phases the
  worst error fell from 7 to 5 binary units for QPSK and from 8 to 4 for
  16-QAM, and the share of offsets beyond one fine step from 19.1% to 0.8%
  and from 11.9% to 0 (run record *Rounded interpolation as a functional
  ECO*).
- Stage 16 of the search unit compares eight times the stage-15 remainder
  with D, 3D, 5D and 7D at once and selects one of the estimates formed
  beside the comparisons. No register was added, the latency is unchanged,
  and PHASE reads the rounded estimate.
- The change is a cone swap on release 1.2's routed database: 150 cells
  out, 464 in (323 from synthesis and 141 from timing repair), none moved
  or resized, 713 nets rerouted, with the clock tree, scan chains, pins and
  supply grid untouched. Setup slack at SS is +29.4 ps (+29.6 in 1.2) and
  hold at FF +9.7 ps as before.
- ``make`` still rebuilds release 1.2's routed DEF byte for byte. The ECO
  is built by ``make ECO=1``, from the patches in ``eco/``.
- The ECO's model, cases and testbench differ from release 1.2's as listed
  in *Eggshell-CPR verification*, section Release 1.3 and its ECO, among
  them a testbench of the search unit with 22 deliberately broken copies.

Release 1.2
-----------

Release 1.2 (d8c707e) was signed off: ``make signoff`` on a clean checkout
of 7d37eb4 ended in SIGNOFF PASS with every own check passing (run record
*Sixth whole sign-off*).

Its changes from release 1.1:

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

