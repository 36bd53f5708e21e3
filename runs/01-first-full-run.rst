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
