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
       slip entries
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
    q = 0 if D = 0, else min(floor(16 N / D), 15)
    H = round(512 / B)
    est = (phi_b* + dir * ((q * H) >> 4)) mod 1024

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
