Trial synthesis and the number of test phases
=============================================

The number of coarse test phases moves the cell count most, so the first
full synthesis was repeated at every allowed value, with the same script,
libraries and 909 ps clock. Cells include flops, clock gates and macros.

.. list-table::
   :header-rows: 1

   * - TEST_PHASES
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
   * - cells, first sweep
     - 43,513
     - 46,240
     - 48,841
     - 50,180
     - 52,906
     - 55,522
     - 56,490
   * - cells, second sweep
     - 41,926
     - 44,716
     - 47,487
     - 48,699
     - 51,350
     - 54,535
     - 54,967

The two sweeps ran on RTL a few minutes apart, while the lane receiver and
the slicer were still being finished, which explains most of the
difference. Both put 9 nearest the planned 50,000 (the second by only 49
cells over 10), so ``TEST_PHASES`` is 9.

The reference model agrees with the choice. At 8 test phases the 64-QAM
cases showed 0.2 to 0.4% wrong labels at high signal-to-noise ratio, and
the corrector's cross term settled near 0.08 where the mixer had 0.01,
because a phase estimate that leans toward the nearest test phase is
partly absorbed by the cross term. At 9 the generator reports no wrong
label in any case.

Synthesis at 9 (second sweep's RTL with the final top): 48,699 cells, of
which 9,106 flops (26 with an asynchronous clear, all in the reset
synchronizers), 22 clock gates and 14 macros; 8,629 um2; 5,448 SLVT cells
(11.2%). The synthesis estimate meets 909 ps with 2 ps to spare.
