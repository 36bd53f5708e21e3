.. ---------------------------------------------------------------------------
.. release_notes.rst : link trainer releases
.. ---------------------------------------------------------------------------

=============
Release Notes
=============

Each release of the link trainer is one commit of this repository. A
release is rebuilt by checking out its commit and running ``make signoff``
from the clean checkout, which builds every stage, the hand-off views, the
sign-off command and the project's checks.

1. Release 1.0
==============

Release 1.0 is commit c640dc3. Its RTL is frozen at commit 3f4442e and its
layout is run 11 (run 10's routed design with the eco stage's 398 hold
buffers, 2 load buffers, 9 diodes and 97 resized cells).

1.1 Sign-off
------------

The runs that carry the release's figures are listed below.

==============================  ===========================  ==============================
Run                             Verdict                      Notes
==============================  ===========================  ==============================
Whole ``make signoff`` from a   SIGNOFF OPEN, 27 checks      mutant row alone open; lock not
clean checkout of c3099c6       pass                         applicable (checkout apart from
                                                             the locked limits); 20 of 20
                                                             project checks; 5,362 s;
                                                             figures recorded at 5a0c3cc
Whole ``make signoff`` from a   SIGNOFF OPEN, 28 checks      mutant row alone open, lock
clean checkout of b558908       pass                         passes, same figures; 20 of 20
                                                             project checks; 5,431 s
``--release`` on the same       SIGNOFF FAIL                 mutant row alone; 29 checks
layout, commit 5a0c3cc                                       pass, record 22 of 22 figures
                                                             equal; 2,214 s
==============================  ===========================  ==============================

The main figures of the recorded run are these.

==================================  ==============================
Figure                              Release 1.0
==================================  ==============================
Setup, slow, trainer_on             +0.505 ns
Hold, fast, trainer_on              +0.117 ns
Setup / hold, scan_shift            +4.697 / +0.150 ns
IR drop window, VDD / VDD_TRN /     0.63 / 0.58 / 0.66% at
VSS                                 181.2 mW
IR drop all busy, 1,024 cycles      0.79 / 1.49 / 1.54% at
                                    358.3 mW (estimate)
Utilization                         63.1%
Cell area                           2.036 mm2
Mutants, all / control              25 of 30, 17 of 20
Coverage, lines / branches          98.7 / 97.2%
Bench runs together                 45 s
==================================  ==============================

1.2 Open at release
-------------------

The design is not signed off. The mutant score of 25 of 30 against a bar
of 26 stays open in ``signoff/pending`` with the cause of each survivor
(Verification document, section 7). Also open at this release:

* Design review finding R13, since bursts of 256 cycles bring VDD_TRN to
  2.25% with one solver and 1.82% with the other.
* The bench runs took 45 s together, over the 40 s that the sign-off
  command asks for.
* The block holds no spare cells and no decoupling cells.
* The last global route leaves 23 tracks over the derated capacity, none
  short of real tracks.
* The flow times against revision 0.1.4 of the kit's cell Liberty and the
  sign-off command against revision 0.1.3.

1.3 Hand-off
------------

``make views`` builds the GDS, LEF with antenna areas, Liberty at the
slow, typical and fast corners, the netlist with and without supplies,
SPEF per corner, an SDC per mode, the UPF macro model and the pin order
(Integration Notes, section 8).

2. Release 1.1
==============

Release 1.1 is commit 2588f62. It keeps the RTL of 1.0 (frozen at commit
3f4442e), its outline, pins and pin order, and changes the base layers and
the switched grid. Its layout is run 15.

2.1 Changes
-----------

The changes of this release are listed below.

==============================  ============================================
Change                          Where
==============================  ============================================
134 spare cell groups, 100 on   ``flow/spares.tcl`` in the place stage
VDD_TRN and 34 on VDD, 38,171   (Floorplan, section 7), places in the
um2                             Integration Notes, section 9
Decoupling cells in the free    route and eco stages (Floorplan, section 8)
rows, 3.18 nF on VDD_TRN and
0.46 nF on VDD (typical)
Switched region's Metal5        ``flow/settings.tcl`` (Floorplan, section
straps at 15.12 um, from        5, record of run 14)
30.24 um
All-busy drop check with a      ``check-ir-allbusy`` (Sign-off Checks
256-cycle case, solved by the   document)
solver that matches sign-off
Bench runs 12.5 s together,     the testbench's waits (Verification
from 45 s                       document, section 3)
Spare groups as a hand-off      ``build/views/spare_groups.txt``
view, layout picture with the
groups marked
==============================  ============================================

2.2 Sign-off
------------

The runs that carry the release's figures are listed below (record of run
15).

==============================  ===========================  ==============================
Run                             Verdict                      Notes
==============================  ===========================  ==============================
Whole ``make signoff`` from a   SIGNOFF OPEN, 28 checks      mutant row alone open, lock
clean checkout of cd69fea       pass                         passes; 19 of 20 project
                                                             checks, ``check-views``
                                                             failed; figures recorded at
                                                             61168fd; 8,026 s
``--release`` on the same       SIGNOFF FAIL                 mutant row alone; 29 checks
layout                                                       pass, record 22 of 22 figures
                                                             equal; 2,067 s
==============================  ===========================  ==============================

The main figures of the recorded run are these, beside release 1.0's.

==================================  ==================  ==================
Figure                              Release 1.0         Release 1.1
==================================  ==================  ==================
Setup, slow, trainer_on             +0.505 ns           +0.209 ns
Hold, fast, trainer_on              +0.117 ns           +0.147 ns
Setup / hold, scan_shift            +4.697 / +0.150 ns  +4.720 / +0.149 ns
IR drop window, VDD / VDD_TRN /     0.63 / 0.58 /       0.52 / 0.48 /
VSS                                 0.66 %              0.53 %
IR drop all busy, 1,024 cycles      0.79 / 1.49 /       0.65 / 0.98 /
                                    1.54 %              1.03 %
IR drop all busy, 256 cycles        not checked         0.65 / 1.51 /
                                                        1.49 %
Utilization                         63.1 %              63.7 % (62.9 %
                                                        without spares)
Cell area                           2.036 mm2           2.063 mm2
Mutants, all / control              25 of 30, 17 of 20  25 of 30, 17 of 20
Coverage, lines / branches          98.7 / 97.2 %       98.7 / 97.2 %
Bench runs together                 45 s                12.5 s
==================================  ==================  ==================

2.3 Open at release
-------------------

The design is not signed off. The mutant score of 25 of 30 against a bar
of 26 stays open in ``signoff/pending``, with the same five survivors.
Also open at this release:

* ``check-views`` failed in the closing run, since the hand-off SPEF was
  the router's extraction (51 ps more slack on the worst path than
  sign-off's) and the spare outputs counted as unannotated drivers. With
  the SPEF views from OpenROAD's extraction (commit 21733b2) the views of
  the same build pass but for the chip top's scan_in setup at the slow
  corner, 0.929 against 1.035 ns at sign-off, 6 ps beyond the tolerance.
  It is listed in ``signoff/pending``.
* The setup margin fell to +0.209 ns, since the denser Metal5 straps take
  17 % of that layer's tracks and the bank-to-crossbar read wires now run
  longer on Metal3.
* The last global route leaves 72 tracks over the derated capacity, none
  short of real tracks.
* The all-busy drops rest on typical SRAM power.
* 7 switched cells in the row above the north banks are 150 to 169 um from
  the nearest spare group.
* The flow times against revision 0.1.4 of the kit's cell Liberty and the
  sign-off command against revision 0.1.3.

2.4 Hand-off
------------

The views are those of release 1.0 with the spare groups added to both
netlists, and ``spare_groups.txt`` lists each group's supply and place.
The 1,707 LEF pins (direction, use and shapes) and the pin order file
equal those of the 1.0 build of run 11.

3. Release 1.2
==============

Release 1.2 changes release 1.1 in metal alone. It keeps the RTL of 1.0
and 1.1 (frozen at commit 3f4442e; the locked files hold the RTL, the
testbench and the bench's cases as they are at release 1.1), and every
layer below Metal1, Metal1 itself, TopVia2 and TopMetal2 of release 1.1.
Its layout is run 16. Release 1.2 is commit 3e386ed, which differs from
cccb4e2, the commit of the whole sign-off run, in documents, runs and the
wording of one line of the isolation check's report.

3.1 Changes
-----------

The changes of this release are listed below.

==============================  ============================================
Change                          Where
==============================  ============================================
Five spare ``buf_4`` on the     ``flow/metal_eco.tcl`` (Floorplan, section
four setup paths under          10; record of run 16, section 2)
+0.52 ns: worst setup at slow
+0.209 to +0.518 ns
Three spare ``buf_4`` and       the same stage (Integration Notes, section
three ``inv_1``/``inv_4``       9.1; record of run 16, section 5)
pairs at ``scan_in[10]`` to
``[15]``, whose port wires ran
1.0 to 2.1 mm
Changed masks: Via1 to Via4,    ``check-masks`` (Sign-off Checks document)
TopVia1, Metal2 to Metal5,
TopMetal1
Frozen table of release 1.1's   ``signoff/link_trainer.toml``
base layers, pins, pin order,
outline, ports and logic
Scan port budgets bound per     ``signoff/link_trainer.toml``
mode
==============================  ============================================

3.2 Sign-off
------------

The runs that carry the release's figures are listed below (record of run
16).

==============================  ===========================  ==============================
Run                             Verdict                      Notes
==============================  ===========================  ==============================
Whole ``make signoff`` from a   SIGNOFF OPEN, 29 checks      mutant row alone open, lock
clean checkout of cccb4e2       pass                         and frozen pass; 22 of 22
                                                             project checks; figures
                                                             recorded at 72a99b4; 10,399 s
``--release`` on the same       SIGNOFF FAIL                 mutant row alone; 30 checks
layout                                                       pass, frozen and record (22 of
                                                             22 figures equal) among them;
                                                             2,618 s
==============================  ===========================  ==============================

The main figures of the recorded run are these, beside those of the
earlier releases.

==================================  ==================  ==================  ==================
Figure                              Release 1.0         Release 1.1         Release 1.2
==================================  ==================  ==================  ==================
Setup, slow, trainer_on             +0.505 ns           +0.209 ns           +0.518 ns
Setup, typical / fast, trainer_on   +2.111 / +2.634 ns  +2.028 / +2.556 ns  +1.837 / +2.418 ns
Hold, fast, trainer_on              +0.117 ns           +0.147 ns           +0.147 ns
Setup / hold, scan_shift            +4.697 / +0.150 ns  +4.720 / +0.149 ns  +4.720 / +0.149 ns
IR drop window, VDD / VDD_TRN /     0.63 / 0.58 /       0.52 / 0.48 /       0.52 / 0.48 /
VSS                                 0.66 %              0.53 %              0.53 %
IR drop all busy, 1,024 cycles      0.79 / 1.49 /       0.65 / 0.98 /       0.65 / 0.98 /
                                    1.54 %              1.03 %              1.03 %
IR drop all busy, 256 cycles        not checked         0.65 / 1.51 /       0.65 / 1.51 /
                                                        1.49 %              1.49 %
Spare cells in use                  none placed         0 of 2,546          14 of 2,546
Mutants, all / control              25 of 30, 17 of 20  25 of 30, 17 of 20  25 of 30, 17 of 20
Coverage, lines / branches          98.7 / 97.2 %       98.7 / 97.2 %       98.7 / 97.2 %
==================================  ==================  ==================  ==================

At the typical and fast corners the functional modes' worst setup path is
now a scan input through its new spare buffers (``scan_in[15]`` to chain
15), which the functional constraints time at 40 % of the core clock
although it carries no data there.

3.3 Open at release
-------------------

The design is not signed off. The mutant score of 25 of 30 against a bar
of 26 stays open in ``signoff/pending``, with the same five survivors.
Also open at this release:

* ``check-views`` compares only the worst port of each group with
  sign-off, so one port that is not the worst on both sides can lie
  outside the bounds unseen.
* ``rst_core_n``, like the six scan inputs before this release, has no
  port buffer, since the timing-driven placement put a repeater on it
  first. An all-layer change would insert the port buffers ahead of that
  placement.
* The last global route leaves 72 tracks over the derated capacity, none
  short of real tracks.
* The all-busy drops rest on typical SRAM power.
* 7 switched cells in the row above the north banks are 150 to 169 um from
  the nearest spare group.
* The flow times against revision 0.1.4 of the kit's cell Liberty and the
  sign-off command against revision 0.1.3.

3.4 Hand-off
------------

The views are rebuilt from the metal_eco layout. The 1,707 LEF pins
(direction, use and shapes) and the pin order file equal those of release
1.1, and the antenna table differs on ``scan_in[10]`` to ``[15]`` alone,
whose pins now load spare cells. ``spare_groups.txt`` marks the 14 spare
cells in use with their nets. A chip built on release 1.1 takes release
1.2 as the ten metal and via masks Via1 to Via4, TopVia1, Metal2 to Metal5
and TopMetal1.

4. Release 2.0
==============

Release 2.0 is the 172 MHz grade of the link trainer: clk_core at 5.80 ns
in trainer_on and trainer_off, against the specification's 6.45 ns, with
the same behaviour at every port in every cycle as release 1.2. It keeps
the outline, pins, pin order, the five TopMetal2 supply taps per rail and
the two domains of release 1.2, so a chip can take it in place of 1.2. Its
base layers are new: the RTL changes, the placement, the clock tree and
the spare groups all differ from 1.2's, and no metal-only change of 1.2
could recover the 0.65 ns (record of run 17). The RTL is frozen at commit
9f7c056. The layout is run 18. Release 2.0 is commit dc5b022, which
differs from dd948f2, the commit of the whole sign-off run, in documents,
runs, the all-busy self-test's two doctored traces and the timer of
check-views' constraint sessions (record of run 18, section 5.3).

4.1 Changes
-----------

The changes of this release are listed below, each with the paths of the
5.80 ns timing that called for it (records of runs 17 and 18).

==============================  ============================================
Change                          Why and where
==============================  ============================================
clk_core at 5.80 ns, reset      the grade; ``constraints/``, ``design.json``
and crossing bounds at one      (the bench's ``+period_ns``), goal on
core period                     ``period_clk_core_ns`` in the sign-off
                                configuration; ``CORE_PERIOD`` = 6.45 times
                                the same layout at 155 MHz
Lane correlation term chosen    30 ``side`` endpoints from ``operand_lag``
by the pilot signs              (-0.078 ns, Liberty 0.1.4); ``rtl/lane.sv``,
                                proved equal to 1.2's lane
Pivot Newton products split     37 pivot endpoints, ``error_high[28]``
by their narrower operand       -0.137 ns (0.1.4); ``rtl/pivot.sv``, 43 more
                                registers, same values in every cycle
SRAM clocks up to three tree    672 SRAM read endpoints, the only ones under
buffers ahead of their read     +0.3 ns at sign-off (+0.043 ns); clock tree
registers                       stage (Floorplan, section 9)
Port buffers before the         ``rst_core_n`` and ``scan_in[10]`` to
timing-driven placement         ``[15]`` had none in 1.1 and 1.2;
                                ``flow/place.tcl``
Spare groups within 150 um of   7 switched cells lay 150 to 169 um away in
every cell of their domain      1.2; 146 groups, 2,774 cells
                                (``flow/spares.tcl``, Floorplan, section 7)
Eco stage setup repair to       policy in ``flow/settings.tcl``: one
0.06 ns                         percent of the period
``check-views`` compares every  the worst-port-only comparison was a listed
port with sign-off's            weakness of 1.2 (Sign-off Checks document,
                                section 8)
metal_eco stage with no edit,   new base layers (Integration Notes, section
no ``[frozen]`` table           9.2)
==============================  ============================================

4.2 Sign-off
------------

The runs that carry the release's figures are listed below (record of run
18).

==============================  ===========================  ==============================
Run                             Verdict                      Notes
==============================  ===========================  ==============================
Whole ``make signoff`` from a   SIGNOFF OPEN, 25 checks      bench, coverage, mutants and
clean checkout of dd948f2       pass                         gatesim open, as listed;
                                                             20 of 22 project checks;
                                                             figures recorded at a9e34fe;
                                                             8,897 s
``--release`` on the same       SIGNOFF FAIL                 the same four checks alone;
layout                                                       26 checks pass, record (22 of
                                                             22 figures equal) among them;
                                                             2,752 s
Timing checks at 6.45 ns        SIGNOFF PARTIAL, 7 of 7      setup +0.788 ns, hold
(``-D core_period=6.45``)       pass                         +0.091 ns; 2,065 s
==============================  ===========================  ==============================

The main figures of the recorded run are these, beside release 1.2's.

==================================  ======================  ======================
Figure                              Release 1.2 (6.45 ns)   Release 2.0 (5.80 ns)
==================================  ======================  ======================
Setup, slow, trainer_on             +0.518 ns               +0.138 ns
Setup, typical / fast, trainer_on   +1.837 / +2.418 ns      +1.617 / +2.026 ns
Hold, fast, trainer_on              +0.147 ns               +0.091 ns
Setup / hold, scan_shift            +4.720 / +0.149 ns      +4.282 / +0.105 ns
Setup, slow, at 6.45 ns             +0.518 ns               +0.788 ns
Flow's own setup (Liberty 0.1.4)    +0.272 ns               +0.062 ns
Power, window                       181.7 mW                204.9 mW
IR drop window, VDD / VDD_TRN /     0.52 / 0.48 / 0.53 %    0.66 / 0.55 / 0.59 %
VSS
IR drop all busy, 1,024 cycles      0.65 / 0.98 / 1.03 %    0.83 / 1.38 / 1.42 %
IR drop all busy, 256 cycles        0.65 / 1.51 / 1.49 %    0.83 / 1.75 / 1.76 %
Cells (synthesis)                   107,307                 110,842
Cell area, utilization              2.063 mm2, 63.7 %       2.187 mm2, 66.2 %
Wire length                         8.920 m                 9.327 m
Spare cells                         2,546, 14 in use        2,774, none in use
Mutants, all / control              25 of 30, 17 of 20      not measured
Coverage, lines / branches          98.7 / 97.2 %           not measured
==================================  ======================  ======================

4.3 Open at release
-------------------

The design is not signed off. The locked testbench's ``partner_sweep`` run
fails at 5.80 ns, on release 1.2's RTL as on 2.0's, because it expects
``pwr_done`` after a partner stream that the next partner header has
cleared (Verification document, section 3.1). The bench, coverage,
gate-level and mutant checks need every run to pass, so the four stand in
``signoff/pending``, and coverage and the mutant score are not measured at
the grade. At 6.45 ns all twelve runs pass on the 2.0 RTL. Also open at
this release:

* No whole run has every project check passing. In run 18
  ``check-ir-allbusy-selftest`` failed on doctored traces that still held
  the 6.45 ns window, and ``check-views`` on one item read 30.6 ps apart
  from sign-off by the place-and-route tool's timer. Both were mended and
  passed again on the same build (record of run 18, section 5.3).
* The pivot change is not proved equal to release 1.2's unit, since its
  product registers changed width. Sign-off proves the routed netlist
  equal to the 2.0 RTL, and the two pivots agreed over every diagonal
  value and four million random cycles in simulation.
* Hold at the fast corner is +0.091 ns, under the aim of +0.10 ns.
* The last global route leaves 132 tracks over the derated capacity, none
  short of real tracks.
* The all-busy drops rest on typical SRAM power. The 256-cycle case
  leaves the chip grid 0.25 % on VDD_TRN.
* The flow times against revision 0.1.4 of the kit's cell Liberty, whose
  pin capacitance ranges make it 76 ps more pessimistic than sign-off's
  0.1.3 on this layout. No path fails in either.

4.4 Hand-off
------------

The views are rebuilt from the release 2.0 layout at 5.80 ns. The 1,707
LEF pins (name, direction, use, layer and shapes) and the pin order file
equal those of release 1.2, and so do the outline and the supply pads. The
timing views, SPEF, netlists and constraints are new. A chip built on
release 1.2 takes release 2.0 as a new block with every mask new.

5. Release 2.0.1
================

Release 2.0.1 is release 2.0's RTL, constraints, flow and layout, judged
by a testbench that follows the partner-header rule of the Link Trainer
Specification (section 2.8, Byte stream; section 6.4, Power sequence).
Nothing of the design changed: the RTL is frozen at commit 9f7c056, the
layout is run 18's, and the views are rebuilt from it unchanged. Release
2.0.1 is commit 3137646; the whole sign-off ran on 638276d, which differs from
it in documents, the pending row's text and the unit-proof and GDS-digest
scripts. A chip
built on release 2.0 needs no new mask or view for 2.0.1. The record is
run 19.

5.1 Changes
-----------

==============================  ============================================
Change                          Why and where
==============================  ============================================
The testbench clears the        every partner header clears ``fb_valid``
partner's stream at every       (sections 2.8 and 6.4); the old bench's
partner header                  ``partner_sweep`` failed at 5.80 ns on
                                1.2's and 2.0's RTL (Verification document,
                                section 3.2; commit b6d8d85)
A planted fault keeps           shows that the bench sees the rule; the old
``fb_valid`` over a header      bench passed it (``[[fault]]`` of the
                                sign-off configuration)
Extra bench ``pivot_case_tb``   catches mutant 11 (pivot ``error_high[10]``)
with the ``pivot_carry`` case   and mutant 95 of the control draw (capture
and a capture-gap run           ``last_due``), which the twelve runs missed
                                (Verification document, section 3.3)
Unit proofs of the survivors    ``tests/survivors/prove_survivors.py``
                                (Verification document, section 7.5)
CI checks the extra bench's     26 steps
case and runs the fault
==============================  ============================================

5.2 Sign-off
------------

==============================  ===========================  ==============================
Run                             Verdict                      Notes
==============================  ===========================  ==============================
Whole ``make signoff`` from a   SIGNOFF OPEN, 29 checks      mutant row alone open; bench,
clean checkout of 638276d       pass                         coverage, gatesim and faults
                                                             pass; 22 of 22 project
                                                             checks; 10,087 s
``--release`` on the same       SIGNOFF FAIL                 the mutant check alone (24 of
layout                                                       30 without the extra bench);
                                                             30 checks pass, record (22 of
                                                             22 figures equal) among them;
                                                             2,582 s
CI, fresh clone of 5439c34,     26 of 26 steps pass          1,271 s
empty home folder
==============================  ===========================  ==============================

The final DEF and the synthesized netlist have run 18's checksums, the
final GDS differs only in the date fields of its records, and all 60 slack
items and the 20 recorded figures equal run 18's. The figures of release
2.0 (section 4.2) therefore hold for 2.0.1, with these measured at 5.80 ns
for the first time:

==================================  ======================
Figure                              Release 2.0.1
==================================  ======================
Bench runs                          12 of 12 at 5.80 ns
Coverage, lines / branches          98.7 / 97.2 %
Mutants, all / control              25 of 30, 18 of 20
                                    (24 and 17 by the
                                    twelve runs alone)
Gate-level runs, synthesized and    24 of 24 items
final netlists
Bench CPU time, all runs            12.7 s
==================================  ======================

5.3 Open at release
-------------------

The design is not signed off: the mutant score over all modules is 25 of
30 against the bar of 26, and a release run counts the twelve runs alone
(24 of 30). Of the five survivors of that draw, 16 and 20 are proved to
change no output of their units, 0 and 7 change their units but reach no
port, and 23 is undecided at its unit (Verification document, section
7.5). The other open items of release 2.0 (section 4.3) stand, except the
bench miss and the project checks, which are closed.

6. Release 2.1
==============

Release 2.1 gates the clocks of the units that idle, at the 172 MHz grade,
with the outline, pins, pin order, pads and grid of release 2.0.1 and the
same value at every port in every cycle. Its RTL is frozen at commit
a3da520, and its layout is run 21, rebuilt with the same checksums in run
22. Release 2.1 is commit 643b515, on which the whole sign-off of run 22
and the release run ran. Later commits add the unit proofs of the
switched-domain gates and documents alone. A chip
takes 2.1 in place of 2.0.1 with new views and masks and the same pins.

6.1 Changes
-----------

==============================  ============================================
Change                          Why and where
==============================  ============================================
125 unit clock gates            tap store (halves, tap words, write
                                bundles), register port answer and status
                                holds, 14 lanes, crossbar, pivot root
                                pipeline, capture, SNR, sequencer
                                (specification, section 6.5)
Hold multiplexers removed       the flops behind a gate take their data on
behind the gates                every edge that it passes
Gates placed at the centre of   ``flow/place.tcl``; the tree is built below
their flops                     each gate (Floorplan, section 11)
Tree buffers that drive         ``flow/cts.tcl``: SRAM clock slew (record of
several SRAM clocks sized to    run 21, section 2.1)
``buf_8``
Power goal of 180 mW            sign-off configuration
``check-aon-power``             VDD power after link-up on the final
                                netlist (Layout Sign-off Checks, section 10)
``check-ir-allbusy`` holds      the window's gated clock power must not
every gate of a busy unit open  stand in for the all-busy case (finding C5)
Unit proofs against release     ``tests/gating_lane``, ``tests/gating``,
2.0.1 of the lane, tap store    each with self-tests, in CI
and register port
Project checks run in four      ``scripts/signoff_checks.sh``
groups side by side
==============================  ============================================

6.2 Before and after
--------------------

The figures of release 2.0.1 (runs 19 and 20) and of release 2.1 (run 21)
are listed below at 5.80 ns.

==================================  ====================  ====================
Figure                              Release 2.0.1         Release 2.1
==================================  ====================  ====================
Power in the window                 204.9 mW              150.9 mW
Clock / sequential / combinational  41.3 / 112.4 / 26.1   32.9 / 72.3 / 20.5
/ macro                             / 25.1 mW             / 25.1 mW
Lanes / crossbar / pivot / tap      61.7 / 14.9 / 6.0 /   39.1 / 11.3 / 2.0 /
store / switched clock tree         12.4 / 35.5 mW        0.1 / 31.5 mW
VDD power after link-up             18.778 mW             2.166 mW
Cells (synthesis)                   110,842               106,383
Design area placed at freeze,       3,046,473 um2, 63 %   3,020,099 um2, 62 %
utilization
Design area final, utilization      3,225,830 um2, 66 %   3,211,694 um2, 66 %
Cell area (sign-off)                2.187 mm2             2.172 mm2
Setup, slow / hold, fast            +0.138 / +0.091 ns    +0.203 / +0.146 ns
Window drop VDD / VDD_TRN / VSS     0.66 / 0.55 / 0.59 %  0.37 / 0.50 / 0.48 %
All-busy drop, 256 cycles,          0.83 / 1.75 / 1.76 %  0.46 / 1.48 / 1.44 %
VDD / VDD_TRN / VSS
==================================  ====================  ====================

6.3 Sign-off
------------

==============================  ===========================  ==============================
Run                             Verdict                      Notes
==============================  ===========================  ==============================
Whole ``make signoff`` from a   SIGNOFF OPEN, 29 checks      mutant row alone open; make
clean checkout of 9949e63       pass                         exit 2 after 3,615 s, the
                                                             project-check runner ran no
                                                             check (``GROUPS``)
Project checks on the same      23 of 24 pass                ``check-views`` fails on the
build, runner mended (a8520f1)                               slow view's tap outputs
``--release`` on the same       SIGNOFF FAIL                 the mutant check alone; 30
layout (commit 7560917)                                      checks pass, record (22 of 22
                                                             figures equal) among them;
                                                             2,576 s
Timing at 6.45 ns on the same   7 of 7 pass                  setup +0.853, hold +0.146 ns
layout
CI, fresh clone of a8520f1,     28 of 28 steps pass          2,058 s
empty home folder
Whole ``make signoff`` from a   SIGNOFF OPEN, 29 checks      mutant row alone open; all 24
clean checkout of 643b515       pass                         project checks pass in the
(run 22)                                                     same run; make exit 0 after
                                                             6,147 s; layout checksums of
                                                             run 21
``--release`` on the same       SIGNOFF FAIL                 the mutant check alone; 30
layout (commit 643b515)                                      checks pass, record (22 of 22
                                                             figures equal) among them;
                                                             2,505 s
CI, fresh clone of afc6b54,     29 of 29 steps pass          2,423 s, unit proofs of every
empty home folder                                            gated unit among them
==============================  ===========================  ==============================

6.4 Open at release
-------------------

The design is not signed off: the mutant score over all modules is 25 of
30 against the bar of 26 (Verification document, section 7.6). The other
open items of release 2.0 (section 4.3) stand. Run 21's project checks,
which had run beside the whole run rather than in it, ran within run 22,
where ``check-views`` passed with its pessimism bound at 5 % of the
clock's latency (record of run 22, section 2). The switched-domain gates
have unit proofs since then (Verification document, section 8.3).

7. Release 2.2
==============

Release 2.2 adds electromigration to the block's sign-off and widens the
TopMetal1 strap through each VDD_TRN and VSS pad from 10 to 30 um, which
that check called for. The RTL is release 2.1's (frozen at a3da520), and
the outline, pins, pin order and pads are unchanged. Its layout is run
24, the whole sign-off of commit 800467e, rebuilt with the same checksums
by the closing whole run of run 25. Release 2.2 is commit a485a0e, on
which that run and the release run ran; later commits hold documents and
the removal of a branch of ``check-em`` that no longer ran. A chip takes 2.2 in place of
2.1 with new views and masks, the same pins and pads, and the current of
each pad (Integration Notes, section 3.5).

7.1 Changes
-----------

==============================  ============================================
Change                          Why and where
==============================  ============================================
``check-em`` and its self-test  every segment, via array, SRAM supply pin
                                connection and pad of the three supply
                                nets held to the kit's average current
                                limits at 125 C in five cases (Layout
                                Sign-off Checks, section 11); the self-test
                                also in CI
Grid solutions with currents    ``scripts/ir_allbusy.tcl`` writes each
                                resistor's current; ``scripts/em_cases.py``
                                solves scan shift and the always-on grid
                                after link-up
Random scan shift bench         ``tests/signoff/scan_power_tb.sv``, the
                                power of shift on the final netlist
Pad straps of VDD_TRN and VSS   ``pad_strap_width`` in ``flow/settings.tcl``
30 um wide                      and ``flow/pdn.tcl``: Metal5 beside the
                                pads carried up to 1.42 times its limit
                                (record of run 23)
Tool row ``em-solver-metal1``   the grid solver's Metal1 currents are out
                                of balance and are replaced by the check's
                                rail model
==============================  ============================================

7.2 Before and after
--------------------

The figures of release 2.1 (runs 21 to 23) and of release 2.2 (run 24)
are listed below at 5.80 ns. Ratios are of current to the limit at 125 C.

==================================  ====================  ====================
Figure                              Release 2.1           Release 2.2
==================================  ====================  ====================
Worst supply item, all busy over    1.416 (Metal5, VSS)   0.867 (Metal1 rail,
256 cycles                                                VDD_TRN)
Worst Metal5, 256 / 1,024 cycles    1.416 / 1.153         0.819 / 0.606
Worst Metal1 rail, 256 cycles       1.144                 0.867
Worst item in the window            0.472                 0.458
Window drop VDD / VDD_TRN / VSS     0.37 / 0.50 / 0.48 %  0.37 / 0.34 / 0.32 %
All-busy drop, 1,024 cycles         0.46 / 1.05 / 1.08 %  0.46 / 0.65 / 0.66 %
All-busy drop, 256 cycles           0.46 / 1.48 / 1.44 %  0.46 / 0.93 / 0.93 %
Setup, slow / hold, fast            +0.203 / +0.146 ns    +0.228 / +0.145 ns
Power in the window                 150.9 mW              151.5 mW
VDD power after link-up             2.166 mW              2.181 mW
Cell area (sign-off)                2.172 mm2             2.194 mm2
Design area final, utilization      3,211,694 um2, 65.9%  3,233,594 um2, 66.4%
Placed at freeze                    3,020,099 um2, 62%    the same placement
TopMetal1 tracks of the global      78,762                73,829
route
==================================  ====================  ====================

The wider straps take 6 % of TopMetal1's tracks. Placement and the clock
tree's repair are those of run 22, and the repair after global routing
then inserted 2,807 buffers (840 in run 22) and sized 12,369 cells up
(8,774), which raised the cell area by 1.0 % and the window's power by
0.4 %, with setup 25 ps better and hold 1 ps worse, both above their aim
of +0.10 ns. The all-busy and window power rest on typical SRAM power and
are estimates.

7.3 Sign-off
------------

==============================  ===========================  ==============================
Run                             Verdict                      Notes
==============================  ===========================  ==============================
``check-em`` on release 2.1's   FAIL                         Metal5 beside the pads up to
layout (run 23)                                              1.416, a Metal1 rail 1.144;
                                                             pad straps widened
Whole ``make signoff`` from a   SIGNOFF OPEN, 29 checks      mutant row alone open; 25 of
clean checkout of 800467e       pass                         26 project checks pass,
(run 24)                                                     ``check-em`` among them;
                                                             ``check-ir-allbusy-selftest``
                                                             fails, its burst case too weak
                                                             for the new grid; make exit 2
                                                             after 6,258 s
Whole ``make signoff`` from a   SIGNOFF OPEN, 29 checks      mutant row alone open; all 26
clean checkout of a485a0e       pass                         project checks pass; make exit
(run 25)                                                     0 after 5,873 s; layout
                                                             checksums of run 24
``--release`` on the same       SIGNOFF FAIL                 the mutant check alone; 30
layout (commit a485a0e)                                      checks pass, record (22 of 22
                                                             figures equal) among them;
                                                             2,210 s
Timing at 6.45 ns on the same   7 of 7 pass                  setup +0.878, hold +0.145 ns,
layout (a485a0e)                                             1,236 s
CI, fresh clone of f2fd0b3,     30 of 30 steps pass          2,351 s, ``check-em-selftest``
empty home folder                                            among them (253 s)
==============================  ===========================  ==============================

7.4 Open at release
-------------------

The design is not signed off: the mutant score over all modules is 25 of
30 against the bar of 26 (Verification document, section 7.6). The grid
solver's Metal1 currents break Kirchhoff's current law and are replaced
by the check's own rail model (tool row ``em-solver-metal1``). The
all-busy currents rest on typical SRAM power and are estimates. The other
open items of release 2.0 (section 4.3) stand.

8. Release 2.3
==============

Release 2.3 mends six defects of release 2.2's RTL, each a legal input at
the ports whose result broke a rule of the Link Trainer Specification or
Interface, or a reset-domain crossing (Design Review, section 6). Each
change was made with its failing test as the reason (Link Trainer
Specification, section 9), and the RTL is frozen at commit 2233e6a. The
outline, pins, pin order, pads and grid are release 2.2's, and the layout
is new: run 27, the whole sign-off of commit 663d971. A chip takes 2.3 in
place of 2.2 with new views and masks, the same pins and pads, one more
``clk_core`` cycle in every trainer register access and the port's first
access five ``clk_reg`` cycles after ``rst_reg_n`` is released, against
two.

8.1 Changes
-----------

==============================  ============================================
Change                          Why and where
==============================  ============================================
Status copy after resets (E1,   the port accepts no request until the first
E2)                             status copy after its reset is loaded; the
                                status handshake is reset by ``rst_reg_n``
                                alone (``register_port.sv``)
Bridge reset crossings (E5a,    the core half samples ``rst_reg_n`` on
E5b)                            ``clk_core`` and clears ``bridge_req``
                                synchronously; the address and data are
                                cleared by ``rst_core_n`` alone; the request
                                bit takes three stages; the answer's error
                                bit is reset by ``rst_reg_n`` alone
``ff_valid`` after a late       a start drops ``ff_done`` in its cycle
start (E3)                      (``power_control.sv``)
``pwr_done`` after a restore    a switched reset is recorded until the next
(E4)                            start and blocks the completion
Byte receiver after a retrain   a start returns the receiver to idle, and a
(E6)                            stream still arriving is framed to its end
                                as stale; the rate byte keeps five flops and
                                the tap index none, so the switched domain
                                holds 12,996 flops in its 13 chains of 1,000
Eco route over the capture      the eco stage's incremental route halves
SRAMs                           Metal5 and TopMetal1 capacity over the four
                                capture SRAMs and routes again while
                                violations are left (record of run 26)
Tests                           seven top-level tests that fail on release
                                2.2's RTL, unit bench checks, and the
                                register port's gating proof against
                                release 2.0.1's port with the same mends
Documents                       the gaps and false statements of the
                                Specification, Interface, Reference Model
                                and Design Review closed
==============================  ============================================

8.2 Before and after
--------------------

The figures of release 2.2 (run 24) and of release 2.3 (run 27) are
listed below at 5.80 ns.

==================================  ====================  ====================
Figure                              Release 2.2           Release 2.3
==================================  ====================  ====================
Setup, slow / hold, fast            +0.228 / +0.145 ns    +0.137 / +0.143 ns
Setup / hold at 6.45 ns             +0.878 / +0.145 ns    +0.787 / +0.143 ns
Power in the window                 151.5 mW              151.9 mW
VDD power after link-up             2.181 mW              2.364 mW
Cell area (sign-off)                2.194 mm2             2.171 mm2
Synthesized cells                   106,383               106,620
Switched flops (13 chains)          13,000                12,996
Window drop VDD / VDD_TRN / VSS     0.37 / 0.34 / 0.32 %  0.37 / 0.30 / 0.30 %
All-busy drop, 256 cycles           0.46 / 0.93 / 0.93 %  0.47 / 0.95 / 0.92 %
Worst supply item, 256 cycles       0.867 (Metal1 rail)   0.860 (Metal5, VSS)
Training pass                       19,443 cycles         19,442 cycles
Trainer register access             bridge + 0            bridge + 1 clk_core
                                                          cycle
First access after ``rst_reg_n``    2 clk_reg cycles      5 clk_reg cycles
==================================  ====================  ====================

The worst setup path is an input path, ``rx_smp_valid`` to the capture's
``done`` flop, and sets the slack at both clocks. The all-busy and window
power rest on typical SRAM power and are estimates.

8.3 Sign-off
------------

==============================  ===========================  ==============================
Run                             Verdict                      Notes
==============================  ===========================  ==============================
Whole ``make signoff`` from a   stopped in the eco stage     309 router violations over the
clean checkout of 0387181                                    capture SRAMs; eco route mended
(run 26)                                                     (record of run 26)
Whole ``make signoff`` from a   SIGNOFF FAIL on              a stale reset crossing of the
clean checkout of 2233e6a       ``crossings`` alone, 28      configuration; make stopped
(run 26b)                       checks pass, mutants open    after 5,170 s; project checks
                                                             then run by hand on its build:
                                                             25 of 26 pass, ``check-em``'s
                                                             self-test fails (mended in
                                                             d8b1bb4)
Whole ``make signoff`` from a   SIGNOFF OPEN, 29 checks      mutant row alone open;
clean checkout of 663d971       pass                         its project checks were still
                                                             running at release and are not
                                                             recorded
(run 27)
Timing at 6.45 ns on run 26b's  7 of 7 pass                  setup +0.787, hold +0.143 ns
build (same layout)
CI, fresh clone of d8b1bb4,     30 of 30 steps pass          3,778 s, ``check-em``'s
empty home folder                                            self-test among them (378 s)
==============================  ===========================  ==============================

8.4 Open at release
-------------------

The design is not signed off: the mutant score over all modules is 25 of
30 against the bar of 26 (Verification document, section 7.6). The grid
solver's Metal1 currents are replaced by the check's own rail model (tool
row ``em-solver-metal1``). Only the port reset's paths were read with the
timer's clear arcs enabled. A stale partner stream that pauses for 16
cycles ends its framing, and a byte ``8'hA5`` after the pause can then
open a stream over the next one. No release run (``--release``) was made
on 2.3. The all-busy currents rest on typical SRAM power and are
estimates. The other open items of release 2.0 (section 4.3) stand.

9. Release 2.4
==============

Release 2.4 mends the byte receiver for a partner stream that pauses at a
start, a legal input at the ports whose result broke the Link Trainer
Specification, section 2.8: a retrain lost the partner's good stream of
the retrain when a stream of the earlier pass, arriving at the start,
paused for 16 cycles or more after the start or around it. The change was
made with its failing test as the reason (Link Trainer Specification,
section 9), and the RTL is frozen at commit a0746ad. The outline, pins,
pin order, pads and grid are release 2.3's, and the layout is new: run
30, the whole sign-off of commit 110eed9. A chip takes 2.4 in place of
2.3 with new views and masks and the same pins, pads and register timing.

9.1 Changes
-----------

==============================  ============================================
Change                          Why and where
==============================  ============================================
Partner stream in progress at   framed as stale to its check byte whatever
a start                         its pauses; a stream cut on the link ends
                                before the byte of cycle 1,024 of the new
                                pass, the partner's stream of the retrain
                                coming from cycle 1,025 at the earliest
                                (``byte_receiver.sv``, ``train_control.sv``:
                                ``pass_late`` from the pass count); the
                                4-bit pause counter goes, so the switched
                                domain holds 12,992 flops
Eco stage                       further passes on the extracted wires give
                                the nets over their slew or load limit a
                                stronger driver, and repair setup and hold
                                where they fail (Floorplan, section on the
                                eco stage; records of runs 28 to 30)
Tests                           two retrains over a paused partner stream
                                that fail on release 2.3's RTL, idle bytes
                                after the retrain's good stream, E6's cut
                                stream with its full stream in cycle 1,024;
                                the byte receiver's and train control's
                                unit benches follow the rule
Documents                       Specification 2.8 and 9, Interface 2.1 and
                                4, Design Review E6, Verification, Floorplan
==============================  ============================================

9.2 Before and after
--------------------

The figures of release 2.3 (run 27) and of release 2.4 (run 30) are
listed below at 5.80 ns.

==================================  ====================  ====================
Figure                              Release 2.3           Release 2.4
==================================  ====================  ====================
Setup, slow / hold, fast            +0.137 / +0.143 ns    +0.194 / +0.135 ns
Setup / hold at 6.45 ns             +0.787 / +0.143 ns    +0.844 / +0.135 ns
Power in the window                 151.9 mW              152.2 mW
VDD power after link-up             2.364 mW              2.274 mW
Cell area (sign-off)                2.171 mm2             2.182 mm2
Synthesized cells (sign-off)        106,599               106,489
Switched flops (13 chains)          12,996                12,992
Window drop VDD / VDD_TRN / VSS     0.37 / 0.30 / 0.30 %  0.33 / 0.32 / 0.31 %
All-busy drop, 256 cycles           0.47 / 0.95 / 0.92 %  0.41 / 0.94 / 0.92 %
Worst supply item, 256 cycles       0.860 (Metal5, VSS)   1.063 (Metal1, VDD_TRN)
Training pass                       19,442 cycles         19,442 cycles
Eco stage passes                    1                     3
==================================  ====================  ====================

The worst setup path is now inside the crossbar (``read_delay[51]`` to
``returned[238]``), and the worst hold path the BIST address of capture2
into its SRAM. The all-busy and window power rest on typical SRAM power
and are estimates.

9.3 Sign-off
------------

==============================  ===========================  ==============================
Run                             Verdict                      Notes
==============================  ===========================  ==============================
Whole ``make signoff`` from a   SIGNOFF FAIL on              twelve capture SRAM pins over
clean checkout of 1e517c5       ``electrical`` alone, 28     their slew limit, hold buffers
(run 28)                        checks pass, mutants open    legalized beyond capture1;
                                                             make stopped after 5,549 s
Whole ``make signoff`` from a   stopped in metal_eco         run 28's layout inputs, stopped
clean checkout of 7776e3a                                    when run 28 failed
(run 29)
Whole ``make signoff`` from a   SIGNOFF OPEN, 29 checks      mutant row alone open;
clean checkout of 110eed9       pass                         25 of 26 project checks pass,
                                                             ``check-em`` fails at 1.063;
(run 30)                                                     make exit 2 after 10,558 s
Timing at 6.45 ns on run 30's   7 of 7 pass                  setup +0.844, hold +0.135 ns
build
``--release`` on the same       SIGNOFF FAIL                 the mutant check alone; 30
layout (commit ed19b39)                                      checks pass, record (22 of 22
                                                             figures equal) among them;
                                                             about 4,740 s
CI, fresh clone of 110eed9,     30 of 30 steps pass          4,145 s, beside run 30
empty home folder
==============================  ===========================  ==============================

9.4 Open at release
-------------------

The design is not signed off: the mutant score over all modules is 25 of
30 against the bar of 26 (Verification document, section 7.6), and
``check-em`` fails on one Metal1 rail of VDD_TRN at 1.063 of its limit
with every unit at its busiest 256 cycles, an estimate on typical SRAM
power (Layout Sign-off Checks, section 11; Integration Notes, section
3.5). The rail failed on this layout's placement; release 2.3's layout
carried 0.825 on its worst VDD_TRN rail in the same case. The grid
solver's Metal1 currents are replaced by the check's own rail model (tool
row ``em-solver-metal1``). Only the port reset's paths were read with the
timer's clear arcs enabled, on release 2.3's layout. A stale partner
stream whose bytes still arrive from cycle 1,024 of the new pass is taken
by an idle receiver, and no bench sends one. The other open items of
release 2.0 (section 4.3) stand.

10. Release 2.4.1
=================

Release 2.4.1 is release 2.4's RTL (frozen at commit a0746ad) on a new
layout whose supply grid keeps every item within the kit's current limit
at 125 C. Release 2.4's layout failed ``check-em`` on one Metal1 rail of
VDD_TRN at 1.063 of its limit with every unit at its busiest 256 cycles.
The outline, pins, pin order, pads, TopMetal1 straps and register timing
are release 2.4's, and the layout is run 31, the whole sign-off of commit
c8456b9. A chip takes 2.4.1 in place of 2.4 with new views and masks.

10.1 Changes
------------

==============================  ============================================
Change                          Why and where
==============================  ============================================
Switched region's Metal5        3 um wide in place of 2 um at the same
straps                          pitch (``region_metal5_width`` in
                                ``flow/settings.tcl``): they take a larger
                                share of the current along the rows near
                                the taps, so the Metal1 rails take less;
                                chosen from nine grids drawn on run 30's
                                placement (Floorplan, section 5; record of
                                run 31, section 3)
Eco stage                       the nets named in the router violations
                                left after its passes lose their wires and
                                are routed anew, at most three times
                                (Floorplan, section on the eco stage)
Documents                       Floorplan 5, Layout Sign-off Checks 11,
                                Integration Notes 3.4 and 3.5
==============================  ============================================

10.2 Before and after
---------------------

The figures of release 2.4 (run 30) and of release 2.4.1 (run 31) are
listed below at 5.80 ns.

==================================  ========================  ========================
Figure                              Release 2.4               Release 2.4.1
==================================  ========================  ========================
Setup, slow / hold, fast            +0.194 / +0.135 ns        +0.134 / +0.129 ns
Setup / hold at 6.45 ns             +0.844 / +0.135 ns        +0.784 / +0.129 ns
Power in the window                 152.2 mW                  153.0 mW
VDD power after link-up             2.274 mW                  2.285 mW
Cell area (sign-off)                2.182 mm2                 2.182 mm2
Window drop VDD / VDD_TRN / VSS     0.33 / 0.32 / 0.31 %      0.33 / 0.30 / 0.29 %
All-busy drop, 256 cycles           0.41 / 0.94 / 0.92 %      0.42 / 0.83 / 0.80 %
Worst supply item, 256 cycles       1.063 (Metal1, VDD_TRN)   0.747 (Metal1, VDD_TRN)
Worst Metal5 item, 256 cycles       0.896 (VSS)               0.714 (VSS)
Wire length (sign-off)              9.32 m                    9.43 m
Eco stage passes                    3                         3, one net routed anew
Training pass                       19,442 cycles             19,442 cycles
==================================  ========================  ========================

The synthesized netlist is release 2.4's (the same SHA-256). The worst
setup path now runs from lane 13's result into the train control's
vector-store data (``result[22]`` to ``vs_wdata[22]``), and the worst hold
path into bank 7's SRAM data input. The all-busy and window power rest on
typical SRAM power and are estimates.

10.3 Sign-off
-------------

==============================  ===========================  ==============================
Run                             Verdict                      Notes
==============================  ===========================  ==============================
Whole ``make signoff`` from a   SIGNOFF OPEN, 29 checks      mutant row alone open;
clean checkout of c8456b9       pass                         26 of 26 project checks pass,
(run 31)                                                     ``check-em`` worst 0.747;
                                                             make exit 0 after 7,497 s
Timing at 6.45 ns on run 31's   7 of 7 pass                  setup +0.784, hold +0.129 ns
build
``--release`` on the same       SIGNOFF FAIL                 the mutant check alone; 30
layout (commit d31252e)                                      checks pass, record (22 of 22
                                                             figures equal) among them;
                                                             about 3,600 s, beside the
                                                             project checks
CI, fresh clone of c8456b9,     30 of 30 steps pass          3,132 s, beside run 31
empty home folder
==============================  ===========================  ==============================

10.4 Open at release
--------------------

The design is not signed off: the mutant score over all modules is 25 of
30 against the bar of 26 (Verification document, section 7.6). The grid
solver's Metal1 currents are replaced by the check's own rail model (tool
row ``em-solver-metal1``), whose current through a rail follows the
solver's terminal voltages, the larger reading where they step (Layout
Sign-off Checks, section 11.3). Only the port reset's paths were read
with the timer's clear arcs enabled, on release 2.3's layout. A stale
partner stream whose bytes still arrive from cycle 1,024 of the new pass
is taken by an idle receiver, and no bench sends one. The other open
items of release 2.0 (section 4.3) stand.
