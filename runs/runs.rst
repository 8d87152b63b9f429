Runs
====

One line for each run that decided something. Timing is at SS with 5% OCV
and the SDC's uncertainties; before the clock tree the clocks are ideal.
WNS and TNS are for ``core_clk`` (the lane clocks have over 1 ns of slack in
every run so far), hold is the worst hold slack of any clock. The figures
that sign-off compares in later runs are in ``signoff.csv``, which
``signoff run signoff/eggshell_cpr.toml --record`` wrote last in the
fourth whole run, and the fifth and sixth whole runs held them. The ECO's
rows there come from a ``--record`` run of ``signoff/eggshell_cpr_eco.toml``
on the layout of a6bb032, and release 1.4's from a ``--record`` run of
``signoff/eggshell_cpr_power.toml`` on the layout built from 3e61f7e, and release 1.5's from a ``--record`` run of
``signoff/eggshell_cpr_grid.toml`` on the layout built from f1e757f, and the
compact derivative's from a ``--record`` run of
``signoff/eggshell_cpr_compact.toml`` on release 2.2's layout, built from
16b3e41 (release 2.0's, from 53ba0e3, and 2.1's, from 80adc5a, were written
over). Overflow is the global router's, and DRC is the router's
marker count.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
   * - trial synthesis sweep, 6 to 12 test phases (*Trial synthesis and the number of test phases*)
     - before 2abf9ed
     - synthesis
     - estimate met
     -
     -
     -
     -
     - 41,926 to 56,490
     - 7,847 to 9,670
   * - first placement, 8 test phases (*Placement on the designed floorplan*)
     - before 2abf9ed
     - detailed placement
     - -9.0
     -
     - -11.3
     -
     -
     -
     -
   * - placement without pin-channel blockages, 9 test phases (*Placement on the designed floorplan*)
     - before 8313fac
     - detailed placement
     - -1.8
     - -1.8
     - -9.2
     - trial route: 5 M6 edges over by one track
     -
     - 53,924
     -
   * - CI placement (*Placement on the designed floorplan*)
     - faba1d0
     - detailed placement
     - +11.3
     - 0
     - -8.7
     - not routed
     -
     - 53,920
     - 7,997.4
   * - first whole sign-off (*Clock trees, routing and the first GDS*, *First whole sign-off*)
     - 0404510
     - GDS, whole sign-off
     - +18.8 (sign-off, worst mode and corner)
     - 0
     - +8.7
     - none
     - 0 router markers; 30 deck rules failed (GDS misplaced)
     - 57,482
     - 8,286.5
   * - second whole sign-off (*Second whole sign-off*)
     - 0d708d4
     - GDS, whole sign-off
     - +22.5 (sign-off, worst mode and corner)
     - 0
     - +4.5
     - none
     - 0 router markers, 0 deck markers beyond a stock block's
     - 58,191
     - 8,359.3
   * - kept reset bypass, working build (*Reset synchronizer bypass and the crossing check*)
     - 45fcdc4
     - GDS, crossing check alone
     - +27.1 (final stage report)
     - 0
     - +8.0
     - 4 edges over the adjusted capacity, none over the tracks
     - 0 router markers
     - 57,936
     - 8,420.8
   * - core clock tree, before and after the change (*Core clock insertion delay*)
     - 45fcdc4, then with 324317a's tree script
     - GDS, slack check alone
     - +32.1, then +22.9 (sign-off)
     - 0
     - +7.8, then +8.7
     - none
     - 0 router markers
     - 57,936, then 57,431
     -
   * - hand-off views read back (*Hand-off views read back*)
     - 45fcdc4
     - GDS, views, slack check alone
     - +32.1 (sign-off and read-back)
     - 0
     - +7.8
     - none
     -
     -
     -
   * - third whole sign-off (*Third whole sign-off*)
     - 324317a
     - GDS, whole sign-off
     - +24.6 (sign-off, worst mode and corner)
     - 0
     - +8.5
     - 3 edges over the adjusted capacity, none over the tracks
     - 0 router markers, 0 deck markers beyond a stock block's
     - 56,555
     - 8,276.9
   * - fourth whole sign-off, clean checkout, then recorded (*Fourth whole sign-off*)
     - 419839d
     - GDS, views, whole sign-off
     - +24.6 (sign-off, worst mode and corner)
     - 0
     - +8.5
     - 3 edges over the adjusted capacity, none over the tracks
     - 0 router markers, 0 deck markers beyond a stock block's
     - 56,555
     - 8,276.9
   * - release 1.0 run, clean checkout (*Release runs*)
     - 8adfcd8
     - GDS, views, release bars, own checks
     - +24.6 (sign-off, worst mode and corner)
     - 0
     - +8.5
     - 3 edges over the adjusted capacity, none over the tracks
     - 0 router markers, 0 deck markers beyond a stock block's
     - 56,555
     - 8,276.9
   * - fifth whole sign-off, clean checkout, models rewritten (*Fifth whole sign-off*)
     - a3e9e38
     - GDS, views, whole sign-off, own checks
     - +24.6 (sign-off, worst mode and corner)
     - 0
     - +8.5
     - 3 edges over the adjusted capacity, none over the tracks
     - 0 router markers, 0 deck markers beyond a stock block's
     - 56,555
     - 8,276.9
   * - release 1.1 run, clean checkout (*Release runs*)
     - 22a1b05
     - GDS, views, release bars, own checks
     - +24.6 (sign-off, worst mode and corner)
     - 0
     - +8.5
     - 3 edges over the adjusted capacity, none over the tracks
     - 0 router markers, 0 deck markers beyond a stock block's
     - 56,555
     - 8,276.9
   * - ``scan_clk`` measured in shift on the layout of 1.1, check fails (*scan_clk skew in shift*)
     - a70d5f4 (layout of 49a9690)
     - own check on the routed layout
     - +24.6 (sign-off, fifth run)
     - 0
     - +8.5
     - 3 edges over the adjusted capacity, none over the tracks
     - 0 router markers
     - 56,555
     - 8,276.9
   * - ``scan_clk`` feeds, hold margin 10 ps, clean checkout (*scan_clk skew in shift*)
     - 78acac8
     - GDS, views, whole sign-off (rebuilt failed on the old models)
     - +26.0 (sign-off, worst mode and corner)
     - 0
     - +8.5 (8.498)
     - 1 edge over the adjusted capacity, none over the tracks
     - 0 router markers, 0 deck markers beyond a stock block's
     - 56,493
     - 8,267.5
   * - sixth whole sign-off, clean checkout, ``scan_clk`` feeds and hold margin 11 ps (*Sixth whole sign-off*)
     - 7d37eb4
     - GDS, views, whole sign-off, own checks
     - +29.6 (sign-off, worst mode and corner)
     - 0
     - +9.7
     - 3 edges over the adjusted capacity, none over the tracks
     - 0 router markers, 0 deck markers beyond a stock block's
     - 56,661
     - 8,282.1
   * - release 1.2 run, clean checkout (*Release runs*)
     - d8c707e
     - GDS, views, release bars, own checks
     - +29.6 (sign-off, worst mode and corner)
     - 0
     - +9.7
     - 3 edges over the adjusted capacity, none over the tracks
     - 0 router markers, 0 deck markers beyond a stock block's
     - 56,661
     - 8,282.1
   * - ECO swap trial, first stage-16 structure, no repair (*Rounded interpolation as a functional ECO*)
     - before 3f70577, RTL not kept
     - ECO cone swap, global route
     - -160.6
     - -683.7
     - +11.0
     - 3 edges over the adjusted capacity, as in release 1.2
     -
     - 56,818
     - 8,299.4
   * - ECO swap with repair on the new cells, final stage-16 structure (*Rounded interpolation as a functional ECO*)
     - a6bb032
     - ECO cone swap, global route
     - +19.4
     - 0
     - +11.0
     - 3 edges over the adjusted capacity, as in release 1.2
     -
     - 56,975
     - 8,313.8
   * - ECO whole sign-off trial (*Rounded interpolation as a functional ECO*)
     - 4a502fe, on the layout of a6bb032
     - GDS, whole ECO sign-off: failed equivalence (fresh synthesis), mutants, rebuilt and record
     - +29.4 (sign-off, worst mode and corner)
     - 0
     - +9.7
     -
     - 0 router markers, 0 deck markers beyond a stock block's
     - 56,975
     - 8,313.8
   * - make signoff, clean checkout, release 1.2 and the ECO of release 1.3 (*Rounded interpolation as a functional ECO*)
     - 71e35c2
     - both layouts to GDS, views, both whole sign-offs (PASS, OPEN on the ECO's mutants), own checks on both
     - +29.4 (ECO, sign-off, worst mode and corner)
     - 0
     - +9.7
     - 3 edges over the adjusted capacity, as in release 1.2
     - 0 router markers, 0 deck markers beyond a stock block's
     - 56,975
     - 8,313.8
   * - release 1.3 run, clean checkout, both configurations (*Release runs*)
     - bdcf70f
     - both layouts to GDS, views, release bars (PASS for release 1.2's, FAIL on the ECO's open mutants item), own checks on both
     - +29.4 (ECO, sign-off, worst mode and corner)
     - 0
     - +9.7
     - 3 edges over the adjusted capacity, as in release 1.2
     - 0 router markers, 0 deck markers beyond a stock block's
     - 56,975
     - 8,313.8
   * - ECO function checks with the PHASE tests (*PHASE tests for the search unit's flags*)
     - a47ec91
     - sign-off design, bench, coverage and mutants of the ECO: 30 of 30 and 18 of 20 mutants caught
     -
     -
     -
     -
     -
     -
     -
   * - make signoff, clean checkout, release 1.2 and the ECO with the PHASE tests (*PHASE tests for the search unit's flags*)
     - a47ec91
     - both layouts to GDS, byte for byte as in release 1.3, views, both whole sign-offs (PASS, PASS), own checks on both
     - +29.4 (ECO, sign-off, worst mode and corner)
     - 0
     - +9.7
     - 3 edges over the adjusted capacity, as in release 1.2
     - 0 router markers, 0 deck markers beyond a stock block's
     - 56,975
     - 8,313.8
   * - release 1.3.1 run, clean checkout, both configurations (*Release runs*)
     - 80bc522
     - both layouts to GDS, views, release bars (PASS for both), own checks on both
     - +29.4 (ECO, sign-off, worst mode and corner)
     - 0
     - +9.7
     - 3 edges over the adjusted capacity, as in release 1.2
     - 0 router markers, 0 deck markers beyond a stock block's
     - 56,975
     - 8,313.8
   * - power recovery attempts 1 to 3 on release 1.3.1's routed database: threshold swaps, smaller clock leaves, fewer hold cells, downsizing (*Power recovery in the layout*)
     - before 3e61f7e
     - stage 7_1 (no routing), and 7_2 routed; power estimates, and sign-off ``--only power,ir`` on attempt 2 (logic 36.489 mW)
     - +15.1 (attempt 1), +14.3 (2), +2.2 (3), flow's extraction
     - 0
     - +9.3 to +9.6
     - incremental route of the changed nets: 6 to 15 over capacity, rerouted with their neighbours
     - 0 router markers
     - 56,975 to 57,446
     - 8,319.7 (attempt 2)
   * - first build of release 1.4 (*Power recovery in the layout*)
     - before 3e61f7e
     - to GDS and views; ``make POWER=1 check-clocks`` failed on ``scan_clk`` at SS (81.4 ps): the clock switches' OR gates had taken RVT
     - +13.1 (flow)
     - 0
     - +9.3
     - incremental route: 9 over capacity, rerouted with their neighbours
     - 0 router markers
     - 55,795
     - 8,190.3
   * - release 1.4 layout and whole sign-off of its configuration with ``--record`` (*Power recovery in the layout*)
     - 3e61f7e
     - to GDS and views, sign-off OPEN (29 passed, open on the power goal), own checks and views read-back
     - +16.7 (sign-off, worst mode and corner)
     - 0
     - +8.9
     - incremental route: 6 over capacity, rerouted with their neighbours
     - 0 router markers, 0 deck markers beyond a stock block's
     - 55,794
     - 8,194.9
   * - release 1.4 run, clean checkout, all three configurations (*Release runs*)
     - 1737d6f
     - three layouts to GDS, views, release bars (PASS for release 1.2 and the ECO, FAIL for release 1.4 on its open power goal alone), own checks on all three
     - +16.7 (release 1.4, sign-off, worst mode and corner)
     - 0
     - +8.9
     - as in the rows of 3e61f7e and 80bc522
     - 0 router markers, 0 deck markers beyond a stock block's
     - 55,794
     - 8,194.9
   * - release 1.4 rebuilt and its whole sign-off, for the drop's breakdown (*Supply grid*)
     - 8aa374d
     - layout to GDS (DEF md5 e6a2f8ba), sign-off FAIL only on ``rebuilt`` (views not yet built) with ``goals`` open, 29 passed, ``record`` 22 of 22; own checks
     - +16.7 (sign-off, worst mode and corner)
     - 0
     - +8.9
     - as in the row of 3e61f7e
     - 0 router markers, 0 deck markers beyond a stock block's
     - 55,794
     - 8,194.9
   * - release 1.5 supply stitches every 1.344 um, judged before routing by ``make GRID=1 grid-ir`` (*Supply grid*)
     - f1e757f
     - grid stage ``8_1_grid``: drop 8.996 mV on VDD, 9.371 mV on VSS (1.34%) at release 1.4's powers
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 55,794
     - 8,194.9
   * - release 1.5 layout, whole sign-off of its configuration and own checks (*Supply grid*)
     - f1e757f
     - to GDS and views; sign-off 30 passed, ``goals`` passed (drop 1.339%), ``record`` failed for want of a row; own checks passed
     - +16.0 (sign-off, worst mode and corner)
     - 0
     - +8.9
     - incremental route of 146 nets: no congestion marker
     - 0 router markers, 0 deck markers beyond a stock block's
     - 55,794
     - 8,194.9
   * - release 1.5 run, clean checkout, all four configurations (*Release runs*)
     - 088fc78
     - four layouts to GDS, views, release bars (PASS for release 1.2, the ECO and release 1.5, FAIL for release 1.4 on its open power goal alone), own checks on all four
     - +16.0 (release 1.5, sign-off, worst mode and corner)
     - 0
     - +8.9
     - as in the rows of f1e757f and earlier
     - 0 router markers, 0 deck markers beyond a stock block's
     - 55,794
     - 8,194.9
   * - release 2.0 first run: synthesis of the patched RTL to GDS (*Compact derivative*)
     - working tree before 53ba0e3
     - placed at 62.4%, global route 65.2%; threshold swaps stopped at 6.9 ps with 15 ps kept, then ran with 5 ps kept; whole sign-off with the views built: FAIL on ``drc`` alone (7 markers of V7.M7.EN.1 at the VDD stitches' top ends), 28 passed; drop 1.402% against the placed estimate's 1.40%
     - +5.2 (sign-off, worst mode and corner)
     - 0
     - +10.0
     - 3 gcell edges over the adjusted capacity, all with free tracks
     - 0 router markers, 7 deck markers
     - 55,692
     - 8,235.2
   * - release 2.0 second run: stitches run to the die's edges (*Compact derivative*)
     - working tree before 53ba0e3
     - to GDS; floorplan check FAIL: each stitch end became a supply pin on M7
     - not signed off
     - 
     - +10.5 (layout)
     - as in the third run
     - not run
     - 55,714
     - 8,234.7
   * - release 2.0 third run: stitches run to the core's edges (*Compact derivative*)
     - 53ba0e3
     - to GDS and views (DEF md5 4f78603a); whole sign-off with ``--record`` PASS, 29 passed, goals met (die 16,076 um2, drop 1.402%); own checks and views read-back passed; a second draw of the deck's windows passed
     - +3.4 (sign-off, worst mode and corner)
     - 0
     - +9.5
     - 5 gcell edges over the adjusted capacity, all with free tracks
     - 0 router markers, 0 deck markers beyond a stock block's
     - 55,714
     - 8,234.7
   * - release 1.5 layout, a second draw of the deck's windows (``--only drc --seed 7``, *Compact derivative*)
     - 53ba0e3
     - FAIL: 7 markers of V7.M7.EN.1 at the VDD stitches' bottom ends, y 1.30 um, which its own sign-off's windows did not cover
     - 
     - 
     - 
     - 
     - 7 deck markers
     - 55,794
     - 8,194.9
   * - release 2.0 run, clean checkouts of 77ae79c (releases 1.2 to 1.5) and 9bd35fc (the derivative) (*Release runs*)
     - 77ae79c, 9bd35fc
     - four layouts to GDS byte for byte, release bars (PASS for release 1.2, the ECO and release 1.5, FAIL for release 1.4 on its open power goal alone), own checks and read-backs; the derivative's layout stopped on 77ae79c (netlist path from the environment) and was rebuilt on 9bd35fc to DEF md5 4f78603a, release bars PASS (30 passed, record 21 of 21) and own checks passed
     - +3.4 (release 2.0, sign-off, worst mode and corner)
     - 0
     - +9.5
     - as in the rows of 53ba0e3 and earlier
     - 0 router markers, 0 deck markers beyond a stock block's
     - 55,714
     - 8,234.7
   * - release 2.1, run 1: the receiver leaving blocks out only when its queue is full (*Lane front-end fixes*)
     - working tree before adfa241
     - routed; sign-off's layout and timing checks passed; not released, the receiver's rule changed
     - +10.4
     - 0
     - +7.7
     - 0
     - 0 router markers, 0 deck markers beyond a stock block's
     - 54,055
     - 8,304.7
   * - release 2.1, run 2: the released RTL, threshold swaps stopped
     - working tree before 80adc5a
     - routed repair (+15.4 ps, hold +10.2); threshold swaps stopped at -1.8 ps under the 5 ps kept in hand
     - -1.8
     -
     - +9.5
     - 0
     - 0 router markers
     - 58,414
     - 8,580.1
   * - release 2.1, run 2 with the repair of paths left short, aimed at 5 ps
     - working tree before 80adc5a
     - threshold swaps stopped at +4.9 ps
     - +4.9
     -
     - +9.5
     - 0
     - 0 router markers
     - 58,414
     - 8,580.1
   * - release 2.1, run 2 with the repair aimed at 7 ps, whole sign-off with ``--record`` (*Lane front-end fixes*)
     - 80adc5a
     - GDS and views, SIGNOFF PASS (29 passed), own checks and read-back passed, DEF md5 9ef9117c
     - +9.4
     - 0
     - +9.0
     - 0
     - 0 router markers, 0 deck markers beyond a stock block's
     - 54,627
     - 8,380.8
   * - release 2.1 run, clean checkout of fb65819 (*Release runs*)
     - fb65819
     - GDS and views byte for byte (DEF md5 9ef9117c), release bars PASS (30 passed, record 21 of 21), own checks and read-back passed
     - +9.4
     - 0
     - +9.0
     - 0
     - 0 router markers, 0 deck markers beyond a stock block's
     - 54,627
     - 8,380.8
   * - release 2.2, run 1: the mended receiver (*Erased rows while entries are owed*)
     - working tree before 1e24b2a, then 1e24b2a
     - GDS and views; sign-off failed ``rebuilt`` alone (and ``mutants`` on release 2.1's cases); own clock check failed, ``scan_clk`` 120.8 ps in shift
     - +8.2
     - 0
     - +10.0
     - 0
     - 0 router markers, 0 deck markers beyond a stock block's
     - 55,207
     - 8,439.5
   * - release 2.2, run 2: ``scan_clk`` feed wires kept to 50 um, whole sign-off with ``--record`` (*Erased rows while entries are owed*)
     - 16b3e41
     - GDS and views, DEF md5 25cc4e39; sign-off 28 passed, failed ``rebuilt`` on release 2.1's committed models, which passed once the new ones were committed; own checks and read-back passed
     - +9.1
     - 0
     - +10.1
     - 0
     - 0 router markers, 0 deck markers beyond a stock block's
     - 55,063
     - 8,418.4
   * - release 2.2 run, clean checkout of 4041502 (*Release runs*)
     - 4041502
     - GDS and views byte for byte (DEF md5 25cc4e39), release bars PASS (30 passed, record 21 of 21), own checks and read-back passed
     - +9.1
     - 0
     - +10.1
     - 0
     - 0 router markers, 0 deck markers beyond a stock block's
     - 55,063
     - 8,418.4
