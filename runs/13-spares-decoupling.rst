.. ---------------------------------------------------------------------------
.. 13-spares-decoupling.rst : spare cells and decoupling cells in the base
.. ---------------------------------------------------------------------------

=================================================
Run 13: spare cells and decoupling cells
=================================================

1. Cause
========

The layout of release 1.0 (run 11) held no spare cells, so a fix after
tape-out could not be made in metal alone, and no decoupling cells, so the
switched rail had only the cells' own capacitance against its current
steps.

2. Change
=========

The place stage now adds 134 spare groups after the timing-driven global
placement (``flow/spares.tcl``): 100 on a 20 x 5 grid over the switched
region and 34 in the always-on bands and west column, each with 14 spare
cells and 5 tie cells (Floorplan, section 7). The route stage fills every
free gap of four sites or more with ``sg13g2_decap_8`` and
``sg13g2_decap_4`` before detailed routing, and the eco stage gives the
sites that its repair needs and puts every other decoupling cell back at
its place (Floorplan, section 8). The finish stage counts spare,
decoupling and fill cells by supply in ``build/flow/final_cells.rpt``.

The first try left the spare flops' clock pins open, because the tie loop
took only pins of signal use. The floorplan check's new spare rule failed
on it (``sdfrbpq_1_1 has 4 inputs tied, not 5``), and the loop now takes
clock pins too. A second try stopped in the route stage, since decoupling
cells of four and eight sites alone cannot close a gap of five::

    [ERROR DPL-0002] Could not fill gap of 5 sites (2.40x3.78 um) at (574.56, 11.34) um

The one- and two-site fill cells now close each gap with them.

The run was ``make THREADS=8 finish`` on commit 0d7e3a9 from the
floorplan on (6 minutes), then ``signoff run --only
drc,lvs,antenna,routing,placement,equiv,constrained,electrical,slack -j 8``
(28 minutes).

3. Result
=========

Sign-off's figures of run 13 are given below beside those of run 11.

==============================  ==============  ==============
Figure                          Run 11          Run 13
==============================  ==============  ==============
Setup, slow, trainer_on         +0.505 ns       +0.597 ns
Hold, fast, trainer_on          +0.117 ns       +0.140 ns
Setup / hold, scan_shift        +4.697 /        +4.716 /
                                +0.150 ns       +0.150 ns
Flow setup on extracted wires   +0.357 ns       +0.285 ns
Eco stage cells added /         409 / 97        730 / 403
resized
Decoupling cells removed by     none placed     855 of 113,077
the eco stage
Global-route overflow (derated  23              29
tracks, none short of tracks)
Router DRC                      0               0
DRC, LVS, antenna, routing      pass            pass
Cell area                       2.036 mm2       2.069 mm2
Utilization                     63.1%           63.8%
Wire length                     8.826 m         8.839 m
==============================  ==============  ==============

The spares take 38,171 um2 (1,900 cells on VDD_TRN, 646 on VDD). The
decoupling cells take 1.31 mm2 and add about 3.16 nF to VDD_TRN and
0.45 nF to VDD at the typical corner, and fill takes 156,717 um2. The
floorplan check passed with the spares (farthest switched cell 169 um
from a group, 7 cells beyond 150 um, farthest always-on cell 145 um), the
domain check passed with every spare and decoupling cell on its region's
supply, and the equivalence of the routed netlist with the RTL passed with
the 1,876 spare cells that drive nothing set aside.

The flow's own setup on extracted wires fell by 72 ps, while sign-off's
rose by 92 ps. Both stay well over the margin.

4. Not checked
==============

The IR drop, power and clock checks of the sign-off command were not run
on this layout, nor were the project's isolation, scan and reset checks.
All of them run in the closing sign-off of release 1.1.
