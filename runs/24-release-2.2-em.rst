.. ---------------------------------------------------------------------------
.. 24-release-2.2-em.rst : release 2.2, first whole run with current density
.. ---------------------------------------------------------------------------

===================================================================
Run 24: release 2.2, first whole run with the current-density check
===================================================================

1. Run
======

The whole ``make signoff`` ran from a clean clone of commit 800467e
beside the locked limits, at 8 cores and six layout threads, with
``--record``, and the checkout was not moved during the run. The commit
holds release 2.1's RTL and constraints, ``check-em`` with its self-test,
and the 30 um pad straps of run 23. Make exited with 2 after 6,258 s,
because one project check failed: synthesis 15 s, the layout stages
7.6 min (cts 108 s, route 102 s, eco 78 s, metal_eco 77 s), the views
about 5 min, the sign-off command 43 min and the project checks 48 min.

The sign-off command ended as below.

.. code-block:: text

   PASS  slack        60 of 60 items passed, 1460 s
   PASS  electrical   28 of 28 items passed, 1455 s
   PASS  ir           3 of 3 items passed, 1851 s
   PASS  drc          3 of 3 items passed, 1539 s
   PASS  lvs          10 of 10 items passed, 1333 s
   OPEN  mutants      1 of 2 items passed, 2365 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN link_trainer (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, record

The mutant row is release 2.1's: 25 of 30 over all modules (bar 26) and
18 of 20 in control logic (bar 14), with the same seven survivors. Of the
26 project checks 25 passed, ``check-em`` and ``check-em-selftest`` among
them, and ``check-ir-allbusy-selftest`` failed.

.. code-block:: text

   check-ir-allbusy: exit 0 after 751 s
   check-isolation: exit 0 after 808 s
   check-aon-power: exit 0 after 79 s
   check-em: exit 0 after 502 s
   check-views: exit 0 after 926 s
   check-em-selftest: exit 0 after 297 s
   == check-ir-allbusy-selftest
      VDD_TRN     5         661      17.67     1.475          2  ...  ok
      selftest: FAIL, not rejected as expected: burst_lanes
   25 passed, 1 failed

The self-test's case ``burst_lanes`` holds the lanes at 10 times their
window activity for one stretch of 256 cycles and must fail on the drop
of VDD_TRN over 256 cycles. On run 22's grid it went over 2 %; with the
30 um pad straps it gives 1.475 %, so the case no longer fails and the
self-test rightly failed. The case now bursts at 20 times (commit
a485a0e). The two cases of the same trace give 0.628 % at 3.25 times and
1.475 % at 10 times, and the worst drop is convex in the burst, so 20
times gives at least 2.73 % over 256 cycles and at most 0.94 % over
1,024 cycles (5.75 times), where the case must pass. The whole sign-off
was run again on that commit (run 25).

2. Layout
=========

Placement is run 22's, cell for cell. The repair after global routing did
more than in run 22, since the wider pad straps take 6 % of TopMetal1's
tracks (78,762 to 73,829 in the global route's table). Its figures are
listed below against run 22's.

=======================================  ====================  ====================
Figure                                   Run 22 (2.1)          Run 24 (2.2)
=======================================  ====================  ====================
Setup, slow / hold, fast, 5.80 ns        +0.203 / +0.146 ns    +0.228 / +0.145 ns
Power in the window                      150.89 mW             151.52 mW
Cell area (sign-off)                     2,172,440 um2         2,194,340 um2
Design area final                        3,211,694 um2, 65.9%  3,233,594 um2, 66.4%
Buffers inserted / removed after         840 / 742             2,807 / 1,150
global route
Cells sized up / down after global       8,774 / 6,955         12,369 / 4,985
route
Instances in the final DEF               302,864               300,316
Window drop VDD / VDD_TRN / VSS          0.37 / 0.50 / 0.48 %  0.37 / 0.34 / 0.32 %
All-busy drop, 1,024 cycles              0.46 / 1.05 / 1.08 %  0.46 / 0.65 / 0.66 %
All-busy drop, 256 cycles                0.46 / 1.48 / 1.44 %  0.46 / 0.93 / 0.93 %
VDD after link-up                        2.166 mW              2.181 mW
DEF / netlist checksum (md5)             1f8c50f5 / 7c5a3d9c   4285f2ce / 6e145164
GDS digest                               dbf1bcbc              27b69c24
=======================================  ====================  ====================

The outline is 4,435.20 x 1,126.44 um and the pin order equals release
2.1's. Every net is routed, the router left no DRC marker, and DRC, LVS
and the antenna check of the sign-off command are clean.

3. Current density
==================

``check-em`` passed, with every supply item of every case at or under its
limit at 125 C (Layout Sign-off Checks, section 11.6). The worst ratios
are listed below against run 23's reading of run 22's layout.

===========  =========  ====================  ====================
Case         Rail       Run 22 layout         Run 24
===========  =========  ====================  ====================
window       all        0.472 (Metal1)        0.458 (Metal1)
busy_1024    VDD_TRN    0.971 (Metal5)        0.695 (Metal1)
busy_1024    VSS        1.153 (Metal5)        0.585 (Metal5)
busy_256     VDD_TRN    1.357 (Metal5)        0.867 (Metal1)
busy_256     VSS        1.416 (Metal5)        0.861 (Metal1)
scan_shift   all        0.193 (Metal5)        0.108 (Metal5)
trainer_off  VDD, VSS   0.359 (Metal1)        0.370 (Metal1)
===========  =========  ====================  ====================

.. code-block:: text

   busy_256 VDD_TRN Metal1  0.1906 mA  0.867 at (630.00, 929.88)   rail, 0.44 um wide
   busy_256 VSS     Metal5  1.6380 mA  0.819 at (3125.18, 621.44)  wire, 2.00 um wide
   busy_256 VSS     taps    92.016 mA at the pad at x 2,257.60, 19 TopVia2 cuts at 5.0 mA

Forty-seven items stand above 80 %, all over 256 cycles. The pads carry
up to 92.0 mA, which needs 10 TopVia2 cuts at the kit's 10 mA and 19 at
the 125 C reading, of the 50 that a pad holds.

4. Not checked
==============

Timing at 6.45 ns was not run in this run; it was run on run 25's build
of the same layout (record of run 25). The all-busy power rests on typical SRAM power and is
an estimate. The solver's Metal1 currents are not used (tool row
``em-solver-metal1``), and the Metal1 rails are judged by the check's own
model.
