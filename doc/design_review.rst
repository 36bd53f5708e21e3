.. ---------------------------------------------------------------------------
.. design_review.rst : review findings on the link trainer plan
.. ---------------------------------------------------------------------------

===============================
Link Trainer Design Review
===============================

1. Scope
========

The plan was read by reviewers who had no part in it, with only the
requirements and the plan in hand. Each finding below was shown with a
concrete failing case. The plan and the Link Trainer Specification were
corrected for each, and no requirement was eased.

2. Findings
===========

The findings of the first review are listed below with the test or run that
covers each. Runs named ``+test=...`` are runs of the top-level testbench.

====  ========  ========================================  ======================================  ==================================
No.   Severity  Failing case                              Fix                                     Covered by
====  ========  ========================================  ======================================  ==================================
R1    high      Column 5 at 12 lanes: row 21 reads bank   Row j is copied into the vector store   Schedule model's one-access-per-
                5 while row 5 must be broadcast from      while group 0 reads it; later groups    memory check over a whole pass;
                bank 5. With no arbitration a lane takes  broadcast from the copy.                crossbar assertion; taps equal to
                the wrong word.                                                                   the model's in ``+test=workload``
R2    high      Two PHYs started within 800 cycles put    The byte receiver writes each tap       ``+test=partner_sweep``: partner
                the partner's tap writes into our use of  straight to the south tap store.        stream in every phase of our pass
                the single-port vector store.
R3    medium    Substitution serializes on one bank and   Blocked forward substitution, one-row   Schedule model's phase lengths
                had no budget for the feed-forward        back substitution, both budgeted.       against the measured pass length
                solve.
R4    medium    Channel autocorrelation needs a           ``hq`` is copied into a spare area of   Schedule model's memory check;
                different operand in every lane from one  each lane's bank.                       taps equal to the model's
                vector store.
R5    medium    The 48-lag correlation took 4,096 cycles  The capture stream and 48 pilot lags    Pass length for LANES 6 to 14 from
                at one addition per lane per cycle.       go over the broadcast bus, two samples  the model; ``bench_train_cycles``
                                                          a lane a cycle.
R6    high      A register access in flight at isolation  Pending flag and sequence bit; a        ``+test=isolation``
                or trainer reset hung or completed        pending access ends with ``reg_err``.
                falsely.
R7    high      ``rst_trn_n`` falling 50 ps before an     ``rst_trn_n`` synchronized for          ``+test=tap_reset``
                edge during tap writes tore a stored      assertion; stage 2 blocks tap writes
                tap.                                      before stage 3 resets the trainer.
R8    high      ``pwr_done`` rose before the partner's    ``pwr_done`` waits for the partner's    ``+test=power`` with a late
                feedback taps arrived.                    good stream and falls on start and      partner stream
                                                          reset.
R9    medium    ``rst_core_n`` alone mid-pass left a      The switched reset is ``rst_trn_n``     ``+test=resets``
                partial tap set marked done.              AND ``rst_core_n``, both synchronized.
R10   medium    A zero or negative pivot had no defined   Noise floor at 1/1,024 of ``r(0)``;     ``+test=failures`` (all-zero
                result.                                   pivot floor ``D0 >> 12`` with a sticky  samples, noiseless steep channel)
                                                          failure.
R11   medium    The asynchronous ``pwr_iso_en`` drove     Two-flop synchronizer on free-running   ``+test=iso_phase``
                the clock gate directly and could cut a   ``clk_core`` ahead of the gate.
                pulse.
R12   high      Rows of ten SRAMs did not fit the         Bank rows of eight on the long edges,   First placement run and the
                outline at 63%.                           the other five SRAMs in a front-end     floorplan check on the placed
                                                          column.                                 design
R13   high      The IR window was far from "all lanes     Power window on the equalizer           ``check-ir-allbusy`` in both cases
                and banks busy".                          factorization, with the duty printed,   on run 14 (commit ee62d5d), VDD_TRN
                                                          the grid solved again at each unit's    at 1.43 %, and run 15 (release 1.1)
                                                          busiest 1,024 and 256 cycles, and the   at 1.51 % (section 4)
                                                          switched region's Metal5 at half the
                                                          pitch (run 14).
R14   medium    Every SRAM input fails hold at the slow   Masks tied high, inputs registered at   First placed run's hold report at
                corner by about 1 ns.                     the wrapper, delay cells budgeted.      both corners
R15   high      Three TopMetal1 pads stacked in one       Each rail's pad offset in x and y.      Routing and LVS checks of the
                column shorted the rails.                                                         first routed run
====  ========  ========================================  ======================================  ==================================

The cases of a second review of the plan are listed below.

====  ========  ========================================  ======================================  ==================================
No.   Severity  Failing case                              Fix                                     Covered by
====  ========  ========================================  ======================================  ==================================
S1    high      The partner's stream arrives while we     ``pwr_done`` also waits until our own   ``+test=partner_sweep`` (partner
                are still solving; ``pwr_done`` rose      stream's check byte is sent.            stream before, during and after
                with our last tap, before our stream was                                          ours)
                sent.
S2    high      Our pilot stopped or changed phase after  The pilot runs with unbroken phase      ``+test=workload`` checks the
                our own capture while the partner was     from start until the partner's stream   pilot until the partner stream is
                still capturing it.                       is stored; the correlation reference    stored
                                                          has its own state.
S3    high      An answer forced to zero by the clamps    The port waits three ``clk_reg``        ``+test=isolation`` and the
                matched the expected sequence bit and     cycles after an answer and ends the     register port's unit test
                completed a read with false data.         access with ``reg_err`` if isolation
                                                          or the switched reset was seen.
S4    medium    One always-on rate index could not hold   Two always-on registers, ``rx_rate``    ``+test=workload`` with unequal
                both directions' rates.                   and ``tx_rate``, both readable.         rates
====  ========  ========================================  ======================================  ==================================

3. Findings after the plan
==========================

The findings below came from the reference model after the plan was fixed.

====  ========  ========================================  ======================================  ==================================
No.   Severity  Failing case                              Fix                                     Covered by
====  ========  ========================================  ======================================  ==================================
D1    high      A weak received signal (the nominal       The right-hand side of the channel      Model case weak_signal and the
                channel at 1/8 amplitude) needs feed-     solve is shifted by e from the signal   model's range test
                forward taps above 2, which Q2.22 and     energy, so every later value is
                Q2.14 cannot hold; three taps saturate.   independent of the level.
D2    medium    A normalized equalizer pivot between 128  The pivot floor is max(D0 >> 12,        Model's pivot sweep over all 2^23
                and 1,024 gave rho above 64, which Q7.17  1024).                                  inputs; pivot unit test
                clamped without a failure flag.
D3    high      POF-like, steep and long-tail channels    The feed-forward solve runs at one      Model error table (python3 -m
                at 25 and 35 dB need feed-forward taps    eighth (ADDBQ) and taps are Q5.11, so   model.reference --table)
                of 2.4 to 10.7 even after normalization.  taps up to 16 are held.
                The taps saturated, and on the POF
                channel at 25 dB the decision SNR fell
                to -2.4 dB against 9.1 dB in float.
D4    medium    The equalizer matrix was the linear       The MMSE-DFE matrix of partial          Model error table; trainer and
                equalizer's, so it also fought post-      autocorrelations is formed in FORM_A.   top-level benches bit-exact with
                cursor ISI that the feedback taps                                                 the model
                cancel. In float the MMSE-DFE matrix
                gives 16.0 dB against 9.1 dB on the POF
                channel at 25 dB.
====  ========  ========================================  ======================================  ==================================

The findings below came from a review of the changed plan (normalization,
MMSE-DFE matrix, one-eighth tap scale), made in the same way as the first.

====  ========  ========================================  ======================================  ==================================
No.   Severity  Failing case                              Fix                                     Covered by
====  ========  ========================================  ======================================  ==================================
V1    high      Row 47 of the MMSE-DFE matrix holds only  s2f floored at 2^11, twice the pivot    Model cases steep_noiseless and
                s2f, so its pivot equals s2f. With s2f    floor.                                  random_c pass; model error table
                floored at 2^9 and the pivot floor at                                             at 35 dB
                1,024, a noiseless channel, or h = [300,
                500, 300, 100] at 14 LSB of noise, ended
                the pass failed.
V2    medium    A good stream A sets fb_valid; a stream   Every partner header clears fb_valid.   byte_receiver and always-on unit
                B with a bad check byte then overwrites                                           benches; +test=partner_sweep,
                the taps and fb_valid stays set over a                                            which from release 2.0.1 fails
                mix.                                                                              on a planted fb_valid kept over
                                                                                                  a header (sign-off fault)
V3    medium    Our pass restarted after the partner's    None in the block: a start needs a new  Stated in the specification;
                stream arrived clears fb_valid, and the   partner stream, and a retrain restarts  +test=power checks pwr_done stays
                partner sends its stream only once, so    both ends (specification section 6.4).  low
                pwr_done never rises. A corrupted stream  Keeping fb_valid across a start would
                does the same.                            let pwr_done rise on stale taps (R8).
V4    medium    A CTRL start write is acknowledged, then  On leaving reset the core half takes    always-on unit bench (rst_core_n
                rst_core_n alone pulses; a toggle bridge  the request bit it sees as served.      after an acknowledged write)
                expecting 0 sees 1 and repeats the
                write.
V5    low       rx_rate changes on clk_core while         Already handled: the status reaches     always-on unit bench
                AON_STATUS is read on clk_reg and could   clk_reg through a handshake register.
                read torn.
V6    low       For msb(sig) of 33 or 34 the shift        Text corrected; every format still      Model range test
                clamps to 0 and the energy reaches 0.77   holds an energy of 1.
                to 1, outside the stated range.
V7    low       The 24,000-cycle pass holds only for      Stated; LANES is 14.                    Model pass-length table
                LANES of 9 or more (24,867 cycles at 8).
V8    low       The release of rst_reg_n in the core      Release through a synchronizer on each  Crossings check of the sign-off
                half had no clk_core synchronizer.        clock, stated.                          run
====  ========  ========================================  ======================================  ==================================

4. Drop with all units busy
===========================

R13 is closed by run 14. The factorization schedule runs its tasks one
after another, so the lanes' duty in the power window is 0.34 and the
banks' 0.30 at 14 lanes (schedule model), and the sign-off IR check at the
window's power does not show the drop with all lanes and banks busy. The
project's check ``check-ir-allbusy`` therefore solves the routed grid with
all 14 lanes, the 16 matrix banks, the crossbar and the pivot unit at once,
each at the toggle rate of its own busiest stretch of the workload, and at
1.25 times that power (Layout Sign-off Checks, section 5). It holds
stretches of 1,024 and of 256 cycles, since the banks, the crossbar and
the pivot unit burst higher over the shorter one (ratios up to 5.5, 3.5
and 3.9 against 2.8, 1.6 and 2.5). It replaces the earlier scaling of the
window's drop by power (1.24 % on VDD_TRN).

The check uses OpenROAD's solver, which gave the sign-off command's own
window drops on run 11 (0.625, 0.580 and 0.656 % against 0.625, 0.580 and
0.657 %), where the router's read 0.701 % on VDD_TRN. On run 11 the
256-cycle case reached 1.82 % on VDD_TRN (2.25 % with the router's
solver). Run 14, commit ee62d5d, draws the switched region's Metal5 straps
at half the pitch (Floorplan, section 5), and its figures are listed
below. They rest on typical SRAM power and are estimates.

==========  ==========  ============  ============  ========================================
Rail        Limit       1,024 cycles  256 cycles    Worst point over 256 cycles
==========  ==========  ============  ============  ========================================
VDD         2 %         0.77 %        0.77 %        (78.3, 711.1) um, register port
VDD_TRN     2 %         0.97 %        1.43 %        (2683.7, 929.4) um, crossbar
VSS         reported    1.06 %        1.49 %        (2667.9, 290.8) um, crossbar
==========  ==========  ============  ============  ========================================

The solved power is 359.6 mW over 1,024 cycles and 474.8 mW over 256. The
router's solver gives 1.08 and 1.63 % on VDD_TRN in the two cases.

The same grid with the spare and decoupling cells of release 1.1 (run 15,
closing sign-off on commit cd69fea) gave the figures below, at 359.0 mW
over 1,024 cycles and 474.0 mW over 256, again estimates.

==========  ==========  ============  ============  ========================================
Rail        Limit       1,024 cycles  256 cycles    Worst point over 256 cycles
==========  ==========  ============  ============  ========================================
VDD         2 %         0.65 %        0.65 %        (85.4, 794.3) um, west column clock buffer
VDD_TRN     2 %         0.98 %        1.51 %        (2697.6, 476.1) um, crossbar
VSS         reported    1.03 %        1.49 %        (2686.0, 305.9) um, crossbar
==========  ==========  ============  ============  ========================================

5. Clock gating review
======================

The clock-gating plan of release 2.1 (Link Trainer Specification, section
6.5) was read twice in the same way as the first plan, each time by a
reviewer with only the requirements and the plan. The first reading gave
C1 to C5 and the minor findings, and the plan was corrected for them before
the RTL. The second reading, of the corrected plan, gave G1 to G6. They are
listed below with the test or run that covers each.

====  ========  ========================================  ======================================  ==================================
No.   Severity  Failing case                              Fix                                     Covered by
====  ========  ========================================  ======================================  ==================================
C1    high      In the channel autocorrelation an idle    A lane's ``wake`` is set for every      The twelve runs with taps equal to
                lane gets a NOP with first and last. A    command that is not a NOP and for a     the model's; lane proof against
                gate opened only for other commands       NOP with first or last; ``drain``       release 2.0.1's lane and its
                keeps the last result, so A[47][46] is    holds the gate while a stage is live.   self-test (a lane without the NOP
                written as hq[47] instead of 0.                                                   term fails in 7 cycles)
C2    high      A write bundle gated by its own           The write bit stays on free-running     Tap store proof against release
                incoming write cannot clear its write     clk_core; index and data are gated by   2.0.1's unit; ``check-aon-power``
                bit, so the half gate stays open after    the incoming write; the half gate       shows no edge at either half gate
                link-up.                                  opens on the incoming or registered     after link-up
                                                          write.
C3    high      On the edge on which ``write_enable``     Every tap clock passes the half gate,   ``+test=tap_reset``,
                falls, a registered write is still 1,     which carries ``write_enable``; the     ``+test=resets``; tap store proof
                and without the hold mux the tap is       bundle gate and write bit carry it      with every reset free and its
                written under the reset's second stage.   too.                                    self-test (no ``write_enable`` at
                                                                                                  the half gate fails)
C4    high      Gating the whole pivot unit froze the     Only the root pipeline is gated; the    ``+test=workload``, extra bench
                broadcast bus in correlation and the      broadcast stage stays on the            ``pivot_case``
                tap phase.                                free-running clock.
C5    none      The all-busy drop of 1.75 % was read as   None: the check already solves 1.25     ``check-ir-allbusy`` on the 2.1
                a drop at 1 times the power.              times each unit's busiest power. It     layout, with every gate of a busy
                                                          now takes each gated cell at its power  unit counted open
                                                          with the gate open every cycle.
Ca    low       An enable fault that only opens a gate    The claim is withdrawn (see G4).        Mutant row of the sign-off
                more often was taken to change no port.
Cb    low       The one-level enable rule failed for the  Decodes are registered one-hot a        Tap store proof; ``+test=registers``
                7-bit tap decode and the register         cycle ahead.
                port's load conditions.
Cc    low       Clamped enables are constants under       The timer must show a clock at every    Sign-off ``clocks`` and
                trainer_off's case analysis.              flop in every mode.                     ``constrained`` in trainer_off
Cd    low       The switched gate and the status hold     The specification gives each gate's     Specification, section 6.5;
                are open from reset by design.            state during and after each reset.      ``check-reset-x``
Ce    low       ``test_mode`` on every new gate would     ``scan_en`` holds the new gates open;   ``check-scan``
                leave the enable cones unobserved in      in capture they follow their enables.
                capture.
Cf    low       A port register behind a gate and its     Port registers of one interface stay    Sign-off ``slack`` (port budgets)
                ungated neighbours differ by one tree     at one depth; the tx byte registers     and ``clocks`` (port skew)
                level within one 2.9 ns interface.        are not gated.
G1    high      A tap write blocked by the trainer        The tap gate's enable is the select     ``+test=tap_reset``; tap store
                reset leaves a stale one-hot select,      bit AND the free-running write bit,     proof with every reset free
                which the next write would clock into     which clears on the edge after a
                the old tap.                              blocked write, so a stale select
                                                          opens nothing.
G2    medium    A registered load condition on the        The request holding registers are not   ``+test=registers``,
                request holding registers moves their     gated (8 + 32 + 1 flops). The answer    ``+test=isolation``; register
                load by one clk_reg cycle, and the        and status holds are gated by flops     port proof against release
                bridge then takes the old address.        of their own clock.                     2.0.1's unit
G3    medium    ``pwr_iso_en`` is asynchronous, and       The power-down order raises             ``+test=power``,
                through the clamp it reaches the bundle   ``pwr_iso_en`` only after               ``+test=iso_phase``
                gate's enable; rising during a tap        ``pwr_done``. A partner stream after
                write, it changes the enable inside the   ``pwr_done`` still writes feedback
                gate's window.                            taps, and isolation rising during such
                                                          a write has the outcome of the
                                                          Interface, section 4. Release 2.0.1's
                                                          bundle had the same exposure at its
                                                          data inputs.
G4    medium    With no hold mux, an enable fault that    Such mutants are judged by the          Mutant row of the sign-off; lane
                opens a gate more often loads new data    testbench, or by a unit proof of the    and tap store proofs
                and can change a port.                    mutated unit, never by the claim.
G5    medium    The memory test could run through a       Every SRAM clock and wrapper register   ``+test=bist`` with every unit
                gated clock if an SRAM wrapper sat        stays on the trainer clock; no unit     idle
                behind a unit gate.                       gate drives one.
G6    none      The power window seemed to contradict     None: the window is the equalizer       Integration Notes, section 3
                the all-busy definition, and its rails    factorization (lane duty 0.337), the
                were unnamed.                             all-busy case is its own check, and
                                                          ``power_mw`` covers both rails.
====  ========  ========================================  ======================================  ==================================

6. Defects of release 2.2
=========================

The defects below were found in release 2.2's RTL, each with a legal input
at the ports whose result breaks a rule of the Link Trainer Specification
or Interface. Release 2.3 mends each where it occurs. E5a and E5b are
reset-domain crossings that a zero-delay simulation cannot show, so they
are covered by the structure and the timing of the mend.

====  ========  ========================================  ======================================  ==================================
No.   Severity  Failing case                              Fix                                     Covered by
====  ========  ========================================  ======================================  ==================================
E1    medium    After ``rst_reg_n`` alone, the first two  The port accepts no request until the   ``+test=isolation``
                or three AON_STATUS reads returned 0      first status copy after the reset has
                with ``reg_ack`` and no error: the reset  been loaded (Specification, section
                emptied the copy and the port accepted    6.2).
                requests before the handshake refilled
                it.
E2    medium    In about one ``rst_core_n`` assertion in  The status handshake is reset by        ``+test=registers``
                ten, AON_STATUS kept ``fb_valid``, the    ``rst_reg_n`` alone, so it keeps
                rates and ``pwr_done`` for the whole      copying the cleared state while
                reset: the reset cleared the handshake,   ``rst_core_n`` is asserted.
                and no toggle reached ``clk_reg``.
E3    medium    A start in TAPS offset 54, the cycle of   The start drops ``ff_done`` in its own  ``+test=bist``
                ``ff_done``, left ``ff_valid`` set        cycle. No other always-on event is
                through the new pass, since the event     registered ahead of its effect.
                waited a cycle and overtook the start's
                clear.
E4    high      After a restore, a good partner stream    A switched reset is recorded until the  ``+test=power``, ``+test=iso_phase``
                alone raised ``pwr_done``: ``ff_valid``   next start, and no event completes the
                and ``stream_sent`` keep their values     set while it stands.
                through the switched reset.
E5a   high      ``rst_reg_n`` falling inside the cycle    The core half samples ``rst_reg_n`` on  Setup and hold of the sign-off run
                in which ``bridge_req`` is high cleared   ``clk_core`` for assertion and clears   on the path from the core half's
                the request word asynchronously under     ``bridge_req`` synchronously, on a      reset to ``bridge_req``; the record
                the trainer registers, which are not in   path that the timer checks. The         of run 26 shows that no clear pin
                that reset. A torn request could write    address and data under it are cleared   of that reset reaches a trainer
                part of SCRATCH, start BIST in place of   by ``rst_core_n`` alone. The request    register
                a pass or start an unasked retrain.       bit takes one more stage than that
                                                          reset, so a request bit changed by the
                                                          ``clk_reg`` half's reset is never
                                                          taken.
E5b   high      ``rst_core_n`` during a trainer read set  The answer's error bit is reset by      Netlist: the bit's clear pin is
                the answer's error bit asynchronously     ``rst_reg_n`` alone and holds still     driven by the port reset alone;
                while ``clk_reg`` sampled it with the     after the answer. An answer that        ``+test=isolation`` and
                read data in the last settle cycle, so a  ``rst_core_n`` forces is refused        ``+test=resets`` for the refusal
                read could end without ``reg_err`` and    through the synchronized core ready
                with some bits cleared.                   flag (Interface, section 2.2).
E6    high      After a partner stream that lost a        A stream in progress at a start is      ``+test=partner_sweep``
                byte, the receiver took the retrain's     framed as stale to its check byte, or
                good header as the cut stream's check     to cycle 1,024 of the new pass if it
                byte and lost the good stream, so         was cut, whatever its pauses
                ``pwr_done`` stayed low after the         (Specification, section 2.8).
                retrain.
====  ========  ========================================  ======================================  ==================================

The other flops that one reset clears asynchronously and that a flop
outside that reset reads were listed from the RTL of the always-on units,
and each is covered as follows. The switched
domain's writes into the always-on domain are blocked by ``rst_trn_n``'s
second stage (R7), and under ``rst_core_n`` their readers are cleared
together with them. The status hold now reads the always-on flags, which
``rst_core_n`` clears at any time in the cycle, so the one copy taken on
that edge may hold each cleared field old or new. The next copy holds
them cleared, within the bound of the Interface, section 3.1. The SRAMs
have no reset, so a reset in the cycle of an SRAM write may change that
word, and no SRAM content is kept over a reset.
