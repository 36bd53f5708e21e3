.. ---------------------------------------------------------------------------
.. 04-port-nets.rst : port nets kept untouched, hold read on extracted wires
.. ---------------------------------------------------------------------------

=======================
Run 04: port nets
=======================

1. Cause
========

In run 03 one port failed sign-off's port check. After global placement
``rst_trn_n`` drove only its buffer, and after the clock tree the first
stage of its synchronizer stood on the port's own net, as below.

::

    place:  - rst_trn_n ( PIN rst_trn_n ) ( rebuffer3946 A )
    cts:    - rst_trn_n ( PIN rst_trn_n ) ( rebuffer3946 A )
              ( u_always_on.u_power_control.u_trainer_reset_sync_a.meta_q D )

2. Fix
======

The nets of all ports but the clocks are set dont_touch once their buffers
are in, so that no repair moves a load onto them or takes their buffer out.

3. Result
=========

Every port now meets a buffer first in the routed DEF. The flow's own
figures are compared with run 03 below. The run was not taken to sign-off.

==================================  =============  =============
Figure                              Run 03         Run 04
==================================  =============  =============
Flow setup WNS, global routes       +0.06 ns       +0.08 ns
Flow setup WNS, extracted           +0.33 ns       +0.11 ns
Flow hold WNS, global routes        +0.100 ns      +0.100 ns
Flow hold WNS, extracted            +0.070 ns      +0.025 ns
Cell area, utilization              2.93 mm2, 65%  2.95 mm2, 66%
==================================  =============  =============

The lowest hold slacks on extracted wires were into the SRAMs of
``g_bank[14]`` and ``g_bank[6]`` at the fast corner, from the wrappers'
write-data registers. They had been repaired to 0.1 ns on global routes and
lost up to 0.07 ns on the extracted wires. Run 05 raises the margin of the
last hold repair before detailed routing to 0.15 ns.

4. Not checked
==============

Sign-off was not run on this layout, since its extracted hold slack was
already below the 0.05 ns wanted.

5. Worst paths
==============

No sign-off was run on this layout, so there are no sign-off reports and no
worst paths by mode. The only surviving figures are the flow's own, given in
section 3 and in the table of runs: +0.11 ns of setup slack and +0.025 ns of
hold slack on extracted wires. The record names the lowest hold slacks, into
the SRAMs of ``g_bank[14]`` and ``g_bank[6]`` at the fast corner from the
wrappers' write-data registers, but not their stages, and the worst setup
path was not recorded. Run 05 widened the margin of the last hold repair,
which these paths had lost on the extracted wires.
