Hand-off views read back
========================

We built the hand-off views of a clean build of 45fcdc4, whose layout this change leaves as it is,
with ``make views``, ran sign-off's slack check on the same build (``signoff run
signoff/eggshell_cpr.toml --only slack``, 45 of 45 items passed) and read the views back with
``make views-check``. Every figure below comes from those runs unless another is named. The read-back puts the abstract and each timing model into a small top of
their own in OpenROAD, and the netlist, the parasitics and each mode's SDC into OpenSTA, one corner
a session, with nothing else from the project.

Slack against sign-off
----------------------

The first read-back missed sign-off's setup slack at SS by 4.5 ps, and the output paths by about
46 ps. Three causes were found, one after another:

- The layout tool's extractor gives 40.6 pF of wire capacitance where the open extractor that
  sign-off runs gives 36.6 pF, from the same rules. The hand-off parasitics now come from the open
  extractor (``flow/handoff_spef.tcl``), and equal sign-off's file but for its date line.
- The sign-off command's SDC procedures pick the reference register nearest the mean clock arrival by
  a different route in the layout tool than in OpenROAD. At SS the layout tool chose
  ``u_slicer.q_cos_low_24[28]`` (late 309.4 ps) and sign-off ``u_gearbox.symbols[133]`` (late
  307.6 ps), so the control inputs' budget was 1.8 ps late. The SDC generator now runs in OpenROAD
  and picks the same registers as sign-off at every corner.
- For an output delay against a reference pin, OpenSTA takes the pin's early arrival in hold paths
  and its late one in setup paths, with no common-path credit, as it does for inputs. The generator
  had written outputs against the other edge of that window, which cost 46 ps at SS. It now writes
  ``-max`` against the late arrival and ``-min`` against the early one for every port.

.. list-table:: Worst slack in ps, func at SS
   :header-rows: 1

   * - Read-back
     - setup
     - hold
     - output setup
     - output hold
   * - layout tool's parasitics and reference registers, outputs against the opposite edge
     - 27.6
     - 26.5
     - 115.9
     - 38.1
   * - open extractor's parasitics
     - 30.6
     - 26.2
     - 123.1
     - 38.7
   * - reference registers as in sign-off
     - 32.1
     - 26.2
     - 125.8
     - 40.5
   * - outputs against the same edge as inputs (final)
     - 32.1
     - 26.2
     - 172.0
     - 86.7
   * - sign-off
     - 32.1
     - 26.2
     - 172.0
     - 86.7

In the final read-back every mode and corner agrees with sign-off within 0.1 ps, for the worst slack
and for each kind of check that both report (setup, hold, output setup, output hold, recovery,
removal).

.. list-table:: Worst slack in ps, final read-back against sign-off
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, hand-off
     - Setup, sign-off
     - Hold, hand-off
     - Hold, sign-off
   * - func
     - SS
     - 32.1
     - 32.1
     - 26.2
     - 26.2
   * - func
     - FF
     - 217.5
     - 217.5
     - 7.8
     - 7.8
   * - shift
     - SS
     - 245.4
     - 245.4
     - 26.2
     - 26.2
   * - shift
     - FF
     - 504.5
     - 504.5
     - 8.8
     - 8.8

The timer reads the kit's sequential cells from the mended copies that ``make views`` writes
(*Hand-off views*, in ``views/``). With the files as shipped, the same session reads 736.4 ps of setup slack
and 47.6 ps of hold slack for func at SS, because the registers behind the clock switches go
untimed.

Timing models against flat timing
---------------------------------

Each model's port arcs were read in the top with the hand-off SDC's derates, clocks propagated and
10 fF on the outputs, and set against flat timing of the netlist with the same SDC, without its
driving cells and with zero port delays and uncertainty. The models' check arcs carry the 5% derate
and their clock-to-output arcs do not. Read without the derates, the control inputs' setup arc
was 28 ps above flat timing at SS, and with the ideal clocks that a first top used, the timer took
the model's clock tree delay (about 330 ps at SS) off its clock-to-output arcs. Over 12 ports
(48 arcs a corner) the largest difference is 1.7 ps, on a lane input's hold arc at SS, where the model asks 1.7 ps less
hold than flat timing. A few of the rising-edge arcs:

.. list-table:: Model against flat timing, ps
   :header-rows: 1

   * - Arc
     - SS model
     - SS flat
     - FF model
     - FF flat
   * - ``lane0_rx_data[0]`` setup to ``lane0_rclk``
     - -5.4
     - -5.4
     - -13.0
     - -13.0
   * - ``lane0_rx_data[0]`` hold to ``lane0_rclk``
     - 50.3
     - 52.0
     - 37.7
     - 38.1
   * - ``ctrl_in_valid`` setup to ``core_clk``
     - 78.6
     - 78.2
     - 22.2
     - 22.1
   * - ``core_clk`` to ``sym_out_valid``, latest
     - 488.3
     - 488.9
     - 270.1
     - 270.0
   * - ``core_clk`` to ``sym_out_valid``, earliest
     - 423.9
     - 424.0
     - 235.6
     - 235.6
   * - ``core_clk`` to ``sym_out_data[95]``, latest
     - 450.7
     - 451.3
     - 253.9
     - 253.8

The abstract and both models agree on all 481 signal pins, and each model links in the top.

Rebuild and a bad input
-----------------------

A second clean build of the same commit in another folder gave the same LEF, Liberty models, SDCs
and parasitics, byte for byte. Its netlist differed only in a stamp line that the layout tool writes
in some runs and not in others, which the netlist view now leaves out, and its GDS only in the
file's time stamps (``strmcmp`` finds the layouts equal). ``signoff run ... --only rebuilt`` passed
its three items on the first build, and failed when one value of the committed SS model was raised
by 20 ps.

With the core clock's period raised from 909 to 950 ps in the SS functional SDC and 20 ps added to
``sym_out_valid``'s rising clock-to-output tables in the SS model, ``make views-check`` failed:

.. code-block:: text

   FAIL func slow setup: 73.1 ps against sign-off's 32.1 ps
   FAIL func slow output_setup paths: 213.0 ps against sign-off's 172.0 ps
   FAIL func slow setup paths: 73.1 ps against sign-off's 32.1 ps
   FAIL slow sym_out_valid output rise: model 509.3 ps, flat 488.9 ps
   FAIL slow sym_out_valid output_min rise: model 442.9 ps, flat 424.0 ps

On the release layout
---------------------

The same read-back on the clean checkout of 419839d, whose layout carries
the new core clock tree and the full-buffer fix, matched sign-off's slack
within 0.1 ps for every kind of check in both modes at both corners. Four
control-input arcs of the models then differed from flat timing by more than
the check's 3 ps, each on the side where the model asks more than the block
needs, and the check failed:

.. code-block:: text

   FAIL slow ctrl_in_valid hold rise: model 154.7 ps, flat 150.6 ps
   FAIL slow ctrl_in_data[0] hold fall: model 161.6 ps, flat 155.6 ps
   FAIL slow ctrl_in_data[0] setup rise: model -69.2 ps, flat -73.0 ps
   FAIL fast ctrl_in_data[0] hold fall: model 115.7 ps, flat 112.5 ps

The largest difference of any arc the other way was 1.1 ps (a lane input's
hold at SS). The models are written by the layout tool, and its own flat
timing of the same layout, parasitics and constraints gives exactly the
model's 161.6 ps for the worst arc. Its worst path ends at
``u_ctrl.address[0]`` through an AO32x1 whose A2 to Y fall it takes as
21.4 ps, where OpenSTA takes 35.0 ps for the same arc on the same path, so
OpenSTA's worst path ends at ``u_ctrl.write_data[0]`` instead (155.6 ps).
The two timers thus differ on some arcs of multi-input cells, and the
models follow the layout tool.

Cause and fix
-------------

On that path ``ctrl_in_data[0]`` reaches pins A2 and A3 of the same
AO32x1 (``_079669_``, through ``hold7188``). The layout tool times the inputs
of one gate that carry one signal as switching together unless it is told
otherwise; OpenSTA times each input alone. Timed in the layout tool with
inputs one by one, the same session gave OpenSTA's figures on that gate:
the hold path moved to ``u_ctrl.write_data[0]`` through ``_071610_``/B1
(28.79 ps, OpenSTA 28.79 ps), and the setup arc A3 to Y rise fell from
42.03 ps to 38.22 ps (OpenSTA 38.21 ps). The models are now written with
that setting, which the tools folder holds, and only the two Liberty models
changed.

``make views-check`` with the rewritten models, on the build of the fourth
whole sign-off (layout of 419839d) and its slack report, passed: slack
again within 0.1 ps of sign-off's in every mode and corner, and every arc
of the 12 ports within 1.1 ps of flat timing. The largest differences are
on hold arcs at SS, where the model asks 1.1 ps less than flat timing
(``ctrl_in_data[0]``, ``ctrl_in_valid``, ``lane0_rx_data[0]``); the
largest the other way is 0.1 ps.

.. list-table:: Failing arcs before and after, ps
   :header-rows: 1

   * - Arc
     - Model before
     - Model after
     - Flat
   * - ``ctrl_in_valid`` hold, rise, SS
     - 154.7
     - 149.5
     - 150.6
   * - ``ctrl_in_data[0]`` hold, fall, SS
     - 161.6
     - 154.4
     - 155.6
   * - ``ctrl_in_data[0]`` setup, rise, SS
     - -69.2
     - -73.0
     - -73.0
   * - ``ctrl_in_data[0]`` hold, fall, FF
     - 115.7
     - 112.2
     - 112.5

Not checked
-----------

The typical corner has no hand-off view. Only 12 ports' model arcs were set against flat timing,
and the models were written with ``scan_mode`` free, so its own arcs were not compared. The GDS
was not read back, and the abstract was read, linked and timed but never routed over at a chip
level. The SDCs were loaded in OpenSTA alone. The read-back needs the mended copies of the kit's
sequential cells, as sign-off does, and says so in *Hand-off views*, in ``views/``.
