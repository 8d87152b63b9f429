PHASE tests for the search unit's flags
=======================================

Release 1.3's sign-off stopped on the mutants check of the ECO's
configuration: 12 of the 20 control mutants drawn in the search unit were
caught, against 14. The survivors were the stage flags ``valid_13`` to
``est_valid`` stuck at 1 or reset to 1, and the stall gate enabled by
``advance`` alone. The block testbench read PHASE only after a core reset
and at the end of a run, and a second reading of the RTL showed two ways in
which most of those faults reach PHASE:

- The window sums take group 0's scores four advances before
  ``window_valid`` rises. A flag of stages 13 to 16 stuck at 1 therefore
  passes estimates of windows holding one to four groups to the unwrap,
  and PHASE turns nonzero up to four groups early. Near the quarter-turn
  ambiguity such an estimate can fall on the other side, and the unwrap
  then stays a quarter turn away for the rest of the run.
- The gearbox holds ``advance`` low through a core reset. If the reset
  begins while the lanes send only idles, a gate without its reset term
  passes no edge during the reset, so the flags and stages 13 to 16 keep
  the estimates from before it, and the restarted unwrap takes them first.

Release 1.3.1 adds tests of PHASE to the ECO's testbench and cases
(``eco/bench.patch`` and ``eco/model.patch``), written from *Eggshell-CPR
interface*, section Registers, which now states what PHASE reads from a
core reset until the first estimate and which group that estimate
belongs to. The design, the draw, the seed and the ``[[mutants.keep]]``
list are unchanged. Unless another run is named, the figures come from
``signoff run signoff/eggshell_cpr_eco.toml --only
design,bench,coverage,mutants`` on the sources of the commit that adds
this record.

The tests
---------

In ``reset_core``, ``qpsk``, ``qam16`` and ``qam64`` every lane pauses
after data rows 4, 5, 16 and 17 behind the marker row at which the output
starts, at the start of the run and after each core reset, and PHASE is
read in each pause against the model's value. PHASE is also polled back to
back from before the alignment until about 100 groups have come out. A
polled value must be 0 while no group has come out, or the phase of a
group whose index lies within 5 of the groups out when the request was
taken and when its response came, and the index never goes back.
``reset_core`` gains a second core reset, asserted after 40 lines of idles
on every lane, with the carrier turned by 570 binary units across it.
``qam16`` and ``qam64`` start at the ambiguity (-0.775 and +0.78 rad).
*Eggshell-CPR verification*, section Release 1.3 and its ECO, has the
details and the case format.

The first version paused after data rows 4 to 7, where the Interface's
rule gave 12, 15, 18 and 21 groups entered. The reads after rows 6 and 7
failed on the unchanged design::

    ERROR 459046 ps: PHASE read in the pause at line 124: 00000000, expected 123
    ERROR 572671 ps: PHASE read in the pause at line 165: 00000000, expected 11c

A probe bound into the testbench showed group 0 entering only after all
four pauses. After an alignment the deskew passes no data row until every
buffer holds 12 entries, which neither the Interface nor the model said.
The Interface's section Deskew now gives that wait, and the pauses moved to
rows 16 and 17, where 48 and 51 groups have entered. The same probe
compared PHASE after every clock edge with the group count in ``qpsk``,
``workload``, ``reset_core`` and ``buffer_full`` (2,908 to 52,583 cycles,
none differing), which holds the Interface's timing of PHASE.

Each new check was seen to fail once on a bad input: a read answered after
its pause, a pause value or a group phase off by one, a missing or short
``phases.hex`` or ``resets.hex``, a reset count or least count that the
run does not meet, a poll that ends before any output, and a case of the
old format. The generator's new rules fired on rows inside a pause, a read
inside a core reset, an event inside a poll window and a carrier step too
small to change the quadrant.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Draw
     - Release 1.3
     - Release 1.3.1, first failing line
   * - 95, ``valid_13`` stuck at 1
     - control
     - survived
     - ``qam64``: PHASE polled 00000deb with 0 to 0 groups out, no group
       phase from -1 to 5 after group -1 matches
   * - 98, ``valid_14`` stuck at 1
     - control
     - survived
     - as 95
   * - 103, ``valid_15`` stuck at 1
     - control
     - survived
     - as 95
   * - 102, ``est_valid`` stuck at 1
     - control
     - survived
     - as 95
   * - 104, ``valid_14``'s next value stuck at 1
     - control
     - survived
     - as 95
   * - 106, stall gate without its reset term
     - control
     - survived
     - ``qam64``: PHASE polled 00000155 with 0 to 0 groups out (the
       simulator's random start); ``reset_core``'s second reset on a probe
       copy: PHASE read in the pause at line 8838: 000003a0, expected fa0
   * - 99, ``valid_15`` reset to 1
     - control
     - survived
     - survived
   * - 101, ``valid_13`` reset to 1
     - control
     - survived
     - survived
   * - 10, ``est_valid``'s next value stuck at 1
     - all
     - survived
     - as 95
   * - 22, bit 0 of an upward estimate stuck at 0
     - all
     - survived
     - ``qam64``: PHASE polled 000001d4 with 32 to 34 groups out, no group
       phase from 37 to 39 after group 34 matches
   * - 12, ``head_level[16]`` inverted at the deskew
     - all
     - survived
     - ``qam64``: PHASE read in the pause at line 134: 00000000, expected
       1e7

Mutant 104 was listed with the reset-to-1 faults in release 1.3. It
replaces the flop's next value, not its reset value, and so acts as a
flag stuck at 1 from the first edge on. Mutant 22 shows that polling PHASE
catches a wrong low bit of the estimate, but only where a polled estimate
is upward with an odd low bit.

Mutants 99 and 101 still survive. A core reset lasts eight cycles or more,
and every one of them reaches the search unit through its gate, so its
stage registers hold values of the window's zero sums when the reset ends.
Such a flag then hands the unwrap one estimate of 0 against a phase of 0.
Probe copies of the RTL with each of the three reset-to-1 faults passed
all twelve runs. We made no proof of our own, and the command's proof
leaves them undecided. The control bar allows six survivors.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.3.1
     - Bar
   * - mutants over the design (all)
     - 27 of 30
     - 30 of 30
     - 26
   * - mutants in control logic
     - 12 of 20
     - 18 of 20
     - 14
   * - lines covered
     - 98.6%
     - 98.6%
     - 90%
   * - branches covered
     - 96.5%
     - 96.5%
     - 90%
   * - groups compared in ``reset_core``
     - 12,838
     - 24,801
     -
   * - RTL bench, all twelve runs
     - 4.6 s
     - 5.2 s
     - 40 s

The run times are the simulator's wall times in the runs' logs, summed,
from a bench check before the change and one after it (``reset_core``
0.36 to 0.66 s, ``buffer_full`` 1.00 to 1.36 s, the rest within 0.1 s).

What failed or was not checked
------------------------------

- Pause reads with 13 to 16 groups entered would show the stuck flags on
  any carrier away from 0, but they cannot be made, since after an
  alignment no group enters before 12 rows are queued. The stuck flags are
  caught because the short-window estimates differ from the phases that the
  poll allows, and in ``qam16`` and ``qam64`` because the unwrap settles a
  quarter turn away. A stream whose short-window estimates equal the full
  ones would hide them.
- The model leaves out the deskew's wait, which changes only when groups
  enter. In the pauses after data rows 4 and 5 it counts 12 and 15 groups
  where the design has none, and PHASE reads 0 either way.
- The ``scripts/tracking_table.py`` comparison of expected outputs now
  compares different streams for ``reset_core``, ``ctrl``, ``qam16`` and
  ``qam64``.

Whole sign-off of release 1.3.1
-------------------------------

``make signoff`` on a clean checkout of a47ec91 with an empty HOME (92 min
39 s, exit 0) rebuilt both layouts byte for byte as in release 1.3::

    5696956c2f0336a6bbac82c3c9e8eca3  build/eggshell_cpr/6_final.def
    40297d2ba66d779db7af466647e41a3c  build/eggshell_cpr_eco/6_final.def
    SIGNOFF PASS eggshell_cpr: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS eggshell_cpr_eco: 31 passed; not applicable: antenna, levels, faults

In the ECO's run the mutants check passed with 30 of 30 and 18 of 20, the
bench with all twelve runs (5.04 s of RTL simulation), coverage with 98.6%
of lines and 96.5% of branches, and gate-level simulation with all twelve
runs on the synthesized and the final netlist from three random starts and
from all ones (24 of 24). The block's configuration, whose bench and cases
are unchanged, passed its mutants and coverage as before. Every own check
passed on both layouts (``own checks passed`` and ``views check passed``
for each), among them the search unit testbench, and the figures equal
release 1.3's: setup +29.4 ps at SS, hold +9.7 ps at FF, ``core_clk``
insertion 303.0 ps and skew 34.6 ps at SS, ``scan_clk`` skew 62.9 ps at SS,
IR drop 2.76%, power 110.4 mW.

CI
--

CI adds no step. A dry run of a47ec91 on a fresh clone with an empty HOME,
started beside the ``make signoff`` above, passed all 14 steps in 16 min
10 s. Its ECO steps took 38 s for the sources and cases (30 s in the dry
run of release 1.3's last commit, which ran alone), 10 s for the model
self-check and 59 s for the function checks (47 s), so the new runs and
cases cost CI about 20 s.
