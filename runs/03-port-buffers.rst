.. ---------------------------------------------------------------------------
.. 03-port-buffers.rst : a buffer at every port before design repair
.. ---------------------------------------------------------------------------

=========================
Run 03: port buffers
=========================

1. Cause
========

Sign-off's electrical check of run 02 failed on 924 ports that met logic
with no buffer between, as below. In run 01 hold buffers had stood in front
of most tap outputs, and with the fitted wire values hold repair no longer
needed them.

::

    fail port_buffers: 924 ports meet logic with no buffer or pad between:
        fb_tap[100], fb_tap[101], fb_tap[102], fb_tap[103], fb_tap[104] and 919 more

    - fb_tap[100] ( PIN fb_tap[100] ) ( _151099_ A2 )
        ( u_always_on.u_tap_store.fb_tap_q[100] Q ) ( u_always_on.u_tap_store.fb_tap_q[92] SCD )

2. Fix
======

``buffer_ports`` now runs after global placement, ahead of design repair.
It put 93 buffers on inputs and 1,599 on outputs. The three ports under
case analysis in trainer_on (``scan_en``, ``test_mode``, ``pwr_iso_en``),
which it leaves out, get an ``sg13g2_buf_4`` each by ``insert_buffer``.

3. Result
=========

The figures of run 02 and run 03 are compared below.

==================================  =============  =============
Figure                              Run 02         Run 03
==================================  =============  =============
Flow setup WNS, global routes       +0.08 ns       +0.06 ns
Flow setup WNS, extracted           +0.24 ns       +0.33 ns
Flow hold WNS, extracted            +0.014 ns      +0.070 ns
Sign-off setup WNS                  +0.33 ns       +0.41 ns
Sign-off hold WNS                   +0.069 ns      +0.078 ns
Ports without a buffer              924            1
Cell area, utilization              2.92 mm2, 65%  2.93 mm2, 65%
Flow run time                       3.5 min        5.0 min
==================================  =============  =============

The flow's extracted setup slack lies 0.08 ns under sign-off's and its hold
slack 0.008 ns under. The lowest hold slack is at the SRAM inputs at the
fast corner, from a margin of 0.1 ns on global routes.

4. Failed or not checked
========================

One port still failed: setup repair after the clock tree had moved the
synchronizer's first stage onto the net of ``rst_trn_n``, past its buffer.
Run 04 keeps the port nets untouched. Only slack and electrical were run at
sign-off.

5. Worst paths
==============

The sign-off reports of this run (slack and electrical) are still on disk.
The worst path of each mode is listed below, setup at the slow corner and
hold at the fast corner. trainer_off gave the same paths and slacks as
trainer_on. Names leave out the top unit and the register's cell suffix, and
each stage delay includes the wire into the cell, as the reports give it.

=================  ========================================  =============================================  ========  ==================================
Path               Start                                     End                                            Slack ns  Largest stages, ns
=================  ========================================  =============================================  ========  ==================================
Setup, trainer_on  ``g_bank[14].u_bank.rdata[17]``           ``u_memory_bist.result[14]``                   +0.411    ``rebuffer24721`` (buf_1) 0.96
                                                                                                                      ``rebuffer4833`` (buf_1) 0.91
                                                                                                                      ``max_length28496`` (buf_2) 0.74
Hold, trainer_on   ``g_bank[8].u_bank.bist_write_data[15]``  ``g_bank[8].u_bank.u_macro`` (A_BIST_DIN[15])  +0.078    clock to output (sdfrbpq_1) 0.14
                                                                                                                      ``hold37044`` (dlygate4sd2_1) 0.13
Setup, scan_shift  ``u_register_port.answer_error_hold_q``   ``u_register_port.reg_rdata_q[18]``            +5.023    clock to output (sdfrbpq_1) 0.35
                                                                                                                      ``_160605_`` (a221oi_1) 0.23
                                                                                                                      ``_146917_`` (and3_2) 0.19
Hold, scan_shift   ``g_bank[9].u_bank.bist_write_data[5]``   ``g_bank[9].u_bank.bist_write_data[7]``        +0.098    clock to output (sdfrbpq_1) 0.13
=================  ========================================  =============================================  ========  ==================================

The setup path carries bank read data to the memory test's compare. Four
repair buffers, two of drive 1 and two of drive 2, each drive 130 to 210 fF
and take 3.2 ns together. The next step on it was the RTL of run 06, which
repeats the memory test bundle and its fail return beside each memory group,
so that the compare no longer waits for the long read wire. The hold path
ends at an SRAM test data input behind one delay cell, and the scan_shift
paths are a bridge crossing and a direct scan connection with margin.
Nothing more was planned on those three.
