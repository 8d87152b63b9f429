Placement on the designed floorplan
===================================

The outline is computed from the synthesized cell area with every flop at
its scan flop's area, plus the 14 macros, at 52% and 1.6:1. For the final
netlist of 48,699 cells this gives a core of 106.056 x 170.640 um (die
109.512 x 172.800 um), which the placed design fills to 53.1% with taps
and repair buffers.

The first placements missed ``core_clk`` by a few picoseconds. In the run
at 8 test phases, five of the seven failing endpoints were in the
test-phase rotation, where the corrector's outputs fan out to every
constant multiplier, and two on the error path from the slicer to the
corrector update, which crosses the die. The placer had also filled the
channels beside the macro pins, so paths into the memories detoured
around them. Soft placement blockages over the 2.5 um and 2.3 um hold
channels beside the macro pins kept those channels open and moved the
worst slack from -7.4 to +20.4 ps on one netlist and from -9.0 to +5.9 ps
on another. The same channels are where hold buffers will go.

With 9 test phases and the blockages in place, the CI run at faba1d0
gives:

.. code-block:: text

    Die 109.512 x 172.800 um, core 106.056 x 170.640 um
    Cells 53920, cell area 7997.4 um2, macro area 1617.3 um2, utilization 53.1 %
    group                 WNS          TNS    failing
    core_clk             11.3          0.0          0
    lane0_rclk         1084.8          0.0          0
    Chain lengths: 393 393 393 393 623 624 623 624 623 624 623 624 623 624 624 624
    Percentage drop  : 1.89 %

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (8 phases, no channel blockages)
     - After (faba1d0)
   * - core_clk WNS
     - -9.0 ps
     - +11.3 ps
   * - worst hold, ideal clocks
     - -11.3 ps
     - -8.7 ps
   * - starting utilization
     - 52.3%
     - 51.8%

The static drop at the planned 6 W/mm2 is 1.89% on VSS and 1.93% on VDD,
against 3%. Hold is still negative with ideal clocks on ``core_clk`` and
is left to the repair after the clock tree. Not checked at this stage:
clock trees, routing, and ``scan_en``, which still drives every scan
enable straight from its port.
