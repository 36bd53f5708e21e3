.. ---------------------------------------------------------------------------
.. model.rst : reference model of the link trainer
.. ---------------------------------------------------------------------------

===============================
Link Trainer Reference Model
===============================

1. Design
=========

The reference model in ``model/`` computes a training pass bit-exactly from
the Link Trainer Specification, sections 2 to 5, and sets the figures that
the testbench checks the RTL against. It is written in Python 3.11 with the
standard library and numpy, and it has four parts.

========================  ===================================================
Module                    Content
========================  ===================================================
``link_trainer_model``    pilot, correlation, SNR and rate, pivot unit,
                          factorization, substitutions, equalizer, taps,
                          byte stream and byte receiver, in integers
``schedule``              every command of a pass, cycle by cycle, for a
                          given ``LANES`` and capture wait, and an executor
                          that runs the commands on data
``reference``             the same channel estimate and equalizer in
                          float64, and the error tables
``make_cases``            the testbench cases in ``tests/cases``
========================  ===================================================

The schedule is checked in two ways. Every cycle is searched for a second
access to one memory (16 banks, 4 capture memories and the vector store).
The executor then runs the pass with the datapath latencies of the
specification, section 5.2, and every memory word, lane result and pivot
output carries the name of the value in it. A read that finds another value than the one the algorithm
needs at that point stops the run, so the order of every read after its
last write is checked, and the taps and stream of the executed pass must
equal those of the model.

2. Normalization
================

The SNR estimator sets the shift ``e`` from the signal energy at the end of
round 0 of CORRELATE, long before the first SOLVE_FWD. The model applies it
as the specification gives it: the right-hand side of the first forward
substitution is the vector-store read of ``c[i]`` shifted left by ``e``
with saturation, ``sigma2`` is scaled by 4^e, and ``e`` is written to
``ff_shift`` with ``rx_rate`` at offset 0 of TAPS. The float reference
takes the same ``e``, so its taps are those of the same normalized channel.

The channel energy (the sum of ``hq[m]^2`` over all 48 taps, in Q2.22) lies
between 0.126 and 0.466 over the channel set of section 5 and the cases.
These channels are scaled to full range, so ``e`` is 0 or 1. A signal at one
eighth of the nominal amplitude gets ``e = 3`` and an energy of 0.314,
against 0.313 for the nominal channel.

3. Equalizer
============

The model forms ``A`` as FORM_A does. Each diagonal ``d`` is one running
sum that starts with ``s2f << 22`` for ``d = 0`` and adds
``hq[u-d] * hq[u]`` at step ``u``, and the rounded sum after every step is
the entry in row ``46 - u + d``, column ``46 - u``. The forward substitution
of the equalizer adds ``g[i] << 19``, so ``z`` and ``w8`` carry one eighth
of the taps and the right-hand side is never rounded.

Row 47 of ``A`` holds only ``s2f`` on its diagonal, because its sums are
empty. The pivot of column 47 is therefore exactly ``s2f``, and
``w8[47]`` is always 0. The pivot floor is ``max(D0 >> 12, 1024)`` and
``D0`` stays below 2^23, so the floor is at most 2,047. ``s2f`` is at
least 2^11, and every pivot of ``A`` is at least ``s2f`` because the rest
of ``A`` is a sum of outer products. No pivot of ``A`` therefore reaches
the floor, and every point of the channel set and every case passes, the
all-zero capture included. The heavier loading costs decision SNR where
``sigma2`` is below 2^11, at most 2.1 dB in float at 35 dB (pof).

4. Readings
===========

Where the specification leaves a point open, the model takes the reading
below. The cases depend on these readings.

================================  ===========================================
Point                             Reading in the model
================================  ===========================================
Capture writes                    issued the cycle after the pair is on the
                                  port
``e`` of a failed pass            computed by the estimator and given in the
                                  cases, but never written to ``ff_shift``
``e`` at the broadcast            the estimator's value is held from the end
                                  of CORRELATE round 0 to the end of the pass
``s2f`` at the broadcast          ``max(sigma2, 2048)``, held by the pivot
                                  unit from the end of CORRELATE round 0
Equalizer forward substitution    the formula of section 4.3 with
                                  ``g[i] << 19`` in place of ``rhs[i] << 22``
Q2.22 vectors                     ``w8`` is the stored value, ``w`` is never
                                  formed
FORM_A write cycle                exactly 11 cycles after the issue, while
                                  the result register holds that step
Unused lanes in FORM_A            no operation and no flags, like the
                                  unused lanes of FEEDBACK
Partner taps of a case            Q5.11 feedback taps of a model pass on the
                                  same channel at 25 dB
================================  ===========================================

5. Pass length
==============

The pass length for every ``LANES`` is listed below with the worst capture
wait of 512 cycles (the flagged pair on the port in cycle 513). The figures
come from ``python3 -m model.schedule --table``. The post-capture length
counts from the first cycle of CORRELATE to the check byte. The window is
the second FACTOR in cycles after the start of CORRELATE, and the duties in
it are counted at issue. The busy run is the longest stretch in it in which
every lane issues MSUB.

=====  ======  ============  ======  ======  =============  =====  =====  ====  =====
LANES  Pass    Post-capture  FACTOR  Solves  Window         Lane   Bank   Busy  Meets
                                                            duty   duty   run   24,000
=====  ======  ============  ======  ======  =============  =====  =====  ====  =====
6      29,369  27,831        7,908   3,048   16203..24110   0.438  0.164  42    no
7      26,908  25,370        7,028   3,048   14679..21706   0.422  0.185  41    no
8      24,867  23,329        6,356   3,048   13369..19724   0.409  0.204  40    no
9      23,919  22,381        5,856   3,078   12885..18740   0.394  0.222  39    yes
10     22,379  20,841        5,442   3,068   11831..17272   0.382  0.239  38    yes
11     21,771  20,233        5,112   3,096   11520..16631   0.369  0.254  37    yes
12     20,479  18,941        4,812   3,096   10593..15404   0.360  0.270  36    yes
13     20,078  18,540        4,600   3,108   10388..14987   0.347  0.282  35    yes
14     19,729  18,191        4,402   3,132   10209..14610   0.337  0.295  34    yes
=====  ======  ============  ======  ======  =============  =====  =====  ====  =====

FORM_A takes ``106 R`` cycles, 424 at ``LANES = 14``. The phases at
``LANES = 14``, the value chosen at the first synthesis, are listed below,
from ``python3 -m model.schedule --lanes 14 --wait 512``.

===========  ======  ======
Phase        Start   Length
===========  ======  ======
CAPTURE      0       1,538
CORRELATE    1,538   2,073
GRAM         3,611   119
FACTOR       3,730   4,402
SOLVE_FWD    8,132   1,188
SOLVE_BACK   9,320   1,944
COPY_H       11,264  59
FORM_A       11,323  424
FACTOR       11,747  4,402
SOLVE_FWD    16,149  1,188
SOLVE_BACK   17,337  1,944
FEEDBACK     19,281  288
TAPS         19,569  55
STREAM       19,624  105
===========  ======  ======

No memory is accessed twice in one cycle at any ``LANES`` from 6 to 14,
every read finds the value that it needs, and every pivot recursion takes
22 cycles. In FORM_A each lane reads only its own bank, on even offsets,
and the writes of one step go to consecutive rows, so to distinct banks, on
odd offsets.

6. Accuracy
===========

The reciprocal square root was compared with 2^28 / sqrt(d) for every
input from 1 to 2^23 - 1 (``python3 -m model.reference --rsqrt``). The
one Newton step lands at most 0.05 LSB above and 3.0e-5 below the exact
value. It lands above for 4,914 inputs, all of them d >= 2^22, because
``q = d >> 2`` truncates. The largest error below is 214 LSB at d = 1,040,
where ``rho`` is near its top, and at most 6.9 LSB for d of 2^20 and
above. The error scales every column of the
factor by the same small amount, so a solve with the Gram matrix is low
by about 4e-5 (178 LSB of 4.2 x 2^20 in ``tests/test_model.py``).

The taps were compared with a float64 MMSE-DFE of delay 46 on seven
channels at three SNRs (``python3 -m model.reference --table``). Each
channel is scaled so that its peak plus four noise deviations stays at
2,000, and no sample clips. The float equalizer forms the same matrix of
partial autocorrelations from its own channel estimate, with the same
shift ``e`` and the noise term floored at 2^11. max|w| is the largest float
feed-forward tap (16 is the top of Q5.11). Errors are in tap LSB (2^-11).
The decision SNR is that of the equalizer built from the taps, with the
feed-forward taps multiplied by 2^e and the feedback taps cancelling every
post-cursor. The float column uses the unrounded float64 taps. The results
are listed below.

==========  ===  =  ======  ======  =======  ======  ========  ========  ========  =====  =========  =========
Channel     SNR  e  Energy  s2f     cond(A)  max|w|  ff error  ff rel.   fb error  w sat  SNR fixed  SNR float
==========  ===  =  ======  ======  =======  ======  ========  ========  ========  =====  =========  =========
mild        15   0  0.213   28,829  63       2.23    0.6       4.4e-4    0.5       0      14.27      14.27
mild        25   0  0.355   4,527   648      1.79    0.5       2.2e-4    0.5       0      24.26      24.26
mild        35   0  0.436   2,048   1,767    1.62    3.1       9.7e-4    1.7       0      34.24      34.25
moderate    15   0  0.199   26,968  69       2.38    0.5       4.0e-4    0.5       0      14.02      14.02
moderate    25   0  0.326   4,153   714      1.93    0.4       1.9e-4    0.7       0      24.00      24.00
moderate    35   0  0.396   2,048   1,774    1.76    0.4       1.3e-4    0.5       0      33.96      33.98
pof         15   1  0.386   52,474  180      2.49    0.6       3.7e-4    0.5       0      7.81       7.81
pof         25   0  0.135   2,048   1,589    5.98    1.2       2.6e-4    0.5       0      15.99      15.99
pof         35   0  0.152   2,048   1,814    5.68    3.4       5.0e-4    0.5       0      23.40      23.39
steep       15   1  0.191   26,032  396      2.80    0.9       3.0e-4    0.5       0      2.27       2.27
steep       25   1  0.240   3,059   4,206    6.89    7.3       8.8e-4    0.9       0      6.84       6.84
steep       35   1  0.261   2,048   6,866    8.12    7.3       9.7e-4    1.2       0      10.35      10.35
long_tail   15   1  0.207   28,095  312      2.68    0.5       3.8e-4    0.5       0      12.68      12.68
long_tail   25   1  0.261   3,336   3,299    2.52    1.8       3.9e-4    0.8       0      22.65      22.66
long_tail   35   1  0.285   2,048   5,900    2.41    0.4       1.4e-4    0.5       0      32.64      32.64
reflection  15   1  0.365   49,520  153      2.21    0.5       4.1e-4    0.5       0      11.55      11.55
reflection  25   0  0.126   2,048   1,261    4.20    2.7       3.9e-4    1.1       0      21.31      21.31
reflection  35   0  0.142   2,048   1,437    3.96    0.6       2.3e-4    0.6       0      30.99      30.99
random      15   0  0.199   26,745  45       2.23    0.5       4.4e-4    0.5       0      14.65      14.65
random      25   0  0.323   4,108   475      1.80    0.4       3.1e-4    0.5       0      24.64      24.64
random      35   0  0.391   2,048   1,155    1.64    0.4       3.1e-4    0.5       0      34.60      34.63
==========  ===  =  ======  ======  =======  ======  ========  ========  ========  =====  =========  =========

The pass completes at every point. The fixed-point taps are within 7.3 LSB
of float, and the decision SNR equals the float one to 0.03 dB. The largest
float tap is 8.12 (steep at 35 dB), so no tap saturates at 16 in any point
of the set. The tap error is largest where ``A`` is worst conditioned
(steep at 25 and 35 dB), and it is there a relative error of 9.7e-4.

7. Checks
=========

``python3 -m pytest tests/test_model.py`` runs the checks below in about
15 seconds.

=======================================  =====================================
Check                                    Pass condition
=======================================  =====================================
Pilot                                    period 1,023, 512 bits of each value
Reciprocal square root                   relative error below 3.1e-5, no
                                         result more than 0.5 LSB above the
                                         exact value
Gram and equalizer solves                within 8e-5 of float, nominal taps
                                         within 2 LSB
Equalizer matrix                         each entry within 0.5 LSB of its
                                         float partial sum, row 47 holds only
                                         ``s2f``, ``w8[47]`` is 0
Noise floor and target                   ``s2f`` at the floor, the one-eighth
                                         target gives ``w / 8`` to 16 LSB
Passes                                   every point of the channel set and
                                         the all-zero capture pass, the latter
                                         with zero taps
Normalization shift                      ``e`` and ``sigma2`` at the edges of
                                         the rule, saturation of ``cn``
Channel energy                           in [1/8, 1/2) over the channel set,
                                         the nominal and the weak-signal case
Byte receiver                            good, corrupt and bad-rate streams,
                                         a header clears ``fb_valid``
Schedule, ``LANES`` 6 to 14              one access per memory per cycle,
                                         every read finds its value, executed
                                         taps equal the model, 14 phases
FORM_A port pattern                      bank reads on even and writes on odd
                                         offsets, 1,176 writes
Schedule checker                         fails on a row broadcast from its own
                                         bank, an early SCALE and an early
                                         FORM_A write, and the executed taps
                                         differ from the model when the solve
                                         is not shifted or the target is not
                                         taken at one eighth
Cases                                    regenerate identically
=======================================  =====================================
