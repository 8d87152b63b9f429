Design review
=============

The plan was reviewed against the requirements before design work started,
and a second set of cases was worked through it later. Each row below is a
case that broke the plan as it then stood, the fix that the plan and the
specification took, and the test or run that shows the fix. No requirement
was eased by any of them.

Bench runs are named by their ``+test`` argument (see the testbench's run
list in *Eggshell-CPR verification*).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - During core reset ``advance`` is low, so registers behind the stall
       clock gates never see an edge. The window sums keep a random offset,
       the argmin is biased for good, and a coefficient write while the
       link is down is lost.
     - serious
     - Each stall gate is enabled by ``advance`` or the core reset, and the
       coefficient registers also by their write strobe. Resets last at
       least eight cycles of every clock they reach.
     - bench ``reset_core`` (output equals the model's fresh start);
       four-state simulation with no unknown control output after reset
   * - 2
     - After a core reset in traffic the symbol delay replays 15 stale
       groups with their start flags, and a gated ``sym_out_valid`` stays
       high through a bubble, so a group is taken twice.
     - serious
     - Valid and start flags are flops cleared by reset, each delay line
       holds its output invalid until the first new group reaches its read
       side, and ``sym_out_valid`` and ``sym_out_start`` come from ungated
       flops that pulse once per group.
     - bench ``reset_core``; the bench's repeated-word check in every run
   * - 3
     - The kit's single-port memory model ORs each write into the old word
       and drives X after any cycle with its enable low, so the first
       bubble after a read sends X into the derotator.
     - serious
     - Both memory wrappers carry models of their own with a plain write
       and a held output, and read data is captured into a flop in the
       cycle after each read.
     - every bench run (bubbles in all of them); gate-level simulation in
       sign-off
   * - 4
     - An errored idle was kept as an entry, so one lane ran a row behind
       the others until the next marker row.
     - serious
     - The lane receiver uses the row count: an errored idle is dropped,
       a lost data row becomes an erased row, and a gap that the count
       cannot explain writes a slip entry. Entries carry the row count
       modulo 4, compared across lanes on every row.
     - bench ``errors``
   * - 5
     - A clock mux switching on ``scan_mode`` needs ``scan_mode`` to toggle
       under running clocks for capture, which cuts runt pulses.
     - serious
     - A glitch-free switch per clock moves to ``scan_clk`` on ``scan_en``,
       with each enable changed only while its own clock is low.
       ``scan_mode`` is static.
     - the project's scan check, which shifts through every chain and
       captures while the functional clocks run
   * - 6
     - Four elastic buffer macros (8.36 x 28 um) do not fit a 97 um west
       edge, and turned sideways their M4 supply stripes break.
     - serious
     - The die is taller than wide, about 97 x 155 um, so each lane gets a
       band of about 38 um. Macros stay at R0 or MY.
     - floorplan check in CI; placed layout picture
   * - 7
     - The six symbol-delay macros with their hold channels need about
       50 um in one row, more than the east region.
     - serious
     - Two columns of three, back to back, sharing one channel.
     - floorplan check in CI; placed layout picture
   * - 8
     - The stage table undercounted the multipliers, and an added stage
       makes a delay line even, which puts a read and a write into one
       single-port bank.
     - minor
     - 28 stages with four in reserve; both delay lengths derived from the
       stage parameters, with an elaboration assertion that each is odd and
       at most 64.
     - elaboration assertion; the bench's loop-span figure
       ``max_loop_cycles`` in every run
   * - 9
     - The flop overhead in the stage budget was an SLVT figure; an RVT
       scan flop costs about 125 ps at SS.
     - minor
     - LVT flops, stages sized for 600 ps after placement, SLVT kept for
       logic on the worst paths.
     - placed timing at SS within 5% of the period (run records)
   * - 10
     - Hold buffers at macro inputs add about 10% of cells and 2 points of
       utilization that the plan did not count.
     - minor
     - The elastic buffer wrapper ties the write mask high, and the cell
       growth is recorded from synthesis to routing.
     - run table: cells at synthesis and after routing
   * - 11
     - With a marker every 4,096 rows, alignment alone costs 12,288 core
       cycles a run, too slow for the bench's time budget.
     - minor
     - Bench streams start a few rows before a marker row, and resets fall
       shortly before one.
     - bench time in CI
   * - 12
     - The output and control budgets seemed to leave no room for the core
       tree's insertion delay.
     - none
     - No change. Port budgets count from the mean clock arrival at the
       port registers, so insertion cancels, and those registers sit
       within 5% of the period of that mean.
     - sign-off checks ``sdc``, ``clocks`` and ``slack`` on the output and
       control ports

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 13
     - The clock switch gave capture no control: after ``scan_en`` fell,
       the free-running functional clocks captured an unknown number of
       times, and on the way back they shifted the chains at speed.
     - serious
     - Each clock switch has a capture controller. With ``scan_clk`` held
       low, a fall of ``scan_en`` closes the scan path, and exactly two
       functional pulses pass through a gate before it closes again.
     - bench ``scan``; the project's scan check (load, capture and
       unload through all 16 chains of the final netlist, counting the
       pulses at every clock switch)
   * - 14
     - The data block after a lost or errored block was descrambled with
       the wrong history and passed as good, because its row count still
       checked out.
     - serious
     - Once the next row count shows a lost row, the next data block is
       erased too, because its history is unknown. The errored block's
       payload is not used as history, since the lost row may have been a
       marker, which does not advance the descrambler.
     - bench ``errors``
   * - 15
     - A gap of a multiple of four rows longer than eight left a lane
       misaligned for a whole marker interval, because the slip mark never
       reached the deskew and the count modulo 4 still matched.
     - serious
     - The fourth entry type is a slip entry, written before the first row
       after the gap. The deskew drops alignment when it reads one.
     - bench ``errors`` (a 12-row drop)
   * - 16
     - A lane reset asserted asynchronously into running core logic through
       a synchronizer that only synchronizes release.
     - serious
     - The reset state of the other domain passes a synchronizer and two
       more flops on the receiving clock, so it asserts and releases
       synchronously, and the write pointer is held until the core side
       has stopped reading.
     - bench ``reset_lane``; sign-off check ``crossings``
   * - 17
     - One errored marker cost a lane its alignment, and whether marker
       rows advance the row count was undefined.
     - serious
     - Marker rows advance the row count. A row with at least one marker
       and only markers or erased entries elsewhere is a marker row.
     - bench ``errors`` (an errored marker)

Compact derivative
------------------

The job for the compact derivative (release 2.0) was reviewed before it
was set, against the budgets, by a reviewer who had no part in it. Its plan
(*Eggshell-CPR plan*, section Compact derivative) was then reviewed before
any layout run by another reviewer who had no part in the plan, who read
the requirements, the plan, the layout scripts and the run records of
releases 1.2 to 1.5 and worked the cases below on their build outputs. That
reviewer ran no layout, grid solver or timing, and left open the current
through the one VDD strap now over the symbol delay columns' seam, setup
at the new density, the Gray pointers, the chain lengths, the congestion
and the CI time, which the runs below cover.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 18
     - The die goal leaves no room for 52% starting utilization. The
       netlist needs about 9,248 um2, the largest legal 1.6:1 core in
       16,085 um2 is 98.496 x 155.52 um, so it starts near 60%, and the
       floorplan check, which holds 0.52 +/- 0.01, would fail.
     - serious
     - The outline is set by the die goal and starts at 61%, the one
       departure from the specification. The plan derives it, the
       floorplan check holds the derivative to its own figure, and the
       README states the departure and its reason.
     - floorplan check of the derivative; sign-off ``goals``
   * - 19
     - ``grid-ir`` can't estimate a new layout's drop: it sets powers by
       release 1.4's instance names and feeds release 1.4's M9 straps. The
       placement estimate of ``ir_drop.tcl`` gives the memories 25.0 mW of
       the 72.44 mW that sign-off gives them.
     - serious
     - The estimate comes from the derivative's placed stage with the
       memories at 72.44 mW, the cells at the workload's activity and its
       own M9 straps as feeds (``make COMPACT=1 place-ir``). The first
       whole sign-off decides.
     - run record *Compact derivative* (estimate against sign-off);
       sign-off ``ir`` and ``goals``
   * - 20
     - The derivative's synthesis to placement (137 s) and ``--early``
       (425 s) would bring CI from 18 min 19 s to about 27.7 min.
     - minor
     - CI runs the derivative's lock check and its flow through
       placement with its floorplan check, and ``make signoff`` runs its
       sign-off.
     - CI timing in the run record
   * - 21
     - The densest place is not the search cone but the strip in front of
       each lane's west pins. In release 1.2 these strips were 62 to 75%
       full, with 180 to 199 hold cells each, and the same cells would
       fill the derivative's 117.4 um2 strips to 84 to 102%.
     - minor
     - The plan names the strips, expects about 30 um2 a lane to move east
       of the channel at no cost in timing (1,446 ps of input budget), and
       has their fill and the hold cells' displacement read at placement
       and after each repair.
     - placement report of the strips; hold at FF on ``lane*_rx_*``
   * - 22
     - The placement density's reasons were wrong: added cells are about
       3.5 points, not 8, routing should end near 64.5%, not 70%, and no
       release was routed above 56%.
     - minor
     - The plan gives the figures and keeps 0.72 on its ratio to the rows'
       mean fill (1.27 against 1.31), judged at global route on the
       congestion map.
     - placed and routed utilization in the run table
   * - 23
     - The first drop estimate took the run's activity for every pin of
       the same name, and the synthesis reuses its cell names for other
       cells: 30,348 of the derivative's cells would take an unrelated
       cell's activity, with no error.
     - minor
     - The memories and registers take the run's powers by name, which
       come from the RTL, and the other cells share the rest by area. The
       activity carried through the logic read 4 to 12 mV over the logic of
       release 1.5's layout where sign-off read 1 to 3 mV; by area the
       estimate gave 8.96 and 9.32 mV there against sign-off's 9.00 and
       9.37.
     - ``place-ir`` log; run record's estimate against sign-off
   * - 24
     - The ``scan_clk`` chains are chosen with placement parasitics. In
       release 1.2 the routed spread in shift came out 21 ps above that
       estimate (62.9 against 41.6 ps), more than the 17 ps left under
       80 ps, and the power stages move ``core_clk`` after the choice.
     - minor
     - The spread in shift is measured at SS and FF on the final
       database, and above 70 ps the chains are chosen again there.
     - own check ``check-clocks`` in shift; sign-off clock skew
   * - 25
     - The plan's expected ``core_clk`` insertion (305 ps), the die with
       584 rows (16,292 um2) and the macro stacks' tops and gaps did not
       follow from its own arithmetic and scripts.
     - minor
     - 310 ps, 16,296 um2, and the places that the macro stage prints
       (tops at 101.200 and 95.632 um, 0.128 um apart).
     - macro stage log; floorplan check
   * - 26
     - The plan spoke of two thirds of M7 for signals; with a stitch of
       each net every 1.344 um, signals keep 12 of 21 tracks (57%).
     - none
     - The plan states 57%. The search band still uses about 13% of its
       M7 signal track.
     - global route congestion report; reserved-track check
