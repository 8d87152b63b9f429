Clock trees, routing and the first GDS
======================================

The layout was taken from placement to a routed GDS by the flow's own
stages, then rebuilt from a clean checkout by ``make signoff`` at 0404510,
which gave the same figures as the working run. Setup is at SS, hold at
SS and FF, in both modes; the lane clocks keep over 1.1 ns of setup slack
at every stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
     - core_clk WNS / TNS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
     - Overflow
     - DRC
   * - clock tree, before repair (SS func only)
     - 53,558
     - 54.1%
     - -19.1 / -317
     - -67.8
     -
     -
     -
   * - repair
     - 56,766
     - 55.7%
     - +22.5 / 0
     - +12.0
     - +10.0
     -
     -
   * - global route
     - 57,482
     - 56.0%
     - +13.5 / 0
     - +30.0
     - +10.0
     - none
     -
   * - detailed route and final, extracted
     - 57,482
     - 56.0%
     - +19.7 / 0
     - +27.4
     - +9.5
     -
     - 0

Three faults were found on the way and fixed in the flow:

- The router marked 16 M4 spacing faults between stacked memories, where
  one macro's supply stripe on its bottom edge met the obstruction of the
  macro below. Stacked macros now keep a 0.096 um gap, and routing has no
  marker.
- Hung on the nearest leaf of the register tree, the memories' clock pins
  arrived 30 to 300 ps away from their registers (595 ps at the symbol
  delay). Each memory now gets a copy of a leaf buffer beside it, fed from
  the upper tree net whose leaves arrive within 10 ps of the median, which
  brings them to 302 to 340 ps against registers at 286 to 306 ps.
- Hold missed by 2.5 ps at FF on ``scan_in[2]`` into a lane register once
  parasitics were extracted, which had taken about 7 ps off the estimate.
  The hold margin before routing went from 5 to 10 ps, and an ECO stage on
  the routed database now repairs any negative extracted slack.

Sign-off's electrical check first failed on 21 ports that met logic with no
buffer (``core_rst_n``, ``ctrl_in_data[10]`` and others), then on
``scan_clk`` alone. Every port now has a buffer kept through later repairs.

Clock arrival at the registers, SS, from the final stage's report of the
rebuild at 0404510:

.. code-block:: text

    clock        registers     first      last    skew memory first      last port offset
    core_clk          7502     286.4     306.2    19.8     302.4     339.9        13.1
    lane0_rclk         402     132.0     134.8     2.8         -         -         0.0
    lane3_rclk         402     152.6     156.4     3.8         -         -         0.0

Not run at this point: the sign-off decks and the whole sign-off, which
follow in the record of the first whole sign-off run.
