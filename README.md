# Eggshell-CPR

Eggshell-CPR is the IQ-correcting carrier phase recovery block of a 60 GHz
backhaul receiver, which realigns four lanes of 66-bit blocks from the RF die
into four symbols per core cycle, corrects IQ imbalance and removes carrier
phase noise by blind phase search before the FEC decoder. It is hardened in
ASAP7 as one flat block, `eggshell_cpr`, running at 1.1 GHz with about 50,000
cells and 14 SRAM macros.

<img src="runs/eggshell_cpr_compact_route.png" width="224" alt="Routed layout of release 2.0 of eggshell_cpr">

Release 2.0 is a compact derivative of the block for the chip's floorplan,
which carries two instances: the function, ports and interfaces of release
1.3.1 in a die of 101.952 x 157.680 um, 16,075.8 um2, 85% of the 18,923.7
um2 of releases 1.0 to 1.5. It is a new layout from a synthesis of the
patched RTL to GDS, with its own floorplan, supply grid, clock trees and
closure (`make COMPACT=1`, run record *Compact derivative* in `runs/`),
so its abstract differs from release 1.5's and it is not a drop-in
replacement. The die goal sets the outline, so the derivative starts at
61% utilization where the specification asks for 52%: that is the one
departure from the specification, made for the chip's slot, and every
other target holds. Releases 1.2 to 1.5 stay as they were, and `make
signoff` still rebuilds their routed DEFs byte for byte.

Release 1.5 is release 1.4 with its supply grid changed in metal alone, a
drop-in replacement for it: the cells and their places, the logic, the
clock tree, the outline, the pins, the ports and the abstract are release
1.4's. Four times as many M7 stitches between the M8 mesh and the M6
straps took the static drop from 2.75% to 1.34% of the supply, within the
block's share of 2.0% (run record *Supply grid* in `runs/`). Release 1.4
is release 1.3.1 with power taken out of its layout alone, a
drop-in replacement for it: the function, the netlist's logic, the outline,
the pins and the ports are release 1.3.1's, and so is the abstract, byte
for byte. Threshold swaps by slack, smaller clock leaf buffers and fewer
hold cells took the logic's power from 38.0 to 36.2 mW (run record
*Power recovery in the layout* in `runs/`). The specification's goal for
this release, 90% of release 1.3.1's logic power (34.2 mW), is missed and
stays open in `signoff/pending`. Release 1.3.1 rounded the phase
interpolation of the blind phase search, as a functional ECO on the routed
layout of release 1.2 (patches in `eco/`). The commits of the releases and
their release runs are in *Release runs* in `runs/`.

## Targets

Release 2.0, measured on the whole sign-off of
`signoff/eggshell_cpr_compact.toml` with `--record` on the layout that `make
COMPACT=1 views` built from commit 53ba0e3, and the project's own checks on
the same build (run record *Compact derivative*). Release 1.5, measured on
the whole sign-off of `signoff/eggshell_cpr_grid.toml` on the layout that
`make GRID=1 views` built from commit f1e757f, and the project's own checks
on the same build (run record *Supply grid*), unless another run is named;
release 1.4's figures are those of its run record, *Power recovery in the
layout*. A dash marks a target that concerns release 1.3 to 1.5 alone. Timing is at SS
(0.63 V, 100 C) for setup and at SS and FF for hold, with 5% OCV and
extracted parasitics, in both modes.

| Target | Limit | Release 2.0 | Release 1.5 |
|---|---|---|---|
| Throughput | 4 symbols per valid core cycle | 4 (3.93 overall) | 4 (3.93 symbols per cycle overall, bench `workload`) |
| Corrector loop, 27 groups | at most 32 cycles | 31 cycles in every bench run | 31 cycles in every bench run |
| Lane skew and clock offset | 8 blocks, +/-200 ppm, no lost or repeated symbol | none lost or repeated, on the synthesized and final netlists (sign-off `gatesim`, bench `skew_ppm`) | none lost or repeated, on the RTL and the final netlist (bench `skew_ppm`, run record *Acceptance results*) |
| Size | about 50,000 cells | 48,117 synthesized (a synthesis of the patched RTL in full), 53,233 placed | 47,652 synthesized (release 1.2's netlist with the new cone), 52,943 placed (54,124 in release 1.3.1) |
| Setup, both modes | slack of 0 or more | +3.4 ps (func, SS) | +16.0 ps (func, SS; +16.7 in release 1.4, +29.4 in release 1.3.1) |
| Hold, both modes, SS and FF | slack of 0 or more | +9.5 ps (func and shift, FF) | +8.9 ps (func and shift, FF; as in release 1.4; +9.7 in release 1.3.1) |
| Gray pointer buses, SS and FF | 800 ps delay, 300 ps skew | 203.8 ps and 23.9 ps at SS, 95.2 ps and 11.0 ps at FF (`make COMPACT=1 check-gray`) | 205.5 ps and 24.1 ps at SS, 97.0 ps and 11.5 ps at FF (`make GRID=1 check-gray`) |
| Clock skew | 80 ps in each domain | core_clk 45.8 ps, lane clocks at most 24.7 ps (SS); scan_clk 62.0 ps at SS and 32.8 ps at FF in shift (`make COMPACT=1 check-clocks`) | core_clk 48.8 ps, lane clocks at most 24.6 ps (functional constraints, SS); scan_clk 62.6 ps at SS and 29.5 ps at FF (shift constraints); every domain at SS and FF by `make GRID=1 check-clocks` |
| Insertion delay | 350 ps on core_clk and each lane clock | 333.8 ps on core_clk at SS, lanes at most 164.4 ps | 318.5 ps on core_clk at SS (316.4 in release 1.4, 303.0 in release 1.3.1), lanes at most 164.8 ps (`make GRID=1 check-clocks`) |
| Port budgets | lane inputs 1.2/0.15 ns, outputs 400 ps, control 450 ps | met (sign-off sdc, slack and clocks) | met (sign-off sdc, slack and clocks) |
| SLVT share | at most 32% of cells | 7.6% of the final netlist (13.3% synthesized) | 9.8% of the final netlist (13.3% in the synthesis of the patched RTL) |
| Outline | about 1.6:1, die at most 18,924 um2 (16,085 um2 for release 2.0) | die 101.952 x 157.680 um (1.55:1), 16,075.8 um2 | die 109.512 x 172.800 um (1.58:1), 18,923.7 um2 |
| Starting utilization | 52% (release 2.0: as the die goal leaves) | 61.0%, set by the die goal (64.3% routed) | 51.1% (54.2% routed) |
| Static IR drop | 3% per rail at the cells, of which the block takes at most 2.0% (the goal of releases 1.5 and 2.0) and the chip's grid 1.0% | 1.40% (VSS, 9.82 mV; VDD 1.27%) | 1.34% (VSS, 9.37 mV; VDD 1.29%), against 2.75% in release 1.4 |
| Routing | M1 to M7, one M7 track in three free, power on M8 and M9 | no signal or supply wire on a reserved track, no signal wire on M8 or M9 | no signal or supply wire on a reserved track, no signal wire on M8 or M9 |
| DRC and LVS | no error beyond a stock block's | 0 and clean | 0 and clean |
| Hand-off views | GDS, LEF, timing model, SDC for both modes, netlist | all built by `make COMPACT=1 views` and read back by `make COMPACT=1 views-check`; a new abstract | all built by `make GRID=1 views`; read back at sign-off's slack within 0.1 ps, model arcs within 0.7 ps of flat timing (`make GRID=1 views-check`); the abstract equals release 1.4's byte for byte |
| Interpolation error | rounded rule, at most 2.3 binary units from quantization | as release 1.3.1 (the same RTL and model) | noiseless model at 9 test phases: worst 5 units for QPSK (4 offsets of 512), 4 for 16-QAM (`scripts/tracking_table.py`) |
| Release 1.3's ECO size, planned before the routed run | at most 150 cells removed, 500 added, 0 moved or resized, 1,200 nets rerouted | - | 150, 464, 0, 0 and 713 (sign-off `frozen` and `goals`) |
| Release 1.3's ECO frozen items | ports, pins, pin order, outline and clock tree of release 1.2 | - | unchanged (sign-off `frozen` of the ECO) |
| Release 1.4 frozen items | logic, ports, pins, pin order and outline of release 1.3.1 | - | unchanged (sign-off `frozen`) |
| Release 1.5 frozen items | base layers, logic, clock tree, ports, pins, pin order and outline of release 1.4 | - | unchanged (sign-off `frozen`): 0 cells added, removed, resized or moved, 202 nets rerouted |
| Power at the sustained workload | - | 108.35 mW, the logic 35.91 mW (typical corner) | 108.66 mW, the logic 36.22 mW |
| Power of the logic, release 1.4 | `power_mw` less `macro_power_mw` at most 90% of release 1.3.1's 38.0 mW, so 34.2 mW | - | 36.2 mW, missed (pending); the block 108.64 mW (110.44 in release 1.3.1), typical corner, sustained workload |

## Build and test

```
make ci                       # the checks that every landing must pass (.ci/run calls this)
make synth                    # synthesis of the flat netlist
make place                    # floorplan, scan, macros, power grid, pins and placement
make ci-place                 # placement with its floorplan, scan and IR checks
make picture                  # picture of the placed layout
make views                    # routed GDS and the hand-off views in build/eggshell_cpr/views
make views-check              # the views read back against sign-off's slack and flat timing (*Hand-off views* in views/)
make signoff                  # clean rebuild of releases 1.2, 1.3.1, 1.4, 1.5 and 2.0, their five sign-offs and own checks
make own-checks               # the project's own checks alone, on the latest layout
python3 model/gen_cases.py    # regenerates tests/cases from the reference model
python3 model/test_model.py   # unit tests of the reference model

make eco-source               # the patches of eco/ on a copy of the sources in build/eco, with its cases
make eco                      # release 1.2's layout, then the ECO on it, to GDS
make ECO=1 views              # any target with ECO=1 works on the ECO (build/eggshell_cpr_eco)
make ECO=1 check-search-unit  # the search unit testbench, its broken copies and its coverage
make cone-paths               # worst paths into the search unit's estimate (ECO=1 for release 1.3)

make POWER=1 views            # release 1.4: the ECO's routed database with power recovered, to GDS and views
make POWER=1 own-checks       # its own checks, with its abstract's pins against release 1.3.1's
make POWER=1 power-estimate STAGE=7_2_power_eco  # power of a stage with the ECO's last sign-off activity
make GRID=1 views             # release 1.5: release 1.4's routed database with more supply stitches, to GDS and views
make GRID=1 own-checks        # its own checks, with its abstract's pins against release 1.4's
make POWER=1 ir-breakdown     # where the drop of the last sign-off run builds up, with a picture (GRID=1 for 1.5)
make GRID=1 grid-ir           # the drop of a grid stage at the powers of release 1.4's last sign-off run
python3 scripts/test_ir_breakdown.py  # tests of the breakdown script on made-up and broken inputs
make ECO=1 power-breakdown    # where the power goes, from the last sign-off run (POWER=1 for release 1.4)
python3 scripts/test_power_breakdown.py  # tests of that script on made-up and broken inputs
python3 scripts/tracking_table.py  # tracking error and outputs of the floored and rounded rules

make COMPACT=1 views          # release 2.0, the compact derivative: synthesis of the patched RTL to GDS and views
make COMPACT=1 check-floorplan  # its placement with the floorplan check against its own outline
make COMPACT=1 own-checks     # its own checks
make COMPACT=1 place-ir       # static drop of its placed stage at the powers of release 1.5's last sign-off run
python3 scripts/lane_strips.py --def DEF --platform $FLOW_HOME/platforms/asap7  # fill in front of the lane pins
python3 scripts/strap_currents.py --signoff build/signoff/eggshell_cpr_compact  # current of each M9 strap
```

`make signoff` leaves release 1.2's build in `build/eggshell_cpr`, the
ECO's in `build/eggshell_cpr_eco`, release 1.4's in
`build/eggshell_cpr_power`, release 1.5's in `build/eggshell_cpr_grid` and
release 2.0's in `build/eggshell_cpr_compact`, with the sign-off reports in
`build/signoff`. Release 2.0's layout runs beside the other four, since it
needs only the ECO's sources, and its sign-off runs after theirs;
`make signoff SIGNOFF_FLAGS=--release` applies the release bars. CI runs
the function checks of the first two configurations, the ECO's patched
model, cases and search unit testbench, and the layout through placement.
Of release 1.4's configuration it runs the lock check, which reads the
configuration and compares its limits with the locked ones, and the tests
of the power breakdown script. Of release 1.5's configuration it runs the
lock check and the tests of the IR breakdown script. Releases 1.4 and
1.5's RTL, bench and cases are the ECO's, whose function checks CI runs;
their layout stages need the ECO's routed database, which CI does not
build, so CI runs neither their layouts nor their IR analysis. Of release
2.0's configuration CI runs the lock check, the synthesis of the patched
RTL and the layout through placement with the floorplan check against the
derivative's outline. Its sign-off's early checks on the placed design
(about 7 minutes) and everything after placement are left to `make
signoff`, to keep CI near 20 minutes.

Results go to `build/`, which is not committed.

## Tools

- The machine's `signoff` command, which is the project's sign-off. The
  functional constraints also source its SDC procedures.
- The synthesis, layout, simulation and equivalence tools, with their
  versions and the step each one runs, are listed in *Tools* in `tools/`.
- OpenROAD for the layout picture, the hand-off parasitics and SDCs, OpenSTA
  for the read-back of the views, KLayout for the GDS merge, and Verilator
  and Yosys, which CI expects on the machine.
- The ASAP7 platform under `$FLOW_HOME/platforms/asap7`.
- GNU make, bash, patch and Python 3. The model uses only the standard
  library, and CI installs numpy for the checks.
- ImageMagick's `convert` for the small routed picture.

## Status

This is release 2.0 (*Eggshell-CPR release 2.0* in `doc/`), the compact
derivative. Its flow, `make COMPACT=1`, synthesizes the patched RTL in
full with the frozen synthesis script and runs the frozen layout scripts
with the derivative's settings (`flow/compact_settings.tcl`): a core of
98.496 x 155.520 um derived in *Eggshell-CPR plan*, section Compact
derivative, supply stitches every 1.344 um running to the core's edges,
and release 1.4's power recovery on the routed database before fill. Its
sign-off configuration, `signoff/eggshell_cpr_compact.toml`, passed with
the die (16,076 um2) and the drop (1.40%) as goals, and every own check
passed (run record *Compact derivative*). What stays of release 1.5 is the
function, the ports and their edges, the constraints, the grid's layers,
widths and pitches with its stitch pitch, and the chip's share of the
drop; the die, pins, straps, abstract and models are new (*Integration
notes*, section Compact derivative).

A second draw of the sign-off deck's windows found that releases 1.2 to
1.5 end their supply stitches where the last cuts lack M7 enclosure
(V7.M7.EN.1, 7 markers on release 1.5's bottom edge). Those layouts must
stay byte for byte as they were, so they keep the markers, which their own
sign-offs' windows did not cover; release 2.0 runs its stitches past them.

Release 1.5 is release
1.4's layout with a denser supply grid. Its stages, in `flow/grid.mk` with
`make GRID=1`, start from release 1.4's routed database and change metal
alone: each supply net gets an M7 stitch every 1.344 um in place of every
5.376 um, on tracks that leave every third M7 track free, and the 146
signal nets in their way are routed again. Cells, places, fill, logic,
clock tree, outline, pins and ports are release 1.4's, which its sign-off
configuration, `signoff/eggshell_cpr_grid.toml`, holds, with the block's
share of the drop, 2.0%, as a goal. The breakdown of release 1.4's drop,
from its sign-off's ir files, put 74% of the worse net's drop in the
stitches and their cuts at the symbol delay memories; release 1.5's
worst drop is 9.37 mV (1.34%).

Release 1.4 is release 1.3.1's layout with power recovered. Its stages, in `flow/power.mk` with
`make POWER=1`, start from release 1.3.1's routed database and keep its
logic, registers, outline, pins, ports and supply grid: 16,876 registers
and logic cells took the RVT flavour where the setup slack allowed, 346
leaf buffers of the `core_clk` trees became smaller, and 1,181 fewer
hold cells remain; the router redrew only the nets whose pins changed. The
constraints, period, uncertainties, port drivers and loads are unchanged.
Its sign-off configuration, `signoff/eggshell_cpr_power.toml`, holds the
logic, ports, pins, pin order and outline of release 1.3.1's routed DEF
and sets the logic's power as a goal.

Release 1.3.1 hands over release 1.3's layout with better tests of PHASE in
the ECO's testbench. Release 1.3 is release 1.2 (commit d8c707e) with the
search unit's interpolation rounded, where 1.2 floored it, which halves the
quantization error of the phase estimate. The change is a functional ECO
on release 1.2's routed database: the frozen RTL, model, cases, testbench,
constraints and flow scripts are release 1.2's, `make` rebuilds its routed
DEF byte for byte, and the patches in `eco/` and the stages of
`eco/eco.mk` make release 1.3 from it with `make ECO=1`. The estimate
registers' logic cone (150 cells) gave way to the synthesized new one (323
cells, 464 with timing repair), with no register added and the clock tree,
scan chains, pins and supply grid untouched.

RTL freeze starts from commit 79052e7. Two RTL changes came after it, each
for a report or a failing test: the reset synchronizers' scan bypass is a
kept test multiplexer, and a lane forgets its descrambler history with its
row count when its buffer is full. The outline is fixed in the floorplan
settings at a core of 106.056 x 170.640 um and a die of 109.512 x
172.800 um.

`make views` (release 1.2), `make ECO=1 views` (releases 1.3 and 1.3.1),
`make POWER=1 views` (release 1.4), `make GRID=1 views` (release 1.5) and
`make COMPACT=1 views` (release 2.0) build the GDS, the LEF abstract with
the reserved M7 tracks free, Liberty models at SS and FF, the final
netlist, SPEF per corner and a stand-alone SDC for each mode at each
corner. The abstracts and the models are also committed in `views/`,
`views/eco/`, `views/power/`, `views/grid/` and `views/compact/`, and
sign-off proves them equal to a rebuild. The abstracts of releases 1.2 to
1.5 are the same file. `make views-check` reads
the views back: its slack matches sign-off's within 0.1 ps in both modes at
both corners, and the models' port arcs match flat timing within
0.7 ps, for every release.

On a clean checkout of release 2.0 (commit 77ae79c) with an empty HOME,
`make signoff SIGNOFF_FLAGS=--release` rebuilt the layouts of releases 1.2
to 1.5 byte for byte; releases 1.2, 1.3.1 and 1.5 passed the release bars
and release 1.4 failed them on its open power goal alone, with every own
check and read-back passing. The derivative's layout stopped there on the
frozen netlist's path in the environment, which 9bd35fc fixes; on a clean
checkout of 9bd35fc its part of `make signoff` rebuilt its routed DEF byte
for byte and passed the release bars (SIGNOFF PASS, 30 checks, `record`
21 of 21), and every own check passed on it. A single run of all five on
one commit is still to be made (*Release runs* in `runs/`).

On a clean checkout of release 1.5 (commit 088fc78) with an empty HOME,
`make signoff SIGNOFF_FLAGS=--release` rebuilt all four layouts, the
first three byte for byte. Release 1.2's configuration, the ECO's and
release 1.5's ended in SIGNOFF PASS; release 1.4's ended in SIGNOFF FAIL
on its open power goal alone, 30 checks passing, so the command ended with
an error. Every own check and every read-back of the views passed on all
four builds (*Release runs* in `runs/`).

`signoff/pending` holds one row: release 1.4's goal for the logic's power,
missed at 36.2 mW against 34.2 after three attempts (run record *Power
recovery in the layout*). In the ECO's configuration, which release 1.4's
follows for the function, the mutants are drawn in the search unit alone,
and 18 of the 20 control mutants drawn there are caught (bar 14) and 30 of
30 over the design (bar 26). The two survivors, stage flags with a reset
value of 1, are listed in *Eggshell-CPR verification*.

Further notes:

- The block is one level, so no flat timing across a hierarchy is needed.
- Known weaknesses of the design and the bench are listed in
  *Eggshell-CPR verification*, section Known weaknesses and misses, and
  those of the views, the ECO and the power recovery in the release notes.

## Documents

The documents are reStructuredText in `doc/`: *Eggshell-CPR plan* (the
specification, with the floorplan, clocking and budgets), *Eggshell-CPR
interface* (ports, blocks, registers and resets), *Integration notes*,
*Design review*, *Eggshell-CPR verification* and *Eggshell-CPR release
2.0* (the release notes, with those of the earlier releases). The tools are described in
*Tools* in `tools/`, and the run records are kept in `runs/`.
