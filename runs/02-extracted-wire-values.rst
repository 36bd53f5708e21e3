.. ---------------------------------------------------------------------------
.. 02-extracted-wire-values.rst : wire values fitted to extraction, repair margins
.. ---------------------------------------------------------------------------

=================================
Run 02: wire values and margins
=================================

1. Cause
========

Run 01 met timing by the flow's estimate and missed it by 2.06 ns at
sign-off. The flow took its wire values from the technology LEF
(``set_wire_rc -layer Metal3``), which gives 0.092 fF/um. On the same routed
layout the rcx extraction of sign-off reads about 0.22 fF/um at the slow
corner, so every long net was estimated at 0.41 of its capacitance and a
quarter to a sixth of its wire delay. Repair then left drive-1 buffers on
4 mm nets, such as the memory test address below.

::

    rebuffer8797/X      (sg13g2_buf_1)  160 fF  slew 1.01 ns  0.81 ns
    max_length21175/X   (sg13g2_buf_1)  195 fF  slew 1.23 ns  1.23 ns
    ...
    g_bank[15].u_bank.bist_address[5]/D                         -2.06 ns

2. Fit
======

The extracted capacitance and the resistance summed over each net's
resistors were fitted by least squares to the routed length on each layer
and the count of cuts on each via layer, over 51,567 nets of 30 um and
longer. The fit is listed below, with the slow corner's 1.12 on the
capacitance.

==========  ================  ================
Layer       Capacitance       Resistance
==========  ================  ================
Metal2      0.153 fF/um       0.44 ohm/um
Metal3      0.206 fF/um       0.44 ohm/um
Metal4      0.197 fF/um       0.44 ohm/um
Metal5      0.213 fF/um       0.44 ohm/um
TopMetal1   0.132 fF/um       0.01 ohm/um
Via1-Via4   -                 20 ohm a cut
==========  ================  ================

The placement estimate takes one value for all signal nets, and the
global-route estimate takes the layers' values with 0.87 of the capacitance,
because global routes ran 15% longer than the detailed ones. The
resistances carry the cuts that the estimates leave out. The agreement on
the 5,201 nets longer than 300 um of the routed run 01 layout is given below.

=========================  ===============  =============================
Estimate                   Capacitance      Wire delay (521 nets)
=========================  ===============  =============================
Placement, LEF values      0.41             about 0.2 (single nets)
Placement, fitted          0.99             0.98
Global routes, fitted      1.00             0.93
=========================  ===============  =============================

Single nets still differ by up to 30% either way. The fast corner takes
0.786 of the capacitance, the ratio of sign-off's 0.88 to 1.12. The finish
stage now extracts with the same rules and cut resistances and reports
slack on the extracted wires of both corners.

3. Repair
=========

Design repair keeps 20% of each slew and load limit in hand at placement,
after the clock tree and, new, on the global routes, because sign-off also
checks the typical and fast corners. Setup repair aims 0.05 ns past zero.

4. Result
=========

The run and sign-off are compared with run 01 below. Sign-off ran slack
and electrical only.

==================================  =============  =============
Figure                              Run 01         Run 02
==================================  =============  =============
Flow setup WNS, global routes       +0.58 ns       +0.08 ns
Flow setup WNS, extracted           -              +0.24 ns
Sign-off setup WNS                  -2.06 ns       +0.33 ns
Sign-off failing setup endpoints    1,107          0
Sign-off recovery                   -0.008 ns      met
Sign-off hold WNS                   +0.092 ns      +0.069 ns
Pins over slew / load limits        49 / 15        0 / 0
Ports without a buffer              not counted    924
Cell area, utilization              2.84 mm2, 63%  2.92 mm2, 65%
==================================  =============  =============

The flow's extracted slack lies 0.09 ns under sign-off's. Setup of the
former failing groups now passes on the netlist of run 01, with the memory
test address at +0.24 ns, crossbar write data at +0.31 ns, returned data
at +0.55 ns, scan_out at +0.73 ns and the switched reset's recovery at
+1.80 ns.

5. Failed or not checked
========================

The electrical check failed on 924 ports that met logic with no buffer
between (run 03). The flow's lowest hold slack on extracted wires, +0.014
ns, was an output hold at the slow corner, against the 0.1 ns repaired on
global routes. Only slack and electrical were run at sign-off, on the
netlist of run 01 rather than the RTL with its new register stages.

6. Worst paths
==============

The sign-off reports of this run (slack and electrical) are still on disk.
The worst path of each mode is listed below, setup at the slow corner and
hold at the fast corner. trainer_off gave the same paths and slacks as
trainer_on. Names leave out the top unit and the register's cell suffix, and
each stage delay includes the wire into the cell, as the reports give it.

=================  =======================================  ================================================  ========  ==================================
Path               Start                                    End                                               Slack ns  Largest stages, ns
=================  =======================================  ================================================  ========  ==================================
Setup, trainer_on  ``g_lane[0].u_lane.result[14]``          ``u_crossbar.write_data[134]``                    +0.330    ``_172230_`` (nand4_1) 1.08
                                                                                                                        ``rebuffer20854`` (inv_2) 0.95
                                                                                                                        ``rebuffer20856`` (inv_1) 0.95
Hold, trainer_on   ``g_bank[5].u_bank.write_data[8]``       ``g_bank[5].u_bank.u_macro`` (A_DIN[8])           +0.069    clock to output (sdfrbpq_2) 0.15
                                                                                                                        ``hold35342`` (dlygate4sd1_1) 0.09
Setup, scan_shift  ``u_power_control.switched_reset_q``     ``u_register_port.u_switched_reset_sync.meta_q``  +4.916    clock to output (sdfrbpq_1) 0.37
                                                                                                                        ``max_length26653`` (buf_4) 0.31
                                                                                                                        ``max_length26654`` (buf_16) 0.28
Hold, scan_shift   ``g_bank[6].u_bank.bist_write_data[3]``  ``g_lane[5].u_lane.product_high[14]``             +0.100    clock to output (sdfrbpq_1) 0.14
=================  =======================================  ================================================  ========  ==================================

The setup path carries a lane result to the crossbar's write data. An
inverter of drive 2 drives 361 fF of wire with a 1.15 ns edge, and the last
gate, a nand4 of drive 1, drives 65 fF with a 1.19 ns edge. A stronger
driver on that wire and a larger last gate are the next step on this path.
The hold path ends at an SRAM data input behind one delay cell, and the next
step on it was a wider hold margin on the global routes (run 05). The
scan_shift setup path is the switched reset's crossing into the register
clock, bounded to one core period, and the scan_shift hold path is a direct
scan connection. Both pass with margin, and nothing was planned on them.
