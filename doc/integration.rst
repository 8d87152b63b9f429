Integration notes
=================

The receiver carries two copies of ``eggshell_cpr``, one per polarization.
Each is a hard macro with its own clocks, resets and control stream, and
the two share nothing inside the block.

The figures on this page come from the routed layout built from commit
324317a by ``make final`` (called *the layout* below), unless another run
is named. Release 1.3 changes only the search unit's interpolation, as a
functional ECO on that layout (section Release 1.3 below), and every figure
here holds for it too unless that section says otherwise. Release 1.3.1
adds tests only, so its layout and views are release 1.3's. Releases 1.4
(power recovered in the layout) and 1.5 (a metal-only change of the supply
grid) keep the ports, pins, outline and abstract; the supply current,
static drop and clock insertion below are release 1.5's. Releases 2.0 to
2.2, a compact derivative in a smaller die, have a section of their own at
the end.
A clean rebuild of a later commit gives the same layout as long
as the RTL, constraints and flow scripts are unchanged, and the release
record states whether it did.

Outline and pins
----------------

The die is 109.512 x 172.800 um, with the core inset by 1.728 um on the
west and east edges and 1.080 um on the south and north edges. Signal pins
are 0.042 um from the die edge, on M4 on the west and east edges and on M5
on the south and north edges. Positions are the pin centres of the layout.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge and layer
     - Position (um)
   * - lane 0: ``lane0_rx_data[65:0]``, ``lane0_rx_valid``, ``lane0_rclk``,
       ``lane0_rst_n``
     - west, M4
     - y 157.740 to 171.132, clock at 164.220
   * - lane 1
     - west, M4
     - y 115.068 to 128.460, clock at 121.548
   * - lane 2
     - west, M4
     - y 44.316 to 57.708, clock at 50.844
   * - lane 3
     - west, M4
     - y 1.692 to 15.036, clock at 8.172
   * - symbol output: ``sym_out_data[95:0]``, ``sym_out_valid``,
       ``sym_out_start``
     - east, M4
     - y 44.172 to 128.604, valid and start at 86.844 and 85.980
   * - control request: ``ctrl_in_data[31:0]``, ``ctrl_in_valid``,
       ``ctrl_in_last``, ``ctrl_in_ready``
     - north, M5
     - x 28.620 to 54.396
   * - control response: ``ctrl_out_data[31:0]``, ``ctrl_out_valid``,
       ``ctrl_out_last``, ``ctrl_out_ready``
     - north, M5
     - x 55.116 to 80.892
   * - ``core_clk``, ``core_rst_n``
     - south, M5
     - x 54.732 and 53.628
   * - test: ``scan_mode``, ``scan_en``, ``scan_clk``, ``scan_in[15:0]``,
       ``scan_out[15:0]``
     - south, M5
     - x 34.236 to 75.372, ``scan_clk`` at 55.884

Each lane's pins sit together in its quarter of the west edge, so a lane's
data and forwarded clock can be routed as one bundle from the PHY.

Routing layers and reserved tracks
----------------------------------

The block routes signals on M2 to M7. M7 runs vertically with a pitch of
0.064 um, and its tracks lie at x = 0.016 + 0.064 n from the block's
origin. The block uses only two tracks in three, at x = 0.016 + 0.192 k
and x = 0.080 + 0.192 k. The third, at x = 0.144 + 0.192 k, is left free
over the whole block for chip-level buses, and the LEF abstract leaves
those tracks open. The supply grid's M7 stitches keep to the first two
tracks as well. The project's own reserved-track check, which ``make
GRID=1 check-outline`` runs, found no M7 wire or via of release 1.5's
layout, signal or supply, on a reserved track (0 of 13,574, 7,546 of them
the supply's).

M8 and M9 carry only power. The supply pins are the M9 straps, 1.6 um
wide, running the height of the core (y 1.071 to 171.729):

.. list-table::
   :header-rows: 1

   * - Net
     - Strap centres, x (um)
   * - ``VDD``
     - 2.728 + 10.8 k, k = 0 to 9 (2.728 to 99.928)
   * - ``VSS``
     - 8.128 + 10.8 k, k = 0 to 9 (8.128 to 105.328)

The chip grid connects to them from above.

Supply current and static drop
------------------------------

On the sustained workload at the typical corner (0.7 V), release 1.5 draws
108.66 mW, 72.44 mW of it in the macros (sign-off's ``power`` check, the
whole sign-off of its configuration on the layout built from f1e757f).
That is 155.2 mA into ``VDD`` and the same out of ``VSS``. The straps do
not share it evenly: the ir check's currents give each M9 strap, by its
centre x (um), in mA:

.. list-table::
   :header-rows: 1

   * - ``VDD`` strap
     - 2.728
     - 13.528
     - 24.328
     - 35.128
     - 45.928
     - 56.728
     - 67.528
     - 78.328
     - 89.128
     - 99.928
   * - current
     - 24.4
     - 16.3
     - 8.0
     - 22.9
     - 9.7
     - 7.3
     - 7.6
     - 8.4
     - 20.7
     - 30.1

.. list-table::
   :header-rows: 1

   * - ``VSS`` strap
     - 8.128
     - 18.928
     - 29.728
     - 40.528
     - 51.328
     - 62.128
     - 72.928
     - 83.728
     - 94.528
     - 105.328
   * - current
     - 35.9
     - 8.2
     - 15.5
     - 17.8
     - 7.8
     - 7.1
     - 7.8
     - 11.6
     - 31.1
     - 12.5

The straps over the memories carry the most: the west edge's lane
memories and the symbol delay memories at the east edge. With both nets
fed at their M9 straps, the static drop inside the block is at most
9.37 mV, 1.34% of the supply (sign-off's ``ir`` check, ``VSS``; ``VDD``
8.99 mV, 1.29%). The block's share of the specification's 3% at the cells
is 2.0% (14.0 mV), and the chip's grid and bumps down to the block's
straps keep 1.0%, 7.0 mV, which for 155 mA is about 45 milliohms from the
bumps to the straps of each net (*Eggshell-CPR plan*, section Power grid).
Measured, the block leaves the chip 11.6 mV, but the chip should plan for
its 7.0 mV. Release 1.4 dropped 19.28 mV (2.75%) and left the chip 1.7 mV.

Two instances
-------------

The two instances are placed side by side in the same orientation (R0),
so that both have their lane inputs on the west edge. For the reserved
tracks of both to fall on the same chip M7 tracks, each instance's origin
must lie a whole multiple of 0.192 um (three M7 pitches) from the chip's
M7 track origin, with that origin at 0.016 um like the block's. The die
width, 109.512 um, is not such a multiple, so abutted copies would be
out of step. The second instance goes 109.632 um to the right of the
first (571 x 0.192 um), which leaves a gap of 0.120 um.

A mirrored copy (MY) keeps its tracks on the chip grid when its origin is
0.024 um past a multiple of 0.192 um; its lane inputs then face east.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period in the SDC
     - Notes
   * - ``core_clk``
     - chip PLL
     - 909 ps
     -
   * - ``lane<k>_rclk``
     - the PHY's recovered clock of lane k
     - 2726 ps
     - 366.7 MHz +/-200 ppm; the SDC uses the fast end
   * - ``scan_clk``
     - tester
     - 10 ns
     - shift only

The five functional clocks are asynchronous to one another. Inside the
block they meet only at the elastic buffers, whose Gray pointers are
bounded to 800 ps with a bit-to-bit skew of at most 300 ps.

Insertion delay inside the block, from the clock pin to the register and
memory clock pins, for balancing at the chip level. Figures are late
arrivals with the 5% derate, from ``make GRID=1 check-clocks`` on the
layout of release 1.5 with extracted parasitics (run record *Supply
grid*); the functional clocks are read with the functional constraints and
``scan_clk`` with the shift constraints. Release 1.5's new supply stitches
and rerouted nets put the last ``core_clk`` register 2.1 ps later at SS
than release 1.4 (316.4 ps) and 1.4 ps later at FF; the lane clocks and
``scan_clk`` moved by under 1 ps. Release 1.4's smaller ``core_clk``
leaves had put it 13.4 ps later at SS than release 1.3.1 (303.0 ps):

.. list-table::
   :header-rows: 1

   * - Clock
     - SS, first and last (ps)
     - FF, first and last (ps)
   * - ``core_clk``
     - 269.7 to 318.5
     - 160.6 to 185.1
   * - ``lane0_rclk``
     - 140.3 to 164.8
     - 79.8 to 94.7
   * - ``lane1_rclk``
     - 139.2 to 163.8
     - 78.5 to 94.4
   * - ``lane2_rclk``
     - 144.3 to 161.1
     - 82.3 to 92.2
   * - ``lane3_rclk``
     - 144.4 to 162.8
     - 82.1 to 93.6
   * - ``scan_clk``, shift
     - 277.0 to 339.6
     - 166.1 to 195.6

In shift ``scan_clk`` clocks every register and memory of the block,
through the five clock switches, so the tester's or the chip's test clock
sees one tree with the insertion above and a spread of 62.6 ps at SS and
29.5 ps at FF. The scan ports' budgets (2 ns each way of the 10 ns period)
count from the mean arrival of ``scan_clk`` at the registers, not from the
pin. In capture the registers take the functional clocks, with the
figures of the rows above.

Lane inputs are source-synchronous: the PHY launches data with its
recovered clock, and the block's budget counts from that clock at the pin
(1.2 ns maximum and 0.15 ns minimum input delay). Route each lane's clock
with its data pins.

The symbol output (400 ps) and the control streams (450 ps) count from the
mean clock arrival at the block's port registers, so the chip budgets these
paths without the block's insertion delay.

Resets
------

Each reset pin may be asserted asynchronously and must be held low for at
least eight cycles of its own clock and of ``core_clk``. Each acts about
three cycles of its clock after it falls and ends about three cycles after
it rises. The pins may be released in any order: a lane's write side
starts only once the core side has left reset, and the core reads a lane
only once that lane has left reset. The usual order at power-up is all
resets low while the clocks start, ``core_rst_n`` high, then the four lane
resets high as each PHY locks. Output starts at the first marker row after
every lane is running. The effect of each reset alone is given in
*Eggshell-CPR interface*, section Resets.

Control stream
--------------

Configuration and status go through 32-bit valid/ready streams on the
north edge. A request packet is a header word (opcode, tag and register
address), followed by one data word for a write. Each request gets one
response packet, in request order, with the tag and a status, and a read
returns the register in a second word. ``ctrl_in_ready`` is low while the
core domain is in reset. The registers and the full protocol are in *Eggshell-CPR
interface*, section Control streams.

Test
----

Tie ``scan_mode`` low in functional use. In test, hold ``scan_mode`` high
for the whole test. A pattern is loaded with ``scan_en`` high and
``scan_clk`` running (16 chains of 393 to 624 flops in the layout). Each
functional clock must give at least three cycles with ``scan_en`` high
before ``scan_en`` falls, or the capture that follows may give no pulses.
Then ``scan_clk`` is stopped low and ``scan_en`` is lowered while the
functional clocks run. Each functional clock then gives exactly two pulses
to its registers. Wait at least eight cycles of the slowest functional
clock, raise ``scan_en`` and unload with ``scan_clk``. The reset pins act
directly on the registers while ``scan_mode`` is high.

Views
-----

The abstract and the timing models at SS and FF are committed in
``views/`` (release 1.2), ``views/eco/`` (release 1.3), ``views/power/``
(release 1.4) and ``views/grid/`` (release 1.5), and ``make views``,
``make ECO=1 views``, ``make POWER=1 views`` and ``make GRID=1 views``
build them with the GDS, the final netlist, the parasitics and an SDC for
each mode at each corner. The four abstracts are the same file byte for
byte. *Hand-off views* (in ``views/``)
describes each file and what a chip's timer needs to read them, and
``make views-check`` reads them back as a chip would.

Release 1.3
-----------

Release 1.3 rounds the phase interpolation of the search unit (*Eggshell-CPR
plan*, section Window and search), where release 1.2 floors it. The ports,
pins, outline, clocks, resets, latency and every interface timing are
unchanged, and so are the LEF abstract and the scan chains. At the ports
the change shows in two places:

- The rounded offset is larger than the floored one by 0, 1, 4 or 5
  binary units (in 25%, 25%, 47% and 3% of all pairs N <= D < 1200 at 9
  test phases), always away from the best test phase. The derotation
  follows, so the soft values in ``sym_out_data`` change. In the eight
  testbench streams that release 1.3 plays unchanged (all but
  ``reset_core``, ``ctrl``, ``qam16`` and ``qam64``), 39 to 52% of the
  soft values differ from release 1.2's and no label does. Both figures
  are printed by ``python3 scripts/tracking_table.py`` after
  ``make eco-source``.
- PHASE reads the rounded estimate, unwrapped, so it differs from release
  1.2's by the same amounts for the same stream.

Its timing models differ from release 1.2's by a fraction of a ps on the
port arcs, and a chip that takes release 1.3 should read the views in
``views/eco/`` and the rest of the hand-off from ``build/eggshell_cpr_eco/views``.

Compact derivative (releases 2.0 to 2.2)
----------------------------------------

Release 2.0 is the same block in a smaller die: the function, ports,
interfaces, clocks, resets, control stream and test are release 1.3.1's,
and what the sections above say of them holds. The outline, the pins, the
supply straps, the currents, the drop, the clock insertion and the views
are its own. Release 2.1 is release 2.0 with the lane front end's two
fixes (*Eggshell-CPR interface*, sections Full buffer and Resets), and
release 2.2 mends the lane receiver's erased rows (section Full buffer).
Each is laid out anew in the same outline, and its abstract is release
2.0's byte for byte, so the outline, pins and straps below hold for all
three, while the timing models, currents, drop and insertion are each
release's own. A chip that takes release 2.0 or 2.1 takes release 2.2 by
reading its new timing models and hand-off constraints. The figures below
come from release 2.2's layout, built from 16b3e41, and the whole sign-off
of ``signoff/eggshell_cpr_compact.toml`` on it (run record *Erased rows
while entries are owed*).

The die is 101.952 x 157.680 um (16,075.8 um2), with the core inset by
1.728 um on the west and east edges and 1.080 um on the south and north
edges. The pins keep their edges, layers and order:

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge and layer
     - Position (um)
   * - lane 0
     - west, M4
     - y 146.364 to 156.012, clock at 151.068
   * - lane 1
     - west, M4
     - y 107.484 to 117.132, clock at 112.188
   * - lane 2
     - west, M4
     - y 40.524 to 50.220, clock at 45.228
   * - lane 3
     - west, M4
     - y 1.644 to 11.340, clock at 6.348
   * - symbol output
     - east, M4
     - y 40.380 to 117.324, valid and start at 79.260 and 78.444
   * - control request and response (``ctrl_in_*``, ``ctrl_out_*``)
     - north, M5
     - x 26.700 to 50.940 and 51.324 to 75.228
   * - ``core_clk``, ``core_rst_n``
     - south, M5
     - x 50.988 and 49.932
   * - test
     - south, M5
     - x 32.028 to 70.140, ``scan_clk`` at 52.044

Each lane's 69 pins stand 0.14 um apart, against 0.19 um in releases 1.0
to 1.5, in the part of its 38.88 um band that its memory leaves free.

The M9 straps, 1.6 um wide and running the height of the core (y 1.071 to
156.609), are the supply pins:

.. list-table::
   :header-rows: 1

   * - Net
     - Strap centres, x (um)
   * - ``VDD``
     - 2.728 + 10.8 k, k = 0 to 9 (2.728 to 99.928)
   * - ``VSS``
     - 8.128 + 10.8 k, k = 0 to 8 (8.128 to 94.528)

The reserved M7 tracks lie where they lie in releases 1.0 to 1.5, at x =
0.144 + 0.192 k from the block's origin, and the die width, 101.952 um, is
a whole multiple of 0.192 um (531 periods). Two instances can therefore
abut side by side in the same orientation with their reserved tracks on
the chip's grid, where releases 1.0 to 1.5 needed a gap of 0.120 um.

On the sustained workload at the typical corner the derivative draws
108.75 mW, 72.44 mW of it in the memories, 155.4 mA into ``VDD`` and the
same out of ``VSS``. The ir check's currents give each M9 strap, in mA
(``python3 scripts/strap_currents.py --signoff build/signoff/eggshell_cpr_compact``):

.. list-table::
   :header-rows: 1

   * - ``VDD`` strap
     - 2.728
     - 13.528
     - 24.328
     - 35.128
     - 45.928
     - 56.728
     - 67.528
     - 78.328
     - 89.128
     - 99.928
   * - current
     - 24.6
     - 16.4
     - 10.5
     - 22.8
     - 8.8
     - 7.7
     - 8.6
     - 15.0
     - 30.8
     - 10.1

.. list-table::
   :header-rows: 1

   * - ``VSS`` strap
     - 8.128
     - 18.928
     - 29.728
     - 40.528
     - 51.328
     - 62.128
     - 72.928
     - 83.728
     - 94.528
   * - current
     - 35.8
     - 9.0
     - 19.9
     - 14.5
     - 8.0
     - 7.8
     - 10.0
     - 25.6
     - 24.8

The VDD strap at 89.128 um, over the seam of the two symbol delay columns,
carries 30.8 mA, and VSS's strap at 8.128 um, beside the lane memories,
35.8 mA. With both nets fed at their M9 straps the static drop inside the
block is at most 9.84 mV, 1.41% of the supply (``VSS``; ``VDD`` 8.89 mV,
1.27%), within the block's 2.0%, which leaves the chip's grid its 1.0%
(7.0 mV) as for release 1.5.

Insertion delay inside the derivative, from ``make COMPACT=1
check-clocks`` on its layout with extracted parasitics (late arrivals with
the 5% derate):

.. list-table::
   :header-rows: 1

   * - Clock
     - SS, first and last (ps)
     - FF, first and last (ps)
   * - ``core_clk``
     - 275.3 to 327.8
     - 156.9 to 183.7
   * - ``lane0_rclk``
     - 142.2 to 166.8
     - 80.0 to 95.7
   * - ``lane1_rclk``
     - 141.4 to 165.9
     - 79.6 to 95.0
   * - ``lane2_rclk``
     - 144.4 to 165.4
     - 82.2 to 95.0
   * - ``lane3_rclk``
     - 145.9 to 168.1
     - 83.9 to 97.6
   * - ``scan_clk``, shift
     - 265.6 to 330.3
     - 156.7 to 191.2

The first sink of ``core_clk`` is a memory of the symbol delay.

To take release 2.0, 2.1 or 2.2 in place of release 1.5, the chip must:

- give each instance the new, smaller slot and read the new abstract
  (``views/compact/eggshell_cpr.lef``);
- route to the new pin positions above, which keep their edges and order
  but not their coordinates;
- connect its grid to nine ``VSS`` straps and ten ``VDD`` straps at the
  new places, with the currents above;
- read the new timing models and hand-off constraints, and balance its
  clocks against the insertion above;
- keep its buses on the reserved tracks as before.
