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
whole ``make signoff`` from a clean checkout of commit 1280c9e with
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
The whole run was started again on commit 9949e63.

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

``check-aon-power`` gives 2.201 mW on VDD after link-up on layout a,
against 18.778 mW in release 2.0.1 and the limit of 3.755 mW. Every tap
store gate took 0 edges in the 1,500-cycle stretch, both half gates among
them, and the write bits alone still take every edge.

==============================  ==============  ==============
VDD after link-up               2.0.1 (mW)      2.1 (mW)
==============================  ==============  ==============
Tap store                       11.745          0.028
Always-on clock tree            5.799           1.307
Register port                   1.042           0.675
Power control                   0.182           0.182
Other                           0.010           0.009
Total                           18.778          2.201
==============================  ==============  ==============
