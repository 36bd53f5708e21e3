.. ---------------------------------------------------------------------------
.. integration.rst : hand-off of the link trainer macro to the chip
.. ---------------------------------------------------------------------------

==============================
Link Trainer Integration Notes
==============================

The link trainer is handed to the chip as one flat hard macro,
``link_trainer``, in IHP SG13G2. It sits in a 4:1 strip between the receive
DSP on its north edge and the transmit DSP on its south edge, runs at
172 MHz (clk_core at 5.80 ns, release 2.0) and holds 21 SRAMs. The same
layout also meets the specification's 155 MHz (6.45 ns). Its trainer logic and all SRAMs are on VDD_TRN,
which the chip's power controller switches off after link-up, and the taps,
rates and register port stay on VDD. The block draws on Metal1 to
TopMetal1 and takes its supplies from the chip's TopMetal2 grid through
15 TopMetal1 pads.

Release 2.0's layout is run 18, rebuilt by the whole sign-off of commit
dd948f2 (record of run 18). It keeps the outline, pins, pin order, pads and
grid of releases 1.0 to 1.2, so the figures of sections 1, 2 and 4 that
name earlier runs (run 10's final DEF, the sign-off of run 10 at commit
a620a15 or the closing sign-off of run 11, record of run 12) hold for it
too. Release 2.0.1 is the same layout and views, rebuilt by the whole
sign-off of commit 638276d with the same checksums (record of run 19); only
the testbench changed. The design is not signed off: that run ended open on
the mutant score alone, 25 of 30 over all modules against the bar of 26
(Verification document, section 7.5).

Release 2.1 is the same outline, pins, pin order, pads and grid with clock
gates on every unit that idles (Link Trainer Specification, section 6.5).
Its layout is run 21, built by the whole sign-off of commit 9949e63 and
rebuilt with the same checksums by that of commit 643b515 (records of runs
21 and 22). It draws 150.9 mW in the factorization window and
2.166 mW on VDD after link-up (section 3.4).

Release 2.2 is release 2.1's RTL with the TopMetal1 strap through each
VDD_TRN and VSS pad widened from 10 to 30 um, so that every supply item
stays within the kit's current limit at 125 C (section 3.5). Outline,
pins, pin order and pads are unchanged. Its layout is run 24, the whole
sign-off of commit 800467e, rebuilt with the same checksums by that of
commit a485a0e (records of runs 23 to 25). It draws 151.5 mW
in the window and 2.181 mW on VDD after link-up.

Release 2.3 is release 2.2's outline, pins, pin order, pads and grid with
six mends of the RTL (Link Trainer Design Review, section 6). Its layout
is run 27, the whole sign-off of commit 663d971. It draws 151.9 mW in the
window and 2.364 mW on VDD after link-up. Every trainer register access
takes one more ``clk_core`` cycle than in 2.2, and the register port
takes its first access five ``clk_reg`` cycles after ``rst_reg_n`` is
released, against two. Its power, drop and the current of each pad are
given in sections 3.4 and 3.5; the other figures below name the run that
made them.

Release 2.4 is release 2.3's outline, pins, pin order, pads, grid and
register timing with the byte receiver's rule for a partner stream in
progress at a start (Link Trainer Specification, section 2.8). Its layout
is run 30, the whole sign-off of commit 110eed9. It draws 152.2 mW in the
window and 2.274 mW on VDD after link-up. A chip takes it in place of 2.3
with new views and masks and no other change.

Release 2.4.1 is release 2.4 with the switched region's Metal5 straps
3 um wide (Floorplan, section 5), since release 2.4's layout carried one
Metal1 rail of VDD_TRN over its current limit with every unit at its
busiest. Its layout is run 31, the whole sign-off of commit c8456b9. It
draws 153.0 mW in the window and 2.285 mW on VDD after link-up, and every
supply item stays within its limit at 125 C (worst 0.747). A chip takes
it in place of 2.4 with new views and masks and no other change; the
figures of sections 3.4 and 3.5 are those of release 2.4.1 where a column
or sentence names it.

1. Outline and pins
===================

The die is 4,435.20 x 1,126.44 um (4,995,987 um2) with its origin at the
south-west corner, and the core lies 10.08 um inside it in x and 11.34 um
in y (Floorplan, section 1). Nothing is drawn above TopMetal1.

The signal pins of run 10's final DEF are summarized below by edge. North
and south pins are 0.2 x 0.72 um on Metal2, west pins 0.72 x 0.2 um on
Metal3, each at the die edge. The east edge has no pin.

=======  =====  =========  ================================  =========================
Edge     Pins   Layer      Ports                             Place (die, um)
=======  =====  =========  ================================  =========================
North    804    Metal2     ``rx_smp_*``, ``rx_byte_*``       x 550.08 to 699.84
                           ``clk_core``                      x 2,217.60
                           ``ff_tap[0]`` to ``ff_tap[767]``  x 730.08 to 4,405.44
South    780    Metal2     ``tx_pilot_*``, ``tx_byte_*``     x 570.24 to 680.16
                           ``fb_tap[0]`` to ``fb_tap[767]``  x 730.08 to 4,405.44
West     120    Metal3     ``reg_*``, ``pwr_*``, ``rst_*``,  y 1,056.30 down to 70.14
                           ``clk_reg``, ``scan_en``,
                           ``test_mode``, ``scan_in``,
                           ``scan_out``
East     0
=======  =====  =========  ================================  =========================

The place of every pin is given in ``pin_order.txt``, which ``make views``
writes from the final DEF. It lists each edge from west to east or from
south to north. The ports, their directions and their budgets are those of
the Link Trainer Interface, section 1, where every input is driven by a
``sg13g2_buf_4`` and every output drives 20 fF.

2. Supply pads and drop points
==============================

The only supply pins are 15 pads of 10 x 20 um on TopMetal1, five for each
of VDD, VDD_TRN and VSS. They stand at the five sites where the chip's
TopMetal2 grid drops onto the block, x_k = (2k+1)/10 of the die width for
k = 0 to 4. At each site the VDD_TRN pad is centred on x_k at half the die
height, VDD is offset by 40 um west and 60 um south, and VSS by 40 um east
and 60 um north (Floorplan, section 5). The pad centres of run 10's final
DEF are listed below in die coordinates.

=========  ========  ========  ========  ========  ========  ========
Rail       y (um)    k = 0     k = 1     k = 2     k = 3     k = 4
=========  ========  ========  ========  ========  ========  ========
VDD        503.22    403.52    1,290.56  2,177.60  3,064.64  3,951.68
VDD_TRN    563.22    443.52    1,330.56  2,217.60  3,104.64  3,991.68
VSS        623.22    483.52    1,370.56  2,257.60  3,144.64  4,031.68
=========  ========  ========  ========  ========  ========  ========

The chip's five TopMetal2 drop points of each rail must land on that
rail's five pads, through TopVia2 placed inside the pad. Under the kit's
TopVia2 rules TV2.a to TV2.c (SG13G2 Layout Rules, section 5.24) a pad
holds an array of at most 5 x 10 vias. TopVia2 should land on the pads
only. TopMetal1 straps of all three rails cross the block from south to
north (Floorplan, section 5), so a via elsewhere can meet another rail's
strap and short the rails, and the figures of section 3 assume that the
current enters at the pads.

3. Supply current and drop
==========================

3.1 Sign-off window
-------------------

Release 2.0 runs clk_core at 5.80 ns, so its window draws 204.9 mW at the
typical corner, and its whole sign-off (run 18) gave drops of 0.66 % on
VDD, 0.55 % on VDD_TRN and 0.59 % on VSS against the limit of 1.6 %. The
split by rail and pad below is that of run 10 at 155 MHz and was not
derived again for release 2.0. Each current scales with its rail's power.

The sign-off of run 10 solved the static drop of each rail at the power of
the equalizer factorization window, 181.2 mW at the typical corner
(1.20 V, 25 C) with activity from the workload run. The supplies were held
ideal at the 15 pads, so the figures are the block's own drop from its
pads. The power of the cells on each rail, its current at 1.2 V and the
worst drop are listed below.

=========  ==========  ============  ================  ======================================
Rail       Power (mW)  Current (mA)  Worst drop        Place of the worst drop (die, um)
=========  ==========  ============  ================  ======================================
VDD        17.65       14.71         7.50 mV, 0.63 %   (78.3, 711.1), register port flop
VDD_TRN    163.53      136.28        6.96 mV, 0.58 %   (2,758.1, 339.7), crossbar flop
VSS        181.18      150.98        7.88 mV, 0.66 %   (2,771.4, 207.5), clock tree buffer
=========  ==========  ============  ================  ======================================

The current that enters each pad is given below. It is the sum of the
branch currents that leave the pad in the grid solution of the same
sign-off run (its current file for each rail), and the pads of each rail
add up to the current above.

====  ============  =========  =============  =========
k     x_k (um)      VDD (mA)   VDD_TRN (mA)   VSS (mA)
====  ============  =========  =============  =========
0     443.52        3.21       22.06          26.77
1     1,330.56      3.22       28.28          31.64
2     2,217.60      3.08       29.25          32.27
3     3,104.64      2.72       28.84          31.16
4     3,991.68      2.47       27.87          29.14
====  ============  =========  =============  =========

3.2 All lanes and banks busy
----------------------------

The factorization schedule keeps the lanes busy about a third of the time
in the window, so the window is not the all-busy case that the
specification's limit names (Link Trainer Design Review, finding R13).
``check-ir-allbusy`` therefore solves the routed grid with all 14 lanes,
the 16 matrix banks, the crossbar and the pivot unit at the toggle rate of
each one's busiest 1,024-cycle stretch of the workload at once, and at
1.25 times that power (Layout Sign-off Checks, section 5). VDD carries no
lane or bank, so its power is the window's. The figures of that check in
the closing sign-off of run 11 are listed below. They rest on typical SRAM
power and are estimates.

=========  ==========  ==========  ==========  ==================  ==============================
Rail       All busy    1.25 times  Current at  Worst drop at       Place of the worst drop
           (mW)        (mW)        1.2 V (mA)  1.25 times          (die, um)
=========  ==========  ==========  ==========  ==================  ==============================
VDD        17.7        22.1        18.4        9.47 mV, 0.79 %     (86.9, 582.5), isolation clamp
VDD_TRN    268.8       336.0       280.0       17.86 mV, 1.49 %    (1,853.8, 643.1), lane 13
VSS        286.7       358.3       298.6       18.46 mV, 1.54 %    (1,830.8, 639.2), lane 13
=========  ==========  ==========  ==========  ==================  ==============================

Over stretches of 256 cycles the banks, the crossbar and the pivot unit
burst higher, and VDD_TRN then reached 1.82 % on run 11 (2.25 % with the
router's solver). Run 14 draws the switched region's Metal5 straps at half
the pitch, and there the 256-cycle case gives 0.77, 1.43 and 1.49 % on
VDD, VDD_TRN and VSS, and the 1,024-cycle case 0.77, 0.97 and 1.06 %
(Link Trainer Design Review, finding R13). The chip should allow for the
256-cycle figure on VDD_TRN.

In release 2.0 at 5.80 ns (run 18) the all-busy power is 361.7 mW over
1,024 cycles and the check solves 1.25 times its busiest stretches, as
listed below. These figures too rest on typical SRAM power.

=========  ===========  ===========  ==================  ==================
Rail       1.25 times,  1.25 times,  Worst drop,         Worst drop,
           1,024 (mW)   256 (mW)     1,024 cycles        256 cycles
=========  ===========  ===========  ==================  ==================
VDD        24.3         24.3         9.94 mV, 0.83 %     9.94 mV, 0.83 %
VDD_TRN    428          558          16.50 mV, 1.38 %    21.05 mV, 1.75 %
VSS        452          582          17.00 mV, 1.42 %    21.12 mV, 1.76 %
=========  ===========  ===========  ==================  ==================

The 256-cycle case leaves the chip grid 0.25 % (3 mV) on VDD_TRN.

3.3 Share of the drop
---------------------

The specification allows a static drop of 2 % at 1.25 times the all-busy
power. The table below is of run 11 at 155 MHz. For release 2.0 the block
takes 0.83, 1.38 and 1.42 % over 1,024 cycles (section 3.2), which leaves
the chip grid 1.17 %, 0.62 % and 0.58 % on VDD, VDD_TRN and VSS. The chip grid's drop from its supply down to the pads, TopVia2
included, adds to the block's drop from the pads. The block's share at
1.25 times the all-busy power and what it leaves to the chip grid at
1.2 V are listed below.

=========  =============  =====================  ==========================
Rail       Current (mA)   Block drop             Left to the chip grid
=========  =============  =====================  ==========================
VDD        18.4           0.79 %, 9.5 mV         1.21 %, 14.5 mV
VDD_TRN    280.0          1.49 %, 17.9 mV        0.51 %, 6.1 mV
VSS        298.6          1.54 %, 18.5 mV        0.46 %, 5.5 mV
=========  =============  =====================  ==========================


3.4 Power budget of releases 2.1 to 2.4.1
-----------------------------------------

The chip's power budget should take the figures below for release 2.4.1
at 5.80 ns, at the typical corner with the activity of the workload run,
from run 31's layout. Those of releases 2.4 (run 30), 2.3 (run 27), 2.2
(run 24), 2.1 (run 21) and 2.0.1 at the same period are given beside
them.

==================================  ============  ============  ============  ============  ============  ============  ====================================
Case                                2.0.1 (mW)    2.1 (mW)      2.2 (mW)      2.3 (mW)      2.4 (mW)      2.4.1 (mW)    Source
==================================  ============  ============  ============  ============  ============  ============  ====================================
Factorization window, both rails    204.9         150.9         151.5         151.9         152.2         153.0         sign-off power, ``power_mw``
Window, VDD / VDD_TRN               19.5 / 185.5  2.3 / 148.6   2.3 / 149.0   2.45 / 149.0  2.37 / 150.0  2.38 / 151.0  ``make power-by-unit`` (2.2 to 2.4.1:
                                                                                                                        the sign-off IR run)
VDD after link-up (VDD_TRN off,     18.778        2.166         2.181         2.364         2.274         2.285         ``check-aon-power``
isolation on, both clocks running)
All busy, 1.25 times, 1,024 cycles  452           357           359           359           360           362           ``check-ir-allbusy``, every gate of a
                                                                                                                        busy unit held open
All busy, 1.25 times, 256 cycles    582           464           467           467           468           471           ``check-ir-allbusy``
Random scan shift at 40 ns          -             -             63.6          63.1          63.6          64.3          ``check-em``
==================================  ============  ============  ============  ============  ============  ============  ====================================

The window's power by kind in release 2.4.1 is clock 33.4, sequential
72.3, combinational 22.1 and macro 25.1 mW (release 2.4: 33.2, 72.2, 21.5
and 25.1), against 41.3, 112.4, 26.1 and
25.1 mW in release 2.0.1. After link-up the always-on clock tree above the tap store's gates
draws 1.3 mW, the register port's free-running handshake and request
registers 0.7 mW and power control 0.2 mW; the tap store's 1,536 flops take
no clock edge. The SRAMs' power rests on typical SRAM models, so the macro
and all-busy figures are estimates.

The drops of runs 21 (release 2.1) and 24 (release 2.2) are listed below.
The window's are the sign-off command's at the window's power; the
all-busy case holds every gate of a busy lane, the crossbar and the pivot
unit open in every cycle, since the window's gated clock power would
understate it (Design Review, finding C5). The 30 um pad straps of release
2.2 cut the all-busy drops on VDD_TRN and VSS by about a third.

=========  ================  =====================  =====================  ============
Rail       Window            All busy, 1,024        All busy, 256          Scan shift
           (2.1 / 2.2)       (2.1 / 2.2)            (2.1 / 2.2)            (2.2)
=========  ================  =====================  =====================  ============
VDD        0.37 / 0.37 %     0.46 / 0.46 %          0.46 / 0.46 %          0.22 %
VDD_TRN    0.50 / 0.34 %     1.05 / 0.65 %          1.48 / 0.93 %          0.10 %
VSS        0.48 / 0.32 %     1.08 / 0.66 %          1.44 / 0.93 %          0.12 %
=========  ================  =====================  =====================  ============

3.5 Current per pad and current density
---------------------------------------

The current of each pad in release 2.4.1 is listed below in mA, from
``check-em`` on run 31's layout (Layout Sign-off Checks, section 11). It
is the sum of the currents that leave the pad's TopMetal1 nodes in each
grid solution: the sign-off window, the two all-busy cases at 1.25 times
their power, random scan shift at 40 ns and the always-on grid after
link-up (VDD_TRN off). The all-busy and window currents rest on typical
SRAM power and are estimates. The chip's TopMetal2 and its TopVia2 cuts
onto each pad must carry the largest of them.

==========  =========  ======  =========  ========  ==========  =============
Pad         x (um)     Window  All busy,  All busy  Scan shift  After link-up
                               1,024      256
==========  =========  ======  =========  ========  ==========  =============
VDD 0       403.52     1.115   1.399      1.399     1.139       1.077
VDD 1       1,290.56   0.478   0.599      0.599     1.336       0.453
VDD 2       2,177.60   0.317   0.397      0.397     1.279       0.303
VDD 3       3,064.64   0.060   0.077      0.077     1.029       0.058
VDD 4       3,951.68   0.013   0.017      0.017     0.923       0.013
VDD_TRN 0   443.52     19.205  34.313     41.530    7.770       off
VDD_TRN 1   1,330.56   27.058  61.678     79.829    10.215      off
VDD_TRN 2   2,217.60   28.814  64.775     90.635    10.635      off
VDD_TRN 3   3,104.64   26.863  69.113     94.491    10.397      off
VDD_TRN 4   3,991.68   23.499  69.590     83.671    8.849       off
VSS 0       483.52     21.257  37.822     45.627    9.431       1.102
VSS 1       1,370.56   27.763  62.899     81.315    11.576      0.453
VSS 2       2,257.60   29.044  64.868     91.156    11.889      0.264
VSS 3       3,144.64   26.582  69.100     93.650    11.294      0.068
VSS 4       4,031.68   22.761  67.257     80.912    9.377       0.019
==========  =========  ======  =========  ========  ==========  =============

The TopVia2 cuts that each pad needs for its largest current are given
below, at the kit's limit of 10 mA a via, which holds for 11 years at
105 C (SG13G2 Process Specification, section 2.15), and at 5.0 mA, the
block's reading of that limit at 125 C (Layout Sign-off Checks, section
11.1). No margin is added: the chip adds its own. A pad holds 50 cuts.

=========  ===========  ==================  ==================
Rail       Largest      Cuts at 10 mA       Cuts at 5.0 mA
           (mA)         (105 C)             (125 C)
=========  ===========  ==================  ==================
VDD        1.40         1 at every pad      1 at every pad
VDD_TRN    94.49        5, 8, 10, 10, 9     9, 16, 19, 19, 17
VSS        93.65        5, 9, 10, 10, 9     10, 17, 19, 19, 17
=========  ===========  ==================  ==================

Inside the block every supply item of release 2.4.1 stays within the
limit at 125 C in every case. The worst is a Metal1 rail of VDD_TRN at
(2,069, 552) um at 0.747 of its limit with every unit at its busiest 256
cycles (an estimate), then a Metal5 strap of VSS beside its pad at 0.714
in the same case, 0.663 over 1,024 cycles, 0.394 in the window and 0.236
after link-up. Release 2.4's layout carried 1.063 on a Metal1 rail of
VDD_TRN in the 256-cycle case; the switched region's Metal5 straps are
3 um wide from release 2.4.1, the VDD_TRN and VSS TopMetal1 straps
through the pads 30 um wide from release 2.2 (Floorplan, section 5), and
the pads and their positions are release 2.1's.

4. TopMetal2 over the block
===========================

The block draws no shape on TopMetal2. ``check-topmetal2`` found none in
the GDS or the DEF of run 10, and the routing check of its sign-off found
no net above TopMetal1. The whole area of the block is therefore open to
the chip's TopMetal2, and the block asks no TopMetal2 keep-out of its own.

The chip's TopMetal2 lines over the block must keep the kit's spacing among
themselves. TM2.b asks 2.0 um. TM2.bR (SG13G2 Layout Rules, section 5.25)
asks 5.0 um between two lines where one is wider than 5.0 um and they run
side by side for more than 50 um, and this rule holds for supply lines too.
The pads of one site are 40 um apart in x, centre to centre. Two parallel
drop lines centred on neighbouring pads that run together for more than
50 um may therefore be at most 70 um wide together (35 um each at equal
widths), so that 5 um remain between them.

5. Clocks and resets
====================

5.1 Clocks
----------

The two clocks are asynchronous to each other. The switched domain runs on
``trainer_clk``, the output of an always-on clock gate in the north band
under ``clk_core`` (Link Trainer Specification, section 6.1). Port budgets
count from the mean clock arrival at the registers (Link Trainer
Interface, section 1), which is the insertion delay of the block's tree.
The mean arrivals and the spread at the port registers from the whole
sign-off of release 2.1 (run 22) are listed below (slow, typical and fast
corner). The tap store's gates put clk_core's arrival at slow 0.366 ns
later than in release 2.0 (2.823 ns, run 18).

============  ===========  ==========  ===========  ======================  =======================
Clock         Port         Function    Scan shift   Mean arrival (ns)       Port register skew (ns)
============  ===========  ==========  ===========  ======================  =======================
``clk_core``  north        5.80 ns     40 ns        3.189, 1.988, 1.303     0.307, 0.167, 0.101
``clk_reg``   west         20 ns       40 ns        0.483, 0.302, 0.201     0.003, 0.002, 0.002
============  ===========  ==========  ===========  ======================  =======================

5.2 Resets
----------

Each reset is active low and asynchronous at its pin, and is released
inside the block through a synchronizer on its own clock. Its minimum
length covers every synchronizer and handshake that it clears (Link
Trainer Specification, section 6.2). The lengths are listed below.

===============  ===============  ============================================
Reset            Minimum length   Clears
===============  ===============  ============================================
``rst_core_n``   8 ``clk_core``   always-on ``clk_core`` logic and the
                 cycles           switched domain
``rst_reg_n``    4 ``clk_reg``    register port and both halves of the
                 cycles           bridge handshake
``rst_trn_n``    8 ``clk_core``   the switched domain only
                 cycles
===============  ===============  ============================================

The clock that a reset's length is counted in must run while the reset is
asserted and released, since its synchronizers run on that clock. The
register port accepts no request until two ``clk_reg`` cycles after
``rst_reg_n`` is released. In ``test_mode`` the reset pins drive the flops
directly.

6. Power sequence
=================

The chip's power controller must follow the order below (Link Trainer
Specification, section 6.4). ``pwr_done`` is bounded inside the block to
one ``clk_core`` period and must be synchronized by the controller on its
own clock.

====  =================================================================
Step  Action
====  =================================================================
1     Wait for ``pwr_done`` high. Our taps are stored, the partner's
      stream has been stored with a good check byte and our own stream
      has been sent.
2     Raise ``pwr_iso_en``. The clamps engage at once, and the switched
      clock gate closes after a two-flop synchronizer on ``clk_core``.
3     Pull ``rst_trn_n`` low and switch VDD_TRN off.
4     To restore, switch VDD_TRN on with ``rst_trn_n`` low and
      ``pwr_iso_en`` high.
5     Hold ``rst_trn_n`` low for its minimum length with VDD_TRN up, then
      release it.
6     Lower ``pwr_iso_en``.
====  =================================================================

The state of the outputs while isolation is on is listed below.

==================================  ==========================================
Output                              While ``pwr_iso_en`` is high
==================================  ==========================================
``ff_tap``, ``fb_tap``              hold the stored taps (always-on flops)
``tx_pilot_*``, ``tx_byte_*``       low (AND clamps)
``scan_out[15:3]``                  low (AND clamps)
``reg_*`` answers                   always-on registers answer, trainer
                                    registers end with ``reg_err``
``pwr_done``                        unchanged, and low while ``rst_trn_n``
                                    is asserted
==================================  ==========================================

``pwr_done`` falls while the switched reset is asserted and stays low after
a restore until a started pass completes, even when a good partner stream
arrives first. A partner stream that arrives
during isolation is lost (Link Trainer Interface, section 4).
``AON_STATUS`` shows the synchronized isolation and switched reset, and
the controller can read it on the register port in any power state.

7. Scan and memory test
=======================

7.1 Scan chains
---------------

Scan chains stay within one power domain and one clock. Chain n enters at
``scan_in[n]`` and leaves at ``scan_out[n]``. The chains of run 10, as its
place stage stitched them, are listed below.

===========  ============  =========  ====================================
Chains       Clock         Supply     Flops
===========  ============  =========  ====================================
0            ``clk_core``  VDD        873, north tap store and always-on
                                      ``clk_core`` flops
1            ``clk_core``  VDD        840, south tap store and always-on
                                      ``clk_core`` flops
2            ``clk_reg``   VDD        109, register port
3 to 14      ``clk_core``  VDD_TRN    997 each, switched domain by x slice
15           ``clk_core``  VDD_TRN    987, switched domain
===========  ============  =========  ====================================

Shift runs at 25 MHz (40 ns) on both clocks in the ``scan_shift`` mode,
with ``test_mode`` and ``scan_en`` high and ``pwr_iso_en`` low. The scan
ports get 40 % of the period at each end, 16 ns at shift. VDD_TRN must be
on and isolation off, because the switched chains leave through clamps
that isolation holds low. ``test_mode`` holds every clock gate open, and
``scan_en`` keeps every SRAM deselected. The longest chain takes 997 shift
cycles. ``check-scan`` shifted through every chain of the routed netlist of
run 11 and passed in the closing sign-off.

7.2 Memory test
---------------

The SRAMs are not in the scan chains. A March C- test runs on all 21 at
once through their BIST ports, with a solid and an inverted checkerboard
background, when ``CTRL.bist_start`` is written (Link Trainer
Specification, section 8). ``STATUS`` shows ``bist_busy``, ``bist_done``
and ``bist_fail``, and ``BIST_RESULT`` has a bit set for each memory that
failed (Link Trainer Interface, section 3.2). The test needs VDD_TRN on and
isolation off, and a start during a pass is ignored. The four-state
simulation of the routed netlist of run 11 (``check-isolation``) passed
the March test on all 21 SRAMs in the closing sign-off.

8. Hand-off views
=================

8.1 Views
---------

``make views`` builds the views below into ``build/views`` from the final
layout.

==========================================================  ==============================================
View                                                        Purpose
==========================================================  ==============================================
``link_trainer.gds``                                        layout, with the kit's cell and SRAM layouts
                                                            merged in
``link_trainer.lef``                                        abstract: outline, pins, supply pads,
                                                            obstructions, antenna figures
``link_trainer.{slow,typ,fast}.lib``                        timing model of the block at each corner
``link_trainer.v``                                          netlist without supply pins
``link_trainer.pg.v``                                       netlist with supply pins, for LVS and
                                                            power-aware simulation
``link_trainer.{slow,typ,fast}.spef``                       parasitics of the block's wires at each corner
``link_trainer.{trainer_on,trainer_off,scan_shift}.sdc``    constraints of each mode
``link_trainer.upf``                                        supplies, domains and isolation
``pin_order.txt``                                           signal pins by edge, in order, with place
``antenna.txt``                                             antenna gate and diffusion area by pin
``spare_groups.txt``                                        spare groups with supply and place
==========================================================  ==============================================

8.2 Corners and modes
---------------------

The sign-off timed every mode at the corners below, and the views are
built for the same three. The kit's extraction rules are
nominal, so the sign-off took maximum and minimum RC as their capacitance
times 1.12 and 0.88.

========  =========================  ================  ==============
Corner    Liberty corner             Supply, temp.     RC
========  =========================  ================  ==============
slow      ``slow_1p08V_125C``        1.08 V, 125 C     maximum
typ       ``typ_1p20V_25C``          1.20 V, 25 C      nominal
fast      ``fast_1p32V_m40C``        1.32 V, -40 C     minimum
========  =========================  ================  ==============

The modes are ``trainer_on``, ``trainer_off`` (isolation on) and
``scan_shift``, set by ``pwr_iso_en``, ``scan_en`` and ``test_mode`` as in
the Link Trainer Specification, section 6.3. In the whole sign-off of
release 2.0 (run 18) at 5.80 ns the worst setup slack was +0.138 ns at the
slow corner and the worst hold slack +0.091 ns at the fast corner, both in
``trainer_on`` and ``trainer_off``. At the specification's 6.45 ns the same
layout reads +0.788 ns of setup (record of run 18, section 5.1). The
views carry the 5.80 ns constraints. The SPEF
views are OpenROAD's extraction of the final DEF with sign-off's rules and
cut resistances, so they carry the parasitics that sign-off timed.

8.3 Read-back of the views
--------------------------

``check-views`` loads the views as an integrator would, after the sign-off
command. Its results on the views of release 2.0 (run 18) are listed
below.

=================================  =============================================
View                               Result
=================================  =============================================
``link_trainer.gds``               one top cell ``link_trainer``, SRAM layout
                                   merged, all 1,719 labels on LEF pin shapes
``link_trainer.lef``               1,707 pins equal the routed DEF's in name,
                                   direction, layer and place, and release
                                   1.2's; 5 TopMetal1 pads for each rail,
                                   obstructions on Metal1 to TopMetal1
``antenna.txt``                    gate and diffusion areas of all 1,704
                                   signal pins agree with the LEF
``link_trainer.{slow,typ,fast}``   every port has arcs and its traced power
``.lib``                           pin; each of the 1,695 grouped ports of a
                                   chip top built from the LEF and Liberty
                                   lies within -100 to +50 ps of sign-off's
                                   slack for that port, at every corner (the
                                   bound below -100 ps is 5 % of the clock's
                                   latency where that is more, since release
                                   2.1: Layout Sign-off Checks, section 8)
``link_trainer.v``, ``.pg.v``      1,704 signal ports and 303,742 instances in
                                   both
``link_trainer.{corner}.spef``     read with every driver annotated, the
                                   2,044 open spare outputs aside
``link_trainer.{mode}.sdc``        read on ``link_trainer.v`` with no
                                   warning, the project SDC's slack within
                                   10 ps and sign-off's within 30 ps
``link_trainer.upf``               1,704 ports related as traced, 123 clamp
                                   cells found in the netlist
``pin_order.txt``                  north 804, south 780, west 120 pins, equal
                                   to release 1.2's
=================================  =============================================

In the whole sign-off of run 18 the sdc item of ``trainer_off`` failed:
read in the place-and-route tool's own timer at the typical corner, the
worst path, ``rx_smp_valid`` into the capture unit, had 1.587 ns against
1.617 ns at sign-off, 0.6 ps beyond the bound. OpenROAD's timer, which
sign-off runs, gave 1.6174 ns on the same views and constraints. The check
now runs those sessions in OpenROAD's timer and passed on the same views
(record of run 18, section 5.3).

The port-group slack of the chip top against sign-off, at the slow corner
of ``trainer_on``, is listed below in ns, with the spread of the
per-port differences.

==========  =====  ==========  ==========  ==========  ==========  ===================
Group       Ports  Setup, top  Setup,      Hold, top   Hold,       Per-port top less
                               sign-off                sign-off    sign-off (ps)
==========  =====  ==========  ==========  ==========  ==========  ===================
north_in    35     0.859       0.852       0.360       0.356       +5 to +7
reg_in      46     8.750       8.741       0.465       0.451       +6 to +14
scan_in     16     1.033       1.025       0.494       0.480       +4 to +14
ff_tap      768    0.880       0.924       0.978       1.060       -82 to -41
fb_tap      768    0.865       0.908       0.950       1.034       -84 to -42
tx          12     1.020       1.085       1.060       1.134       -81 to -64
reg_out     34     11.050      11.034      0.463       0.456       +7 to +16
scan_out    16     0.697       0.721       0.685       0.666       -76 to +18
==========  =====  ==========  ==========  ==========  ==========  ===================

The scan inputs have their port buffers at the pins in release 2.0, so
none of them stands for a long port wire as six did in releases 1.1 and
1.2 (section 9.1).

The timing model has equal early and late arcs, so the chip must apply its
own on-chip variation to the block. It is written from ``trainer_on`` with
the mode ports free, and carries no scan_shift timing and no maximum-delay
exception of the reset ports or ``pwr_done``.

9. Spare cells and decoupling
=============================

Release 2.0 holds 146 groups of spare cells for fixes in metal alone, 112
in the switched region on VDD_TRN (105 on a grid and 7 in the SRAM
channels) and 34 in the always-on rows on VDD, 2,774 cells in all. Releases
1.1 and 1.2 held 134 groups, 100 in
the switched region on VDD_TRN and 34 in the always-on rows on VDD
(Floorplan, section 7). Both hand-off netlists carry them. Every group
holds the same cells, listed below.

=======================================  ======
Cell                                     Count
=======================================  ======
``sg13g2_inv_1``, ``sg13g2_inv_4``       1 each
``sg13g2_buf_1``, ``sg13g2_buf_4``       1 each
``sg13g2_nand2_1``, ``sg13g2_nor2_1``    1 each
``sg13g2_and2_1``, ``sg13g2_or2_1``      1 each
``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``   1 each
``sg13g2_mux2_1``, ``sg13g2_xor2_1``     1 each
``sg13g2_sdfrbpq_1``                     2
``sg13g2_tielo``                         5
=======================================  ======

A cell is named ``GROUP.MASTER_N`` without the kit's prefix (for example
``u_trainer.spare_r2_c07.nand2_1_1``), and the ties ``GROUP.tie_N``. Every
input is tied low and every output is open, but for the 14 spares that
release 1.2 uses (section 9.1). A group's place is the centre of its cells
on the die, and its used cells are counted, as listed below from the final
layout.

.. include:: spare_groups.rst

The free rows hold the kit's decoupling cells, 3.18 nF on VDD_TRN and
0.46 nF on VDD at the typical corner (Floorplan, section 8). They carry
the current steps within a clock cycle. A step that lasts longer, such as
a busy stretch of the factorization, is drawn from the chip grid through
the pads in full.

9.1 Release 1.2
---------------

Release 1.2 changes release 1.1 in metal alone with 14 spare cells of the
switched region. Five ``buf_4`` each take a long or heavy wire off a weak
driver on the three setup paths that had less than +0.4 ns of slack at the
slow corner, and on a fourth at +0.51 ns. Three ``buf_4`` and three
``inv_1`` and ``inv_4`` pairs give the scan inputs ``scan_in[10]`` to
``[15]`` a buffer within 650 um of their pins on the west edge, as the
other ten scan inputs have port buffers. Those six reached their first
loads over 1.0 to 2.1 mm of wire, which the timing view can only give as
pin capacitance, and a chip top timed them up to 118 ps apart from
sign-off (section 8.3). Their port wires now end at the spares, 190 to
634 um from the pins. The uses are listed below.

==================================  ======================================  =============================================
Spare cell                          Driven by                               Drives, for the path
==================================  ======================================  =============================================
``u_trainer.spare_r1_c11.buf_4_1``  ``nand4_1`` ``_168328_``, 124 um        ``u_crossbar.returned[258]`` D, for bank 0
                                    from its load                           ``rdata[18]`` to the crossbar's return
                                                                            register
``u_trainer.spare_r4_c07.buf_4_1``  ``inv_2`` ``rebuffer31843`` at bank 0,  ``inv_2`` ``rebuffer31844``, 667 um east,
                                    721 um along its 1.39 mm wire           on the same path
``u_trainer.spare_r2_c10.buf_4_1``  ``inv_1`` ``rebuffer24667``, on its     ``inv_1`` ``rebuffer24668``, for lane 9
                                    278 um wire                             ``result[12]`` to crossbar ``write_data[60]``
``u_trainer.spare_r2_c09.buf_4_1``  ``buf_2`` ``rebuffer7571`` at lane 0,   ``rebuffer7573`` and five ``a22oi_1``
                                    376 um along its 1.21 mm wire           inputs 834 um east, for lane 0
                                                                            ``result[19]`` to crossbar ``write_data[43]``
``u_trainer.spare_r2_c12.buf_4_1``  ``buf_1`` ``rebuffer16359``, 128 fF     ``u_crossbar.write_data[11]`` D, for
                                    on its load                             ``u_train_control.lane_bank[16]`` to
                                                                            the crossbar
``u_trainer.spare_r0_c00.buf_4_1``  port ``scan_in[13]``, 200 um in         ``rebuffer4273``, 2.09 mm from the pin
``u_trainer.spare_r0_c00.inv_1_1``  port ``scan_in[15]``, 190 um in         ``inv_4_1`` of the same group, which
                                                                            drives ``rebuffer4275``, 2.07 mm from
                                                                            the pin
``u_trainer.spare_r0_c01.buf_4_1``  port ``scan_in[12]``, 410 um in         ``rebuffer19628``, 1.74 mm from the pin
``u_trainer.spare_r0_c01.inv_1_1``  port ``scan_in[14]``, 395 um in         ``inv_4_1`` of the same group, which
                                                                            drives ``rebuffer4274``, 1.65 mm from
                                                                            the pin
``u_trainer.spare_r0_c02.buf_4_1``  port ``scan_in[11]``, 634 um in         ``rebuffer24571``, 1.42 mm from the pin
``u_trainer.spare_r0_c02.inv_1_1``  port ``scan_in[10]``, 628 um in         ``inv_4_1`` of the same group, which
                                                                            drives ``rebuffer19627``, 1.02 mm from
                                                                            the pin
==================================  ======================================  =============================================

The masks that release 1.2 changes against release 1.1 are Via1, Metal2,
Via2, Metal3, Via3, Metal4, Via4, Metal5, TopVia1 and TopMetal1. Every
layer below Metal1, Metal1 itself, TopVia2 and TopMetal2 are those of
release 1.1, as ``check-masks`` finds by a layer-by-layer XOR of the two
GDS files. A chip built on release 1.1's base masks therefore takes
release 1.2 with ten new metal and via masks. The setup edits alone change
the eight up to Metal5. TopVia1 and TopMetal1 change because the six scan
port wires crossed the front-end SRAMs on TopMetal1, and the new output
nets of their spares cross them there again.

9.2 Metal-only change of release 2.0
------------------------------------

Release 2.0 has new base layers, so its metal_eco stage holds no edit and
its sign-off configuration no ``[frozen]`` table. A metal-only change of
release 2.0 sets both again on that release's commit:

1. The edit list ``spare_edits`` in ``flow/metal_eco.tcl`` names, for each
   edit, the spare cell, the net that drives it and the load pins that move
   to its output. A spare in the switched region serves switched nets only.
2. ``signoff/link_trainer.toml`` gets a ``[frozen]`` table with ``start =
   "build/flow/eco.def"`` and ``keep = ["base_layers", "pins", "pin_order",
   "outline", "ports", "logic"]``, with the reason for the change.

``make`` then rebuilds release 2.0 through the eco stage unchanged, and
the metal_eco stage routes only the nets that the edits touch, with every
other net held. The stage fails on any cell that is added, removed,
resized or moved. ``check-masks`` compares the result with release 2.0's
GDS, merged from the same eco stage DEF, and lists the new metal masks.

10. Antenna
===========

The LEF abstract gives, for every signal pin, the gate area behind an input
(``ANTENNAGATEAREA``) and the diffusion area of the driver behind an output
(``ANTENNADIFFAREA``), with the metal and cut area of the block's own wire
from the pin on each layer. ``antenna.txt`` lists the gate and diffusion
area by pin. The chip's antenna check of a wire that meets a pin must count
these areas. Inside the block, the antenna check of the closing sign-off
of run 11 found no net that breaks an antenna rule.

11. Not checked
===============

The following were not checked for run 11.

* Timing at chip level with real neighbours. The block was timed alone,
  with a ``sg13g2_buf_4`` on every input, 20 fF on every output and the
  port budgets of the specification.
* Dynamic drop. The drop was solved statically with ideal supplies at the
  pads, and the all-busy figures rest on typical SRAM power (Link Trainer
  Design Review, finding R13).
* Current density on signal and clock wires. The kit gives no RMS or
  peak limit for wires whose current reverses at every edge, so only the
  supply nets are held to its average limits (section 3.5). The sign-off
  command holds slew, capacitance and fanout, but no current limit.
* Power at the slow and fast corners. Power was found at the typical
  corner only.
* Glitch power, since the activity came from a run without cell delays.
* Metal density. The block holds no fill, and the sign-off DRC did not
  check density or the kit's extra rules. The SRAMs were black boxes in
  DRC and LVS.
* Equivalence in shift. The netlist was compared with the RTL with
  ``scan_en`` low only, and ``scan_out`` was not compared. The scan shift
  is covered by ``check-scan``. Of the 49,137 compare points, 1,155 rest on
  20,000 random cycles rather than a proof.
* Clock-domain crossings in the ``scan_shift`` mode, which the sign-off
  command does not search.
