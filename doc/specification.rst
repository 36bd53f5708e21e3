.. ---------------------------------------------------------------------------
.. specification.rst : link trainer specification
.. ---------------------------------------------------------------------------

==============================
Link Trainer Specification
==============================

1. Design
=========

The link trainer computes the equalizer of a gigabit plastic-optical-fiber
PHY during startup and retrain. Both ends of the link send the same PAM-2
pilot of period 1,024 symbols. The block sends ours to the transmit DSP,
captures two periods of the partner's pilot from the receive DSP and
estimates the 48-tap channel by least squares. It then factors the equalizer
matrix into our 48 feed-forward taps and the partner's 48
Tomlinson-Harashima feedback taps, estimates the SNR from the difference of
the two captured periods and selects a 4-bit rate index. The partner's taps
and rate leave as a byte stream, and the partner's stream brings our own
feedback taps and transmit rate.

The chip switches the trainer's supply (VDD_TRN) off after link-up. The
taps, the two rate indices and the register port therefore sit in an
always-on domain on VDD.

The block is one flat level named ``link_trainer`` in IHP SG13G2. It holds
about 100,000 cells and 21 single-port SRAMs of 256 x 32 bits. ``LANES``,
the number of multiply-subtract lanes, is the sizing parameter. It is
accepted from 6 to 14 and is set once, at the first synthesis.

1.1 Main figures
----------------

The targets are listed below. All timing figures are at the slow corner
(1.08 V, 125 C) with 5% OCV, and hold is also checked at the fast corner.

=====================================  ===================================
Item                                   Target
=====================================  ===================================
Core clock ``clk_core``                155 MHz (6.45 ns)
Register clock ``clk_reg``             50 MHz (20 ns), asynchronous
Scan shift, both clocks                25 MHz (40 ns)
Training pass                          at most 24,000 ``clk_core`` cycles
Pivot recursion                        at most 24 cycles
Utilization at RTL freeze              63%
Static IR drop, VDD and VDD_TRN        2% at 1.25 x factorization power
Outline                                under 7 mm2, 4:1 strip
=====================================  ===================================

2. Function
===========

2.1 Notation
------------

``N = 48`` is the number of taps and ``P = 1024`` the pilot period. Indices
of pilot symbols and samples are taken modulo ``P``. ``L`` stands for
``LANES``. Division and shifts of negative numbers round toward minus
infinity (arithmetic shift).

2.2 Pilot
---------

The pilot symbol ``p[n]`` is +1 or -1 and is carried as a bit ``b[n]``
(0 for +1, 1 for -1). Symbols 0 to 1,022 come from a 10-bit Fibonacci LFSR
and symbol 1,023 is a fixed 0, which balances the period at 512 symbols of
each sign.

=============================  ============================================
Item                           Definition
=============================  ============================================
State at symbol 0              ``s = 10'h001``
Output bit, n < 1023           ``b[n] = s[0]``
Next state, n < 1023           ``s = {s[0] ^ s[3], s[9:1]}``
Symbol 1023                    ``b[1023] = 0``, state holds
=============================  ============================================

The polynomial is x^10 + x^7 + 1, so the state returns to ``10'h001``
after 1,023 steps. ``R(d)`` is the periodic autocorrelation
``R(d) = sum over n of p[n] * p[n+d]``, with ``R(0) = 1024``.

2.3 Capture
-----------

``x1[n]`` and ``x2[n]`` (n = 0 to 1,023) are the 12-bit signed samples of
the two captured periods. Sample ``x1[0]`` is the low half of the first
valid pair flagged by ``rx_smp_first`` after the start command. The two
periods are the next 1,024 valid pairs with no gap in the count, whatever
``rx_smp_first`` does after the first flag.

The sum and difference are 13-bit signed values.

::

    s[n] = x1[n] + x2[n]
    e[n] = x1[n] - x2[n]

2.4 Channel estimate
--------------------

The correlation with the pilot is

::

    c[k] = sat24( sum over n of s[n] * p[n-k] ),      k = 0 .. 47

The channel is modelled as ``x[n] = sum over m of h[m] p[n-m]`` plus
noise. With the Gram matrix ``G[i][j] = R(|i-j|)``, least squares gives
``G h = c / 2``. In the block's scaled units (section 3) the Gram matrix
becomes ``Gq[i][j] = R(|i-j|) * 2^12`` and the right-hand side is ``c``
itself. The right-hand side is then normalized by a power of two,

::

    cn[k] = sat24( c[k] << e )

with the shift ``e`` of section 2.6, which brings the channel energy into
the range 1/8 to 1/2 for any signal energy below 2^33. A stronger signal
gets ``e = 0`` and an energy of up to 1, which every format still holds. ``hq`` is the channel
in units of 2^-(11+e) sample LSB, so every later value is independent of
the signal level.

``Gq`` is factored as ``Gq = L L^T`` (section 4.3), and ``hq`` follows by
forward substitution ``L y = cn`` and back substitution ``L^T hq = y``.

2.5 Equalizer
-------------

The equalizer is a finite-length MMSE decision-feedback equalizer with
decision delay ``D = 46``. Symbols more than ``D`` samples old are
cancelled by the feedback taps, so the equalizer matrix ``A`` holds only
the channel energy that reaches the decision up to the cursor. Its entries
are partial autocorrelations of the channel, loaded with the noise
variance.

::

    sigma2   = sat24( ((Ed << 2e) + 2^10) >> 11 )
    s2f      = max(sigma2, 2^11)
    A[i][j]  = rnd22( (s2f << 22 if i = j) + sum for m = 0 .. 46-max(i,j) of hq[m] * hq[m+|i-j|] )

A sum whose upper limit is below zero is empty, so row 47 of ``A`` holds
only ``s2f`` on its diagonal and ``w8[47]`` is always zero. The noise term
is floored at 2^11 LSB, twice the pivot floor of section 4.2, so no pivot
of ``A`` reaches that floor. For a channel energy of 1/8 the floor limits
the loading to about 24 dB below the signal.

The feed-forward taps solve ``A w = g`` with ``g[i] = hq[46-i]`` for
i = 0 to 46 and ``g[47] = 0``. The block solves for ``w8 = w / 8``, which
keeps taps up to 16 in range: ``A`` is factored as ``A = M M^T``, and
``w8`` follows by forward substitution ``M z = g / 8`` and back
substitution ``M^T w8 = z``.

The feedback taps are the post-cursor samples of the combined response,
in the same scale.

::

    fb8[k] = rnd22( sum for i = k .. 47 of w8[i] * hq[47+k-i] )      k = 0 .. 47

``w8`` is kept as our feed-forward taps. ``fb8`` is sent to the partner,
whose Tomlinson-Harashima precoder uses it.

2.6 SNR and rate index
----------------------

The SNR estimator squares the sum and difference of the two periods.

::

    Es   = sum over n of s[n]^2          (35-bit unsigned)
    Ed   = sum over n of e[n]^2          (35-bit unsigned)
    sig  = max(Es - Ed, 0)

The rate index is 0 if ``sig`` is 0, 15 if ``Ed`` is 0 and ``sig`` is not,
and otherwise ``clamp(msb(sig) - msb(Ed), 0, 15)``, where ``msb(v)`` is the
index of the highest set bit. Each step of the index is about 3 dB of SNR.
The normalization shift is

::

    e = 0                                    if sig = 0
    e = clamp( (32 - msb(sig)) >> 1, 0, 10 )  otherwise

because ``r(0)`` is close to ``sig / 2^34`` for a pilot with a sharp
autocorrelation.

The rate index is the receive rate (``rx_rate``), which our receiver uses and which
the partner's transmitter is told in our byte stream. The partner's stream
brings our transmit rate (``tx_rate``). Both are kept in always-on
registers.

2.7 Taps
--------

Taps leave the block as 16-bit signed values with 11 fractional bits
(Q5.11), taken from the one-eighth scale values ``w8`` and ``fb8`` with
the same bits. The feed-forward taps are those of the normalized channel. The receive DSP
multiplies them by ``2^e`` or lets its gain control take up the factor, and
``e`` is kept beside the rates as ``ff_shift``.

::

    tap16(v) = sat16( (v + 2^7) >> 8 )

Tap ``t`` occupies bits ``16t+15 .. 16t`` of ``ff_tap`` (our feed-forward
taps ``tap16(w8[t])``) and of ``fb_tap`` (the feedback taps that the partner
sent us).

2.8 Byte stream
---------------

Our stream is 99 bytes, one per cycle with ``tx_byte_valid`` high, in the
order below.

=========  ================================================================
Byte       Content
=========  ================================================================
0          Header ``8'hA5``
1 .. 96    ``tap16(fb8[t])``, low byte then high byte, t = 0 .. 47
97         ``{4'h0, rx_rate}``
98         Check byte, XOR of bytes 0 to 97
=========  ================================================================

The byte receiver takes valid bytes on ``rx_byte_data``. While idle it
discards every byte other than ``8'hA5``. After a header it counts 96 tap
bytes, writes each tap into the south half of the tap store when its high
byte arrives, then takes the rate byte and the check byte. A stream whose
check byte matches and whose rate byte has a zero high nibble is good: its
rate is written to ``tx_rate`` and ``fb_valid`` is set. Every header
clears ``fb_valid`` first, so it is never set over taps of two streams.
Any stream that is not good sets ``STATUS.stream_error`` and leaves
``fb_valid`` clear. The receiver then returns to idle. Taps of a bad stream
stay in the tap store, so the transmit DSP must use ``fb_tap`` only while
``fb_valid`` is set.

One retrain recovers from a stream that was cut or lost on the link. A
stream in progress at the start, whose header was on ``rx_byte_data``
before cycle -1 of the new pass (section 5.3) and whose check byte was not,
is framed to its end as stale, whatever the pauses between its bytes. It writes taps but no rate,
and it neither sets ``fb_valid`` nor ``STATUS.stream_error``. Each end sends
one stream per pass, and a retrain restarts both ends (section 6.4), so the
partner's stream of the retrain carries taps from the partner's capture of
two periods of our pilot of the retrain. That pilot starts in cycle 1 and
its two periods end in cycle 1,024, so no byte of the partner's stream of
the retrain is on ``rx_byte_data`` before cycle 1,025. A stale stream
therefore ends at its check byte or, if it was cut on the link, before the
byte of cycle 1,024, and the receiver is idle from that byte on. Only a
stream whose header is taken after the start counts for the new pass.

3. Number formats
=================

Every value is fixed point. The formats are listed below.

====================  =========  ========================================
Name                  Bits       Meaning
====================  =========  ========================================
Sample                12 signed  receive DSP sample, integer
Sum, difference       13 signed  ``s[n]``, ``e[n]``
Q2.22                 24 signed  matrix entries, vectors, ``hq``, ``w8``
Q7.17                 24 signed  reciprocal square root ``rho``
Accumulator           48 signed  lane accumulator, wraps on overflow
Tap                   16 signed  Q5.11
====================  =========  ========================================

A memory word holds a 24-bit value sign-extended to 32 bits.

The lane's rounding of its accumulator ``acc`` with shift ``sh`` is

::

    rnd_sh(acc) = sat24( (acc + 2^(sh-1)) >> sh ),  sh = 17 or 22
    rnd0(acc)   = sat24(acc)

The rounding constant is added at full width to the signed 48-bit value,
with no wrap, before the shift. ``sat24`` clamps to -2^23 .. 2^23-1 and
``sat16`` to -2^15 .. 2^15-1.
Because the accumulator wraps and is rounded only once, the order in which
terms of a sum enter it does not change the result.

4. Arithmetic units
===================

4.1 Lane
--------

A lane holds a 24 x 24 signed multiplier, a 48-bit accumulator and a 24-bit
result register. Each cycle it takes one operation with operand ``a`` from
its memory port, operand ``b`` from the broadcast bus, and two flags. With
``first`` the accumulator is taken as zero before the operation. With
``last`` the accumulator after the operation is rounded into the result
register.

==========  ===========================================  =========
Operation   Accumulator after                            Rounding
==========  ===========================================  =========
NOP         acc                                          22
MSUB        acc - a * b                                  22
MADD        acc + a * b                                  22
ADDA        acc + (a << 22)                              22
ADDB        acc + (b << 22)                              22
ADDBQ       acc + (b << 19)                              22
SCALE       res * b (``first`` and ``last`` implied)     17
CORR        acc + sgn0 * s0 + sgn1 * s1                  0
==========  ===========================================  =========

``res`` is the lane's own result register. In CORR the broadcast carries
the two 13-bit sums ``s0``, ``s1`` of one stream word, and the signs come
from the lane's two pilot reference bits for its lag (bit 1 negates).

An operation applied at the lane in cycle ``k`` is in the accumulator in
cycle ``k+4``. With ``last`` the rounded value is in the result register
from cycle ``k+5`` until the next ``last``.

4.2 Pivot unit
--------------

The pivot unit computes the reciprocal square root ``rho`` of each
diagonal. At column 0 of a factorization it takes the first diagonal as
``D0`` and sets the floor ``f = max(D0 >> 12, 1024)``. The lower bound of
1,024 keeps ``rho`` below 64, the top of its format. For each diagonal ``u``:

::

    fail  = (u <= f)                  sticky until the next start
    d     = fail ? f : u
    d     = (d <= 0) ? 1 : d
    k     = -1 if d >= 2^22, else the least k >= 0 with d * 4^k >= 2^20
    q     = (k < 0) ? d >> 2 : d << 2k                 q in [2^20, 2^22)
    i     = q >> 14                                    i in [64, 255]
    y0    = isqrt( floor(2^41 / (2i + 1)) )           17 bits, seed table
    t     = y0 * y0
    v     = 3 * 2^32 - ((q * t) >> 22)
    y1    = (y0 * v) >> 32                            one Newton step
    rho   = min( (k < 0) ? y1 >> 1 : y1 << k, 2^23 - 1 )

``isqrt`` is the integer square root rounded down. The seed table is
computed at elaboration from this formula. The unit also holds the
floored noise term ``s2f`` of section 2.5 and drives the broadcast bus. A failed pivot ends the pass (section 5.3).

4.3 Factorization
-----------------

The lanes factor in the left-looking (dot-product) form, which keeps each
accumulation inside one lane. For column ``j`` and each row ``i >= j``:

::

    u[i]    = rnd22( (A[i][j] << 22) - sum for t < j of L[i][t] * L[j][t] )
    rho[j]  = pivot(u[j])
    L[i][j] = rnd17( u[i] * rho[j] )        including i = j

Substitution uses the stored ``rho``. The right-hand side is added with
``k = 22`` (ADDB), except in the equalizer's forward substitution, which
adds ``g`` with ``k = 19`` (ADDBQ).

::

    forward  y[i] = rnd17( rnd22( (rhs[i] << k) - sum for t < i of L[i][t] * y[t] ) * rho[i] )
    back     x[i] = rnd17( rnd22( (y[i] << 22) - sum for k > i of L[k][i] * x[k] ) * rho[i] )

5. Training pass
================

5.1 Memories
------------

All 21 SRAMs are on VDD_TRN and are reached through wrappers
(``sram_256x32``) that register the macro's inputs and its read data at the
pins. The memory map is given below.

==================  ================  =====================================
Memory              Words             Contents
==================  ================  =====================================
``bank0..15``       0 .. 95           lower triangle, row i in bank i mod
                                      16 at word ``base(i) + t``
``bank0..L-1``      128 .. 175        copy of ``hq[m]`` at word 128 + m
``capture0``        0 .. 255          period 1, pairs 0 .. 255
``capture1``        0 .. 255          period 1, pairs 256 .. 511
``capture2``        0 .. 255          period 2, pairs 0 .. 255
``capture3``        0 .. 255          period 2, pairs 256 .. 511
``vector_store``    0 .. 47  (ROW)    copy of row j during a factorization
``vector_store``    48 .. 95 (PIV)    ``rho[j]`` of the current factorization
``vector_store``    96 .. 143 (VA)    ``c``, later ``w8``
``vector_store``    144 .. 191 (VB)   ``y``, then ``z``, then ``fb8``
``vector_store``    192 .. 239 (VH)   ``hq``
==================  ================  =====================================

``base(i)`` is 0 for rows 0 to 15, 16 for rows 16 to 31 and 48 for rows 32
to 47. A capture word holds the pair's first sample in bits 11:0 and the
second in bits 23:12.

5.2 Datapath timing
-------------------

The train control issues commands in cycle ``c``. The latencies below are
exact, and the model and the RTL must agree with them.

==========================================================  ===========
Path                                                         Cycle
==========================================================  ===========
Read command issued                                          c
Request at the memory wrapper's input register               c + 2
Read data in the wrapper's read register                     c + 4
Operand ``a`` and the lane's operation at the lane           c + 6
Broadcast operand ``b`` at every lane                        c + 6
Write command issued (data: lane result or broadcast)        c
Write performed, at the clock edge ending cycle              c + 2
==========================================================  ===========

A broadcast selected in cycle ``c`` comes from a vector-store read issued
in ``c``, lane 0's memory read issued in ``c``, the capture stream word
read in ``c``, the same read shifted left by ``e`` with saturation (used
for ``cn``), the Gram table, or the pivot unit's output. A diagonal taken
by the pivot unit from lane 0's result register in cycle ``k`` gives
``rho`` at every lane in cycle ``k + 14``: two cycles to the pivot unit,
ten for the computation and two for the broadcast.

Every memory has one port, so two commands (read or write) for one memory
are never issued in the same cycle. The crossbar has no arbitration and
asserts this in simulation. A read issued after a write to the same word
returns the new data.

5.3 Phases
----------

The pass starts in the cycle in which the start command reaches the train
control (cycle 0) and ends in the cycle in which the check byte of our
stream is on ``tx_byte_data``. The pass length is that cycle's number plus
one. Our pilot pair of symbols 0 and 1 is on ``tx_pilot_data`` in cycle 1. Each phase starts in the cycle after the previous one ends.
Offsets below are issue cycles from the start of the phase or step. ``R``
is ``ceil(48 / L)`` and lane ``l`` of round ``q`` serves index
``q L + l`` when that index is below 48. Unused lanes receive NOP.

===========  ================================================================
Phase        Schedule
===========  ================================================================
CAPTURE      Takes the first valid pair flagged by ``rx_smp_first`` from
             cycle 1 on, then 1,023 more valid pairs. If the last pair is
             on the port in cycle E, the next phase starts in cycle E + 2.
CORRELATE    Round q streams words n = 0 .. 511 at offset 512 q + n. Lanes
             run CORR (``first`` at n = 0, ``last`` at n = 511). The results
             of round q are written to VA + index at offset
             512 q + 522 + l. The SNR estimator sums over round 0. Length
             512 R + 11 + L.
GRAM         For d = 0 .. 47 and each group of L rows i = d + g L + l, one
             issue: ADDB (``first``, ``last``) of ``Gq(d)``, written to row
             i, word ``base(i) + i - d``, at issue + 11. Length NG + 11,
             NG being the number of groups.
FACTOR       Section 5.4. Ends on a failed pivot with the pass.
SOLVE_FWD    Section 5.5.
SOLVE_BACK   Section 5.5.
COPY_H       For m = 0 .. 47, one issue at offset m: vector-store read of
             VH + m, ADDB (``first``, ``last``) in every lane, lane l writes
             bank l word 128 + m at offset m + 11. Length 59.
FORM_A       Round q at offset 106 q. Offset 0 broadcasts ``s2f``;
             lane l (d = qL + l) runs ADDB for d = 0 and NOP otherwise,
             both with ``first`` and ``last``. Step u = 0 .. 46 at offset
             2 + 2u broadcasts VH + u; lane l reads bank l word
             128 + u - d and runs MADD while u >= d, NOP otherwise, each
             with ``last``. Eleven cycles after the offset-0 operation and
             after step u, for u >= d - 1, lane l writes row 46 - u + d,
             column 46 - u (the offset-0 operation counts as u = -1).
             Reads fall on even offsets and writes on odd ones. Length
             106 R.
FACTOR       Section 5.4, on ``A``.
SOLVE_FWD    Right-hand side ``g`` (reversed ``hq``) added by ADDBQ,
             result in VB.
SOLVE_BACK   Right-hand side VB, result ``w8`` in VA.
FEEDBACK     Round q at offset (58 + L) q. For i = 0 .. 47 at offset i the
             broadcast is VA + i. Lane l (k = qL + l) reads bank l word
             128 + 47 + k - i and runs MADD while i >= k, NOP otherwise,
             ``first`` at i = 0, ``last`` at i = 47. Lane l writes VB + k at offset 58 + l.
             Length (58 + L) R.
TAPS         Offset 0 writes ``rx_rate`` and ``ff_shift``. For t = 0 .. 47 at offset t a
             vector-store read of VA + t; ``tap16`` of it is taken from
             the broadcast at offset t + 6 and stored in feed-forward tap t
             at the clock edge ending offset t + 8. Length 55.
STREAM       The train control issues no command. The sequencer reads
             VB + t at offset 2t + 2 and sends byte b at offset 6 + b. Length 105,
             ending in the cycle of the check byte.
===========  ================================================================

In FORM_A and FEEDBACK a lane reads its bank only with MADD. The first
solve pair uses right-hand side VA (``c``) shifted by ``e`` on the
broadcast, writes ``y`` to VB and ``hq`` to VH. A failed pivot is examined at the end of each
factorization, and the pass then ends with ``STATUS.fail`` set: no taps,
no rate, no stream, and ``pwr_done`` stays low.

5.4 Factorization schedule
--------------------------

Column ``j`` runs task ``(j, g)`` for each group ``g`` of rows
``i = j + g L + l`` (``i <= 47``). The tasks run one after another.

Group 0 (the diagonal is row j, in lane 0):

================  ==========================================================
Offset            Command
================  ==========================================================
t = 0 .. j-1      Lane l reads ``L[i][t]``, MSUB (``first`` at t = 0). The
                  broadcast is lane 0's read (row j). At offset t + 6 that
                  broadcast value is written to ROW + t.
j                 Lane l reads ``A[i][j]``, ADDA (``last``; ``first`` if
                  j = 0).
j + 11            The pivot unit takes lane 0's result.
j + 19            SCALE in every active lane; its broadcast is ``rho[j]``.
j + 25            ``rho[j]`` is written to PIV + j.
j + 30            Every active lane writes ``L[i][j]``.
j + 31            Next task.
================  ==========================================================

Groups 1 and later:

================  ==========================================================
Offset            Command
================  ==========================================================
t = 0 .. j-1      Lane l reads ``L[i][t]``, MSUB (``first`` at t = 0),
                  broadcast from ROW + t.
j                 Lane l reads ``A[i][j]``, ADDA (``last``).
j + 5             SCALE, broadcast from PIV + j.
j + 16            Every active lane writes ``L[i][j]``.
j + 17            Next task.
================  ==========================================================

The pivot recursion runs from the diagonal's last update (offset j + 10)
to the write of its scaled column (the edge ending offset j + 32), which
is 22 cycles.

5.5 Substitution schedule
-------------------------

Forward substitution runs in blocks of L rows, ``i = b + s`` with
``s = 0 .. Lb-1``, row ``b + s`` in lane s. Offsets 0 .. b-1 are a lockstep part in which lane s
reads ``L[b+s][t]`` and runs MSUB with ``y[t]`` (vector-store read of the
result vector at t) broadcast, ``first`` at t = 0. Row ``b+s`` then runs
alone as a step of length s + 17: for u = 0 .. s-1, MSUB with
``L[b+s][b+u]`` and ``y[b+u]``; then ADDB (``last``) of the right-hand
side; SCALE at ADDB + 5 with ``rho`` from PIV; the result is written to the
vector store at ADDB + 16. The ``first`` flag is on the first operation
of each row. For ``g[47] = 0`` the ADDB is replaced by NOP with
``last``.

Back substitution serves one row at a time, from i = 47 down to 0, in
lane 0. All lanes would need the same row of L at once, so only one bank is
read per cycle. Row i runs MSUB with ``L[k][i]`` and ``x[k]`` for
k = 47 down to i + 1, then ADDB of ``y[i]`` (``last``), SCALE at ADDB + 5
and the write at ADDB + 16. Its length is (47 - i) + 17.

5.6 Pass length
---------------

The cycle counts follow from sections 5.3 to 5.5. The reference model
prints them for every LANES from 6 to 14, and the testbench checks the
measured pass against the model. The pass meets 24,000 cycles for LANES
from 9 to 14. The block is built with 14 lanes, the value that the first
full synthesis gave nearest the planned size. The CAPTURE phase takes 1,024 cycles plus
the wait for the first flagged pair, at most 512 cycles with a continuous
sample stream.

A failed pass ends in the last cycle of the failing FACTOR, and its length
is counted to that cycle.

The power window for IR drop is the equalizer factorization (the second
FACTOR phase), both ends included, counted at issue. The testbench prints ``FIGURE factor_start_ns`` and
``FIGURE factor_end_ns`` at its ends, with the lanes' and banks' duty in it
from the model.

6. Clocks, resets and power
===========================

6.1 Clocks
----------

=============  =============  ===============  ==================
Clock          Port           Function         Scan shift
=============  =============  ===============  ==================
``clk_core``   ``clk_core``   6.45 ns          40 ns
``clk_reg``    ``clk_reg``    20 ns            40 ns
=============  =============  ===============  ==================

``clk_reg`` is asynchronous to ``clk_core``. The switched domain runs on
``trainer_clk``, the output of an always-on clock gate on ``clk_core``
whose enable is the synchronized isolation request. ``clk_core`` runs
whenever VDD is on. ``clk_reg`` may stop while no access is pending. After
it restarts, AON_STATUS returns the always-on state within the bound of
the Link Trainer Interface, section 3.1, counted from its first edge.

6.2 Resets
----------

Each reset is active low and asynchronous at its pin. Its minimum length
covers every synchronizer and handshake that it clears.

===============  ===============  ============================================
Reset            Minimum length   Clears
===============  ===============  ============================================
``rst_core_n``   8 clk_core       Always-on clk_core logic (tap store,
                                  ``pwr_done``, ``ff_valid``, ``fb_valid``,
                                  rates, the bridge's core half except the
                                  status handshake and the answer's error
                                  bit) and the switched domain.
``rst_reg_n``    4 clk_reg        Register port and both halves of the bridge
                                  handshake. The bridge's address and data
                                  holding registers have no reset.
``rst_trn_n``    8 clk_core       The switched domain. Always-on state keeps
                                  its value, ``ff_valid`` and
                                  ``stream_sent`` among it.
===============  ===============  ============================================

``rst_trn_n`` is synchronized on free-running ``clk_core`` for assertion
and release in three stages. Its second stage blocks writes into the tap
store, the rate registers and ``pwr_done``. Its third stage, ANDed with the
synchronized ``rst_core_n``, resets the switched domain. A trainer reset
therefore never tears a stored tap. ``rst_core_n`` asserts asynchronously
and releases after two ``clk_core`` edges. ``rst_reg_n`` asserts
asynchronously in the ``clk_reg`` half. The core half samples it on
free-running ``clk_core`` for assertion and release in two stages, and
that reset clears ``bridge_req`` synchronously. The address and data under
it, which the trainer registers read, are cleared by ``rst_core_n`` alone.
The request bit takes three ``clk_core`` stages, one more than the core
half's reset, so a request bit changed by the ``clk_reg`` half's reset is
never taken. The status handshake and the answer's error bit are
cleared by ``rst_reg_n`` alone, so the status copy runs on while
``rst_core_n`` is asserted. The register port accepts no request until the
first status copy after its release has been loaded, five ``clk_reg``
cycles after the release (six where a synchronizer resolves a cycle late).
When the core half leaves a reset of either kind, it takes the request bit
that it then sees as already served, so no access is repeated.

6.3 Modes
---------

=============  ==============  ============  ============
Mode           ``pwr_iso_en``  ``scan_en``   ``test_mode``
=============  ==============  ============  ============
trainer_on     0               0             0
trainer_off    1               0             0
scan_shift     0               1             1
=============  ==============  ============  ============

6.4 Power sequence
------------------

``pwr_iso_en`` drives the isolation clamps directly and reaches the
switched clock gate through a two-flop synchronizer on ``clk_core``, so
the gate opens after the clamps release and closes after they engage. The
synchronizer clears to open on ``rst_core_n``, so the switched flops are
clocked while the core reset holds them.

``pwr_done`` rises when three conditions hold: our feed-forward taps are
stored (``ff_valid``), the partner's stream has been stored with a good
check byte (``fb_valid``), and our own stream's check byte has been sent
(``stream_sent``). It is high from the third cycle after the partner's good
check byte is on ``rx_byte_data``, or from the second after our own check
byte is on ``tx_byte_data`` or our taps are stored (``ff_done``, TAPS
offset 54), whichever completes the set. ``pwr_done`` falls on every start
command and while the switched reset is asserted. A switched reset is
recorded until the next start, so after a restore ``pwr_done`` stays low
until a started pass completes. A later partner header clears ``fb_valid``
but not ``pwr_done``. ``ff_valid`` and ``fb_valid`` are cleared by a start
command and by ``rst_core_n``, and ``fb_valid`` also by the header of every
partner stream. A start in the cycle of ``ff_done`` leaves ``ff_valid``
clear until the new pass stores its taps.

Each end sends its stream once per pass. A start therefore needs a new
stream from the partner, and a retrain restarts both ends. A stream lost on
the link leaves ``pwr_done`` low, and the chip recovers by a retrain.

The power-down order is ``pwr_done`` high, ``pwr_iso_en`` high, then
VDD_TRN off with ``rst_trn_n`` low. Power-up restores VDD_TRN with
``rst_trn_n`` low and ``pwr_iso_en`` high, releases ``rst_trn_n``, then
``pwr_iso_en``.

The pilot is sent from the start command with unbroken phase until the
partner's stream has been stored with a good check byte, because the
partner may still be capturing it. ``tx_pilot_valid`` is low from the fifth
cycle after that check byte is on ``rx_byte_data``. The correlation
reference has its own sequence state.

6.5 Clock gating
----------------

Units that are idle for most of a pass, and the tap store after link-up,
take their clock through a latch-based gate (``clock_gate``, cell
``sg13g2_slgcp_1``). A gate passes the edges of the cycles in which its
enable was high before the edge. The flops behind a gate take their data on
every edge that it passes and have no hold multiplexer. Each gate is a cell
of its own domain, and each enable comes from flops on the gate's own clock,
through the clamps where it leaves the switched domain. The tap store's
bundle, half and tap gates also stand open while the core reset is
asserted and for the first edge after it, so that their flops are clocked
in reset like the others. A flop with an asynchronous set holds
that state, since a reset pin is never used as logic. The gates of release 2.1 are listed below.

=============================  =========  =========  ===================================  ==============================
Gate                           Domain     Clock      Enable                               Flops behind the gate
=============================  =========  =========  ===================================  ==============================
``u_trainer_clock_gate``       always-on  clk_core   synchronized isolation request       the switched domain
(power control)                                      (section 6.4)
Bundle gate, one a half        always-on  clk_core   incoming clamped write AND           48 one-hot select and 16 data
(``u_ff_bundle_gate``,                               ``write_enable``, OR reset flop      flops of the half's write
``u_fb_bundle_gate``)                                                                     bundle
Half gate, one a half          always-on  clk_core   (incoming clamped write OR           the 48 tap gates of the half
(``u_ff_half_gate``,                                 registered write bit) AND
``u_fb_half_gate``)                                  ``write_enable``, OR reset flop
Tap gate, one a tap (96)       always-on  half gate  select bit of the tap AND            the tap's 16 flops
(``g_tap[t].u_ff_tap_gate``,                         registered write bit, OR reset
``g_tap[t].u_fb_tap_gate``)                          flop
``u_status_hold_gate``         always-on  clk_core   status toggle equal to its           16 flops of the status hold
(register port)                                      acknowledge
``u_read_data_gate``           always-on  clk_core   bridge busy AND trainer answer       32 flops of the answer hold
(register port)
Lane gate, one a lane (14)     switched   trainer    ``wake`` OR ``drain``                388 flops: operand, product,
(``g_lane[l]``)                                                                           addend, accumulator, round and
                                                                                          result registers
Crossbar gate                  switched   trainer    ``busy``                             1,408 flops: bank address,
                                                                                          write data, delays, returned
                                                                                          words, lane read data
Pivot root gate                switched   trainer    ``take`` OR ``root_busy``            685 flops: transport, floor,
                                                                                          clamp, root stages 2 to 10,
                                                                                          ``rho_out``
Capture write gate             switched   trainer    ``hunting`` OR ``capturing``         32 flops of the write data
Capture stream gate            switched   trainer    ``read_valid[3]``                    52 flops of the stream sums
SNR gates (four)               switched   trainer    sample, square and word valid,       268 flops of squares, word
                                                     clear, ``finish_delay[4]``           sums, energies, scaled noise
Sequencer gate                 switched   trainer    ``go`` OR ``active``                 31 flops: offset, read
                                                                                          address, high byte, check
=============================  =========  =========  ===================================  ==============================

A lane's ``wake`` is registered in train_control with the lane's command.
It is set for every command that is not a NOP and for a NOP that carries
first or last, since such a NOP clears the accumulator of an idle lane in
the channel autocorrelation. ``drain`` holds the gate open while any stage
of the lane still holds a live command. The crossbar's ``busy`` is set one
cycle ahead from the fan-out requests and held while a read is in flight.
The pivot's root pipeline is open for a take and the twelve edges after it,
so the root reaches ``rho_out`` in the cycle in which the schedule
broadcasts it, and ``rho_out`` then holds until the next take.

The tap store's write bit of each half stays on free-running clk_core, so
it clears in the cycle after a write, and the half and tap gates close
with it. Every tap clock passes the half gate, which carries
``write_enable``, so the second stage of the trainer reset blocks a tap
write exactly as in section 6.2.

The cells that are never gated, and the reasons, are listed below.

==========================================  ============================================
Never gated                                 Reason
==========================================  ============================================
Write bit of each tap store half            must clear after the last write
Pivot broadcast stage (value, samples,      loads a new sample pair and window every
window, vector store and s2f registers)     cycle in correlation and carries tap 16
Synchronizer stages, handshake toggles      must follow their inputs in every cycle
``pwr_done``, power control's state, the    must follow the resets and events in every
reset synchronizers                         cycle
train_control's phase state                 runs the whole pass
Byte receiver, memory BIST                  take input at any time while the trainer
                                            is on, or run the whole memory test
Register port request holding registers     their load condition is a port input of the
                                            same edge; a registered condition would
                                            move every access by one clk_reg cycle
Register port status copy (clk_reg)         a gate open in reset would use the port
                                            reset as logic or load the copy one edge
                                            ahead of the handshake
Port registers of the tx byte stream        stay at the tree depth of the pilot's
                                            registers
SRAM clocks                                 a deselected SRAM draws no clock energy
                                            (0 pJ a cycle in the typical Liberty,
                                            against 26 to 38 pJ selected), so each SRAM
                                            is left to its select
==========================================  ============================================

The state of the gates during and after each reset is listed below. No
state that the table gives after a reset depends on a clock edge during the
reset.

=====================================  ====================================  ==========================================
Gates                                  While the reset is asserted           After release
=====================================  ====================================  ==========================================
Tap store half and tap gates           open (``rst_core_n``); a trainer      open for the first edge after
                                       reset leaves them closed              ``rst_core_n``, then closed until a
                                                                             write arrives
Tap store bundle gates                 open (``rst_core_n``); a trainer      open for the first edge after
                                       reset leaves them closed              ``rst_core_n``, then closed until a
                                                                             write arrives
Register port hold and read gates      follow their enables, whose flops     status hold open for the first copy,
                                       reset to the open or closed state     answer hold closed until an answer
Lane, crossbar and pivot root gates    open (switched reset sets ``drain``,  open for the first edge, then closed
                                       ``busy`` and ``root_busy``)           until their enable rises
Capture, SNR and sequencer gates       closed (their enable flops clear)     closed until their own condition
=====================================  ====================================  ==========================================

``scan_en`` holds every unit gate open, so the scan chains shift through
them. In capture, with ``scan_en`` low, the gates follow their enables, so
the enable cones are tested. ``test_mode`` opens only the switched domain's
gate in power control, as before. The always-on gates are cells on VDD. An
always-on gate whose enable comes from the switched domain takes it through
its clamp, so isolation closes it.

In the power-down order of section 6.4, ``pwr_iso_en`` rises after
``pwr_done``. The clamps then hold the tap store's inputs low, its write
bits clear on the next edge, and its bundle, half and tap gates stay closed
while the link runs. A partner stream that arrives after ``pwr_done`` still
writes feedback taps, and isolation that rises during such a write changes
the bundle gate's enable at any time in the cycle. The outcome is given in
the Link Trainer Interface, section 4.

7. Units
========

The units and their domains are listed below. Module names are the unit
names.

=====================  =========  ==========================================
Unit                   Domain     Function
=====================  =========  ==========================================
``lane``               switched   section 4.1, L instances
``crossbar``           switched   lane-to-bank network, no arbitration
``pivot``              switched   section 4.2 and the broadcast bus
``capture``            switched   capture writes and the correlation stream
``pilot_generator``    switched   our pilot and the 49-symbol lag window
``snr_estimator``      switched   section 2.6 and sigma2
``sequencer``          switched   outgoing byte stream
``byte_receiver``      switched   incoming byte stream
``train_control``      switched   phases and the command schedule
``trainer_registers``  switched   registers behind the bridge
``memory_bist``        switched   March C- through the BIST ports
``register_port``      always-on  request/acknowledge port and bridge
``tap_store``          always-on  1,536 tap flops
``power_control``      always-on  synchronizers, clock gate, pwr_done, rates
``isolation_clamp``    always-on  AND clamp, OR for active-low signals
=====================  =========  ==========================================

SRAMs, clock gates, synchronizers and clamps are instantiated only through
their wrappers (``sram_256x32``, ``clock_gate``, ``synchronizer``,
``isolation_clamp``).

8. Test
=======

Scan chains stay within one power domain and one clock. The always-on
domain has three chains (north tap store with the other always-on
``clk_core`` flops, south tap store, the ``clk_reg`` flops), and the
switched domain has 13 chains of at most 1,000 flops. ``test_mode`` holds
the switched domain's clock gate open and lets the reset pins drive the
flops directly. ``scan_en`` holds every unit clock gate open (section 6.5).
``scan_en`` keeps every SRAM deselected on both ports.

The March C- test runs on all 21 SRAMs at once through their BIST ports
with a solid and an inverted checkerboard background, started from
``CTRL.bist_start``. Its result is ``BIST_RESULT``.

9. RTL freeze
=============

The RTL is frozen at commit 3f4442e, the last change to ``rtl/``. The die
outline of the Floorplan document, section 1, was sized from the cell area
placed with this RTL. After the freeze, an RTL change needs a reason from a
sign-off report, a design review finding or a failing test, and the reason
is given in the commit that makes it.

Release 2.0 froze its RTL at commit 9f7c056. Release 2.1 opened the RTL
for clock gating alone, with the power target as the reason of every
change, and froze it at commit a3da520. Release 2.3 changed it only for
the defects of the Design Review, section 6, each with its failing test,
and froze it at commit 2233e6a. Release 2.4 changed the byte receiver and
the train control's pass count that it reads, for a partner stream that
pauses at a start (section 2.8), with its failing test, and froze the RTL
at commit a0746ad.
