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

Over the channel set of section 5 the shift puts ``r(0)`` between 0.126
and 0.436. These channels are scaled to full range, so ``e`` is 0 or 1. A
signal at one eighth of the nominal amplitude gets ``e = 3`` and reaches
``r(0)`` = 0.314, against 0.313 for the nominal channel. Without the shift
its ``r(0)`` would be 0.0049 and three feed-forward taps would saturate.

The pivot floor is ``max(D0 >> 12, 1024)``. ``D0`` is 2^22 for the Gram
matrix and below 2^21 for a normalized equalizer matrix, so the floor is
1,024 in both. Every pivot input is therefore at least 1,024, and ``rho``
stays at or below 8,388,416, under the top of Q7.17.

3. Readings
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
================================  ===========================================

4. Pass length
==============

The pass length for every ``LANES`` is listed below with the worst capture
wait of 512 cycles (the flagged pair on the port in cycle 513). The figures
come from ``python3 -m model.schedule --table``. The post-capture length
counts from the first cycle of CORRELATE to the check byte. The window is
the second FACTOR in cycles after the start of CORRELATE. The busy run is
the longest stretch in it in which every lane issues MSUB.

=====  ======  ============  ======  ======  =============  =====  =====  ====  =====
LANES  Pass    Post-capture  FACTOR  Solves  Window         Lane   Bank   Busy  Meets
                                                            duty   duty   run   24,000
=====  ======  ============  ======  ======  =============  =====  =====  ====  =====
6      29,264  27,726        7,908   3,048   16098..24005   0.438  0.164  42    no
7      26,825  25,287        7,028   3,048   14596..21623   0.422  0.185  41    no
8      24,810  23,272        6,356   3,048   13312..19667   0.409  0.204  40    no
9      23,853  22,315        5,856   3,078   12819..18674   0.394  0.222  39    yes
10     22,344  20,806        5,442   3,068   11796..17237   0.382  0.239  38    yes
11     21,731  20,193        5,112   3,096   11480..16591   0.369  0.254  37    yes
12     20,470  18,932        4,812   3,096   10584..15395   0.360  0.270  36    yes
13     20,067  18,529        4,600   3,108   10377..14976   0.347  0.282  35    yes
14     19,716  18,178        4,402   3,132   10196..14597   0.337  0.295  34    yes
=====  ======  ============  ======  ======  =============  =====  =====  ====  =====

The phases at ``LANES = 14``, the value chosen at the first synthesis, are
listed below, from ``python3 -m model.schedule --lanes 14 --wait 512``.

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
AUTOCORR     11,323  288
FORM_A       11,611  123
FACTOR       11,734  4,402
SOLVE_FWD    16,136  1,188
SOLVE_BACK   17,324  1,944
FEEDBACK     19,268  288
TAPS         19,556  55
STREAM       19,611  105
===========  ======  ======

No memory is accessed twice in one cycle at any ``LANES`` from 6 to 14, and
every pivot recursion takes 22 cycles.

5. Accuracy
===========

The reciprocal square root was compared with 2^28 / sqrt(d) for every
input from 1 to 2^23 - 1 (``python3 -m model.reference --rsqrt``). The
one Newton step always lands below the exact value, by at most 3.0e-5 of
it. That is 214 LSB at d = 1,040, where ``rho`` is near its top, and at
most 6.9 LSB for d of 2^20 and above. The error scales every column of the
factor by the same small amount, so a solve with the Gram matrix is low
by about 4e-5 (178 LSB of 4.2 x 2^20 in ``tests/test_model.py``).

The taps were compared with float64 on seven channels at three SNRs
(``python3 -m model.reference --table``). Each channel is scaled so that
its peak plus four noise deviations stays at 2,000, and no sample clips.
The float equalizer uses the same shift ``e`` as the model, and max|w| is
the largest float feed-forward tap of the normalized channel. Errors are in
tap LSB (2^-14). The decision SNR is that of the equalizer built from the
taps, with the feed-forward taps multiplied by 2^e and the feedback taps
cancelling the post-cursors. The results are listed below.

==========  ===  =  =====  =======  ======  ========  ========  ========  =====  =========  =========
Channel     SNR  e  r(0)   cond(A)  max|w|  ff error  ff rel.   fb error  w sat  SNR fixed  SNR float
==========  ===  =  =====  =======  ======  ========  ========  ========  =====  =========  =========
mild        15   0  0.213  5        2.29    4,751     1.3e-1    588.5     1      13.39      13.67
mild        25   0  0.355  5        1.84    0.7       6.7e-5    0.6       0      23.68      23.68
mild        35   0  0.436  5        1.67    0.8       4.5e-5    0.5       0      33.65      33.65
moderate    15   0  0.199  7        2.36    5,916     1.5e-1    979.4     1      12.52      13.19
moderate    25   0  0.326  6        1.93    0.7       5.8e-5    0.5       0      23.18      23.18
moderate    35   0  0.396  6        1.76    1.4       5.9e-5    0.5       0      33.14      33.14
pof         15   1  0.386  147      2.41    7,893     2.0e-1    729.4     1      3.05       3.47
pof         25   0  0.135  828      9.81    163,579   9.5e-1    3,300.0   3      -2.40      9.12
pof         35   0  0.152  1,076    11.17   181,391   9.4e-1    3,126.6   3      -0.97      17.84
steep       15   1  0.191  406      1.21    2.7       1.3e-4    0.5       0      -2.73      -2.73
steep       25   1  0.240  4,322    4.71    78,381    9.5e-1    2,762.0   8      -5.31      -0.16
steep       35   1  0.261  13,484   10.73   142,984   9.9e-1    2,318.8   8      -4.45      2.22
long_tail   15   1  0.207  28       2.60    9,753     2.2e-1    492.0     1      10.53      11.67
long_tail   25   1  0.261  27       2.45    7,442     1.8e-1    375.3     1      17.56      21.42
long_tail   35   1  0.285  27       2.36    5,907     1.5e-1    312.6     1      21.78      29.32
reflection  15   1  0.365  61       1.80    0.6       5.5e-5    0.5       0      9.25       9.25
reflection  25   0  0.126  77       3.52    24,977    4.6e-1    1,401.4   2      9.67       17.66
reflection  35   0  0.142  81       3.37    22,367    4.3e-1    1,313.1   2      10.73      22.31
random      15   0  0.199  4        2.18    2,901     8.3e-2    286.5     1      14.34      14.47
random      25   0  0.323  5        1.76    1.0       7.1e-5    0.5       0      23.87      23.87
random      35   0  0.391  5        1.60    1.1       8.4e-5    0.5       0      30.54      30.54
==========  ===  =  =====  =======  ======  ========  ========  ========  =====  =========  =========

Where the float feed-forward taps stay inside the Q2.22 range (max|w|
below 2), the fixed-point taps are within 2.7 LSB of float and the decision
SNR equals the float one to 0.01 dB. This includes steep and reflection at
15 dB, which reach the range with ``e = 1``. Where max|w| is 2 or more,
the taps saturate and the fixed-point equalizer no longer follows the float
one. That is the case for every SNR of pof and long_tail, for steep and
reflection at 25 and 35 dB, and for mild, moderate and random at 15 dB.

Because ``w`` scales as 2^-e, a larger shift shrinks the taps. With ``e``
chosen for ``r(0)`` in [1/4, 1) (``(33 - msb(sig)) >> 1``) reflection,
mild, moderate, random and long_tail at 15 dB no longer saturate, but pof
at every SNR, steep at 25 and 35 dB and long_tail at 25 and 35 dB still
need taps of 2.36 to 10.73. For those channels it is the Q2.14 tap format,
and not the signal level or the rounding, that limits the equalizer.

6. Checks
=========

``python3 -m pytest tests/test_model.py`` runs the checks below in about
15 seconds.

=======================================  =====================================
Check                                    Pass condition
=======================================  =====================================
Pilot                                    period 1,023, 512 bits of each value
Reciprocal square root                   relative error below 3.1e-5, never
                                         above the exact value
Gram and equalizer solves                within 8e-5 of float, nominal taps
                                         within 2 LSB
Normalization shift                      ``e`` and ``sigma2`` at the edges of
                                         the rule, saturation of ``cn``
Channel energy                           ``r(0)`` in [1/8, 1/2) over the
                                         channel set, the nominal and the
                                         weak-signal case
Byte receiver                            good, corrupt and bad-rate streams
Schedule, ``LANES`` 6 to 14              one access per memory per cycle,
                                         every read finds its value, executed
                                         taps equal the model
Schedule checker                         fails on a row broadcast from its own
                                         bank and on an early SCALE, and the
                                         executed taps differ from the model
                                         when the solve is not shifted
Cases                                    regenerate identically
=======================================  =====================================
