.. ---------------------------------------------------------------------------
.. 10-full-reroute.rst : whole global route after the last repair
.. ---------------------------------------------------------------------------

=========================================
Run 10: whole global route after repair
=========================================

1. Cause
========

In run 09 the repair at global route added 1,667 hold buffers and 1,042
repair buffers, and the routes of the changed nets were then mended
incrementally. The router warned that the overflow of the routes already
in memory stays::

    [WARNING GRT-1276] The global routes already in memory overflow their gcell edges by 904 tracks.
    [INFO GRT-9010] 899 gcell edges exceed the adjusted capacity by 904 tracks; all have free tracks.

Detailed routing still closed with no violation, but it started from
guides that broke the derating on 899 edges.

2. Fix
======

The route stage now routes the whole design globally again after the
repair and the legalization that follows it. This takes 5 s.

3. Result
=========

The last global route leaves 23 tracks over the derated capacity on 23
gcell edges, none short of real tracks, with the tightest area at the
crossbar in the middle of the strip::

    [INFO GRT-9010] 23 gcell edges exceed the adjusted capacity by 23 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (2563.2, 489.6) (2592.0, 518.4) um: 117% of what detailed routing can fill; 3.8% of the die is above 100%.

A whole ``make signoff`` run (commit a620a15, figures recorded in
``runs/signoff.csv``) gave SIGNOFF OPEN, with every check passing but the
mutants, which are listed::

    PASS  slack        60 of 60 items passed, 1722 s
    PASS  drc          3 of 3 items passed, 1601 s
    PASS  lvs          10 of 10 items passed, 1734 s
    PASS  ir           3 of 3 items passed, 1947 s
    OPEN  mutants      1 of 2 items passed, 2064 s
    SIGNOFF OPEN link_trainer (not signed off): 28 passed; open: mutants

The sign-off figures by mode and corner are listed below (slack in ns,
setup / hold). Every path has positive slack, so the TNS is zero in each.

============  ===============  ===============  ===============
Mode          Slow, 125 C      Typical          Fast, -40 C
============  ===============  ===============  ===============
trainer_on    +0.503 / +0.333  +2.111 / +0.181  +2.630 / +0.089
trainer_off   +0.503 / +0.333  +2.146 / +0.181  +2.630 / +0.089
scan_shift    +4.702 / +0.366  +5.382 / +0.192  +5.740 / +0.104
============  ===============  ===============  ===============

The figures are listed below beside those of run 09.

==================================  ===================  ====================
Figure                              Run 09               Run 10
==================================  ===================  ====================
Overflow before detailed routing    904 tracks           23 tracks
Flow setup / hold on extracted      +0.21 / +0.15 ns     +0.16 / +0.08 ns
Sign-off setup WNS, slow            +0.567 ns            +0.503 ns
Sign-off hold WNS, fast             +0.087 ns            +0.089 ns
Wire length                         8.804 m              8.814 m
Power in the window                 181.1 mW             181.2 mW
VDD / VDD_TRN / VSS drop            0.62 / 0.58 /        0.63 / 0.58 /
                                    0.66 %               0.66 %
Router DRC                          0                    0
==================================  ===================  ====================

A stricter copy of the kit's antenna deck, made at run time with the diode
credit taken away from nets that only a higher metal joins to a diode, was
run by KLayout on the GDS of this run. It reported no violation in any of
its 31 rule categories in 37 min. The copy is not part of the project's
checks and was not seen to fail on a bad input.

4. Not checked
==============

The 23 tracks over the derated capacity were left as they are, since no
edge lacks real tracks and detailed routing closes. They lie one track
over on single edges around the crossbar and the vector store (x 2,600 to
2,990 um, y 350 to 555 um). A routability-driven global placement was
tried up to global route and not taken: it left 95 tracks over on 91
edges, 11 % more wire, and +0.02 ns of setup slack in the flow. The hand-off Liberty,
LEF and SPEF views were written but not read back into a timing run.
