.. ---------------------------------------------------------------------------
.. 22-release-2.1-closing.rst : release 2.1, whole run with project checks
.. ---------------------------------------------------------------------------

======================================================
Run 22: release 2.1, whole run with the project checks
======================================================

1. Run
======

Run 21 built release 2.1's layout, but its project checks ran after the
sign-off command on the same build rather than within ``make signoff``,
and ``check-views`` failed there on the slow corner. This record gives the
cause of that failure, the change to the check's bound, and the whole
``make signoff`` from a clean checkout of commit 643b515 with
``--record``, in which every project check ran. Nothing of the design,
constraints or flow changed since run 21.

2. Views against sign-off
=========================

The chip top of ``check-views`` read the ``ff_tap``, ``fb_tap`` and ``tx``
outputs 0.105 ns short of sign-off at slow, 0.066 at typ and 0.043 at
fast, on setup and hold alike. Both sessions were reported on the worst
port, ``ff_tap[719]``, at slow.

.. code-block:: text

   sign-off, flat     launch g_tap[44] clock 3.274 (late), arrival 4.589
                      reference g_tap[22] clock 3.349 (late), output delay 2.600
                      setup slack 1.760, reconvergence credit 0.000
   chip top           view arc 4.314, reference 0.95 x 3.130 = 2.974
                      setup slack 1.660

Sign-off counts an output's budget from the reference register's own
clock arrival, derated late like the launching register's for setup and
early like it for hold, and gives no reconvergence credit on such a path.
The chip top counts it from 0.95 of the view's mean register latency and
reads the view's clock-to-output arc, which holds no derate. The top
therefore reads about 5 % of (latency - clock-to-output) less on both
checks, and never more than 5 % of the latency. The outputs on clk_core
read 3.4 % of the latency less at each corner (0.105 of 3.130 ns at slow,
0.066 of 1.953 at typ, 0.043 of 1.282 at fast). The tap words now sit
behind two gates, and clk_core's mean arrival at the port registers at
slow rose from 2.823 ns (run 18) to 3.189 ns, so the fixed bound of
-0.100 ns was reached.

The check's pessimism bound is now 100 ps or 5 % of the clock's latency at
the corner, whichever is more (commit 643b515; Layout Sign-off Checks,
section 8). The optimism bound of +50 ps is unchanged. On run 21's views
the check then passed in 1,004 s with the bound at -156 ps on clk_core at
slow, and its self-test, whose doctored setup arcs are 1.0 ns pessimistic
and 0.120 ns optimistic, failed every doctored view as it must (390 s).

3. Whole sign-off
=================

The whole ``make signoff`` ran from a clean clone of commit 643b515 beside
the locked limits, at 8 cores, with ``--record``, and exited with 0 after
6,147 s. Synthesis took 15 s, the flow 7 minutes to GDS, the views 5 more,
the sign-off command 44 minutes and the project's checks 46. The sign-off
command ended in SIGNOFF OPEN with the mutant row alone open, as listed in
``signoff/pending``: 29 checks passed, and ``record`` wrote the same 20
figures to ``runs/signoff.csv`` as run 21, so the file did not change.

.. code-block:: text

   PASS  slack        60 of 60 items passed, 860 s
   PASS  gatesim      24 of 24 items passed, 1573 s
   PASS  ir           3 of 3 items passed, 1736 s
   OPEN  mutants      1 of 2 items passed, 2226 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others
           proved equivalent, 1 set aside)
   PASS  faults       1 of 1 items passed, 76 s
   SIGNOFF OPEN link_trainer (not signed off): 29 passed; open: mutants;
     not applicable: frozen, rebuilt, levels, record

All 24 project checks passed in the same run, four groups side by side.

=============================  ========  =============================  ========
Check                          Time      Check                          Time
=============================  ========  =============================  ========
check-floorplan                7 s       check-domains                  19 s
check-floorplan-selftest       1 s       check-domains-selftest         0 s
check-scan                     2 s       check-topmetal2                14 s
check-scan-selftest            4 s       check-topmetal2-selftest       1 s
check-reset-x                  2 s       check-ir-allbusy               698 s
check-reset-x-selftest         7 s       check-ir-allbusy-selftest      2,038 s
check-isolation                840 s     check-worst-paths-selftest     1 s
check-isolation-selftest       18 s      check-clocks                   560 s
check-aon-power                86 s      check-clocks-selftest          233 s
check-aon-power-selftest       166 s     check-views                    969 s
check-masks                    212 s     check-views-selftest           370 s
check-masks-selftest           579 s     equivalence                    19 s
=============================  ========  =============================  ========

3.1 Same layout as run 21
-------------------------

The final DEF has run 21's checksum (MD5 1f8c50f584486757c273fb2020a0dbcb,
179,338,232 bytes), as has the synthesized netlist
(7c5a3d9cf4769adee82a3581f826f954). With the date fields of the GDS set to
zero both runs give dbf1bcbc1a13b23ee237eaf3e95a84dc
(``scripts/gds_digest.py``, 18,576,463 records). Every recorded figure
equals run 21's: setup +0.203 ns at slow, hold +0.146 ns at fast, 150.89
mW in the window, 106,383 synthesized cells and 2.172 mm2 of cell area.

4. Release run and CI
=====================

``signoff run signoff/link_trainer.toml --release`` on the same build and
commit, with its own output folder, ended in SIGNOFF FAIL on the mutant
check alone (25 of 30), with 30 checks passed, the record check among
them (22 of 22 figures equal to ``runs/signoff.csv``), in 2,505 s.

CI from a fresh clone of commit afc6b54 with an empty home folder passed
all 29 steps in 2,423 s. That commit adds the unit proofs of the
switched-domain gates (Verification document, section 8.3), which CI runs
in 466 s. CI on commit cc98ecd, before the change of section 2, had
passed its 28 steps in 1,781 s.

5. Open
=======

The mutant score over all modules stays at 25 of 30 against the bar of
26, with the seven survivors of the Verification document, section 7.6.
The design is therefore not signed off.
