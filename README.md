# Eggshell-CPR

Eggshell-CPR is the IQ-correcting carrier phase recovery block of a 60 GHz
backhaul receiver, which realigns four lanes of 66-bit blocks from the RF die
into four symbols per core cycle, corrects IQ imbalance and removes carrier
phase noise by blind phase search before the FEC decoder. It is hardened in
ASAP7 as one flat block, `eggshell_cpr`, running at 1.1 GHz with about 50,000
cells and 14 SRAM macros.

<img src="runs/eggshell_cpr_route.png" width="240" alt="Routed layout of eggshell_cpr">

Eggshell-CPR is not signed off: the last whole sign-off run failed one
check (crossings), and the project's own clock check misses the core
clock's insertion delay at SS. Both stand in `signoff/pending`.

## Targets

Measured on the second whole sign-off, a clean rebuild of 0d708d4
(`runs/signoff_second.rst`), unless another run is named. Timing is at SS
(0.63 V, 100 C) for setup and at SS and FF for hold, with 5% OCV and
extracted parasitics, in both modes.

| Target | Limit | Measured |
|---|---|---|
| Throughput | 4 symbols per valid core cycle | 4 (3.93 symbols per cycle overall, bench `workload`) |
| Corrector loop, 27 groups | at most 32 cycles | 31 cycles in every bench run |
| Lane skew and clock offset | 8 blocks, +/-200 ppm, no lost or repeated symbol | none lost or repeated (bench `skew_ppm`) |
| Size | about 50,000 cells | 48,606 synthesized, 55,340 placed |
| Setup, both modes | slack of 0 or more | +22.5 ps (core_clk, func, SS) |
| Hold, both modes, SS and FF | slack of 0 or more | +4.5 ps (shift, FF) |
| Gray pointer buses, SS and FF | 800 ps delay, 300 ps skew | 494.5 ps and 15.5 ps at SS, 229.8 ps and 7.3 ps at FF |
| Clock skew | 80 ps in each domain | 57.5 ps (core_clk, SS) |
| Insertion delay | 350 ps on each clock | **359.0 ps** on core_clk at SS, lanes at most 157 ps |
| Port budgets | lane inputs 1.2/0.15 ns, outputs 400 ps, control 450 ps | met (sign-off sdc, slack and clocks) |
| SLVT share | at most 32% of cells | 7.9% of the final netlist |
| Outline | about 1.6:1 | die 109.512 x 172.800 um (1.58:1) |
| Starting utilization | 52% | 51.8% (55.6% routed) |
| Static IR drop | 3% per rail | 2.77% |
| Routing | M1 to M7, one M7 track in three free, power on M8 and M9 | no signal wire on a reserved track, M8 or M9 |
| DRC and LVS | no error beyond a stock block's | 0 and clean |

## Build and test

```
make ci                       # the checks that every landing must pass (.ci/run calls this)
make synth                    # synthesis of the flat netlist
make place                    # floorplan, scan, macros, power grid, pins and placement
make ci-place                 # placement with its floorplan, scan and IR checks
make picture                  # picture of the placed layout
make views                    # routed GDS and the hand-off views in build/eggshell_cpr/views
make views-check              # the views read back against sign-off's slack and flat timing (views/README.rst)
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
  versions and the step each one runs, are listed in `tools/README.rst`.
- OpenROAD for the layout picture, KLayout for the GDS merge, and Verilator
  and Yosys, which CI expects on the machine.
- The ASAP7 platform under `$FLOW_HOME/platforms/asap7`.
- GNU make, bash and Python 3. The model uses only the standard library, and
  CI installs numpy for the checks.

## Status

RTL freeze starts from commit 79052e7; an RTL change after it needs a
reason from a report, a review finding or a failing test. At 52% starting
utilization the synthesized netlist gives a core of 106.056 x 170.640 um
and a die of 109.512 x 172.800 um.

The block is routed to GDS with the hand-off views (GDS, LEF abstract with
the reserved M7 tracks free, Liberty for SS and FF, netlist, SPEF per
corner and the SDC of both modes), built by `make views`. The second whole
sign-off passed 27 checks and failed one.

Open:

- crossings: synthesis merges each reset synchronizer's scan bypass with
  the synchronous resets behind it, so the reset pins still reach
  registers beyond their synchronizers structurally. The bypass must be
  kept as a cell of its own.
- The core clock's insertion delay at SS is 359.0 ps against 350 ps, set
  by the symbol-delay memories' clock pins.
- The block is one level, so no flat timing across a hierarchy is needed.
- Known weaknesses of the design and the bench are listed in
  *Eggshell-CPR verification*, section Known weaknesses and misses.

## Documents

The documents are reStructuredText in `doc/`: *Eggshell-CPR plan* (the
specification, with the floorplan, clocking and budgets), *Eggshell-CPR
interface* (ports, blocks, registers and resets), *Integration notes*,
*Design review* and *Eggshell-CPR verification*. The tools are described in
`tools/README.rst`, and the run records are kept in `runs/`.
