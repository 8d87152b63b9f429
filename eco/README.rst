Functional ECO of release 1.3
=============================

Release 1.3 changes the phase interpolation of the search unit from floored
to rounded (*Eggshell-CPR plan*, section Window and search). It is built as a
functional ECO on the routed database of release 1.2, so the frozen RTL, model,
cases, testbench, constraints and flow scripts stay as they are, and ``make``
still rebuilds release 1.2's layout.

The changes to the sources are patches, which ``make eco-source`` applies to a
copy in ``build/eco`` before it generates that copy's cases from the patched
model:

.. list-table::
   :header-rows: 1

   * - Patch
     - Changes
   * - ``rtl.patch``
     - stage 16 of ``cpr_bps_search``: rounded quotient and shift
   * - ``model.patch``
     - ``interpolate`` of the reference model, its tests at 9 test phases, and
       the cases: PHASE read in lane pauses and polled at the start and after
       each core reset in ``reset_core``, ``qpsk``, ``qam16`` and ``qam64``, a
       second core reset in ``reset_core`` with the lanes idle, and carriers
       at the quarter-turn ambiguity in ``qam16`` and ``qam64``
   * - ``bench.patch``
     - the block testbench reads the copy's cases (format 2, with the group
       phases and a list of core resets) and checks those PHASE reads, and the
       search unit gets a testbench of its own with a vector generator
   * - ``mutants/``
     - deliberately broken copies of the patched search unit, each of which
       the unit testbench must catch (``make ECO=1 check-search-unit``)

With ``ECO=1`` every target works on the ECO: synthesis of the patched RTL
into ``build/eggshell_cpr_eco``, the cone swap on the frozen design's routed
database (``eco.mk``), routing, fill, the final database, the views and the
project's own checks. Its sign-off configuration is
``signoff/eggshell_cpr_eco.toml``.

Fixes of releases 2.1 and 2.2
-----------------------------

Release 2.1 fixes two faults at the lane front end (*Eggshell-CPR plan*,
section Release 2.1), and release 2.2 mends the lane receiver's erased rows
for blocks missing while entries are owed (section Release 2.2). Both are
laid out anew from synthesis, so their patches go onto a copy that holds
the ECO's patches too. ``make fix-source`` applies all nine to a copy in
``build/fix`` and generates that copy's cases from its model, and ``make
COMPACT=1`` builds release 2.2 from it:

.. list-table::
   :header-rows: 1

   * - Patch
     - Changes
   * - ``fix_rtl.patch``
     - ``cpr_reset_ctrl``: the read sides held for 16 core cycles after a
       core reset; ``cpr_lane_rx``: a two-entry queue for the blocks that
       wait for the write slot, with the slip entries owed before each
       block and after the last one
   * - ``fix_model.patch``
     - the lane receiver's queue and the core reset of the reference model,
       their unit tests, row-count hits and counter reads in the case
       generator, and the new traffic of ``reset_core`` (two core resets of
       eight cycles in flowing traffic) and ``errors`` (row-count hits
       before and between marker rows)
   * - ``fix_bench.patch``
     - the block testbench reads the cases of the copy it stands in, fails
       on any group between a core reset and the next marker row, and
       checks counter reads in traffic and the restart at a marker row
   * - ``erased_rtl.patch``
     - ``cpr_lane_rx``: a missing block counts in the gap while entries
       are owed, its erased row is written ahead once nothing is owed, and
       each queued block carries the erased rows owed before it
   * - ``erased_model.patch``
     - the same in the reference model's lane receiver, its unit tests,
       ERASED_COUNT reads in the case generator, and a marker row in
       ``errors`` with blocks missing behind it on every lane
   * - ``erased_bench.patch``
     - the block testbench names ERASED_COUNT_k in its counter reads

Release 2.1 took the first six patches alone, and is rebuilt from commit
fb65819.
