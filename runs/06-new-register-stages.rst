.. ---------------------------------------------------------------------------
.. 06-new-register-stages.rst : layout of the RTL with its new register stages
.. ---------------------------------------------------------------------------

=================================
Run 06: RTL with register stages
=================================

1. Design
=========

The RTL at commit 179876e registers the pivot broadcast in each lane,
repeats the memory test bundle beside each memory group and registers each
tap store write port once. Synthesis gave 107,328 cells, 14,773 of them
registers, against 105,767 cells before. The flow ran with the settings of
run 05 and no other change.

2. Result
=========

The flow's figures and sign-off's (slack and electrical) are listed below
beside those of run 05.

==================================  ===============  ===============
Figure                              Run 05           Run 06
==================================  ===============  ===============
Flow setup WNS, placement           -1.61 ns         -4.40 ns
Flow setup WNS, global routes       +0.08 ns         +0.19 ns
Flow setup WNS, extracted           +0.08 ns         +0.44 ns
Flow hold WNS, extracted            +0.099 ns        +0.067 ns
Sign-off setup WNS, slow            +0.17 ns         +0.49 ns
Sign-off recovery, slow             +0.58 ns         +1.17 ns
Sign-off output setup, slow         +0.91 ns         +1.02 ns
Sign-off hold WNS, fast             +0.111 ns        +0.109 ns
Sign-off output hold, fast          +0.157 ns        +0.158 ns
Pins over slew / load limits        0 / 0            0 / 0
Cell area, utilization              2.95 mm2, 66%    3.05 mm2, 68%
Router DRC                          0                0
Flow run time                       4.2 min          4.5 min
Sign-off run time                   7.8 min          8.2 min
==================================  ===============  ===============

The worst setup path at sign-off now runs from ``g_lane[0].result[4]`` to
crossbar write data. In the flow's extracted timing the crossbar write
data has +0.46 ns and the returned data +0.66 ns.

3. Not checked
==============

Only slack and electrical were run at sign-off. The flow's extracted setup
slack lies 0.05 ns under sign-off's and its hold slack 0.04 ns under, the
lowest being output hold of the feed-forward taps at the fast corner.

4. Worst paths
==============

The sign-off reports of this run are still on disk, both those of the slack
and electrical run and those of the whole run that run 08 starts from, which
timed the same layout with the same result. The worst path of each mode is
listed below, setup at the slow corner and hold at the fast corner.
trainer_off gave the same paths and slacks as trainer_on. Names leave out
the top unit and the register's cell suffix, and each stage delay includes
the wire into the cell, as the reports give it.

=================  =======================================  =======================================  ========  ================================
Path               Start                                    End                                      Slack ns  Largest stages, ns
=================  =======================================  =======================================  ========  ================================
Setup, trainer_on  ``g_lane[0].u_lane.result[4]``           ``u_crossbar.write_data[244]``           +0.494    ``_158231_`` (nand4_1) 1.31
                                                                                                               ``rebuffer19608`` (inv_1) 0.99
                                                                                                               ``rebuffer19604`` (inv_2) 0.89
Hold, trainer_on   ``g_bank[3].u_bank.write_data[5]``       ``g_bank[3].u_bank.u_macro`` (A_DIN[5])  +0.109    clock to output (sdfrbpq_1) 0.17
                                                                                                               ``rebuffer6107`` (buf_1) 0.08
Setup, scan_shift  ``u_register_port.answer_error_hold_q``  ``u_register_port.reg_rdata_q[18]``      +4.726    clock to output (sdfrbpq_1) 0.34
                                                                                                               ``_151112_`` (a221oi_1) 0.25
                                                                                                               ``rebuffer31635`` (buf_4) 0.21
Hold, scan_shift   ``u_pivot.square_low[0]``                ``u_pivot.square[2]``                    +0.126    clock to output (sdfrbpq_1) 0.14
=================  =======================================  =======================================  ========  ================================

The setup path is the lane result to the crossbar's write data of run 02. An
inverter of drive 2 drives 376 fF with a 1.19 ns edge, and the last two
gates, an and4 and a nand4 of drive 1, drive 98 and 67 fF and take 2.0 ns.
Sizing those two gates is the next step on it. The hold path ends at an SRAM
data input behind one repair buffer. The scan_shift paths are a bridge
crossing and a scan connection in the pivot unit, with margin. Nothing was
planned on those three.
