.. ---------------------------------------------------------------------------
.. 28-release-2.4-paused-stream.rst : release 2.4, the byte receiver's mend
.. ---------------------------------------------------------------------------

=====================================================================
Runs 28 to 30: release 2.4, a partner stream that pauses at a start
=====================================================================

1. Runs
=======

Release 2.4 changes the byte receiver and the train control's pass count
that it reads (Link Trainer Specification, section 2.8), with the RTL
frozen at commit a0746ad. Each whole run was made from a clean clone
beside the locked limits, at 8 cores and six layout threads, with
``--record``, and no checkout was moved during its run.

==========  =======  ==========================================================
Run         Commit   Result
==========  =======  ==========================================================
28          1e517c5  SIGNOFF FAIL on ``electrical`` alone, mutants open (24
                     of 30), 28 checks passed; make stopped after the
                     sign-off command (5,549 s). Twelve input pins of
                     capture SRAMs 0 and 1 over their slew limit
29          7776e3a  run 28's inputs to every layout stage with the bench
                     of f665f1b; stopped in its metal_eco stage once run 28
                     had failed, since its layout could only be run 28's
30          110eed9  SIGNOFF OPEN on the mutant row alone (25 of 30), 29
                     checks passed, ``electrical`` among them (28 of 28).
                     The project checks: 25 of 26 passed, ``check-em``
                     failed (one Metal1 rail of VDD_TRN at 1.063 of its
                     limit, all busy over 256 cycles); make exit 2 after
                     10,558 s
==========  =======  ==========================================================

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 2686 s
   PASS  slack        60 of 60 items passed, 2694 s
   PASS  bench        16 of 16 items passed, 376 s
   OPEN  mutants      1 of 2 items passed, 3780 s
   SIGNOFF OPEN link_trainer (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, record

2. Run 28: slew at the capture SRAMs' pins
==========================================

The sign-off command's electrical check failed at every mode and corner
on twelve pins, the worst ``A_DIN[17]`` of capture0 at 1.244 ns against
0.595 ns at the slow corner. The flow's own design-rule report of the
final stage listed the same twelve pins.

.. code-block:: text

   fail slew/trainer_on/slow_1p08V_125C: 12 pins over; worst
     u_trainer.g_capture[0].u_capture_ram.u_macro/A_DIN[17] 1.244 ns (at most 0.5952),
     u_trainer.g_capture[1].u_capture_ram.u_macro/A_BIST_DIN[18] 1.183 ns (at most 0.5952)

Capture1 (y 769.9 to 888.7 um) and capture0 (y 948.7 to 1,067.4 um) face
each other with their pins across a channel 60 um high, which held 928
cells. Eleven of the pins are driven by a ``sg13g2_buf_1`` and one by a
``sg13g2_dlygate4sd3_1`` that the eco stage's hold repair added for the
pin; legalization found no free site in the channel and put them at y 754
to 756 um, below capture1, 130 to 190 um from their pins, with 0.13 to
0.14 pF of wire. The eco stage ran its repair once, before the new cells
were placed and routed, and nothing read the extracted wires after it.
Run 27's layout of release 2.3 had no such pin.

3. Trials on run 28's routed database
=====================================

Each trial ran the eco stage of a clean checkout on a copy of run 28's
route stage, at six threads.

========================================  ==================================================
Eco stage                                 Result
========================================  ==================================================
A second pass of the whole repair         ``repair_design`` also buffered the nets ahead of
(``repair_design``, setup and hold) on    reset pins, and the hold repair padded 1,314
the extracted wires                       endpoints that met hold narrowly with 777 buffers;
                                          the detailed route left 82 violations and the
                                          extraction refused the design (41 shorts)
Further passes of ``repair_design`` and   12, 1, 0 and 0 pins over; setup +0.045, +0.150,
setup repair, hold only where it fails,   -0.393 and -0.647 ns, since the new buffers of the
up to four                                reset nets routed round the capture SRAMs
                                          (recovery at the capture read registers)
Further passes that give each net over    12, 1 and 0 pins over after passes 1 to 3; 18 and 1
its limit a stronger driver (commit       drivers strengthened or added; setup +0.045 ns
110eed9)                                  (slow), hold +0.132 ns (fast) after every pass;
                                          router DRC 0, antennas 0
========================================  ==================================================

Commit 110eed9 keeps the first pass as it was and repeats the stage while
any pin is over its slew or load limit, or setup or hold fails, on the
extracted wires, at most five passes (Floorplan, section on the eco
stage).

4. Run 30: the release's layout
===============================

Run 30's eco stage took the same three passes as the trial of commit
110eed9 on run 28's routed database (same inputs, six threads): 12, 1 and
0 pins over their limit, 18 and 1 drivers strengthened or added, setup
+0.045 ns and hold +0.132 ns on the flow's extraction after each. Its
record: 2,236 cells added, 1,131 resized, 611 moved, 5,773 nets routed
again, 2,839 of 102,804 decoupling cells gave their sites, router DRC 0,
antennas 0. The flow's final design-rule report is empty. Final DEF
fcde303e, netlist 51141a66 (first digits of their SHA-256).

==================================  ====================  ====================
Figure                              Release 2.3 (run 27)  Release 2.4 (run 30)
==================================  ====================  ====================
Setup, slow / hold, fast            +0.137 / +0.143 ns    +0.194 / +0.135 ns
Worst setup path                    ``rx_smp_valid`` to   crossbar
                                    ``u_capture.done``    ``read_delay[51]`` to
                                                          ``returned[238]``
Worst hold path                     bank 8 write data to  capture2 BIST address
                                    its SRAM              to its SRAM
Power in the window                 151.89 mW             152.16 mW
Cell area (sign-off)                2.171 mm2             2.182 mm2
Design area, utilization            3.21 mm2, 66%         3.22 mm2, 66%
Wire length                         9.24 m                9.32 m
Synthesized cells (sign-off         106,599               106,489
count)
Switched flops in 13 chains         12,996                12,992
Window drop VDD / VDD_TRN / VSS     0.37 / 0.30 / 0.30 %  0.33 / 0.32 / 0.31 %
Training pass at 5.80 ns            19,442 cycles         19,442 cycles
Coverage, lines / branches          98.9 / 97.4 %         98.9 / 97.4 %
Mutants, all / control              25 of 30, 18 of 20    25 of 30, 18 of 20
==================================  ====================  ====================

The layout is new, so its slack moved with placement: the worst setup
path is now inside the crossbar, 57 ps better than release 2.3's input
path, and hold is 8 ps lower, both above the aim of +0.10 ns. The bench
runs took under 40 s together (no note from the check). 

The project checks that make runs after the sign-off command ran on run
30's build with the scripts of 110eed9: 25 of 26 passed (floorplan, scan, reset-x,
domains, topmetal2 and masks with their self-tests, clocks and its
self-test, equivalence, ``check-ir-allbusy`` and its self-test,
``check-isolation`` and its self-test, ``check-aon-power`` at 2.274 mW and
its self-test, ``check-views`` and its self-test, the self-test of
``check-em``, the worst-paths self-test), and ``check-em`` failed.

``check-em`` failed on one Metal1 rail of VDD_TRN in the all-busy case
over 256 cycles at 1.25 times its power:

.. code-block:: text

   VDD_TRN  Metal1  7542  0.2338  1.063  ( 2128.08,  650.16)  rail, 0.44 um wide
   FAIL busy_256/VDD_TRN/Metal1: 0.2338 mA is 1.063 of the limit at (2128.08, 650.16), rail, 0.44 um wide

The rail carries 0.209 mA at x 2,110.56 um already, so the current comes
from the busy cells along the rail to the left of that point, not from
the segment itself. The eco passes of 110eed9 changed 19 cells, all
beside capture SRAMs 0 and 1 (x below 521 um), so the rail's load comes
from the placement of the new netlist. Release 2.3's layout carried
0.825 on its worst VDD_TRN rail in the same case. No layout change for it
was tried in this release.

A timing run at 6.45 ns on run 30's build (``-D core_period=6.45 --only
slack,clocks,electrical,constrained,exceptions,corners,parasitics``)
passed 7 of 7 checks: setup +0.844 ns, hold +0.135 ns. A ``--release`` run on the same build with the checkout at ed19b39,
which holds run 30's record, ended in SIGNOFF FAIL on the mutant check
alone, with 30 checks passed and the record's 22 figures equal (about
4,740 s, beside the project checks).

5. Bench
========

The two new retrains of ``+test=partner_sweep`` fail on release 2.3's RTL
with this bench: case 0 (the pause after the start) in every seed from 1
to 9 with a feedback tap that the stale stream's later bytes should have
written ("fb tap 35 is a80e at the edge due after its high byte, the
stream carried e0fd", seed 1, core cycle 125,532), and case 1 (the start
inside the pause), run alone by leaving case 0 out of a copy of the
bench, with "fb tap 20 is e1d3 ..." at core cycle 125,543. On release
2.4's RTL both cases pass in seeds 1 to 9 at 5.80 ns and in seeds 1 to 3
at 6.45 ns; seed 1 drew a start 37 cycles after the header and a pause
of 55 cycles after byte 70 (case 0), and a start 77 cycles after the
header inside a pause of 115 cycles after byte 40 (case 1).

The first mutant draw on release 2.4's RTL (CI of 040f8be) caught 24 of
30: survivor 13 was the byte receiver's header event with
``byte_data == HEADER`` stuck at 1, which lets every idle byte clear
``fb_valid``. The runs of commit f665f1b send idle bytes after the
retrain's good stream and read AON_STATUS again; with the mutant planted
by hand they fail ("AON_STATUS reads 0000d929 after idle bytes after the
retrain's stream (case 0), fb_valid clear or tx_rate not 13"), and the
mutant check of f665f1b caught 25 of 30, with release 2.3's seven
survivors.

6. Not checked
==============

The current-density failure of ``check-em`` was not mended, and no
layout was tried for it. No reset was read with the timer's clear arcs
enabled on release 2.4's layout. A stale partner stream whose bytes still
arrive from cycle 1,024 of the new pass is not sent by any bench. The
all-busy power rests on typical SRAM power and is an estimate.
