.. ---------------------------------------------------------------------------
.. 21-release-2.1-gating.rst : release 2.1, clock gating at 5.80 ns
.. ---------------------------------------------------------------------------

=====================================================
Run 21: release 2.1, clock gating at 5.80 ns
=====================================================

1. Run
======

Release 2.1 gates the clocks of idle units at the 172 MHz grade, with the
outline, pins and pin order of release 2.0.1 and the same value at every
port in every cycle (Link Trainer Specification, section 6.5). Run 20 gave
the baseline. This record gives the two layouts of the gated RTL and the
whole ``make signoff`` from a clean checkout of commit 9949e63 with
``--record``.

Both layouts were taken from synthesis through the finish stage at six
threads in about 10 minutes, and timed by ``signoff run ... --only`` with
the timing, clock, electrical, power and IR checks, each in its own output
folder.

======  ====================================  ================  ==================  ================================
Layout  Change                                Sign-off setup /  Window power        Failed at sign-off
                                              hold ns           (mW)
======  ====================================  ================  ==================  ================================
a       gated RTL, gates placed at the        +0.108 / +0.123   151.6               SRAM clock slew at banks 12 to
        centre of their flops                                                       14 (0.83 ns, limit 0.595); port
                                                                                    skew 0.543 ns (limit 0.5)
b       tree buffers that drive several       +0.214 / +0.090   152.1               none
        SRAM clocks sized to buf_8
c       RTL freeze a3da520: tap store gates   +0.203 / +0.146   150.9               none (the whole run)
        held open in reset by a flop, status
        copy ungated (section 2.3)
======  ====================================  ================  ==================  ================================

Layout c is the whole run's. Layouts a and b were made on the RTL before
the changes of section 2.3 and are not kept.

2. Causes and fixes
===================

2.1 SRAM clock slew
-------------------

The clock tree stage moves each SRAM's clock pin up the tree while its
inputs have 0.5 ns more slack than its read paths (Floorplan, section 9).
With the gated tree several SRAMs landed on one ``sg13g2_buf_2``: one drove
the clocks of banks 12 to 14, whose slew reached 0.83 ns at the slow corner
against the SRAM's 0.595 ns.

.. code-block:: text

   fail slew/trainer_on/slow_1p08V_125C: 6 pins over; worst
     u_trainer.g_bank[14].u_bank.u_macro/A_CLK 0.833 ns (at most 0.5952)
   fail port_skew/trainer_on/slow_1p08V_125C/clk_core: 0.54331 ns (at most
     0.5), u_trainer.g_bank[13].u_bank.bist_address[2]$_DFF_PP0_/CLK at
     3.612, mean 3.069

The slow clock also delayed bank 14's read data to the worst path of the
layout (+0.108 ns) and the bank's BIST address register, a port register of
a scan chain, to 0.54 ns behind the mean. The stage now sizes every tree
buffer that drives more than one SRAM clock to ``sg13g2_buf_8`` (six in
layout b). Setup rose to +0.214 ns, and slew and port skew passed (port
skew 0.344 ns).

2.2 Domain check
----------------

``check-domains`` failed on layout b: the isolation synchronizer's first
stage in the north band got a leaf buffer of its own, and the check took
that buffer and the one above it as switched cells. The check treats a
cell that reads ``pwr_iso_en`` as a clamp and did not seed the walk from a
clamp's clock pin. It does now, and passes on layout b.

2.3 Reset used as logic
-----------------------

The first whole run, on commit 1280c9e, was stopped when the sign-off
crossing check failed in both functional modes:

.. code-block:: text

   FAIL  crossings    10 of 12 items passed
     fail unlisted/trainer_on: 1859 crossings with no [[crossing]] entry:
       rst_core_n (asynchronous) to
       u_always_on.u_tap_store.u_ff_half_gate.u_cell.GATE (clk_core)

The tap store's half and tap gates and the status copy's gate opened on
the inverted reset, so that their flops saw clock edges in reset. Used as
logic, ``rst_core_n`` reached the 98 tap store enables without its
synchronizer, and synthesis had merged the inverter into the reset trees
of power control and the bridge, whose reset pins then read the port
beside the synchronizer's output (an ``a21o`` of both). The open state is
now held by a flop with an asynchronous set on the free-running clock
(commit 9daaf20), so no reset pin is logic. That flop keeps the gates open
for the first edge after the reset too, where the taps took a bundle that
had seen no edge in reset, and the ``resets`` run with a random start
failed (a tap changed before the first pass, core cycle 11). The bundle
gates now open in reset as well (commit 5d1b18b), and the twelve runs pass
again.

The status copy's gate of the register port was held open the same way,
and the register port's proof against release 2.0.1 then found a
difference in 2 s: the copy took the status hold on the first clk_reg edge
after the port reset, one edge ahead of the handshake. A gate that opens
in reset there either uses the reset as logic or loads early, so the copy
went back to the free-running clock with its hold mux (commit a3da520, the
RTL freeze of release 2.1), and the port is proved equal again (pdr, 89 s).
A run started on commit 44501c1 was stopped in its clock tree stage by a
stray kill and then set aside for this change, and the whole run was
started again on commit 9949e63.

3. Power
========

The window's power by kind is listed below against release 2.0.1 (run 20),
from ``make power-by-unit`` on the whole run's sign-off output.

=============  ==============  ==============
Kind           2.0.1 (mW)      2.1 (mW)
=============  ==============  ==============
Clock          41.27           32.89
Sequential     112.44          72.34
Combinational  26.09           20.51
Macro          25.15           25.15
Leakage        0.10            0.10
Total          204.95          150.89
=============  ==============  ==============

=====================  ==============  ==============
Unit                   2.0.1 (mW)      2.1 (mW)
=====================  ==============  ==============
Lanes                  61.71           39.15
Banks                  38.63           38.62
Switched clock tree    35.46           31.49
Crossbar               14.90           11.34
Tap store              12.37           0.08
Train control          11.71           11.90
Pivot                  6.02            2.05
Always-on clock tree   5.80            1.25
Capture                5.22            4.61
SNR                    2.93            0.94
Register port          1.07            0.74
Others                 9.14            8.74
=====================  ==============  ==============

In the window VDD draws 2.29 mW (19.47 in 2.0.1) and VDD_TRN 148.60 mW
(185.48). The gates of the lanes stand open 0.33 to 0.68 of the window,
the crossbar's 0.60 and the pivot's 0.14 (check-ir-allbusy's duty table).

``check-aon-power`` gives 2.166 mW on VDD after link-up on the whole run's
layout, against 18.778 mW in release 2.0.1 and the limit of 3.755 mW.
Every tap store gate took 0 edges in the 1,500-cycle stretch, both half
gates among them, and the write bits alone still take every edge.

.. code-block:: text

   u_always_on.u_tap_store.u_fb_half_gate.u_cell GCLK    sg13g2_slgcp_1   0
   u_always_on.u_tap_store.u_ff_half_gate.u_cell GCLK    sg13g2_slgcp_1   0
   VDD after link-up: 2.166 mW, limit 3.755 mW
   check-aon-power: PASS in 71 s

==============================  ==============  ==============
VDD after link-up               2.0.1 (mW)      2.1 (mW)
==============================  ==============  ==============
Tap store                       11.745          0.035
Always-on clock tree            5.799           1.238
Register port                   1.042           0.700
Power control                   0.182           0.182
Other                           0.010           0.011
Total                           18.778          2.166
==============================  ==============  ==============

4. Drop
=======

The sign-off command's drops at the window's power are 0.37 % on VDD,
0.50 % on VDD_TRN and 0.48 % on VSS (0.66, 0.55 and 0.59 % in release
2.0.1, at its higher power). ``check-ir-allbusy`` holds every gate of a
busy lane, the crossbar and the pivot unit open in every cycle, each
gated cell at its window power divided by its gate's duty where that is
more than its data-scaled power, and solves 1.25 times the busiest power
(Layout Sign-off Checks, section 5). These rest on typical SRAM power and
are estimates.

==========  ============================  ============================
Rail        1,024 cycles, 356.7 mW        256 cycles, 464.1 mW
==========  ============================  ============================
VDD         0.46 %                        0.46 %
VDD_TRN     1.05 %                        1.48 %
VSS         1.08 %                        1.44 %
==========  ============================  ============================

5. Whole sign-off
=================

The whole ``make signoff`` ran from a clean clone of commit 9949e63 beside
the locked limits, at 8 cores, with ``--record``. The flow took 12 minutes
to GDS and the views 6 more. The sign-off command ended in SIGNOFF OPEN:
29 checks passed, and the mutant check, listed in ``signoff/pending``, was
open.

.. code-block:: text

   PASS  crossings    12 of 12 items passed, 510 s
   PASS  slack        60 of 60 items passed, 1869 s
   PASS  clocks       24 of 24 items passed, 2345 s
   OPEN  mutants      1 of 2 items passed, 2495 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF OPEN link_trainer (not signed off): 29 passed; open: mutants;
     not applicable: frozen, rebuilt, levels, record

The project's checks then did not run: the runner's group list was named
``GROUPS``, which bash keeps as its own variable and does not assign, so
the runner ran one target named ``0``, and ``make signoff`` ended with
exit 2 after 3,615 s. The runner was mended (commit a8520f1, which also
carries ``break_netlist.py``'s inverter rule of section 5.1, the recorded
figures and documents), the clone was moved to it, and the runner was
started on the same build. 23 of its 24 checks passed
(``check-isolation`` 1,062 s, ``check-ir-allbusy`` 823 s, ``check-clocks``
658 s, ``check-aon-power`` 91 s, all self-tests), and ``check-views``
failed on the slow corner:

.. code-block:: text

   FAIL timing/slow: ff_tap[719] hold: 0.951 ns in the chip top, 1.051 at
     sign-off; ...
   typ      ff_tap    setup    768    2.004     2.060   -0.064   -0.056
   VIEWS FAIL: timing/slow (1018 s)

The Liberty views give the ``ff_tap``, ``fb_tap`` and ``tx`` outputs 0.04
to 0.100 ns less setup and hold slack in a chip top than the flat sign-off
gives, at every corner, against a bound of -0.100 ns, which the slow view
reaches. The views are pessimistic there, and the cause was not found in
this release.

5.1 CI
------

CI from a fresh clone of commit 9949e63 with an empty home folder failed
two steps: the gating proofs, run with a relative work folder, stopped at
once (mended in b69f6c2, before the run), and ``check-reset-x-selftest``
stopped where the repair of this layout drives ``pwr_done`` through an
inverter pair (mended in 4c7ebae). On commit a8520f1 all 28 steps passed
in 2,058 s.

5.2 Release run
---------------

``signoff run signoff/link_trainer.toml --release`` on the same build,
from commit 7560917 with its own output folder, ended in SIGNOFF FAIL on
the mutant check alone (25 of 30), with 30 checks passed, the record check
among them (22 of 22 figures equal to ``runs/signoff.csv``), in 2,576 s.
A timing run at 6.45 ns on the same layout passed 7 of 7 checks: setup
+0.853 ns, hold +0.146 ns, in 2,228 s.
