.. ---------------------------------------------------------------------------
.. signoff_checks.rst : project checks of the final layout
.. ---------------------------------------------------------------------------

==========================
Layout Sign-off Checks
==========================

1. Design
=========

The link trainer is signed off by the installed sign-off command, which
covers timing, the power grid, static drop, DRC and LVS. Four checks of the
project cover the targets of the requirements that the command does not
measure, a fifth reads the hand-off views back, a sixth compares the
masks with those of the layout that a metal-only ECO starts from, and a
seventh holds the supply grids to the kit's current limits. They read the final
layout (``build/flow/final.def``, ``final.odb`` and ``final.gds``), the
constraints of the three modes, for the drop with all lanes and banks busy
the report of a whole sign-off run and a traced run of the workload, and
for the views the output of that sign-off run. Each is a target of
``layout/checks.mk`` and has a self-test that must see it fail on a
doctored input.

The checks are listed below with what each reads and the bar that it holds.

==================  ========================================  ==============================================
Target              Reads                                     Bar
==================  ========================================  ==============================================
check-domains       final DEF, cell and SRAM LEF              every cell on its own domain's supply and in
                                                              its own region, no unclamped always-on input
check-clocks        final DEF, parasitics extracted from it,  every mode and corner measured, clock-path
                    the three mode constraints                slew within any ``set_max_transition
                                                              -clock_path``
check-topmetal2     final GDS and DEF                         no TopMetal2 shape, else TM2.bR met
check-ir-allbusy    sign-off report and power per instance,   static drop at 1.25 times the busiest power
                    final DEF, the workload's trace           over 1,024 and over 256 cycles, at most 2% on
                                                              VDD and VDD_TRN in each, VSS reported
check-em            grid currents of the sign-off window,     every supply segment, via array, SRAM pin
                    of both all-busy cases, of scan shift     connection and pad within the kit's average
                    and after link-up, final DEF and LEF      current limit at 125 C (section 11)
check-views         ``build/views``, final DEF, sign-off      every view present and read with no warning,
                    report and timing of the same run,        pins and labels as in the DEF, the slack of
                    ``design.json``                           every grouped port as at sign-off (section 8)
check-masks         final GDS and the base GDS                no layer below Metal1 changed, the changed
                    (``build/flow/base.gds``)                 masks listed (section 9)
==================  ========================================  ==============================================

``make checks`` runs all seven and ``make checks-selftest`` their
self-tests. A check that cannot read an input, finds a section missing or
runs out of time fails. A seventh, ``check-aon-power`` in
``signoff/checks.mk``, holds the always-on power after link-up on the
final netlist (section 10).

2. Power domains
================

``check-domains`` stands for exit criterion 3, no always-on cell on VDD_TRN
and no switched cell on VDD. The sign-off LVS ties the layout to the GDS,
so the check reads the supply connections of the DEF. The switched region
is x 90 to 4,270 um and y 44 to 1,011 um in core coordinates (Floorplan,
section 2), and the DEF's region TRN must agree with it.

Each cell's domain is derived from the netlist, never from the layout's
own groups, by the rules below.

=========================  ==============================================================
Cell                       Domain
=========================  ==============================================================
SRAM                       switched
Named ``u_trainer.*``      switched
Named ``u_always_on.*``    always-on
Clamp                      always-on. A clamp is a cell that reads ``pwr_iso_en`` or its
                           buffer tree.
Synthesized gate           always-on when it leads, through other unnamed cells, into an
                           always-on cell or an output port, and switched otherwise. The
                           walk stops at a clamp's data input.
Cell added by the flow     switched when its driver or every one of its loads is
                           switched, always-on otherwise
Filler, antenna diode,     the region that it stands in
unloaded cell
=========================  ==============================================================

The rules that the check holds are listed below.

=======================  ====================================================================
Rule                     Fails when
=======================  ====================================================================
input                    a master has no LEF, a cell is not placed, a supply net is missing,
                         or region TRN differs from the floorplan
unconnected supply pins  a power or ground pin is on no net
power pins               a power pin (``VDD``, ``VDD!``, ``VDDARRAY!``) is not on VDD_TRN
                         for a switched cell or on VDD for an always-on cell
ground pins              a ground pin is not on VSS
regions                  a switched cell is not wholly inside the switched region, or an
                         always-on cell overlaps it or leaves the core
isolation                an always-on cell other than a clamp has an input driven by a
                         switched cell
=======================  ====================================================================

The report gives the cell counts of each domain by kind, and how many cells
of the layout's own groups agree with the derived domain.

3. Clock trees
==============

``check-clocks`` reports the skew and insertion delay of the clock trees on
the final layout in each mode (``trainer_on``, ``trainer_off``,
``scan_shift``) at the slow and fast corners. Parasitics are extracted by
OpenROAD from the DEF with the platform's extraction rules and via
resistances. The rules hold one corner, so the slow corner takes resistance
and capacitance 10% above it and the fast corner 10% below. The Liberty
files of each corner are those that the flow reads.

The constraints are read as they are before the tree is built, with every
clock propagated. The port delays then refer to the clock and not to the
mean arrival, which changes no clock arrival and spares the search for
the mean. Each clock is traced from its port through every cell that
carries it. The sink groups are listed below.

======================  ===============================================================
Group                   Sinks
======================  ===============================================================
clk_core, always-on     register clock pins of clk_core not behind the switched gate
trainer_clk, switched   register clock pins behind ``u_trainer_clock_gate``
SRAM clock pins         clock pins of the 21 SRAMs
clk_reg                 register clock pins of clk_reg
======================  ===============================================================

The registers of each interface of the Link Trainer Interface, section 1,
are the first registers after its inputs and the last ones before its
outputs, split by clock. The interfaces are ``rx_smp``, ``rx_byte``,
``ff_tap``, ``tx_pilot``, ``tx_byte``, ``fb_tap``, the register port's
inputs and outputs, ``pwr_done``, ``scan_in`` and ``scan_out``. Each table
row gives the late arrivals at the clock pins (minimum, mean, maximum) and
their spread as the skew. These rows are figures, not limits, because the
sign-off command holds the port registers' skew.

When any mode's constraints set ``set_max_transition -clock_path``, the
slew at every pin of that clock's tree (buffers, gates, muxes and clock
pins) is measured in every mode at both corners, and the check fails where
one is over the least such limit. The present constraints set none, and
the report says so. The check also fails when a mode or corner gives no
result, a domain group has no sink, or an interface section is missing.
It fails as well when the parasitics do not fit the layout, that is when
a driver with a load has no parasitics or a net has only some of them.

4. TopMetal2
============

The block ends at TopMetal1 (Floorplan, section 5), so it should hold no
TopMetal2 shape, and the kit's rule TM2.bR is then met trivially.
``check-topmetal2`` counts the shapes of GDS layer 134 (every datatype) and
the DEF's TopMetal2 wires, pins and vias. A DEF with TopMetal2 and a GDS
without it fails.

Where TopMetal2 shapes exist, TM2.bR is measured on the merged drawing,
pin and fill shapes. Lines wider than 5 um are found by sizing down and up
by half that width. Every pair of edges closer than 5 um whose projection
onto each other exceeds 50 um is a violation when one edge lies on such a
wide line.

5. Static drop with all lanes and banks busy
============================================

The limit is 2% on VDD and VDD_TRN at 1.25 times the power of the
factorization with all lanes and banks busy. The sign-off IR check runs at
the power of the equalizer factorization window, in which the schedule
keeps each lane and bank busy only part of the time (Link Trainer Design
Review, finding R13). ``check-ir-allbusy`` therefore solves the routed grid
again with all 14 lanes, the 16 matrix banks, the crossbar and the pivot
unit at once, each at the activity of its own busiest stretch of the
workload. It does so twice, for the busiest stretches of 1,024 and of 256
cycles, and each case must pass on its own.

5.1 Activity
------------

The testbench's workload (``+test=workload``) is run on the RTL in the
simulator with a dump of the whole design. ``scripts/unit_toggles.py``
counts the bit toggles of every signal in each unit's hierarchy in bins of
64 cycles, clocks left out. In each case a unit's ratio is its highest
toggle rate over any stretch of that many consecutive cycles divided by
its mean rate in the sign-off power window. The window is the run's own
``factor_start_ns`` to ``factor_end_ns``. It must equal the report's bench
figures and the window over which the sign-off run counted its activity
(``activity/run.log.cmd``), and at least one of the two must be there,
because a run without the bench has no such figures. Over 1,024 cycles (6.6 us) the lanes already run within 4% of
their rate over 256 cycles (about 248 against 255 to 262 toggles a cycle),
but the banks, the crossbar and the pivot unit burst higher over 256
cycles (1.65 us, section 7.1). Each unit takes its own busiest stretch, so
the case is harder than any one moment of the workload.

The same trace gives the duty of every clock gate in the power window. It
is the number of rising edges of the wrapper's ``gated_clk`` in the window
divided by that of its ``clk``, so a gate on ``clk_reg`` is measured
against its own clock. Each gate is one row of ``toggles.tsv``.

5.2 Power
---------

Every cell of the power report is given a unit. A register or an SRAM is
in a unit by its name, and an unnamed cell joins the unit that most of its
loads are in, else that of its drivers. Cells that drive a clock net, and
cells outside the four kinds of unit, keep their window power. For a cell
of a unit the busiest power is

::

    P_busy = P + (internal + switching) * (ratio - 1)

with leakage unchanged, and the grid is solved at 1.25 times ``P_busy``.
The internal power of a flop holds its clock pin's power, which does not
follow the data, so the figure errs high.

A cell behind a clock gate draws its window power only in the share of
the window in which the gate is open, and the all-busy case holds every
gate of a busy unit open. The cells behind a gate are traced in the DEF
from its ``GCLK`` output through the one-input cells of the tree, up to
the next gate. They are the gate itself, the tree's buffers and the flops,
SRAMs and gates on the tree, and a cell behind nested gates belongs to the
nearest one, whose duty already holds the outer gate's. A gate is held
open when one of its cells is in a lane, a bank, the crossbar or the pivot
unit, and each of its cells then takes

::

    P_busy = max(P + (internal + switching) * (ratio - 1), P / duty)

with a ratio of 1 for clock-tree cells and cells outside those units. A
flop's clock-pin power grows by ``1 / duty`` with the gate open in every
cycle and its data power by ``ratio``, and the larger factor on the whole
cell covers both, so the figure is at least the power with the gate open
in every cycle at the busiest data. Leakage is scaled as well, which errs
high. The other gates (the tap store, the register port, capture, the SNR
estimator and the sequencer) leave their cells at the window power. The
check prints every gate with its duty, the window power behind it and the
power added in each case.

The sign-off command computes power with the typical Liberty alone
(``typ_1p20V_25C``), for the SRAMs as for the cells. The all-busy figures
therefore rest on typical SRAM power and are estimates, and the check says
so. The kit's fast SRAM Liberty holds about 26% more internal power on
average, and the 21 SRAMs take 46.7 of the 358.2 mW solved.

5.3 Grid
--------

OpenROAD runs ``scripts/ir_allbusy.tcl`` on ``build/flow/final.def`` with
the technology, cell and SRAM LEFs. The sheet and cut resistances of the
technology LEF are set on the layers. Each rail is fed at its five pins on
TopMetal1, the taps of the chip grid, as in the sign-off IR check, and VDD,
VDD_TRN and VSS are solved at 1.2 V. The worst point of each rail is the
instance pin with the lowest voltage (the highest on VSS), given with its
place, cell and unit.

The script holds OpenROAD commands alone, so the router's solver can run
it too. Both were run at the window's own power (``--window-power``) on
the run 11 layout, with the power table of its sign-off run less 969 fill
cells of no power that the copy of the layout names differently, and
their drops are compared with the sign-off command's own below.

==========  =================  ==================  ==================
Rail        Sign-off command   OpenROAD            Router
==========  =================  ==================  ==================
VDD         0.625 %            0.625 %             0.629 %
VDD_TRN     0.580 %            0.580 %             0.701 %
VSS         0.657 %            0.656 %             0.743 %
==========  =================  ==================  ==================

OpenROAD's solver agrees with the command to 0.001 %, at the same worst
points on VDD and VDD_TRN, and the router's reads about a fifth higher on
VDD_TRN, so the check uses OpenROAD's.

5.4 Failures
------------

The check fails on a drop over 2% on VDD or VDD_TRN in either case
(``drop-1024/NET`` and ``drop-256/NET``) and on a rail fed at other than
five taps. Each case prints its own limit line. VSS is reported and not held. The check also fails
when the report, its power table, the trace or the layout is missing, when
the DEF has changed since the run, when the instances do not add up to
``power_mw`` within 1%, when the trace disagrees with the report or the
activity run on the window or neither gives one, when a unit is missing from the trace or never toggles in the
window, when a clock gate of the layout has no duty in the trace, when a
gate held open never opens in the window or opens more often than its
clock, on a line that it cannot read, and when the solver exits with an
error, gives no result for a rail or runs past 30 minutes. Until a
sign-off run with power exists it fails on its input.

6. Self-tests
=============

Each self-test runs its check on the cases below and passes only when the
check fails for the stated reasons.

===========================  ==============================================  ===============================
Target                       Case                                            Must fail on
===========================  ==============================================  ===============================
check-domains-selftest       ``tests/cases/check_domains``, ten cells        unconnected supply pins, power
                                                                             pins, ground pins, regions,
                                                                             isolation
check-clocks-selftest        results with the fast corner missing, and       the missing corner, and clock
                             ``trainer_on`` with a 0.05 ns clock-path slew   tree pins over the limit
                             limit on clk_core, on the final layout
check-topmetal2-selftest     four pairs of TopMetal2 lines, of which one     exactly one TM2.bR violation,
                             pair breaks TM2.bR, and a DEF with TopMetal2    and TopMetal2 missing from the
                                                                             GDS
check-ir-allbusy-selftest    ``tests/cases/check_ir_allbusy`` on the final   VDD_TRN in both cases, VDD_TRN
                             layout: lanes 30 times busier than in the       over 256 cycles alone, the taps
                             window for 1,024 cycles, lanes 20 times         and both VDD_TRN drops, and the
                             busier for 256 cycles alone, one tap a rail,    input for each of the other five
                             the power table without lane 5, an unreadable
                             trace, a missing trace, a 1 s time limit, the
                             trace without the duty of lane 5's clock gate
check-views-selftest         a copy of the views with ``rx_smp_data[0]``     files, lef/pins, gds/labels,
                             moved 4.32 um in the LEF, 1 ns more setup on    timing/slow at
                             ``rx_smp_valid`` and 120 ps less on             ``rx_smp_valid`` and at
                             ``reg_wdata[9]`` (not its group's worst) in     ``reg_wdata[9]``,
                             the slow Liberty, a false path to a missing     sdc/trainer_on, upf
                             pin in the ``trainer_on`` SDC, a UPF port
                             named through ``u_trainer`` and no fast SPEF
check-em-selftest            the always-on grid of the final layout at a     the halved limit, the doubled
                             uniform load, with a halved limit, doubled      currents and each of seven
                             currents and seven doctored inputs (section     inputs (section 11.5)
                             11.5)
check-masks-selftest         the final GDS against a KLayout copy with one   the moved cell (Activ, GatPoly
                             ``sg13g2_inv_1`` moved by one site (0.48 um),   and Cont at least), the missing
                             a missing file, its first 64 kB and a wrong     file, the truncated file and
                             top cell. An unchanged copy must pass, and so   the top cell
                             must one with a 1 um square of Metal2 added,
                             with Metal2 listed.
===========================  ==============================================  ===============================

7. Results
==========

The results of the closing sign-off, the whole ``make signoff`` from a
clean checkout of commit c3099c6 on layout run 11 (297,405 cells, fillers
included, record of run 12), are listed below. All 20 targets of
``scripts/signoff_checks.sh`` passed.

==================  =======  ========  =====================================================
Check               Result   Time      Figures
==================  =======  ========  =====================================================
check-domains       pass     17 s      129,184 grouped cells agree with the rules, 155
                                       clamps read the isolation enable
check-clocks        pass     191 s     slow corner skew: always-on 0.36 ns (2.57 to
                                       2.94 ns), switched 0.24 ns (2.76 to 3.00 ns), SRAM
                                       0.35 ns, clk_reg 0.004 ns. Fast corner 0.19, 0.12,
                                       0.16 and 0.005 ns. No clock-path slew limit is set.
check-topmetal2     pass     12 s      no TopMetal2 shape in the GDS or the DEF
check-ir-allbusy    pass     37 s      0.79 / 1.49 / 1.54 % at 358.3 mW, estimate,
                                       section 7.1
check-views         pass     100 s     every view read back, section 8.1
==================  =======  ========  =====================================================

The checks do not cover the current density of the supply nets, the drop
of a later hierarchy level that shares the limit, or any corner beyond
slow and fast. The clock figures rest on extracted parasitics scaled by a
fixed share and not on the sign-off command's own corners.

7.1 Drop with all lanes and banks busy
--------------------------------------

``check-ir-allbusy`` was first run as a project check on the run 10
layout, commit 56d814b, with the sign-off report of run 10, and the
figures below are from that run. The closing sign-off of run 11 gave the
same drops to within 0.03 mV and 358.32 mW. From an empty check
folder it took 43 s at four threads, of which 16 s went to counting the
toggles of the dump and 24 s to the check itself. Its self-test passed in
82 s. The power of the units in the window and at their busiest stretches
is listed below.

=====================  ===========  ============  ===========
Unit                   Window (mW)  Ratio         Busy (mW)
=====================  ===========  ============  ===========
14 lanes               65.97        1.73 to 2.93  130.23
16 matrix banks        39.72        1.39 to 2.84  64.70
Crossbar               17.13        1.62          25.58
Pivot unit             6.97         2.50          14.69
Clock tree and others  51.39        1             51.39
Total                  181.18                     286.59
=====================  ===========  ============  ===========

The grid was solved at 1.25 times that power, 358.2 mW, which is an
estimate because the SRAM power is typical. The drop of each rail is
listed below with its worst point in die coordinates.

=======  ==========  =========  ========  ===================  ==========================================
Rail     Power (mW)  Drop (mV)  Drop (%)  Worst point (um)     Cell there
=======  ==========  =========  ========  ===================  ==========================================
VDD      22.1        9.44       0.79      (86.9, 582.5)        isolation clamp ``g_bit[10].u_cell`` of
                                                               ``u_clamp_bridge``
VDD_TRN  336         17.86      1.49      (1853.8, 643.1)      lane 13, ``multiplier[9]`` flop
VSS      358         18.45      1.54      (1830.8, 639.2)      lane 13, ``multiplier[12]`` flop
=======  ==========  =========  ========  ===================  ==========================================

Both switched-rail points lie in lane 13, midway between the taps at x
1,330.6 and 2,217.6 um. OpenROAD's solver, given the same powers on the
command's database, gives 0.78, 1.23 and 1.34 %. Over stretches of 256
cycles the banks, the crossbar and the pivot unit burst higher, in the
later passes at 201 and 459 us (ratios up to 5.5, 3.5 and 3.9). The solved
power is then 472.7 mW, and VDD_TRN reaches 2.25 % at (2639.1, 921.8) um
in bank 4, or 1.82 % with OpenROAD's solver. The check now holds both
stretches with OpenROAD's solver. On run 14 (commit ee62d5d), with the
switched region's Metal5 straps at half the pitch, it passes at 0.77,
0.97 and 1.06 % over 1,024 cycles and 0.77, 1.43 and 1.49 % over 256
cycles, and its self-test rejects all seven cases (record of run 14).
OpenROAD's solver reads the DEF afresh for each case, so the check took
388 s at three threads and the self-test about 21 minutes at four.

In the whole sign-off of release 2.0 (run 18, 5.80 ns) the workload ran at
the grade's period, with 204.95 mW in the window and 361.7 mW at the
busiest 1,024-cycle stretches. The check passed in 739 s at 0.83, 1.38 and
1.42 % over 1,024 cycles (452 mW solved) and 0.83, 1.75 and 1.76 % over
256 cycles (582 mW), on VDD, VDD_TRN and VSS. The worst switched point of
the 1,024-cycle case lies in lane 13 at (3602.9, 786.7) um, and that of
the 256-cycle case at a clock buffer of bank 4 at (2695.7, 915.3) um.

8. Hand-off views
=================

``check-views`` loads the views that ``make views`` writes into
``build/views`` as the chip would. Each part below fails on its own, and
every warning of the tool sessions counts as a failure.

================  =====================================================================
Part              Holds
================  =====================================================================
files             all 20 views present and not empty
lef/pins          every pin of the LEF equals the DEF's in name, direction, layer and
                  rectangle, and the outline equals the die
lef/supplies      five TopMetal1 pads for each of VDD, VDD_TRN (USE POWER) and VSS
                  (USE GROUND), obstructions on Metal1 to TopMetal1
lef/antenna       gate and diffusion areas of ``antenna.txt`` equal the LEF's, every
                  input has a gate and every output a driver
gds/labels        one top cell ``link_trainer``, a label on each LEF pin shape (all
                  15 pads), no other label, and the SRAM layout merged in
netlists          both netlists hold the LEF's ports, the supplies only in
                  ``link_trainer.pg.v``, and the same instances
liberty           VDD, VDD_TRN and VSS as pg_pins at each corner, every port with a
                  timing arc and with the power pin traced in the netlist
upf               every name resolves in ``link_trainer.pg.v``, and every port is
                  related once to the supply traced in the netlist
sdc/MODE          read on ``link_trainer.v`` with one corner's SPEF, fully annotated,
                  in the timer that sign-off runs, with the slack of the project's
                  own SDC and of sign-off
timing/CORNER     the setup and hold slack of every port of the groups in a chip top
                  built from the LEF and Liberty, against sign-off's for the same
                  port (``trainer_on``)
================  =====================================================================

The chip top instantiates the block and constrains its ports with the
port budgets of the Link Trainer Interface, section 1, and 40% of the
clock period for the scan ports (chain 2 on ``clk_reg``). The clock
periods are taken from the clocks of ``design.json``, so the chip top
follows the grade (5.80 ns for ``clk_core`` from release 2.0). The budgets
count from the mean clock arrival at the registers, which the views give for
each corner in ``link_trainer.CORNER.latency``, measured from the block's
clock pins. The timing model carries no derate, while sign-off times its
reference register with 5% of on-chip variation, so the chip top places
each budget that late where it launches and that early where it captures.
The inputs get a ``sg13g2_buf_4`` and the outputs 20 fF, and the clock
pins no driver, as when the views were written.

Sign-off's report gives the worst slack at each endpoint, so every output
port has its own figure there and the check takes it. An input port is
named there only where it launches the worst path of some endpoint, which
is not always its own worst path. The input ports are therefore timed
again by the timer that sign-off runs, on sign-off's own layout
(``layout/final.odb``), the SPEF of the corner and the constraints that
sign-off wrote back after reading the project's (``effective.sdc``), and
the worst setup and hold slack from each input is taken as the reference.
That session reproduces no check of the sign-off command and judges
nothing. On release 1.2's sign-off output it gave every output port's
slack within 0.1 ps of sign-off's own figure.

The bounds of each comparison are listed below.

====================================  ============  ==========================================
Comparison                            Bound         Reason
====================================  ============  ==========================================
chip top against sign-off, slack of   -100 ps, or   the top counts an output's budget from
each port                             -5 % of the   0.95 of the clock's mean register latency
                                      clock's       and reads the model's arc without derate,
                                      latency if    where sign-off counts it from the
                                      more, to      reference register's arrival derated as
                                      +50 ps        the launching register's is; the top reads
                                                    about 5 % of (latency - clock-to-output)
                                                    less, and never more than 5 % of the
                                                    latency (run 21: 3.4 % of it at each
                                                    corner); the inputs' offsets and the
                                                    model's check arcs, without derate too,
                                                    nearly cancel
hand-off SDC against the project's    10 ps         one reference register for every corner,
SDC, worst setup and hold                           the project's nearest at each corner
hand-off SDC against sign-off, worst  30 ps         the views' extraction, the same engine
setup and hold                                      and rules as sign-off's, read from the
                                                    DEF where sign-off reads its database
====================================  ============  ==========================================

8.1 Results
-----------

In the closing sign-off of release 1.1 (record of run 15) the check failed.
The SPEF views were then the router's extraction, which gave the worst
setup path 51 ps more slack than sign-off's, and the open outputs of the
1,876 spare cells counted as drivers without parasitics. The views now take
OpenROAD's extraction of the final DEF, and the check sets aside and counts
open cell outputs. On the rebuilt views of the same build every view passed
(hand-off SDC slack within 2 ps of sign-off) but one port group: the chip
top gave the scan inputs 0.929 ns of setup at the slow corner against
1.035 ns at sign-off, 106 ps under it, and the check failed on that bound.

The cause was six scan inputs whose pins reached their first cells over
1.0 to 2.1 mm of wire, which the timing view can give only as a lumped pin
capacitance (record of run 16, section 5). Release 1.2 buffers them with
spare cells, and on its views the scan inputs read within 12 ps of
sign-off at every corner. The check then compared only the worst port of
each group on either side, so a port that was not the worst on both sides
could lie outside the bounds unseen: in release 1.1 ``scan_in[13]`` read
118 ps pessimistic behind ``scan_in[11]``, and the hold optimism of all six
long wires hid behind the buffered ``scan_in[2]``. The check now compares
every port, as described in section 8.

On the views and sign-off output of release 1.2 (run 16), read with that
release's constraints and design description (6.45 ns for ``clk_core``),
the per-port check passed in 246 s at four threads with the reference
sessions at two, and its self-test failed the doctored views as it must in
122 s. The doctored ``reg_wdata[9]`` read 11.023 ns of setup
against 10.891 ns at sign-off, 132 ps over it, while the worst port of
``reg_in`` stayed at 8.711 ns (8.700 at sign-off). The ports compared in
each group and the span of their setup and hold slack less sign-off's are
listed below in ns.

==========  =====  ===================  ===================  ===================
Group       Ports  slow                 typ                  fast
==========  =====  ===================  ===================  ===================
north_in    35     +0.005 to +0.007     +0.003 to +0.004     +0.002 to +0.003
reg_in      46     +0.003 to +0.012     -0.001 to +0.007     -0.001 to +0.004
scan_in     16     -0.016 to +0.038     -0.018 to +0.032     -0.018 to +0.023
ff_tap      768    -0.089 to -0.040     -0.054 to -0.027     -0.035 to -0.019
fb_tap      768    -0.085 to -0.058     -0.053 to -0.037     -0.035 to -0.025
tx          12     -0.090 to -0.083     -0.055 to -0.052     -0.036 to -0.035
reg_out     34     +0.009 to +0.016     +0.005 to +0.009     +0.003 to +0.005
scan_out    16     -0.055 to +0.026     -0.038 to +0.016     -0.027 to +0.009
==========  =====  ===================  ===================  ===================

The most pessimistic port is ``tx_byte_data[5]`` at the slow corner, 90 ps
under sign-off in hold, and the most optimistic is ``scan_in[10]``, 38 ps
over it in hold.

On the views of release 2.1 the check failed in the project checks of run
21: the outputs on clk_core read up to 0.105 ns under sign-off at slow,
beyond the fixed bound of 100 ps. The tap store's gates had put clk_core's
mean arrival at the port registers at slow 0.366 ns later than in release
2.0, and the shortfall grows with that latency, at 3.4 % of it at every
corner (record of run 22, section 2). With the bound at 5 % of the
clock's latency where that is more than 100 ps, the check passed within
the whole run of run 22 in 969 s, and its self-test failed every doctored
view as it must in 370 s. The spans of run 22 are listed below in ns.

==========  =====  ===================  ===================  ===================
Group       Ports  slow                 typ                  fast
==========  =====  ===================  ===================  ===================
north_in    35     +0.004 to +0.008     +0.003 to +0.005     +0.002 to +0.003
reg_in      46     +0.004 to +0.012     -0.000 to +0.007     -0.002 to +0.004
scan_in     16     +0.004 to +0.012     +0.002 to +0.007     +0.002 to +0.004
ff_tap      768    -0.101 to -0.080     -0.064 to -0.052     -0.043 to -0.034
fb_tap      768    -0.105 to -0.083     -0.066 to -0.052     -0.042 to -0.033
tx          12     -0.094 to -0.083     -0.061 to -0.054     -0.042 to -0.036
reg_out     34     +0.009 to +0.015     +0.005 to +0.008     +0.003 to +0.005
scan_out    16     -0.095 to +0.021     -0.060 to +0.012     -0.040 to +0.007
==========  =====  ===================  ===================  ===================

On the views of run 10, built by ``make views`` in 535 s at 4 threads,
``check-views`` passed in 131 s against the sign-off output of run 10, and
its self-test failed the doctored views as it must in 45 s. The slack of
each port group in the chip top is listed below in ns, with sign-off's own
in parentheses. In the closing sign-off of run 11 the check passed again
in 100 s, with every port group from -0.084 to +0.044 ns of sign-off's
slack (Integration Notes, section 8.3).

==========  ===================  ===================  ===================
Group       slow, setup / hold   typ, setup / hold    fast, setup / hold
==========  ===================  ===================  ===================
north_in    1.551 / 0.506        2.288 / 0.260        2.697 / 0.136
            (1.507 / 0.506)      (2.260 / 0.261)      (2.681 / 0.139)
reg_in      8.620 / 0.480        9.892 / 0.273        10.589 / 0.157
            (8.648 / 0.468)      (9.902 / 0.266)      (10.596 / 0.153)
scan_in     1.147 / 0.404        2.078 / 0.210        2.596 / 0.114
            (1.190 / 0.366)      (2.146 / 0.192)      (2.630 / 0.104)
ff_tap      1.887 / 0.737        2.591 / 0.459        2.979 / 0.301
            (1.931 / 0.815)      (2.620 / 0.511)      (2.998 / 0.340)
fb_tap      1.817 / 0.924        2.533 / 0.570        2.913 / 0.378
            (1.875 / 0.986)      (2.571 / 0.610)      (2.937 / 0.407)
tx          1.862 / 1.009        2.444 / 0.593        2.768 / 0.360
            (1.930 / 1.076)      (2.488 / 0.636)      (2.799 / 0.390)
reg_out     11.052 / 0.499       11.345 / 0.286       11.511 / 0.168
            (11.031 / 0.485)     (11.334 / 0.278)     (11.504 / 0.163)
scan_out    1.055 / 0.879        2.087 / 0.493        2.652 / 0.292
            (1.096 / 0.856)      (2.111 / 0.481)      (2.668 / 0.285)
==========  ===================  ===================  ===================

The hand-off SDC gave setup and hold of 0.499 and 0.352 ns in
``trainer_on`` at slow (0.503 and 0.333 at sign-off), 2.146 and 0.192 ns in
``trainer_off`` at typical (2.146 and 0.181) and 5.737 and 0.107 ns in
``scan_shift`` at fast (5.740 and 0.104). The project's own SDC gave the
same figures on the same views, but for 0.111 ns of hold in
``scan_shift``.

The UPF of the views is read by this check alone, since no installed tool
reads its power model, and the views get no DRC or LVS of their own.

In the whole sign-off of release 2.0 (record of run 18) every port of
every group lay within its bounds at the three corners, 1,695 ports a
corner. The ``sdc/trainer_off`` item failed: read at the typical corner in
the place-and-route tool's timer, the worst path had 1.5868 ns against
sign-off's 1.6174 ns, 0.6 ps beyond the bound, while OpenROAD's timer
gave 1.6174 ns on the same views and constraints. The sdc sessions now run
in OpenROAD's timer. Run again so on the same views (commit d7a8a11),
the check passed in 894 s, with the three modes' worst slack within 3 ps of
sign-off's (``trainer_off`` at typical 1.620 against 1.617 ns).

9. Masks against the base layout
================================

A later release of the block can be a metal-only ECO on the routed
database of the one before it, in which spare cells are rewired and nets
rerouted but no cell is added, removed, moved or resized. A chip team that
holds the earlier release's masks then takes only the new metal masks.
``check-masks`` compares the final GDS with the base GDS (``MASK_BASE_GDS``,
by default ``build/flow/base.gds``) under the top cell ``link_trainer`` and
fails when any layer outside the metal stack differs.

Every GDS layer and datatype present in either file is compared. The
shapes of both files are flattened and merged, and the XOR is formed in
tiles of 200 um over the bounding box of both layouts, with four threads.
The result is exact, because each tile is clipped after the XOR and every
tile must report back. Texts carry no geometry, so they are compared
separately as the multiset of string and position of each layer. Layer
names come from the PDK's KLayout layer properties (``sg13g2.lyp``), read
at run time. The layers are held as listed below.

=====================================================  =========================================
GDS layers                                             Treatment
=====================================================  =========================================
Metal1 to Metal5, Via1 to Via4, TopVia1, TopMetal1,    listed when changed, every datatype
TopVia2, TopMetal2                                     (drawing, pin, text, fill, resistor mark)
every other layer (Activ, GatPoly, Cont, nSD, pSD,     must be identical in geometry and texts
NWell, ThickGateOx, the SRAMs' own layers, the
markers and ``prBoundary``), named or not
=====================================================  =========================================

The report in ``build/checks/masks/report.txt`` gives each layer's name,
GDS number and datatype, the files that hold it, the XOR polygons and area
in um², the texts that differ and whether the layer changed. A polygon
that crosses tile borders counts once in each tile, so the polygon count
is an upper bound, and the area is exact. For each changed layer the
report gives the extent of the XOR and its first shapes, and it closes
with the list of changed masks. The check also fails when either file is
missing or cannot be read, the top cell is absent from either, the
database units differ, the layer properties cannot be read or do not name
the metal stack, a tile is lost, or the run exceeds 15 minutes.

In a release with new base layers, such as release 2.0, the metal_eco
stage has no edit and passes the eco stage's routed design on unchanged,
so ``base.gds`` is merged from that release's own eco stage DEF. The check
then compares the release with itself across the metal_eco and finish
stages. It must find every layer equal, metal ones too, which shows that
the finish stage changed no mask. It says nothing about the base masks of
an earlier release, which a base-layer release replaces in full. Once a
metal-only change of such a release is made, the same comparison lists its
new metal masks against that release's base (Integration Notes, section
9.2).

9.1 Results
-----------

The check of commit f6e389a was run through ``make`` on the release 1.1
final GDS as both base and new layout, at four threads on a machine shared
with other jobs. It passed in 198 s, of which 127 s went to the XOR and
64 s to the texts (34 layers, 138 tiles). Its self-test passed in 666 s.
The moved ``sg13g2_inv_1`` changed Activ, GatPoly, Cont and pSD, which
failed the check, and Metal1 drawing, pin and text, which were listed.

In the whole sign-off of release 1.2 (record of run 16) the check passed
in 230 s against release 1.1's GDS, merged from the eco stage's DEF. Via1
to Via4, TopVia1, Metal2 to Metal5 and TopMetal1 changed, and every other
layer, Metal1 among them, was equal. Its self-test passed in 704 s.

In the whole sign-off of release 2.0 (record of run 18) the check passed
in 180 s with every layer equal, metal ones too, since the metal_eco stage
had no edit. Its self-test passed in 530 s.

Release 1.1 added spare groups and decoupling cells to the layout of
release 1.0 (run 11), so it is no metal-only change. With release 1.0 as
the base the same check failed in 302 s, with 20 of 34 layers changed and
seven of them held (Activ, GatPoly, Cont, pSD, NWell, TEXT and the diode
marker).

10. Always-on power after link-up
=================================

After link-up VDD_TRN is off and the block draws only the always-on
domain's power, for as long as the link runs. ``check-aon-power`` measures
that power on the final netlist with isolation on, the trainer reset low,
clk_core at 5.80 ns and clk_reg at 20 ns running and no register traffic,
and holds it to the release 2.1 target. It is a target of
``signoff/checks.mk``, beside the gate-level simulations, and its
self-test is ``check-aon-power-selftest``.

10.1 Stretch and activity
-------------------------

The testbench's ``power`` run is simulated on ``build/flow/final.v`` with
the kit's cell models. After the partner's stream has been sent in
isolation with the trainer reset low, the run waits 1,500 core cycles
before its next register access. A probe
(``tests/signoff/aon_power_probe.sv``), bound into the testbench without
changing it, dumps the design's nets and cell pins over exactly that wait,
prints the stretch's start and end, and ends the simulation. A marker of
its own rises and falls in the dump at both ends. The check holds the dump
to the printed stretch and to 1,500 core clock edges.

10.2 Power
----------

OpenROAD runs ``scripts/aon_power.tcl`` with the typical Liberty of the
cells and the SRAM, the final netlist, the sign-off run's typical
parasitics (``AON_SPEF``, by default
``build/signoff/link_trainer/parasitics/typ_1p20V_25C.spef``) and the
dump as the activity of every pin. It writes the power of every instance
over the stretch. A cell's domain is its group in the final DEF, else the
region that it stands in, as for the isolation simulation. Units are
found as in ``scripts/power_by_unit.py``: a cell named within a unit
belongs to it, an unnamed driver of a clock net to its domain's clock
tree, and other unnamed cells join the unit that most of their loads are
in, else that of their drivers. An always-on cell that joins a switched
unit is reported as feeding the switched domain.

The check prints the always-on power by unit and by kind, the clock edges
in the stretch at the output of every always-on clock gate, and, for each
register of the tap store, how many of its flops were clocked and the
fewest and most edges at their clock pins. A tap store half whose gate
stays closed after link-up shows no edge at its tap flops.

10.3 Limit and failures
-----------------------

The limit stands in ``signoff/checks.mk`` as ``AON_POWER_LIMIT_MW``, one
fifth of release 2.0.1's figure by this check, 3.755 mW. The check fails
when the always-on total exceeds it. It also fails when the run's log holds
a bench failure or not exactly one stretch, when the dump is missing, has
no marker or does not close the stretch, when the dump, the log and the
core clock disagree, when the timer's log lacks a section or leaves more
than 0.1% of the pins without activity, when a driver other than a spare
cell's open output lacks parasitics, when the instances do not add up
to the timer's total within 1%, on a line that it cannot read, and when
the simulation runs past 20 minutes or the timer past 30.

The self-test first runs the whole check, which must give a figure, and
then each doctored case below, which must fail with its message.

================  ======================================================  ==============================
Case              Input                                                   Message
================  ======================================================  ==============================
stretch_cut       the dump cut in the middle of the stretch               does not hold the whole stretch
no_stretch        the run's log without the probe's stretch line          gives 0 link-up stretches
no_activity       a dump that does not exist                              activity file ... is missing
table_cut         the first half of the instance table                    lacks ... instances
table_unparsed    a line of three columns in the instance table           line 12 is not understood
parasitics_gap    the timer's log with a tap store flop's output among    miss 1 drivers outside the
                  the drivers without parasitics                          spare cells
report_cut        the timer's log cut before its instance section         lacks its instances section
timeout           a 5 s limit on the timer                                ran past 5 s
================  ======================================================  ==============================

10.4 Results
------------

On run 18's layout (release 2.0.1, commit 3137646), with the sign-off
run's typical parasitics, the check gave 18.778 mW and failed its limit of
3.755 mW, as it must until the always-on clocks are gated. The power run
took 24 s to the end of the stretch and the check 80 s at four threads.
Every pin took its activity from the dump, and only the 2,044 open outputs
of spare cells had no parasitics. The self-test rejected all eight cases
in 224 s. The always-on power by unit is listed below.

=====================  =====  ==========  ==========  ===========
Unit                   Cells  Clock (mW)  Other (mW)  Total (mW)
=====================  =====  ==========  ==========  ===========
Tap store              10910  0           11.745      11.745
Register port          966    0           1.042       1.042
Power control          103    0.003       0.179       0.182
Clamps                 181    0           0.000       0.000
Always-on clock tree   360    5.799       0           5.799
Other always-on cells  16229  0           0.010       0.010
Total                  28749  5.802       12.976      18.778
=====================  =====  ==========  ==========  ===========

Nearly all of it is clock power: the clock pins of the tap store's 1,582
flops and of the register port's flops, and the tree that drives them.
Every tap store flop, in both halves, was clocked on all 1,500 edges of
the stretch, and the switched domain's gate gave no edge. The cells
counted as other are spares, fill, decap and antenna cells and 18 buffers
that feed the switched domain.

On the layout of release 2.1 (run 21, commit 9949e63), in the project
checks of that build, the check gave 2.166 mW and passed in 91 s, and its
self-test passed in 164 s. The tap store drew 0.035 mW, the always-on
clock tree 1.238 mW, the register port 0.700 mW and power control
0.182 mW. All 100 gates of the tap store, both half gates among them, and
the register port's answer-hold gate gave no edge. The status hold gate
opened 145 times for the status handshake, and of the tap store only its
two write bits still took every edge.

11. Current density of the supply grids
=======================================

The sign-off command solves the static drop of each rail but does not
judge current density. ``check-em`` holds every segment, via array, SRAM
supply pin connection and pad of VDD, VDD_TRN and VSS to the kit's
average current limits, in five cases, and lists the current of each of
the 15 pads for the chip. It is a target of ``layout/checks.mk`` and runs
among the project checks of ``make signoff`` after the sign-off command.
Its self-test is ``check-em-selftest``, which also runs in CI.

11.1 Limits
-----------

The technology LEF gives ``DCCURRENTDENSITY AVERAGE`` for every routing
and cut layer. The kit's layout rules (SG13G2 Layout Rules) give no
current limit. The kit's process specification gives the same figures
with their units and conditions (SG13G2 Process Specification, section
2.15, Maximum Current Densities): they hold for 11 years at 105 C, in mA
per um of width on the metals and in mA per via on the cuts. The
specification's slow corner is 125 C, and the kit gives no derating to
it, so the check takes the stricter reading and derates every limit to
125 C at the same lifetime by Black's law, with a current exponent of 2
and an activation energy of 0.9 eV, the upper end of the figures usually
taken for aluminium lines (the higher the energy, the larger the
derating). The factor is

::

    exp(-0.9 eV / (2 k) * (1 / 378.15 K - 1 / 398.15 K)) = 0.500

The process specification allows 0.36 mA on Metal1 and 0.6 mA on Metal2
to Metal5 for lines narrower than 0.36 and 0.3 um. The grid has no line
that narrow (its rails are 0.44 um wide), and the check applies the per
width figure at every width, which is the stricter one below those widths.
The limits are listed below.

==========  =================  ==================  ==================
Layer       Kit, 105 C         Judged, 125 C       Grid's items
==========  =================  ==================  ==================
Metal1      1 mA/um            0.500 mA/um         rails, 0.44 um
Metal2      2 mA/um            0.999 mA/um         none
Metal3      2 mA/um            0.999 mA/um         none
Metal4      2 mA/um            0.999 mA/um         straps, 2 um; SRAM
                                                   supply pins, 2.81 um
Metal5      2 mA/um            0.999 mA/um         straps, 2 um, and
                                                   3 um over the
                                                   switched region
TopMetal1   15 mA/um           7.496 mA/um         straps, 10 and
                                                   30 um; pads
TopMetal2   16 mA/um           7.996 mA/um         none (chip's)
Via1        0.4 mA a via       0.200 mA a via      arrays of 5
Via2        0.4 mA a via       0.200 mA a via      arrays of 5
Via3        0.4 mA a via       0.200 mA a via      arrays of 5
Via4        0.4 mA a via       0.200 mA a via      arrays of 6 to 24
TopVia1     1.4 mA a via       0.700 mA a via      arrays of 7 to 35
TopVia2     10 mA a via        4.997 mA a via      the chip's, onto
                                                   the pads
==========  =================  ==================  ==================

The kit gives no RMS or peak limit for signal or clock nets, whose current
reverses at every edge, so they are not judged. Only the three supply
nets are.

11.2 Cases
----------

Each case is a grid solution that writes the current of every resistor
of each rail (``NET.current.csv``), with the voltage of every instance's
supply terminal and the power of every instance that it was solved at.

===========  =====================================  ======================================
Case         Power                                  Solution
===========  =====================================  ======================================
window       the factorization window at 5.80 ns,   the sign-off command's own IR run
             trainer_on (sign-off power)            (``build/signoff/link_trainer/ir``)
busy_1024    all busy over 1,024 cycles, every      ``check-ir-allbusy``
             gate of a busy unit open, 1.25 times   (``build/checks/ir_allbusy/solve``)
busy_256     the same over 256 cycles               ``check-ir-allbusy``
scan_shift   random scan shift at 40 ns             ``scripts/em_cases.py scan``
trainer_off  after link-up, VDD_TRN off, isolation  ``scripts/em_cases.py trainer_off``
             on, the always-on cells only           (VDD and VSS)
===========  =====================================  ======================================

For scan shift, ``tests/signoff/scan_power_tb.sv`` shifts pseudo-random
data into all 16 chains of the final netlist at 40 ns with scan_en and
test_mode high, fills every chain, checks that no scan output is unknown,
and dumps the next 256 cycles. ATPG shift toggles about half of the flops
in a cycle, where the scan check's own patterns toggle few, so the bench
does not reuse them. OpenROAD's timer gives each instance's power over the
dump from the typical Liberty and the sign-off run's typical parasitics
(``scripts/aon_power.tcl``), and the grid is solved at that power. After
link-up the power of every always-on instance is that of
``check-aon-power``'s stretch, and every switched cell draws none. Both
solutions run side by side with ``scripts/ir_allbusy.tcl``, fed at the 15
pads as in ``check-ir-allbusy``, and each folder records the layout's
checksum, which must be that of the final DEF. The window's solution must
come from the sign-off run of the same DEF.

11.3 Judgement
--------------

A resistor between two nodes of one layer is a segment. Its width is the
width across it of the widest shape of the net that holds both of its
ends (a strap, a rail, a pad or an SRAM supply pin), and its limit is
that width times the layer's limit. A resistor between two layers is a
via array. It is matched to the array of the net on that cut layer whose
centre is nearest to it, among those within 2 um of the box that its two
nodes span, and its limit is the array's cuts times the layer's limit a
via. A Via4 array on an SRAM supply pin is an
SRAM pin connection. Every segment and array is judged, and a segment
that lies on no shape of its net, or a via resistor that meets no array,
fails the check.

The solver's currents are first tested for balance: at each node the
largest current can exceed the sum of the others only by what the node
takes from cells, SRAMs or a source, so over a layer that excess can add
up to no more than the rail's current. Every layer from Metal2 up passes
this test in every case. The solver's Metal1 resistors do not: on the
sign-off window their excess adds up to 2,575 mA on VDD_TRN, which draws
124 mA. The solver's Metal1 currents are therefore not used, the check
fails if any other layer breaks the test by more than 2%, and the fault
is listed in ``signoff/pending`` as a tool row (``em-solver-metal1``).

The check judges the Metal1 rails by a rail model of its own in their
place. Each cell draws its power divided by 1.2 V from the rail of its
own net at its supply edge, at its centre. Between two Via1 arrays a rail
is a uniform line held at both ends: each cell's current divides between
the ends in inverse ratio of its distance, and the difference of the end
voltages, taken from the solver's voltage of the nearest terminal within
5 um of each array, adds a current through the rail. Beyond the last
array of a rail every cell's current flows to it. The rail current is
taken at each array and beside each cell. The model's currents into the
Via1 arrays of VDD_TRN add up to within 3% of the solver's Via1 currents
in the 256-cycle case of run 22, while array by array they differ by 47%
at the median: the solver puts up to 0.47 mA into single arrays under the
pads, where its own terminal voltages give the rail a through current of
about 0.07 mA. Via1 arrays are judged by the solver's currents, which
are the larger.

The terminal voltages that give the through current are themselves the
solver's Metal1 solution. On run 30's 256-cycle solution they step along
the worst VDD_TRN rail (y 650.16 um) from 8.27 mV of drop at x 2,128 um
to 5.21 mV at x 2,131 um, beside the Via1 array at x 2,130 um, which 3 um
of a continuous rail cannot hold; the currents of the Metal5 straps above
and below that rail give about 1.4 mV between its arrays at x 2,070 and
2,130 um, where the terminals give 3.07 mV. The through current of such
a rail is therefore larger than the upper layers' currents would give,
and the model keeps the larger reading. It also follows the terminals'
steps where the arrays stand closer: on run 30's placement, Metal4
straps at half the pitch raised the worst rail from 1.063 to 1.259
(Floorplan, section 5). This is listed as a weakness of the model, not
as a fault of a tool, since the check uses those voltages as they are.

A pad is judged by the TopVia2 cuts that it can hold (5 x 10 in a
10 x 20 um pad, from the LEF's cut size, spacing and enclosure) at the
judged limit a cut. The current of a pad is the sum of the currents that
leave its TopMetal1 nodes, and each rail's five pads must add up to its
power at 1.2 V within 2%.

11.4 Report and failures
------------------------

The report (``build/checks/em/report.txt``) lists the limits, then for
each case and rail the number of items, the worst current and ratio of
every layer and cut layer with its place and shape, the worst SRAM pin
connection, the pads' current and the rail's drop, and every item above
80% of its limit. A table of the worst ratio by case, rail and layer and
one of the current of each pad in every case, with the TopVia2 cuts that
it needs at the judged limit, close it.

The check fails on an item above its limit (``CASE/NET/LAYER`` or
``CASE/NET/padN``), and on a missing case folder, current file, voltage
file, power table, layer limit or report section, a line that it cannot
read, a net without segments or without an item on Metal1, Metal4,
Metal5, TopMetal1, Via1, Via4 or TopVia1, a layer that is out of balance,
pads that do not add up to the rail's power, a rail with cells and no
Via1 array, a layout other than the case's, and a failed solution or
power run. ``signoff_checks.sh`` starts it after ``check-aon-power`` and
once ``check-ir-allbusy`` has ended, and fails it without a run if that
check failed.

11.5 Self-test
--------------

The self-test solves the always-on grid of the final layout with every
always-on cell drawing the same power, first at 10 mW and then at the
power that puts its worst item at 70% of the limit, which the grid's
linearity gives from the first solution. That good case must pass, and
each case below must fail with its message.

================  ====================================================  ================================
Case              Input                                                 Message
================  ====================================================  ================================
halved_limit      the good case with its worst layer's limit halved     ``FAIL good/VDD/LAYER``
currents_doubled  every current and drop, the power table and the       ``FAIL good/VDD/LAYER``
                  solver's power doubled
current_raised    one Metal5 current raised to 25 mA                    the currents of VDD on Metal5
                                                                        take ...
line_unparsed     one line with semicolons                              is not understood
segment_off_grid  one Metal5 segment moved 7 um off its strap           lies on no shape
no_segments       a current file with its header alone                  holds no segment
net_missing       no current file                                       is missing
power_doubled     the solver's power doubled, the currents kept         where its power
limit_missing     a copy of the technology LEF without Via4's limit     gives no average current limit
================  ====================================================  ================================

11.6 Results
------------

On release 2.1's layout (run 22) the check failed on Metal5 beside the
pads over 1,024 and 256 cycles and on a Metal1 rail over 256 cycles, at up
to 1.42 times the limit (record of run 23). The pad straps are 30 um wide
since then. In the whole sign-off of release 2.2 (run 24, commit 800467e)
the check passed in 502 s and its self-test in 297 s, and in the closing
whole run on the same layout (run 25, commit a485a0e) in 509 and 260 s
with the same figures. The worst ratio of every rail and case is listed
below (Via2 and Via3 equal Via1).

===========  =======  ======  ======  ======  ======  =========  ======  ======  =======
Case         Rail     Power   Drop    Metal1  Metal4  Metal5     Top-    Via1    Via4
                      (mW)    (%)                                Metal1
===========  =======  ======  ======  ======  ======  =========  ======  ======  =======
window       VDD      2.29    0.370   0.370   0.092   0.076      0.009   0.051   0.035
window       VDD_TRN  149.0   0.344   0.458   0.123   0.249      0.060   0.119   0.067
window       VSS      151.0   0.317   0.414   0.166   0.263      0.063   0.099   0.075
busy_1024    VDD_TRN  356.0   0.653   0.695   0.272   0.606      0.145   0.227   0.188
busy_1024    VSS      359.0   0.664   0.545   0.280   0.585      0.151   0.225   0.201
busy_256     VDD_TRN  464.0   0.933   0.867   0.308   0.770      0.195   0.273   0.223
busy_256     VSS      467.0   0.925   0.861   0.335   0.819      0.199   0.286   0.236
scan_shift   VDD      6.80    0.223   0.099   0.048   0.088      0.009   0.047   0.023
scan_shift   VDD_TRN  56.8    0.103   0.101   0.047   0.098      0.022   0.035   0.025
scan_shift   VSS      63.6    0.122   0.096   0.066   0.108      0.026   0.040   0.033
trainer_off  VDD      2.18    0.359   0.370   0.089   0.074      0.009   0.049   0.033
trainer_off  VSS      2.18    0.166   0.268   0.080   0.080      0.008   0.033   0.023
===========  =======  ======  ======  ======  ======  =========  ======  ======  =======

VDD in the all-busy cases is the window's VDD at 1.25 times (0.462 on
Metal1). TopVia1 stays at or under 0.033 everywhere, with 35 cuts under
the pad straps. The worst SRAM supply pin connection is 0.335, on a VSS
pin of bank 3's macro over 256 cycles. No pad needs more than 19 of the 50
TopVia2 cuts that it holds at the judged limit.

Forty-seven items stand above 80 %, all in the 256-cycle case: 44 Metal1
rail points of VDD_TRN and one of VSS (0.805 to 0.867) and two Metal5
points of VSS beside its pad at x 3,144.64 (0.818 and 0.819). The worst
are listed below.

.. code-block:: text

   busy_256 VDD_TRN Metal1  0.1906 mA  0.867 at (630.00, 929.88)   rail, 0.44 um wide
   busy_256 VSS     Metal1  0.1892 mA  0.861 at (899.76, 933.66)   rail, 0.44 um wide
   busy_256 VSS     Metal5  1.6380 mA  0.819 at (3125.18, 621.44)  wire, 2.00 um wide
   busy_256 VDD_TRN Metal5  1.5390 mA  0.770 at (1347.00, 568.52)  wire, 2.00 um wide

Scan shift draws 63.6 mW in all, against 467 mW over 256 cycles and
359 mW over 1,024, and its static drop is 0.223 % on VDD, 0.103 % on
VDD_TRN and 0.122 % on VSS. On VDD_TRN and VSS it stays below both
all-busy cases on every layer and cut layer. On VDD it draws 6.8 mW,
against 2.9 mW in the all-busy cases, since the tap store's flops shift
too, and its TopVia1 item (0.012) and the currents of VDD pads 2 to 5
(0.9 to 1.3 mA) are above theirs, while every other VDD item is below
them. After link-up the always-on grid carries
2.18 mW at a worst ratio of 0.370 on a Metal1 rail of the north band.

The solver's Metal1 resistors were out of balance in every case and rail
(on the window, 2,268 mA of excess at the nodes of VDD_TRN against
124 mA drawn), and every other layer balanced.

On release 2.3's layout (the build of run 27) the check passed with the
worst item at 0.860, a Metal5 strap of VSS beside its pad at x 2,257.60
over 256 cycles, then 0.849 and 0.825 on Metal1 rails of VSS and VDD_TRN
in the same case. The worst ratios of the other cases are 0.369 in the
window, 0.707 over 1,024 cycles, 0.108 in scan shift (63.1 mW) and 0.246
after link-up (2.36 mW), and no pad needs more than 19 TopVia2 cuts. The
self-test's case ``currents_doubled`` fails there on Metal1 at 1.400.

On release 2.4's layout (run 30) the check failed on one Metal1 rail of
VDD_TRN at y 650.16 um, 0.44 um wide, over 256 cycles: it carries
0.234 mA, 1.063 of its limit of 0.220 mA, on its three segments from x
2,122.32 to 2,128.08 um, and 0.223 mA (1.015) on the three to their left
from x 2,114.40 um. Then come
0.920 on a Metal1 rail of VDD_TRN over 1,024 cycles and 0.896 on a Metal5
strap of VSS over 256 cycles. The worst ratios of the other cases are
0.470 in the window, 0.122 in scan shift (63.6 mW) and 0.241 after
link-up (2.27 mW), and no pad needs more than 19 TopVia2 cuts. The
all-busy currents rest on typical SRAM power and are estimates.

On release 2.4.1's layout (run 31, the switched region's Metal5 straps
3 um wide) the check passed, with no item above 80 % of its limit. The
worst ratios by case and rail are listed below (Via2 and Via3 equal
Via1).

===========  =======  ======  ======  ======  ======  =========  ======  ======  =======
Case         Rail     Power   Drop    Metal1  Metal4  Metal5     Top-    Via1    Via4
                      (mW)    (%)                                Metal1
===========  =======  ======  ======  ======  ======  =========  ======  ======  =======
window       VDD      2.38    0.332   0.198   0.083   0.075      0.009   0.049   0.038
window       VDD_TRN  151.0   0.295   0.371   0.127   0.197      0.060   0.092   0.054
window       VSS      153.0   0.285   0.394   0.159   0.209      0.063   0.086   0.058
busy_1024    VDD_TRN  359.0   0.643   0.663   0.221   0.470      0.146   0.221   0.122
busy_1024    VSS      362.0   0.586   0.556   0.268   0.514      0.154   0.208   0.137
busy_256     VDD_TRN  468.0   0.833   0.747   0.266   0.595      0.196   0.287   0.166
busy_256     VSS      471.0   0.797   0.680   0.314   0.714      0.205   0.277   0.170
scan_shift   VDD      6.85    0.216   0.094   0.039   0.089      0.009   0.040   0.024
scan_shift   VDD_TRN  57.4    0.098   0.102   0.049   0.076      0.022   0.032   0.020
scan_shift   VSS      64.3    0.116   0.078   0.064   0.087      0.026   0.034   0.024
trainer_off  VDD      2.28    0.323   0.197   0.081   0.072      0.009   0.047   0.037
trainer_off  VSS      2.28    0.143   0.236   0.080   0.081      0.007   0.033   0.024
===========  =======  ======  ======  ======  ======  =========  ======  ======  =======

.. code-block:: text

   busy_256 VDD_TRN Metal1  0.1643 mA  0.747 at (2068.80, 551.88)  rail, 0.44 um wide
   busy_256 VSS     Metal5  2.1420 mA  0.714 at (3125.18, 621.44)  wire, 3.00 um wide
   busy_256 VSS     Metal1  0.1495 mA  0.680 at (1620.00, 933.66)  rail, 0.44 um wide
   check-em: PASS in 128 s

VDD in the all-busy cases is the window's VDD at 1.25 times (0.248 on
Metal1). The worst SRAM supply pin connection is 0.314, on a VSS pin near
x 488 um over 256 cycles, and no pad needs more than 19 TopVia2 cuts.
The check ran in 681 s within make (128 s for its judgement) and its
self-test passed in 329 s: the good case passed and all nine doctored
cases were rejected, ``currents_doubled`` on Metal1 at 1.124 and on
Metal5 at 1.403.
