Eggshell-CPR plan
=================

Eggshell-CPR takes four lanes of 66-bit blocks from the companion RF die,
aligns them into one stream of four symbols per core cycle, corrects IQ
imbalance, removes carrier phase noise by blind phase search and hands
decided symbols to the FEC decoder at 4.32 GBd. The block is hardened as
one flat level, ``eggshell_cpr``, in ASAP7. What is seen at the ports and
registers is in *Eggshell-CPR interface*.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``cpr_lane_rx`` (x4)
     - lane
     - input register, header check, descrambler, row count, erased and
       slip entries, a two-entry queue for entries owed
   * - ``cpr_elastic_buffer`` (x4)
     - lane, core
     - 64-entry two-clock buffer, Gray pointers
   * - ``cpr_deskew``
     - core
     - alignment on marker rows, lockstep reads
   * - ``cpr_gearbox``
     - core
     - one row of 12 symbols per three cycles out as four per cycle, makes
       ``advance``
   * - ``cpr_iq_corrector``
     - core
     - DC, gain and cross-term correction, 10-bit in, 12-bit out
   * - ``cpr_iq_adapt``
     - core
     - sign-error LMS update, raw-sample memory
   * - ``cpr_bps_rotate``
     - core
     - ``TEST_PHASES`` fixed rotations, folded distance, group score
   * - ``cpr_bps_window``
     - core
     - sliding sums over eight groups per test phase
   * - ``cpr_bps_search``
     - core
     - argmin and linear interpolation
   * - ``cpr_phase_unwrap``
     - core
     - removes the pi/2 ambiguity against the previous result
   * - ``cpr_symbol_delay``
     - core
     - corrected symbols from the corrector to the derotator, six macros
   * - ``cpr_derotator``
     - core
     - sine and cosine table, four complex multipliers
   * - ``cpr_slicer``
     - core
     - decisions, differential quadrant decoding, error, back-rotation
   * - ``cpr_ctrl``
     - core
     - request packets, registers, counters, responses
   * - ``cpr_reset_ctrl``
     - all
     - reset synchronizers and cross-domain reset status

Groups and stall
----------------

A *group* is four consecutive symbols. Row r gives groups 3r, 3r+1 and
3r+2 in symbol order, so group 0 of a row holds lanes 0 and 1, and so on.
Every symbol carries an erased flag, and every group a start flag.

The gearbox is the only place where a bubble starts. Every register from
the corrector to the output advances only in cycles where ``advance`` is
high, through stall clock gates, so every delay in the core datapath is
counted in groups. The output sequence therefore depends only on the
sequence of groups that enter, never on where bubbles fall, and the
reference model works in groups.

A stall gate is enabled by ``advance`` or by the core reset, so that every
gated register takes its synchronous reset. Registers written by the
control unit are also gated by their write strobe. Valid and start flags
are flops cleared by reset, never memory bits.

Datapath arithmetic
-------------------

Signed values are two's complement. ``>>>`` is an arithmetic shift right
(rounding toward minus infinity), ``sat_n`` clips to the n-bit signed
range, and every sum is exact unless it is shifted or clipped. Angles are
binary angles of 12 bits, 4096 to a turn, so pi/2 is 1024.

Corrector
~~~~~~~~~

Coefficient accumulators (interface registers 0x04 to 0x07):
``dc_i`` and ``dc_q`` are 16-bit in units of 1/64 input LSB, ``gain`` and
``cross`` 18-bit in units of 2^-16. The values used are
``dcu = dc >>> 6`` (10 bits) and ``gu = gain >>> 6``, ``pu = cross >>> 6``
(12 bits, 1.0 = 1024). For each symbol with raw input ``(si, sq)``::

    xi = si - dcu_i                      11 bits
    xq = sq - dcu_q
    yi = 2 * xi                          12 bits
    yq = sat12((gu * xq + pu * xi) >>> 9)

All four symbols of group m use the coefficient values that include the
updates of groups 0 to m - 28 and no later one (``LOOP_GROUPS`` = 28, the
28 pipeline stages from the corrector input to the coefficient update).

Test-phase rotation and folded distance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With B = ``TEST_PHASES``, test phase b (0 <= b < B) is
``phi_b = round(1024 b / B)`` and its constants are
``C_b = round(512 cos(2 pi phi_b / 4096))`` and
``S_b = round(512 sin(2 pi phi_b / 4096))``. Each corrected symbol is
rotated by ``-phi_b``::

    zi = (yi * C_b + yq * S_b) >>> 9     13 bits
    zq = (yq * C_b - yi * S_b) >>> 9

The distance is the folded one of *Low-complexity and
modulation-format-independent carrier phase estimation scheme using linear
approximation for elastic optical networks*, section 2.1, equation 4, with
the level unit A of the modulation (A = 256 for QPSK, 128 for 16-QAM, 64
for 64-QAM, so that the levels are the odd multiples of A). For one
dimension v::

    QPSK:    d = | |v| - 256 |
    16-QAM:  d = | | |v| - 256 | - 128 |
    64-QAM:  d = | | | |v| - 256 | - 128 | - 64 |
    ds = min(d >> s, 63), s = 2, 1, 0 for QPSK, 16-QAM, 64-QAM

The symbol's score is ``ds(zi) + ds(zq)``, and 0 for an erased symbol. The
group score ``G_b(n)`` is the sum over its four symbols (9 bits).

Window and search
~~~~~~~~~~~~~~~~~

``W_b(n) = G_b(n-7) + ... + G_b(n)`` (12 bits), where the empty stages
ahead of the first group after a core reset score 0. The estimate for group m is taken from
``W_b(m+4)``, the window of groups m-3 to m+4.

``b*`` is the lowest b with the least ``W_b``. With ``Wm`` and ``Wp`` the
sums at ``(b*-1) mod B`` and ``(b*+1) mod B``: if ``Wm < Wp`` the direction
is -1, ``Wn = Wm``, ``Wo = Wp``; otherwise it is +1, ``Wn = Wp``,
``Wo = Wm``. Following the linear relation between phase error and
distance of the same reference, section 2.1::

    N = Wo - Wn,  D = Wo - W_b*          (0 <= N <= D)
    q = 0 if D = 0, else floor(16 N / D + 1/2)     (0 to 16)
    H = round(512 / B)
    est = (phi_b* + dir * ((q * H + 8) >> 4)) mod 1024

This is the block's rule from release 1.3 on. The quotient rounds with
ties up, so q reaches 16 at N = D, where the estimate lies halfway between
two test phases. In hardware stage 15 keeps its two restoring steps, which
give the high quotient bits qh and a remainder r with
``16 N / D = 4 qh + 4 r / D``. Stage 16 then adds to ``4 qh`` the number of
odd eighths that ``8 r`` reaches, by comparing it with D, 3D, 5D and 7D at
once, and picks one of the estimates that it has formed beside the
comparisons for each count. At N = D the remainder is D and qh is 3, which
gives 16. No register is added, and the latency is unchanged.

Release 1.2 floors both the quotient and the final shift::

    q = 0 if D = 0, else min(floor(16 N / D), 15)
    est = (phi_b* + dir * ((q * H) >> 4)) mod 1024

Both floors pull the estimate toward ``phi_b*``.

We can bound the error that each rule adds to the exact interpolation
``f * H`` with ``f = N / D`` from the quantization alone. At 9 test phases
H is 57. Rounding keeps ``|q - 16 f|`` within 1/2, which moves the offset
by at most H/32 = 1.8 binary units, and the final shift rounds to the
nearest unit, which adds at most 1/2. The rounded rule is therefore within
H/32 + 1/2 = 2.3 units on either side (reached at N/D = 15/32, where
q = 8 and the offset is 29 against 26.7). The floor leaves ``16 f - q``
between 0 and 1 (exactly 1 at N = D, where q stops at 15), so the offset
falls short by up to H/16 = 3.6 units, and the floored shift loses up to
almost 1 more. The floored rule is therefore short by up to H/16 + 1 = 4.6
units, always toward ``phi_b*``.

The measured tracking error is larger than these bounds, because the
linear relation holds only roughly for window sums and because the QPSK
and 16-QAM distances are shifted right by 2 and 1 bits. The table gives
the noiseless tracking error of the model's self-check setup (offsets 0 to
1022 binary units in steps of 2, 28 estimates each), run with each rule
on the model of its release by ``python3 scripts/tracking_table.py`` after
``make eco-source``. The patched model's self-check prints the QPSK figure
of the rounded rule at 9 test phases as its listed miss. One fine step is
4 binary units.

.. list-table::
   :header-rows: 1

   * - Test phases
     - Modulation
     - Worst, floored (1.2)
     - Worst, rounded (1.3)
     - Offsets above one fine step, 1.2 / 1.3
   * - 9
     - QPSK
     - 7
     - 5
     - 19.1% / 0.8%
   * - 9
     - 16-QAM
     - 8
     - 4
     - 11.9% / 0%
   * - 8
     - QPSK
     - 6
     - 4
     - 7.8% / 0%
   * - 8
     - 16-QAM
     - 6
     - 4
     - 7.8% / 0%

The four QPSK offsets that miss one fine step with rounding at 9 test
phases lie 12 and 19 units from a test phase. A probe on a copy of the
model, which is not kept in the repository, interpolated their windows
again with exact division and gave 4.2 units, and 3.1 units with the QPSK
distance unshifted. The 2-bit shift is therefore what takes them past one
fine step.

Unwrap
~~~~~~

``prev`` is 12 bits and is 0 after reset::

    d = (est - prev) mod 1024, read as signed 10 bits (-512 to 511)
    phase = (prev + d) mod 4096
    prev = phase

Sine, cosine and derotation
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``T[i] = round(2047 sin(2 pi i / 1024))`` for i = 0 to 256. With
``a = phase >> 2``, ``quad = a >> 8``, ``r = a mod 256``,
``s0 = T[r]`` and ``c0 = T[256 - r]``:

.. list-table::
   :header-rows: 1

   * - quad
     - sin
     - cos
   * - 0
     - s0
     - c0
   * - 1
     - c0
     - -s0
   * - 2
     - -s0
     - -c0
   * - 3
     - -c0
     - s0

Each corrected symbol of group m, taken from the symbol delay, is derotated
by the phase of group m::

    ui = sat12((yi * cos + yq * sin) >>> 11)
    uq = sat12((yq * cos - yi * sin) >>> 11)

Slicer
~~~~~~

With A as above and L = 2, 4, 8 levels a dimension, the decision in one
dimension is ``dec = clip(2A floor(v / 2A) + A, -(L-1)A, (L-1)A)`` and the
error is ``e = v - dec``. The soft value is ``sat9(v >>> 2)``.

The absolute quadrant is 0 for (ui >= 0, uq >= 0), 1 for (ui < 0,
uq >= 0), 2 for (ui < 0, uq < 0) and 3 for (ui >= 0, uq < 0). The decision
is turned into the first quadrant, ``(a, b)`` = ``(di, dq)``,
``(dq, -di)``, ``(-di, -dq)`` or ``(-dq, di)`` for quadrants 0 to 3, and
``ia = (a - A) / 2A``, ``ib = (b - A) / 2A``. The label is:

.. list-table::
   :header-rows: 1

   * - Modulation
     - [1:0]
     - [3:2]
     - [5:4]
   * - QPSK
     - (quad - prev_quad) mod 4
     - 0
     - 0
   * - 16-QAM
     - (quad - prev_quad) mod 4
     - {ib, ia}
     - 0
   * - 64-QAM
     - (quad - prev_quad) mod 4
     - ia
     - ib

``prev_quad`` is the absolute quadrant of the last symbol that was not
erased, in stream order, and 0 after reset. An erased symbol gives an
all-zero word, a zero error, and leaves ``prev_quad`` alone.

Error back-rotation and update
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The error is turned back into the corrector's frame by the same phase,
exactly, and only its sign is kept (sgn is +1, 0 or -1)::

    eci = sgn(ei * cos - eq * sin)
    ecq = sgn(eq * cos + ei * sin)

For group n, with its raw inputs ``(si, sq)`` and the sums over its four
symbols, and with ``sd`` and ``sg`` from LMS_STEP::

    dc_i  = sat16(dc_i  + ((sum eci << 8) >>> sd))
    dc_q  = sat16(dc_q  + ((sum ecq << 8) >>> sd))
    gain  = sat18(gain  - ((sum ecq * sq << 4) >>> sg))
    cross = sat18(cross - ((sum ecq * si << 4) >>> sg))

No update is made while adaptation is disabled in CONTROL. Only real
groups change state: the empty stages after a core reset leave ``prev``,
``prev_quad`` and the coefficients alone and produce no output.

Latencies in groups
~~~~~~~~~~~~~~~~~~~

Group m enters the corrector's first register at advance m (the m-th
cycle with ``advance`` high, counted from 0 after reset). Stage s captures
group m at advance m + s - 1.

.. list-table::
   :header-rows: 1

   * - Stages
     - Step
     - Holds for group m
   * - 1 to 3
     - corrector: DC and coefficient snapshot, multiply, add
     - y(m) in stage 3
   * - 4, 5
     - test-phase rotation
     -
   * - 6, 7
     - folded distance, group score
     - G(m) in stage 7
   * - 8
     - window sum update
     - W(m) in stage 8
   * - 9 to 12
     - window look-ahead: four later groups enter the window
     - W(m+4) while group m is at stage 12
   * - 13, 14
     - argmin
     -
   * - 15, 16
     - interpolation
     - est(m) in stage 16
   * - 17
     - unwrap
     - phase(m)
   * - 18
     - sine and cosine
     -
   * - 19 to 21
     - derotation
     - u(m) in stage 21
   * - 22, 23
     - slice and error; stage 23 is the output register
     - output word of group m
   * - 24, 25
     - error back-rotation
     -
   * - 26, 27
     - LMS update sums
     -
   * - 28
     - return path from the east side: coefficient registers
     - update of group m

The loop from the corrector input to the coefficient update is therefore
27 advances long, within the 32-cycle bound when no more than five bubbles
fall inside it. The corrected symbols wait 15 advances in the symbol delay
(stage 3 to the input of stage 19), and the raw samples about 25 in the
raw-sample memory. Both lengths are odd, so the write and the read of a
single-port bank pair always fall in opposite banks. A group appears on the
output in the cycle after the 22nd later group enters the datapath.

Memories
--------

The block holds 14 macros of the kit, each behind a wrapper of its own.

.. list-table::
   :header-rows: 1
   :widths: 18 18 8 56

   * - Use
     - Macro
     - Count
     - Organization
   * - Elastic buffers
     - ``fakeregfile_64x64``
     - 4
     - one per lane, written on the lane clock and read on ``core_clk``.
       An entry holds one row block: 60 symbol bits, the two-bit type and
       the row count modulo 4.
   * - Raw samples for the update
     - ``fakeram_32x46``
     - 4
     - two banks by group parity, each two macros wide for the 80 bits of
       raw I and Q of a group. A group is written as it enters the corrector
       and read when its error signs come back.
   * - Symbol delay
     - ``fakeram_32x46``
     - 6
     - two banks by group parity, each three macros wide for the 96 bits of
       corrected I and Q, four erased flags and the start flag of a group.
       A fixed delay in groups from the corrector output to the derotator.

The elastic buffer writes whole entries, so its wrapper ties the write mask
high. Its read side keeps the head entry in a flop and refills it after
each pop.

The 32x46 macros are single-port, so a delay line must never read and write
one macro in the same cycle. Group n is written to bank n mod 2, and in the
same advance the line reads group n - L, where L is the length in the
memory. When L is odd the read always falls in the other bank. Each bank
holds 32 groups, so L can be at most 64. Both lengths come from the stage
parameters of their modules. The symbol delay spans stages 3 to 18 and has
L = 13, and the raw samples span the gearbox output to stage 25 and have
L = 23. A change of the stage table that makes a span even adds a pad
register after the output, and an elaboration check stops the build if L is
even or above 64.

The kit's Verilog models do not serve. The register file's model has other
ports, and the 32x46 model ORs each write into the old word and drives X on
its output after any cycle with ``ce_in`` low. We keep models of our own in
``rtl/macros/``, with a plain write and an output that holds, and simulation
and sign-off both use them. The design never relies on a macro holding its
output through a bubble, because read data is captured into a flop in the
cycle after each read, through a gate of its own. The macros have a typical
Liberty view only, so the constraints derate their delays and checks by
10%, and any figure that rests on them is an estimate.

Clocks, resets and test
-----------------------

The five functional clocks are ``core_clk`` and ``lane0_rclk`` to
``lane3_rclk``. ``scan_clk`` serves shift only, and capture runs on the
functional clocks. The clock trees target 300 ps of insertion on
``core_clk`` and 150 ps on each lane clock, against the specification's
limits of 350 ps of insertion and 80 ps of skew in every domain.

Clock switches
~~~~~~~~~~~~~~

Each functional clock passes a ``cpr_clock_mux`` at its root. It holds two
clock gates, one on the functional clock and one on ``scan_clk``, and ORs
their outputs. Each gate is a latch-based ICG, so each enable changes only
while its own clock is low and neither clock is cut short.

.. list-table::
   :header-rows: 1

   * - ``scan_mode``
     - ``scan_en``
     - Clock out
   * - 0
     - any
     - the functional clock
   * - 1
     - 1
     - ``scan_clk`` (shift)
   * - 1
     - 0
     - exactly two functional pulses after ``scan_en`` falls (capture),
       then none

The capture controller sits on the raw functional clock. It takes
``scan_en`` through a two-flop synchronizer, and once it sees ``scan_en``
low in scan mode, a two-bit counter opens the functional gate for the next
two edges and closes it again. The gate's enable is also masked with
``scan_en`` itself, so shift holds the functional gate closed by structure.
The controller's flops stay off the scan chains.

In shift ``scan_clk`` reaches every register and memory through the five
switches, so it is one more domain under the 80 ps skew limit, though the
insertion limit does not name it. A register behind the core switch is
8 to 10 cells below it and one behind a lane switch 5 or 6, so a
``scan_clk`` that reached all five switches at once would clock the lane
registers well before the core's. The layout therefore sets each switch's
scan gate beside its OR gate, gives ``scan_clk`` a root buffer at its pin
that drives the core switch's scan gate, and feeds each lane switch's scan
gate through a chain of buffers whose length is chosen from the arrivals
at SS and FF, so that the lane registers fall inside the core registers'
window at both corners.

Stall gates
~~~~~~~~~~~

Every register from the corrector to the output sits behind a
``cpr_clock_gate`` (an ASAP7 ICG with its test enable on ``scan_en``). Each
datapath unit has its own gate, and the units with memories have more.

.. list-table::
   :header-rows: 1
   :widths: 30 34 36

   * - Gate
     - Enabled by
     - Clocks
   * - stall gate of each unit
     - ``advance`` or the core reset
     - the unit's pipeline registers
   * - read capture gate of the symbol delay and the update
     - a read in the cycle before
     - the flops that take the macro's read data
   * - coefficient gate of the update
     - ``advance``, the core reset or a coefficient write
     - the four coefficient registers

The core reset opens every stall gate, so every gated register takes its
synchronous reset. ``sym_out_valid`` and ``sym_out_start`` come from flops
that no stall gate reaches, so a held group is never taken twice.

Resets
~~~~~~

Each domain has its own reset pin, which may be asserted asynchronously.
It goes through a ``cpr_reset_sync`` on its own clock: two flops cleared by
the pin and released in turn, then a plain third flop. All other flops use
synchronous resets, because ASAP7 has no scan flop with an asynchronous
reset, so the third flop retimes the assertion as well as the release.
Without it the clear of the second flop would reach every synchronous reset
of the domain at any moment of the cycle. In scan mode the synchronizers are bypassed so that the reset pins
act directly.

Each elastic buffer has a reset handshake between its two sides, in
``cpr_reset_ctrl``. A lane's synchronized reset clears a reset synchronizer
on ``core_clk``, which two plain flops follow. Their output is the lane's bit
of STATUS[3:0], and the buffer's read side is held in reset while it is low
or the core is in reset. The core's view of that read side goes back to the
lane clock the same way, and the write side is held in reset until it sees
the read side running. Both edges of each status therefore land on the
receiving clock, assertion included.

A core reset may be shorter than three lane cycles, while the write side
enters reset only about four lane cycles after the read side, once the
read side's state has crossed. The read sides therefore stay in reset for
16 core cycles after the core domain leaves reset, counted by one 5-bit
counter. With the shortest core reset (8 cycles of the pin, 10 of the
synchronized reset) the read side is held for 26 core cycles, 23.6 ns,
against 4 lane cycles to the write side's reset plus 3 core cycles for its
zero pointer to cross, which fits for lane clocks down to about 210 MHz.

Test
~~~~

Full scan uses 16 chains. Chains 0 to 3 hold the lane 0 to 3 domains, one
each, and chains 4 to 15 share the core domain in lengths within 10% of each
other. Synthesis leaves plain flops, and the layout flow swaps each for the
scan flop of the same edge, drive and threshold voltage before the macros
are placed, then stitches the chains by place after global placement. Each
link runs from QN to SI, so data inverts at every flop. The clock switches'
flops and every reset synchronizer stay off the chains, and no chain ends on
the first stage of a synchronizer. In the first placement of the full
netlist (47.7k cells after synthesis) the lane chains held 453 flops each
and the core chains 598 or 599.

A test holds ``scan_mode`` high throughout. A pattern is loaded with
``scan_en`` high and ``scan_clk`` running, and each functional clock must
give at least three cycles while ``scan_en`` is high, because the capture
controller rearms only when its synchronizer shows ``scan_en`` high. Then
``scan_clk`` stops low, ``scan_en`` falls, and each functional clock gives
its two capture pulses.
After at least eight cycles of the slowest functional clock ``scan_en``
rises again and the chains are unloaded with ``scan_clk``.

Crossings
---------

The clock domains meet only at the elastic buffers and the reset logic.
Block errors reach the core side as erased or slip entries, and the core
side sees a full buffer in the synchronized pointers, so no counter crosses.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Crossing
     - Direction
     - Synchronizer
   * - write pointer, 7-bit Gray
     - lane k to core
     - two flops on ``core_clk``
   * - read pointer, 7-bit Gray
     - core to lane k
     - two flops on the lane clock
   * - lane reset state
     - lane k to core
     - reset synchronizer on ``core_clk`` and two flops
   * - read side state
     - core to lane k
     - reset synchronizer on the lane clock and two flops
   * - reset pins
     - pin to every domain
     - the domain's reset synchronizer
   * - ``scan_en``
     - port to each clock switch
     - two flops on the functional clock

The receiver can commit several entries at once, so the write pointer that
the read side sees follows the committed one by one step per lane cycle, and
its Gray code changes one bit per edge. The read pointer steps at most once a
core cycle.

Every pointer, status and reset path, from the launching flop (or the reset
pin) to the first flop on the receiving clock, has a maximum delay of 800 ps
that ignores clock latency, and no hold check, because the clocks are
asynchronous and the synchronizer takes any arrival. That bound alone leaves
the bits of a pointer free to differ by up to 800 ps. The launch flops and
first stages of every pointer bus must therefore sit in their lane band to
hold the skew within the specification's 300 ps, and the skew of every bus
must be reported at both corners. ``scan_en`` is held at 0 by case analysis
in the functional mode, which fixes every switch on its functional clock.

Floorplan
---------

Data flows west to east. The lanes come in at the west edge, the output
leaves at the east edge, and the control stream is on the north edge. The
flow places only macros and pins, and the timing-driven placer puts the
logic near the macros and pins that it talks to.

Outline
~~~~~~~

Until RTL freeze the core was sized from the synthesized netlist. The
cell area as it will be after scan swap and the macro area are added up,
divided by the starting utilization of 52%, and made into a rectangle of
height over width 1.6. It is taller than wide because four elastic buffer
macros, 28 um tall each, must fit on the west edge. The width is rounded
to four sites and the height to eight rows, so that each lane band is a
whole, even number of rows. Since RTL freeze the outline is fixed in the
layout settings as the figures below (see RTL freeze), so that a new
synthesis run cannot move the die.

In the first placement of the full netlist (47.7k cells after synthesis):

.. code-block:: text

   cells after scan swap        7,722.2 um2   (8,999 flops swapped)
   macros   4 x 8.36 x 28.0  =    936.3 um2
           10 x 6.08 x 11.2  =    681.0 um2
   core area  (7,722.2 + 1,617.3) / 0.52  = 17,960.6 um2
   width      sqrt(17,960.6 / 1.6)        =    105.95 -> 106.056 um
   height     105.95 x 1.6                =    169.52 -> 168.480 um
   utilization 9,339.5 / 17,868.3         =    52.3 %
   die        106.056 + 2 x 1.728         =    109.512 um
              168.480 + 2 x 1.080         =    170.640 um

The core came out at 1.59:1, and after placement, with taps and repair
buffers, the utilization was 53.6%.

Regions
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - From the west edge
     - Contents
   * - 0 to 25% of the width
     - four lane bands, lane 0 at the north, each a quarter of the height
       (42.12 um in the run above) with its input registers, receiver and
       elastic buffer macro flush with the west edge
   * - 25 to 47%
     - the raw-sample column at 29%, four macros stacked about the middle
       of the height, with the deskew, gearbox, corrector and update
   * - 47 to 78%
     - test-phase rotation, window and search over the full height. No
       macro may stand here, because this cone is the densest in wires.
   * - 78% to the east edge
     - the symbol delay in two columns of three, back to back and centred
       on the middle of the height, 5.4 um from the east edge, then the
       unwrap, sine and cosine, derotator, slicer and output registers

The elastic buffer macros stand at R0 or MY so that their M4 supply stripes
stay horizontal. They are mirrored to MY so their pins face east, toward
the lane logic. The macros of lanes 0 and 1 sit at the bottom of their
bands and those of lanes 2 and 3 at the top, so the macros of lanes 1 and
2 meet at the middle of the die. The raw-sample macros also face east, toward the
corrector and the update. In the symbol delay, bank 0 (R0) faces west toward
the search and bank 1 (MY) faces east toward the derotator and slicer.
Every macro stands on the M4 pitch so that its pins sit on M4 tracks, and
no macro pin faces the core edge or another macro.

Each macro keeps a hold channel on its pin edge, with room for about five
hold buffers per input. The channel is 2.5 um wide beside a
``fakeregfile_64x64`` and 2.3 um beside a ``fakeram_32x46``. A soft placement blockage over the channel leaves it to
the hold buffers and the pins' wires. Rows keep 0.324 um from a macro's
sides and one row from its top and bottom, and every row piece gets a tap
cell at each end, with taps every 25 um.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Edge
     - Layer
     - Pins
   * - west
     - M4
     - each lane's 69 pins in the part of its band that its macro leaves
       free (14.12 um in the run above), lane 0 to the north, the lane clock
       in the middle of its data pins
   * - east
     - M4
     - the symbol output, 98 pins over the middle half of the height
   * - north
     - M5
     - the control streams, 70 pins over the middle half of the width
   * - south
     - M5
     - ``core_clk``, ``core_rst_n``, ``scan_mode``, ``scan_en`` and
       ``scan_clk`` at the centre, with the ``scan_in`` and ``scan_out``
       pairs of eight chains on each side, 37 pins over the middle 40% of
       the width

Pins on M5 are moved off the M5 supply straps. The 481 signal pins and the
supply pins on M9 are placed by the flow, and a check in CI holds every
pin to its edge.

Routing layers
~~~~~~~~~~~~~~

Signals route on M2 to M7 and clocks on M4 to M7. M8 and M9 carry only
power. Every third M7 track is left free for the chip's buses that cross
the block. M7 runs north to south at a pitch of 64 nm, and the flow lays its
tracks as two grids of 192 nm (three pitches), one pitch apart, so the third
track of every period has no track at all.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width
     - Pitch
   * - M1, M2
     - rails along the rows
     - 0.018 um
     - row
   * - M5
     - straps, over the macros too
     - 0.12 um
     - 5.4 um
   * - M6
     - straps, over the macros too
     - 0.288 um
     - 5.4 um
   * - M7
     - single-track stitches from M6 to M8
     - 0.032 um
     - 1.344 um (5.376 um up to release 1.4)
   * - M8
     - mesh
     - 1.6 um
     - 10.8 um
   * - M9
     - mesh, the block's supply pins
     - 1.6 um
     - 10.8 um

The M4 supply stripes of each macro join the M5 straps that cross it. M6
and M8 both run east to west, so narrow M7 wires join them. Each stitch is
one minimum-width wire on a routing track. The stitch pitch is a whole
number of periods of three tracks (28 up to release 1.4, 7 since release
1.5), and VDD and VSS take the first two tracks of a period, so the
stitches never touch a reserved track. A wider strap would need the
reserved tracks' spacing.

Static IR drop must stay within 3% of the 0.7 V supply on each rail. The
analysis feeds both nets from their M9 pins, gives each ``fakeram_32x46``
1.5 mW and each ``fakeregfile_64x64`` 2.5 mW, and shares out the rest of
6 W/mm2 of core among the cells by area. On the core above that is
107.2 mW, 25.0 mW of it in the macros. The platform gives M8 and M9 no
resistance, so the flow reads it from the kit's extraction rules before the
analysis. The stitch pitch sets the drop most. On the first synthesized
netlist a pitch of 10.75 um gave 2.9% and 5.38 um gave 1.9%, so the first
releases used the finer one.

The 3% is counted at the cells, and the block sits under the chip's grid,
whose drop from the bumps down to the block's M9 straps adds to the
block's own, so the two levels share it. The block takes at most 2.0%
(14.0 mV) and the chip's grid keeps 1.0% (7.0 mV). The block's figure is
the drop from its M9 pins to its cells at sign-off's powers, with each net
fed over all of its M9 straps. The split follows the currents: each net
carries about 155 mA, which the chip's grid must bring to ten straps
1.6 um wide within 7.0 mV, about 45 milliohms from the bumps to the straps
of a net, while the block's share leaves room for its 14 memories, which
draw two thirds of the current at a few places. Release 1.4 dropped 2.75%
inside the block and left the chip 0.25%, too little for a grid that must
also feed other blocks.

The sign-off of release 1.4 showed where its drop builds up (run record
*Supply grid*): both nets' worst pin is the same memory of the symbol
delay line, and on VDD 74% of its 19.28 mV lay in the M7 stitches and
their cuts between M8 and M6, on VSS 39% of 18.26 mV, with the M6 straps
and the memories' M4 stripes taking most of the rest. That confirms that
the stitches set the drop most at this power. Release 1.5 puts a stitch of
each net every 1.344 um, in metal alone on release 1.4's routed database,
and its sign-off gives 1.34% (9.37 mV on VSS, 8.99 mV on VDD).

Timing budgets
--------------

At the slow corner (SS, 0.63 V, 100 C, 5% OCV) a ``core_clk`` stage has
909 ps. Less 27 ps of uncertainty, about 90 ps of clock-to-output and setup
for an LVT scan flop (125 ps in RVT) and about 40 ps of derate, that leaves
about 750 ps for logic and wire. Flops are LVT, and RTL stages are sized for
600 ps after placement so that scan, clock gates and routing fit. SLVT is
kept for logic on the worst paths, and at most 32% of the cells may be
SLVT. A 12 x 10 multiplier takes two stages. The lane clocks have 2,726 ps
less 80 ps of uncertainty, and their logic is short.

Port budgets follow the specification's convention. Outputs and control inputs count from
the mean clock arrival at their port registers, so the tree's insertion
cancels, and those registers must sit within 5% of the period (45 ps) of
that mean. For example, with the core tree reaching the symbol output
registers at 300 ps, a symbol bit must reach its pin by
300 + 909 - 400 = 809 ps after the edge at the ``core_clk`` pin. The lane
inputs count from the lane clock at the pin instead, because the PHY sends
data and clock together.

.. list-table::
   :header-rows: 1
   :widths: 18 24 58

   * - Interface
     - Budget
     - What the block must meet
   * - Lane inputs
     - 1.2 ns max, 0.15 ns min, from the lane clock at the pin
     - 2,726 - 1,200 - 80 = 1,446 ps for the input path. For hold, the
       150 ps minimum is used up by the lane tree's 150 ps of insertion, so
       the inputs need hold delay once the tree is built.
   * - Symbol output
     - 400 ps, from the mean arrival
     - 909 - 400 - 27 = 482 ps from the register's clock, about 400 ps after
       the flop, so the registers sit at the east edge
   * - Control streams
     - 450 ps in and out, from the mean arrival
     - 909 - 450 - 27 = 432 ps, about 400 ps after the flop, so the
       registers sit at the north edge
   * - Gray pointers
     - 800 ps delay, 300 ps skew
     - launch flop and first synchronizer stage within the lane band
   * - Reset pins
     - 800 ps
     - from the pin through each synchronizer's clear to the flops behind it
   * - Scan ports
     - 2 ns each way in shift, from the mean arrival of ``scan_clk``
     - the specification gives no budget, so the chains get a fifth of the
       scan period

RTL freeze
----------

The RTL is frozen from commit 79052e7, after the first whole sign-off
called for the reset synchronizers' third stage. From there on an RTL
change needs a reason from a report, a review finding or a failing test,
named in its commit. The synthesized netlist of the frozen RTL (48,606
cells in the second whole sign-off) gives, at 52% starting utilization and
1.6:1, a core of 106.056 x 170.640 um inside a die of 109.512 x 172.800 um.
The floorplan log of a rebuild of the frozen RTL at 69138fe gives:

.. code-block:: text

   cells after scan swap        7,753.0 um2   (9,059 flops swapped)
   macros                       1,617.3 um2
   core area  (7,753.0 + 1,617.3) / 0.52  = 18,019.8 um2
   width      sqrt(18,019.8 / 1.6)        =    106.12 -> 106.056 um
   height     106.12 x 1.6                =    169.80 -> 170.640 um
   utilization 9,370.3 / 18,097.4         =    51.8 %
   die        106.056 + 2 x 1.728         =    109.512 um
              170.640 + 2 x 1.080         =    172.800 um
   die area   109.512 x 172.800           = 18,923.7 um2

These figures are now fixed in the floorplan settings, and the die area
of 18,924 um2 at most is a goal of the sign-off configuration.

Two RTL changes came after the freeze, each with its reason in its commit.
The reset synchronizers' scan bypass became a test multiplexer of two kept
kit cells, because synthesis had merged the bypass into the logic behind
it and the crossing check saw the reset pins reach registers beyond their
synchronizers (9b63f64). The lane receiver now forgets the descrambler
history together with the row count when a row is lost for want of room,
because a model test and a trial case showed a data block after a full
buffer sent with the wrong history (a8e04a0). With the fixed outline the
netlist after these changes starts at 51.1% utilization (floorplan log of
the clean rebuild of 419839d).


Changes after release 1.2
-------------------------

Release 1.2 froze the RTL, model, cases, testbench, constraints and flow
scripts. A later functional change is made as an ECO on release 1.2's
routed database, so that ``make`` still rebuilds that layout byte for
byte. The change's RTL, model, case and testbench edits are patches under
``eco/``, which ``make eco-source`` applies to a copy in ``build/eco``. With
``ECO=1`` the flow synthesizes the patched RTL, takes the logic cone in
front of the changed registers from both netlists, swaps it on the routed
database with every other cell locked and held against sizing, repairs
timing on the new cells alone, and routes, fills and finishes the
database with the frozen scripts. The ECO has its own sign-off
configuration with the block's limits, a frozen table against release
1.2's routed database, and its planned size as goals.

Release 1.3 is the first such change: the rounded interpolation of
section Window and search. Its cone is the fan-in of the estimate
registers ``est[9:0]`` of the search unit back to the stage-15 registers,
so no register is added and the clock tree, scan chains, pins and supply
grid stay as they are.

Release 1.3.1 changes no RTL and no layout. It adds tests of PHASE to the
ECO's testbench and cases, also as patches under ``eco/``, so the ECO's
routed database is release 1.3's byte for byte.

Release 1.4 recovers power in the layout alone, as a drop-in replacement
for release 1.3.1. Its stages (``flow/power.mk``, ``make POWER=1``) start
from the ECO's routed database and keep its netlist's logic, registers,
outline, pins, ports and supply grid: threshold swaps by setup slack, which
change no wire, smaller clock leaf buffers where the slew allows, fewer
hold cells with hold repair, and the router on the nets whose pins
changed. Its configuration, ``signoff/eggshell_cpr_power.toml``, keeps the
block's limits, holds the logic, ports, pins, pin order and outline of
release 1.3.1's routed DEF, and sets the logic's power, ``power_mw`` less
``macro_power_mw``, at most 90% of release 1.3.1's as a goal. The same
constraints, period, uncertainties, port drivers and loads apply.

Compact derivative (releases 2.0 and 2.1)
-----------------------------------------

The receiver carries two instances of the block, and the chip's floorplan
asks for a derivative in a die of at most 16,085 um2, 85% of the
18,923.7 um2 of releases 1.0 to 1.5, still a rectangle of about 1.6:1. The
derivative has release 1.3.1's function, ports and interfaces, and is laid
out anew from synthesis to GDS as release 2.0 (``make COMPACT=1``, build
folder ``build/eggshell_cpr_compact``). Its abstract differs from release
1.5's, so it is not a drop-in replacement.

Netlist
~~~~~~~

The derivative's netlist is a synthesis of the patched RTL in full with
the frozen design's synthesis script and settings, not release 1.2's
netlist with a swapped cone. The outline below was derived from the first
such netlist, release 2.0's (the ECO's copy of the sources in
``build/eco``). Releases 2.1 and 2.2 synthesize the fixed sources in
``build/fix`` (sections Release 2.1 and Release 2.2) in the same outline.
The synthesis logs and the area counts of the floorplan stage give:

.. code-block:: text

   release 2.2       49,898 cells (14 of them macros), 9,444 registers, 8,825.3 um2
   release 2.1       49,383 cells (14 of them macros), 9,412 registers, 8,780.1 um2
   release 2.0       48,131 cells (14 of them macros), 9,123 registers, 8,596.0 um2
   release 1.3.1     47,666 cells (release 1.2's netlist with the swapped cone), 8,509.3 um2 at 1.2
   cells after scan swap   7,973.7 um2 in release 2.2 (9,380 flops swapped), 7,926.2 in 2.1 (9,348),
                           7,721.0 in 2.0 (9,059)
   macros                  1,617.3 um2

Release 2.0's fresh synthesis has 465 cells (1.0%) and 67.9 um2 of cells
after scan swap (0.9%) more than release 1.3.1's netlist, release 2.1's
fixes add 1,252 cells, 289 of them registers, and 205.2 um2 (2.7%) of
cells after scan swap, and release 2.2's change adds 515 cells, 32 of them
registers, and 47.5 um2 (0.6%). The cells after scan swap and the macros
need 9,338.3 um2 in release 2.0 and 9,591.0 um2 in release 2.2.

Outline
~~~~~~~

The die goal sets the outline, so the derivative starts denser than the
specification's 52%: 9,338.3 um2 at 52% would need a core of 17,958 um2 and
a die of about 18,800 um2. This is the one departure from the
specification, made for the chip's slot. Every other target holds, and
releases 1.0 to 1.5 keep the 52%.

The core keeps the frozen design's margins (1.728 um at the west and east,
four rows of 0.27 um at the north and south), so the die is the core plus
3.456 um in width and 2.16 um in height. The height is a multiple of eight
rows (2.16 um), so that each of the four lane bands is a whole, even number
of rows, and the width a multiple of four sites (0.216 um). The largest
core of about 1.6:1 within the goal:

.. code-block:: text

   1.6:1 in 16,085 um2      (w + 3.456) x (1.6 w + 2.16) = 16,085  ->  w = 97.87 um
   height   1.6 x 97.87   = 156.60 -> 155.520 um  (576 rows, 72 x 8 rows)
   width    16,085 / 157.68 - 3.456 = 98.55 -> 98.496 um (1,824 sites)
   core     98.496 x 155.520 = 15,318.1 um2, 1.579:1
   die      101.952 x 157.680 = 16,075.8 um2, 84.95% of 18,923.7
   utilization  9,338.3 / 15,318.1 = 61.0 % (release 2.0); 9,543.5 / 15,318.1 = 62.3 % (release 2.1);
                9,591.0 / 15,318.1 = 62.6 % (release 2.2)

Rounding the height up to 157.68 um (584 rows) would give a die of
16,296 um2, over the goal. The core's west edge stays at 1.728 um, a whole
number of M7 periods of three tracks (0.192 um), as the stitches need. The
floorplan check holds the derivative to this core and, from release 2.1
on, to a starting utilization of 0.62 +/- 0.01 (0.52 +/- 0.01 for releases
1.0 to 1.5).

The global placer's target density keeps about the frozen design's
headroom over the mean fill of the rows. There the cells after scan swap
filled 47.4% of the core less the macros and taps, and 0.62 was set, 1.31
times that. Here they fill 7,721.0 / (15,318.1 - 1,617.3 - 100) = 56.8%,
and 0.72 is 1.27 times that. Taps, the trees and hold and repair buffers
added 529 to 542 um2 to the frozen design (51.8% at the start, 54.7% at
global route, 56.0% routed), which is 3.5 points of the derivative's core,
so it is expected to end near 64.5%. No earlier release was routed above
56%, so the density is judged at global route on the congestion map.

The densest places are not in the search cone but in front of each lane's
west pins, between the west edge and the far side of the elastic buffer's
hold channel (1.73 to 12.59 um from the die's west edge), in the 10.8 um of
the band that the macro leaves free. In release 1.2 these strips held 99
to 119 um2 of cells each, 180 to 199 of them hold cells on the lane
inputs, 62 to 75% of 158.6 um2. The same cells would fill the derivative's
117.4 um2 strips to 84 to 102%, so about 30 um2 of each lane's cells is
expected to move east of the channel. The lane inputs have 1,446 ps of
setup budget, so that costs no timing. The strips' fill and the hold
cells' displacement are read at placement, after the tree's repair and
after the routed repair.

Regions
~~~~~~~

The regions keep the frozen design's fractions of the width, and the macro
places follow from the outline, as the flow derives them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - From the core's west edge
     - Contents
   * - 0 to 24.6 um (25%)
     - four lane bands of 144 rows (38.88 um), lane 0 at the north, each with
       its elastic buffer macro flush with the west edge
   * - 24.6 to 46.3 um (25 to 47%)
     - the raw-sample column at 28.57 um (29%), four macros stacked about
       the middle of the height, with the deskew, gearbox, corrector and
       update
   * - 46.3 to 76.8 um (47 to 78%)
     - test-phase rotation, window and search over the full height, no
       macro: 30.5 um wide (32.9 um in the frozen die)
   * - 78.6 um to the east edge
     - the symbol delay's two columns of three from 80.91 to 93.07 um,
       back to back, 5.4 um from the east edge (5.42 um on the site grid), with the
       unwrap, sine and cosine, derotator, slicer and output registers

Macro places (lower left corner in the die, um) and orientations, as
``flow/macros.tcl`` derives them from the outline:

.. list-table::
   :header-rows: 1

   * - Macros
     - Orientation
     - Places
   * - elastic buffers, lanes 0 to 3
     - MY, pins east
     - x 1.728; y 117.792, 78.912, 50.784, 11.904
   * - raw samples
     - MY, pins east
     - x 30.294; four stacked down from 101.200 um, 0.128 um apart
   * - symbol delay bank 0
     - R0, pins west
     - x 82.642; three stacked down from 95.632 um, 0.128 um apart
   * - symbol delay bank 1
     - MY, pins east
     - x 88.722; three stacked down from 95.632 um, 0.128 um apart

The hold channels keep their widths, 2.5 um beside a ``fakeregfile_64x64``
and 2.3 um beside a ``fakeram_32x46``, since they are set by the macros'
inputs (about five hold buffers each), not by the die. The channel of
symbol delay bank 0 lies from 78.6 to 80.9 um, east of the search band.

Pins
~~~~

The edges keep their pins, layers and stretches, and the pitches follow
from the new edges:

* west, M4: each lane's 69 pins in the 10.83 um that its macro leaves in
  its band (14.12 um in the frozen die), 0.142 um apart, about three M4
  tracks;
* east, M4: 98 pins over the middle half of the height, 77.76 um,
  0.79 um apart;
* north, M5: 70 pins over the middle half of the width, 49.25 um, 0.70 um
  apart, moved off the M5 straps;
* south, M5: 37 pins over the middle 40% of the width, 39.40 um, 1.06 um
  apart.

Supply grid
~~~~~~~~~~~

The grid keeps the frozen design's layers, widths and pitches, with the
M7 stitches every 1.344 um from the start, the finding of release 1.5. The
M8 and M9 meshes keep 1.6 um at a pitch of 10.8 um, so each net has nine
M9 straps (ten in the frozen die), which are the block's supply pins. The
stitch pitch of 1.344 um is seven periods of three tracks, and the core's
west edge is nine periods, so the stitches stay off the reserved tracks.
The stitches run from the core's south edge to its north edge. Ended on
the outer edge of their net's outermost M8 strap, as the grid tool draws
them, they leave that strap's last cut 20 nm short of the M7 enclosure
that rule V7.M7.EN.1 asks, which the derivative's first whole sign-off
found.

With a stitch of each net every 1.344 um, signals keep 12 of every 21 M7
tracks (57%), against 54 of 84 (64%) in the frozen grid. The search band's
cells used about 4.9 mm of M7 in release 1.5, about 13% of the band's
42.4 mm of M7 signal track at the derivative's density.

The expected drop comes from the derivative's own placed stage, with the
inputs of release 1.5's last sign-off run, and ``make COMPACT=1 place-ir``
computes it. The memories take that run's 72.44 mW (not the limits'
25.0 mW) and the registers its 16.38 mW, by instance name, since both
names come from the RTL. The other cells share the remaining 19.84 mW by
area, and each net is fed at the derivative's own M9 straps. A first
version gave the other cells their power at the run's activity, carried
through the logic by the timer, because the synthesis reuses its own cell
names for other cells. On release 1.5's routed layout that version read 4
to 12 mV over the logic, where the run's own check read 1 to 3 mV, and
13.1 mV on VDD against 9.00. The version by area reads 8.96 mV on VDD and
9.32 mV on VSS there, against the run's 9.00 and 9.37. On the
derivative's placed stage it reads 8.85 mV on VDD and 9.80 mV on VSS
(1.40%), within the block's share of 14.0 mV. The same memories draw the same current over a grid of the
same pitch. If every part of release 1.5's 9.37 mV scaled with the area,
the derivative would drop about 11.1 mV, 1.58%; the memories' share of the
current does not scale, so the drop is expected between 9.4 and 11.1 mV,
within the block's share of 14.0 mV. The first whole sign-off decides, and
the run record keeps the estimate against it.

Clock trees
~~~~~~~~~~~

The trees are built by the frozen design's scripts. The die is 7% narrower
and 9% shorter, so the trees' spans are about 8% shorter. Release 1.5's
``core_clk`` tree had 318.5 ps of insertion at SS, of which about a third
is wire and buffers between the root and the leaf buffers, so the
derivative's is expected near 310 ps, within the 350 ps limit. The lane
trees (165 ps in release 1.5) stay in their bands, which are 3.78 um
shorter, so they are expected near 160 ps. Skew is expected as in release
1.5, about 50 ps on ``core_clk``, 25 ps on the lane clocks and 63 ps on
``scan_clk`` in shift at SS, against 80 ps.

What releases 1.2 to 1.5 learned
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Release 1.2's ``scan_clk`` gates beside their switches and its chains of
  feed buffers are in the clock tree script. The stage chooses the chains'
  lengths with placement parasitics, and in release 1.2 the routed spread
  in shift came out 21 ps above that estimate (41.6 against 62.9 ps at
  SS), more than the 17 ps left under 80 ps, and release 1.4's leaf
  resizing moves ``core_clk`` after the choice. The spread in shift is
  therefore measured at SS and FF on the final database. The estimates
  err most on a long wire, so from release 2.2 on the derivative keeps
  every wire of a chain to 50 um (section Release 2.2).
* Release 1.4's threshold choice by slack, smaller clock leaf buffers and
  hold-cell economy run in the derivative's flow after its routed repair
  and before fill, with release 1.4's scripts and settings, so that the
  routed database is filled and finished once.
* Release 1.5's stitch pitch is in the grid from the first floorplan.

Release 2.1
~~~~~~~~~~~

Release 2.1 is the derivative with two fixes at the lane front end, laid
out anew from synthesis in the same outline and with the same settings.
Its sources are a copy with the ECO's patches and three more under
``eco/`` (``make fix-source``, folder ``build/fix``):

* ``cpr_reset_ctrl`` holds the buffers' read sides for 16 core cycles after
  a core reset, as in section Resets, so that a reset of the minimum length
  no longer lets a read side read its write side's old pointer.
* ``cpr_lane_rx`` keeps up to two blocks that wait for the write slot, each
  behind the slip entries owed before it, with slip entries owed after the
  last one counted apart (*Eggshell-CPR interface*, section Full buffer).
  A count jump while an earlier entry is owed then costs neither the
  block nor the row count. The second queue entry adds 64 flops and a
  64-bit multiplexer to each lane.

Release 2.2
~~~~~~~~~~~

Release 2.2 is release 2.1 with one more change to ``cpr_lane_rx``, laid
out anew from synthesis in the same outline, with the same settings and
one more for the clock tree (below). The change is ``eco/erased_rtl.patch``
with its model and testbench patches, on the same copy in ``build/fix``. A block that goes missing while entries are owed
still counts in the gap g, and its erased row is written ahead in the
first cycles with nothing owed, no row block and room. A row block that
finds fewer erased rows written ahead than it has lost, with m <= g,
writes the next one in its own cycle and waits in the queue behind the
rest, or joins the queue with all of them when entries are owed
(*Eggshell-CPR interface*, section Full buffer). Each queue entry gains a
4-bit count of the erased rows owed before its block, 32 flops in all.
A slip entry is now written only where the row-count rules give one or
where the buffer has no room.

The clock tree stage gives each ``scan_clk`` feed chain at least as many
buffers as keep every wire of it to 50 um (``scan_feed_span``, set for the
derivative alone), because the placement estimates that choose the chains
err most on a long wire: a single buffer at the end of lane 0's 181 um
wire arrived 77 ps earlier routed than estimated (run record *Erased rows
while entries are owed*). The chains are 4, 4, 5 and 5 buffers long for
lanes 0 to 3.

