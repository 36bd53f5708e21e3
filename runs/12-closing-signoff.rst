.. ---------------------------------------------------------------------------
.. 12-closing-signoff.rst : whole sign-off of run 11 from a clean checkout
.. ---------------------------------------------------------------------------

===============================================
Run 12: closing sign-off of the run 11 layout
===============================================

1. Run
======

This record holds no new layout. It is the whole ``make signoff`` from a
clean checkout of commit c3099c6, with an empty build folder, run as
``make signoff SIGNOFF_ARGS="-j 8 --record"``. The make rebuilt synthesis,
every layout stage including the eco stage, the final views and the
hand-off views, then ran the sign-off command and the project's checks.
The layout it built is run 11's, and its final DEF was byte for byte the
one of the run 11 record. The figures went to ``runs/signoff.csv``
(commit 5a0c3cc).

The stage times at 8 threads are listed below. The machine also ran CI
and, from the project checks on, the release run.

===============================  ==========
Step                             Time
===============================  ==========
Place, tree, route               322 s
Eco stage                        101 s
Finish, GDS merge, picture       about 130 s
Hand-off views                   about 100 s
Sign-off command                 about 2,390 s
Project checks                   2,294 s, 1,685 s of it isolation
Whole ``make signoff``           5,362 s
===============================  ==========

2. Verdict
==========

The command ended in SIGNOFF OPEN on the mutant score alone::

    OPEN  mutants      1 of 2 items passed, 2141 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
    SIGNOFF OPEN link_trainer (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check did not apply, because the clean checkout did not stand
beside the locked limits. It passed in the release run below, on the same
layout. The record check does not compare in a run that records.

The main figures of the run are listed below beside run 10's.

==================================  ===================  ===================
Figure                              Run 10               This run (run 11)
==================================  ===================  ===================
Setup, slow                         +0.503 ns            +0.505 ns
Hold, fast                          +0.089 ns            +0.117 ns
Window power                        181.18 mW            181.23 mW
IR drop VDD / VDD_TRN / VSS         0.63 / 0.58 / 0.66%  0.63 / 0.58 / 0.66%
All-busy drop, project check        0.79 / 1.49 / 1.54%  0.79 / 1.49 / 1.54%
Cell area                           2.033 mm2            2.036 mm2
Utilization                         63.0%                63.1%
Wire length                         8.814 m              8.826 m
Signal nets, all routed             129,540              129,940
LVS instances                       297,139              297,405
Mutants, all / control              25 of 30, 17 of 20   25 of 30, 17 of 20
Bench runs together                 46 s                 45 s
==================================  ===================  ===================

The all-busy figures of run 10 come from the project check on commit
56d814b. Every other check of the command passed: 60 timing items, 28
electrical, 24 clock, 30 SDC, DRC on 590 rules, LVS, antennas, routing,
gate-level simulation (24 runs), coverage at 98.7% of lines and 97.2% of
branches, and the goals (19,472 training cycles, 4,995,987 um2 of die).

3. Worst paths
==============

The worst setup path at the slow corner and the worst hold path at the
fast corner of each mode, as ``scripts/worst_paths.py`` printed them from
the run's timing reports, are listed below. trainer_off has the same paths
as trainer_on.

============  =====  =================================  ===================================  ========  ===========================================
Mode          Check  Start                              End                                  Slack ns  Largest stages, ns
============  =====  =================================  ===================================  ========  ===========================================
trainer_on    setup  capture SRAM 2                     its read register, bit 13            +0.505    SRAM clock to A_DOUT 5.426, a22oi_1 0.108,
                                                                                                       inv_1 0.106
trainer_on    hold   capture SRAM 2 address register,   the SRAM's A_ADDR[5]                 +0.117    dlygate4sd2_1 0.165, clock to Q 0.133,
                     bit 5                                                                             buf_1 0.092
scan_shift    setup  ``answer_error_hold_q``            ``reg_rdata_q[31]``                  +4.697    clock to Q 0.342, and2_2 0.233,
                                                                                                       nand3_1 0.161
scan_shift    hold   pivot ``bcast_samples[11]``        ``bcast_samples[8]`` scan input      +0.150    clock to Q 0.139, wire 0.001
============  =====  =================================  ===================================  ========  ===========================================

The capture read path is the SRAM's own access time at the slow corner,
and its wires take about 1 ps. The next step on it would be useful skew on
the 128 capture read registers, whose hold at the fast corner has room for
0.2 ns. The hold path at the capture SRAM's address now carries a delay
cell from the eco stage, and the next step there would be a hold margin of
its own for SRAM inputs. The scan_shift paths have 4.7 ns of setup and
0.15 ns of hold, and nothing is planned on them. Run 10's record gives the
bank-to-crossbar read wires.

4. Project checks
=================

All 20 targets of ``scripts/signoff_checks.sh`` passed after the command,
with no listed miss. The ones that give figures are listed below.

==============================  ========  ==============================================
Target                          Time      Result
==============================  ========  ==============================================
``check-isolation``             1,685 s   no output or always-on flop unknown, same taps
                                          after restore, March test on all 21 SRAMs
``check-clocks``                191 s     skew and insertion within the limits
``check-ir-allbusy``            37 s      0.789 / 1.492 / 1.542% at 358.32 mW, estimate
``check-views``                 100 s     every view read back (below)
``equivalence``                 17 s      routed netlist equal to the RTL
==============================  ========  ==============================================

The read-back of the hand-off views printed::

    PASS lef/pins: 1707 pins equal the routed DEF's in name, direction, layer and place
    PASS gds/labels: top cell link_trainer, 1719 labels on the LEF pins, SRAM layout merged
    PASS sdc/trainer_on: read at slow on link_trainer.v and link_trainer.slow.spef with no warning and the project SDC's slack, setup 0.500 ns (0.505 at sign-off), hold 0.421 ns (0.412 at sign-off)
    PASS timing/slow: every port group from -100 to +50 ps of sign-off's slack
    VIEWS PASS in 99 s

5. Release run
==============

``signoff run signoff/link_trainer.toml --release`` ran once, from a
checkout of commit 5a0c3cc beside the locked limits, on this run's build
and with its own output folder. It took 2,214 s and ended in SIGNOFF FAIL
on the mutant score alone::

    PASS  lock         2 of 2 items passed, 0 s
    FAIL  mutants      1 of 2 items passed, 2197 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF FAIL link_trainer (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

The release bars turn the pending row of the mutant score into a failure.
Every other check gave the same result as the recorded run, the lock
passed, and the record check found the 22 figures of ``runs/signoff.csv``
again. The DRC left out the kit's extra rules, as it does at a release of
over 10,000 cells and as the configuration asks on every run.

6. Second whole run
===================

After the release run, a second whole ``make signoff`` ran from a clean
checkout of commit b558908, which differs from c3099c6 in CI, documents
and the recorded figures only, in a folder beside the locked limits. It
rebuilt the same layout, and the command ended::

    PASS  lock         2 of 2 items passed, 0 s
    OPEN  mutants      1 of 2 items passed, 2227 s
    SIGNOFF OPEN link_trainer (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

It wrote the same 20 figures to ``runs/signoff.csv`` as the first run, and
all 20 project targets passed again (``check-isolation`` in 1,657 s). The
whole run took 5,431 s at 8 cores.

7. Not checked or unmet
=======================

The mutant score stays one short of its bar, and the bench runs took 45 s
together against the 40 s that the command asks for. The all-busy drop
rests on typical SRAM power, and bursts of 256 cycles are not held to the
limit (Link Trainer Design Review, finding R13). The command's DRC does
not run the kit's extra rules or check density, and the SRAMs are black
boxes in DRC and LVS.
