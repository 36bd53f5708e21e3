.. ---------------------------------------------------------------------------
.. 20-release-2.1-power-baseline.rst : power of release 2.0.1 by kind and unit
.. ---------------------------------------------------------------------------

=====================================================
Run 20: power baseline of release 2.0.1
=====================================================

1. Run
======

Release 2.1 recovers power with clock gates at the 172 MHz grade. Its
baseline is release 2.0.1's layout (run 18, rebuilt unchanged in run 19)
with the power of the sign-off window from run 19's whole sign-off, and the
always-on power after link-up from the new project check
``check-aon-power`` (Layout Sign-off Checks, section 10). Nothing was laid
out again for this record.

2. Factorization window
=======================

``make power-by-unit`` (``scripts/power_by_unit.py``, 21 s) regroups the
sign-off command's power per instance of run 19 by kind and by unit. The
kinds add up to the report's figures exactly.

=============  ==========
Kind           Power (mW)
=============  ==========
Clock          41.27
Sequential     112.44
Combinational  26.09
Macro          25.15
Leakage        0.10
Total          204.95
=============  ==========

The units that draw most are listed below. Clock buffers are counted in
the clock tree of their domain, and synthesized cells join the unit that
most of their loads are in.

=====================  ==========  ==========================================
Unit                   Power (mW)  Clocked every edge in release 2.0.1
=====================  ==========  ==========================================
Lanes (14)             61.71       yes, busy 0.337 of the window
Banks (16)             38.63       SRAMs on their selects
Switched clock tree    35.46       yes
Crossbar               14.90       yes
Tap store              12.37       yes, written only at the end of a pass
Train control          11.71       yes, runs the whole pass
Pivot                  6.02        yes
Always-on clock tree   5.80        yes
Capture                5.22        yes
Others                 13.13
=====================  ==========  ==========================================

VDD draws 19.47 mW of the window and VDD_TRN 185.48 mW.

3. Always-on power after link-up
================================

``check-aon-power`` simulates the testbench's ``power`` run on the final
netlist up to the end of the 1,500 core cycles after the partner's stream
in isolation, with VDD_TRN off and ``rst_trn_n`` low, and computes the
always-on cells' power with the typical Liberty and the sign-off command's
typical extraction (101 s). On run 18's layout it gives 18.778 mW.

======================  ==========  ======
Unit                    Power (mW)  Share
======================  ==========  ======
Tap store               11.745      62.5 %
Always-on clock tree    5.799       30.9 %
Register port           1.042       5.6 %
Power control           0.182       1.0 %
Other                   0.010       0.1 %
Total                   18.778
======================  ==========  ======

All 1,582 tap store flops took all 1,500 edges of the stretch. The release
2.1 limit is one fifth of this figure, 3.755 mW, and the check failed
against it on this layout, as it must.

.. code-block:: text

   VDD after link-up: 18.778 mW, limit 3.755 mW
   FAIL limit: 18.778 mW over 3.755 mW
   check-aon-power: FAIL in 80 s

The self-test rejected all eight of its bad inputs (a cut stretch, no
stretch, no activity, a cut and an unparsed power table, a flop without
parasitics, a report without its instances section and a time-out), in
224 s.

4. SRAM clocks
==============

The typical SRAM Liberty gives 0 pJ of clock energy a cycle for a
deselected SRAM with no read or write, against 26 to 38 pJ selected, so
gating an SRAM's clock would save nothing beside its select. The SRAM
clocks stay on the trainer clock (Link Trainer Specification, section 6.5).
