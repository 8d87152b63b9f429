# Eggshell-CPR

Eggshell-CPR is the IQ-correcting carrier phase recovery block of a 60 GHz
backhaul receiver, which realigns four lanes of 66-bit blocks from the RF die
into four symbols per core cycle, corrects IQ imbalance and removes carrier
phase noise by blind phase search before the FEC decoder. It is hardened in
ASAP7 as one flat block, `eggshell_cpr`, running at 1.1 GHz with about 50,000
cells and 14 SRAM macros.

<img src="runs/eggshell_cpr_place.png" width="240" alt="Placed layout of eggshell_cpr">

Eggshell-CPR is not signed off.

## Targets

Timing is at SS, 0.63 V, 100 C with 5% OCV. Placement figures use ideal
clocks; nothing is routed yet. The runs are described in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 4 symbols per valid core cycle | 4 (3.93 symbols per cycle overall) | bench `workload`, sign-off function checks at 8b658e3 |
| Corrector loop, 27 groups | at most 32 cycles | 31 cycles in every run | same |
| Lane skew and clock offset | 8 blocks, +/-200 ppm, no lost or repeated symbol | none lost or repeated | bench `skew_ppm`, same |
| Size | about 50,000 cells | 48,699 at synthesis, 53,920 placed | CI placement at faba1d0 |
| `core_clk` setup at 909 ps | slack of 0 or more | +11.3 ps | CI placement at faba1d0 |
| Hold, SS and FF | slack of 0 or more | -8.7 ps at SS (ideal clocks, before repair); FF not yet measured | same |
| Lane clock setup at 2,726 ps | slack of 0 or more | +1,084 ps or more | same |
| Gray pointer buses | 800 ps delay, 300 ps skew, both corners | not yet measured | |
| Clock skew | 80 ps in each domain | not yet measured (no tree) | |
| Insertion delay | 350 ps on each clock | not yet measured (no tree) | |
| Port budgets | lane inputs 1.2/0.15 ns, outputs 400 ps, control 450 ps | constraints pass sign-off's early checks; slack not yet measured | CI early sign-off at faba1d0 |
| SLVT share | at most 32% of cells | 11.2% at synthesis | trial synthesis at 9 test phases |
| Outline | about 1.6:1 | 1.61:1, core 106.056 x 170.640 um | CI placement at faba1d0 |
| Starting utilization | 52% | 51.8% (53.1% placed) | same |
| Static IR drop | 3% per rail | 1.93% VDD, 1.89% VSS at 6 W/mm2 on the placed grid | same |
| Routing layers | M1 to M7, one M7 track in three free, power on M8 and M9 | set in the flow; not routed yet | |
| Both modes closed | functional and scan shift | not yet | |

## Build and test

```
make ci                       # the checks that every landing must pass (.ci/run calls this)
make synth                    # synthesis of the flat netlist
make place                    # floorplan, scan, macros, power grid, pins and placement
make ci-place                 # placement with its floorplan, scan and IR checks
make picture                  # picture of the placed layout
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

The design is at its trial netlist: the specification, the RTL of every
unit at full size with all 14 macros, the reference model and a testbench
of eleven runs that all pass, with every mutant of sign-off's general draw
caught, and the block synthesized (48,699 cells at 9 test phases) and
placed on its floorplan with `core_clk` met at SS with ideal clocks. CI
(`make ci`) holds all of that at every landing.

Open, in the order of the flow:

- Clock trees, timing repair with propagated clocks at SS and FF in both
  modes, routing, the GDS and the hand-off views (GDS, LEF, Liberty,
  netlist, SPEF, SDC), and `make signoff`.
- `scan_en` still drives every scan enable straight from its port; its
  buffer tree comes with the clock trees.
- Hold on `core_clk` is -8.7 ps with ideal clocks and is left to the repair
  after the tree.
- The project's own scripts for the Gray pointer report at both corners,
  clock skew and insertion, the SLVT share on the final netlist, the scan
  shift simulation through every chain and the short four-state
  simulation.
- No whole sign-off run has been made, so nothing is signed off.
- Known weaknesses of the design and the bench are listed in
  *Eggshell-CPR verification*, section Known weaknesses and misses.

## Documents

The documents are reStructuredText in `doc/`: *Eggshell-CPR plan* (the
specification, with the floorplan, clocking and budgets), *Eggshell-CPR
interface* (ports, blocks, registers and resets), *Integration notes*,
*Design review* and *Eggshell-CPR verification*. The tools are described in
`tools/README.rst`, and the run records are kept in `runs/`.
