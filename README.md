# Eggshell-CPR

Eggshell-CPR is the IQ-correcting carrier phase recovery block of a 60 GHz
backhaul receiver, which realigns four lanes of 66-bit blocks from the RF die
into four symbols per core cycle, corrects IQ imbalance and removes carrier
phase noise by blind phase search before the FEC decoder. It is hardened in
ASAP7 as one flat block, `eggshell_cpr`, running at 1.1 GHz with about 50,000
cells and 14 SRAM macros.

<img src="runs/eggshell_cpr_compact_route.png" width="224" alt="Routed layout of release 2.2 of eggshell_cpr">

Release 2.2 is the compact derivative of the block, in a die of 101.952 x
157.680 um (16,075.8 um2) for the chip's floorplan. Release 2.1 fixed two
faults at the lane front end: a core reset of the minimum length let a
buffer's read side read its write side's old pointer again, and a
row-count jump while the lane receiver's write slot was taken lost the
block and its row count. Release 2.2 mends a third: a block missing while
the receiver owed an entry wrote no erased row, so one lost block after a
count jump cost up to a marker period of output (*Eggshell-CPR interface*,
sections Full buffer and Resets). It is a new layout from a synthesis of
the mended RTL to GDS in release 2.0's outline, with release 2.0's pins,
supply straps and abstract, and its settings but one that keeps the
`scan_clk` feed wires short.
The die goal sets the outline, so the derivative starts at 62% utilization
where the specification asks for 52%: that is the one departure from the
specification, made for the chip's slot, and every other target holds.

The RTL is the frozen RTL of release 1.2 with patches in `eco/`: release
1.3's rounded phase interpolation, release 2.1's fixes and release 2.2's
mend (`make fix-source`). *Release runs* in `runs/` gives the commits of every release
and their release runs.

## Targets

Release 2.2, measured on the whole sign-off of
`signoff/eggshell_cpr_compact.toml` with `--record` on the layout built
from commit 16b3e41 (routed DEF md5 25cc4e39), and the own checks of `make
signoff` on the same build (run record *Erased rows while entries are
owed*). Release 2.1's figures are those of its run record, *Lane front-end
fixes*. Timing is
at SS (0.63 V, 100 C) for setup and at SS and FF for hold, with 5% OCV and
extracted parasitics, in both modes.

| Target | Limit | Release 2.2 | Release 2.1 |
|---|---|---|---|
| Throughput | 4 symbols per valid core cycle | 4 (3.93 overall, bench `workload`) | 4 (3.93 overall) |
| Corrector loop, 27 groups | at most 32 cycles | 31 cycles in every bench run | 31 cycles in every bench run |
| Lane skew and clock offset | 8 blocks, +/-200 ppm, no lost or repeated symbol | none lost or repeated, on the synthesized and final netlists (sign-off `gatesim`, bench `skew_ppm`) | the same |
| Size | about 50,000 cells | 49,884 synthesized, 55,063 placed | 49,369 synthesized, 54,627 placed |
| Setup, both modes | slack of 0 or more | +9.1 ps (func, SS) | +9.4 ps |
| Hold, both modes, SS and FF | slack of 0 or more | +10.1 ps (func and shift, FF) | +9.0 ps |
| Gray pointer buses, SS and FF | 800 ps delay, 300 ps skew | 205.8 ps and 29.6 ps at SS, 97.1 ps and 14.1 ps at FF (`make COMPACT=1 check-gray`) | 197.3 and 30.5 ps at SS, 93.3 and 14.1 ps at FF |
| Clock skew | 80 ps in each domain | core_clk 52.5 ps with the memories' clock pins, lane clocks at most 24.6 ps (SS); scan_clk 64.7 ps at SS and 34.5 ps at FF in shift (`make COMPACT=1 check-clocks`) | core_clk 54.5 ps, lanes 24.9 ps; scan_clk 60.8 and 30.6 ps |
| Insertion delay | 350 ps on core_clk and each lane clock | 327.8 ps on core_clk at SS, lanes at most 168.1 ps | 328.6 ps, lanes 167.0 ps |
| Port budgets | lane inputs 1.2/0.15 ns, outputs 400 ps, control 450 ps | met (sign-off sdc, slack and clocks) | met |
| SLVT share | at most 32% of cells | 7.8% of the final netlist (13.0% synthesized) | 7.9% (13.4%) |
| Outline | about 1.6:1, die at most 16,085 um2 (the chip's goal; 18,924 in the specification) | die 101.952 x 157.680 um (1.55:1), 16,075.8 um2 | the same |
| Starting utilization | 52% (the derivative: as the die goal leaves) | 62.6%, set by the die goal (66.0% routed) | 62.3% (65.7% routed) |
| Static IR drop | 3% per rail at the cells, of which the block takes at most 2.0% and the chip's grid 1.0% | 1.41% (VSS, 9.84 mV; VDD 1.27%) | 1.41% (VSS, 9.84 mV) |
| Routing | M1 to M7, one M7 track in three free, power on M8 and M9 | no signal or supply wire on a reserved track, no signal wire on M8 or M9 | the same |
| DRC and LVS | no error beyond a stock block's | 0 and clean | 0 and clean |
| Hand-off views | GDS, LEF, timing model, SDC for both modes, netlist | all built by `make COMPACT=1 views`; read back by `make COMPACT=1 views-check`; the abstract equals release 2.0's byte for byte | the same |
| Power at the sustained workload | - | 108.75 mW, the logic 36.31 mW (typical corner) | 108.70 mW, the logic 36.26 mW |

## Build and test

```
make ci                       # the checks that every landing must pass (.ci/run calls this)
make signoff                  # clean rebuild of release 2.2 to GDS and views, its sign-off and own checks
make fix-source               # the patches of eco/ on a copy of the sources in build/fix, with its cases
make COMPACT=1 synth          # synthesis of the mended RTL
make COMPACT=1 place          # floorplan, scan, macros, power grid, pins and placement
make COMPACT=1 ci-place       # placement with its floorplan, scan and IR checks
make COMPACT=1 views          # routed GDS and the hand-off views in build/eggshell_cpr_compact/views
make COMPACT=1 views-check    # the views read back against sign-off's slack and flat timing (*Hand-off views* in views/)
make COMPACT=1 own-checks     # the project's own checks alone, on the latest layout
make COMPACT=1 route-picture  # picture of the routed layout
python3 build/fix/model/test_model.py  # unit tests of the fixed reference model
python3 model/gen_cases.py    # regenerates tests/cases from the frozen reference model
python3 scripts/lane_strips.py --def DEF --platform $FLOW_HOME/platforms/asap7  # fill in front of the lane pins
python3 scripts/strap_currents.py --signoff build/signoff/eggshell_cpr_compact  # current of each M9 strap
```

`make signoff` leaves release 2.2's build in `build/eggshell_cpr_compact`
and the sign-off reports in `build/signoff/eggshell_cpr_compact`; `make
signoff SIGNOFF_FLAGS=--release` applies the release bars. CI runs the
frozen model's self-check and cases, the fixed copy with its model's
self-check and cases, the search unit testbench, sign-off's lock, design,
bench, coverage and mutants, synthesis, the layout through placement with
its floorplan, scan and IR checks, equivalence of the placed netlist, the
SLVT share, the four-state run, the scan shift and sign-off's early checks
on the placed design.

The earlier releases' flows stay in the tree and are no longer part of
`make signoff` or CI, because release 2.2 is a layout from synthesis that
needs none of them: release 1.2's layout (`make final`), release 1.3's ECO
on it (`make eco`, `make ECO=1 ...`), release 1.4's power recovery (`make
POWER=1 ...`), release 1.5's supply grid change (`make GRID=1 ...`) and
their breakdown scripts. Their last release runs were on commit 77ae79c,
where `make signoff` rebuilt releases 1.2 to 1.5, and release 2.0's on
9bd35fc (*Release runs*). Release 2.0 itself is rebuilt by `make COMPACT=1
views` at 9bd35fc, and release 2.1, whose sources lack release 2.2's three
patches, by `make signoff` at fb65819.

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

This is release 2.2 (*Eggshell-CPR release 2.2* in `doc/`). The whole
sign-off of its configuration, `signoff/eggshell_cpr_compact.toml`, with
the die (16,076 um2), the drop (1.41%) and the throughput as goals, passed
28 checks on the layout built from 16b3e41 and failed `rebuilt` alone,
because release 2.1's timing models were still committed; with release
2.2's models committed, `rebuilt` passed on the same build. Every own
check and the views' read-back passed on that build (run record *Erased
rows while entries are owed*). On a clean checkout of the release commit
4041502 with an empty HOME, `make signoff SIGNOFF_FLAGS=--release` rebuilt
the routed DEF byte for byte and passed the release bars (SIGNOFF PASS, 30
checks, `record` 21 of 21), with every own check and the views' read-back
passing (*Release runs* in `runs/`).

`signoff/pending` holds one row, which belongs to release 1.4's own
configuration: its goal for the logic's power, missed at 36.2 mW against
34.2 after three attempts (run record *Power recovery in the layout*).

Known weaknesses of the design and the bench, seven surviving mutants in
the lane receiver and the reset control among them, are listed in
*Eggshell-CPR verification*, sections Release 2.1, Release 2.2 and Known
weaknesses and misses, and those of the layout in the release notes.
Releases 1.2 to 2.0 keep release 2.1's two lane front-end faults, releases
1.2 to 2.1 keep the one that release 2.2 mends, and releases 1.2 to 1.5 end their supply
stitches where the last cuts lack M7 enclosure (V7.M7.EN.1), which their
own sign-offs' windows did not cover; release 2.x runs its stitches to the
core's edges. The block is one level, so no flat timing across a
hierarchy is needed.

## Documents

The documents are reStructuredText in `doc/`: *Eggshell-CPR plan* (the
specification, with the floorplan, clocking and budgets), *Eggshell-CPR
interface* (ports, blocks, registers and resets), *Integration notes*,
*Design review*, *Eggshell-CPR verification* and *Eggshell-CPR release
2.2* (the release notes, with those of the earlier releases). The tools are described in
*Tools* in `tools/`, and the run records are kept in `runs/`.
