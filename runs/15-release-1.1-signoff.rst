.. ---------------------------------------------------------------------------
.. 15-release-1.1-signoff.rst : closing sign-off of release 1.1
.. ---------------------------------------------------------------------------

==============================================
Run 15: closing sign-off of release 1.1
==============================================

1. Run
======

Release 1.1 joins the spare groups and decoupling cells of run 13 with the
switched region's Metal5 straps at 15.12 um of run 14. Its layout was
built and signed off by one whole ``make signoff SIGNOFF_ARGS="-j 8
--record"`` from a clean checkout of commit cd69fea, standing beside the
locked limits, with an empty build folder: synthesis, every layout stage
with the eco stage, the hand-off views, the sign-off command and the 20
project targets. A CI run shared the machine for the first 20 minutes.
The figures were recorded in ``runs/signoff.csv`` (commit 61168fd). The
same layout, built once before from the same scripts, gave a final DEF
equal byte for byte.

The sign-off command ended as follows::

    OPEN  mutants      1 of 2 items passed, 2370 s
    SIGNOFF OPEN link_trainer (not signed off): 28 passed; open: mutants;
        not applicable: frozen, rebuilt, levels, faults, record

Every other check passed: lock, design, size, bench, coverage, equiv, rtl,
structure, crossings, gatesim, placement, macros, grid, routing, antenna,
power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc,
constrained, exceptions and goals. The mutant row is the listed one of
``signoff/pending`` (25 of 30 against 26, control 17 of 20), with the same
five survivors as release 1.0.

The release run, ``signoff run signoff/link_trainer.toml --release -j 8``
with its own output folder on the same build, ended in SIGNOFF FAIL on the
mutant row alone, with 29 checks passing, the lock and the record among
them (22 of 22 figures equal), in 2,067 s.

2. Figures beside release 1.0
=============================

The sign-off figures of the two releases are compared below. Release 1.0
is the closing run of run 11 (record of run 12).

==================================  ==================  ==================
Figure                              Release 1.0         Release 1.1
==================================  ==================  ==================
Setup, slow, trainer_on / off       +0.505 ns           +0.209 ns
Setup, typical, trainer_on          +2.111 ns           +2.028 ns
Setup, fast, trainer_on             +2.634 ns           +2.556 ns
Hold, slow / typ. / fast,           +0.412 / +0.252 /   +0.434 / +0.255 /
trainer_on                          +0.117 ns           +0.147 ns
Setup, scan_shift, slow / typ. /    +4.697 / +5.379 /   +4.720 / +5.388 /
fast                                +5.740 ns           +5.743 ns
Hold, scan_shift, slow / typ. /     +0.434 / +0.258 /   +0.434 / +0.256 /
fast                                +0.150 ns           +0.149 ns
Window drop VDD / VDD_TRN / VSS     0.63 / 0.58 /       0.52 / 0.48 /
                                    0.66 %              0.53 %
Window power                        181.2 mW            181.6 mW
All busy, 1,024 cycles, VDD /       0.79 / 1.49 /       0.65 / 0.98 /
VDD_TRN / VSS                       1.54 %              1.03 %
All busy, 256 cycles, VDD /         not checked         0.65 / 1.51 /
VDD_TRN / VSS                       (2.25 % on VDD_TRN  1.49 %
                                    with the router's
                                    solver)
Cell area                           2.036 mm2           2.063 mm2
Utilization                         63.1 %              63.7 %
Placed cells (sign-off count)       not recorded        131,887
Wire length                         8.826 m             8.920 m
Global-route overflow (derated,     23                  72
none short of tracks)
Eco stage: cells added / resized    409 / 97            773 / 314
Bench runs together                 45 s                12.5 s
Mutants, all / control              25 of 30, 17 of 20  25 of 30, 17 of 20
Coverage, lines / branches          98.7 / 97.2 %       98.7 / 97.2 %
==================================  ==================  ==================

The all-busy figures come from ``check-ir-allbusy`` with OpenROAD's solver
(record of run 14) and rest on typical SRAM power, so they are estimates.
The 1.0 figures of the 1,024-cycle case were solved by the router's solver.

3. Worst paths
==============

The worst path of each mode from ``build/signoff/worst_paths.txt`` is
given below.

===========  ======  ===========================================  ====================================  ========
Mode         Check   Start                                        End                                   Slack ns
===========  ======  ===========================================  ====================================  ========
trainer_on   setup   ``g_bank[0].u_bank.rdata[18]``               ``u_crossbar.returned[258]``          +0.208
trainer_on   hold    ``g_bank[5].u_bank.write_data[18]``          ``g_bank[5].u_bank.u_macro``          +0.147
trainer_off  setup   ``g_bank[0].u_bank.rdata[18]``               ``u_crossbar.returned[258]``          +0.208
trainer_off  hold    ``g_bank[5].u_bank.write_data[18]``          ``g_bank[5].u_bank.u_macro``          +0.147
scan_shift   setup   ``u_register_port.answer_error_hold_q``      ``u_register_port.reg_rdata_q[26]``   +4.720
scan_shift   hold    ``g_bank[6].u_bank.bist_write_data[16]``     ``g_bank[6].u_bank.bist_address[4]``  +0.149
===========  ======  ===========================================  ====================================  ========

The setup path carries a read bit of bank 0, at the west end of the bank
rows, to the crossbar's return register. Its largest stages are a
``nand4_1`` of 1.206 ns and two ``inv_2`` repeaters of 1.191 and 0.801 ns
on the long wire. In release 1.0 the worst setup path ran from SRAM 2's
read data to its read register (+0.505 ns), with the bank-to-crossbar wires
driven by an ``inv_4`` at +0.658 ns. The denser Metal5 straps of run 14
take 17 % of Metal5's tracks (1,119,142 to 928,015 in the global router's
count), more of these wires run on Metal3, and the flow's setup after the
eco stage fell from +0.357 to +0.192 ns. The eco stage repairs setup only
under its margin of 0.05 ns, so it left these paths as they were. The hold
paths are the SRAM input hold of release 1.0 and a shift path within a
bank's test registers.

4. Project checks
=================

The project targets of the same run are listed below.

==================================  ============================================================
Target                              Result
==================================  ============================================================
``check-floorplan`` and self-test   pass; 14,773 flops on 16 chains, 268 spare flops off them;
                                    100 switched and 34 always-on spare groups, farthest cells
                                    169 and 146 um
``check-scan`` and self-test        pass; chains 873, 840, 109, twelve of 997 and one of 987
``check-reset-x`` and self-test     pass
``check-isolation`` and self-test   pass in 1,315 s; 123 switched outputs forced unknown,
                                    1,823 always-on register outputs held
``check-domains`` and self-test     pass; every spare and decoupling cell on its region's supply
``check-clocks`` and self-test      pass
``check-topmetal2`` and self-test   pass
``check-ir-allbusy`` and self-test  pass in 612 s and 1,977 s; both cases under 2 %, every
                                    doctored case rejected
``check-views``                     FAILED (below)
``check-views-selftest``            pass in 32 s
``check-worst-paths-selftest``      pass
``equivalence``                     pass; EQUIVALENT with the 1,876 spare cells that drive
                                    nothing set aside
==================================  ============================================================

The project checks ended ``19 passed, 1 failed``, and ``make signoff``
exited with an error after 8,026 s. ``check-views`` failed on two causes::

    FAIL sdc/trainer_on: 1876 and 0 drivers without full parasitics from link_trainer.slow.spef;
         ... setup 0.2595 ns, 0.2085 at sign-off
    FAIL timing/slow: scan_in setup: 0.907 ns in the chip top, 1.035 at sign-off

The 1,876 drivers are the open outputs of the spare cells, which have no
wire to annotate. The 51 ps of setup came from the hand-off SPEF: it was
the router's own extraction of the final layout, while sign-off extracts
with OpenROAD, and on the long bank-to-crossbar wire of the worst path the
two differ more than on release 1.0's worst path. Commit 21733b2 takes the
SPEF views from OpenROAD's extraction of the final DEF, with sign-off's
rules and cut resistances (``flow/extract_views.tcl``), and the check now
sets aside and counts open cell outputs. ``make views check-views`` on the
same build then passed every view but one::

    PASS sdc/trainer_on: ... setup 0.207 ns (0.209 at sign-off), hold 0.434 ns (0.434 at sign-off),
         1876 open outputs without wires
    FAIL timing/slow: scan_in setup: 0.929 ns in the chip top, 1.035 at sign-off

The chip top built from the LEF and the slow Liberty gives the scan inputs
106 ps less setup slack than sign-off, 6 ps beyond the check's tolerance
of -100 ps, on the pessimistic side. Every other port group at every
corner lies within the tolerance. The cause inside the timing model was
not found, so ``check-views`` is listed in ``signoff/pending`` with this
figure. The whole run was not repeated with the change.

5. Time
=======

The whole ``make signoff`` took 8,026 s at 8 cores. Its longest parts were
the mutant check (2,370 s), the all-busy self-test (1,977 s), whose three
doctored solves each read the whole DEF, and the isolation check
(1,315 s). The release run took 2,067 s.
