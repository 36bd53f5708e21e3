.. ---------------------------------------------------------------------------
.. 31-release-2.4.1-switched-metal5.rst : release 2.4.1, current density of the rails
.. ---------------------------------------------------------------------------

========================================================================
Run 31: release 2.4.1, the switched grid's Metal5 against a rail's load
========================================================================

1. Runs
=======

Release 2.4's layout (run 30) failed ``check-em`` on one Metal1 rail of
VDD_TRN with every unit at its busiest 256 cycles. Release 2.4.1 keeps
release 2.4's RTL (frozen at commit a0746ad), outline, pins, pads and
TopMetal1 straps, and widens the switched region's Metal5 straps from 2 to
3 um (commit 3d4eacb). The eco stage routes anew the nets of router
violations that it is handed (commit c8456b9). The whole run was made
from a clean clone beside the locked limits, at 8 cores and six layout
threads, with ``--record``, and no checkout was moved during it.

==========  =======  ==========================================================
Run         Commit   Result
==========  =======  ==========================================================
31          c8456b9  SIGNOFF OPEN on the mutant row alone (25 of 30), 29
                     checks passed, ``electrical`` (28 of 28) and ``grid``
                     (9 of 9) among them. The project checks: 26 of 26
                     passed, ``check-em`` at 0.747 at worst; make exit 0
                     after 7,497 s
==========  =======  ==========================================================

.. code-block:: text

   PASS  grid         9 of 9 items passed, 620 s
   PASS  electrical   28 of 28 items passed, 1884 s
   PASS  slack        60 of 60 items passed, 1886 s
   PASS  routing      6 of 6 items passed, 2537 s
   OPEN  mutants      1 of 2 items passed, 2674 s
   SIGNOFF OPEN link_trainer (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, record
   check-em: PASS in 128 s

2. Cause
========

Run 30's worst item was the VDD_TRN rail at y 650.16 um, 0.44 um wide,
0.234 mA at x 2,128.08 um against its limit of 0.220 mA (1.063), 89 um
west of the middle VDD_TRN pad. The check's rail model (Layout Sign-off
Checks, section 11.3) gives that segment, between the Via1 arrays at x
2,070 and 2,130 um, two parts: the cells on it, a ``sg13g2_buf_4`` of a
long net (73 uW in the 256-cycle case), a clock buffer and four flops of
the train control's vector-store data near x 2,110 um, and a current
through the rail of 0.166 mA from the difference of the voltages at its
two arrays (3.07 mV over 18.4 ohm). That through current is the rail's
share of the current that spreads along the rows from the pad, which the
switched region's Metal5 straps carry beside it. The next items stood
beside the same and the second pad (0.898 at x 1,350 um, 0.817 at x
1,410 um). Release 2.3's placement gave 0.825 in the same case.

3. Trials on run 30's placement
===============================

The grid stage was run anew on run 30's final database with each variant
of the switched grid, every other shape and cell left in place, and the
256-cycle case solved with ``check-ir-allbusy``'s solver at run 30's
instance power and judged by ``check-em``. With the grid unchanged the
stage gave run 30's final DEF bit for bit (SHA-256 fcde303e).

======================================  ==============  ==============  ==============
Switched grid                           VDD_TRN Metal1  VSS Metal5      Drop VDD_TRN /
                                        (worst)         (worst)         VSS
======================================  ==============  ==============  ==============
Run 30: Metal4 2 um at 60, Metal5 2 um  1.063           0.896           0.942 / 0.917 %
Metal4 1 um at 30 um                    1.259           0.790           1.042 / 1.008 %
Metal5 3 um                             0.936           0.712           0.802 / 0.795 %
Metal4 1 um at 30 um, Metal5 3 um       1.121           0.638           0.925 / 0.900 %
Metal5 4 um                             0.857           0.599           0.734 / 0.729 %
Metal4 2 um at 30 um, Metal5 3 um       1.087           0.701           0.767 / 0.729 %
Metal4 4 um, Metal5 2 um                0.984           1.013           0.867 / 0.842 %
Metal4 4 um, Metal5 3 um                0.869           0.809           0.737 / 0.733 %
Metal4 3 um, Metal5 3 um                0.906           0.763           0.759 / 0.760 %
======================================  ==============  ==============  ==============

A denser Metal4 raised the rails' current: each rail then spans a shorter
length between arrays whose voltages, as the solver gives them at the
terminals, differ as much. Wider Metal4 straps helped little and pushed a
Metal5 strap of VSS beside its pad over its limit. Wider Metal5 straps
lowered both.

4. Trial layouts
================

Each trial ran the layout from the grid stage to the finish on run 30's
synthesis, at six threads.

====================================  =========================================================
Switched grid                         Result
====================================  =========================================================
Metal4 1 um at 30 um                  routed; eco stage 2 passes, setup +0.077 ns, hold
                                      +0.125 ns, DRC 0, but its rails are worse (section 3)
Metal5 4 um                           Metal5's routing resource 556,155 against 928,015
                                      (-40 %), Metal3 at 72.6 % of its resource, 7,346 gcell
                                      edges over in the global route and 8.4 % of the die
                                      above what detailed routing can fill; stopped there
Metal4 4 um, Metal5 3 um              eco stage 4 passes (51 pins over slew or load in the
                                      first), setup +0.064 ns, hold +0.004 ns, two TopMetal1
                                      spacing violations left
Metal5 3 um                           eco stage 3 passes, setup +0.066 ns, hold +0.127 ns, one
                                      TopMetal1 spacing violation left on net24210, handed on
                                      by the route stage and kept by every later route
====================================  =========================================================

The 3 um straps were taken (commit 3d4eacb). The one violation lay on a
net that no eco pass touched, so the eco stage's later detailed routes
never went back to it. The eco stage now takes the wires off the nets
named in the violations left after its passes and routes them anew
(commit c8456b9); on the trial layout it routed net24210 once, and the
violations fell from 1 to 0 with setup and hold unchanged.

On that trial layout, before the net was routed anew, the sign-off
command's power check alone (``signoff run ... --only power``) gave
152.97 mW in the window, and ``check-ir-allbusy`` and ``check-em`` on its
instance power gave:

============  =========================  =====================================
Case          Drop VDD / VDD_TRN / VSS   Worst supply item
============  =========================  =====================================
busy_1024     0.42 / 0.64 / 0.59 %       0.663, Metal1 rail of VDD_TRN
busy_256      0.42 / 0.83 / 0.80 %       0.747, Metal1 rail of VDD_TRN; Metal5
                                         of VSS 0.714
============  =========================  =====================================

5. Run 31
=========

Run 31 rebuilt synthesis and every layout stage from the clean checkout.
Synthesis gave release 2.4's netlist (the same SHA-256, 4ebb0052), and
every stage to the route matched the trial of section 4. The eco stage
took three passes (11, 1 and 0 pins over their slew or load limit) and
routed net24210 anew once; its DEF equals the trial's (SHA-256
8d97eebd), and the metal_eco stage passed it on unchanged. The final DEF
is 8d97eebd, the final netlist 3d4a9342 and the GDS 3a6a4813 (first
digits of their SHA-256).

========================================  ========================  ========================
Figure                                    Run 30 (release 2.4)      Run 31 (release 2.4.1)
========================================  ========================  ========================
Setup, slow / hold, fast (sign-off)       +0.194 / +0.135 ns        +0.134 / +0.129 ns
Setup / hold at 6.45 ns                   +0.844 / +0.135 ns        +0.784 / +0.129 ns
Setup / hold, flow, extracted wires       +0.045 / +0.132 ns        +0.066 / +0.127 ns
Power in the window                       152.16 mW                 152.97 mW
VDD after link-up                         2.274 mW                  2.285 mW
Cell area, utilization                    2.182 mm2, 66 %           2.182 mm2, 66 %
Wire length                               9.32 m                    9.43 m
Global route, final overflow              153 edges, none short     675 edges, none short
Window drop VDD / VDD_TRN / VSS           0.33 / 0.32 / 0.31 %      0.33 / 0.30 / 0.29 %
All-busy drop, 1,024 cycles               0.41 / 0.74 / 0.66 %      0.42 / 0.64 / 0.59 %
All-busy drop, 256 cycles                 0.41 / 0.94 / 0.92 %      0.42 / 0.83 / 0.80 %
Worst supply item, 256 cycles             1.063, Metal1 VDD_TRN     0.747, Metal1 VDD_TRN
Worst Metal5 item, 256 cycles             0.896, VSS                0.714, VSS
Worst item, window / scan / after link-   0.470 / 0.122 / 0.241     0.394 / 0.102 / 0.236
up
========================================  ========================  ========================

The worst setup path runs from lane 13's ``result[22]`` to the train
control's ``vs_wdata[22]`` (+0.134 ns at slow), and the worst hold path
from bank 7's ``write_data[23]`` into its SRAM (+0.129 ns at fast). The
all-busy drops and worst supply items equal those of the trial in
section 4, whose layout differed from run 31's only in net24210's
wires.

A timing run at 6.45 ns on run 31's build (``-D core_period=6.45 --only
slack,clocks,electrical,constrained,exceptions,corners,parasitics``)
passed 7 of 7 checks: setup +0.784 ns, hold +0.129 ns. A ``--release`` run on the same build with the
checkout at d31252e, which holds run 31's record, ended in SIGNOFF FAIL
on the mutant check alone, with 30 checks passed and the record's 22
figures equal (about 3,600 s, beside the project checks).
CI (``bash .ci/run`` on a fresh clone of c8456b9 with an empty home
folder) passed 30 of 30 steps in 3,132 s, beside run 31.


6. The rail model's through current
===================================

The through current of a rail comes from the solver's voltages at the
terminals nearest its two arrays. On run 30's 256-cycle solution those
voltages step along the failing rail from 8.27 mV of drop at x 2,128 um to
5.21 mV at x 2,131 um, across the array at x 2,130 um, which 3 um of a
continuous rail cannot hold. The currents of the Metal5 straps above and
below the rail (y 644.12 and 659.24 um, 2 um wide) give about 1.4 mV
between the Metal4 straps at x 2,070 and 2,130 um, where the terminals
give 3.07 mV. The model's through current is therefore the larger
reading on such a rail, and the check keeps it. The same steps explain
why a denser Metal4 raised the rails in section 3. This is listed as a
weakness of the model (Layout Sign-off Checks, section 11.3); the
solver's Metal1 currents themselves are the tool row
``em-solver-metal1``.
