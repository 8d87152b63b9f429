Acceptance results
==================

The specification accepts the block on two results: a timing report of
every Gray pointer bus at both corners, and a bench run with lane skew and
clock offset that loses or repeats no symbol. The Gray pointer report
below is that of the layout of release 1.2, from the clean checkout of
7d37eb4 that ``make signoff`` rebuilt and signed off (see *Sixth whole
sign-off*). The bench run's figures below and the first Gray pointer
report came from the clean checkout of 419839d (see *Fourth whole
sign-off*), the layout of releases 1.0 and 1.1; the RTL and bench have not
changed since, and in the sixth whole sign-off ``skew_ppm`` passed again
on the synthesized and the final netlist of release 1.2 (``gatesim``,
``final/test=skew_ppm``).

Gray pointer buses
------------------

Each lane's elastic buffer passes its write pointer from the lane clock to
``core_clk`` and its read pointer back, seven bits each in Gray code, into a
two-flop synchronizer. ``make check-gray`` times the eight buses on the
final layout with the extracted parasitics of each corner, propagated
clocks and the 5% derates, and lists every bit.

- The *delay* of a bit runs from the clock pin of its launching flop to
  the D pin of the first synchronizer stage: the flop's clock-to-output and
  the wire and buffers after it. Like the crossing bound of 800 ps in the
  constraints, which is set with ``-ignore_clock_latency``, it counts no
  clock tree.
- The *arrival* of a bit adds the launching flop's clock arrival to its
  delay and subtracts the capturing flop's clock arrival, both late
  arrivals from the clock pins of the block. The *skew* of a bus is its
  largest arrival less its smallest, so it counts the spread of both clock
  trees over the bus as well as the spread of the wires. A bus is within
  bounds when its largest delay is at most 800 ps and its skew at most
  300 ps.

The reports of both corners are committed beside this page, as
``acceptance_gray_ss.txt`` and ``acceptance_gray_ff.txt`` (the check's
output with the tool's information lines left out). Their summaries on
the layout of release 1.2:

.. code-block:: text

    SS, 6_final, parasitics from 6_final_slow.spef (ps)
    Limits: delay 800 ps, skew 300 ps
    bus           delay min  delay max       skew  verdict
    lane0 write       157.2      174.9       19.0  within
    lane0 read        141.5      155.6       13.3  within
    lane1 write       141.8      148.8        5.9  within
    lane1 read        172.9      197.2       24.3  within
    lane2 write       150.6      163.2       12.6  within
    lane2 read        156.0      175.8       13.9  within
    lane3 write       151.4      158.4        8.0  within
    lane3 read        182.4      200.2       17.2  within
    check-gray PASS SS: 8 buses, worst delay 200.2 ps, worst skew 24.3 ps, 0 failures, on 6_final with parasitics from 6_final_slow.spef

    FF, 6_final, parasitics from 6_final_fast.spef (ps)
    Limits: delay 800 ps, skew 300 ps
    bus           delay min  delay max       skew  verdict
    lane0 write        75.6       83.5        8.4  within
    lane0 read         69.5       77.0        7.1  within
    lane1 write        70.3       73.3        3.1  within
    lane1 read         82.8       92.5        9.9  within
    lane2 write        74.9       77.9        3.0  within
    lane2 read         77.2       86.2        7.1  within
    lane3 write        74.3       76.7        2.5  within
    lane3 read         86.5       94.6        7.4  within
    check-gray PASS FF: 8 buses, worst delay 94.6 ps, worst skew 9.9 ps, 0 failures, on 6_final with parasitics from 6_final_fast.spef

On the layout of releases 1.0 and 1.1 the write pointers had 361.5 to
458.5 ps of delay at SS and the read pointers 82.8 to 92.8 ps, with a skew
of at most 7.6 ps (4.9 ps at FF). The write pointers are same-clock paths
in the shift mode, where ``scan_clk`` then reached the lane registers
110 to 200 ps before the core's, and hold repair in that mode had padded
them. With ``scan_clk`` balanced (*scan_clk skew in shift*) that padding
is gone, and the read pointers take the smaller padding that a balanced
pair needs, which differs more from bit to bit.

Lane skew and clock offset
--------------------------

The bench run ``skew_ppm`` sends about 1,500 rows on each lane with the lanes
skewed by 0, 8, 3 and 6 blocks and the lane clocks at +545, -545, +545 and
-545 fs from the nominal 2,727 ps period (+/-199.9 ppm, so lanes 0 and 2
run slow and lanes 1 and 3 fast at the same time). Every output group is
compared with the reference model, in order, so a lost or a repeated
symbol shows as a differing group. The run also counts the symbols that
go into the block and come out.

On the RTL (``signoff run signoff/eggshell_cpr.toml --only bench`` at
ab30fd1, whose bench and cases the release keeps):

.. code-block:: text

    skew_ppm lanes: skew 0 8 3 6 blocks (0.000 22.357 9.383 15.377 ns) at the first marker row;
      clock periods 2727545 2726455 2727545 2726455 fs (+199.9 -199.9 +199.9 -199.9 ppm),
      measured 2727.545 2726.455 2727.545 2726.455 ps
    skew_ppm symbols: 17988 in (4497 4497 4497 4497 per lane), 48 before the first marker row
      and 17940 after it; 17852 out (4463 valid groups x 4), 88 fewer than in after the marker row
    skew_ppm: 4463 of 4463 groups compared, 0 differ, 0 errors
    BENCH PASS

On the final netlist, in sign-off's gate-level check of the clean rebuild,
from three random starts and from all ones, every one of the four runs
printed the same lines and ended in ``BENCH PASS``. The 48 symbols before
the first marker row are dropped while the deskew aligns, and the 88 after
it that do not come out are the last 22 groups, which stay in the datapath
until more groups arrive, as *Eggshell-CPR interface* specifies. The first
two lines are one line each in the logs, wrapped here.
