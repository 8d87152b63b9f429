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
