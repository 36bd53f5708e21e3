.. ---------------------------------------------------------------------------
.. 05-routed-hold-margin.rst : wider hold margin before detailed routing
.. ---------------------------------------------------------------------------

==============================
Run 05: hold margin on routes
==============================

1. Cause
========

Run 04 repaired hold to 0.1 ns on the global routes, and the extracted
wires of the finished layout left +0.025 ns at the fast corner, into the
SRAMs of ``g_bank[14]`` and ``g_bank[6]``. The slack that was lost differed
from path to path, so no wire value could take it back.

2. Fix
======

The hold repair after global routing aims at 0.15 ns. The repair after the
clock tree keeps 0.1 ns. It added 1,502 hold buffers, 0.2% of the cell area.

3. Result
=========

The flow's extracted figures and sign-off's (slack and electrical, all
three modes and corners) are listed below with those of run 01.

==================================  ===============  ===============
Figure                              Run 01           Run 05
==================================  ===============  ===============
Flow setup WNS, global routes       +0.58 ns         +0.08 ns
Flow setup WNS, extracted           -                +0.08 ns
Flow hold WNS, extracted            -                +0.099 ns
Sign-off setup WNS, slow            -2.06 ns         +0.17 ns
Sign-off failing setup endpoints    1,107            0
Sign-off recovery, slow             -0.008 ns        +0.58 ns
Sign-off output setup, slow         -0.035 ns        +0.91 ns
Sign-off hold WNS, fast             +0.092 ns        +0.111 ns
Sign-off output hold, fast          -                +0.157 ns
Pins over slew / load limits        49 / 15          0 / 0
Ports without a buffer              -                0
Cell area, utilization              2.84 mm2, 63%    2.95 mm2, 66%
Router DRC                          0                0
Flow run time                       about 4 min      about 4.5 min
Sign-off run time                   -                7.8 min
==================================  ===============  ===============

Sign-off passed slack (60 items) and electrical (28 items). The flow's
extracted setup slack lies 0.09 ns under sign-off's and its hold slack
0.012 ns under. The worst setup path now runs from the read register of
``g_bank[15]`` to ``u_memory_bist.result[15]``, and the worst recovery path
from ``switched_reset_q`` to ``g_bank[15]``.

4. Not checked
==============

The layout was made from the netlist of run 01, before the RTL's new
register stages. Setup slack moves by about 0.25 ns between runs with the
same settings. Only slack and electrical were run at sign-off, and the
other checks (clocks, drc, lvs, antenna and the rest) were not repeated on
this layout.

5. Worst paths
==============

The sign-off reports of this run (slack and electrical) are still on disk.
The worst path of each mode is listed below, setup at the slow corner and
hold at the fast corner. trainer_off gave the same paths and slacks as
trainer_on. Names leave out the top unit and the register's cell suffix, and
each stage delay includes the wire into the cell, as the reports give it.

=================  ====================================  ================================================  ========  ================================
Path               Start                                 End                                               Slack ns  Largest stages, ns
=================  ====================================  ================================================  ========  ================================
Setup, trainer_on  ``g_bank[15].u_bank.rdata[7]``        ``u_memory_bist.result[15]``                      +0.173    ``rebuffer5065`` (buf_1) 1.13
                                                                                                                     ``rebuffer33703`` (buf_2) 1.06
                                                                                                                     ``rebuffer22539`` (buf_1) 0.96
Hold, trainer_on   ``g_bank[13].u_bank.write_data[15]``  ``g_bank[13].u_bank.u_macro`` (A_DIN[15])         +0.111    clock to output (sdfrbpq_1) 0.15
                                                                                                                     ``rebuffer4778`` (buf_1) 0.07
                                                                                                                     ``hold36063`` (buf_1) 0.05
Setup, scan_shift  ``u_power_control.switched_reset_q``  ``u_register_port.u_switched_reset_sync.meta_q``  +4.995    clock to output (sdfrbpq_1) 0.39
                                                                                                                     ``load_slew31331`` (buf_8) 0.30
                                                                                                                     ``_110297_`` (inv_1) 0.26
Hold, scan_shift   ``u_tap_store.fb_tap_q[592]``         ``u_tap_store.fb_tap_q[595]``                     +0.124    clock to output (sdfrbpq_1) 0.15
                                                                                                                     ``hold40884`` (buf_1) 0.05
=================  ====================================  ================================================  ========  ================================

The setup path is the bank read data to the memory test of run 03 again. The
read register of drive 1 drives 127 fF itself (0.90 ns), and three repair
buffers, two of drive 1, take 3.2 ns. The next step on it was the RTL of run
06, which repeats the memory test bundle and its fail return beside each
memory group, so that the compare sits near the banks. The hold path into
the SRAM of ``g_bank[13]`` now has two hold buffers and passes with the
wider margin. The scan_shift paths are the switched reset's bridge crossing
and a scan connection in the tap store, both with margin, and nothing was
planned on them.
