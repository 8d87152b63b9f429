Release runs
============

Release 2.2
-----------

Release 2.2 is commit 4041502, whose record this section completes. A
clean clone of 4041502, with an empty HOME, ran ``make signoff
SIGNOFF_FLAGS=--release`` in 28 min 36 s, which made the mended sources,
rebuilt release 2.2's layout to GDS and views, and ran its sign-off with
``--release`` and the own checks and read-back of the views after it. The
routed DEF was the recorded one byte for byte (md5 25cc4e39), the
committed timing models equalled the rebuilt ones (``rebuilt`` 3 of 3),
the ``record`` check passed 21 of 21 figures, and the command exited 0:

.. code-block:: text

    SIGNOFF PASS eggshell_cpr_compact: 30 passed; not applicable: frozen, antenna, levels, faults
    check-gray PASS SS: 8 buses, worst delay 205.8 ps, worst skew 29.6 ps, 0 failures, on 6_final with parasitics from 6_final_slow.spef
    check-clocks PASS SS shift: 1 of 1 clocks measured, worst insertion 330.3 ps, worst skew 64.7 ps, 0 failures, on 6_final with parasitics from 6_final_slow.spef
    own checks passed
    views check passed

``make signoff`` no longer runs releases 1.2 to 2.1, so their verdicts
here are those of the runs below. Release 2.1 is rebuilt at fb65819.

Release 2.1
-----------

Release 2.1 is commit fb65819, whose record this section completes. A
clean clone of fb65819, with an empty HOME, ran ``make signoff
SIGNOFF_FLAGS=--release`` in 25 min 31 s, which made the fixed sources,
rebuilt release 2.1's layout to GDS and views, and ran its sign-off with
``--release`` and the own checks and read-back of the views after it. The
routed DEF was the recorded one byte for byte (md5 9ef9117c), the
``record`` check passed 21 of 21 figures, and the command exited 0:

.. code-block:: text

    SIGNOFF PASS eggshell_cpr_compact: 30 passed; not applicable: frozen, antenna, levels, faults
    own checks passed
    views check passed

``make signoff`` no longer runs releases 1.2 to 2.0, so their verdicts
here are those of the runs below.

Release 2.0
-----------

Release 2.0 is commit 77ae79c, with the fix 9bd35fc that its release run
called for. A clean clone of 77ae79c, with an empty HOME, ran ``make
signoff SIGNOFF_FLAGS=--release``, which rebuilt release 1.2's layout, the
ECO's, release 1.4's and release 1.5's and ran each configuration's
sign-off with ``--release`` and the own checks and read-back of the views
after it. The routed DEFs were byte for byte those of the earlier release
runs (md5 5696956c, 40297d2b, e6a2f8ba and f1ab26a7), and each
configuration's ``record`` check passed (21, 21, 22 and 21 items). Release 1.2's
configuration, the ECO's and release 1.5's passed the release bars, and
release 1.4's failed them on its open power goal alone, as before:

.. code-block:: text

    SIGNOFF PASS eggshell_cpr: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS eggshell_cpr_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF FAIL eggshell_cpr_power (not signed off): 30 passed; failed: goals; not applicable: antenna, levels, faults
    SIGNOFF PASS eggshell_cpr_grid: 31 passed; not applicable: antenna, levels, faults

Every own check and every read-back of the views passed on those four
builds. The derivative's layout, which ``make signoff`` starts beside the
others, stopped at once: ``make signoff`` exports the frozen design's
netlist path, the derivative's make took it from the environment, and its
floorplan stage found no stamp for that netlist, which had not been
synthesized yet. Its sign-off then started without a layout and
reported errors on every check that needs one; it was stopped there, with
the rest of the run, so that the derivative's sign-off below ran alone,
and ``make signoff`` did not reach its own exit status. Commit 9bd35fc sets the derivative's netlist in
its configuration's block of the Makefile and changes nothing else.

A clean clone of 9bd35fc, with an empty HOME and the frozen netlist's path
in the environment as ``make signoff`` gives it, then ran the derivative's
part of ``make signoff``: ``make eco-source``, ``make COMPACT=1 views
route-picture``, and after the four sign-offs above had ended, ``make
COMPACT=1 -k signoff-run signoff-checks SIGNOFF_FLAGS=--release``. Its
routed DEF has md5 4f78603a, that of the layout built from 53ba0e3, and
its figures equal those recorded in ``signoff.csv``:

.. code-block:: text

    PASS  rebuilt      3 of 3 items passed
    PASS  slack        45 of 45 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS eggshell_cpr_compact: 30 passed; not applicable: frozen, antenna, levels, faults

Its own checks, run on the same build before the sign-off, all passed:

.. code-block:: text

    check-scan PASS build/eggshell_cpr_compact/6_final.v: 16 chains of 393 to 624 flops, 9059 flops in place, two capture pulses per running clock
    check-xprop PASS build/eco/rtl/files.f: 2190 core cycles checked, 1026 groups and 125 responses out, three resets
    check-slvt PASS: SLVT share within 32 % in 2 netlists
    check-gray PASS SS: 8 buses, worst delay 203.8 ps, worst skew 23.9 ps, 0 failures, on 6_final with parasitics from 6_final_slow.spef
    check-gray PASS FF: 8 buses, worst delay 95.2 ps, worst skew 11.0 ps, 0 failures, on 6_final with parasitics from 6_final_fast.spef
    check-clocks PASS SS func: 5 of 5 clocks measured, worst insertion 333.8 ps, worst skew 45.8 ps, 0 failures, on 6_final with parasitics from 6_final_slow.spef
    check-clocks PASS FF func: 5 of 5 clocks measured, worst insertion 191.6 ps, worst skew 25.5 ps, 0 failures, on 6_final with parasitics from 6_final_fast.spef
    check-clocks PASS SS shift: 1 of 1 clocks measured, worst insertion 337.8 ps, worst skew 62.0 ps, 0 failures, on 6_final with parasitics from 6_final_slow.spef
    check-clocks PASS FF shift: 1 of 1 clocks measured, worst insertion 194.4 ps, worst skew 32.8 ps, 0 failures, on 6_final with parasitics from 6_final_fast.spef
    check-reserved-tracks PASS: 0 of 12932 M7 shapes on a reserved track, 60654 routed signal nets and 2 supply nets, in 6_final
    check-reserved-fault PASS: the check failed on the VDD wire drawn on a reserved track
    own checks passed

The read-back of the views (``make COMPACT=1 views-check``) ran after the
sign-off and passed: slack within 0.1 ps of sign-off's in both modes at both
corners, the models' port arcs within 0.7 ps of flat timing.

So the five configurations passed or failed the release bars as
expected, but not in one run of ``make signoff`` on one commit: the four
earlier releases on 77ae79c, the derivative on 9bd35fc, whose change
touches the derivative alone. A single run of ``make signoff
SIGNOFF_FLAGS=--release`` on a clean clone of 9bd35fc or later is still
to be made.

Release 1.5
-----------

Release 1.5 is commit 088fc78. A clean clone of it, with an empty HOME,
ran ``make signoff SIGNOFF_FLAGS=--release``, which rebuilt release 1.2's
layout, the ECO's, release 1.4's and release 1.5's from the checkout and
ran each configuration's sign-off with ``--release``, one after the other,
with the project's own checks and the read-back of the views on the same
build after each (``make -k own-checks views-check``, with ``ECO=1``,
``POWER=1`` or ``GRID=1``). The routed DEFs of release 1.2, the ECO and
release 1.4 were byte for byte those of the earlier release runs (md5
5696956c, 40297d2b and e6a2f8ba); release 1.5's has md5 f1ab26a7, that of
the layout built from f1e757f, and its figures equal those recorded in
``signoff.csv`` from the ``--record`` run on that layout (the ``record``
check passed 21 of 21 items). The whole run took 154 minutes.

Release 1.2's configuration, the ECO's and release 1.5's passed the
release bars:

.. code-block:: text

    SIGNOFF PASS eggshell_cpr: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS eggshell_cpr_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS eggshell_cpr_grid: 31 passed; not applicable: antenna, levels, faults

Release 1.5's, in part:

.. code-block:: text

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  mutants      18 of 18 items passed, 202 s
    PASS  slack        45 of 45 items passed, 297 s
    PASS  frozen       7 of 7 items passed, 328 s
    PASS  lvs          7 of 7 items passed, 482 s
    PASS  gatesim      24 of 24 items passed, 824 s
    PASS  drc          3 of 3 items passed, 838 s
    PASS  power        7 of 7 items passed, 945 s
    PASS  clocks       22 of 22 items passed, 1044 s
    PASS  ir           2 of 2 items passed, 1104 s
    PASS  rtl          7 of 7 items passed, 1270 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s

Its ``ir_drop_pct`` was 1.339, setup slack +16.0 ps, hold slack +8.9 ps
and ``power_mw`` 108.659. Release 1.4's configuration failed the bars on
its open power goal alone, as in its own release run (``goals`` 2 of 3,
``record`` 22 of 22, 30 passed), so ``make signoff`` ended with an error,
as it must while that goal is open. Every own check passed on all four
builds, among them the reserved-track check with the supply wires and its
failure on a supply wire drawn on a reserved track, and all four
read-backs of the views passed. Release 1.5's:

.. code-block:: text

    check-scan PASS build/eggshell_cpr_grid/6_final.v: 16 chains of 393 to 624 flops, 9059 flops in place, two capture pulses per running clock
    check-xprop PASS build/eco/rtl/files.f: 2190 core cycles checked, 1026 groups and 125 responses out, three resets
    check-slvt PASS: SLVT share within 32 % in 2 netlists
    check-gray PASS SS: 8 buses, worst delay 205.5 ps, worst skew 24.1 ps, 0 failures, on 6_final with parasitics from 6_final_slow.spef
    check-gray PASS FF: 8 buses, worst delay 97.0 ps, worst skew 11.5 ps, 0 failures, on 6_final with parasitics from 6_final_fast.spef
    check-clocks PASS SS func: 5 of 5 clocks measured, worst insertion 318.5 ps, worst skew 48.8 ps, 0 failures, on 6_final with parasitics from 6_final_slow.spef
    check-clocks PASS FF func: 5 of 5 clocks measured, worst insertion 185.1 ps, worst skew 24.5 ps, 0 failures, on 6_final with parasitics from 6_final_fast.spef
    check-clocks PASS SS shift: 1 of 1 clocks measured, worst insertion 339.6 ps, worst skew 62.6 ps, 0 failures, on 6_final with parasitics from 6_final_slow.spef
    check-clocks PASS FF shift: 1 of 1 clocks measured, worst insertion 195.6 ps, worst skew 29.5 ps, 0 failures, on 6_final with parasitics from 6_final_fast.spef
    check-reserved-tracks PASS: 0 of 13574 M7 shapes on a reserved track, 59824 routed signal nets and 2 supply nets, in 6_final
    check-reserved-fault PASS: the check failed on the VDD wire drawn on a reserved track
    check-abstract-pins PASS: 483 pins with 501 shapes and the size 109.512 BY 172.8 equal views/power/eggshell_cpr.lef
    own checks passed
    views check passed

The commits after 088fc78 change records and documents only.

Release 1.4
-----------

Release 1.4 is commit 1737d6f. A clean clone of it, with an empty HOME,
ran ``make signoff SIGNOFF_FLAGS=--release``, which rebuilt release 1.2's
layout, the ECO's and release 1.4's from the checkout and ran each
configuration's sign-off with ``--release``, one after the other, with the
project's own checks and the read-back of the views on the same build after
each (``make -k own-checks views-check``, with ``ECO=1`` or ``POWER=1``).
The routed DEFs of release 1.2 and the ECO were byte for byte those of the
release runs of 1.3 and 1.3.1 (md5 5696956c and 40297d2b); release 1.4's
has md5 e6a2f8ba, and its figures equal those recorded in ``signoff.csv``
from the ``--record`` run on the layout built from 3e61f7e (the ``record``
check passed 22 of 22 items). The whole run took 124 minutes.

Release 1.2's configuration and the ECO's passed the release bars:

.. code-block:: text

    SIGNOFF PASS eggshell_cpr: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS eggshell_cpr_eco: 31 passed; not applicable: antenna, levels, faults

Release 1.4's configuration failed them on its open power goal alone, which
``--release`` counts as a failure; every other check passed:

.. code-block:: text

    PASS  mutants      18 of 18 items passed, 208 s
    PASS  frozen       5 of 5 items passed, 315 s
    PASS  gatesim      24 of 24 items passed, 799 s
    PASS  power        7 of 7 items passed, 871 s
    PASS  clocks       22 of 22 items passed, 1017 s
    PASS  ir           2 of 2 items passed, 1031 s
    PASS  rtl          7 of 7 items passed, 1276 s
    FAIL  goals        2 of 3 items passed, 0 s
            fail logic_power_mw: 36.2 (at most 34.2) [open: the logic draws 36.2 mW at best against 34.2 ...]
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF FAIL eggshell_cpr_power (not signed off): 30 passed; failed: goals; not applicable: antenna, levels, faults

So ``make signoff`` ended with an error, as it must while that goal is
open. Every own check passed on all three builds, and all three read-backs
passed. Release 1.4's:

.. code-block:: text

    check-scan PASS build/eggshell_cpr_power/6_final.v: 16 chains of 393 to 624 flops, 9059 flops in place, two capture pulses per running clock
    check-xprop PASS build/eco/rtl/files.f: 2190 core cycles checked, 1026 groups and 125 responses out, three resets
    check-slvt PASS: SLVT share within 32 % in 2 netlists
    check-gray PASS SS: 8 buses, worst delay 205.5 ps, worst skew 24.1 ps, 0 failures, on 6_final with parasitics from 6_final_slow.spef
    check-gray PASS FF: 8 buses, worst delay 97.0 ps, worst skew 11.5 ps, 0 failures, on 6_final with parasitics from 6_final_fast.spef
    check-clocks PASS SS func: 5 of 5 clocks measured, worst insertion 316.4 ps, worst skew 48.2 ps, 0 failures, on 6_final with parasitics from 6_final_slow.spef
    check-clocks PASS FF func: 5 of 5 clocks measured, worst insertion 183.7 ps, worst skew 24.0 ps, 0 failures, on 6_final with parasitics from 6_final_fast.spef
    check-clocks PASS SS shift: 1 of 1 clocks measured, worst insertion 338.9 ps, worst skew 62.7 ps, 0 failures, on 6_final with parasitics from 6_final_slow.spef
    check-clocks PASS FF shift: 1 of 1 clocks measured, worst insertion 195.3 ps, worst skew 29.7 ps, 0 failures, on 6_final with parasitics from 6_final_fast.spef
    check-reserved-tracks PASS: 0 of 6884 M7 shapes on a reserved track, 59824 routed nets, in 6_final
    check-abstract-pins PASS: 483 pins with 501 shapes and the size 109.512 BY 172.8 equal views/eco/eggshell_cpr.lef
    own checks passed
    views check passed

The commits after 1737d6f change records and documents only.

Release 1.3.1
-------------

Release 1.3.1 is commit 80bc522. A clean clone of it, with an empty HOME,
built release 1.2's layout (``make views route-picture``) and the ECO
(``make eco-source``, then ``make ECO=1 views route-picture``), with routed
DEFs byte for byte those of the clean ``make signoff`` of a47ec91 and of
release 1.3 (md5 5696956c and 40297d2b). Each configuration then ran with
``--release``, one after the other, and the project's own checks and the
read-back of the views ran on the same build after each (``make -k
own-checks views-check``, with ``ECO=1`` for the ECO, against that run's
report). The whole run took 94 minutes.

Release 1.2's configuration passed the release bars:

.. code-block:: text

    PASS  bench        20 of 20 items passed, 122 s
    PASS  mutants      2 of 2 items passed, 710 s
    PASS  gatesim      24 of 24 items passed, 927 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS eggshell_cpr: 30 passed; not applicable: frozen, antenna, levels, faults

So did the ECO's:

.. code-block:: text

    PASS  bench        20 of 20 items passed, 124 s
    PASS  mutants      18 of 18 items passed, 215 s
    PASS  frozen       5 of 5 items passed, 393 s
    PASS  gatesim      24 of 24 items passed, 1079 s
    PASS  rtl          7 of 7 items passed, 1693 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS eggshell_cpr_eco: 31 passed; not applicable: antenna, levels, faults

Every own check passed on both builds, and both read-backs passed. The
ECO's:

.. code-block:: text

    check-scan PASS build/eggshell_cpr_eco/6_final.v: 16 chains of 393 to 624 flops, 9059 flops in place, two capture pulses per running clock
    check-xprop PASS build/eco/rtl/files.f: 2190 core cycles checked, 1026 groups and 125 responses out, three resets
    check-slvt PASS: SLVT share within 32 % in 2 netlists
    check-gray PASS SS: 8 buses, worst delay 200.2 ps, worst skew 24.3 ps, 0 failures, on 6_final with parasitics from 6_final_slow.spef
    check-clocks PASS SS func: 5 of 5 clocks measured, worst insertion 303.0 ps, worst skew 34.6 ps, 0 failures, on 6_final with parasitics from 6_final_slow.spef
    check-clocks PASS SS shift: 1 of 1 clocks measured, worst insertion 339.1 ps, worst skew 62.9 ps, 0 failures, on 6_final with parasitics from 6_final_slow.spef
    check-reserved-tracks PASS: 0 of 6575 M7 shapes on a reserved track, 61005 routed nets, in 6_final
    mutants: 22 of 22 caught
    check-search-unit PASS build/eco/rtl/cpr_bps_search.sv
    own checks passed
    views check passed

The commits after 80bc522 change records and documents only.

Release 1.3
-----------

Release 1.3 is commit bdcf70f. A clean clone of it, with an empty HOME,
built release 1.2's layout (``make views route-picture``) and the ECO
(``make eco-source``, then ``make ECO=1 views route-picture``), with routed
DEFs byte for byte those of the clean ``make signoff`` of 71e35c2 (md5
5696956c and 40297d2b). Each configuration then ran with ``--release``, one
after the other, and the project's own checks and the read-back of the
views ran on the same build after each (``make -k own-checks views-check``,
with ``ECO=1`` for the ECO, against that run's report).

Release 1.2's configuration passed the release bars:

.. code-block:: text

    PASS  rebuilt      3 of 3 items passed, 4 s
    PASS  mutants      2 of 2 items passed, 499 s
    PASS  rtl          7 of 7 items passed, 1680 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS eggshell_cpr: 30 passed; not applicable: frozen, antenna, levels, faults

The ECO's configuration failed them on its one open item, because the
release bars admit no pending row:

.. code-block:: text

    FAIL  mutants      17 of 18 items passed, 218 s
            fail control: 60 % (at least 70), 12 of 20 caught (1 others proved equivalent) [open: tool: ...]
    PASS  equiv        6 of 6 items passed, 287 s
    PASS  frozen       5 of 5 items passed, 362 s
    PASS  rtl          7 of 7 items passed, 1315 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL eggshell_cpr_eco (not signed off): 30 passed; failed: mutants; not applicable: antenna, levels, faults

Every own check passed on both builds, and both read-backs passed. The
ECO's:

.. code-block:: text

    check-scan PASS build/eggshell_cpr_eco/6_final.v: 16 chains of 393 to 624 flops, 9059 flops in place, two capture pulses per running clock
    check-xprop PASS build/eco/rtl/files.f: 2190 core cycles checked, 1026 groups and 125 responses out, three resets
    check-slvt PASS: SLVT share within 32 % in 2 netlists
    check-gray PASS SS: 8 buses, worst delay 200.2 ps, worst skew 24.3 ps, 0 failures, on 6_final with parasitics from 6_final_slow.spef
    check-gray PASS FF: 8 buses, worst delay 94.6 ps, worst skew 9.9 ps, 0 failures, on 6_final with parasitics from 6_final_fast.spef
    check-clocks PASS SS func: 5 of 5 clocks measured, worst insertion 303.0 ps, worst skew 34.6 ps, 0 failures, on 6_final with parasitics from 6_final_slow.spef
    check-clocks PASS FF func: 5 of 5 clocks measured, worst insertion 179.7 ps, worst skew 19.9 ps, 0 failures, on 6_final with parasitics from 6_final_fast.spef
    check-clocks PASS SS shift: 1 of 1 clocks measured, worst insertion 339.1 ps, worst skew 62.9 ps, 0 failures, on 6_final with parasitics from 6_final_slow.spef
    check-clocks PASS FF shift: 1 of 1 clocks measured, worst insertion 195.4 ps, worst skew 29.8 ps, 0 failures, on 6_final with parasitics from 6_final_fast.spef
    check-reserved-tracks PASS: 0 of 6575 M7 shapes on a reserved track, 61005 routed nets, in 6_final
    mutants: 22 of 22 caught
    check-search-unit PASS build/eco/rtl/cpr_bps_search.sv
    own checks passed
    views check passed

The commits after bdcf70f change records and documents only.

Release 1.2
-----------

Release 1.2 is commit d8c707e. It differs from 7d37eb4, the commit of the
sixth whole sign-off, in documents, records and the pending list only. A
clean checkout of it was built from an empty build folder with ``make
views route-picture`` (20 minutes, with an empty ``HOME``), and the release
bars were run on that build with ``signoff run signoff/eggshell_cpr.toml
--release`` (28 minutes, exit status 0). The routed DEF is byte for byte
that of the sixth whole sign-off, the committed views equal the ones
built, and the routed picture is the committed one.

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 2 s
    PASS  crossings    5 of 5 items passed, 264 s
    PASS  slack        45 of 45 items passed, 410 s
    PASS  lvs          7 of 7 items passed, 544 s
    PASS  gatesim      24 of 24 items passed, 1048 s
    PASS  drc          3 of 3 items passed, 1048 s
    PASS  clocks       22 of 22 items passed, 1339 s
    PASS  ir           2 of 2 items passed, 1383 s
    PASS  rtl          7 of 7 items passed, 1688 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS eggshell_cpr: 30 passed; not applicable: frozen, antenna, levels, faults

Every check of the whole run passed (the lines above are a selection).
The project's own checks, with the view read-back against this run's slack
report (``make -k own-checks views-check``), all passed on the same build:

.. code-block:: text

    check-scan PASS build/eggshell_cpr/6_final.v: 16 chains of 393 to 624 flops, 9059 flops in place, two capture pulses per running clock
    check-xprop PASS rtl/files.f: 2190 core cycles checked, 1026 groups and 125 responses out, three resets
    check-slvt PASS: SLVT share within 32 % in 2 netlists
    check-gray PASS SS: 8 buses, worst delay 200.2 ps, worst skew 24.3 ps, 0 failures, on 6_final with parasitics from 6_final_slow.spef
    check-gray PASS FF: 8 buses, worst delay 94.6 ps, worst skew 9.9 ps, 0 failures, on 6_final with parasitics from 6_final_fast.spef
    check-clocks PASS SS func: 5 of 5 clocks measured, worst insertion 302.6 ps, worst skew 34.3 ps, 0 failures, on 6_final with parasitics from 6_final_slow.spef
    check-clocks PASS FF func: 5 of 5 clocks measured, worst insertion 179.7 ps, worst skew 19.9 ps, 0 failures, on 6_final with parasitics from 6_final_fast.spef
    check-clocks PASS SS shift: 1 of 1 clocks measured, worst insertion 339.1 ps, worst skew 62.9 ps, 0 failures, on 6_final with parasitics from 6_final_slow.spef
    check-clocks PASS FF shift: 1 of 1 clocks measured, worst insertion 195.4 ps, worst skew 29.8 ps, 0 failures, on 6_final with parasitics from 6_final_fast.spef
    check-reserved-tracks PASS: 0 of 6561 M7 shapes on a reserved track, 60669 routed nets, in 6_final
    own checks passed
    views check passed

A CI run of the same commit shared the machine with the first half of
this run.

Release 1.1
-----------

Release 1.1 is commit 22a1b05. It differs from a3e9e38, the commit of the
fifth whole sign-off, in documents, records and the pending list only. A
clean checkout of it was built from an empty build folder with ``make
views route-picture`` (16 minutes, with an empty ``HOME``), and the release
bars were run on that build with ``signoff run signoff/eggshell_cpr.toml
--release``. The routed DEF is byte for byte that of release 1.0 and of
the fifth whole sign-off, and the committed views equal the ones built.

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 2 s
    PASS  crossings    5 of 5 items passed, 268 s
    PASS  slack        45 of 45 items passed, 422 s
    PASS  lvs          7 of 7 items passed, 541 s
    PASS  gatesim      24 of 24 items passed, 1088 s
    PASS  drc          3 of 3 items passed, 1120 s
    PASS  ir           2 of 2 items passed, 1464 s
    PASS  rtl          7 of 7 items passed, 1802 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS eggshell_cpr: 30 passed; not applicable: frozen, antenna, levels, faults

Every check of the whole run passed (the lines above are a selection).
The project's own checks, with the view read-back against this run's slack
report (``make -k own-checks views-check``), all passed on the same build:

.. code-block:: text

    check-scan PASS build/eggshell_cpr/6_final.v: 16 chains of 393 to 624 flops, 9059 flops in place, two capture pulses per running clock
    check-xprop PASS rtl/files.f: 2190 core cycles checked, 1026 groups and 125 responses out, three resets
    check-slvt PASS: SLVT share within 32 % in 2 netlists
    check-gray PASS SS: 8 buses, worst delay 458.5 ps, worst skew 7.6 ps, 0 failures
    check-gray PASS FF: 8 buses, worst delay 213.5 ps, worst skew 4.9 ps, 0 failures
    check-clocks PASS SS: 5 of 5 clocks measured, worst insertion 302.6 ps, worst skew 33.6 ps, 0 failures
    check-clocks PASS FF: 5 of 5 clocks measured, worst insertion 179.3 ps, worst skew 19.1 ps, 0 failures
    check-reserved-tracks PASS: 0 of 7470 M7 shapes on a reserved track, 60563 routed nets, in 6_final
    own checks passed
    views check passed

The run's check times are longer than in the fifth whole sign-off because
a CI run of the same commit shared the machine with it.

Release 1.0
-----------

Release 1.0 is commit 8adfcd8. A clean checkout of it was built from an
empty build folder with ``make views route-picture`` (19 minutes, with an
empty ``HOME``), and the release bars were run on that build with
``signoff run signoff/eggshell_cpr.toml --release``. The routed DEF is byte
for byte that of the fourth whole sign-off (419839d) and of 324317a, the
committed views equal the ones built, and the recorded figures of
``runs/signoff.csv`` hold.

.. code-block:: text

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 81 s
    PASS  size         2 of 2 items passed, 81 s
    PASS  structure    7 of 7 items passed, 92 s
    PASS  design       14 of 14 items passed, 101 s
    PASS  bench        20 of 20 items passed, 126 s
    PASS  grid         7 of 7 items passed, 147 s
    PASS  coverage     3 of 3 items passed, 186 s
    PASS  macros       11 of 11 items passed, 245 s
    PASS  crossings    5 of 5 items passed, 251 s
    PASS  equiv        6 of 6 items passed, 321 s
    PASS  parasitics   3 of 3 items passed, 369 s
    PASS  electrical   13 of 13 items passed, 369 s
    PASS  slack        45 of 45 items passed, 394 s
    PASS  corners      11 of 11 items passed, 408 s
    PASS  lvs          7 of 7 items passed, 501 s
    PASS  routing      6 of 6 items passed, 623 s
    PASS  mutants      2 of 2 items passed, 909 s
    PASS  gatesim      24 of 24 items passed, 925 s
    PASS  drc          3 of 3 items passed, 950 s
    PASS  power        7 of 7 items passed, 1045 s
    PASS  ir           2 of 2 items passed, 1314 s
    PASS  exceptions   3 of 3 items passed, 1325 s
    PASS  clocks       22 of 22 items passed, 1326 s
    PASS  sdc          27 of 27 items passed, 1327 s
    PASS  constrained  19 of 19 items passed, 1327 s
    PASS  rtl          7 of 7 items passed, 1527 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS eggshell_cpr: 30 passed; not applicable: frozen, antenna, levels, faults

The project's own checks were then run on the same build (``make -k
own-checks views-check``). Every one passed but the view read-back's
comparison of the timing models' arcs, with the same four lines as in the
fourth whole sign-off, which stand in the pending list (see *Hand-off
views read back*):

.. code-block:: text

    check-scan PASS build/eggshell_cpr/6_final.v: 16 chains of 393 to 624 flops, 9059 flops in place, two capture pulses per running clock
    check-xprop PASS rtl/files.f: 2190 core cycles checked, 1026 groups and 125 responses out, three resets
    check-slvt PASS: SLVT share within 32 % in 2 netlists
    check-gray PASS SS: 8 buses, worst delay 458.5 ps, worst skew 7.6 ps, 0 failures
    check-gray PASS FF: 8 buses, worst delay 213.5 ps, worst skew 4.9 ps, 0 failures
    check-clocks PASS SS: 5 of 5 clocks measured, worst insertion 302.6 ps, worst skew 33.6 ps, 0 failures
    check-clocks PASS FF: 5 of 5 clocks measured, worst insertion 179.3 ps, worst skew 19.1 ps, 0 failures
    check-reserved-tracks PASS: 0 of 7470 M7 shapes on a reserved track, 60563 routed nets, in 6_final
    own checks passed
    FAIL slow ctrl_in_valid hold rise: model 154.7 ps, flat 150.6 ps
    FAIL slow ctrl_in_data[0] hold fall: model 161.6 ps, flat 155.6 ps
    FAIL slow ctrl_in_data[0] setup rise: model -69.2 ps, flat -73.0 ps
    FAIL fast ctrl_in_data[0] hold fall: model 115.7 ps, flat 112.5 ps
    views check FAILED

The commits after 8adfcd8 change documents, records and the pending list's
wording only.
