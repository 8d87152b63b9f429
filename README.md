# Eggshell-CPR

Eggshell-CPR is the IQ-correcting carrier phase recovery block of a 60 GHz
backhaul receiver, which realigns four lanes of 66-bit blocks from the RF die
into four symbols per core cycle, corrects IQ imbalance and removes carrier
phase noise by blind phase search before the FEC decoder. It is hardened in
ASAP7 as one flat block, `eggshell_cpr`, running at 1.1 GHz with about 50,000
cells and 14 SRAM macros.

<img src="runs/eggshell_cpr_route.png" width="240" alt="Routed layout of eggshell_cpr">

The block is signed off: `make signoff` on a clean checkout of 7d37eb4
ended in SIGNOFF PASS with every one of the project's own checks passing,
`scan_clk` skew in shift among them, and `signoff/pending` is empty (run
record *Sixth whole sign-off* in `runs/`). Release 1.2 is commit d8c707e,
whose clean checkout also passed the release bars (*Release runs*;
release notes *Eggshell-CPR release 1.2* in `doc/`). Release 1.1
(22a1b05) missed the specification's 80 ps skew limit on `scan_clk`, which
the project's checks did not measure then: 202.8 ps at SS (run record
*scan_clk skew in shift*).

## Targets

Measured on the whole sign-off of a clean checkout of 7d37eb4
(run record *Sixth whole sign-off* in `runs/`) and the project's own
checks on the same build, unless another run is named. Timing is at SS
(0.63 V, 100 C) for setup and at SS and FF for hold, with 5% OCV and
extracted parasitics, in both modes.

| Target | Limit | Measured |
|---|---|---|
| Throughput | 4 symbols per valid core cycle | 4 (3.93 symbols per cycle overall, bench `workload`) |
| Corrector loop, 27 groups | at most 32 cycles | 31 cycles in every bench run |
| Lane skew and clock offset | 8 blocks, +/-200 ppm, no lost or repeated symbol | none lost or repeated, on the RTL and the final netlist (bench `skew_ppm`, run record *Acceptance results*) |
| Size | about 50,000 cells | 47,478 synthesized, 53,810 placed |
| Setup, both modes | slack of 0 or more | +29.6 ps (func, SS) |
| Hold, both modes, SS and FF | slack of 0 or more | +9.7 ps (func and shift, FF) |
| Gray pointer buses, SS and FF | 800 ps delay, 300 ps skew | 200.2 ps and 24.3 ps at SS, 94.6 ps and 9.9 ps at FF |
| Clock skew | 80 ps in each domain | core_clk 34.3 ps, lane clocks at most 22.8 ps (functional constraints, SS); scan_clk 62.9 ps at SS and 29.8 ps at FF (shift constraints); every domain at SS and FF by `make check-clocks` |
| Insertion delay | 350 ps on core_clk and each lane clock | 302.6 ps on core_clk at SS, lanes at most 162.8 ps |
| Port budgets | lane inputs 1.2/0.15 ns, outputs 400 ps, control 450 ps | met (sign-off sdc, slack and clocks) |
| SLVT share | at most 32% of cells | 11.3% of the final netlist (13.6% synthesized) |
| Outline | about 1.6:1, die at most 18,924 um2 | die 109.512 x 172.800 um (1.58:1), 18,923.7 um2 |
| Starting utilization | 52% | 51.1% (54.7% routed) |
| Static IR drop | 3% per rail | 2.76% |
| Routing | M1 to M7, one M7 track in three free, power on M8 and M9 | no signal wire on a reserved track, M8 or M9 |
| DRC and LVS | no error beyond a stock block's | 0 and clean |
| Hand-off views | GDS, LEF, timing model, SDC for both modes, netlist | all built by `make views`; read back at sign-off's slack within 0.1 ps, model arcs within 0.7 ps of flat timing (`make views-check`) |

## Build and test

```
make ci                       # the checks that every landing must pass (.ci/run calls this)
make synth                    # synthesis of the flat netlist
make place                    # floorplan, scan, macros, power grid, pins and placement
make ci-place                 # placement with its floorplan, scan and IR checks
make picture                  # picture of the placed layout
make views                    # routed GDS and the hand-off views in build/eggshell_cpr/views
make views-check              # the views read back against sign-off's slack and flat timing (*Hand-off views* in views/)
make signoff                  # clean rebuild to GDS, the whole sign-off and the project's own checks
make own-checks               # the project's own checks alone, on the latest layout
python3 model/gen_cases.py    # regenerates tests/cases from the reference model
python3 model/test_model.py   # unit tests of the reference model
```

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
- GNU make, bash and Python 3. The model uses only the standard library, and
  CI installs numpy for the checks.

## Status

This is release 1.2, commit d8c707e (*Eggshell-CPR release 1.2* in `doc/`). It keeps the
RTL, outline, pins and functional clock trees of release 1.1 (commit
22a1b05) and distributes `scan_clk` anew: each clock switch's scan gate
stands beside its switch, a root buffer at the pin drives the core
switch, and each lane switch is fed through a delay chain sized at both
corners, so that `scan_clk` meets the 80 ps skew limit in shift. The hold
repair margin went from 10 to 11 ps, and the timing models were rebuilt.

RTL freeze starts from commit 79052e7. Two RTL changes came after it, each
for a report or a failing test: the reset synchronizers' scan bypass is a
kept test multiplexer, and a lane forgets its descrambler history with its
row count when its buffer is full. The outline is fixed in the floorplan
settings at a core of 106.056 x 170.640 um and a die of 109.512 x
172.800 um.

`make views` builds the GDS, the LEF abstract with the reserved M7 tracks
free, Liberty models at SS and FF, the final netlist, SPEF per corner and
a stand-alone SDC for each mode at each corner. The abstract and the models
are also committed in `views/`, and sign-off proves them equal to a
rebuild. `make views-check` reads the views back: its slack matches
sign-off's within 0.1 ps in both modes at both corners, and the models'
port arcs match flat timing within 0.7 ps.

Nothing stands in `signoff/pending`. Further notes:

- The block is one level, so no flat timing across a hierarchy is needed.
- Known weaknesses of the design and the bench are listed in
  *Eggshell-CPR verification*, section Known weaknesses and misses, and
  those of the views in the release notes.

## Documents

The documents are reStructuredText in `doc/`: *Eggshell-CPR plan* (the
specification, with the floorplan, clocking and budgets), *Eggshell-CPR
interface* (ports, blocks, registers and resets), *Integration notes*,
*Design review*, *Eggshell-CPR verification* and *Eggshell-CPR release
1.2* (the release notes). The tools are described in
*Tools* in `tools/`, and the run records are kept in `runs/`.
