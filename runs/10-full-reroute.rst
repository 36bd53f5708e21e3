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

5. Worst paths
==============

The worst path of each mode at sign-off is listed below, setup at the slow
corner and hold at the fast corner, from the table that ``make worst-paths``
prints from the sign-off output. Names leave out the top unit and the
register's cell suffix, and each stage delay includes the wire into the
cell, as the reports give it. trainer_off has the same paths and slacks as
trainer_on.

===========  =====  =======================================  ========================================  ========  ================================
Mode         Check  Start                                    End                                       Slack ns  Largest stages, ns
===========  =====  =======================================  ========================================  ========  ================================
trainer_on   setup  ``g_capture[2].u_capture_ram.u_macro``   ``g_capture[2].u_capture_ram.rdata[13]``  +0.503    SRAM clock to A_DOUT[13] 5.43
                                                                                                                 ``_111588_`` (a22oi_1) 0.11
                                                                                                                 ``_111589_`` (inv_1) 0.10
trainer_on   hold   ``g_bank[6].u_bank.write_data[19]``      ``g_bank[6].u_bank.u_macro`` (A_DIN[19])  +0.089    clock to output (sdfrbpq_1) 0.17
                                                                                                                 ``rebuffer6710`` (buf_1) 0.08
trainer_off  setup  ``g_capture[2].u_capture_ram.u_macro``   ``g_capture[2].u_capture_ram.rdata[13]``  +0.503    SRAM clock to A_DOUT[13] 5.43
                                                                                                                 ``_111588_`` (a22oi_1) 0.11
                                                                                                                 ``_111589_`` (inv_1) 0.10
trainer_off  hold   ``g_bank[6].u_bank.write_data[19]``      ``g_bank[6].u_bank.u_macro`` (A_DIN[19])  +0.089    clock to output (sdfrbpq_1) 0.17
                                                                                                                 ``rebuffer6710`` (buf_1) 0.08
scan_shift   setup  ``u_register_port.answer_error_hold_q``  ``u_register_port.reg_rdata_q[31]``       +4.702    clock to output (sdfrbpq_1) 0.34
                                                                                                                 ``_151205_`` (and2_2) 0.23
                                                                                                                 ``_115571_`` (nand3_1) 0.16
scan_shift   hold   ``scan_in[4]`` (port)                    ``u_pilot_generator.tx_state[4]`` (SCD)   +0.104    ``input25079`` (buf_1) 0.10
===========  =====  =======================================  ========================================  ========  ================================

The paths were traced again with OpenROAD on the routed layout of this run,
with sign-off's extracted parasitics and Liberty files, which give the same
slacks to 0.1 ps, to split each stage into cell and wire. With the flow's
own extraction and the kit's newer standard-cell Liberty (revision 0.1.4,
against 0.1.3 at sign-off) the worst setup slack of trainer_on is +0.358 ns,
on a lane multiplier path.

The setup path of trainer_on and trainer_off is the read of the capture SRAM
of ``g_capture[2]`` into its own read register. The SRAM's clock to output
takes 5.43 ns of the 6.45 ns period and the read multiplexer, an a22oi and
an inverter of drive 1, 0.21 ns, while its three wires take 1 ps together.
The 128 capture read registers have +0.50 to +0.79 ns. Nothing is left to
gain on the wiring, so the next step on them would be useful skew, a clock
later by up to 0.2 ns at these registers, which their hold slack of +0.27 ns
at the fast corner allows.

The hold path of the same two modes is the write data of ``g_bank[6]`` into
its SRAM: 0.17 ns of clock to output and one repair buffer of drive 1 (0.07
ns), with 5 ps on the two wires, against the SRAM's hold time of 0.32 ns. A
hold margin of its own for the SRAM inputs in the last repair is the next
step on it, as on the capture address inputs of runs 07 and 08.

In scan_shift the setup path is the register bridge crossing from
``answer_error_hold_q`` to the register port's read data, bounded to one
core period. Its data path takes 1.40 ns, about 20 ps of it on wires, and
with 4.7 ns in hand nothing is planned on it. The hold path runs from the
port ``scan_in[4]`` through its input buffer (0.10 ns, with 8 ps of wire) to
the scan input of ``tx_state[4]`` in the pilot generator, with an input
delay of 0 ns. A delay cell behind the port buffer is the step to take if
the tester's hold budget at the scan inputs is given.

Run 07 found bank read data reaching the crossbar through four repair
buffers of drive 1. In this layout every one of the 336 data inputs of
``u_crossbar.returned`` has its worst path from a bank read register, and
the worst of them runs from ``g_bank[7].u_bank.rdata[13]`` to
``returned[301]`` at +0.658 ns. Its stages are listed below, the crossbar's
four gates in one line.

==============================  =================  =======  =======  ==========
Stage                           Cell               Load fF  Cell ns  Wire in ns
==============================  =================  =======  =======  ==========
``g_bank[7].u_bank.rdata[13]``  sdfrbpq_1          25       0.44     -
``rebuffer19816``               inv_4              409      0.39     0.002
``rebuffer19815``               inv_1              175      1.20     0.299
``rebuffer6747``                buf_1              128      0.80     0.047
``_117842_`` to ``_136179_``    a22oi_1, nand4_1,  6 to 32  1.82     0.039
                                nor2_1, nand4_1
==============================  =================  =======  =======  ==========

An inverter of drive 4 now takes the long wire from the bank row (409 fF,
0.39 ns in the cell and 0.30 ns on the wire), and the drive-1 cells sit
where the read data fans out into the crossbar's multiplexers: an inverter
drives six loads in 1.20 ns and a buffer five in 0.80 ns. The path is
compared with the worst of run 07 below, with the delays of the three repair
cells including the wire into each.

================================  =============================  ==============================
Figure                            Run 07                         Run 10
================================  =============================  ==============================
Worst bank-to-crossbar slack      +0.062 ns                      +0.658 ns
Its read register                 ``g_bank[1].u_bank.rdata[6]``  ``g_bank[7].u_bank.rdata[13]``
Repair cells before the crossbar  4 x buf_1                      inv_4, inv_1, buf_1
Their delay with wires            4.14 ns                        2.74 ns
Largest load and its driver       226 fF, buf_1                  409 fF, inv_4
================================  =============================  ==============================

Over all 336 paths the chain between the read register and the crossbar's
first gate holds two to six buffers and inverters, four on half of them. Its
largest load is driven by a cell of drive 2 on 238 paths and of drive 4 on
22, and still by a cell of drive 1 on 76. The figures of all 336 paths are
listed below.

=============================  =========  =========  =========
Figure (336 paths)             Least      Median     Most
=============================  =========  =========  =========
Setup slack, slow              +0.658 ns  +1.466 ns  +2.086 ns
Register to crossbar input     3.64 ns    4.27 ns    5.04 ns
Repair chain with its wires    1.97 ns    2.85 ns    3.94 ns
Wire delay on the path         0.06 ns    0.21 ns    0.53 ns
Repair cells in the chain      2          4          6
Cells of drive 1 in the chain  0          3          5
Largest load in the chain      111 fF     236 fF     409 fF
=============================  =========  =========  =========

The drive-1 cells left on these wires are the next step on them. Sizing the
fan-out inverter and buffer of the worst path to drive 4 was tried in
OpenROAD on the same database, without placement or extraction: the path
through them then had +1.83 ns, and ``returned[301]`` +0.822 ns from
``g_bank[6]``. These paths pass, so setup repair does not size them, and the
change was not made in the layout.
