Power recovery in the layout
============================

Release 1.3.1 was signed off at 110.44 mW on the sustained workload (the
sign-off's ``power`` check, typical corner, 0.7 V), with no record of where
that power goes. This run record gives the split, names the shares that
the layout sets, and describes the three attempts that took power out of
release 1.3.1's layout without touching its function, its netlist's logic,
its outline, pins, ports or supply grid. The result is release 1.4's
layout, built by ``make POWER=1`` into ``build/eggshell_cpr_power`` and
signed off with ``signoff/eggshell_cpr_power.toml``.

The goal of the specification's power item for this release is the logic's
power, ``power_mw`` less ``macro_power_mw``, at most 90% of release
1.3.1's. It stands as the ``[[goal]]`` ``logic_power_mw`` in the new
configuration, at most 34.2 mW. ``macro_power_mw`` is 72.44 mW, not only
the 25.0 mW that the limits give the macros, so the goal means about
106.6 mW for the whole block, not 102 mW as 25.0 mW of macro power would
give. The goal is missed: the best layout draws
36.2 mW, 95.3% of release 1.3.1's, and the item stays in
``signoff/pending``.

Unless another run is named, the figures of release 1.3.1 come from the
sign-off of its ECO configuration in its release run (clean checkout of
80bc522, *Release runs*), whose figures equal those of ``make signoff`` on
a47ec91, and release 1.4's from the whole sign-off of
``signoff/eggshell_cpr_power.toml`` with ``--record`` on the layout that
``make POWER=1 views`` built from 3e61f7e (SIGNOFF OPEN, 29 checks
passed, open on the power goal). The tables are printed by
``scripts/power_breakdown.py`` (``make power-breakdown``, with ``ECO=1`` or
``POWER=1``), which only groups
and sums the files that the sign-off's power check leaves
(``power/instances.tsv``, ``report.json``, ``layout/final.v``,
``parasitics/TT.spef``, ``activity/activity.tcl``).

Where release 1.3.1's power goes
--------------------------------

``power_mw`` 110.440: internal 68.410, switching 15.145, leakage 1.885.
By group: clock 5.649, sequential 16.901, combinational 15.450 and macro
72.440 mW. ``macro_power_mw`` holds the 25.0 mW that the limits give the 14
macros (``power.macro_mw``) and 47.440 mW that their Liberty views give
their clock and data pins, so the logic drew 38.000 mW. Leakage is small
at the typical corner: 0.081 mW of the logic's.

The logic by kind of cell (mW):

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
     - Share
   * - flip-flops SDFHx1, LVT
     - 8,932
     - 14.013
     - 2.492
     - 0.023
     - 16.529
     - 43.5%
   * - logic, RVT
     - 24,056
     - 2.648
     - 3.473
     - 0.002
     - 6.123
     - 16.1%
   * - clock tree buffers
     - 597
     - 2.240
     - 3.367
     - 0.002
     - 5.608
     - 14.8%
   * - logic, LVT
     - 9,265
     - 1.634
     - 1.895
     - 0.006
     - 3.536
     - 9.3%
   * - logic, SLVT
     - 5,127
     - 1.223
     - 1.429
     - 0.034
     - 2.686
     - 7.1%
   * - repair and port buffers
     - 2,554
     - 0.341
     - 2.060
     - 0.013
     - 2.414
     - 6.4%
   * - hold cells
     - 3,099
     - 0.451
     - 0.248
     - 0.000
     - 0.700
     - 1.8%
   * - other flip-flops (SDFHx2, SDFHx3, DFFASRHQNx1, DFFHQNx1)
     - 166
     - 0.281
     - 0.077
     - 0.000
     - 0.357
     - 0.9%
   * - clock gates and switches
     - 56
     - 0.031
     - 0.016
     - 0.000
     - 0.047
     - 0.1%
   * - scan enable tree
     - 272
     - 0.000
     - 0.000
     - 0.001
     - 0.001
     - 0.0%

The logic by unit, with each unnamed cell counted in the unit of the first
named register or cell that its output reaches, and the clock trees apart
(mW): ``u_bps_rotate`` 10.512 (27.7%), clock trees 5.655 (14.9%),
``u_slicer`` 5.186, ``u_derotator`` 4.613, ``u_iq_corrector`` 2.323,
``u_bps_window`` 2.151, the four ``u_lane_rx`` 1.302, ``u_adapt`` 1.134,
``u_gearbox`` 1.063, the four ``u_elastic_buffer`` 0.941, ``u_bps_search``
0.778, ``u_symbol_delay`` 0.678, cells that reach only ports 0.622,
``u_deskew`` 0.536, ``u_ctrl`` 0.425, the rest 0.083.

Wires: 3.361 mW of the switching power is the wires' own capacitance, 0.830
mW of it on clock nets. The largest data net takes 2.65 uW (16 fF at 673
million transitions a second); no long net with high activity stands out.

The shares that the layout sets
-------------------------------

The registers' own power, 16.9 mW, comes from 9,059 flip-flops clocked at
1.1 GHz and 366.7 MHz. Their clock energy is flat in the kit's tables up to
40 ps of clock slew at the typical corner, and their clock pins load the
tree with about 2 mW of switching; neither depends on the layout, and no
clock gate may be added. The datapath's logic switches at the workload's
activity, which the function sets. The layout sets these:

1. The clock tree's buffers, 5.6 mW (597 buffers for 9,100 sinks). 481 are
   leaves: 340 BUFx8 with 22 clock pins each, 100 BUFx12f with 15, and
   smaller ones; 116 are branches. The leaves' output slew at SS was about
   30 ps (23.5 ps at the clock pins at TT, sign-off's ``clock_slew_ps``),
   well under what the registers need for their flat clock energy. A BUFx8
   leaf draws about 3.4 uW of its own, a BUFx4 1.4 uW. What might come
   back: about 0.8 mW, from smaller leaves alone. The levels and the
   branches (0.6 mW of their own) would need a new tree.
2. The threshold flavours: every register is LVT (16.5 mW), and 14,392
   logic cells are LVT or SLVT (6.2 mW). Swapping all of them to RVT, with
   no regard to timing, gave 0.66 mW for the registers, 0.96 mW for the
   logic and 0.20 mW for the clock buffers (a scratch estimate on release
   1.3.1's extracted layout). By slack, perhaps half of that.
3. The hold cells, 0.70 mW for 3,099 cells, which the flow added at FF with
   an 11 ps margin. Paths slowed by threshold swaps no longer need many of
   them.
4. Drive strengths above what the slack needs: 1,031 logic cells larger
   than their kind's smallest (0.68 mW) and 1,969 repair buffers larger
   than BUFx2 or INVx1 (2.26 mW, most of it the switching of the nets that
   they drive, which stays). Perhaps 0.3 mW.

Together these come to about 2 mW, 5% of the logic: short of the 3.8 mW
that the goal asks.

The stages
----------

``flow/power.mk`` adds three stages after the ECO's final database. Their
settings are in ``flow/power_settings.tcl``, so the scripts and settings
of releases 1.2 and 1.3 are untouched and ``make signoff`` still rebuilds
both routed DEFs byte for byte.

``7_1_power_vt`` (``flow/power_vt.tcl``) changes no wire. Every LVT or
SLVT register and logic cell outside the clock network and the hand-placed
cells becomes RVT where the setup slack through it allows, in falling
bands of 200, 120, 80, 50 and 30 ps with the timing updated between them.
The bands overshoot, since a path's cells all pass a band together: the
worst setup reached -360 ps. A setup repair by threshold swaps alone
(``repair_timing -sequence vt_swap``) then took it to -164 ps, and the
stage gave back the swapped cells of each path under 15 ps, worst path
first (5,016 cells). The result: 16,876 cells RVT, among them 7,534
registers, 8,260 LVT and 1,082 SLVT logic cells; setup +15.1 ps and hold
+9.3 ps with the layout tool's extraction (+28.7 and +10.1 before).

The clock network is traced from every register's and memory's clock pin
back to the ports. The first build matched it by name instead, and took
the clock switches' OR gates, which synthesis named, from SLVT to RVT: each
lane tree came 12 ps later in both modes, and ``make POWER=1
check-clocks`` failed on ``scan_clk`` in shift at SS, 81.4 ps from the
first memory to the last lane register against 80. The trace keeps 625
cells.

``7_2_power_eco`` (``flow/power_eco.tcl``) resizes and routes:

- Each leaf buffer of the ``core_clk`` register trees takes the smallest of
  BUFx4, BUFx5, BUFx6f, BUFx8, BUFx10 and BUFx12f, never larger than its
  own, that keeps its output slew at SS within 45 ps (about 23 ps at the
  clock pins at TT). The memories' feeds and leaves, the ``scan_clk``
  chains and the lane trees keep theirs: the lane clocks run at a third of
  the rate, and the ``scan_clk`` chains align their registers with the
  core's in shift. 346 leaves changed: 259 to BUFx5, 73 to BUFx4 and 14 to BUFx6f.
- Each hold cell whose hold slack exceeds the margin (8 ps) by 15 ps, more
  than such a cell's delay at FF with its wire, is taken out, except the
  neighbours of one taken out in a chain: 1,973 cells.
- Hold repair at both corners with an 8 ps margin puts back 792 buffers
  and resizes 191 cells, and a setup repair by threshold swaps (112 cells)
  brings setup back over 14 ps.
- Only the new cells are legalized, the 1,874 nets whose pins changed are
  routed again, and the router ends with no violation.

``7_3_power_fill`` and ``6_final`` are the frozen fill and final scripts.
The flow's report after routing: setup +13.1 ps, hold +9.3 ps, 55,795
cells, SLVT 9.3%.

Attempts
--------

Each idea was judged on the routed database with the flow's power
estimate, ``flow/power_estimate.tcl`` (``make POWER=1 power-estimate
STAGE=...``): OpenROAD's extraction of the stage's DEF and the workload's
activity from the ECO's sign-off run. Its extraction finds less wire
capacitance than sign-off's, so its totals are lower, but its differences
followed sign-off's: for the second attempt it gave -1.486 mW and the
sign-off's power check -1.511 mW.

.. list-table::
   :header-rows: 1

   * - Layout
     - Estimate (mW)
     - Change
     - Sign-off logic power (mW)
     - Setup / hold, flow (ps)
   * - release 1.3.1
     - 34.641
     -
     - 38.000
     - +28.7 / +10.1
   * - 1: threshold swaps by slack (stage 7_1)
     - 33.884
     - -0.757
     - not run
     - +15.1 / +9.3, no routing
   * - 2: 1 and smaller clock leaves, hold repair, routed
     - 33.155
     - -1.486
     - 36.489 (``--only power,ir``)
     - +14.3 / +9.6
   * - 3: 2, fewer hold cells, and 1,945 cells a size smaller
     - 32.846
     - -1.795
     - not run
     - +2.2 / +9.3
   * - 4: 2 and fewer hold cells, the first build of release 1.4, which
       failed ``check-clocks`` (section The stages)
     - 32.834
     - -1.807
     - not run
     - +13.2 / +9.3
   * - release 1.4: 4 with the clock network traced and the lane leaves
       kept
     - 32.893
     - -1.748
     - 36.200 (whole sign-off)
     - +13.2 / +9.3

The registers and the clock buffers gave most. By the estimate, in attempt
1 the registers fell by 0.50 mW and the clock leaves of attempt 2 by 0.75 mW (their own
energy from 2.23 to 1.58 mW). Fewer hold cells gave 0.31 mW (0.66 to 0.40
mW for hold cells). Downsizing in attempt 3 gave nothing measurable: the
smaller cells cost setup slack (worst -26 ps before repair), the repair
then made 380 cells faster again, and setup ended at +2.2 ps. Release 1.4
leaves it out (``power_downsize_slack`` empty).

Ideas that were not tried: a new clock tree with fewer levels or larger
clusters, RVT clock buffers (0.2 mW by the scratch estimate, but about 15%
more insertion delay on 303 ps, against the limit of 350), and a new
placement.

Before and after
----------------

From the whole sign-offs (release 1.3.1: its release run; release 1.4:
the ``--record`` run on the layout of 3e61f7e) and the own checks on the
same builds (``make ECO=1 check-clocks`` on release 1.3.1's layout and
``make POWER=1 own-checks`` on release 1.4's):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3.1
     - Release 1.4
   * - ``power_mw``
     - 110.440
     - 108.640
   * - internal, switching, leakage (mW)
     - 68.410, 15.145, 1.885
     - 66.935, 14.848, 1.857
   * - clock, sequential, combinational, macro (mW)
     - 5.649, 16.901, 15.450, 72.440
     - 4.870, 16.343, 14.987, 72.440
   * - logic, ``power_mw`` less ``macro_power_mw`` (mW)
     - 38.000
     - 36.200 (95.3%)
   * - setup slack, worst mode and corner (SS)
     - +29.4 ps
     - +16.7 ps
   * - setup slack in shift (SS)
     - +214.4 ps
     - +121.8 ps
   * - hold slack, worst (FF, both modes)
     - +9.7 ps
     - +8.9 ps
   * - ``core_clk`` skew and insertion at SS (own check)
     - 34.6 and 303.0 ps
     - 48.2 and 316.4 ps
   * - lane clocks' worst skew and insertion at SS
     - 22.8 and 162.8 ps
     - 24.5 and 164.5 ps
   * - ``scan_clk`` skew at SS and FF in shift
     - 62.9 and 29.8 ps
     - 62.7 and 29.7 ps
   * - clock pin slew at TT (sign-off's ``clock_slew_ps``)
     - 23.5 ps
     - 31.4 ps
   * - static IR drop
     - 2.758% (19.30 mV)
     - 2.755% (19.28 mV)
   * - SLVT share of the final netlist (own check)
     - 11.0%
     - 9.8%
   * - placed cells, cell area
     - 54,124, 8,230.7 um2
     - 52,943, 8,111.7 um2
   * - wire length, vias
     - 259,759 um, 483,850
     - 259,044 um, 480,130
   * - Gray buses, delay and skew (own check)
     - 200.2 and 24.3 ps at SS
     - 205.5 and 24.1 ps at SS, 97.0 and 11.5 ps at FF

The sign-off's ``frozen`` figures for release 1.4 against release 1.3.1's
DEF: 14,528 cells resized (flavour or size), 792 added, 1,973 removed, none
moved, and 5,682 nets rerouted. Its ``goals`` check holds
``logic_power_mw`` at 36.2 against 34.2, and the run ended in SIGNOFF OPEN
on that item alone: 29 checks passed. Every own check passed
(``make POWER=1 own-checks``: scan shift and capture through the 16
chains of the final netlist, the four-state run, SLVT share, Gray buses,
clocks in both modes at both corners, outline and reserved tracks, and the
abstract's pins), and ``make POWER=1 views-check`` read release 1.4's
views back at sign-off's slack to within 0.1 ps in both modes at both
corners, with the models' port arcs within 0.7 ps of flat timing.

The logic by kind of cell after (mW):

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
     - Share
   * - flip-flops SDFHx1, RVT
     - 7,523
     - 10.925
     - 1.929
     - 0.002
     - 12.857
     - 35.5%
   * - flip-flops SDFHx1, LVT
     - 1,409
     - 2.574
     - 0.537
     - 0.004
     - 3.115
     - 8.6%
   * - logic, RVT
     - 29,834
     - 3.336
     - 4.542
     - 0.002
     - 7.880
     - 21.8%
   * - clock tree buffers
     - 597
     - 1.610
     - 3.218
     - 0.001
     - 4.830
     - 13.3%
   * - repair and port buffers
     - 2,554
     - 0.324
     - 2.061
     - 0.010
     - 2.394
     - 6.6%
   * - logic, SLVT
     - 4,369
     - 1.122
     - 1.209
     - 0.029
     - 2.360
     - 6.5%
   * - logic, LVT
     - 4,245
     - 0.915
     - 0.998
     - 0.003
     - 1.916
     - 5.3%
   * - hold cells
     - 1,918
     - 0.270
     - 0.174
     - 0.000
     - 0.444
     - 1.2%
   * - other flip-flops
     - 166
     - 0.278
     - 0.077
     - 0.000
     - 0.355
     - 1.0%
   * - clock gates and switches, scan enable tree
     - 328
     - 0.031
     - 0.016
     - 0.001
     - 0.048
     - 0.1%

By unit the logic fell in every unit; ``u_bps_rotate`` from 10.512 to
10.259 mW and the clock trees from 5.655 to 4.877 mW. The wires' own
switching is 3.338 mW (0.825 on clock nets), against 3.361.

Where the 1.800 mW came from: the clock tree buffers 0.778 mW (their own
energy 2.240 to 1.610), the registers 0.559 (internal 14.294 to 13.777),
the logic cells 0.189, the hold cells 0.256, and the repair buffers 0.020.

What was not checked
--------------------

- Glitch power: the sign-off's activity comes from a run without cell
  delays.
- The macros' power is what their Liberty views and the limits give; none
  of the attempts changed it.
- Power at the slow corner, where leakage is several times the typical
  one's.
- The estimates of the attempts that were not signed off rest on the
  flow's extraction, and attempts 1 and 3 were neither routed to the end
  nor signed off.
