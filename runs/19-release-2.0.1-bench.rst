.. ---------------------------------------------------------------------------
.. 19-release-2.0.1-bench.rst : release 2.0.1, the mended bench on 2.0
.. ---------------------------------------------------------------------------

=====================================================
Run 19: release 2.0.1, the mended bench on 2.0
=====================================================

1. Run
======

Release 2.0.1 is release 2.0's RTL, constraints, flow and layout, judged
by a testbench that follows the partner-header rule of the Link Trainer
Specification (section 2.8, Byte stream; section 6.4, Power sequence).
Nothing of the design changed: the RTL is still frozen at commit 9f7c056,
and the layout is run 18's, rebuilt from a clean checkout. This record
gives the bench change, the fault that shows it, the extra bench and unit
proofs for the mutant survivors, and the whole ``make signoff`` from a clean
checkout of commit 638276d with ``--record``.

2. Bench
========

At every partner header that the byte receiver takes, the testbench now
clears ``AON_STATUS.fb_valid`` in its expectations, and stops counting the
partner's good stream as a condition of ``pwr_done`` if our check byte has
not yet been sent (commit b6d8d85; Verification document, section 3.2).
Nothing else in the testbench changed.

The twelve runs passed on the mended bench at every period below, built
with Verilator and the sign-off command's options, on release 2.0's RTL and
on release 1.2's (commit 3e386ed).

==========  ===================  ===================  ==================
Period      Release 2.0 RTL      Release 1.2 RTL      ``train_cycles``,
                                                      ``pivot_latency``
==========  ===================  ===================  ==================
6.45 ns     12 of 12             12 of 12             19,472, 22
6.2 ns      12 of 12             not run              19,462, 22
6.0 ns      12 of 12             not run              19,453, 22
5.9 ns      12 of 12             not run              19,448, 22
5.80 ns     12 of 12             12 of 12             19,443, 22
5.7 ns      12 of 12             not run              19,438, 22
5.6 ns      12 of 12             12 of 12             19,433, 22
==========  ===================  ===================  ==================

Before the mend ``partner_sweep`` failed at 5.80 and 5.6 ns on both RTLs.
``partner_sweep`` also passed on run 18's final netlist at 5.80 ns from the
four starts of the gate-level check (three random, all ones), before the
whole run.

The fault of the sign-off configuration,
``tests/faults/fb_valid_over_header.patch``, keeps ``fb_valid`` set over a
partner header. With it, the mended bench fails ``partner_sweep`` at
5.80 ns in core cycle 19,902 ("pwr_done high although a partner header
cleared fb_valid before our check byte was sent"), and at 6.45 ns in cycle
19,900. The bench before the mend passed all twelve runs with it at both
periods. In the whole run the fault check passed: the planted copy failed
the bench.

3. Mutants
==========

The draw at 5.80 ns, with the draw's own seed, has 30 mutants over all
modules (two more proved equivalent and drawn again) and 20 in control
logic (one more set aside). The twelve runs catch 24 and 17. The extra
bench ``pivot_case_tb`` (Verification document, section 3.3) catches
mutant 11 (pivot ``error_high[10]`` stuck at 1), through a case whose first
equalizer pivot meets one of the 36 diagonals where that bit reaches
``rho``, and mutant 95 of the control draw (the capture's ``last_due``),
through a run with a cycle without a sample pair just before the capture's
last pair. The whole run gives 25 of 30 (bar 26) and 18 of 20 (bar 14).

The other survivors were worked by the project's unit proofs
(``tests/survivors/prove_survivors.py``, Verification document, section
7.5): 16 and 20 proved to change no output of their units (pdr, 37 s and
30 s), 94 proved to remove an arm that is never taken (pdr, 298 s), 0, 7
and 107 found to change their units' outputs (bounded checks, 1 to 4 s)
but no port, and 23 undecided (pdr stopped at its 1,800 s limit). The
mutant row of ``signoff/pending`` gives each state.

4. Whole sign-off
=================

The whole ``make signoff`` ran from a clean clone of commit 638276d beside
the locked limits, at 8 cores, with ``--record``; ``make signoff`` exited
with 0 after 10,087 s. The flow
took 7 minutes to GDS, the views 7 more, the sign-off command 40 minutes
and the project's checks 114. The sign-off command ended in
SIGNOFF OPEN with the mutant row alone open: 29 checks passed, bench,
coverage, gatesim and faults among them. ``frozen``, ``rebuilt`` and
``levels`` had nothing to judge, and ``record`` wrote the same 20 figures
to ``runs/signoff.csv`` as run 18, so the file did not change.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 37 s
   PASS  coverage     3 of 3 items passed, 122 s
   PASS  gatesim      24 of 24 items passed, 1646 s
   PASS  slack        60 of 60 items passed, 1214 s
   OPEN  mutants      1 of 2 items passed, 2326 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others
           proved equivalent)
   PASS  faults       1 of 1 items passed, 68 s
   SIGNOFF OPEN link_trainer (not signed off): 29 passed; open: mutants;
     not applicable: frozen, rebuilt, levels, record

4.1 Same layout as run 18
-------------------------

The final DEF has run 18's checksum (MD5 8dc56fde953f3dd3fa81b005a1ced680,
182,526,636 bytes). The final GDS differs from run 18's in the date fields
of its BGNLIB and 222 BGNSTR records alone (1,338 bytes); with those fields
set to zero both give f58dfa7366602dba9e287905cddac6f6
(``scripts/gds_digest.py``, 18,980,040 records). The synthesized netlist
has run 18's checksum (a7ee9f44b618c85cbec301f92f00dd33). All 60 items of
the slack check read as in run 18, with the same figures and endpoints, so
setup and hold by mode and corner equal run 18's (in ns; setup and hold
include the paths to output ports):

===========  ======  ==========  ==========  ==========
Mode         Check   Slow        Typical     Fast
===========  ======  ==========  ==========  ==========
trainer_on   setup   +0.138      +1.617      +2.026
trainer_on   hold    +0.356      +0.190      +0.091
trainer_off  setup   +0.138      +1.617      +2.033
trainer_off  hold    +0.356      +0.190      +0.091
scan_shift   setup   +4.282      +4.856      +5.188
scan_shift   hold    +0.356      +0.190      +0.105
===========  ======  ==========  ==========  ==========

The figures of the record (20, such as power 204.95 mW, 110,842 cells,
cell area 2.1866 mm2, wire 9.3274 m) equal run 18's; of the 117 figures of
the report only the coverage and mutant figures, which run 18 did not
measure, and the bench's CPU time differ.

4.2 Coverage
------------

The runs reach 98.7 % of the RTL's lines and 97.2 % of its branches
(``lines_percent`` 98.70, ``branches_percent`` 97.15), and the twelve runs
alone, which bind at a release, the same. The unreached points include the
``else`` arm of line 330 of the train control, which section 7.5 of the
Verification document proves unreachable.

4.3 Project checks
------------------

``scripts/signoff_checks.sh`` ran the project's 22 checks after the
sign-off command in the same run, and all 22 passed ("22 passed, 0
failed", no listed miss). The checks from ``check-ir-allbusy-selftest`` on
ran while the clone was moved to commit 5439c34, which differs from
638276d in documents, the pending row's text and two scripts that no check
reads (``git diff --stat`` of the two commits), so the build was not
touched.

======================================  ==============  ==========================================
Check                                   Whole run       Figures
======================================  ==============  ==========================================
check-floorplan and self-test           pass, 7 s
check-scan and self-test                pass, 6 s
check-reset-x and self-test             pass, 9 s
check-isolation and self-test           pass, 1,435 s   the four-state run of the final netlist in
                                                        isolation, 13,218 switched cells and 21
                                                        memories, exit 0 after 1,409 s
check-domains and self-test             pass, 16 s
check-clocks and self-test              pass, 800 s
check-topmetal2 and self-test           pass, 12 s
check-ir-allbusy                        pass, 616 s     0.83 / 1.38 / 1.42 % (1,024 cycles) and
                                                        0.83 / 1.75 % on VDD / VDD_TRN (256
                                                        cycles), estimates, as in run 18
check-ir-allbusy-selftest               pass, 1,774 s   all 7 cases rejected for their stated
                                                        reasons
check-views                             pass, 970 s     sdc: trainer_on slow setup 0.138 ns
                                                        (0.138 at sign-off), trainer_off typical
                                                        1.620 (1.617), scan_shift fast 5.188
                                                        (5.188)
check-views-selftest                    pass, 373 s
check-masks and self-test               pass, 819 s     changed masks: none
check-worst-paths-selftest              pass, 1 s
equivalence                             pass, 20 s      EQUIVALENT (eqcheck, exit 0)
======================================  ==============  ==========================================

Run 18's two failures are closed: the all-busy self-test's doctored traces
and ``check-views``' constraint sessions were mended after run 18
(commits 4f2c685 and d7a8a11), and both passed here in the whole run.

5. Release run and CI
=====================

The release run, ``signoff run signoff/link_trainer.toml --release -j 8``
with its own output folder on the build of the whole run (clone at commit
5439c34), ended in SIGNOFF FAIL on the mutant check alone: 30 checks
passed, bench, coverage, gatesim, faults and the record check (22 of 22
figures equal to ``runs/signoff.csv``) among them, in 2,582 s, beside the
whole run's last project checks. At a release the extra bench does not
count, so the score was 24 of 30 over all modules (80 %) and 17 of 20 in
control logic.

CI (``bash .ci/run``) passed its 26 steps in 1,271 s on a fresh clone of
commit 5439c34 with an empty home folder, beside the whole run, and in
1,226 s on a fresh clone of b97286d, which names release 2.0.1.

6. Not run
==========

* Equivalence of the changed pivot with release 1.2's RTL by proof (as in
  run 18).
* The extra bench on the netlists: the gate-level check runs the twelve
  runs of the main bench alone.
