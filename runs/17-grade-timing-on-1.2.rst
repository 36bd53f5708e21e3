.. ---------------------------------------------------------------------------
.. 17-grade-timing-on-1.2.rst : release 1.2's layout timed at 5.80 ns
.. ---------------------------------------------------------------------------

==================================================
Run 17: release 1.2's layout at the 5.80 ns grade
==================================================

1. Run
======

Release 1.2 is signed off at a clk_core period of 6.45 ns with +0.518 ns
of setup slack at the slow corner. The 172 MHz grade of release 2.0 needs
5.80 ns, which the constraints of commit 29b4dff set. Release 1.2's final
DEF was timed at 5.80 ns without any change to its layout, to find which
paths lose the 0.65 ns and where their fix lies.

The timing was made as sign-off makes it: OpenROAD's extraction of the
final DEF with the platform's rcx rules at nominal, sign-off's cut
resistances, capacitance at 1.12 of nominal (slow corner, maximum RC), the
slow Liberty and each mode's constraints with the clock tree built. The
DEF was extracted once and the SPEF was reused for every run. Each run
listed every setup endpoint with negative slack, one slack for each
endpoint, with no limit on the path count. With the constraints of release
1.2 the same script gave +0.518 ns, as sign-off did, so the script and
sign-off agree.

Two revisions of the standard cell Liberty were used. Revision 0.1.3 is
the open flow platform's copy, which sign-off reads. Revision 0.1.4 is the
PDK's own, which the layout flow reads (``flow/settings.tcl``). The SRAM
Liberty is the PDK's in both. Each run took about 5 minutes at 4 threads,
most of it in reading the DEF and the SPEF, and the one extraction about 2
minutes.

The script is a scratch file and is not committed. It reads the
technology, cell and SRAM LEF and the DEF, sets the cut resistances,
extracts and scales the capacitance unit of the SPEF, reads the Liberty,
sources the mode's SDC from ``constraints/`` and writes the failing
endpoints with their start points and a per-point dump of each path
(arrival, cell and pin place).

2. Setup at 5.80 ns
===================

The failing setup endpoints and the total negative slack at the slow
corner are given below for each mode and Liberty revision.

===========  =======  =========  =========  =========
Mode         Liberty  Endpoints  WNS ns     TNS ns
===========  =======  =========  =========  =========
trainer_on   0.1.3    34         -0.132     -1.767
trainer_off  0.1.3    34         -0.132     -1.767
scan_shift   0.1.3    0          +4.070     0.0
trainer_on   0.1.4    435        -0.328     -38.995
trainer_off  0.1.4    435        -0.328     -38.995
scan_shift   0.1.4    0          +4.010     0.0
===========  =======  =========  =========  =========

The two functional modes fail at the same endpoints with the same slack,
since isolation in trainer_off clamps only the trainer's outputs and every
failing path lies inside the trainer. The scan_shift mode runs both clocks
at 40 ns. Its worst path is the register bridge's answer word
(``answer_error_hold_q`` to ``reg_rdata_q[26]``), bounded by one core
period, which lost exactly the 0.65 ns against release 1.2's +4.720 ns.

Sign-off's own Liberty, revision 0.1.3, leaves 34 endpoints, all within
0.14 ns. The flow's revision 0.1.4 leaves 435, and the worst path loses
another 0.196 ns (section 4). Hold was not timed, because no hold check
depends on the clk_core period.

3. Failing endpoints by cause
=============================

Each failing endpoint was assigned to a group by its start and end points
and their units in the RTL. The groups are listed below for trainer_on,
with trainer_off equal. The logic depth counts the cells between the
launching register and the endpoint.

===========================  ======================  ======================  ======================  =========
Group                        0.1.3: count, worst,    0.1.4: count, worst,    Typical path            Fix
                             TNS ns                  TNS ns
===========================  ======================  ======================  ======================  =========
Lane partial products        27, -0.124, -1.261      344, -0.328, -32.824    19 to 37 cells (median  RTL
                                                                             25), wires 0.03 ns
Lane accumulate              0                       39, -0.132, -2.264      22 to 31 cells, 48-bit  RTL
                                                                             carry chain
Lane results to crossbar     1, -0.111, -0.111       2, -0.186, -0.238       7 cells, 1.32 mm wire,  floorplan
                                                                             0.59 ns of wire
Crossbar return wires        0                       1, -0.052, -0.052       6 cells, ``inv_1`` on   flow
                                                                             0.36 mm
Pivot unit                   0                       37, -0.137, -2.780      21 to 30 cells, wires   RTL
                                                                             under 0.15 mm
Pivot broadcast              0                       0                       none failing            none
Train control                2, -0.132, -0.235       3, -0.232, -0.470       10 cells, four          flow
                                                                             ``buf_1`` in series
SRAM pins                    4, -0.109, -0.160       5, -0.138, -0.274       register 2.5 mm from    floorplan,
                                                                             its SRAM; read access   flow
SNR estimator                0                       3, -0.031, -0.072       22 to 27 cells          RTL
Bank test compare            0                       1, -0.020, -0.020       9 cells, 0.68 mm        flow
Ports                        0                       0                       none failing            none
===========================  ======================  ======================  ======================  =========

The typical path of each group is described below with sign-off's revision
0.1.3, except where the group fails under 0.1.4 alone. The cell delay is
counted from the launching register's output, and the wire delay is the
sum of the net arcs.

The multiplier stage of each lane (``operand_*`` and ``multiplier`` to
``product_low`` and ``product_high``) forms two 24 by 12 bit products in
one cycle. The 344 paths failing under 0.1.4 hold 19 to 37 cells, with a
median of 25, and a median of 0.03 ns of wire delay. The worst, lane 10's
``operand_result[7]`` to ``product_high[23]``, has 22 cells with 4.66 ns
of cell delay and 0.09 ns of wire delay. Its longest wire (786 um) is
driven by a ``buf_2`` that takes 0.44 ns, because the register lies 0.78
mm east of its multiplier. Lane 6 has the same with an 862 um wire. Lane
11's ``operand_op[1]`` paths have 27 cells with no wire over 97 um and
still fail, so a stronger driver on the long wires would mend lanes 10 and
6 alone. The fix lies in the RTL, with narrower arrays or a further stage.

Under 0.1.4, 39 paths of the lanes' two 48-bit additions fail: 33 from
``product_*`` into ``addend``, 5 into ``accumulator`` and 1 into
``result``. They hold 22 to 31 cells. The worst, lane 3's
``addend_negate`` to ``accumulator[47]``, holds 23 cells, almost all of
them ``a21oi`` of a ripple carry, with 0.02 ns of wire, since the
subtraction's carry-in enters at the low end of the sum. The fix lies in
the RTL (a faster adder, or the negation moved into the addend stage).

Of the lane results sent to the crossbar, lane 0's ``result[13]`` reaches
the crossbar's ``write_data[61]`` through 7 cells with 3.82 ns of cell
delay and 0.59 ns of wire delay. An ``inv_4`` drives a 1.32 mm wire to an
``inv_1`` at the crossbar, which then takes 0.75 ns, and an ``and4_1`` and
a ``buf_1`` take 0.91 and 0.62 ns on their loads of 136 and 119 fF. The
lane sits at x = 1,767 um, the crossbar's select cells near x = 3,060 um
and the register at x = 2,511 um. The fix lies in the floorplan (lane 0
nearer the crossbar), with stronger repeaters in the flow as the fallback.

Of the crossbar's return wires, bank 12's ``rdata[19]`` to
``returned[235]`` fails under 0.1.4 by 0.052 ns through 6 cells. An
``inv_1`` drives 0.36 mm of wire to a second ``inv_1``, which drives the
return multiplexer, and the two take 0.90 and 1.30 ns. An ``a22oi_1`` then
takes 1.04 ns on its load. The cells are weak for their loads, so the fix
lies in the flow (sizing).

Under 0.1.4, 37 paths inside the pivot unit fail, from ``square`` and
``seed_s8`` to the registers of the Newton correction and step
(``error_*``, ``step_*`` and ``square_low``). They hold 21 to 30 cells and
no wire over 146 um. The worst holds 28 cells and 0.02 ns of wire. The fix
lies in the RTL, a multiplication split across the stages that the unit
already has. The broadcast registers (``bcast_*``) to the lanes have no
failing path.

The train control's lane select registers (``lane_bank`` and ``lane_req``)
steer the crossbar's write data. The worst path, ``lane_bank[17]`` to
``write_data[322]``, has 10 cells with 4.18 ns of cell delay and 0.06 ns
of wire delay. Four ``buf_1`` in series take 1.33 ns to fan the select
out, and the last ``nand4_1`` takes 1.51 ns to drive a 0.33 mm wire to the
register. Under 0.1.4 a third path, the cycle counter ``cycle_count`` to
``cycles[30]``, fails by 0.047 ns with 19 cells. The fix of the select
paths lies in the flow (buffer tree and sizing).

At the SRAM pins, the vector store's ``write_data[14]`` register is placed
at x = 2,755 um while the vector store SRAM is at x = 265 um. Its path to
``A_DIN[14]`` has four weak repeaters (``inv_1``, ``buf_1``, ``inv_1``,
``buf_2``) on 2.5 mm of wire and 3.92 ns of cell delay, after a
clock-to-output of 1.33 ns into 230 fF. The fix lies in the floorplan,
with the register beside its SRAM. The other SRAM endpoints are read data
of bank 4 (and, under 0.1.4, of capture SRAM 2) into its ``rdata``
register. The SRAM's access takes 5.42 ns, the path adds two cells of 0.18
ns, and the SRAM's clock arrives only 0.16 ns before the register's. The
fix lies in the flow, an earlier clock at the SRAM.

Under 0.1.4 three paths of the SNR estimator's squares and sums with 22 to
27 cells fail by at most 0.031 ns (RTL), and bank 14's test compare with 9
cells and a 0.68 mm wire by 0.020 ns (flow).

Most of the total negative slack lies in the lanes' multipliers, which the
layout cannot mend. Under 0.1.4 the RTL groups carry 37.9 of the 39.0 ns.

4. Liberty revisions
====================

The flow's final stage reads +0.272 ns of setup at 6.45 ns on release 1.2,
sign-off +0.518 ns. The two Liberty revisions were compared on every cell
that the design uses (54 cells with timing arcs). Their timing tables
agree closely, as shown below.

=========================  ==========  ==========  ======================  ======================
Tables                     Compared    Differ      Largest, mid-table      Largest, any entry
=========================  ==========  ==========  ======================  ======================
cell_rise, cell_fall       366         68          0.022 % (``nor4_2``)    0.23 % (``a21oi_2``)
rise and fall transition   366         68          0.32 % (``nand4_1``)    0.49 % (``a22oi_1``)
=========================  ==========  ==========  ======================  ======================

The mid-table point is the fourth index of each axis, a slew of 0.329 ns
and a load of 64.8 fF. The 44 setup, hold, recovery and removal tables of
the used cells are equal.

The difference lies in the input pin capacitance. Revision 0.1.3 gives
each input a single rise and fall value, with a range of zero width.
Revision 0.1.4 keeps the same nominal values and adds
``rise_capacitance_range`` and ``fall_capacitance_range`` with real
widths, and the timer takes the upper end of the range for setup. The
largest changes of the used inputs are listed below.

====================  =====  =======  ==============  ==============  =======
Cell                  Pin    Used     0.1.3 fF        0.1.4 upper fF  Change
====================  =====  =======  ==============  ==============  =======
``xnor2_1``           A      6,117    5.247           6.327           +20.6 %
``xor2_1``            A      3,991    5.412           6.476           +19.7 %
``mux2_1``            S      148      4.705           5.587           +18.8 %
``xnor2_1``           B      6,117    4.818           5.562           +15.4 %
``inv_16``            A      37       41.982          48.499          +15.5 %
``o21ai_1``           A2     8,517    3.287           3.739           +13.7 %
``a22oi_1``           B1     16,364   2.957           3.354           +13.4 %
``nor2_1``            A      7,332    2.853           3.209           +12.5 %
``nand2_1``           B      8,949    2.882           3.239           +12.4 %
``buf_4``             A      2,838    3.629           3.792           +4.5 %
``sdfrbpq_1``         RESET  14,464   4.831           5.007           +3.6 %
====================  =====  =======  ==============  ==============  =======

Every used input of a logic cell grows by 2.8 to 20.6 %, and most by 11 to
14 %. The antenna diode's grows by 63 %, on 17 cells. Each net's load
grows by the sum over its pins, so a stage with many loads and little wire
slows most.

The worst multiplier path, lane 10's ``operand_result[7]`` to
``product_high[23]``, was timed at 6.45 ns with both revisions on the same
SPEF. Each stage below includes the wire into it. Loads are in fF and
delays in ps.

=====================  ==========  =======  =======  =======  =======  =======
Stage                  Cell        Load     Load     Delay    Delay    Change
                                   0.1.3    0.1.4    0.1.3    0.1.4
=====================  ==========  =======  =======  =======  =======  =======
``operand_result[7]``  sdfrbpq_1       3.9      4.1    346.9    349.0     +2.1
``rebuffer7669``       buf_2         178.2    178.5    437.6    438.6     +1.0
``_145557_``           a22oi_1         5.8      6.5    357.0    365.5     +8.5
``_145558_``           inv_2          28.1     30.3    161.0    171.2    +10.2
``_145559_``           inv_2          41.3     43.5    172.3    183.8    +11.5
``_145563_``           inv_1          27.9     29.5    224.5    237.3    +12.8
``_146450_``           a221oi_1        6.4      7.1    313.0    327.3    +14.3
``_146471_``           nor2b_1         7.8      8.2    135.6    142.0     +6.4
``_146472_``           nand2b_1        9.0      9.6    193.4    200.0     +6.6
``_146473_``           xnor2_1        13.4     14.6    247.7    259.0    +11.3
``_160075_``           a21o_1          6.6      7.2    261.5    269.5     +8.0
``_168716_``           nor2_1          6.9      7.4    129.2    135.5     +6.3
``_168718_``           nand2b_1        5.6      6.3    155.3    161.4     +6.1
``_175058_``           xnor2_1         6.5      6.9    161.8    166.3     +4.5
``_175103_``           or2_1          11.6     12.6    192.7    200.0     +7.3
``_175105_``           nand2_1         9.4     10.9    139.8    154.3    +14.5
``_175350_``           or4_1           7.4      8.0    380.3    389.4     +9.1
``_175362_``           nor2_1          3.7      3.8    108.3    111.0     +2.7
``_179863_``           a21o_2         42.0     43.4    287.3    292.2     +4.9
``_179864_``           inv_2          15.0     15.9    108.4    113.0     +4.6
``remap42393``         o21ai_1         9.8     10.7    213.3    224.4    +11.1
``_180005_``           a21oi_1         6.5      7.1    179.5    188.4     +8.9
``_180006_``           xnor2_1         3.9      4.1    182.6    186.6     +4.0
Data path                                             5089.0   5265.7   +176.7
=====================  ==========  =======  =======  =======  =======  =======

The data path grows by 177 ps, 1 to 14.5 ps a stage, with the largest
increase on stages whose loads are logic inputs (``a221oi_1``,
``nand2_1``, ``inv_1``, ``inv_2`` with six and eight loads, ``xnor2_1``).
The ``buf_2`` on the 786 um wire gains only 1 ps. The launch clock arrives
24 ps later, and the capture side loses 3 ps (27 ps less latency, 25 ps
more reconvergence credit). The slack falls from +0.526 to +0.322 ns, 204
ps. Over the design the worst setup falls from +0.518 to +0.322 ns.

The remaining 50 ps come from the flow's own extraction. The flow's
``final_slow.spef``, timed in OpenROAD with revision 0.1.4 and the flow's
two corners, gives +0.272 ns, the flow's figure, on the same path. Its
total capacitance is 2.2 % above sign-off's over all nets, with a median
ratio of 1.00 on nets above 50 fF. It adds 2 to 5 ps to most stages of the
path, 51 ps in all, while the launch and capture clocks both arrive about
20 ps later and cancel. The wire values of ``flow/settings.tcl`` are used
only before the routes are extracted and play no part in either figure.
The split is summarized below.

===================================================  ==========  ==========
Timing of release 1.2 at 6.45 ns                     Worst       Multiplier
                                                     setup ns    path ns
===================================================  ==========  ==========
Sign-off extraction, Liberty 0.1.3 (sign-off)        +0.518      +0.526
Sign-off extraction, Liberty 0.1.4                   +0.322      +0.322
Flow extraction, Liberty 0.1.4 (flow's final stage)  +0.272      +0.272
===================================================  ==========  ==========

The flow therefore closes setup against a Liberty about 0.2 ns more
pessimistic on the multiplier than the one sign-off reads. Since every
used input's upper capacitance in 0.1.4 is at least its 0.1.3 value, the
flow's revision is the pessimistic one for setup on data paths, and its
lower ends make it the optimistic one for hold. Which revision release 2.0
should be signed off with is not settled here.

5. Not checked
==============

Hold was not timed at any corner. The typical and fast corners were not
timed at 5.80 ns. The fix categories follow from the paths' structure and
were not tried on the layout. The capacitance ranges were shown to be the
cause by the stage-by-stage timing and the table comparison, not by a run
with the ranges taken out of the file.
