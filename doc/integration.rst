Integration notes
=================

The receiver carries two copies of ``eggshell_cpr``, one per polarization.
Each is a hard macro with its own clocks, resets and control stream, and
the two share nothing inside the block.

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
     - about 300 ps of insertion delay inside the block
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

Lane inputs are source-synchronous: the PHY launches data with its
recovered clock, and the block's budget counts from that clock at the pin
(1.2 ns maximum and 0.15 ns minimum input delay). Route each lane's clock
with its data pins, which sit together on the west edge.

The symbol output (400 ps) and the control streams (450 ps) count from the
mean clock arrival at the block's port registers, so the chip budgets these
paths without the block's insertion delay.

Resets
------

Each reset pin may be asserted asynchronously and must be held low for at
least eight cycles of its own clock and of ``core_clk``. The block releases
every domain through its own synchronizer. The effect of each reset alone
is given in *Eggshell-CPR interface*, section Resets.

Test
----

Tie ``scan_mode`` low in functional use. In test, hold ``scan_mode`` high
for the whole test. A pattern is loaded with ``scan_en`` high and
``scan_clk`` running, then ``scan_clk`` is stopped low and ``scan_en`` is
lowered while the functional clocks run. Each functional clock then gives
exactly two pulses to its registers. Wait at least eight cycles of the
slowest functional clock, raise ``scan_en`` and unload with ``scan_clk``.

Physical
--------

Signals use M1 to M7. Every third M7 track over the block is left free for
chip-level buses. M8 and M9 carry only the block's power grid, and the
supply pins are on M9.
