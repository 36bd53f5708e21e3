.. ---------------------------------------------------------------------------
.. 08-west-column-straps.rst : TopMetal1 pair up the west column
.. ---------------------------------------------------------------------------

==================================
Run 08: west column TopMetal1 pair
==================================

1. Cause
========

A whole sign-off run on the layout of run 06 (4,300 x 1,075 um die,
179.5 mW in the workload's window) failed the static drop on VDD::

    drop/VDD      1.7283 % (at most 1.6), 20.7 mV at rebuffer15616 (23.97, 491.567)
    drop/VDD_TRN  0.5515 % (at most 1.6), 6.62 mV at clkbuf_leaf_1397__000707_
    drop/VSS      0.97992 % (at most 1.6), 11.8 mV at u_always_on.u_register_port.reg_rdata_q[0]$_DFF_PP0_ (18.183, 495.482)

The voltage map placed both worst points in the west column. VDD had
dropped 6.5 to 8 mV where the column meets the bands, and the drop grew
evenly up the column to 20.7 mV at its middle. The column is fed only from
the bands, since the nearest VDD pad lies about 400 um east of it across
the switched region. The always-on grid's Metal4 pitch of 60 um left the
80 um column one VDD strap of 2 um (two for VSS), and with a single VDD
strap the grid dropped the column's VDD Metal5 straps, so that strap
carried all 1.4 mA of the column over 500 um.

2. Fix
======

The always-on grid now draws a TopMetal1 pair up the west column, 10 um
wide, VSS at core x 20 and VDD at core x 50, over the full core height.
Both reach the band straps at their ends and the column's Metal5 straps of
their rail through 73 TopVia1 arrays each. The Metal5 VDD straps of the
column are now kept, and the strap pair runs at a twentieth of the
Metal4 strap's resistance. No other strap, pad or routing setting was
changed, and the west pins on Metal3 keep their tracks.

3. Result
=========

The layout was rebuilt from floorplan to finish in the outline of run 07
and signed off on grid, power, IR, slack, electrical, routing and
placement::

    PASS  grid         9 of 9 items passed, 86 s
    PASS  power        4 of 4 items passed, 409 s
    PASS  ir           3 of 3 items passed, 538 s
    PASS  electrical   28 of 28 items passed, 627 s
    PASS  slack        60 of 60 items passed, 629 s
    PASS  routing      6 of 6 items passed, 668 s
    drop/VDD      0.60033 % (at most 1.6), 7.2 mV at u_always_on.u_register_port.core_write_data_q[22]$_DFFE_PN0P_ (81.652, 680.891)
    drop/VDD_TRN  0.57725 % (at most 1.6), 6.93 mV at clkbuf_leaf_1116__000707_ (2722.06, 204.611)
    drop/VSS      0.65042 % (at most 1.6), 7.81 mV at u_trainer.g_bank[12].u_bank.u_macro_27368 (2687.01, 200.205)

The figures are listed below beside those of the failing run. That run
had the former die, so the power and wire figures are not the same layout.

==================================  ===================  ====================
Figure                              Run 06, whole run    Run 08
==================================  ===================  ====================
Die                                 4,300 x 1,075        4,435.2 x 1,126.44
Power in the window                 179.5 mW             182.8 mW
VDD drop                            1.73 %, 20.7 mV      0.60 %, 7.2 mV
VSS drop                            0.98 %, 11.8 mV      0.65 %, 7.8 mV
VDD_TRN drop                        0.55 %, 6.6 mV       0.58 %, 6.9 mV
Worst VDD drop in the west column   20.7 mV              7.2 mV
Worst VSS drop in the west column   11.8 mV              6.1 mV
Sign-off setup WNS, slow            +0.49 ns             +0.51 ns
Sign-off hold WNS, fast             +0.109 ns            +0.062 ns
Pins over slew / load limits        0 / 0                0 / 0
Router DRC                          0                    0
TopMetal1 wire length               81,891 um            95,807 um
==================================  ===================  ====================

The worst VDD point is still in the column, now on its east edge, but
6.0 to 6.2 mV of its 7.2 mV are already lost where the column meets the
bands, on the way from the pads along the bands' Metal5 straps. VSS now peaks under a south bank in the switched
region. The flow's own figures on extracted wires were +0.31 ns setup and
+0.018 ns hold, and the last global route left 109 tracks over on 109 gcell
edges with no edge short of tracks. The floorplan check passes.

4. Not checked
==============

Antenna, DRC and LVS were not run on this layout, nor the domain check of
the layout checks. The flow's hold margin of 0.018 ns on extracted wires
is thinner than sign-off's 0.062 ns and than run 07's 0.059 ns.

5. Worst paths
==============

The sign-off reports of this run are still on disk. The worst path of each
mode is listed below, setup at the slow corner and hold at the fast corner.
trainer_off gave the same paths and slacks as trainer_on. Names leave out
the top unit and the register's cell suffix, and each stage delay includes
the wire into the cell, as the reports give it.

=================  =========================================  ==================================================  ========  ==================================
Path               Start                                      End                                                 Slack ns  Largest stages, ns
=================  =========================================  ==================================================  ========  ==================================
Setup, trainer_on  ``u_bist_north.copy_expected[4]``          ``g_bank[0].u_bank.bist_fail``                      +0.510    ``_097930_`` (inv_1) 1.82
                                                                                                                            clock to output (sdfrbpq_1) 1.44
                                                                                                                            ``_135579_`` (and4_2) 0.57
Hold, trainer_on   ``g_capture[3].u_capture_ram.address[3]``  ``g_capture[3].u_capture_ram.u_macro`` (A_ADDR[3])  +0.062    ``hold39912`` (dlygate4sd2_1) 0.13
                                                                                                                            clock to output (sdfrbpq_1) 0.13
Setup, scan_shift  ``u_power_control.switched_reset_q``       ``u_register_port.u_switched_reset_sync.meta_q``    +4.498    ``max_length28923`` (buf_4) 0.43
                                                                                                                            ``max_length28922`` (buf_4) 0.39
                                                                                                                            clock to output (sdfrbpq_1) 0.38
Hold, scan_shift   ``u_train_control.restart_line[1]``        ``u_train_control.issue_plan[13]``                  +0.131    clock to output (sdfrbpq_1) 0.13
=================  =========================================  ==================================================  ========  ==================================

The setup path runs from the north memory test's expected-data register to
the compare of ``g_bank[0]``. The register, of drive 1, drives six loads and
255 fF with a 1.60 ns edge, and the inverter of drive 1 behind it drives six
loads and 201 fF in 1.82 ns. Both edges are within the slew limit. A
stronger register or a buffer of drive 4 at its output is the next step on
it. The hold path is the capture SRAM address input of run 07 at the same
slack, and the next step on it is still a margin of its own for SRAM inputs
in the last hold repair. The scan_shift paths are the switched reset's
bridge crossing and a scan connection in the train control, with margin, and
nothing was planned on them.
