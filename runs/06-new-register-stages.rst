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
