.. ---------------------------------------------------------------------------
.. 16-release-1.2-metal-eco.rst : metal-only setup fix of release 1.2
.. ---------------------------------------------------------------------------

================================================
Run 16: metal-only setup fix of release 1.2
================================================

1. Setup endpoints of release 1.1
=================================

Release 1.1 closed setup at +0.209 ns at the slow corner. The setup
endpoints of its sign-off run (run 15, ``timing/MODE/slow_1p08V_125C``)
with less slack than each bound are counted below. One slack is counted
for each endpoint, its worst.

===========  ==========  ==========  ==========  ======================
Mode         < +0.3 ns   < +0.4 ns   < +0.5 ns   Worst setup
===========  ==========  ==========  ==========  ======================
trainer_on   2           3           3           +0.209 ns
trainer_off  2           3           3           +0.209 ns
scan_shift   0           0           0           +4.720 ns
===========  ==========  ==========  ==========  ======================

The three endpoints are the same in both functional modes. Their causes
are given below, with the next eleven, which lie between +0.5 and
+0.6 ns.

======================================  =========  ==========================================
Cause                                   Endpoints  Endpoints and slack
======================================  =========  ==========================================
Bank-to-crossbar return wire            1          ``u_crossbar.returned[258]`` +0.209
                                                   (bank 0 ``rdata[18]``)
Lane result to crossbar write data      2          ``write_data[60]`` +0.245 (lane 9
                                                   ``result[12]``), ``write_data[43]`` +0.313
                                                   (lane 0 ``result[19]``)
Pivot broadcast                         0
Between +0.5 and +0.6 ns                11         three train-control-to-crossbar writes
                                                   (+0.514 to +0.547), three more lane
                                                   results to the crossbar, four lane
                                                   multiplier products, one SRAM data pin
======================================  =========  ==========================================

Each of the three paths loses its time on weak cells that drive long
wires. The return path spends 0.800 and 0.834 ns in two ``inv_2`` around a
1.39 mm wire from bank 0 at the west end of the bank rows, and 1.206 ns in
a ``nand4_1`` that drives 74 fF to the return register. Lane 9's path
spends 0.985 and 1.027 ns in two ``inv_1`` repeaters, the first on a
278 um wire, and 0.891 ns in an ``and4_1`` with 127 fF. Lane 0's path
spends 1.189 ns in a ``buf_2`` that drives a 1.21 mm wire of 414 fF and
1.172 ns in an ``and4_1`` with 198 fF.

2. Edits
========

Five edits each put a spare ``buf_4`` behind a weak driver, so that the
driver sees a short wire and the buffer drives the long one. The spares
were chosen from the groups within about 100 um of the driver or of the
middle of its wire. The other edits give the scan inputs ``scan_in[10]``
to ``[15]`` a buffer near their pins (section 5), from the three switched
groups that lie on their way east, with a ``buf_4`` or an ``inv_1`` and
``inv_4`` pair for each input. All 14 spare cells are in the switched region and
serve switched nets. The edits are listed below; the Integration Notes,
section 9.1, give the same table with the loads.

================  ================  ==========================  ==========================
Spare group       Place (um)        Driving net, driver         Path
================  ================  ==========================  ==========================
``spare_r1_c11``  2,573.8, 351.5    ``_075929_``, ``nand4_1``   bank 0 to ``returned[258]``
``spare_r4_c07``  1,705.0, 914.8    ``net31704``, ``inv_2``     bank 0 to ``returned[258]``
``spare_r2_c10``  2,357.3, 555.7    ``net24531``, ``inv_1``     lane 9 to ``write_data[60]``
``spare_r2_c09``  2,141.3, 559.4    ``net7568``, ``buf_2``      lane 0 to ``write_data[43]``
``spare_r2_c12``  2,789.3, 555.7    ``net16356``, ``buf_1``     ``lane_bank[16]`` to
                                                                ``write_data[11]``
``spare_r0_c00``  199.7, 196.6      ``scan_in[13]``, port       ``buf_4`` to chain 13
                  187.2, 196.6      ``scan_in[15]``, port       ``inv_1``, ``inv_4`` to
                                                                chain 15
``spare_r0_c01``  409.4, 204.1      ``scan_in[12]``, port       ``buf_4`` to chain 12
                  395.0, 204.1      ``scan_in[14]``, port       ``inv_1``, ``inv_4`` to
                                                                chain 14
``spare_r0_c02``  633.6, 147.4      ``scan_in[11]``, port       ``buf_4`` to chain 11
                  628.3, 155.0      ``scan_in[10]``, port       ``inv_1``, ``inv_4`` to
                                                                chain 10
================  ================  ==========================  ==========================

A further edit, a ``buf_4`` of ``spare_r2_c14`` behind the ``and4_1`` of
lane 0's path, gave nothing once the 1.21 mm wire before it was buffered:
without it the path has more than +0.7 ns and the worst setup slack stays
at +0.518 ns. It was left out, since that net's old route had a piece on
TopMetal1 and the edit would have changed the TopMetal1 and TopVia1 masks.
A pair of ``inv_4`` of ``spare_r2_c13`` and ``spare_r1_c13`` for
``write_data[322]`` (+0.509 ns) left one short with the held nets, beside
another buffer of the same group that an earlier candidate used, and was
left out, since the next endpoints lie within 10 ps of it.

The metal_eco stage (``flow/metal_eco.tcl``) makes the edits on the eco
stage's database, which is release 1.1's layout, takes up the wires of the
33 nets that they touch (driving nets, new output nets and tie nets) and
routes those nets alone. A first version let the router move neighbours to
make room: it rerouted 481 nets on every routing layer from Metal2 to
TopMetal1. The stage now holds every other net as a special net while an
incremental global route and a detailed route lay the touched nets, on
Metal2 to Metal5, and on TopMetal1 for two scan wires over the front-end
SRAMs. Routing only Metal2 and Metal3 for the new wires was tried and
saved no mask, since the old wires of the driving nets ran up to Metal5
and are taken up in any case. The long new scan wires broke the
antenna rule on five nets. The global route mended them with six jumpers,
and the detailed route then added a diode, which the stage rejected. With
the router's metal bridges alone (``ECO_ROUTE_ARGS`` in the tool settings)
it adds no cell. The stage took 79 s at 8 threads. Its record::

    spare cells used             14
    cells added                  0
    cells removed                0
    cells resized                0
    cells moved                  0
    nets routed again            33
    router DRC violations        0
    antenna violations           0

The candidates were judged on their complete routes rather than at global
route, since the metal_eco stage routes the touched nets alone in about
80 s. A global-route estimate of the final edits gave +0.555 ns of setup
at slow, but -0.154 ns of hold at fast, because the held nets carry no
global route of their own to estimate from. Each candidate was timed as
sign-off times it: OpenROAD's extraction of the final DEF with sign-off's
rules and cut resistances, capacitance at 1.12 of nominal, the platform's
slow Liberty and the trainer_on constraints. The same script gave release 1.1's layout +0.2085, +0.2450
and +0.3129 ns on the three endpoints, as sign-off did. The candidates are
compared below.

========================================  ==============  ======================================
Candidate                                 Worst setup     Note
========================================  ==============  ======================================
Release 1.1                               +0.209 ns       three endpoints under +0.4 ns
Five edits, neighbours free               +0.509 ns       481 nets rerouted
Seven edits, neighbours free              +0.546 ns       an inverter pair for ``write_data[322]``
Six edits, nets held, Metal2 to Metal3    +0.516 ns       10 masks (old wires taken up)
Six edits, nets held                      +0.518 ns       10 masks, TopMetal1 among them
Five edits, nets held                     +0.518 ns       8 masks
Five edits and the scan buffers, held     +0.518 ns       10 masks, released
========================================  ==============  ======================================

3. Proof of a metal-only change
===============================

The whole run of section 4 rebuilt release 1.1's layout from the committed
scripts before the metal_eco stage. Its eco stage DEF has the SHA-256 sum
``865df42f0639ab8d1aad426e5d6e2b65d6d3a2bf6c9ae9404bbbfb75d445fb08``, the
sum of run 15's final DEF, which release 1.1 signed off. That DEF is the
start of the frozen table of ``signoff/link_trainer.toml``, which keeps
the base layers, pins, pin order, outline, ports and logic. The ``frozen``
check passed all six items with the figures below.

=====================  =====
Figure                 Value
=====================  =====
cells_added            0
cells_removed          0
cells_resized          0
cells_moved            0
nets_rerouted          33
=====================  =====

The sign-off command's ``equiv`` and ``rtl`` checks passed, and the
project's ``equivalence`` target found the routed netlist EQUIVALENT to the
RTL. It sets aside 1,862 cells whose outputs drive nothing, 14 fewer than
release 1.1's 1,876, and prints the 14 spare cells that now drive nets and
are compared. ``check-isolation`` lists the same 14 cells, each in the
switched group and driving it, and driven from it or, for the six cells at
the scan inputs, from a port. The run printed an empty driver domain for
those six, which commit f60e16a names as the port.

``check-masks`` compares release 1.1's GDS, merged from the eco stage's
DEF, with the final GDS layer by layer. The changed masks are Via1,
Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5, TopVia1 and TopMetal1.
Every layer below Metal1, Metal1 itself, TopVia2 and TopMetal2 are equal.
The five setup edits alone changed the eight masks up to Metal5 (build of
622a15e). TopVia1 and TopMetal1 come with the scan buffers: each of the six
scan port wires had one piece on TopMetal1 over the front-end SRAMs, which
goes with the old wire, and two of the new output nets cross there on
TopMetal1 again. No scan fix that moves these loads keeps those two masks. Its self-test moves one ``sg13g2_inv_1`` by one site in a copy of
the GDS, which changes Activ, GatPoly, Cont and pSD and fails the check.
The long new scan wires broke the antenna rule on five nets, which the
global route mended by six changes of layer, and the metal bridges of the
detailed route left none (section 2). DRC, LVS, antenna and the router's
DRC are clean (section 4).

4. Sign-off
===========

Release 1.2 was built and signed off by one whole ``make signoff
SIGNOFF_ARGS="-j 8 --record"`` from a clean checkout of commit cccb4e2,
standing beside the locked limits, with an empty build folder: synthesis,
every layout stage with the eco and metal_eco stages, the hand-off views,
the sign-off command and the 22 project targets. A CI run of 1,581 s
shared the machine from the run's 16th to its 42nd minute. The figures were recorded in
``runs/signoff.csv`` (commit 72a99b4). The sign-off command ended as
follows::

    PASS  frozen       6 of 6 items passed, 654 s
    OPEN  mutants      1 of 2 items passed, 2633 s
    SIGNOFF OPEN link_trainer (not signed off): 29 passed; open: mutants;
        not applicable: rebuilt, levels, faults, record

Every other check passed: lock, design, size, bench, coverage, equiv, rtl,
structure, crossings, gatesim, placement, macros, grid, routing, antenna,
power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc,
constrained, exceptions and goals. The mutant row is the listed one of
``signoff/pending`` (25 of 30 against 26, control 17 of 20), with the same
five survivors as releases 1.0 and 1.1.

The sign-off figures of the three releases are compared below.

==================================  ==================  ==================  ==================
Figure                              Release 1.0         Release 1.1         Release 1.2
==================================  ==================  ==================  ==================
Setup, slow, trainer_on / off       +0.505 ns           +0.209 ns           +0.518 ns
Setup, typical, trainer_on          +2.111 ns           +2.028 ns           +1.837 ns
Setup, fast, trainer_on             +2.634 ns           +2.556 ns           +2.418 ns
Hold, slow / typ. / fast,           +0.412 / +0.252 /   +0.434 / +0.255 /   +0.431 / +0.255 /
trainer_on                          +0.117 ns           +0.147 ns           +0.147 ns
Setup, scan_shift, slow / typ. /    +4.697 / +5.379 /   +4.720 / +5.388 /   +4.720 / +5.388 /
fast                                +5.740 ns           +5.743 ns           +5.743 ns
Hold, scan_shift, slow / typ. /     +0.434 / +0.258 /   +0.434 / +0.256 /   +0.432 / +0.256 /
fast                                +0.150 ns           +0.149 ns           +0.149 ns
Window drop VDD / VDD_TRN / VSS     0.63 / 0.58 /       0.52 / 0.48 /       0.52 / 0.48 /
                                    0.66 %              0.53 %              0.53 %
Window power                        181.2 mW            181.6 mW            181.7 mW
All busy, 1,024 cycles, VDD /       0.79 / 1.49 /       0.65 / 0.98 /       0.65 / 0.98 /
VDD_TRN / VSS                       1.54 %              1.03 %              1.03 %
All busy, 256 cycles, VDD /         not checked         0.65 / 1.51 /       0.65 / 1.51 /
VDD_TRN / VSS                                           1.49 %              1.49 %
Cell area                           2.036 mm2           2.063 mm2           2.063 mm2
Utilization                         63.1 %              63.7 %              63.7 %
Wire length                         8.826 m             8.920 m             8.920 m
Spare cells in use                  none placed         0                   14
Bench runs together                 45 s                12.5 s              16.2 s
Mutants, all / control              25 of 30, 17 of 20  25 of 30, 17 of 20  25 of 30, 17 of 20
Coverage, lines / branches          98.7 / 97.2 %       98.7 / 97.2 %       98.7 / 97.2 %
==================================  ==================  ==================  ==================

The worst path of each mode from ``build/signoff/worst_paths.txt`` is
given below.

===========  ======  ===========================================  ====================================  ========
Mode         Check   Start                                        End                                   Slack ns
===========  ======  ===========================================  ====================================  ========
trainer_on   setup   ``u_train_control.lane_bank[17]``            ``u_crossbar.write_data[322]``        +0.518
trainer_on   hold    ``g_bank[5].u_bank.write_data[18]``          ``g_bank[5].u_bank.u_macro``          +0.147
trainer_off  setup   ``u_train_control.lane_bank[17]``            ``u_crossbar.write_data[322]``        +0.518
trainer_off  hold    ``g_bank[5].u_bank.write_data[18]``          ``g_bank[5].u_bank.u_macro``          +0.147
scan_shift   setup   ``u_register_port.answer_error_hold_q``      ``u_register_port.reg_rdata_q[26]``   +4.720
scan_shift   hold    ``g_bank[1].u_bank.bist_write_data[24]``     ``g_bank[1].u_bank.write``            +0.149
===========  ======  ===========================================  ====================================  ========

The worst setup path is now a train-control write into the crossbar whose
``nand4_1`` spends 1.506 ns on its wire to the register, 9 ps under the
next endpoints. At the typical and fast corners the functional modes' worst
setup path is a scan input through its new spare cells (``scan_in[15]``
to chain 15), which the functional constraints time at 40 % of the core
clock although it carries no data there. No setup endpoint of any mode
lies under +0.5 ns at slow, against three in release 1.1.

The project targets of the same run are listed below.

==================================  ============================================================
Target                              Result
==================================  ============================================================
``check-floorplan`` and self-test   pass; 14,773 flops on 16 chains, 268 spare flops off them;
                                    farthest cells 169 and 146 um from a spare group
``check-scan`` and self-test        pass; chains 873, 840, 109, twelve of 997 and one of 987,
                                    chains 10 to 15 shifted through their new spare buffers
``check-reset-x`` and self-test     pass
``check-isolation`` and self-test   pass in 1,741 s; the 14 spare cells in use listed, all
                                    switched
``check-domains`` and self-test     pass
``check-clocks`` and self-test      pass in 543 and 240 s
``check-topmetal2`` and self-test   pass
``check-ir-allbusy`` and self-test  pass in 691 and 2,201 s; both cases under 2 %
``check-views`` and self-test       pass in 101 and 47 s; scan inputs within 12 ps of sign-off
``check-masks`` and self-test       pass in 230 and 704 s; ten masks changed, none below
                                    Metal1, Metal1 equal
``check-worst-paths-selftest``      pass
``equivalence``                     pass; EQUIVALENT with 1,862 cells that drive nothing set
                                    aside and the 14 spare cells in use compared
==================================  ============================================================

Excerpts of the reports of ``check-views`` and ``check-masks``::

    PASS sdc/trainer_on: ... setup 0.517 ns (0.518 at sign-off), hold 0.432 ns (0.431 at
         sign-off), 1862 open outputs without wires
    PASS timing/slow: every port group from -100 to +50 ps of sign-off's slack
    slow     scan_in   setup     0.803     0.801   +0.003
    Layer                      GDS  In    XOR polygons   XOR area (um2)   Texts  Changed  Held
    Activ.drawing            1/0    both             0         0.000000       0  no       yes
    Cont.drawing             6/0    both             0         0.000000       0  no       yes
    Metal1.drawing           8/0    both             0         0.000000       0  no       no
    Via1.drawing            19/0    both            27         0.866600       0  yes      no
    Metal2.drawing          10/0    both           161       159.382875       0  yes      no
    Metal5.drawing          67/0    both           273      3198.637200       0  yes      no
    TopMetal1.drawing      126/0    both            13       124.746600       0  yes      no
    check-masks: PASS in 206 s

5. Scan inputs in the hand-off views
====================================

In release 1.1's closing run ``check-views`` failed on one item: the chip
top, built from the block's LEF and slow timing view, gave the clk_core
scan inputs 0.929 ns of setup slack, against 1.035 ns at sign-off. That
figure is the setup check of ``scan_in[11]`` in trainer_on at the slow
corner, against clk_core (6.45 ns): the input delay is 2.58 ns, 40 % of the
period, from the mean clock arrival, and the path ends at the scan data pin
of ``g_bank[12].u_bank.rdata[8]``, the first flop of chain 11. In
trainer_on ``scan_en`` is held low, so the path carries no data.

The sign-off configuration's ``scan_*`` port rule had no modes, so it bound
40 % of the core clock in the functional modes as well, while its comment
names the shift clock. That was not its intent, since no tester drives the
scan ports while ``scan_en`` is low. Given ``modes = ["scan_shift"]``
alone, the sdc check fell to 26 of 30 items: the sign-off command wants a
budget for every port that has a delay, and the functional constraints
keep their scan port delays so that the scan data pins stay timed. The
functional modes now have an entry of their own with the same share. No
constraint, slack or figure changed with it.

The cause of the 106 ps lay in the design. ``scan_in[10]`` to ``[15]`` had
no buffer at the pin: their first cells were repeaters that the
timing-driven placement put 1.0 to 2.1 mm from the west edge, before port
buffers were inserted, and the port buffer step leaves a port that already
has a buffer. Sign-off times the neighbour's ``buf_4`` and the port wire
(1.45 mm for ``scan_in[11]``, 2.9 kohm and 0.246 pF at slow) as one RC
stage. The timing view can only give the wire as a lumped pin capacitance
(0.2481 pF) and its delay inside the check arc, computed from a step at
the pin. The terms of ``scan_in[11]`` at slow are given below.

==============================================  =========  =========  ========
Term                                            Sign-off   Chip top   Effect
==============================================  =========  =========  ========
Budget reference, late arrival                  2.699 ns   2.640 ns   +58 ps
Driver and port wire to the first cell          0.496 ns   0.288 +    -79 ps
                                                           0.287 ns
First cell and the slew at its input            0.704 ns   0.737 ns   -33 ps
Capture clock latency, early                    2.514 ns   2.462 ns   -52 ps
Slack                                           1.035 ns   0.929 ns   -106 ps
==============================================  =========  =========  ========

The clock terms net +6 ps, so the latency to the chains' first flops is not
the cause. The lumped pin capacitance, with the wire's delay counted again
inside the arc, costs 79 ps, and the slew index of the setup table 33 ps
more. The port wire is the root of both. Each of the six long-wire pins
read 35 to 118 ps pessimistic for setup and 62 to 150 ps optimistic for
hold at slow (``scan_in[13]``, not ``[11]``, was the worst), and every
buffered scan input read within 11 ps. The check compares the worst port
of each group, so it showed only ``scan_in[11]``, and none of the hold
optimism, since the buffered ``scan_in[2]`` set the group's hold figure on
both sides. No pin capacitance that describes the block brings such a pin
inside both limits: 0.2481 pF gave -106 / +116 ps and 0.09 pF, the
``buf_4``'s effective load, +115 / -63 ps.

The fix is in the design's metal. Six spare edits of section 2 give each of
the six inputs a buffer 190 to 634 um from its pin. With views rebuilt from
the metal_eco layout, the chip top reads the scan inputs as follows,
against a sign-off timing run of the same layout
(``signoff run ... --only timing,frozen,routing,antenna,lvs``).

==========  ========  ==========  ==========  ==========
Corner      Check     Chip top    Sign-off    Difference
==========  ========  ==========  ==========  ==========
slow        setup     0.803 ns    0.801 ns    +3 ps
slow        hold      0.545 ns    0.534 ns    +12 ps
typ         setup     1.839 ns    1.837 ns    +2 ps
typ         hold      0.315 ns    0.308 ns    +7 ps
fast        setup     2.418 ns    2.418 ns    0 ps
fast        hold      0.194 ns    0.190 ns    +4 ps
==========  ========  ==========  ==========  ==========

The scan inputs' setup slack in trainer_on fell from 1.035 to 0.801 ns with
the buffers' delay. The flow left the six pins without a port buffer
because the timing-driven placement buffered them first. An all-layer
change would insert port buffers ahead of that placement, which also
leaves ``rst_core_n`` without one today.

The project checks ended ``22 passed, 0 failed``, with no listed miss, and
``make signoff`` exited with 0.

The release run, ``signoff run signoff/link_trainer.toml --release -j 8``
with its own output folder on the same build, ended in SIGNOFF FAIL on the
mutant row alone, with 30 checks passing, ``frozen``, the lock and the
record among them (22 of 22 figures equal).

6. Time
=======

The whole ``make signoff`` took 10,399 s at 8 cores, against 8,026 s for
release 1.1. The machine was shared with the CI run and, for its last
hundred minutes, with the release run. The flow to GDS took 7 minutes, the
metal_eco stage 80 s of it. The longest parts were the mutant check
(2,633 s), the all-busy self-test (2,201 s), the isolation check
(1,741 s) and the mask comparison's self-test (704 s). The release run took
2,618 s, and CI (``bash .ci/run`` from a fresh clone of cccb4e2 with an
empty home folder) passed its 25 steps in 1,581 s.
