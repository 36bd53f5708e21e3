.. ---------------------------------------------------------------------------
.. 11-eco-stage.rst : timing repair on extracted wires after routing
.. ---------------------------------------------------------------------------

=======================================
Run 11: eco stage on extracted wires
=======================================

1. Cause
========

The flow's last repair ran on global routes in the route stage. Its own
figures after detailed routing (+0.16 ns setup, +0.08 ns hold in run 10)
were still global-route estimates, and the finish stage timed the extracted
wires without repairing them. On extracted wires run 10 read +0.357 ns of
setup at the slow corner and +0.087 ns of hold at the fast corner, with
three endpoints under the hold margin of 0.1 ns, the closest at a capture
SRAM's address pin::

    [INFO RSZ-0046] Found 3 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% |   0.087 |   0.000 | u_trainer.g_capture\[1\].u_capture_ram.u_macro/A_ADDR[0]

2. Change
=========

A new stage, ``eco`` (``flow/eco.tcl``), runs between route and finish on
``route.odb`` and saves ``eco.odb``, which the finish stage now reads. It
extracts the wires as the finish stage does, repairs slew and load, setup
and hold at both corners, judges the new cells into their domains, and
routes again only the nets whose pins changed or moved. Its record is
``build/flow/eco.rpt``. CI now judges the flow's setup and hold on the eco
stage's figures.

The stage was run with ``make THREADS=8 eco`` on a copy of the run 10
stages, and then ``make finish``. No earlier stage was redone. A copy of
the script without the repair commands, run on the same database, saved a
DEF identical to run 10's final DEF, which shows the path taken when the
repair changes nothing.

3. Result
=========

The repair added 2 buffers for load and 398 hold buffers, resized 97 cells
and placed 9 diodes in antenna repair. Most hold buffers went to endpoints
that met the 0.1 ns margin by a little, since the repair pads those too
(182 endpoints were under 0.15 ns). Legalization moved 14 new cells over
12 rows, the farthest 199 um in the front-end SRAM column::

    [WARNING DPL-9537] On the routed layout 14 cell(s) moved over 12 rows, hold44344 by 199.3 um, since no place was free nearer. Check the timing after the route.

The head of the stage's record reads::

    design changed               yes
    cells added                  409
    cells resized                97
    cells removed                0
    cells moved                  34
    cells changing domain        0
    nets routed again            949
    router DRC violations        0
    antenna violations           0

The 949 nets are the 400 new nets and 549 whose wires were removed. The
incremental global route stored no overflow of its own, and detailed
routing reached no violation in its seventh iteration (20 s in all).
Compared with run 10's final DEF, 1,225 of the old nets have other wires,
because the detailed router moves neighbouring wires to make way, so the
final DEF and GDS differ from run 10's. The domain check
passes, all 129,940 signal nets have wires, and the equivalence of the new
``final.v`` with the RTL was proved again (``make equivalence``, 21 s).

The worst slack on extracted wires before and after the stage is listed
below, in ns.

==============  ==========  ==========
Check           Run 10      Run 11
==============  ==========  ==========
Setup, slow     +0.357      +0.357
Hold, slow      +0.337      +0.407
Setup, fast     +2.584      +2.582
Hold, fast      +0.087      +0.116
==============  ==========  ==========

The repair's own estimate of fast hold was +0.140 ns, and 0.024 ns of it
was lost once the new wires were extracted. The other figures of the final
layout are listed below beside those of run 10.

==================================  ===================  ====================
Figure                              Run 10               Run 11
==================================  ===================  ====================
Cells, without fill                 128,787              129,196
Fill cells                          168,352              168,209
Cell area                           3,072,491 um2        3,075,589 um2
Wire length                         8.814 m              8.826 m
Nets with new wires                 -                    1,625
Router DRC                          0                    0
Antenna violations                  0                    0
==================================  ===================  ====================

The sign-off command's timing check alone (``--only slack``, 4 cores,
23 min) passed all 60 items on the new layout. Its figures by mode and
corner are listed below (slack in ns, setup / hold).

============  ===============  ===============  ===============
Mode          Slow, 125 C      Typical          Fast, -40 C
============  ===============  ===============  ===============
trainer_on    +0.505 / +0.412  +2.111 / +0.252  +2.634 / +0.117
trainer_off   +0.505 / +0.412  +2.136 / +0.252  +2.634 / +0.117
scan_shift    +4.696 / +0.434  +5.379 / +0.258  +5.740 / +0.150
============  ===============  ===============  ===============

Sign-off's worst hold thus rose from +0.089 ns in run 10 to +0.117 ns, and
its worst setup from +0.503 to +0.505 ns.

The eco stage took 160 s and the finish stage 103 s (131 s with the GDS
merge and the picture), both at 8 threads on a shared machine.

4. Not checked
==============

Only the timing check of the sign-off command was run on this layout, so
the other figures of the README and of ``runs/signoff.csv`` remain those of
run 10. Power, IR drop, antennas in the GDS, DRC, LVS, mutants and the
gate-level simulations of the new netlist were not run, nor the project's
checks other than the domain check and equivalence.

5. Worst paths
==============

The worst setup path at the slow corner and the worst hold path at the
fast corner of each mode on this layout are given in the record of run 12,
section 3, from the closing sign-off, which rebuilt this layout from a
clean checkout. The timing check of this record found the same slacks.
