.. ---------------------------------------------------------------------------
.. 14-switched-grid.rst : denser Metal5 in the switched region
.. ---------------------------------------------------------------------------

==========================================
Run 14: denser Metal5 in the switched grid
==========================================

1. Cause
========

``check-ir-allbusy`` held the drop with every lane, bank, the crossbar and
the pivot unit at its busiest 1,024 cycles. Over 256 cycles the banks, the
crossbar and the pivot unit burst higher (ratios up to 5.5, 3.5 and 3.9),
and on the run 11 layout the solved power rose from 358.2 to 472.7 mW.
VDD_TRN then reached 2.25 % with the router's solver and 1.82 % with
OpenROAD's (Link Trainer Design Review, finding R13).

Both solvers were run with the check's own script at the power window's
own power, on the run 11 layout with the power table of its sign-off run,
and compared with the sign-off command's drops. The copy of the layout
names 969 fill cells differently, and those cells, of no power, were left
out of the table.

==========  =================  ==================  ==================
Rail        Sign-off command   OpenROAD            Router
==========  =================  ==================  ==================
VDD         0.625 %            0.625 %             0.629 %
VDD_TRN     0.580 %            0.580 %             0.701 %
VSS         0.657 %            0.656 %             0.743 %
==========  =================  ==================  ==================

OpenROAD's solver agrees with the command and gives the same worst points
on VDD and VDD_TRN, so the check now runs it, from the final DEF, and holds
both stretch lengths. Its drop map of the 256-cycle case on run 11 was flat
along each tap site. Under the VDD_TRN pad of the middle site the cells
already lost 18 mV, midway to the next site 21 mV, and the worst point
(21.8 mV at (2683.7, 929.4) um, in the crossbar) lay near the north edge
of the bank rows. The loss was therefore spread over the grid below
TopMetal1 and not in one gap between taps.

2. Fix
======

Each change below was drawn by the grid stage on the run 11 floorplan,
spliced into the run 11 layout, and solved in the 256-cycle case with
OpenROAD's solver.

==============================================  ==========  ==========
Switched grid                                   VDD_TRN     VSS
==============================================  ==========  ==========
Run 11: Metal5 2 um at 30.24 um                 1.82 %      1.88 %
Metal4 at 30 um instead of 60 um                1.63 %      1.72 %
16 TopMetal1 straps a site instead of 8         1.68 %      1.73 %
16 TopMetal1 straps and Metal4 at 30 um         1.51 %      1.59 %
Metal5 3 um wide                                1.52 %      1.59 %
Metal5 4 um wide                                1.38 %      1.44 %
Metal5 at 15.12 um                              1.41 %      1.48 %
Metal5 at 15.12 um and 16 TopMetal1 straps      1.27 %      1.33 %
==============================================  ==========  ==========

The switched region's Metal5 pitch was halved to the bands' 15.12 um, with
2 um straps as before (``region_metal5_pitch`` in the grid settings).
Metal5 carries the current from the one strap through each VDD_TRN pad to
the other seven straps of its site, and from them down to Metal4. The
extra Metal4 straps would have brought further via stacks into the crowded
Metal2 and Metal3, and TopMetal1 alone gained least. Straps of 4 um at the
old pitch gave about the same drop for the same metal, but the halved
pitch matches the bands and needs no strap width of its own. Outline,
pads, TopMetal1 straps, pins, pin order and macros are unchanged, and the
placement is the same as run 11's (HPWL 7,690,337 um).

3. Result
=========

The layout was rebuilt from the floorplan to the finish at commit ee62d5d
and signed off on grid, power, IR, slack and routing::

    PASS  grid         9 of 9 items passed, 109 s
    PASS  power        4 of 4 items passed, 877 s
    PASS  slack        60 of 60 items passed, 1006 s
    PASS  routing      6 of 6 items passed, 1025 s
    PASS  ir           3 of 3 items passed, 1174 s
    figures: wire_length_um=8.9448e+06 power_mw=181.89 period_ns=6.45 setup_slack_ns=0.48562 hold_slack_ns=0.15005

At global route the demand for Metal3 rose from 434,365 to 500,772 tracks,
since Metal5 lost 17% of its derated capacity. The route stage's first
global route left 100 gcell edges one track over the derated capacity, all
with free tracks, against 24 in run 11. Its tightest area, (2476.8, 345.6)
to (2505.6, 374.4) um in the middle of the strip, asks 117% of what
detailed routing can fill (116% in run 11), and 4.6% of the die is above
100% (3.8%).

The figures of both runs are listed below. Drops are at 1.25 times the
busiest power for the 1,024 and 256-cycle cases, given as VDD / VDD_TRN /
VSS, and rest on typical SRAM power, so those of the busy cases are
estimates.

=========================================  ========================  ========================
Figure                                     Run 11                    Run 14
=========================================  ========================  ========================
Global route, edges over derated capacity  24, none short of tracks  100, none short of tracks
Same after timing repair                   23                        114
Setup WNS at global route, before repair   -0.117 ns                 -0.109 ns
Setup WNS at global route, after repair    +0.102 ns                 +0.102 ns
Setup WNS, flow, final                     +0.357 ns                 +0.278 ns
Setup WNS, sign-off, slow                  +0.51 ns                  +0.486 ns
Hold WNS, flow / sign-off                  +0.116 / +0.12 ns         +0.142 / +0.150 ns
Router DRC, final                          0                         0
Window power                               181.18 mW                 181.89 mW
Window, sign-off command                   0.625 / 0.580 / 0.657 %   0.619 / 0.455 / 0.527 %
Window, OpenROAD                           0.625 / 0.580 / 0.656 %   0.619 / 0.455 / 0.527 %
Window, router                             0.629 / 0.701 / 0.743 %   0.620 / 0.511 / 0.562 %
1,024 cycles, solved power                 358.23 mW                 359.55 mW
1,024 cycles, OpenROAD                     0.781 / 1.233 / 1.333 %   0.774 / 0.967 / 1.058 %
1,024 cycles, router                       0.787 / 1.492 / 1.542 %   0.775 / 1.075 / 1.150 %
256 cycles, solved power                   472.70 mW                 474.82 mW
256 cycles, OpenROAD                       0.781 / 1.817 / 1.883 %   0.774 / 1.425 / 1.492 %
256 cycles, router                         0.787 / 2.250 / 2.208 %   0.775 / 1.633 / 1.642 %
=========================================  ========================  ========================

The worst VDD_TRN point of the 256-cycle case is the same crossbar
inverter at (2683.7, 929.4) um, now at 17.1 mV. OpenROAD's solver again
gave the sign-off command's window drops exactly. Detailed routing closed
with no violation, and the final setup slack in the flow fell by 79 ps,
while sign-off's fell by 24 ps. The floorplan check, ``check-domains`` and
``check-topmetal2`` pass on this layout.

4. Not checked
==============

The sign-off run left out DRC, LVS, antennas, electrical rules and the
clock and bench checks, and no whole ``make signoff`` was run on this
layout. ``check-clocks`` and ``check-views`` were not run. The partial
sign-off report carries no bench figures, so the all-busy figures of run 14
took the power window's bounds from run 11's report (75,764.9 to
104,157.8 ns), which the sign-off power check of run 14 also names. The
global-route overflow above the derated capacity is four times run 11's,
which leaves less room for the spare and decap cells that are still to
come.
