.. ---------------------------------------------------------------------------
.. 09-domain-rule.rst : flow-added cells follow their driver's domain
.. ---------------------------------------------------------------------------

=====================================
Run 09: domain rule for added cells
=====================================

1. Cause
========

The project's domain check failed on the layout of run 08. It found 29
flow-added cells and one tie cell on VDD in the always-on bands, each fed
by a switched driver or loading only switched cells::

    FAIL power pins: _185610_ (logic, TRN) VDD on VDD; hold46508 (added, TRN) VDD on VDD; ...
    FAIL isolation: _185614_/A is driven by switched _185610_; ...
    layout groups: 129231 of 129260 grouped cells agree with this check

The flow judged a cell only once, when it first appeared without a group.
Repair later moved loads between the buffers that it had added, so a
buffer kept the domain of loads that it no longer drove, and a hold buffer
added between a switched register and a clamp kept the always-on group of
the net that it split. Scan stitching took the scan ports from a buffer
behind the design's shared tie-low cell and left that buffer unloaded,
which kept the tie in the always-on domain.

2. Fix
======

Before each legalization the flow now judges every added cell and every
tie cell again, until nothing changes: switched when its driver or every
one of its loads is switched, always-on otherwise, and always-on on the
isolation enable's buffer tree. The floorplan follows only the enable of a
named clamp, not its data input, and scan stitching removes the buffer
that it leaves unloaded.

3. Result
=========

A whole sign-off run from a clean checkout (commit 93a7a4a, 2,715 s at 8
cores) passed every check but the mutants, which stay listed, and the
record, for which no runs/signoff.csv existed yet::

    PASS  slack        60 of 60 items passed, 1366 s
    PASS  electrical   28 of 28 items passed, 1360 s
    PASS  drc          3 of 3 items passed, 1809 s
    PASS  lvs          10 of 10 items passed, 1247 s
    PASS  ir           3 of 3 items passed, 1908 s
    OPEN  mutants      1 of 2 items passed, 2300 s
    ERROR record       0 of 1 items passed, 0 s

The domain check then passed on the same layout::

    PASS regions: switched cells inside the switched region, always-on cells outside it
    PASS isolation: 155 clamps read the isolation enable
    layout groups: 128784 of 128784 grouped cells agree with this check

The figures are listed below beside those of run 08.

==================================  ===================  ====================
Figure                              Run 08               Run 09
==================================  ===================  ====================
Sign-off setup WNS, slow            +0.51 ns             +0.567 ns
Sign-off hold WNS, fast             +0.062 ns            +0.087 ns
Utilization                         62.8 %               63.0 %
Power in the window                 182.8 mW             181.1 mW
VDD / VDD_TRN / VSS drop            0.60 / 0.58 /        0.62 / 0.58 /
                                    0.65 %               0.66 %
Router DRC                          0                    0
Domain check                        fails, 30 cells      passes
==================================  ===================  ====================

4. Not checked
==============

The last incremental global route before detailed routing, after about
1,700 hold buffers were added, left 904 tracks over the adjusted capacity
on 899 gcell edges (none short of real tracks). Detailed routing ended
with no violation, but the next run routes the whole design again there.

5. Worst paths
==============

The output of this run's whole sign-off, made in a clean checkout, is no
longer on disk, and no timing report of it survives. The worst paths by mode
are therefore not known. What survives is the two figures of section 3,
+0.567 ns of setup slack at the slow corner and +0.087 ns of hold slack at
the fast corner, and the flow's +0.21 and +0.15 ns on extracted wires in the
table of runs. ``runs/signoff.csv`` holds the figures of run 10 only.
