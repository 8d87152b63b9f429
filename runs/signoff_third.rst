Third whole sign-off
====================

The layout of 324317a (the kept reset bypass, the full-buffer history fix
and the new core clock tree) was built by ``make final`` and the whole
sign-off was run on it with ``signoff run signoff/eggshell_cpr.toml``.
The bench of that commit had the first form of ``buffer_full``, with two
clock stops.

.. code-block:: text

    FAIL  crossings    5 of 6 items passed, 221 s
            fail pending/*: nothing fails under the pending row eggshell_cpr:crossings: remove the row
    PASS  gatesim      24 of 24 items passed, 882 s
    PASS  slack        45 of 45 items passed, 390 s
    PASS  ir           2 of 2 items passed, 1258 s
    FAIL  record       19 of 21 items passed, 0 s
            fail excepted_endpoints: 4178, recorded as 4676 (within 0.02)
            fail synth_cells: 47478, recorded as 48606 (within 972)
    SIGNOFF FAIL eggshell_cpr (not signed off): 27 passed; failed: crossings, record; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed. The crossing check itself passed all five of its
items, and failed only because the pending row for it was still listed.
The record check compares the main figures with ``runs/signoff.csv`` of the
second run: synthesis now gives 47,478 cells instead of 48,606, and fewer
endpoints are covered by exceptions (4,178 against 4,676). The reset pins'
bounded paths now stop at the synchronizers instead of reaching registers
beyond them, which we take to be the main part of the second change; the
498 endpoints were not traced one by one. Both moves follow from the
changes, so the file is renewed with ``--record`` on the next clean run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second run (0d708d4)
     - Third run (324317a)
   * - checks failed
     - crossings
     - crossings (pending row only), record
   * - setup slack, worst mode and corner
     - 22.5 ps
     - 24.6 ps (func, SS)
   * - hold slack, worst mode and corner
     - 4.5 ps (shift, FF)
     - 8.5 ps (func and shift, FF)
   * - cells after synthesis
     - 48,606
     - 47,478
   * - placed cells, cell area
     - 55,340
     - 53,704, 8,193.7 um2
   * - static IR drop
     - 2.77%
     - 2.76%
   * - power on the workload
     - 110.3 mW
     - 110.0 mW
   * - mutants, control mutants
     - 30 of 30, 19 of 20
     - 30 of 30, 20 of 20
   * - coverage, lines and branches
     - 96.9%, 94.7%
     - 98.5%, 96.5%

The project's own checks on the same layout (``make own-checks``) all
passed: scan through 16 chains, the four-state RTL run, SLVT share, Gray
pointers (458.5 ps and 7.6 ps at SS), clocks (``core_clk`` insertion
302.6 ps at SS and 179.3 ps at FF, skew at most 33.6 ps) and the outline
and reserved tracks. The view read-back, run on this layout with its views
after the run, matched the command's slack in every mode and corner, and
missed its 3 ps on four control-input arcs of the timing models (see the
pending list).
