.. ---------------------------------------------------------------------------
.. 27-release-2.3-mends.rst : release 2.3, whole sign-off of the mended RTL
.. ---------------------------------------------------------------------------

================================================
Run 27: release 2.3, whole sign-off of the mends
================================================

1. Run
======

Release 2.3 mends six defects of release 2.2's RTL (Design Review, section
6), with the RTL frozen at commit 2233e6a and the eco stage of run 26.
Two whole runs were made from clean clones beside the locked limits, at 8
cores and six layout threads, with ``--record``, and neither checkout was
moved during its run.

==========  =======  ==========================================================
Run         Commit   Result
==========  =======  ==========================================================
26b         2233e6a  SIGNOFF FAIL on ``crossings`` alone, mutants open; make
                     stopped after the sign-off command (5,170 s). The
                     configuration still named the second stage of the core
                     half's reset synchronizer as a reset crossing of
                     ``rst_reg_n``, which now reaches only its first stage,
                     as data (fixed in 663d971)
27          663d971  SIGNOFF OPEN on the mutant row alone, 29 checks passed,
                     crossings among them. The project checks that make
                     runs after the sign-off command were still running
                     when this record was written
==========  =======  ==========================================================

.. code-block:: text

   PASS  crossings    12 of 12 items passed, 1013 s
   PASS  slack        60 of 60 items passed
   OPEN  mutants      1 of 2 items passed, 3967 s
   SIGNOFF OPEN link_trainer (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, record

The two builds have the same inputs to every layout stage, and their
final DEF, netlist and GDS have the same checksums (DEF db3b9d93, netlist ea604a23, GDS digest a28724a4).

2. Figures
==========

==================================  ====================  ====================
Figure                              Release 2.2 (run 24)  Release 2.3 (run 27)
==================================  ====================  ====================
Setup, slow / hold, fast            +0.228 / +0.145 ns    +0.137 / +0.143 ns
Worst setup path                    -                     ``rx_smp_valid`` to
                                                          ``u_capture.done``
Setup / hold at 6.45 ns             +0.878 / +0.145 ns    +0.787 / +0.143 ns
Power in the window                 151.52 mW             151.89 mW
VDD power after link-up             2.181 mW              2.364 mW
Cell area (sign-off)                2.194 mm2             2.171 mm2
Synthesized cells, registers        106,383               106,620, 14,906
Switched flops in 13 chains         13,000                12,996
Window drop VDD / VDD_TRN / VSS     0.37 / 0.34 / 0.32 %  0.37 / 0.30 / 0.30 %
All-busy drop, 1,024 cycles         0.46 / 0.65 / 0.66 %  0.47 / 0.73 / 0.68 %
All-busy drop, 256 cycles           0.46 / 0.93 / 0.93 %  0.47 / 0.95 / 0.92 %
Worst supply item (``check-em``)    0.867 (Metal1 rail)   0.860 (Metal5, VSS)
Training pass at 5.80 ns            19,443 cycles         19,442 cycles
Coverage, lines / branches          98.8 / 97.1 %         98.9 / 97.4 %
Mutants, all / control              25 of 30, 18 of 20    25 of 30, 18 of 20
==================================  ====================  ====================

The training pass is one cycle shorter because the start reaches the
train control a cycle later through the bridge, and the capture's wait
for the partner's first sample is then a cycle shorter; the post-capture
length is 18,191 cycles in both. The always-on power after link-up is
0.18 mW higher, within its limit of 3.755 mW: the register port draws
0.710 mW, power control 0.190 mW and the always-on clock tree 1.418 mW.
The mends add flops on free-running ``clk_core`` to both units.

3. Other runs on the same layout
================================

A timing run at 6.45 ns on run 26b's build (``-D core_period=6.45 --only
slack,clocks,electrical,constrained,exceptions,corners,parasitics``)
passed 7 of 7 checks: setup +0.787 ns and hold +0.143 ns, the worst setup
again the input path ``rx_smp_valid`` to the capture's ``done``.

The project checks were run by hand on run 26b's build with the scripts
of 2233e6a: 25 of 26 passed, ``check-em`` among them (worst item
0.860), and its self-test failed. In CI on a fresh clone of 6fa42f7 (the same layout) the
self-test of ``check-em`` had failed on its case ``currents_doubled``,
which failed on Metal5 at 1.305 and not on the good case's worst layer,
Metal1 (0.700): it doubled the currents and power but left the terminal
voltages, from which the rail model takes a rail's through-current, at
the good case's values. Commit d8b1bb4 doubles the drops too, and on the
same layout the case then fails on Metal1 at 1.400 and the self-test
passes, all nine doctored cases rejected. CI then passed 30 of 30 steps
on a fresh clone of d8b1bb4 in 3,778 s. Run 27's project checks run the
scripts of 663d971, before that commit.

4. Reset paths through clear pins
=================================

The timer of the flow and of the sign-off command follows no path from a
clear pin through a flop. The port reset's paths were therefore read on
run 27's layout with clear arcs enabled (``sta_preset_clear_arcs_enabled``,
slow corner, trainer_on, final netlist and slow SPEF of the flow):

.. code-block:: text

   port reset synchronizer to the 68 trainer register flops: No paths found.
   u_core_reset_sync.sync_q to bridge_req_q/D: setup slack 1.654 ns, hold slack 1.095 ns
   recovery at answer_error_hold_q/RESET_B from u_core_reset_sync.sync_q: 4.335 ns
   recovery at status_toggle_q/RESET_B from u_core_reset_sync.sync_q: 4.325 ns

No clear pin of the port reset reaches a trainer register, ``bridge_req``
is cleared on a checked path, and the answer's error bit and the status
handshake are cleared by the port reset alone. On the trial layout of
74f96e0, before 2233e6a, the same report gave -1.476 ns of setup to
SCRATCH bit 2 through ``core_address_q``'s clear pin (record of run 26).

5. Not checked
==============

No other reset was read with clear arcs enabled. No release run
(``--release``) was made on release 2.3, and run 27's project checks are
not recorded here. The all-busy power rests on
typical SRAM power and is an estimate.
