.. ---------------------------------------------------------------------------
.. verification.rst : test plan of the link trainer testbench
.. ---------------------------------------------------------------------------

==============================
Link Trainer Verification
==============================

1. Testbench
============

The testbench ``link_trainer_tb`` drives the block through its ports only,
as the receive DSP, the transmit DSP, the partner PHY, the register master
and the power controller would. It is written from the Link Trainer
Specification and the Link Trainer Interface, and it reads the expected
results of each pass from the reference model's files in ``tests/cases``.
The design is instantiated once, with its default ``LANES``, and nothing
inside it is read or forced.

``clk_core`` runs at the period given by ``+period_ns`` (5.80 ns in the
sign-off runs from release 2.0, 6.45 ns by default) and ``clk_reg`` at
20 ns with an offset, so the two clocks drift through every phase of each
other. Inputs change 20% of a period after the rising edge,
and outputs are sampled at the same time. The three resets fall together
0.5 ns after time zero, before the first clock edge, so that a flop cleared
only by its asynchronous reset sees the edge in two-state simulation.

The components of the testbench are listed below.

=====================  ========================================================
Component              Function
=====================  ========================================================
Sample source          Sends the case's two periods without pause, flags the
                       first pair of every period, and can drop valid pairs
                       and add flags on other pairs
Partner model          Sends byte streams (the case's, random good ones, bad
                       ones and idle bytes other than the header) and checks
                       our stream byte by byte against the model
Pilot checker          Holds ``tx_pilot_data`` against the specification's
                       LFSR from pair 0 in cycle 1 of every pass
Register master        Request and acknowledge handshake on ``clk_reg``,
                       with back-to-back and idle cycles between accesses
Status poller          Reads STATUS during a pass and records each phase
Tap checker            Lets a tap change only in the tap-write phase or
                       under a partner stream, and then only to its old or its
                       new value. A feed-forward tap must change exactly at
                       the edge ending TAPS offset t + 8, a feedback tap
                       exactly at the fourth edge after its high byte, and
                       both halves must read zero after ``rst_core_n``
Power checker          Holds ``pwr_done`` to the three conditions of the
                       specification and to its fall on start and reset,
                       and clears the partner's stream as a condition at
                       every partner header (section 3.2)
Output monitor         Holds every output in every cycle to its value outside
                       transfers (Link Trainer Interface, section 1), once a
                       reset has been seen over clock edges
=====================  ========================================================

The output monitor starts late because in two-state simulation a flop
whose reset net starts low sees no reset edge. It then waits for its clock,
and a switched flop also for the clock gate to open, so outputs are
undefined for the first few cycles of a random start. A reset pulse that
ends before the first clock edge also clears the netlist only in part: on
the routed netlist, from the all-ones start, the resets run with seed 2
showed a valid pilot or byte stream in cycle 8 after such a pulse. The
monitor therefore judges the clamps from ``clk_core`` cycle 8, and all other
outputs from the second sample of ``rst_core_n`` or ``rst_reg_n`` low, or
the fourth of ``rst_trn_n`` low, and never before ``clk_core`` cycle 8 and
``clk_reg`` cycle 3.

Each run ends with the line ``BENCH PASS``. A mismatch prints
``BENCH FAIL`` with its reason and the cycle, and raises an error. Every run
has a watchdog on simulated time, and every register access one of 200
``clk_reg`` cycles.

2. Port-visible timing
======================

The testbench cannot see the start command reach the train control, so it
takes cycle 1 of a pass from the first pilot pair after the start command
(pair 0, symbols 0 and 1). The capture ends in cycle E, the cycle of the
1,024th valid pair counted from the first flagged pair on the port in cycle
1 or later, and CORRELATE starts in cycle E + 2. The check byte of our
stream gives the end of a good pass. The checks derived from these cycles
are listed below.

=================================  ===========================================
Figure                             Check
=================================  ===========================================
Post-capture length                check byte cycle - (E + 2) + 1 equals word
                                   0 of ``expected.hex``
CYCLES, good pass                  check byte cycle - cycle 1 + 2
CYCLES, failed pass                (E + 2) - cycle 1 + 1 + word 0
Tap-write phase                    from 159 cycles before the check byte
``factor_start_ns``                start of cycle E + 2 + word 1
``factor_end_ns``                  end of cycle E + 2 + word 2
=================================  ===========================================

The case ``pivot_round`` lies under ``tb/cases`` and is written by
``tb/make_pivot_case.py`` from the reference model
(``python3 -m tb.make_pivot_case``). Its channel puts an equalizer pivot
where the last bit of ``rho`` depends on bit 27 of the Newton error term,
and that bit reaches a feed-forward tap.

The power run's first part relies on the clock gate being closed from the
start, which holds for the all-ones start. The switched reset is released
while the clock is stopped, so a switched flop that lacks its reset keeps
its start state into the first clock edge.

The testbench computes the energies ``Es`` and ``Ed``, the rate index and
``ff_shift`` from ``samples.hex`` itself. They must agree with
``expected.hex`` before a case is used, and SNR_SIGNAL and SNR_NOISE are
checked against them. The partner stream file must agree with its taps.

3. Runs
=======

The runs are the plusargs entries of the design description. The
simulator adds ``+period_ns``. The runs are listed below.

=======================  ==========================================================
Run                      Content
=======================  ==========================================================
``test=workload``        Reset, idle registers, a pass on ``nominal`` started
                         through CTRL with the status poller running, the
                         partner answering 40 cycles after our check byte. It
                         checks taps, both streams, rates, ``ff_shift``,
                         AON_STATUS, STATUS, CYCLES, PIVOT_LATENCY, the SNR
                         registers and ``pwr_done``, and prints the figures of
                         section 4. Passes on ``random_b``, ``weak_signal``
                         and ``pivot_round`` follow.
``test=registers``       Always-on and trainer registers, back to back and with
                         idle cycles, writes to every read-only register,
                         SCRATCH read in the access after its write, unmapped
                         addresses, and 300 random accesses.
``test=resets``          From a random start state (Verilator's
                         ``+verilator+rand+reset+2``): with an odd seed
                         the three resets together at their minimum lengths,
                         with an even seed each alone in turn. Then a pass, each
                         reset alone at minimum length in mid-pass with a poll
                         in flight and an access in the first cycle after it,
                         a clean pass, and each reset (and all three together)
                         asserted in every ``clk_core`` cycle of a trainer
                         access. Run with seeds 1 and 2.
``test=power``           From an all-ones start (``+verilator+rand+reset+1``),
                         the switched domain powered up under the clamps with
                         ``rst_core_n`` never asserted, then STATUS, CYCLES,
                         PIVOT_LATENCY, the SNR registers, BIST_RESULT and
                         SCRATCH must read zero. Then a full reset, a pass,
                         ``pwr_iso_en``, switched domain off (``rst_trn_n``
                         low), a partner stream while off, restore in the
                         specified order, a second pass with the same taps.
``test=bist``            March test with a start written while it runs, start and
                         bist_start in one write, bist_start during a pass, and a
                         second March test over memories full of pass data.
``test=partner_sweep``   Two bad partner streams, then good streams back to back
                         through a whole pass with byte gaps and idle bytes,
                         sample gaps and extra flags. Then a pass whose partner
                         answers 5,800 cycles after our check byte, and
                         retrains over partner streams that were cut or that
                         arrive and pause at the start (section 5, E6).
``test=isolation``       ``pwr_iso_en`` and, separately, ``rst_trn_n`` asserted
                         in every half ``clk_core`` cycle of a trainer read or
                         write, then a pass, then isolation with a read in
                         flight after ``pwr_done``.
``test=tap_reset``       ``rst_trn_n`` at minimum length, 50 ps before an edge, in
                         every third cycle (``+stride``, offset by the seed) from
                         3 cycles before the tap-write phase to 3 cycles after
                         it, on passes alternating between two channels
                         (``nominal`` and ``random_a``), then a clean pass.
                         ``+stride=1`` covers every cycle in 62 passes.
``test=failures``        All-zero samples with the partner answering during the
                         pass, the noiseless steep channel, ``random_c`` (noise
                         below the floor), ``rst_core_n`` alone in mid-pass and a
                         clean pass, a restart in mid-pass, a start landing in
                         byte 50 of our stream, and ``unequal_rates`` with the
                         partner answering early and late.
``test=iso_phase``       Four power-up sequences, releasing ``pwr_iso_en`` on the
                         ``clk_core`` edge and at a quarter, half and three
                         quarters of its period, each followed by a pass
                         against the model (``+phases`` sets the count).
``test=survivors``       From an all-ones start, the switched domain powered up
                         under the clamps with ``rst_core_n`` never asserted,
                         and the March test started by the first trainer access
                         that the port accepts (each ``reg_err`` is answered by
                         the same access at once). Then a restore, the first
                         accepted access (SCRATCH must read zero) and a pass
                         started in the next access.
=======================  ==========================================================

The run times below are the CPU times of each run that the bench check of
the sign-off command (``--only bench``) reported, before and after the
change to the testbench's waits described below. The first two columns come
from the quietest machine seen, commit c640dc3 at a load average of 0.05 and
commit 263d468 at 2.5. The last two come from two checks at ``-j 4`` run back
to back on the same commits at a load average of 9. The check starts all
twelve runs at once.

=====================================================  ========  ========  ========  ========
Plusargs                                               Before    After     Before,   After,
                                                                           loaded    loaded
=====================================================  ========  ========  ========  ========
``+test=workload``                                     3.3 s     0.8 s     3.6 s     1.4 s
``+test=registers``                                    0.6 s     0.1 s     0.5 s     0.2 s
``+test=resets +seed=1 +verilator+rand+reset+2``       3.6 s     1.2 s     4.7 s     2.1 s
``+test=resets +seed=2 +verilator+rand+reset+2``       3.7 s     1.2 s     3.7 s     1.7 s
``+test=power +verilator+rand+reset+1``                2.2 s     0.9 s     1.7 s     0.7 s
``+test=bist``                                         1.0 s     0.3 s     1.4 s     0.7 s
``+test=partner_sweep``                                1.8 s     0.7 s     2.6 s     0.7 s
``+test=isolation``                                    1.1 s     0.4 s     1.9 s     0.6 s
``+test=tap_reset +seed=1``                            15.0 s    5.1 s     16.9 s    5.6 s
``+test=failures``                                     6.1 s     2.6 s     8.4 s     3.7 s
``+test=iso_phase``                                    3.3 s     1.4 s     4.1 s     1.4 s
``+test=survivors +verilator+rand+reset+1``            1.3 s     0.5 s     1.2 s     0.4 s
Sum, against the limit of 40 s                         43.0 s    15.2 s    50.7 s    19.2 s
=====================================================  ========  ========  ========  ========

Before the change most of the time went to the simulator's scheduler and
not to the design. The simulator inlines the register access and pass tasks
at every call, and a wait on an expression that holds a local variable of
the task (the ticket of an access or a pass, or the count of presented
accesses in a fork) became one trigger for each inlined copy. The 310
triggers of that build were evaluated, and their waiting processes visited,
in every time step, which took about 60 % of the ``tap_reset`` run in a
profile of a local build with the check's options. The waits now loop on an event of the shared counter, so the build
has 75 triggers. The runs print the same lines and end at the same simulated
times as before, and no check, case, run or assertion was changed.

The ``tap_reset`` run is now bound by the design, at about 70 % of its
profile, because each of its 21 points needs a pass that reaches the tap
writes. Before the change the sum ranged from 37.5 s to 55 s with the state
of the machine, and in the closing sign-off of run 11 (record of run 12) it
was 45 s. In the function checks on commit 263d468 below, which ran beside
other jobs, the twelve runs took 15.9 s together, and in the closing
sign-off of release 1.1 (record of run 15, commit cd69fea, beside a CI run)
12.5 s, with ``tap_reset`` at 4.5 s and ``failures`` at 1.9 s. That run
gave the same scores, 25 of 30 over all modules, 17 of 20 in control logic,
98.7 % of lines and 97.2 % of branches.

The scores before and after the change are compared below. The earlier
column is the closing sign-off of run 11 (record of run 12, commit c3099c6),
and the later one a run of the bench, coverage and mutant checks on commit
263d468 at ``-j 4``.

=========================  =================  =================  =======
Figure                     Run 12 record      Commit 263d468     Bar
=========================  =================  =================  =======
All modules                25 of 30           25 of 30           26
Control logic              17 of 20           17 of 20           14
Lines covered              98.7 %             98.7 %             90 %
Branches covered           97.2 %             97.2 %             90 %
Mutant check time          2,141 s            573 s
=========================  =================  =================  =======

The same mutants survive (0, 7, 16, 20 and 23 over all modules, 94, 95 and
107 in control logic). The mutant check times were taken at 8 and at 4
cores, each on a machine shared with other jobs.

3.1 Runs at the 172 MHz grade
-----------------------------

Release 2.0 runs the bench at the grade's period, ``+period_ns=5.80``,
which the design description gives. The RTL behaves in every cycle as that
of release 1.2, but the bench times the sample and partner streams in ns,
so the cycles at which they reach the ports move with the period.

Before release 2.0.1, ``test=partner_sweep`` failed at 5.80 ns with
"pwr_done did not rise after the pass and the partner's stream" in core
cycle 19,917, on release 1.2's RTL as on 2.0's. The run sends good partner
streams back to back until our own stream has ended. The partner's last
good stream ended in cycle 19,813, the next partner header arrived in
cycle 19,818 and our check byte was sent in cycle 19,901. The header
clears ``fb_valid`` (Link Trainer Specification, section 2.8: every header
clears ``fb_valid`` first; section 6.4: ``fb_valid`` is also cleared by
the header of every partner stream), so ``pwr_done`` waits for the next
good stream. The bench still counted the stream of cycle 19,813 and
expected ``pwr_done`` by cycle 19,917. The run passed at 6.45, 6.2, 6.0,
5.9 and 5.7 ns, where no header falls between the two events, and failed
at 5.6 ns.

3.2 The partner-header rule
---------------------------

From release 2.0.1 the testbench's model follows the rule. At every
partner header that the byte receiver takes (one not sent under
``pwr_iso_en``), it changes two expectations and no others:

=====================================  ========================================
Expectation                            Change, with its section
=====================================  ========================================
``AON_STATUS.fb_valid`` of register    Cleared by the header (section 2.8,
reads                                  Byte stream; section 6.4, Power
                                       sequence).
``pwr_done``                           The partner's good stream stops being
                                       its condition once a header arrives
                                       before our check byte has been sent
                                       (section 6.4: ``pwr_done`` rises when
                                       ``ff_valid``, ``fb_valid`` and
                                       ``stream_sent`` hold together). A
                                       ``pwr_done`` high in that case fails
                                       with "pwr_done high although a partner
                                       header cleared fb_valid before our
                                       check byte was sent".
=====================================  ========================================

A header driven in the cycle that shows our check byte, or later, does not
clear the condition: the byte receiver's input register and header flag
put its clear of ``fb_valid`` after the ``stream_sent`` event of that
check byte, so ``pwr_done`` rises, and a later header clears ``fb_valid``
but not ``pwr_done`` (section 6.4). Two
expectations that the same sections touch stay as they were: ``tx_rate``,
which only a good stream writes (section 2.8), and the pilot's stop, which
follows the good stream stored before the header (section 6.4). No check
was removed, loosened, narrowed to fewer cycles or given a longer delay.
The change is commit b6d8d85.

The twelve runs were run on the mended bench at each period below, on
release 2.0's RTL (commit 9f7c056, unchanged since) and on release 1.2's
(commit 3e386ed), with Verilator and the sign-off command's build options.
Every run passed.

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

The cycle figures are the same on both RTLs at each period. The pass takes
18,191 cycles from the end of the capture at every period, and the cycles
fewer at shorter periods lie before it, where the design waits for
samples that the bench sends at its own rate in ns.

The sign-off configuration plants a deliberate test bug as a fault
(``tests/faults/fb_valid_over_header.patch``): ``fb_valid`` stays set over
a partner header. On release 2.0's RTL with the patch, the mended bench
fails ``test=partner_sweep`` at 5.80 ns in core cycle 19,902, and at
6.45 ns in cycle 19,900, with the message of the table above. The bench
before the mend passes all twelve runs with the patch at both periods, so
it did not see the rule. The fault check of the sign-off command (a copy
of the project with the patch, ``fails = "bench"``) passed in each run of
the function checks on this tree.

3.3 Extra bench
---------------

``tests/survivors/pivot_case_tb.sv`` is an extra bench of the sign-off
configuration, made for two survivors of the mutant draw at 5.80 ns
(section 7.5). It resets the block, starts a pass through CTRL, sends the
samples of its case over and over with the first pair of each period
flagged, and holds our byte stream and the feed-forward taps to the
reference model's files. Its case, ``tests/survivors/cases/pivot_carry``,
is written by ``tests/survivors/make_pivot_case.py`` from the
``pivot_round`` case: the pairwise sums of the two periods are kept, so the
channel estimate is the same, and the differences get the energy that makes
the equalizer's first diagonal 1,517,167 (``s2f`` 50,169, ``rx_rate`` 6).
That diagonal is one of the 36 of the 2^23 positive ones at which bit 10 of
the pivot's ``error_high`` reaches ``rho`` through the carry into bit 22
of the Newton error sum; none of the 96 pivots of any case under
``tests/cases`` is one of them. CI checks that the committed case is as
the generator writes it.

==========================  ====================================================
Run                         Content
==========================  ====================================================
``+test=pivot_case``        One pass on ``pivot_carry`` without gaps.
``+test=capture_gap``       The same pass with ``rx_smp_valid`` low for one
                            cycle before the last pair of every period, so that
                            a cycle without a pair falls just before the
                            capture's last pair (section 2.3 of the
                            specification: the capture takes the next 1,024
                            valid pairs whatever gaps lie between them).
==========================  ====================================================

Both runs pass on the RTL at 5.80 and 6.45 ns in under 0.2 s each. With
``error_high[10]`` held at 1 in the pivot, both fail at both periods
("ff tap 44 is fca0, the model's is fca1"). With the capture's
``count == LAST_PAIR`` held at 0 in ``last_due``, ``capture_gap`` fails at
both periods ("0 of 99 stream bytes by the timeout") and ``pivot_case``
passes. The sign-off command counts an extra bench in its bench, coverage
and mutant checks, but not at a release, so a release run scores the
mutants on the twelve runs alone.

4. Figures
==========

The workload prints the figures below. The duties come from the model,
since the testbench does not look inside the block.

=========================  ====================================================
Figure                     Source
=========================  ====================================================
``train_cycles``           CYCLES after the pass
``post_capture_cycles``    port-visible length from CORRELATE to the check byte
``factor_start_ns``        absolute time, start of the equalizer factorization
``factor_end_ns``          absolute time, end of its last cycle
``factor_lane_duty``       word 5 of ``expected.hex`` / 1,000
``factor_bank_duty``       word 6 / 1,000
``pivot_latency``          word 7, which PIVOT_LATENCY must equal
=========================  ====================================================

In the whole sign-off run on layout run 10 the workload gave 19,472
training cycles, 18,191 after capture and a pivot latency of 22. The eleven
runs together covered 98.7 % of the RTL's lines (1,671 of 1,693) and
97.2 % of its branches (584 of 601), and all of them passed again on the
synthesized and on the routed netlist from random and all-ones starts (22
of 22 gate-level items).

5. Coverage of the review findings and the ordering rules
=========================================================

The design review's findings that need a testbench run are mapped below.

=======  ====================================================================
Finding  Run and check
=======  ====================================================================
R1       every run with a pass: taps and stream against the model
R2       ``partner_sweep``: partner streams in every phase (phases seen by
         the poller are printed with the partner bytes near each poll)
R3, R5   every pass: post-capture length and CYCLES against the model
R4       every pass: taps against the model
R6       ``isolation``: isolation and ``rst_trn_n`` in every half cycle of an
         access, ``reg_err`` or the right data, never a hang, and the first
         access after each
R7       ``tap_reset``: every tap old or new after a reset in each cycle of
         the tap writes; ``resets``: ``rst_reg_n`` in each cycle of a
         transfer
R8       ``partner_sweep`` (late stream), ``power`` (restore keeps
         ``pwr_done`` low)
R9       ``failures`` and ``resets``: ``rst_core_n`` alone in mid-pass, then
         a clean pass
R10      ``failures``: all-zero samples and the noiseless steep channel
         complete as the model says, since the noise floor keeps every
         pivot of ``A`` above the pivot floor
R11      ``iso_phase``: release of ``pwr_iso_en`` in four phases of
         ``clk_core``, each followed by a pass against the model
E1       ``isolation``: six back-to-back AON_STATUS reads after ``rst_reg_n``
         alone for 4 and 7 cycles, each accepted read with the true status
E2       ``registers``: 48 assertions of ``rst_core_n`` at random phases of
         both clocks, AON_STATUS ``32'h0000_0004`` from the 12th
         ``clk_reg`` cycle of each
E3       ``bist``: a start aimed at TAPS offset 54, ``ff_valid`` clear in
         the new pass's CAPTURE
E4       ``power`` (``rst_trn_n`` alone) and ``iso_phase`` (whole power
         sequence): a good partner stream after the restore, ``pwr_done``
         low until a started pass completes
E6       ``partner_sweep``: a 98-byte stream, then a retrain with a good
         stream; a retrain during a stream with an ``8'hA5`` among its
         remaining taps and gaps up to 15 cycles, then the same stream
         again; a stream cut after the start, then the full stream with
         its header in cycle 1,024, the first cycle in which the partner's
         stream of a retrain can come (Specification, section 2.8); a
         stream of an earlier pass with the start 22 to 41 cycles after
         its header and a pause of 17 to 55 cycles after byte 70, and one
         with the start 34 to 51 cycles into a pause of 80 to 119 cycles
         after byte 40, byte 80 the only ``8'hA5`` from the pause on,
         each followed by the partner's good stream of the retrain 2,000 to
         10,000 cycles after the start, which must count
=======  ====================================================================

The reset cases of the requirements and the ordering rules of the
interface are mapped below.

=================================================  ==============================
Case                                               Run
=================================================  ==============================
Each reset alone in mid-traffic                    ``resets``
Access in the first cycle after each reset         ``resets``, ``isolation``
Minimum length, alone and together, random start   ``resets`` (seeds 1 and 2)
Each cycle of a transfer between clocks            ``resets``
Start while a pass runs                            ``failures``
Start while our stream is sent                     ``failures``
Start while BIST runs                              ``bist``
``bist_start`` while a pass runs                   ``bist``
Start and ``bist_start`` in one write              ``bist``
Write to a read-only register                      ``registers``
SCRATCH read in the access after its write         ``registers``
Partner stream in any phase                        ``partner_sweep``
Partner stream during isolation                    ``power``
Two partner streams                                ``partner_sweep``
Trainer access during isolation or reset           ``isolation``, ``power``
``rst_trn_n`` during tap writes                    ``tap_reset``
``rst_reg_n`` during a bridge transfer             ``resets``
Start while a partner stream arrives               ``partner_sweep``
``pwr_done`` waits for our check byte              ``partner_sweep``
A partner header clears ``fb_valid``               ``partner_sweep`` (section 3.2)
Pilot unbroken until the partner's stream          every run with a pass
Clamped answer ends with ``reg_err``               ``isolation``
``rx_rate`` and ``tx_rate`` kept unequal           ``failures``
=================================================  ==============================

6. Not covered
==============

The following are not checked by this testbench.

* A failed pass. With the noise floor of the specification no case can
  make a pivot fail, so ``STATUS.fail`` and the rules of a failed pass
  (no taps, rate or stream, its CYCLES) are checked only if a case file
  declares a failure.
* Two of every three cycles of the tap-write phase in the run set, which
  ``+test=tap_reset +seed=2`` and ``+seed=3`` (or ``+stride=1``) cover.
* A start in TAPS offset 0, where the rates are written, and
  ``bist_start`` while BIST runs (Link Trainer Interface, section 4).
* A start landing in exactly the cycle in which a pass ends. The bench
  can aim a start at a cycle only through a ``clk_reg`` edge that reaches
  it, as ``bist`` does for TAPS offset 54, and no run aims at the pass's
  last cycle.
* Metastability and runt clock pulses. The runs release resets and
  isolation in every cycle and phase, but RTL simulation resolves them
  cleanly. The four-state run with forced switched-domain outputs is done
  on netlists.
* Scan shift. ``scan_en`` and ``test_mode`` stay low and ``scan_out`` is
  not read.
* Unassigned addresses inside the always-on and trainer ranges (Link
  Trainer Interface, section 2.1).
* The clearing of ``stream_error`` by a start (Link Trainer Interface,
  section 3.2) and the value of ``stream_sent`` through a switched reset
  (Link Trainer Specification, section 6.2).
* A stale partner stream whose bytes still arrive from cycle 1,024 of the
  new pass on, where the Link Trainer Specification, section 2.8, ends its
  framing. No bench sends such bytes, and the top-level bench sends no
  stream of a retrain before cycle 1,024.
* The lane and bank duty figures, which are taken from the model.
* The exact cycle in which ``pwr_done`` rises and the pilot stops. The
  testbench allows up to 16 cycles after the later of the two check bytes
  for the rise and 24 cycles after the partner's stream for the stop.

7. Mutants
==========

7.1 Survivors of run 10
-----------------------

In the whole sign-off run on layout run 10 the runs caught 25 of the 30
mutants of the draw over all modules (bar 26, two more proved equivalent
and drawn again) and 17 of the 20 control mutants (bar 14, one set aside).
Before the sign-off command counts a survivor it applies two rules. A proof
that the mutant changes no output from a start of zeros replaces it, and it
runs under a CPU limit of 20 s (``prlimit --cpu=20``). An analysis that the
mutant changes only a memory's idle pins, reads that no output uses or one
address bit at every access sets it aside, and it runs under a limit of
36 s. A proof log left empty under its limit, or an analysis log that ends
in a progress line of the property-directed reachability engine with no
result, means that the limit stopped it undecided.

Both rules were tried on every survivor, and none was decided in its favour.
The survivors, the verdict printed in the mutant table of the run and the
outcome of each rule are listed below.

====  ==========================  ====================  ========  ===================  ==========================
No.   Place                       Change                Verdict   No-change proof      Set-aside analysis
====  ==========================  ====================  ========  ===================  ==========================
0     ``train_control.sv`` line   ``fan_row`` never     survived  log empty,           last line at frame 23,
      955, ``fan_row``            reset                           undecided            30.28 s, undecided
7     ``sram_256x32.sv`` line     ``write`` stuck at 0  survived  log empty,           last line at frame 42,
      105, ``read_now`` of        in ``!write``                   undecided            18.63 s, undecided
      ``g_bank[10]``
16    ``isolation_clamp.sv``      ``iso_n`` stuck at 1  survived  log empty,           "Output 0 of miter
      line 37, AND clamp of       at pin B                        undecided            "spread" was asserted in
      ``ff_tap`` bit 6                                                                 frame 0", not applicable
20    ``lane.sv`` line 48,        ``operand_first``     survived  log empty,           last line at frame 105,
      ``operand_first`` of        never reset                     undecided            25.62 s, undecided
      ``g_lane[6]``
23    ``train_control.sv`` line   ``lane_req`` never    survived  log empty,           last line at frame 48,
      955, ``lane_req``           reset                           undecided            21.98 s, undecided
94    ``train_control.sv`` line   ``rows >              survived  log empty,           last line at frame 53,
      330, ``next_rowbase``       LANE_STRIDE`` stuck             undecided            22.84 s, undecided
                                  at 1
95    ``capture.sv`` line 59,     ``count ==            survived  log empty,           last line at frame 69,
      ``last_due``                LAST_PAIR`` stuck               undecided            23.07 s, undecided
                                  at 0
107   ``register_port.sv`` line   ``status_toggle_q ==  survived  log empty,           "Output 0 of miter
      400, ``status_toggle_q``    status_ack_seen``               undecided            "spread" was asserted in
                                  stuck at 1                                           frame 9", not applicable
====  ==========================  ====================  ========  ===================  ==========================

Mutants 0 to 23 belong to the draw over all modules and 94 to 107 to the
control draw. An assertion of the analysis miter means that the mutant
changes more than the rule allows, so it cannot be set aside. No survivor
was proved equivalent, so the analysis of section 7.2 rests on the design
and not on a proof.

7.2 Analysis of the survivors
-----------------------------

By the design, the five survivors of the draw over all modules change no
port in any cycle, for the reasons listed below.

=====================================  ========================================
Mutant                                 Reason
=====================================  ========================================
``fan_row`` of the train control       It feeds only ``lane_bank`` and
never reset                            ``lane_addr``. After a reset these are
                                       loaded once with ``lane_req`` low, and
                                       the crossbar reads them only with
                                       ``lane_req``.
``lane_req`` of the train control      Its start state makes one read of bank
never reset                            0, word 0 in the first cycle after a
                                       switched power-up. The returned word
                                       goes to the lanes' operand registers,
                                       and every operation that uses it is
                                       issued with a fresh read.
``operand_first`` of a lane never      It only clears the accumulator, which
reset                                  is zero after the reset, and the next
                                       edge loads it again.
``write`` in ``!write`` of a memory    A write also loads the wrapper's read
wrapper's ``read_now`` stuck at 0      register two cycles later. The crossbar
                                       takes that register only in the cycle
                                       of its own read, which the write can
                                       never occupy because the memory has one
                                       port. The March test selects the BIST
                                       path, which the mutant leaves alone.
An AND clamp of a feed-forward tap     The write enable beside it is clamped,
data bit stuck open                    and the tap store registers the enable
                                       and the data on the same edge, so the
                                       unclamped bit is never written.
=====================================  ========================================

The sign-off bench observes only the ports, so it cannot hold checks on
internal cells. A trial bench with two checks bound to the mapped netlist
was run on the mutant netlists of the sign-off command: every clamp cell's
output low while ``pwr_iso_en`` is high, and no SRAM enabled in the first
40 cycles after a switched power-up. In the power run it caught the open
clamp and ``lane_req`` never reset, and the other three survived. Those two
mutants therefore leave internal state wrong that no port shows, and the
score stays at 25 of 30 against the bar of 26, listed as an open item.

7.3 Checks in every cycle
-------------------------

An output counts for a mutant in every cycle, valid or not. The output
monitor and the exact write edge of the feedback taps were therefore added,
so that the testbench holds every output in every cycle to the values of
the Link Trainer Interface, section 1. The checks added are listed below.

=====================================  ========================================
Check                                  Cycles
=====================================  ========================================
Pilot and byte data zero               every cycle with their valid low
``reg_err`` and ``reg_rdata`` zero     every ``clk_reg`` cycle without
                                       ``reg_ack``, in reset too
Every ``clk_core`` output zero         from the second sample with
                                       ``rst_core_n`` low
Pilot, stream and ``pwr_done`` low     from the fourth sample with
                                       ``rst_trn_n`` low
Taps held                              under ``pwr_iso_en`` from its second
                                       edge, and before the first pass of a
                                       run (power-up included)
Feedback tap written                   exactly at the fourth edge after its
                                       high byte, and at no other edge
=====================================  ========================================

Each check was seen to fail in a trial build with its expected value
altered (pilot data ``2'b01``, byte data checked against ``8'hA5`` while
valid, ``reg_rdata`` checked in the ``reg_ack`` cycle, taps all ones under
``rst_core_n``, ``pwr_done`` high under ``rst_trn_n``, held taps inverted,
and a write edge of 5). In the run of the function checks below, the pilot
check was the first to fail on mutant 100 (``tx_pilot_data is 01 while
tx_pilot_valid is low``) and the register check on mutant 3. Both mutants
were caught in run 10 as well.

The eleven runs also pass with the new checks on the synthesized and on
the routed netlist of run 10, each from three random starts and from all
ones (88 gate-level runs on the netlists of the sign-off run of run 10).

The five survivors of the draw over all modules were then run through all
eleven runs with the new checks, from the all-ones start that the sign-off
command uses for them. None of them failed, as the analysis of section 7.2
expects.

The scores before and after the every-cycle checks are compared below. The
later column is a run of the function checks (design, bench, coverage and
mutants) on commit 919aa7b, written to ``build/so_mut2``.

=========================  =================  =================  =======
Figure                     Run 10             Commit 919aa7b     Bar
=========================  =================  =================  =======
All modules                25 of 30           25 of 30           26
Control logic              17 of 20           17 of 20           14
Lines covered              98.7 %             98.7 %             90 %
Branches covered           97.2 %             97.2 %             90 %
=========================  =================  =================  =======

The same mutants survive (0, 7, 16, 20 and 23 over all modules, 94, 95 and
107 in control logic), and the score over all modules stays one short of
its bar.

7.4 Cases from the specification
--------------------------------

Each survivor of the mutant draw was worked through the Link Trainer
Specification and the Link Trainer Interface for a legal stimulus that
brings its change to a port. Every case was run on the sign-off command's
mutant netlist with all outputs recorded at each change, and the record was
compared with that of the netlist without a mutant. A probe on the
mutated node confirmed that each mutant changed internal state in the runs
named. For all five mutants the records were identical bit for bit in the
twelve runs of section 3, in the ``power`` run from a random start, in the
``survivors`` run from a random and an all-zero start, and in a trial run
that added a pass started at once after a switched power-up, isolation
pulses through the tap writes and a power cycle in mid-pass.

The cases tried and their results are listed below.

===========================  ================================  =================================
Mutant                       Cases tried                       Result
===========================  ================================  =================================
``fan_row`` of one lane of   Switched power-up from the        No port shows it. It is loaded
the train control never      all-ones and random starts        on every edge, so it differs
reset                        with the clock gate closed        only up to the first switched
                             (``power``, ``survivors``),       edge after a reset that held
                             where it held ``6'h3F`` at the    the clock stopped. On that edge
                             first switched edge. Power        it loads ``lane_bank`` and
                             cycles in mid-pass                ``lane_addr`` while
                             (``iso_phase``) and each reset    ``lane_req`` takes the reset
                             in mid-pass (``resets``).         value of ``fan_req``, which is
                                                               low. The crossbar uses both
                                                               fields only under ``lane_req``,
                                                               and the next edge reloads them
                                                               from the idle command.
``write`` in ``!write`` of   Every pass (bank 10 is written    No port shows it. The crossbar
bank 10's ``read_now``       759 times in ``power``, and       takes a wrapper's read register
stuck at 0                   each write now reloads its read   only in cycle c + 4 of a read
                             register). The March test after   issued in cycle c, and a write
                             a pass (``bist``) and from the    issued in cycle c reloads it in
                             first accepted access after a     cycle c + 4. A memory has one
                             switched power-up                 port, so a read and a write are
                             (``survivors``). Isolation        never issued in one cycle. The
                             pulses through the tap writes.    March test uses the BIST half
                                                               of ``read_now``, which the
                                                               mutant leaves alone.
Clamp of ``ff_data`` bit 6   Isolation after a pass            No port shows it. The bit
open                         (``power``, 15 cycles with the    reaches a tap only through the
                             unclamped bit high), isolation    tap store's data register,
                             in every half cycle of an         which is copied into a tap only
                             access (``isolation``), four      when the enable register beside
                             release phases                    it is set. Both registers
                             (``iso_phase``), and isolation    sample on the same edge and the
                             pulses of half and whole cycles   enable's clamp is intact, so a
                             through the tap writes (24        sample taken under isolation
                             cycles with the bit high in the   always carries a low enable.
                             trial run).
``operand_first`` of lane 6  Switched power-up from the        No port shows it. It only
never reset                  start state, where it was high    clears the accumulator two
                             at the first switched edge.       edges later. After a reset the
                             Power cycles in mid-pass, and     accumulator, the addend and the
                             each reset alone and together     operation registers between are
                             from a random start               zero or NOP, so clearing leaves
                             (``resets``).                     the accumulator at zero. A
                                                               reset with the clock running
                                                               loads it from the reset
                                                               ``lane_first``.
``lane_req`` of one lane of  Switched power-up from the        No port shows it. The extra read
the train control never      all-ones start, which reads       loads only bank 0's read
reset                        bank 0, word 0 at the first       register and the lane's return
                             switched edge. The March test     register. Every MSUB, MADD and
                             from the first accepted access,   ADDA is issued with its own
                             and a pass from the access after  read, the broadcast takes lane
                             it (``survivors``). Power cycles  0's return only with a read of
                             in mid-pass (``iso_phase``).      lane 0, and the March test reads
                                                               through the BIST port after
                                                               writing every word. The
                                                               earliest start reached the
                                                               train control 11 cycles after
                                                               the first switched edge, when
                                                               the extra read had ended.
===========================  ================================  =================================

The ``survivors`` run is kept because no other run starts the March test or
a pass from the first access accepted after a switched power-up. It fails
on 33 of the 42 caught mutants of both draws and on none of the survivors,
so the score stays at 25 of 30 against the bar of 26.

7.5 Survivors of the draw at 5.80 ns
------------------------------------

Release 2.0's RTL changed the lanes' correlation term and the pivot's
Newton products, so the draw at 5.80 ns differs from that of section 7.1
in one mutant. With the mended bench (section 3.2) the twelve runs catch
24 of the 30 mutants over all modules (two more proved equivalent by the
sign-off command and drawn again) and 17 of the 20 in control logic (one
more set aside). The extra bench of section 3.3 catches mutant 11 of the
first draw and mutant 95 of the control draw, which gives 25 of 30 against
the bar of 26 and 18 of 20 against the bar of 14. These are the function
checks of the sign-off command on commit 638276d (``--only
bench,coverage,mutants,faults``). A release run counts the twelve runs
alone: 24 of 30 and 17 of 20.

Each survivor was worked as the mutant rule asks: a port test where one
exists, else a proof of the unit with the mutant against the unit without
it. ``tests/survivors/prove_survivors.py`` builds a miter of the two
copies of a unit with every input shared and free in every cycle, resets
included, and every register starting at zero, as the sign-off command's
own proofs start, and asserts that every output is the same in every cycle.
It runs a bounded check (SymbiYosys, smtbmc with Yices, depth 12, 600 s)
and then ABC's property-directed reachability (pdr, 1,800 s). A failing
assertion is a trace in which the unit's outputs differ; a pdr pass is a
proof that they never do. Where a mutant only removes an arm of a
condition, the script proves instead that the arm is never taken, by an
assertion in that arm of one copy. Three self-test entries (an unchanged
synchronizer proved equal, an inverted one found changed, an arm that the
first cycle takes found reached) must come out as stated, and the script
fails otherwise; it was seen to fail with one expectation altered. The
results below come from one run of the script on commit f9a3f84, each
entry in a process of its own beside the whole sign-off run.

======  ======================================  =====================  ===========================================
Mutant  Change                                  State                  Unit run, engine and time
======  ======================================  =====================  ===========================================
11      pivot ``error_high[10]`` stuck at 1     caught by              none needed
                                                ``pivot_case`` and
                                                ``capture_gap``
95      capture ``last_due``, ``count ==        caught by              capture: pdr finds outputs that differ after
        LAST_PAIR`` stuck at 0 (control)        ``capture_gap``        1,027 cycles in 44 s (bounded check to 12
                                                                       passes in 5 s); the trace led to the run
0       train control ``fan_row`` never reset   survives: the unit     train control: bounded check finds
                                                changes, the block     ``lane_bank`` different in the fifth cycle
                                                does not at a port     (4 s), while ``lane_req`` is low
7       bank 10 ``read_now``, ``write`` stuck   survives: the unit     memory wrapper with the macro cut out (its
        at 0 in ``!write``                      changes, the block     pins are the same in both copies, so its
                                                does not at a port     read data is a shared free input): bounded
                                                                       check finds ``rdata`` different in the
                                                                       seventh cycle (1 s)
16      AND clamp of ``ff_data`` bit 6,         survives: proved no    the 23-bit clamp of ``ff_we``,
        ``iso_n`` stuck at 1                    change                 ``ff_index`` and ``ff_data`` with the tap
                                                                       store, as the always-on domain connects
                                                                       them: pdr proves no change in 37 s (bounded
                                                                       check passes in 498 s)
20      lane 6 ``operand_first`` never reset    survives: proved no    lane, with its two partial products as
                                                change                 shared free inputs (they come from operand
                                                                       registers that the mutant does not reach):
                                                                       pdr proves no change in 30 s (bounded check
                                                                       stopped at its 600 s limit)
23      train control ``lane_req`` never reset  survives: undecided    train control: bounded check to 12 passes
                                                at the unit, no port   (96 s), pdr stopped at its 1,800 s limit;
                                                shows it               the unit can differ only when a reset
                                                                       meets a lane request, which comes after the
                                                                       capture's 1,024 pairs, past any bounded
                                                                       depth
94      train control next_rowbase, ``rows >    survives: proved no    train control: the arm that the mutant
        LANE_STRIDE`` stuck at 1 (control)      change                 removes is unreachable, pdr in 298 s
                                                                       (bounded check 2 s); the miter itself
                                                                       passed the bounded check (99 s) and pdr
                                                                       stopped at 1,800 s
107     register port ``status_toggle_q ==      survives: the unit     register port (both clocks): bounded check
        status_ack_seen`` stuck at 1 (control)  changes, the block     finds ``reg_rdata`` different in cycle 17
                                                does not at a port     (2 s)
======  ======================================  =====================  ===========================================

The arm that mutant 94 removes is the ``else`` of line 330, the only line
of the train control that coverage leaves unreached: CORRELATE ends at
offset 512 x 4 + 24, so the word-511 test runs in rounds 1 to 3 alone,
with 48, 34 and 20 rows, all above the 14 lanes.

Of the five survivors of the draw over all modules, 16 and 20 are proved to
change nothing at their units, 0 and 7 change their units but no port
(section 7.4), and 23 is undecided at its unit and showed at no port in the
cases of section 7.4. Of the control draw, 94 is proved to change nothing
and 107 changes its unit but no port. The score over all modules therefore
stays one short of its bar, and the mutant row stays in the pending list.

Where the unit changes, no proof of no change at that unit can exist, and
the reasons why no port shows the change are those of section 7.4 for 0
and 7. Mutant 107 copies the status into its hold register in every core
cycle instead of once per handshake, so a read of AON_STATUS can return a
value a few cycles newer than the design without it returns. The Link
Trainer Interface (section 3.1) gives no age for that copy, so both answers
are correct and no port test can tell them apart. In the function checks
on commit 638276d the sign-off command's own no-change proofs of 0, 7, 16,
20, 23, 94 and 107 left empty logs under their limit (undecided), its
set-aside analyses of 0, 7, 20, 23 and 94 ended on a progress line of the
reachability engine (undecided, 20 to 30 s), and those of 16 and 107 found
a change beyond what the rule sets aside. The command therefore counts all
seven as survivors; the proofs above are the project's own and do not
change its score.

Mutant 95 was a gap in the runs: no run left a cycle without a sample pair
just before the capture's last pair, where the mutant never raises the
capture's done and the pass hangs. Mutant 11 needed a channel whose first
equalizer diagonal is one of 36 values; section 3.3 gives how the case was
made.

7.6 Survivors of the draw on release 2.1
----------------------------------------

Release 2.1 gates the clocks of the lanes, the crossbar, the pivot's root
pipeline and the tap store (Link Trainer Specification, section 6.5). In
the function checks of the sign-off command on commit 1280c9e the runs
catch 25 of the 30 mutants over all modules (bar 26) and 17 of the 20 in
control logic (bar 14). Mutants 8, 17, 22 and 94 are the survivors 7, 16,
23 and 94 of section 7.5 drawn again at the same nodes (8 in bank 10),
and 3, 28 and 107 are new. The whole runs of commits 9949e63 and 643b515
(runs 21 and 22), on the frozen RTL, left the same seven survivors, with
25 of 30 over all modules and 18 of 20 in control logic.

The draws on releases 2.3 and 2.4 number 8 and 28 as 7 and 29 and leave
the same seven survivors. On release 2.4's RTL the first draw (CI of
commit 040f8be) also left mutant 13, the byte receiver's header event
with ``byte_data == HEADER`` stuck at 1, which lets every byte taken while
idle clear ``fb_valid``. From commit f665f1b the partner sweep sends idle
bytes after the retrain's good stream and reads AON_STATUS again, which
catches it, and the whole runs of commits 110eed9 (run 30, release 2.4)
and c8456b9 (run 31, release 2.4.1, the same RTL and draw) caught 25 of
30 over all modules and 18 of 20 in control logic.

Every survivor was run through ``tests/survivors/prove_survivors.py``,
which now holds entries for the 2.1 draw beside those of section 7.5. The
2.0.1 entries take their RTL from release 2.0.1 (commit 3137646), so they
still elaborate. A unit with clock gates keeps them as the kit cell's
model, a latch transparent while the clock is low and an AND, with the
clock a free input (multiclock), so a reset can also rise and fall between
two edges, as it does while the trainer's clock is stopped at a switched
power-up. ``scan_en`` is held at 0, since the RTL has no scan multiplexers.
A depth then counts solver steps, two to a clock cycle. Products whose
operands the mutant does not reach are cut out as shared free inputs, and
those operands become outputs that the miter compares, so a cut that a
mutant could make unsound shows as a difference.

Two entries put train_control's command registers in front of lane 13 for
mutants 28 and 107. In them ``wake`` is the decode of the command, as
train_control registers it, and a SCALE always carries first and last,
because every SCALE of the schedule has both and a lane takes one only
where it is enabled. Every other lane input stays free. A third entry runs
107 with the lane gate as a load enable on one clock, as the gated lane's
own proof does, which is exact there because the mutant changes no reset.

Five self-test entries must come out as stated, or the script fails: the
synchronizer and the gated sequencer unchanged are proved equal, the
synchronizer with its output inverted and a lane whose gate ignores
``drain`` are found changed, and the gated capture's arm branch is found
reached. With the lane's fault taken out of its self-test the script was
seen to fail ("expected changed"). The limits are a bounded check to depth
12 under 600 s and pdr under 1,200 s, and the entries ran four at a time.
The results are listed below.

======  =====================================  ========================  =============================================
Mutant  Change                                 State                     Unit run, engine and time
======  =====================================  ========================  =============================================
3       pivot ``error_low`` never reset        undecided at the unit,    pivot with the seed, its square and the
                                               no port shows it          error products as shared inputs: bounded
                                                                         check to 12 steps passes (90 s), pdr stopped
                                                                         at its 1,200 s limit
8       bank 10 ``read_now``, ``write`` stuck  the unit changes, no      memory wrapper with the macro cut out: bounded
        at 0 in ``!write``                     port shows it             check finds ``rdata`` different at step 3
                                                                         (1 s)
17      AND clamp of ``ff_data`` bit 6,        proved no change          the 23-bit clamp with the gated tap store:
        ``iso_n`` stuck at 1                                             pdr proves no change in 479 s (bounded
                                                                         check to 12 steps passes, 489 s)
22      train control ``lane_req`` never       undecided at the unit,    train control: bounded check to 12 passes
        reset                                  no port shows it          (113 s), pdr stopped at its 1,200 s limit
28      lane 13 ``product_last`` never reset   the unit changes with     free inputs: bounded check finds the operand
                                               free inputs; undecided    stage different at step 7 (1 s); with
                                               under the command rules   train_control's command registers, bounded
                                                                         check to 12 steps passes (5 s) and pdr
                                                                         stopped at its 1,200 s limit
94      train control ``next_rowbase``,        proved that the arm it    train control: pdr proves the arm
        ``rows > LANE_STRIDE`` stuck at 1      removes is never taken    unreachable in 387 s (bounded check 4 s);
        (control)                                                        the miter itself passes the bounded check
                                                                         (133 s) and pdr stopped at 1,200 s
107     lane 13 ``product_live``, ``(product_  the unit changes with     free inputs: bounded check finds the operand
        op != NOP) || product_first`` stuck    free inputs; undecided    stage different at step 7 (1 s); with the
        at 0 (control)                         under the command rules   command registers and the latch model,
                                                                         bounded check to 12 steps passes (6 s) and
                                                                         pdr stopped at its 1,200 s limit; with the
                                                                         gate as a load enable, bounded check stopped
                                                                         at 600 s without a trace and pdr at 1,200 s
======  =====================================  ========================  =============================================

The free-input traces of 28 and 107 hold ``wake`` low under a command,
which train_control never does. In 28 a reset that falls just after an
edge leaves ``product_last`` set, so the mutant's gate stays open for a
multiply that the design's closed gate skips. In 107 the mutant's gate
closes while the design's is held open by the product stage, and the
design takes a command that the mutant misses.

The reasons why no port shows the survivors that change their units, or
that stay undecided, are given below from the RTL.

========  ======================================================================
Mutant    Reason
========  ======================================================================
3         The root pipeline has no hold multiplexers, and the gate opens for a
          take and the twelve edges after it. A stale ``error_low`` after a
          reset between two edges reaches ``error_scaled`` on the first edge
          after the reset, and ``rho_out`` on the fourth edge of the next
          take. By the thirteenth edge every stage holds that take's data,
          and the schedule selects RHO for the broadcast only in the cycle
          after it (take at offset 11, SCALE at offset 19, five stages of
          ``sel_line``). ``fail`` does not depend on ``error_low``.
8         As 7 in section 7.4: the crossbar takes a wrapper's read register
          only in cycle c + 4 of its own read, which a write never shares.
22        As 23 in section 7.4. The stale request reads bank 0, word 0 in the
          first cycle after a reset with the clock stopped. The crossbar gate
          is open in that cycle (``busy`` is set in reset) and stays open
          while the read is in flight, so the word reaches the lane's return
          registers, which every later read reloads before it is used.
28        A set ``product_last`` after a reset sets ``round_last`` on the
          second edge after the release, and ``result`` is loaded on the
          third. The accumulator and ``round_kind`` then still hold their
          reset values, so ``result`` is loaded with 0, the value it already
          holds.
107       The term removed keeps the gate open while the product stage holds
          a command without last. Without it the gate can close for one edge
          with the command in the addend stage, which happens only when
          nothing is in the stages before and after it and no command
          follows within three cycles. The command then reaches the
          accumulator one edge later. A command with last is never delayed,
          since ``product_last`` stays in the term, and ``result`` is loaded
          only by such a command, three or more edges after any delayed one.
          A SCALE without last would be delayed too, but the schedule issues
          every SCALE with first and last.
========  ======================================================================

Lane 13 does take lone commands without last in every pass. In FEEDBACK
it is enabled but not yet active at offset 0 of the first three rounds,
and gets a NOP with first that clears its accumulator; its first MADD
follows 13, 27 or 41 cycles later. A start command or a failed pivot can
cut a pass after any command, and the lanes then get no command until
CORRELATE, whose first CORR clears the accumulator. In each case the clear
or the sum lands one edge later in the mutant and is overwritten or read
only after it has landed. No extra bench run was therefore written for
107. By the reasons above no command sequence that train_control can issue
changes lane 13's ``result``, but the unit proof under the command rules
is undecided, and the free-input difference needs ``wake`` low under a
command.

The score over all modules stays at 25 of 30, one short of its bar, and
the mutant row stays in the pending list. The results come from the
script at commit ab1b85c, except 22, 94's arm and the latch-model runs of
28 and 107 under the command rules, which ran with the script before it.
In that state the gated miters still ignored output bits where the design
without the mutant is x, and the pivot's seed table was not cut out. Two
runs (94 and 107 with the load enable) were ended by an outside signal
after 580 and 311 s and were run again in full.

8. Clock gating
===============

Release 2.1 gates the clocks of idle units (Link Trainer Specification,
section 6.5), and must show the same value at every port in every cycle as
release 2.0.1. The testbench, its cases and the extra bench are unchanged.

8.1 Runs
--------

The twelve runs passed on the gated RTL (RTL freeze, commit a3da520) at
each period below, built with Verilator and the sign-off
command's options, with the figures of release 2.0.1 at every period.

==========  ===========  ==================  ================
Period      Runs         ``train_cycles``    ``pivot_latency``
==========  ===========  ==================  ================
6.45 ns     12 of 12     19,472              22
6.2 ns      12 of 12     19,462              22
5.80 ns     12 of 12     19,443              22
5.6 ns      12 of 12     19,433              22
==========  ===========  ==================  ================

The extra bench's ``pivot_case`` and ``capture_gap`` passed at 5.80 and
6.45 ns, and the planted fault ``fb_valid_over_header`` still fails the
``partner_sweep`` run (whole sign-off run on commit 9949e63). The unit benches under ``tests/unit`` pass with the gates, whose
cell is modelled as its latch and AND gate.

8.2 Unit proofs
---------------

Three gated units are proved equal to release 2.0.1's units (commit
3137646) cycle for cycle, with every input and reset free, by miters of
the two units in SymbiYosys. The results of one run of each script on the
2.1 RTL are listed below.

==================  ===========================  ==========================================  ===========
Unit                Model of the gate            Result                                      Time
==================  ===========================  ==========================================  ===========
Lane                a register behind the gate   equal: bounded check to 12 steps, then      16 s, 16 s
                    loads where its enable was   k-induction (smtbmc, Yices) with the
                    high before the edge         pipeline state compared stage by stage
Tap store           the cell's latch and AND,    equal: bounded check to 10 steps (ABC       178 s, 170 s
                    clocks free (multiclock)     bmc3), then ABC pdr, in 12 parts of 8 tap
                                                 words each
Register port       the cell's latch and AND,    equal: bounded check to 10 steps, then      1 s, 89 s
                    clocks free (multiclock)     ABC pdr, whole
==================  ===========================  ==========================================  ===========

From release 2.3 the register port's gold is release 2.0.1's port with
release 2.3's mends applied (``tests/gating/register_port.patch``, the
mends of the Design Review, section 6, and nothing else), so that the proof
still shows that the gates alone change nothing. On the 2.3 RTL the
register port was proved equal in 2 s (bounded) and 70 s (pdr), and the
tap store in 209 s and 196 s. The script refuses a patch that does not
apply, and without the patch, or with it missing the synchronous clear of
``bridge_req``, it finds the units different (2 s and 12 s).

The lane's enables come only from flops on the lane's own clock and never
change while the clock is high, which is what the register model of its
gate takes. In the latch model the lane's reachability proof ran 16
minutes without an answer and was stopped; its bounded check passes to 8
steps. The lane's partial products are cut out as inputs shared by both
lanes, and the miter also compares the multiply flag and operands, so the
cut keeps the proof sound.

Each script is seen to fail on a faulty copy of its unit: a lane whose
``wake`` and drain ignore first and last on a NOP (finding C1) changes the
lane's result within 7 cycles (2 s), a tap store whose north half gate
loses ``write_enable`` (finding C3) and one whose south tap gates lose the
write bit (finding C2) change the tap outputs (1 and 2 s), and a register
port whose status hold gate misses its first load changes its read data
(2 s). CI runs both scripts with their self-tests.

Beside the proofs, random co-simulations of both kinds of unit against
release 2.0.1's were run in Verilator with the latch model: three seeds of
10 million cycles for the lane (about 630,000 idle NOPs with first or last
and 510 resets a seed) and eight seeds of one million core cycles for the
tap store and register port, with no mismatch. These are simulations and
decide nothing beyond their cycles.

The gates of the switched-domain units are proved in section 8.3.

8.3 Unit proofs of the switched-domain gates
--------------------------------------------

The gates of the sequencer, capture unit, SNR estimator, crossbar and
pivot root pipeline are proved against release 2.0.1's units by
``tests/gating_units/prove_units.py``. Its miters are built as in the tap
store's proof: the cell's latch and AND with the clock free (multiclock),
``scan_en`` held at 0, every input and reset free in every step, and every
register starting at zero. ABC's bmc3 runs to 10 steps (five cycles) under
a 60 s limit, and ABC's pdr then runs under a 1,800 s limit. The results
of one run of the script with its defaults on commit 61681a9 (497 s in
all) are listed below.

====================  =====  ==========  ==================  ==========  ==============================
Unit                  Gates  Engine      Depth or proof      Time        Result
====================  =====  ==========  ==================  ==========  ==============================
Sequencer, every      1      bmc3        trace at step 1     1 s         changed (``vs_addr`` after a
port                                                                     reset)
Sequencer, vs_addr    1      bmc3, pdr   10 steps, proof     1 s, 14 s   equal
with vs_req
Capture               2      bmc3, pdr   10 steps, proof     2 s, 18 s   equal
SNR estimator         4      bmc3, pdr   10 steps, proof     13 s, 97 s  equal
Crossbar, 11 parts    1      bmc3, pdr   10 steps, proof     29 s, 97 s  equal
Pivot root pipeline   1      bmc3, pdr   10 steps, proof     6 s, 82 s   equal under the schedule's
                                                                         RHO rule
====================  =====  ==========  ==================  ==========  ==============================

The one difference found is in the sequencer. After every reset, release
2.0.1's sequencer loads ``vs_addr`` with the stream's base address (144)
on the first edge, while the gated one keeps 0 until the first ``go``
opens its gate. ``vs_req`` is low in both copies all that time, and
train_control takes the address only with ``vs_req``, so no trainer port
shows it. With ``vs_addr`` compared only while ``vs_req`` is set, the
sequencer is proved equal.

Two units are proved with part of their inputs driven as train_control
drives them. The crossbar's ``lane_req`` is train_control's register of
``lane_req_next``, since its gate opens a cycle ahead of a request. The
crossbar is proved in 11 parts of four banks or two lanes. An earlier run
of the script (bmc to 24 steps) proved it whole in one part, where pdr took
790 s. The pivot's ``sel`` selects RHO only in the cycle after
the thirteenth edge from a take, where the schedule broadcasts the root,
and ``rho_out``, which no unit reads, is compared only in that cycle. The
gated root pipeline holds its last root where release 2.0.1's loads a new
value on every edge, so the ports cannot be equal without that rule.

The SNR estimator's four squares depend on the unit's inputs alone and
are cut out as shared inputs. The pivot's seed table and its six
partial products are cut out too, and their operands are compared in the cycle in
which a take's data pass through them, so a cut that the gate could make
unsound shows as a difference.

Seven self-tests with a faulty enable must be found changed, or the
script fails. All seven were found changed in the run above: a sequencer
gate without ``go`` (1 s), a capture write gate without the hunt and a
stream gate one cycle early (2 s each), an SNR energy gate without
``clear`` (pdr, 37 s), a crossbar ``busy`` without the fan-out request
(14 s), a pivot gate that closes one edge early (pdr, 79 s) and one without
``take`` (3 s). With one self-test's expected result set wrong, the script
was seen to exit 1. Every unit was attempted and none stayed undecided.
CI runs the script with its self-tests.
