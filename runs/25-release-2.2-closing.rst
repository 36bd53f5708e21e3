.. ---------------------------------------------------------------------------
.. 25-release-2.2-closing.rst : release 2.2, closing whole run
.. ---------------------------------------------------------------------------

=============================================
Run 25: release 2.2, closing whole sign-off
=============================================

1. Run
======

Run 24 built release 2.2's layout, and every project check passed in it
but the self-test of ``check-ir-allbusy``, whose burst case was too weak
for the stronger grid (record of run 24). Commit a485a0e raises that
burst and records run 24's figures. Nothing of the design, constraints,
flow or ``check-em`` changed. The whole ``make signoff`` ran from a clean
clone of that commit beside the locked limits, at 8 cores and six layout
threads, with ``--record``, and the checkout was not moved during the
run. Make exited with 0 after 5,873 s: synthesis 15 s, the layout stages
7.3 min, the views 7 min, the sign-off command 37 min and the project
checks 46 min.

.. code-block:: text

   SIGNOFF OPEN link_trainer (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, record
   check-ir-allbusy: exit 0 after 710 s
   check-em: exit 0 after 509 s
   check-em-selftest: exit 0 after 260 s
   check-views: exit 0 after 887 s
   listed misses: 0
   26 passed, 0 failed
   make signoff exit 0 after 5873 s

The self-test's burst case, now 20 times the window's lane activity for
256 cycles, gave 2.808 % on VDD_TRN over 256 cycles and failed as it
must, and 0.917 % over 1,024 cycles, inside the bounds that run 24's
record derived (at least 2.73 % and at most 0.94 %).

The final DEF, the netlist and the GDS have run 24's checksums (DEF
4285f2ce, netlist 6e145164, GDS digest 27b69c24), the record of 20
figures is unchanged, and every figure of run 24 holds: setup +0.228 ns
at slow, hold +0.145 ns at fast, 151.52 mW in the window, the same drops
and the same ``check-em`` report (worst 0.867 of the limit, a Metal1
rail of VDD_TRN over 256 cycles). The mutant row is the only one open,
25 of 30 over all modules against the bar of 26.

2. Release and CI
=================

``signoff run signoff/link_trainer.toml --release`` ran on the same build
and commit with its own output folder and ended in SIGNOFF FAIL on the
mutant check alone, with 30 checks passed, the record check among them
(22 of 22 figures equal to ``runs/signoff.csv``), in 2,210 s.

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL link_trainer (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, levels

CI (``bash .ci/run``) from a fresh clone of commit f2fd0b3, which differs
from a485a0e in documents and in a branch of ``check-em`` that no longer
ran, with an empty home folder, passed its 30 steps in 2,351 s, the
self-test of ``check-em`` among them (253 s).

A timing run at 6.45 ns on the same build (``-D core_period=6.45 --only
slack,clocks,electrical,constrained,exceptions,corners,parasitics``)
passed 7 of 7 checks: setup +0.878 ns, hold +0.145 ns, in 1,236 s
(release 2.1: +0.853 and +0.146 ns).

3. Not checked
==============

The all-busy power rests on typical SRAM power and is an estimate.
