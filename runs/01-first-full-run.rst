.. ---------------------------------------------------------------------------
.. 01-first-full-run.rst : first routed layout against sign-off timing
.. ---------------------------------------------------------------------------

======================
Run 01: first full run
======================

1. Result
=========

The flow reached a routed GDS with no router DRC in about four minutes,
and its own route report gave a setup slack of +0.58 ns. Sign-off timed the
same layout on extracted wires and found it far from closed. The figures
of the two are compared below.

=============================  ===============  ===============================
Figure                         Flow (route)     Sign-off, trainer_on
=============================  ===============  ===============================
Setup WNS, slow                +0.58 ns         -2.06 ns
Failing setup endpoints        0                1,107
Setup TNS, slow                0.00 ns          -710.5 ns
Recovery, slow                 not reported     -0.008 ns (2 endpoints)
Output scan_out[12], slow      met              -0.035 ns
Hold WNS                       +0.10 ns         +0.092 ns (fast)
Pins over the slew limit       not reported     49 (worst 2.98 ns, limit 2.51)
Pins over the load limit       not reported     15 (worst 659 fF, limit 600)
=============================  ===============  ===============================

2. Failing paths
================

The failing setup endpoints fall into the groups below.

==================================  ====================  =====
Start                               End                   Count
==================================  ====================  =====
pivot broadcast                     lanes                 274
memory_bist                         bank wrappers         211
train_control, byte_receiver        tap store             385
lane result                         crossbar write_data   92
bank rdata                          crossbar returned     41
==================================  ====================  =====

The worst path runs from ``u_memory_bist.bist_addr[5]`` to the address
register of ``g_bank[15]``, through six buffers of drive 1 that each carry
about 190 fF and pass an edge of 1.2 ns. The recovery path runs from
``switched_reset_q`` through a string of 27 buffers that timing repair had
added one behind the other.

3. Not checked
==============

The flow did not report slew or load limits at the route stage, and it timed
the slow corner only for setup.

4. Worst paths
==============

The sign-off reports of this run are still on disk. The worst path of each
mode is listed below, setup at the slow corner and hold at the fast corner.
trainer_off gave the same paths and slacks as trainer_on. Names leave out
the top unit and the register's cell suffix, and each stage delay includes
the wire into the cell, as the reports give it.

=================  =======================================  =====================================  ========  ================================
Path               Start                                    End                                    Slack ns  Largest stages, ns
=================  =======================================  =====================================  ========  ================================
Setup, trainer_on  ``u_memory_bist.bist_addr[5]``           ``g_bank[15].u_bank.bist_address[5]``  -2.063    ``max_length21888`` (buf_1) 1.32
                                                                                                             ``rebuffer8800`` (buf_1) 1.28
                                                                                                             ``max_length21889`` (buf_1) 1.25
Hold, trainer_on   ``g_bank[8].u_bank.write_data[1]``       ``g_bank[12].u_bank.write_data[0]``    +0.092    clock to output (sdfrbpq_1) 0.15
Setup, scan_shift  ``u_register_port.answer_error_hold_q``  ``u_register_port.reg_rdata_q[18]``    +4.867    clock to output (sdfrbpq_1) 0.40
                                                                                                             ``_160605_`` (a221oi_1) 0.23
                                                                                                             ``_146917_`` (and3_2) 0.22
Hold, scan_shift   ``g_bank[8].u_bank.write_data[1]``       ``g_bank[12].u_bank.write_data[0]``    +0.092    clock to output (sdfrbpq_1) 0.15
=================  =======================================  =====================================  ========  ================================

The setup path is the memory test address of section 2, through six buffers
of drive 1 that each drive 160 to 200 fF with edges of 1.0 to 1.3 ns. The
next step on it was to fit the flow's wire values to the extraction, so that
repair sizes these buffers (run 02). The hold path runs from one bank
wrapper's register into the scan input of the next with no cell between, and
rests on the clock-to-output delay alone. The scan_shift setup path is a
register bridge crossing, bounded to one core period, with 4.9 ns in hand.
Nothing was planned on these three.
