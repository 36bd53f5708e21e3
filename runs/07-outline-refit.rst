.. ---------------------------------------------------------------------------
.. 07-outline-refit.rst : outline refitted to 63 percent at RTL freeze
.. ---------------------------------------------------------------------------

===========================
Run 07: outline refitted
===========================

1. Cause
========

Run 06 closed slack and electrical at sign-off, but its 4,300 x 1,075 um die
had been sized from the unit estimates of the specification, and the frozen
RTL placed at 68 % against the specification's 63 %. Run 06 placed
2.016 mm2 of cells and 1.039 mm2 of SRAM over a core of 4.497 mm2.

2. Fix
======

The core was sized from that area at 63 % and 4:1, and rounded up to
292 rows of 9,198 sites (4,415.04 x 1,103.76 um). The die adds three rows
and 21 sites on each side and is 4,435.20 x 1,126.44 um, 4.996 mm2. The
derivation is given in the Floorplan document, section 1.

The regions, bands, bank rows, front-end column, tap pin spans and west pin
span are now derived in the settings from the die size, the band height,
the west column width and the gaps, in place of typed coordinates. The
supply pads and TopMetal1 straps already followed the die width, so their
sites moved to x_k = 443.52 + 887.04 k um at y_c = 563.22 um, and the
VDD_TRN and VSS strap pitch became 110.88 um. The floorplan check now holds
the placement to 63 % over the rows' bounding box, and its doctored case
breaks that rule too. The finish also draws ``final.png``.

The netlist was synthesized afresh from the frozen RTL and is the one of
run 06, 107,328 cells and 14,773 registers. No timing setting was changed.

3. Result
=========

Sign-off ran placement, slack and electrical on a snapshot of the finish::

    PASS  placement    3 of 3 items passed, 26 s
    PASS  electrical   28 of 28 items passed, 786 s
    PASS  slack        60 of 60 items passed, 788 s
    figures: die_area_um2=4.996e+06 core_area_um2=4.8731e+06 cell_area_um2=2.0189e+06
             period_ns=6.45 setup_slack_ns=0.061572 hold_slack_ns=0.062544

Its figures and the flow's are listed below beside those of run 06.

==================================  ===============  ====================
Figure                              Run 06           Run 07
==================================  ===============  ====================
Die                                 4,300 x 1,075    4,435.2 x 1,126.44
Core (rows)                         4,279.68 x       4,415.04 x
                                    1,050.84         1,103.76
Cell area, sign-off                 2.016 mm2        2.019 mm2
Utilization, sign-off               67.9 %           62.8 %
Flow setup WNS, placement           -4.40 ns         -1.82 ns
Flow setup WNS, global routes       +0.19 ns         +0.04 ns
Flow setup WNS, extracted           +0.44 ns         +0.007 ns
Flow hold WNS, extracted            +0.067 ns        +0.059 ns
Sign-off setup WNS, slow            +0.49 ns         +0.062 ns
Sign-off hold WNS, fast             +0.109 ns        +0.063 ns
Pins over slew / load limits        0 / 0            0 / 0
Wire length                         8.78 m           9.14 m
Router DRC                          0                0
Flow run time                       4.5 min          6.4 min
Sign-off run time                   8.2 min          13.2 min
==================================  ===============  ====================

The flow's stages took 3, 3, 22, 124, 120 and 86 s from floorplan to
finish. Sign-off shared the machine with a whole sign-off run of run 06, so
its time is not comparable.

The setup slack fell by 0.43 ns. The worst path at sign-off now runs from
the read register ``g_bank[1].u_bank.rdata[6]`` to the crossbar's
``returned[246]``. In the flow's report 4.2 ns of it lie in four repair
buffers of drive 1 on the wire from the north bank row to the crossbar::

    0.32    3.10 ^ u_trainer.g_bank[1].u_bank.rdata[6]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
    0.96    4.06 ^ rebuffer5949/X (sg13g2_buf_1)
    1.17    5.23 ^ max_length29156/X (sg13g2_buf_1)
    0.81    6.04 ^ rebuffer33001/X (sg13g2_buf_1)
    1.22    7.26 ^ rebuffer25296/X (sg13g2_buf_1)

The worst hold path runs into the address pins of ``g_capture[3]`` at the
fast corner.

4. Not checked
==============

Only placement, slack and electrical were run at sign-off. The domain
check of the layout checks still holds the switched region of the former
outline and rejects this layout on its region (100, 54, 4415.2, 1072.44)
against (100, 54, 4280, 1021) um. The setup and hold margins are thinner
than those of run 06, and no repair was tried for the bank read paths.

5. Worst paths
==============

The sign-off reports of this run (placement, slack and electrical) are still
on disk. The worst path of each mode is listed below, setup at the slow
corner and hold at the fast corner. trainer_off gave the same paths and
slacks as trainer_on. Names leave out the top unit and the register's cell
suffix, and each stage delay includes the wire into the cell, as the reports
give it.

=================  =========================================  ==================================================  ========  ==================================
Path               Start                                      End                                                 Slack ns  Largest stages, ns
=================  =========================================  ==================================================  ========  ==================================
Setup, trainer_on  ``g_bank[1].u_bank.rdata[6]``              ``u_crossbar.returned[246]``                        +0.062    ``rebuffer25296`` (buf_1) 1.20
                                                                                                                            ``max_length29156`` (buf_1) 1.18
                                                                                                                            ``rebuffer5949`` (buf_1) 0.96
Hold, trainer_on   ``g_capture[3].u_capture_ram.address[6]``  ``g_capture[3].u_capture_ram.u_macro`` (A_ADDR[6])  +0.062    ``hold38638`` (dlygate4sd2_1) 0.14
                                                                                                                            clock to output (sdfrbpq_1) 0.13
Setup, scan_shift  ``u_power_control.switched_reset_q``       ``u_register_port.u_switched_reset_sync.meta_q``    +4.635    clock to output (sdfrbpq_1) 0.38
                                                                                                                            ``max_length28923`` (buf_4) 0.38
                                                                                                                            ``max_length28922`` (buf_4) 0.34
Hold, scan_shift   ``g_lane[6].u_lane.operand_samples[24]``   ``g_lane[6].u_lane.operand_op[1]``                  +0.125    clock to output (sdfrbpq_1) 0.16
=================  =========================================  ==================================================  ========  ==================================

Sign-off times the setup path of section 3 a little apart from the flow. Its
four drive-1 buffers drive 94 to 226 fF with edges up to 1.44 ns and take
4.1 ns, and the a22oi of the crossbar behind them adds 0.87 ns. The next
step on it is to drive the run from the north bank row with stronger cells,
so that no buffer of drive 1 carries the long wire. The hold path ends at a
capture SRAM's address input behind one delay cell and is as thin as the
setup path. A margin of its own for the SRAM inputs in the last hold repair
is the next step on it. The scan_shift paths are the switched reset's bridge
crossing and a scan connection in a lane, with margin, and nothing was
planned on them.
