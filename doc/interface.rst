.. ---------------------------------------------------------------------------
.. interface.rst : ports, registers and handshakes of the link trainer
.. ---------------------------------------------------------------------------

====================================
Link Trainer Interface
====================================

1. Ports
========

Every input is driven by a ``sg13g2_buf_4`` and every output drives 20 fF.
Port budgets count from the mean clock arrival at the registers. The ports
are listed below by edge.

=====================  ====  =====  =====  ==========  =======================
Port                   Dir   Width  Edge   Clock       Budget
=====================  ====  =====  =====  ==========  =======================
``clk_core``           in    1      north                  
``rx_smp_data``        in    24     north  clk_core    2.9 ns input delay
``rx_smp_valid``       in    1      north  clk_core    2.9 ns
``rx_smp_first``       in    1      north  clk_core    2.9 ns
``rx_byte_data``       in    8      north  clk_core    2.9 ns
``rx_byte_valid``      in    1      north  clk_core    2.9 ns
``ff_tap``             out   768    north  clk_core    2.6 ns output delay
``tx_pilot_data``      out   2      south  clk_core    2.9 ns
``tx_pilot_valid``     out   1      south  clk_core    2.9 ns
``tx_byte_data``       out   8      south  clk_core    2.9 ns
``tx_byte_valid``      out   1      south  clk_core    2.9 ns
``fb_tap``             out   768    south  clk_core    2.6 ns
``clk_reg``            in    1      west                   
``reg_req``            in    1      west   clk_reg     8 ns
``reg_we``             in    1      west   clk_reg     8 ns
``reg_addr``           in    12     west   clk_reg     8 ns
``reg_wdata``          in    32     west   clk_reg     8 ns
``reg_ack``            out   1      west   clk_reg     8 ns
``reg_err``            out   1      west   clk_reg     8 ns
``reg_rdata``          out   32     west   clk_reg     8 ns
``pwr_iso_en``         in    1      west   async
``pwr_done``           out   1      west   clk_core    static for the reader
``rst_core_n``         in    1      west   async
``rst_reg_n``          in    1      west   async
``rst_trn_n``          in    1      west   async
``scan_en``            in    1      west   shift
``test_mode``          in    1      west   static
``scan_in``            in    16     west   shift
``scan_out``           out   16     west   shift
=====================  ====  =====  =====  ==========  =======================

Tap bit ``16t + b`` carries bit ``b`` of tap ``t``. ``rx_smp_data[11:0]``
is the earlier sample of a pair and ``rx_smp_data[23:12]`` the later one.
``tx_pilot_data[0]`` is the earlier symbol (0 for +1, 1 for -1).
``tx_pilot_valid`` is high while the pilot is sent.

The value of each output outside its transfers is given below. Edges are
rising edges of ``clk_core``. Every row holds in every cycle once a reset
has acted, and the testbench checks each row in every cycle.

========================  =======================================  ===========================
Output                    Condition                                Value
========================  =======================================  ===========================
``tx_pilot_data``         ``tx_pilot_valid`` low                   ``2'b00``
``tx_byte_data``          ``tx_byte_valid`` low                    ``8'h00``
``reg_err``,              ``reg_ack`` low, in reset too            zero
``reg_rdata``
Pilot and byte outputs    ``pwr_iso_en`` high                      zero
``ff_tap``, ``fb_tap``,   ``rst_core_n`` low                       zero, from its assertion
``pwr_done``, pilot and
byte outputs
``tx_pilot_valid``,       ``rst_trn_n`` low at three edges         low
``tx_byte_valid``,
``pwr_done``
``ff_tap``, ``fb_tap``    ``pwr_iso_en`` high, from the second     held
                          edge after it rose, and ``rst_core_n``
                          high
Feedback tap t            partner stream with no reset or          written at the edge that
                          isolation                                ends cycle c + 3, c being the
                                                                   cycle in which its high byte
                                                                   is on ``rx_byte_data``
                                                                   (visible from cycle c + 4),
                                                                   and at no other edge
========================  =======================================  ===========================

A tap write that the tap store has already registered completes at the
first edge after ``pwr_iso_en`` rises, so only the second edge on holds the
taps.

2. Register port
================

2.1 Handshake
-------------

The port runs on ``clk_reg``. The requester raises ``reg_req`` with
``reg_we``, ``reg_addr`` and ``reg_wdata`` and holds them until it sees
``reg_ack`` high. ``reg_ack`` is high for exactly one cycle and ends the
access. ``reg_err`` is high in the same cycle when the access failed, and
``reg_rdata`` holds the read data in that cycle (zero on a write or an
error). In the cycle after ``reg_ack`` the requester either lowers
``reg_req`` or presents the next access, and the port takes a new access
no earlier than that cycle. ``reg_addr`` is a word address.

Always-on registers (addresses ``12'h000`` to ``12'h0FF``) answer in the
``clk_reg`` domain within three cycles of the later of the request and the
cycle from which the port accepts requests after ``rst_reg_n`` (Link Trainer
Specification, section 6.2), in any power state.
Trainer registers (``12'h100`` to ``12'h1FF``) cross to ``clk_core``
through the bridge. Any other address ends with ``reg_err``. Unassigned
addresses inside the two ranges read as zero and ignore writes, without
``reg_err``.

2.2 Bridge and power state
--------------------------

The register port keeps a pending flag for each trainer access, and each
request carries a sequence bit. The core half performs the access once and
returns an answer with the same sequence bit. A trainer access ends with
``reg_err`` and never waits when any of the following holds:

* the access starts while the synchronized isolation request, the
  synchronized switched reset or ``rst_core_n``'s synchronized reset is
  asserted,
* one of these asserts while the access is pending,
* one of these is seen asserted in the three ``clk_reg`` cycles that the
  port waits after it receives the answer. The isolation and reset status
  cross to ``clk_reg`` through synchronizers of the same depth as the
  answer, so an answer that a clamp forced is always followed by the
  assertion within that wait.

An answer whose sequence bit does not match the pending access is dropped.
A write that ends with ``reg_err`` may or may not have taken effect in the
trainer. A write that ends with ``reg_ack`` and no error has taken effect.

3. Registers
============

The registers are listed below. Reserved bits read as zero, and writes to
read-only registers are ignored without an error.

3.1 Always-on registers
-----------------------

============  ===============  ====  ============================================
Address       Name             Type  Fields
============  ===============  ====  ============================================
``12'h000``   AON_ID           RO    ``32'h4C54_0001``
``12'h001``   AON_STATUS       RO    0 ``pwr_done``, 1 ``iso`` (``pwr_iso_en``
                                     after the clk_core synchronizer of the
                                     Link Trainer Specification, section 6.4,
                                     so 0 while ``rst_core_n`` is asserted), 2
                                     ``trn_reset`` (switched domain in reset,
                                     by ``rst_trn_n`` or ``rst_core_n``), 3
                                     ``ff_valid``, 4 ``fb_valid``, 5
                                     ``stream_sent``, 11:8 ``rx_rate``, 15:12
                                     ``tx_rate``, 19:16 ``ff_shift``
============  ===============  ====  ============================================

``rx_rate`` is our selected receive rate and ``tx_rate`` the transmit rate
received from the partner. Both are kept on VDD and cleared only by
``rst_core_n``. AON_STATUS reads a copy of the always-on ``clk_core``
state that a handshake brings to ``clk_reg``. A read acknowledged seven
``clk_reg`` and three ``clk_core`` cycles or more after a change of that
state returns the change, which is eight ``clk_reg`` cycles at the clocks
of the Link Trainer Specification, section 6.1. Each synchronizer that
resolves a cycle late adds one cycle of its clock. The copy goes on while
``rst_core_n`` is asserted, so from that bound after its assertion
AON_STATUS reads every field that the reset clears as 0
(``32'h0000_0004``).

3.2 Trainer registers
---------------------

============  ===============  ====  ============================================
Address       Name             Type  Fields
============  ===============  ====  ============================================
``12'h100``   CTRL             W     0 ``start``, 1 ``bist_start`` (each acts
                                     when written as 1; reads as 0)
``12'h101``   STATUS           RO    0 ``busy``, 1 ``done``, 2 ``fail``, 3
                                     ``bist_busy``, 4 ``bist_done``, 5
                                     ``bist_fail``, 6 ``stream_error``, 11:8
                                     ``phase``
``12'h102``   CYCLES           RO    length of the last pass that ended
``12'h103``   PIVOT_LATENCY    RO    longest pivot recursion of the last pass, in
                                     cycles
``12'h104``   SNR_SIGNAL       RO    ``sig >> 3`` (bits 34:3 of ``sig``)
``12'h105``   SNR_NOISE        RO    ``Ed >> 3``
``12'h106``   BIST_RESULT      RO    bit m set where memory m failed (0..15
                                     banks, 16..19 captures, 20 vector store)
``12'h107``   SCRATCH          RW    32-bit scratch register
============  ===============  ====  ============================================

``done`` is set at the end of every pass, failed or not, together with
``fail`` for a failed one, and a start clears both. ``phase`` counts the
phases of the Link Trainer Specification, section 5.3,
from 1 (CAPTURE) to 14 (STREAM), and is 0 when idle. ``bist_done`` and
``bist_fail`` are held until the next ``bist_start`` or reset, and a
training start leaves them. ``stream_error`` is set by a partner stream
that is not good and cleared by a start. SNR_SIGNAL and SNR_NOISE are
written when round 0 of CORRELATE ends, and PIVOT_LATENCY is written with
CYCLES when a pass ends. Every trainer register reads zero after
``rst_trn_n`` or ``rst_core_n``.

4. Ordering
===========

Where two requests can meet on one address or resource, the outcome is as
follows.

=============================================  =================================
Case                                           Outcome
=============================================  =================================
Start while a pass runs                        The pass restarts from cycle 0.
                                               Taps already stored stay.
Start in the STREAM phase (Link Trainer        The stream in progress completes
Specification, section 5.3), before or         with its old data and does not
during its bytes                               count as sent for the new pass.
Start in TAPS offset 0, the cycle in which     ``rx_rate`` and ``ff_shift`` take
``rx_rate`` and ``ff_shift`` are written       the old pass's values,
                                               ``ff_valid`` stays clear, and the
                                               new pass writes them again.
Start while a partner stream arrives           The stream is framed to its end
                                               and does not count (Link Trainer
                                               Specification, section 2.8),
                                               whatever its pauses. A stream
                                               counts for the new pass only if
                                               its header is taken after the
                                               start, which is from cycle -1 of
                                               the new pass (section 5.3 of the
                                               same) when no stream arrives. A
                                               stream cut on the link ends its
                                               framing at the latest before the
                                               byte of cycle 1,024, and the
                                               partner's stream of the retrain
                                               cannot come before cycle 1,025.
Start and the end of a pass in one cycle       The start wins, a new pass runs.
Start while BIST runs                          Ignored.
``bist_start`` while BIST runs                 Ignored.
``bist_start`` while a pass runs               Ignored.
Start and ``bist_start`` in one write          The start wins.
Write to a read-only register                  Ignored, ``reg_ack`` without error.
Write to SCRATCH and a read in the next        The read returns the new value.
access
Partner stream in any phase of our pass        Taps are stored as they arrive.
                                               The byte receiver shares no
                                               memory or bus with the pass.
Partner stream during isolation                Lost. The clamps hold every tap
                                               store write enable low.
Two partner streams                            The later good stream wins. Its
                                               header clears ``fb_valid``.
A partner stream while ``pwr_iso_en`` rises    Feedback taps may change, and
                                               ``fb_valid`` stays clear. The
                                               clamp changes the bundle gate's
                                               enable at any time in the
                                               cycle (Link Trainer
                                               Specification, section 6.5).
``rst_core_n`` after an acknowledged access    The access is not repeated.
Trainer access during isolation or reset       ``reg_err`` (section 2.2).
``rst_trn_n`` during tap writes                Each tap holds its old or its new
                                               value, never a mix.
``rst_reg_n`` during a bridge transfer         The core half may complete the
                                               access. The port drops the late
                                               answer.
=============================================  =================================
