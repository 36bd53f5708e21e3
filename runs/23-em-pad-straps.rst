.. ---------------------------------------------------------------------------
.. 23-em-pad-straps.rst : grid current density, wider pad straps
.. ---------------------------------------------------------------------------

===============================================
Run 23: grid current density and the pad straps
===============================================

1. Run
======

``check-em`` (Layout Sign-off Checks, section 11) was first run on release
2.1's layout, the final DEF of run 22 (commit 643b515), with the currents
of that run's own sign-off IR solution for the window and with new grid
solutions, written with currents, at the powers of run 22's
``check-ir-allbusy`` (both stretches), of random scan shift on its final
netlist and of ``check-aon-power``'s stretch. Limits are the technology
LEF's, derated from 105 C to 125 C by 0.500. The worst ratio of current to
limit by case, rail and layer is listed below (Via2 and Via3 equal Via1).

===========  =======  ==========  ======  ======  ======  =========  ======  ======  =======  ========
Case         Rail     Power (mW)  Metal1  Metal4  Metal5  TopMetal1  Via1    Via4    TopVia1  Drop (%)
===========  =======  ==========  ======  ======  ======  =========  ======  ======  =======  ========
window       VDD      2.28        0.359   0.092   0.076   0.009      0.050   0.035   0.009    0.368
window       VDD_TRN  149.0       0.472   0.223   0.426   0.175      0.142   0.126   0.065    0.505
window       VSS      151.0       0.414   0.294   0.451   0.176      0.128   0.120   0.063    0.478
busy_1024    VDD_TRN  354.0       0.864   0.421   0.971   0.447      0.392   0.347   0.144    1.050
busy_1024    VSS      357.0       0.648   0.533   1.153   0.432      0.317   0.317   0.145    1.083
busy_256     VDD_TRN  461.0       1.144   0.556   1.357   0.576      0.475   0.423   0.180    1.483
busy_256     VSS      464.0       0.862   0.643   1.416   0.571      0.379   0.386   0.181    1.442
scan_shift   VDD_TRN  56.3        0.121   0.087   0.165   0.065      0.053   0.046   0.025    0.164
scan_shift   VSS      63.1        0.128   0.122   0.193   0.073      0.051   0.052   0.027    0.182
trainer_off  VDD      2.17        0.359   0.088   0.073   0.009      0.047   0.033   0.009    0.358
===========  =======  ==========  ======  ======  ======  =========  ======  ======  =======  ========

The check failed on four items: Metal5 on VSS over 1,024 cycles (1.153),
and Metal5 on both rails and Metal1 on VDD_TRN over 256 cycles.

.. code-block:: text

   FAIL busy_1024/VSS/Metal5: 2.3050 mA is 1.153 of the limit at (4023.74, 621.44), wire, 2.00 um wide
   FAIL busy_256/VDD_TRN/Metal1: 0.2516 mA is 1.144 of the limit at (3150.00, 567.00), rail, 0.44 um wide
   FAIL busy_256/VDD_TRN/Metal5: 2.7130 mA is 1.357 of the limit at (3095.22, 568.52), wire, 2.00 um wide
   FAIL busy_256/VSS/Metal5: 2.8300 mA is 1.416 of the limit at (4023.74, 621.44), wire, 2.00 um wide

The first run read the solver's Metal1 currents, which gave 2.24 on
VDD_TRN over 256 cycles. Those currents break Kirchhoff's current law (on
the window their excess at the nodes adds up to 2,575 mA on VDD_TRN, which
draws 124 mA) and disagree with the solver's own terminal voltages, which
give the worst rail a through current of about 0.07 mA where its
resistors read 0.46 mA. The Metal1 figures above come from the check's
rail model, which replaced them (section 11.3 of the same document; tool
row ``em-solver-metal1``).

2. Cause
========

Every failing item stands beside a pad. The Metal5 items are the straps
that cross the pad's TopMetal1 strap within 10 um of the pad (VDD_TRN pad
4 at x 3,104.64, VSS pads 2 and 5 at 1,370.56 and 4,031.68), and the
Metal1 item is a rail 45 um east of VDD_TRN pad 4. Each pad takes its
rail's whole current for one fifth of the block (up to 90 mA over 256
cycles) into the one TopMetal1 strap under it. At 10 um that strap's
resistance along its 760 um is comparable with that of the Metal5 straps
across the region, so most of the current leaves it into the few Metal5
straps nearest the pad, and from there through the Metal1 rails beside
it. The other seven TopMetal1 straps of the site take their current only
through Metal5.

3. Trials
=========

Three changes were tried on copies of run 22's DEF, each solved at the
256-cycle case's power with the check's judgement.

===================================  ========  ======  ======  ========
Change                               Rail      Metal1  Metal5  Drop (%)
===================================  ========  ======  ======  ========
none (run 22)                        VDD_TRN   1.144   1.357   1.483
                                     VSS       0.862   1.416   1.442
Metal5 straps of VDD_TRN 4 um wide   VDD_TRN   0.895   0.790   1.217
throughout the switched region
Pad straps of VDD_TRN 20 um wide     VDD_TRN   0.915   0.933   1.142
Pad straps of VDD_TRN and VSS        VDD_TRN   0.874   0.759   0.992
30 um wide                           VSS       0.862   0.781   0.958
===================================  ========  ======  ======  ========

Wider Metal5 straps take routing tracks from the whole region, where the
crossbar and the pivot broadcast run, while wider pad straps take only
TopMetal1 beside the pads. The 30 um straps cut every failing item below
0.8 and the 256-cycle drop by a third, and keep 10 um to the neighbouring
pad's strap at each site. In the trials the TopVia1 arrays kept their 11
cuts, so the figures err high on TopVia1.

4. Fix
======

``pad_strap_width`` in ``flow/settings.tcl`` sets the TopMetal1 strap
through each VDD_TRN and VSS pad to 30 um, and ``flow/pdn.tcl`` draws it
(commit 800467e). The pdn stage now makes TopVia1 arrays of 35 cuts under
those straps. The layout was taken through every later stage at commit
800467e at six threads. Placement is that of run 22, cell for cell. The
flow's own timing at 5.80 ns reads setup +0.210 ns and hold +0.142 ns
(run 22's flow: +0.182 and +0.138 ns), with no router DRC marker and every
net routed. The whole sign-off of that commit is run 24.
