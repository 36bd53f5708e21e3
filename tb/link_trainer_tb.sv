// ---------------------------------------------------------------------------
// link_trainer_tb.sv : self-checking top-level testbench of the link trainer
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module link_trainer_tb;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam int TAPS           = 48;
  localparam int PAIRS          = 512;
  localparam int SAMPLE_WORDS   = 1024;
  localparam int STREAM_BYTES   = 99;
  localparam int EXPECTED_WORDS = 11;
  localparam int CASES          = 9;

  // cases under tests/cases
  localparam int NOMINAL  = 0;
  localparam int SECOND   = 1;
  localparam int STEEP    = 2;
  localparam int ZERO     = 3;
  localparam int UNEQUAL  = 4;
  localparam int WEAK     = 5;
  localparam int RANDOM_B = 6;
  localparam int RANDOM_C = 7;
  localparam int PIVOT_ROUND = 8;

  // words of expected.hex
  localparam int EXP_POST_CAPTURE = 0;
  localparam int EXP_FACTOR_START = 1;
  localparam int EXP_FACTOR_END   = 2;
  localparam int EXP_RX_RATE      = 3;
  localparam int EXP_FAIL         = 4;
  localparam int EXP_LANE_DUTY    = 5;
  localparam int EXP_BANK_DUTY    = 6;
  localparam int EXP_PIVOT        = 7;
  localparam int EXP_TX_RATE      = 8;
  localparam int EXP_LANES        = 9;
  localparam int EXP_FF_SHIFT     = 10;

  // register map
  localparam logic [11:0] AON_ID        = 12'h000;
  localparam logic [11:0] AON_STATUS    = 12'h001;
  localparam logic [11:0] CTRL          = 12'h100;
  localparam logic [11:0] STATUS        = 12'h101;
  localparam logic [11:0] CYCLES        = 12'h102;
  localparam logic [11:0] PIVOT_LATENCY = 12'h103;
  localparam logic [11:0] SNR_SIGNAL    = 12'h104;
  localparam logic [11:0] SNR_NOISE     = 12'h105;
  localparam logic [11:0] BIST_RESULT   = 12'h106;
  localparam logic [11:0] SCRATCH       = 12'h107;
  localparam logic [31:0] ID_VALUE      = 32'h4C54_0001;

  // AON_STATUS fields
  localparam int A_PWR_DONE    = 0;
  localparam int A_ISO         = 1;
  localparam int A_TRN_RESET   = 2;
  localparam int A_FF_VALID    = 3;
  localparam int A_FB_VALID    = 4;
  localparam int A_STREAM_SENT = 5;
  localparam logic [31:0] AON_FIELDS = 32'h000F_FF3F;

  // STATUS fields
  localparam int S_BUSY         = 0;
  localparam int S_DONE         = 1;
  localparam int S_FAIL         = 2;
  localparam int S_BIST_BUSY    = 3;
  localparam int S_BIST_DONE    = 4;
  localparam int S_BIST_FAIL    = 5;
  localparam int S_STREAM_ERROR = 6;
  localparam logic [31:0] STATUS_FIELDS = 32'h0000_0F7F;

  // minimum reset lengths, in cycles of each reset's clock
  localparam int CORE_RESET_CYCLES = 8;
  localparam int REG_RESET_CYCLES  = 4;
  localparam int TRN_RESET_CYCLES  = 8;

  // last two phases of a pass
  localparam int STREAM_LENGTH = 105;
  localparam int TAPS_LENGTH   = 55;

  // partner stream timing in a pass
  localparam int PARTNER_NONE  = 0;
  localparam int PARTNER_AFTER = 1;
  localparam int PARTNER_EARLY = 2;

  // bench limits
  localparam int     REG_TIMEOUT       = 200;
  localparam int     AON_LATENCY       = 3;
  localparam int     PASS_TIMEOUT      = 40000;
  localparam int     SETTLE            = 6;
  localparam int     PWR_DONE_DELAY    = 16;
  localparam int     PILOT_STOP_DELAY  = 24;
  localparam int     RETRIES           = 20;
  localparam int     FIRST_JUDGED_CORE = 8;
  localparam int     FIRST_JUDGED_REG  = 3;
  localparam int     FB_WRITE_DELAY    = 4;
  localparam int     CORE_RESET_POINTS = 48;
  localparam real    REG_SAMPLE_NS     = 0.5;
  localparam real    REG_RELEASE_NS    = 1.0;
  localparam real    REG_DRIVE_NS      = 2.0;
  localparam longint NEVER             = 64'sd1 << 60;

  // ===========================================================================
  // Ports and design
  // ===========================================================================

  logic         clk_core      = 1'b0;
  logic         clk_reg       = 1'b0;
  logic         rst_core_n    = 1'b1;
  logic         rst_reg_n     = 1'b1;
  logic         rst_trn_n     = 1'b1;
  logic [23:0]  rx_smp_data   = '0;
  logic         rx_smp_valid  = 1'b0;
  logic         rx_smp_first  = 1'b0;
  logic [7:0]   rx_byte_data  = '0;
  logic         rx_byte_valid = 1'b0;
  logic         reg_req       = 1'b0;
  logic         reg_we        = 1'b0;
  logic [11:0]  reg_addr      = '0;
  logic [31:0]  reg_wdata     = '0;
  logic         pwr_iso_en    = 1'b0;
  logic         scan_en       = 1'b0;
  logic         test_mode     = 1'b0;
  logic [15:0]  scan_in       = '0;
  wire  [767:0] ff_tap;
  wire  [767:0] fb_tap;
  wire  [1:0]   tx_pilot_data;
  wire          tx_pilot_valid;
  wire  [7:0]   tx_byte_data;
  wire          tx_byte_valid;
  wire          reg_ack;
  wire          reg_err;
  wire  [31:0]  reg_rdata;
  wire          pwr_done;
  wire  [15:0]  scan_out;

  link_trainer dut (
    .clk_core       (clk_core),
    .rx_smp_data    (rx_smp_data),
    .rx_smp_valid   (rx_smp_valid),
    .rx_smp_first   (rx_smp_first),
    .rx_byte_data   (rx_byte_data),
    .rx_byte_valid  (rx_byte_valid),
    .ff_tap         (ff_tap),
    .tx_pilot_data  (tx_pilot_data),
    .tx_pilot_valid (tx_pilot_valid),
    .tx_byte_data   (tx_byte_data),
    .tx_byte_valid  (tx_byte_valid),
    .fb_tap         (fb_tap),
    .clk_reg        (clk_reg),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_err        (reg_err),
    .reg_rdata      (reg_rdata),
    .pwr_iso_en     (pwr_iso_en),
    .pwr_done       (pwr_done),
    .rst_core_n     (rst_core_n),
    .rst_reg_n      (rst_reg_n),
    .rst_trn_n      (rst_trn_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Bench state
  // ===========================================================================

  string  test_name    = "workload";
  int     seed         = 1;
  bit     keep_going   = 1'b0;
  int     error_count  = 0;
  bit     clocks_go    = 1'b0;
  bit     test_go      = 1'b0;
  int     test_names [string] = '{"workload": 0, "registers": 1, "resets": 2, "power": 3, "bist": 4,
                                  "partner_sweep": 5, "isolation": 6, "tap_reset": 7, "failures": 8,
                                  "iso_phase": 9, "survivors": 10};
  real    core_period  = 6.45;
  real    reg_period   = 20.0;
  real    watchdog_ns  = 1.0e6;

  longint  core_cycle   = 0;
  realtime core_edge_ns = 0.0;
  longint  reg_cycle    = 0;
  realtime reg_edge_ns  = 0.0;
  bit      monitors_armed = 1'b0;

  // cases
  string       case_name [CASES] = '{"nominal", "random_a", "steep_noiseless", "all_zero", "unequal_rates",
                                     "weak_signal", "random_b", "random_c", "pivot_round"};
  bit          case_loaded [CASES];
  logic [23:0] case_samples        [CASES][SAMPLE_WORDS];
  logic [15:0] case_ff_taps        [CASES][TAPS];
  logic [7:0]  case_stream         [CASES][STREAM_BYTES];
  logic [7:0]  case_partner_stream [CASES][STREAM_BYTES];
  logic [15:0] case_partner_taps   [CASES][TAPS];
  logic [31:0] case_expected       [CASES][EXPECTED_WORDS];
  logic [34:0] case_energy_sum        [CASES];
  logic [34:0] case_energy_difference [CASES];
  logic [34:0] case_signal            [CASES];
  logic [3:0]  case_shift             [CASES];
  logic [23:0] file_samples [SAMPLE_WORDS];
  logic [15:0] file_taps    [TAPS];
  logic [7:0]  file_bytes   [STREAM_BYTES];
  logic [31:0] file_words   [EXPECTED_WORDS];

  // pilot and streams
  logic [1:0]  pilot_pair  [PAIRS];
  logic [7:0]  built_bytes [STREAM_BYTES];
  logic [15:0] built_taps  [TAPS];

  // pilot monitor
  bit     pilot_running       = 1'b0;
  longint pilot_anchor        = 0;
  bit     start_pending       = 1'b0;
  bit     pilot_stop_allowed  = 1'b0;
  longint pilot_stop_deadline = -1;
  bit     pilot_unchecked     = 1'b0;

  // pass context
  int          pass_case          = NOMINAL;
  bit          pass_fail_expected = 1'b0;
  bit          pass_stream_armed  = 1'b0;
  logic [15:0] ff_next       [TAPS];
  logic [7:0]  stream_expect [STREAM_BYTES];
  logic [7:0]  stream_queued [STREAM_BYTES];
  bit          stream_carried     = 1'b0;
  longint      start_presented    = -1;
  int          start_latency      = -1;
  longint      pass_cycle1        = -1;
  int          passes_started     = 0;
  int          start_stages       = -1;
  int          captures_done      = 0;
  int          streams_done       = 0;
  int          carried_streams    = 0;
  longint      capture_end_cycle  = -1;
  longint      corr0_cycle        = -1;
  realtime     corr0_ns           = 0.0;
  longint      check_cycle        = -1;
  longint      taps_window_start  = -1;
  logic [31:0] last_cycles_value  = '0;

  // our stream
  bit     stream_expected = 1'b0;
  int     tx_index        = 0;
  longint tx_last_cycle   = 0;
  longint stream_abort_at = -1;

  // taps
  logic [767:0] ff_hold = '0;
  logic [767:0] fb_hold = '0;
  longint       ff_settle_at = -1;
  bit           fb_window    = 1'b0;
  longint       fb_settle_at = -1;
  bit           fb_compare   = 1'b0;
  logic [15:0]  fb_next [TAPS];
  logic [15:0]  fb_previous [TAPS];
  bit           fb_previous_valid = 1'b0;
  bit           fb_exact     = 1'b0;
  longint       fb_due [TAPS];
  logic [15:0]  fb_due_value [TAPS];
  logic [767:0] fb_last      = '0;

  // power and always-on expectations
  longint     sent_cycle       = -1;
  longint     fb_good_cycle    = -1;
  // First partner header after the last good stream, NEVER if none yet: the
  // header clears fb_valid (Link Trainer Specification, sections 2.8 and 6.4).
  longint     fb_clear_cycle   = NEVER;
  longint     pwr_free_until   = NEVER;
  longint     trainer_reset_at = -1;
  bit         exp_ff_valid     = 1'b0;
  bit         exp_fb_valid     = 1'b0;
  bit         exp_stream_sent  = 1'b0;
  bit         stream_sent_known = 1'b1;
  logic [3:0] exp_rx_rate      = '0;
  logic [3:0] exp_tx_rate      = '0;
  logic [3:0] exp_ff_shift     = '0;
  longint     taps_clear_at    = -1;

  // sample source
  bit     samples_on          = 1'b0;
  int     sample_case         = NOMINAL;
  int     sample_gap_percent  = 0;
  bit     sample_extra_flags  = 1'b0;
  longint sample_count        = 0;
  bit     sample_second       = 1'b1;
  bit     force_first_period  = 1'b0;
  int     capture_state       = 0;
  int     capture_count       = 0;
  int     sample_hold         = 0;

  // partner stream source
  logic [7:0]  partner_bytes [STREAM_BYTES];
  logic [15:0] partner_taps  [TAPS];
  logic [3:0]  partner_rate      = '0;
  bit          partner_good      = 1'b0;
  bit          partner_busy      = 1'b0;
  int          partner_index     = 0;
  int          partner_length    = STREAM_BYTES;
  int          partner_gap_percent = 0;
  bit          partner_garbage   = 1'b0;
  bit          partner_spoiled   = 1'b0;
  bit          partner_lost      = 1'b0;
  longint      partner_end_cycle = -1;
  int          partner_streams   = 0;
  longint      partner_schedule  = -1;
  int          partner_schedule_case = NOMINAL;
  longint      partner_tap_bytes = 0;
  int          partner_pause [STREAM_BYTES] = '{default: 0};
  int          partner_wait      = 0;
  bit          partner_stale     = 1'b0;
  longint      partner_last_cycle     = -1000;
  longint      partner_previous_cycle = -1000;
  longint      partner_header_cycle   = -1000;

  // register port
  bit     reg_in_use        = 1'b0;
  bit     reg_release       = 1'b0;
  bit     reg_abort         = 1'b0;
  bit     reg_req_at_edge   = 1'b0;
  bit     reg_we_at_edge    = 1'b0;
  bit     ack_previous      = 1'b0;
  int     reg_edges_since_release = 0;
  int     reg_presented     = 0;
  int     trainer_latency_min = 1000;
  int     trainer_latency_max = 0;

  // status poller
  bit     poll_run      = 1'b0;
  bit     poll_active   = 1'b0;
  bit     poll_tolerate = 1'b0;
  int     poll_phase_last = 0;
  int     poll_count    = 0;
  longint phase_first  [16];
  longint phase_last   [16];
  int     phase_partner [16];
  longint partner_byte_recent = -1000;

  // ===========================================================================
  // Reports
  // ===========================================================================

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL: %s (test %s, %0.3f ns, core cycle %0d)", message, test_name, $realtime, core_cycle);
    if (!keep_going) begin
      $error("%s", message);
      $finish;
    end
  endfunction

  task automatic finish_bench();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
      $error("%0d errors", error_count);
    end
    $finish;
  endtask

  // ===========================================================================
  // Random numbers
  // ===========================================================================

  bit [31:0] random_state = 32'h2545_F491;

  function automatic bit [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % limit);
  endfunction

  function automatic real random_fraction();
    return real'(next_random() % 1000) / 1000.0;
  endfunction

  // ===========================================================================
  // Case files
  // ===========================================================================

  function automatic int data_lines(string path);
    int    fd;
    int    lines;
    int    position;
    string line;
    byte   character;
    fd = $fopen(path, "r");
    if (fd == 0) return -1;
    lines = 0;
    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0) break;
      position = 0;
      while (position < line.len() && (line.getc(position) == 8'h20 || line.getc(position) == 8'h09)) position++;
      if (position < line.len()) begin
        character = line.getc(position);
        if ((character >= "0" && character <= "9") || (character >= "a" && character <= "f") ||
            (character >= "A" && character <= "F"))
          lines++;
      end
    end
    $fclose(fd);
    return lines;
  endfunction

  function automatic bit file_fits(string path, int wanted);
    int lines;
    lines = data_lines(path);
    if (lines == wanted) return 1'b1;
    if (lines < 0) $display("case file %s is missing", path);
    else $display("case file %s holds %0d values, %0d wanted", path, lines, wanted);
    return 1'b0;
  endfunction

  function automatic int msb_index(logic [34:0] value);
    for (int b = 34; b >= 0; b--) if (value[b]) return b;
    return -1;
  endfunction

  function automatic logic [7:0] check_byte(input logic [7:0] bytes [STREAM_BYTES]);
    logic [7:0] check;
    check = '0;
    for (int b = 0; b < STREAM_BYTES - 1; b++) check ^= bytes[b];
    return check;
  endfunction

  // Energies and rate follow from the samples alone, so they are derived here
  // and held against expected.hex earlier a case is used.
  function automatic void derive_case(int index);
    longint energy_sum;
    longint energy_difference;
    longint signal_value;
    int     first_sample;
    int     second_sample;
    int     sum;
    int     difference;
    int     rate;
    int     shift;
    logic [7:0] bytes [STREAM_BYTES];
    energy_sum = 0;
    energy_difference = 0;
    for (int w = 0; w < PAIRS; w++) begin
      for (int half = 0; half < 2; half++) begin
        first_sample  = int'($signed(case_samples[index][w][12*half +: 12]));
        second_sample = int'($signed(case_samples[index][PAIRS + w][12*half +: 12]));
        sum = first_sample + second_sample;
        difference = first_sample - second_sample;
        energy_sum += longint'(sum * sum);
        energy_difference += longint'(difference * difference);
      end
    end
    case_energy_sum[index] = energy_sum[34:0];
    case_energy_difference[index] = energy_difference[34:0];
    signal_value = (longint'(case_energy_sum[index]) > longint'(case_energy_difference[index])) ?
                   longint'(case_energy_sum[index]) - longint'(case_energy_difference[index]) : 0;
    case_signal[index] = signal_value[34:0];
    if (signal_value == 0) rate = 0;
    else if (case_energy_difference[index] == 0) rate = 15;
    else begin
      rate = msb_index(case_signal[index]) - msb_index(case_energy_difference[index]);
      if (rate < 0) rate = 0;
      if (rate > 15) rate = 15;
    end
    if (signal_value == 0) shift = 0;
    else begin
      shift = (32 - msb_index(case_signal[index])) >>> 1;
      if (shift < 0) shift = 0;
      if (shift > 10) shift = 10;
    end
    case_shift[index] = 4'(shift);
    if (case_expected[index][EXP_FF_SHIFT] != 32'(shift))
      fail($sformatf("case %s: ff_shift %0d in expected.hex, %0d from the samples", case_name[index],
                     case_expected[index][EXP_FF_SHIFT], shift));
    if (case_expected[index][EXP_RX_RATE] != 32'(rate))
      fail($sformatf("case %s: rx_rate %0d in expected.hex, %0d from the samples", case_name[index],
                     case_expected[index][EXP_RX_RATE], rate));

    // partner stream against its taps and rate
    for (int b = 0; b < STREAM_BYTES; b++) bytes[b] = case_partner_stream[index][b];
    if (bytes[0] != 8'hA5 || bytes[97] != {4'h0, case_expected[index][EXP_TX_RATE][3:0]} ||
        bytes[98] != check_byte(bytes))
      fail($sformatf("case %s: partner_stream.hex has a wrong header, rate or check byte", case_name[index]));
    for (int t = 0; t < TAPS; t++)
      if ({bytes[2 + 2*t], bytes[1 + 2*t]} != case_partner_taps[index][t])
        fail($sformatf("case %s: partner_stream.hex and partner_taps.hex differ at tap %0d", case_name[index], t));

    // our stream
    for (int b = 0; b < STREAM_BYTES; b++) bytes[b] = case_stream[index][b];
    if (case_expected[index][EXP_FAIL] == 0 &&
        (bytes[0] != 8'hA5 || bytes[97] != {4'h0, case_expected[index][EXP_RX_RATE][3:0]} ||
         bytes[98] != check_byte(bytes)))
      fail($sformatf("case %s: stream.hex has a wrong header, rate or check byte", case_name[index]));
  endfunction

  task automatic load_case(int index);
    string directory;
    bit    fits;
    directory = {"tests/cases/", case_name[index], "/"};
    fits = file_fits({directory, "expected.hex"}, EXPECTED_WORDS);
    if (fits) begin
      $readmemh({directory, "expected.hex"}, file_words);
      for (int i = 0; i < EXPECTED_WORDS; i++) case_expected[index][i] = file_words[i];
    end
    fits &= file_fits({directory, "samples.hex"}, SAMPLE_WORDS);
    fits &= file_fits({directory, "partner_stream.hex"}, STREAM_BYTES);
    fits &= file_fits({directory, "partner_taps.hex"}, TAPS);
    if (fits && case_expected[index][EXP_FAIL] == 0) begin
      fits &= file_fits({directory, "ff_taps.hex"}, TAPS);
      fits &= file_fits({directory, "stream.hex"}, STREAM_BYTES);
    end
    if (!fits) begin
      fail($sformatf("case %s cannot be read", case_name[index]));
      return;
    end
    $readmemh({directory, "samples.hex"}, file_samples);
    for (int i = 0; i < SAMPLE_WORDS; i++) case_samples[index][i] = file_samples[i];
    $readmemh({directory, "partner_taps.hex"}, file_taps);
    for (int i = 0; i < TAPS; i++) case_partner_taps[index][i] = file_taps[i];
    if (case_expected[index][EXP_FAIL] == 0) begin
      $readmemh({directory, "ff_taps.hex"}, file_taps);
      for (int i = 0; i < TAPS; i++) case_ff_taps[index][i] = file_taps[i];
      $readmemh({directory, "stream.hex"}, file_bytes);
      for (int i = 0; i < STREAM_BYTES; i++) case_stream[index][i] = file_bytes[i];
    end
    $readmemh({directory, "partner_stream.hex"}, file_bytes);
    for (int i = 0; i < STREAM_BYTES; i++) case_partner_stream[index][i] = file_bytes[i];
    case_loaded[index] = 1'b1;
    derive_case(index);
    $display("case %s: post-capture %0d cycles, rx_rate %0d, tx_rate %0d, ff_shift %0d, fail %0d, LANES %0d",
             case_name[index], case_expected[index][EXP_POST_CAPTURE], case_expected[index][EXP_RX_RATE],
             case_expected[index][EXP_TX_RATE], case_expected[index][EXP_FF_SHIFT], case_expected[index][EXP_FAIL],
             case_expected[index][EXP_LANES]);
  endtask

  // ===========================================================================
  // Pilot and byte streams
  // ===========================================================================

  function automatic void build_pilot();
    logic [9:0]              state;
    logic [SAMPLE_WORDS-1:0] bits;
    state = 10'h001;
    for (int n = 0; n < SAMPLE_WORDS - 1; n++) begin
      bits[n] = state[0];
      state = {state[0] ^ state[3], state[9:1]};
    end
    bits[SAMPLE_WORDS-1] = 1'b0;
    for (int p = 0; p < PAIRS; p++) pilot_pair[p] = {bits[2*p+1], bits[2*p]};
  endfunction

  function automatic void build_stream(input logic [7:0] rate_byte, input bit corrupt);
    built_bytes[0] = 8'hA5;
    for (int t = 0; t < TAPS; t++) begin
      built_bytes[1 + 2*t] = built_taps[t][7:0];
      built_bytes[2 + 2*t] = built_taps[t][15:8];
    end
    built_bytes[97] = rate_byte;
    built_bytes[98] = check_byte(built_bytes);
    if (corrupt) built_bytes[98] = built_bytes[98] ^ 8'h10;
  endfunction

  function automatic void random_partner_taps();
    for (int t = 0; t < TAPS; t++) built_taps[t] = next_random()[15:0];
  endfunction

  // ===========================================================================
  // Clocks and cycle loops
  // ===========================================================================

  // Power-on reset falls before the first clock edge, so that flops cleared
  // only by an asynchronous reset see its edge in two-state simulation.
  // The power and survivors runs instead power the switched domain up under
  // the clamps and leave rst_core_n high, so that the switched flops keep
  // their start state until the trainer reset alone clears them.
  initial begin : power_on_reset
    #(0.5);
    if (test_name == "power" || test_name == "survivors") begin
      pwr_iso_en = 1'b1;
      rst_reg_n = 1'b0;
    end else begin
      rst_core_n = 1'b0;
      rst_reg_n = 1'b0;
      rst_trn_n = 1'b0;
    end
  end

  initial begin : core_clock
    wait (clocks_go);
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin : register_clock
    wait (clocks_go);
    #(3.3);
    forever #(reg_period / 2.0) clk_reg = ~clk_reg;
  end

  initial begin : watchdog
    wait (clocks_go);
    #(watchdog_ns);
    keep_going = 1'b0;
    fail("watchdog: the test did not finish in time");
  end

  initial begin : core_side
    wait (clocks_go);
    forever begin
      @(posedge clk_core);
      core_cycle++;
      core_edge_ns = $realtime;
      if (core_cycle == corr0_cycle) corr0_ns = core_edge_ns;
      #(core_period * 0.2);
      watch_outputs_core();
      if (monitors_armed) watch_core();
      drive_samples();
      drive_partner();
    end
  end

  initial begin : register_side
    wait (clocks_go);
    forever begin
      @(posedge clk_reg);
      reg_cycle++;
      reg_edge_ns = $realtime;
      reg_req_at_edge = reg_req;
      reg_we_at_edge = reg_we;
      if (rst_reg_n) reg_edges_since_release++;
      #(REG_SAMPLE_NS);
      watch_outputs_reg();
      if (monitors_armed) watch_register_port();
      #(REG_RELEASE_NS - REG_SAMPLE_NS);
      if (reg_release) begin
        reg_req = 1'b0;
        reg_release = 1'b0;
      end
    end
  end

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
    #(core_period * 0.3);
  endtask

  task automatic wait_reg(input int cycles);
    repeat (cycles) @(posedge clk_reg);
  endtask

  task automatic wait_core_cycle(input longint target);
    while (core_cycle < target) begin
      @(posedge clk_core);
      #(core_period * 0.3);
    end
  endtask

  // ===========================================================================
  // Core-side monitors
  // ===========================================================================

  function automatic void pilot_started();
    pilot_running = 1'b1;
    pilot_anchor = core_cycle;
    pilot_unchecked = 1'b0;
    pilot_stop_allowed = 1'b0;
    pilot_stop_deadline = -1;
    start_pending = 1'b0;
    pass_cycle1 = core_cycle;
    passes_started++;
    capture_state = 1;
    capture_count = 0;
    force_first_period = 1'b1;
    corr0_cycle = -1;
    capture_end_cycle = -1;
    sent_cycle = -1;
    fb_good_cycle = -1;
    fb_clear_cycle = NEVER;
    pwr_free_until = core_cycle + 2;
    exp_ff_valid = 1'b0;
    exp_fb_valid = 1'b0;
    stream_sent_known = 1'b0;
    if (start_presented >= 0) start_latency = int'(core_cycle - start_presented);
    if (tx_index != 0 && stream_abort_at < 0) begin
      stream_carried = 1'b1;
    end else begin
      for (int b = 0; b < STREAM_BYTES; b++) stream_expect[b] = stream_queued[b];
      stream_expected = pass_stream_armed;
      tx_index = 0;
    end
    stream_abort_at = -1;
    taps_window_start = -1;

    // A partner stream whose header was on rx_byte_data before cycle -1 and
    // whose check byte was not is framed to its end and counts for no pass
    // (Link Trainer Specification, section 2.8), however long it pauses. A
    // stream cut on the link that ends before cycle 1,024 needs no model.
    if (partner_busy && partner_index > 0 && partner_header_cycle < core_cycle - 2)
      partner_stale = 1'b1;
  endfunction

  function automatic void stream_finished();
    int mismatches;
    int first_bad;
    if (stream_carried) begin
      stream_carried = 1'b0;
      tx_index = 0;
      for (int b = 0; b < STREAM_BYTES; b++) stream_expect[b] = stream_queued[b];
      stream_expected = pass_stream_armed;
      carried_streams++;
      return;
    end
    check_cycle = core_cycle;
    streams_done++;
    stream_expected = 1'b0;
    tx_index = 0;
    sent_cycle = core_cycle;
    exp_ff_valid = 1'b1;
    exp_stream_sent = 1'b1;
    stream_sent_known = 1'b1;
    exp_rx_rate = case_expected[pass_case][EXP_RX_RATE][3:0];
    exp_ff_shift = case_shift[pass_case];
    mismatches = 0;
    first_bad = -1;
    for (int t = 0; t < TAPS; t++) begin
      if (ff_tap[16*t +: 16] !== ff_next[t]) begin
        mismatches++;
        if (first_bad < 0) first_bad = t;
      end
    end
    if (mismatches != 0)
      fail($sformatf("ff_tap: %0d taps differ from the model at the check byte, first tap %0d is %h, model %h",
                     mismatches, first_bad, ff_tap[16*first_bad +: 16], ff_next[first_bad]));
    ff_hold = ff_tap;
    taps_window_start = -1;
  endfunction

  // Outputs in every cycle. In two-state simulation a flop whose reset net
  // starts low sees no reset edge and waits for its clock, and the switched
  // clock for its gate, and a reset pulse that ends before the first edge
  // clears the netlist only in part. Outputs are therefore judged once a
  // reset has been seen over clock edges (the clamps from clk_core cycle 8),
  // and never before clk_core cycle 8 and clk_reg cycle 3.
  longint       core_reset_low   = 0;
  longint       trn_reset_low    = 0;
  longint       iso_high         = 0;
  bit           pwr_done_cleared = 1'b0;
  bit           core_known       = 1'b0;
  bit           iso_judged       = 1'b0;
  bit           early_judged     = 1'b0;
  logic [767:0] early_ff_hold    = '0;
  logic [767:0] early_fb_hold    = '0;
  logic [767:0] iso_ff_hold      = '0;
  logic [767:0] iso_fb_hold      = '0;

  task automatic watch_outputs_core();
    // reset and isolation history, counted in samples
    core_reset_low = (rst_core_n === 1'b0) ? core_reset_low + 1 : 0;
    trn_reset_low  = (rst_trn_n === 1'b0) ? trn_reset_low + 1 : 0;
    iso_high       = (pwr_iso_en === 1'b1) ? iso_high + 1 : 0;
    if (core_cycle < FIRST_JUDGED_CORE) return;

    // clamps
    if (pwr_iso_en === 1'b1 && ({tx_pilot_valid, tx_pilot_data, tx_byte_valid, tx_byte_data} !== '0))
      fail("a switched-domain output is not clamped low in isolation");

    if (core_reset_low >= 2 || trn_reset_low >= 4 || monitors_armed) core_known = 1'b1;
    if (!core_known) return;

    // data while its valid is low
    if ($isunknown({tx_pilot_valid, tx_byte_valid, pwr_done}))
      fail("a control output is unknown");
    if (tx_pilot_valid !== 1'b1 && tx_pilot_data !== 2'b00)
      fail($sformatf("tx_pilot_data is %b while tx_pilot_valid is low", tx_pilot_data));
    if (tx_byte_valid !== 1'b1 && tx_byte_data !== 8'h00)
      fail($sformatf("tx_byte_data is %h while tx_byte_valid is low", tx_byte_data));

    // core reset clears every core-side output at once
    if (core_reset_low >= 2) begin
      if ({tx_pilot_valid, tx_pilot_data, tx_byte_valid, tx_byte_data, pwr_done} !== '0)
        fail("a core-side output is not low during rst_core_n");
      if (ff_tap !== '0 || fb_tap !== '0) fail("a tap bus is not zero during rst_core_n");
    end

    // trainer reset: the third stage resets the trainer and pwr_done falls
    // behind the second
    if (trn_reset_low >= 4 && {tx_pilot_valid, tx_byte_valid, pwr_done} !== '0)
      fail("pilot, byte stream or pwr_done high in the fourth cycle of rst_trn_n");

    // taps hold under isolation from the second edge after it rises
    if (iso_high == 2 || (iso_high > 2 && (core_reset_low > 0 || !iso_judged))) begin
      iso_ff_hold = ff_tap;
      iso_fb_hold = fb_tap;
    end else if (iso_high > 2 && (ff_tap !== iso_ff_hold || fb_tap !== iso_fb_hold)) begin
      fail("a tap changed while pwr_iso_en was high");
      iso_ff_hold = ff_tap;
      iso_fb_hold = fb_tap;
    end
    iso_judged = 1'b1;

    // before the monitors are armed no pass has run, so the taps keep their
    // start value or the core reset's zero, and no stream is sent
    if (!monitors_armed) begin
      if (core_reset_low > 0 || trn_reset_low >= 4) pwr_done_cleared = 1'b1;
      if (pwr_done_cleared && pwr_done !== 1'b0) fail("pwr_done high before the first pass");
      if (tx_pilot_valid !== 1'b0 || tx_byte_valid !== 1'b0) fail("pilot or byte stream sent before any start");
      if (!early_judged || core_reset_low > 0) begin
        early_judged = 1'b1;
        early_ff_hold = ff_tap;
        early_fb_hold = fb_tap;
      end else if (ff_tap !== early_ff_hold || fb_tap !== early_fb_hold) begin
        fail("a tap changed before the first pass");
        early_ff_hold = ff_tap;
        early_fb_hold = fb_tap;
      end
    end
  endtask

  longint reg_reset_low = 0;
  bit     reg_known     = 1'b0;

  task automatic watch_outputs_reg();
    reg_reset_low = (rst_reg_n === 1'b0) ? reg_reset_low + 1 : 0;
    if (reg_reset_low >= 2 || monitors_armed) reg_known = 1'b1;
    if (reg_cycle < FIRST_JUDGED_REG || !reg_known) return;
    if ($isunknown(reg_ack)) fail("reg_ack unknown");
    if (reg_ack !== 1'b1 && (reg_err !== 1'b0 || reg_rdata !== '0))
      fail($sformatf("reg_err %b and reg_rdata %h between accesses", reg_err, reg_rdata));
    if (reg_reset_low >= 2 && reg_ack !== 1'b0) fail("reg_ack high during rst_reg_n");
  endtask

  task automatic watch_core();
    int  index;
    bit  allowed;
    bit  trainer_in_reset;

    // switched domain in reset
    trainer_in_reset = (rst_trn_n === 1'b0 || rst_core_n === 1'b0);
    if (trainer_in_reset && trainer_reset_at >= 0 && core_cycle >= trainer_reset_at + SETTLE &&
        (tx_pilot_valid === 1'b1 || tx_byte_valid === 1'b1))
      fail("pilot or byte stream sent while the switched domain is in reset");

    // pilot
    if (tx_pilot_valid === 1'b1) begin
      if ($isunknown(tx_pilot_data)) fail("tx_pilot_data unknown while valid");
      if (!pilot_running) begin
        if (start_pending) begin
          if (tx_pilot_data !== pilot_pair[0])
            fail($sformatf("first pilot pair is %b, symbols 0 and 1 are %b", tx_pilot_data, pilot_pair[0]));
          pilot_started();
        end else if (!pilot_unchecked) begin
          fail("pilot sent with no start command");
          pilot_unchecked = 1'b1;
        end
      end else if (!pilot_unchecked) begin
        index = int'((core_cycle - pilot_anchor) % PAIRS);
        if (tx_pilot_data !== pilot_pair[index]) begin
          if (start_pending && tx_pilot_data === pilot_pair[0]) pilot_started();
          else fail($sformatf("pilot pair %0d is %b, expected %b", index, tx_pilot_data, pilot_pair[index]));
        end
        if (pilot_stop_deadline >= 0 && core_cycle > pilot_stop_deadline)
          fail("pilot still sent after the partner's stream was stored");
      end
    end else begin
      if (pilot_running && !pilot_stop_allowed && !pilot_unchecked)
        fail($sformatf("pilot stopped after pair %0d before the partner's stream was stored",
                       int'((core_cycle - pilot_anchor) % PAIRS)));
      pilot_running = 1'b0;
      pilot_stop_deadline = -1;
    end

    // our byte stream
    if (stream_abort_at >= 0 && core_cycle >= stream_abort_at) begin
      stream_expected = 1'b0;
      tx_index = 0;
      stream_abort_at = -1;
    end
    if (tx_byte_valid === 1'b1) begin
      if ($isunknown(tx_byte_data)) fail("tx_byte_data unknown while valid");
      if (!stream_expected) begin
        fail($sformatf("byte %h sent when no stream is due", tx_byte_data));
      end else begin
        if (tx_index > 0 && core_cycle != tx_last_cycle + 1)
          fail($sformatf("our byte stream paused before byte %0d", tx_index));
        if (tx_byte_data !== stream_expect[tx_index])
          fail($sformatf("our stream byte %0d is %h, model %h", tx_index, tx_byte_data, stream_expect[tx_index]));
        tx_last_cycle = core_cycle;
        tx_index++;
        if (tx_index == STREAM_BYTES) stream_finished();
      end
    end else if (tx_index != 0 && stream_abort_at < 0) begin
      fail($sformatf("our byte stream broke off after %0d bytes", tx_index));
      tx_index = 0;
    end

    // the core reset clears both halves of the tap store
    if (taps_clear_at >= 0) begin
      for (int t = 0; t < TAPS; t++) begin
        if (ff_tap[16*t +: 16] !== ff_hold[16*t +: 16] && ff_tap[16*t +: 16] !== ff_next[t] &&
            ff_tap[16*t +: 16] !== '0)
          fail($sformatf("ff tap %0d is %h during rst_core_n", t, ff_tap[16*t +: 16]));
        if (fb_tap[16*t +: 16] !== fb_hold[16*t +: 16] && fb_tap[16*t +: 16] !== '0)
          fail($sformatf("fb tap %0d is %h during rst_core_n", t, fb_tap[16*t +: 16]));
      end
      if (core_cycle >= taps_clear_at) begin
        if (ff_tap !== '0 || fb_tap !== '0) fail("tap store not cleared by rst_core_n");
        ff_hold = '0;
        fb_hold = '0;
        taps_clear_at = -1;
        ff_settle_at = -1;
        taps_window_start = -1;
        fb_window = 1'b0;
        fb_settle_at = -1;
      end
    end

    // feed-forward taps: each tap holds its old value or takes the model's
    if (taps_clear_at < 0 && ff_tap !== ff_hold) begin
      if (!((taps_window_start >= 0 && core_cycle >= taps_window_start) || ff_settle_at >= 0)) begin
        fail("ff_tap changed outside the tap-write phase of a pass");
        ff_hold = ff_tap;
      end else begin
        for (int t = 0; t < TAPS; t++) begin
          if (ff_tap[16*t +: 16] !== ff_hold[16*t +: 16] && ff_tap[16*t +: 16] !== ff_next[t])
            fail($sformatf("ff tap %0d is %h, neither its old value %h nor the model's %h", t,
                           ff_tap[16*t +: 16], ff_hold[16*t +: 16], ff_next[t]));
          if (ff_settle_at < 0 && taps_window_start >= 0 && ff_tap[16*t +: 16] !== ff_hold[16*t +: 16] &&
              core_cycle < taps_window_start + t + 9)
            fail($sformatf("ff tap %0d stored in TAPS cycle %0d, before the edge ending offset %0d", t,
                           core_cycle - taps_window_start, t + 8));
        end
      end
    end
    if (taps_clear_at < 0 && ff_settle_at < 0 && taps_window_start >= 0) begin
      longint stored;
      stored = core_cycle - taps_window_start - 9;
      if (stored >= 0 && stored < TAPS && ff_tap[16*stored +: 16] !== ff_next[stored])
        fail($sformatf("ff tap %0d is %h in TAPS cycle %0d, the model's %h was due after the edge ending offset %0d",
                       stored, ff_tap[16*stored +: 16], stored + 9, ff_next[stored], stored + 8));
    end
    if (ff_settle_at >= 0 && core_cycle >= ff_settle_at) begin
      ff_hold = ff_tap;
      ff_settle_at = -1;
      taps_window_start = -1;
    end

    // feedback taps: each takes the stream's value at the fourth edge after
    // its high byte, and changes at no other edge
    if (taps_clear_at < 0 && fb_exact) begin
      for (int t = 0; t < TAPS; t++) begin
        if (fb_due[t] == core_cycle) begin
          if (fb_tap[16*t +: 16] !== fb_due_value[t])
            fail($sformatf("fb tap %0d is %h at the edge due after its high byte, the stream carried %h", t,
                           fb_tap[16*t +: 16], fb_due_value[t]));
        end else if (fb_tap[16*t +: 16] !== fb_last[16*t +: 16]) begin
          fail($sformatf("fb tap %0d changed in cycle %0d, its last write was due in cycle %0d", t,
                         core_cycle, fb_due[t]));
        end
      end
    end
    fb_last = fb_tap;

    // feedback taps: written only by a partner stream
    if (taps_clear_at < 0 && fb_tap !== fb_hold) begin
      if (!fb_window) begin
        fail("fb_tap changed with no partner stream arriving");
        fb_hold = fb_tap;
      end else begin
        for (int t = 0; t < TAPS; t++)
          if (fb_tap[16*t +: 16] !== fb_hold[16*t +: 16] && fb_tap[16*t +: 16] !== fb_next[t] &&
              !(fb_previous_valid && fb_tap[16*t +: 16] === fb_previous[t]))
            fail($sformatf("fb tap %0d is %h, neither its old value %h nor the stream's %h", t,
                           fb_tap[16*t +: 16], fb_hold[16*t +: 16], fb_next[t]));
      end
    end
    if (fb_settle_at >= 0 && core_cycle >= fb_settle_at) begin
      if (fb_compare) begin
        for (int t = 0; t < TAPS; t++)
          if (fb_tap[16*t +: 16] !== fb_next[t])
            fail($sformatf("fb tap %0d is %h after the partner stream, the stream carried %h", t,
                           fb_tap[16*t +: 16], fb_next[t]));
      end
      fb_hold = fb_tap;
      fb_window = 1'b0;
      fb_exact = 1'b0;
      fb_settle_at = -1;
      fb_previous_valid = 1'b0;
    end

    // pwr_done needs our taps and check byte and the partner's good stream,
    // and a partner header that arrives before our check byte has cleared
    // that stream's fb_valid (Link Trainer Specification, section 6.4). A
    // header driven in the cycle that shows our check byte, or later, comes
    // too late: the byte receiver's input register and header flag put its
    // clear of fb_valid after the stream_sent event of that check byte.
    if (core_cycle > pwr_free_until) begin
      allowed = (sent_cycle >= 0 && fb_good_cycle >= 0 && fb_clear_cycle >= sent_cycle);
      if (pwr_done === 1'b1 && !allowed) begin
        if (sent_cycle < 0) fail("pwr_done high before our stream's check byte was sent");
        else if (fb_good_cycle < 0) fail("pwr_done high before the partner's stream was stored");
        else fail("pwr_done high although a partner header cleared fb_valid before our check byte was sent");
        pwr_free_until = core_cycle + 1000;
      end
      if (allowed && pwr_done !== 1'b1 &&
          core_cycle > ((sent_cycle > fb_good_cycle) ? sent_cycle : fb_good_cycle) + PWR_DONE_DELAY) begin
        fail("pwr_done did not rise after the pass and the partner's stream");
        pwr_free_until = core_cycle + 1000;
      end
    end
  endtask

  // ===========================================================================
  // Sample source
  // ===========================================================================

  // Flags mark the first pair of every period. The first flagged period after
  // the pilot starts carries period 1 of the case, the next period 2.
  task automatic drive_samples();
    bit          valid;
    bit          first;
    logic [23:0] data;
    int          position;
    valid = 1'b0;
    first = 1'b0;
    data = next_random()[23:0];
    if (samples_on) begin
      valid = (sample_gap_percent == 0) || (random_below(100) >= sample_gap_percent);
      if (sample_hold > 0) begin
        valid = 1'b0;
        sample_hold--;
      end
      if (valid) begin
        position = int'(sample_count % PAIRS);
        if (position == 0) begin
          if (force_first_period) begin
            sample_second = 1'b0;
            force_first_period = 1'b0;
          end else begin
            sample_second = !sample_second;
          end
          first = 1'b1;
        end else if (sample_extra_flags && capture_state == 2) begin
          first = (random_below(40) == 0);
        end
        data = case_samples[sample_case][(sample_second ? PAIRS : 0) + position];
        sample_count++;
      end else if (sample_extra_flags) begin
        first = next_random()[0];
      end
    end
    rx_smp_valid = valid;
    rx_smp_first = first;
    rx_smp_data = data;

    // capture tracking, as the pass must count it
    if (capture_state == 1 && valid && first) begin
      capture_state = 2;
      capture_count = 1;
    end else if (capture_state == 2 && valid) begin
      capture_count++;
      if (capture_count == 2 * PAIRS) begin
        capture_state = 3;
        capture_end_cycle = core_cycle;
        corr0_cycle = core_cycle + 2;
        captures_done++;
        if (!pass_fail_expected)
          taps_window_start = corr0_cycle + longint'(case_expected[pass_case][EXP_POST_CAPTURE]) - 1 -
                              (STREAM_LENGTH - 1) - TAPS_LENGTH;
      end
    end
  endtask

  // ===========================================================================
  // Partner stream source
  // ===========================================================================

  function automatic void partner_load(input bit good);
    for (int b = 0; b < STREAM_BYTES; b++) partner_bytes[b] = built_bytes[b];
    for (int t = 0; t < TAPS; t++) partner_taps[t] = built_taps[t];
    partner_rate = built_bytes[97][3:0];
    partner_good = good;
    partner_index = 0;
    partner_spoiled = 1'b0;
    partner_lost = 1'b0;
    partner_length = STREAM_BYTES;
    partner_wait = 0;
    partner_stale = 1'b0;
    partner_busy = 1'b1;
  endfunction

  function automatic void partner_load_case(int index);
    for (int t = 0; t < TAPS; t++) built_taps[t] = case_partner_taps[index][t];
    for (int b = 0; b < STREAM_BYTES; b++) built_bytes[b] = case_partner_stream[index][b];
    partner_load(1'b1);
  endfunction

  // The case's stream with one byte dropped, 98 bytes. The receiver takes
  // every later byte one place early, so the taps are those it will write.
  function automatic void partner_load_cut(int index, int missing);
    partner_load_case(index);
    for (int b = missing; b < STREAM_BYTES - 1; b++) partner_bytes[b] = partner_bytes[b + 1];
    for (int t = 0; t < TAPS; t++) partner_taps[t] = {partner_bytes[2 + 2*t], partner_bytes[1 + 2*t]};
    partner_good = 1'b0;
    partner_length = STREAM_BYTES - 1;
  endfunction

  function automatic void partner_finished();
    partner_busy = 1'b0;
    partner_end_cycle = core_cycle;
    partner_streams++;
    partner_wait = 0;
    for (int b = 0; b < STREAM_BYTES; b++) partner_pause[b] = 0;
    fb_settle_at = core_cycle + SETTLE;
    fb_compare = !partner_spoiled && !partner_lost;
    if (!partner_spoiled && !partner_lost && partner_good && !partner_stale) begin
      fb_good_cycle = core_cycle;
      fb_clear_cycle = NEVER;
      exp_fb_valid = 1'b1;
      exp_tx_rate = partner_rate;
      pilot_stop_allowed = 1'b1;
      if (pilot_running) pilot_stop_deadline = core_cycle + PILOT_STOP_DELAY;
    end
  endfunction

  // Every header that the byte receiver takes clears fb_valid first (Link
  // Trainer Specification, section 2.8), and with it the partner's stream as a
  // condition of pwr_done (section 6.4). It leaves tx_rate, written only by a
  // good stream (section 2.8), and the pilot, which stops on the good stream
  // stored before it (section 6.4), as they are.
  function automatic void partner_header();
    exp_fb_valid = 1'b0;
    if (fb_good_cycle >= 0 && fb_clear_cycle == NEVER) fb_clear_cycle = core_cycle;
  endfunction

  task automatic drive_partner();
    bit         valid;
    logic [7:0] data;
    valid = 1'b0;
    data = next_random()[7:0];
    if (!partner_busy && partner_schedule >= 0 && core_cycle >= partner_schedule) begin
      partner_schedule = -1;
      partner_load_case(partner_schedule_case);
    end
    if (partner_busy) begin
      if (partner_wait > 0) begin
        partner_wait--;
      end else if (partner_gap_percent == 0 || random_below(100) >= partner_gap_percent) begin
        valid = 1'b1;
        data = partner_bytes[partner_index];
        partner_previous_cycle = partner_last_cycle;
        partner_last_cycle = core_cycle;
        if (partner_index == 0) begin
          partner_header_cycle = core_cycle;
          if (pwr_iso_en === 1'b1) partner_lost = 1'b1;
          if (!partner_lost) partner_header();
          fb_previous_valid = (fb_settle_at >= 0);
          for (int t = 0; t < TAPS; t++) begin
            fb_previous[t] = fb_next[t];
            fb_next[t] = partner_lost ? fb_hold[16*t +: 16] : partner_taps[t];
          end
          fb_window = !partner_lost;
          fb_exact = !partner_lost;
          fb_settle_at = -1;
        end
        if (partner_index >= 2 && partner_index <= 96 && partner_index % 2 == 0) begin
          fb_due[partner_index / 2 - 1] = core_cycle + FB_WRITE_DELAY;
          fb_due_value[partner_index / 2 - 1] = partner_taps[partner_index / 2 - 1];
        end
        if (partner_index > 0 && partner_index < 97) begin
          partner_tap_bytes++;
          partner_byte_recent = core_cycle;
        end
        partner_index++;
        if (partner_index == partner_length) partner_finished();
        else partner_wait = partner_pause[partner_index];
      end
    end else if (partner_garbage) begin
      valid = next_random()[0];
      if (data == 8'hA5) data = 8'h5A;
    end
    rx_byte_valid = valid;
    rx_byte_data = data;
  endtask

  task automatic send_partner_wait();
    while (partner_busy) begin
      @(posedge clk_core);
      #(core_period * 0.3);
    end
  endtask

  // ===========================================================================
  // Register port
  // ===========================================================================

  task automatic watch_register_port();
    if (rst_reg_n !== 1'b1 || reg_edges_since_release <= 2) begin
      if (reg_ack === 1'b1) fail("reg_ack while the register port is in reset or in the two cycles after it");
    end else begin
      if ($isunknown(reg_ack)) fail("reg_ack unknown");
      if (reg_ack === 1'b1) begin
        if (!reg_req_at_edge) fail("reg_ack with no request");
        if (ack_previous) fail("reg_ack high for two cycles");
        if ($isunknown({reg_err, reg_rdata})) fail("reg_err or reg_rdata unknown with reg_ack");
        if ((reg_we_at_edge || reg_err === 1'b1) && reg_rdata !== '0)
          fail($sformatf("reg_rdata is %h on a write or an error", reg_rdata));
      end
    end
    ack_previous = (reg_ack === 1'b1);
  endtask

  // One access, presented in the cycle after the request and held until
  // reg_ack. A register-port reset aborts it, as it resets the requester too.
  // Accesses are served by a single process so that the handshake is not
  // copied into every caller.
  bit          master_write    = 1'b0;
  logic [11:0] master_address  = '0;
  logic [31:0] master_wdata    = '0;
  logic [31:0] master_rdata    = '0;
  bit          master_err      = 1'b0;
  bit          master_aborted  = 1'b0;
  int          master_latency  = 0;
  int          master_request  = 0;
  int          master_done     = 0;

  initial begin : register_master
    longint first_cycle;
    bit     near_reset;
    wait (clocks_go);
    forever begin
      wait (master_request != master_done);
      while (rst_reg_n !== 1'b1) @(posedge clk_reg);
      @(posedge clk_reg);
      #(REG_DRIVE_NS);
      reg_abort = 1'b0;
      reg_release = 1'b0;
      reg_req = 1'b1;
      reg_we = master_write;
      reg_addr = master_address;
      reg_wdata = master_wdata;
      reg_presented++;
      first_cycle = reg_cycle;
      near_reset = (reg_edges_since_release <= 3);
      master_rdata = '0;
      master_err = 1'b0;
      master_aborted = 1'b0;
      forever begin
        @(posedge clk_reg);
        #(REG_DRIVE_NS);
        if (reg_abort) begin
          master_aborted = 1'b1;
          reg_req = 1'b0;
          break;
        end
        if (reg_ack === 1'b1) begin
          master_err = reg_err;
          master_rdata = reg_rdata;
          break;
        end
        if (reg_cycle - first_cycle > REG_TIMEOUT) begin
          fail($sformatf("register access to %03h hung for %0d clk_reg cycles", master_address, REG_TIMEOUT));
          master_aborted = 1'b1;
          reg_req = 1'b0;
          break;
        end
      end
      master_latency = int'(reg_cycle - first_cycle);
      if (!master_aborted) begin
        reg_release = 1'b1;
        if (master_address < 12'h100 && master_latency > AON_LATENCY + (near_reset ? 3 : 0))
          fail($sformatf("always-on register %03h answered after %0d clk_reg cycles", master_address,
                         master_latency));
        if (master_address >= 12'h100 && master_address < 12'h200 && !master_err) begin
          if (master_latency < trainer_latency_min) trainer_latency_min = master_latency;
          if (master_latency > trainer_latency_max) trainer_latency_max = master_latency;
        end
      end
      master_done = master_request;
    end
  end

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit err, output bit aborted,
                            output int latency);
    int ticket;
    while (reg_in_use) @(posedge clk_reg);
    reg_in_use = 1'b1;
    master_write = write;
    master_address = address;
    master_wdata = wdata;
    master_request++;
    ticket = master_request;

    // The simulator inlines this task at every call, and a wait on an
    // expression with a local builds a trigger for each copy, all of them
    // evaluated in every time step. An event on the shared counter alone
    // gives one trigger.
    while (master_done != ticket) @(master_done);
    rdata = master_rdata;
    err = master_err;
    aborted = master_aborted;
    latency = master_latency;
    reg_in_use = 1'b0;
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit err;
    bit aborted;
    int latency;
    reg_access(1'b0, address, '0, data, err, aborted, latency);
    if (aborted) fail($sformatf("read of %03h aborted", address));
    else if (err) fail($sformatf("read of %03h ended with reg_err", address));
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit          err;
    bit          aborted;
    int          latency;
    reg_access(1'b1, address, data, rdata, err, aborted, latency);
    if (aborted) fail($sformatf("write of %03h aborted", address));
    else if (err) fail($sformatf("write of %03h ended with reg_err", address));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register %03h reads %h, expected %h under mask %h", what, address, data, expected, mask));
  endtask

  // Trainer accesses just after isolation or a reset may end with reg_err
  // until the synchronized status has cleared.
  task automatic reg_read_retry(input logic [11:0] address, output logic [31:0] data);
    bit err;
    bit aborted;
    int latency;
    for (int attempt = 0; attempt < RETRIES; attempt++) begin
      reg_access(1'b0, address, '0, data, err, aborted, latency);
      if (!err && !aborted) return;
      wait_reg(2);
    end
    fail($sformatf("read of %03h still ends with reg_err after %0d attempts", address, RETRIES));
  endtask

  task automatic reg_write_retry(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit          err;
    bit          aborted;
    int          latency;
    for (int attempt = 0; attempt < RETRIES; attempt++) begin
      reg_access(1'b1, address, data, rdata, err, aborted, latency);
      if (!err && !aborted) return;
      wait_reg(2);
    end
    fail($sformatf("write of %03h still ends with reg_err after %0d attempts", address, RETRIES));
  endtask

  task automatic check_aon_status(input logic [31:0] ignore, input string what);
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] mask;
    reg_read(AON_STATUS, data);
    expected = '0;
    expected[A_PWR_DONE] = pwr_done;
    expected[A_ISO] = pwr_iso_en;
    expected[A_TRN_RESET] = !rst_trn_n;
    expected[A_FF_VALID] = exp_ff_valid;
    expected[A_FB_VALID] = exp_fb_valid;
    expected[A_STREAM_SENT] = exp_stream_sent;
    expected[11:8] = exp_rx_rate;
    expected[15:12] = exp_tx_rate;
    expected[19:16] = exp_ff_shift;
    mask = ~ignore;
    if (!stream_sent_known) mask[A_STREAM_SENT] = 1'b0;
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: AON_STATUS reads %h, expected %h under mask %h", what, data, expected, mask));
  endtask

  // ===========================================================================
  // Status poller
  // ===========================================================================

  task automatic poller();
    logic [31:0] value;
    bit          err;
    bit          aborted;
    int          latency;
    int          phase;
    poll_active = 1'b1;
    while (poll_run) begin
      reg_access(1'b0, STATUS, '0, value, err, aborted, latency);
      if (aborted || err) begin
        if (!poll_tolerate) fail("STATUS poll ended with reg_err or was aborted");
        break;
      end
      phase = int'(value[11:8]);
      if ((value & ~STATUS_FIELDS) != 0) fail($sformatf("STATUS reserved bits set: %h", value));
      if (value[S_BUSY] && phase == 0) fail("STATUS busy in phase 0");
      if (!value[S_BUSY] && phase != 0) fail($sformatf("STATUS not busy in phase %0d", phase));
      if (phase != 0 && phase < poll_phase_last)
        fail($sformatf("STATUS phase went back from %0d to %0d", poll_phase_last, phase));
      if (phase > 14) fail($sformatf("STATUS phase %0d", phase));
      if (phase != 0) poll_phase_last = phase;
      if (phase_first[phase] < 0) phase_first[phase] = core_cycle;
      phase_last[phase] = core_cycle;
      if (core_cycle - partner_byte_recent < 40) phase_partner[phase]++;
      poll_count++;
    end
    poll_active = 1'b0;
  endtask

  task automatic start_poller();
    poll_run = 1'b1;
    poll_tolerate = 1'b0;
    poll_phase_last = 0;
    poll_count = 0;
    for (int p = 0; p < 16; p++) begin
      phase_first[p] = -1;
      phase_last[p] = -1;
      phase_partner[p] = 0;
    end
    fork
      poller();
    join_none
    wait (poll_active);
  endtask

  task automatic stop_poller();
    poll_run = 1'b0;
    wait (!poll_active);
  endtask

  // ===========================================================================
  // Resets and isolation
  // ===========================================================================

  function automatic void note_trainer_reset(input bit core);
    pilot_stop_allowed = 1'b1;
    start_pending = 1'b0;
    if (stream_expected || tx_index != 0) stream_abort_at = core_cycle + SETTLE;
    capture_state = 0;
    if (taps_window_start >= 0) ff_settle_at = core_cycle + SETTLE;
    sent_cycle = -1;
    fb_good_cycle = -1;
    fb_clear_cycle = NEVER;
    pwr_free_until = core_cycle + SETTLE;
    if (partner_busy) partner_spoiled = 1'b1;
    fb_exact = 1'b0;
    trainer_reset_at = core_cycle;
    if (core) begin
      taps_clear_at = core_cycle + SETTLE;
      exp_ff_valid = 1'b0;
      exp_fb_valid = 1'b0;
      exp_rx_rate = '0;
      exp_tx_rate = '0;
      exp_ff_shift = '0;
      exp_stream_sent = 1'b0;
      stream_sent_known = 1'b1;
    end else begin
      stream_sent_known = 1'b0;
    end
  endfunction

  function automatic void note_register_reset();
    reg_abort = 1'b1;
    reg_req = 1'b0;
    reg_release = 1'b0;
    reg_edges_since_release = 0;
  endfunction

  task automatic set_isolation(input bit on);
    if (on) begin
      if (pilot_running) pilot_unchecked = 1'b1;
      pilot_stop_allowed = 1'b1;
      if (stream_expected || tx_index != 0) stream_abort_at = core_cycle + 1;
      if (partner_busy) partner_spoiled = 1'b1;
      fb_exact = 1'b0;
    end
    pwr_iso_en = on;
  endtask

  // Each reset is asserted now and released after its minimum length plus
  // extra_ns, so several can overlap.
  task automatic pulse_resets(input bit core, input bit register, input bit trainer, input real extra_ns);
    fork
      if (core) begin
        rst_core_n = 1'b0;
        note_trainer_reset(1'b1);
        #(CORE_RESET_CYCLES * core_period + extra_ns);
        rst_core_n = 1'b1;
      end
      if (register) begin
        rst_reg_n = 1'b0;
        note_register_reset();
        #(REG_RESET_CYCLES * reg_period + extra_ns);
        rst_reg_n = 1'b1;
      end
      if (trainer) begin
        rst_trn_n = 1'b0;
        note_trainer_reset(1'b0);
        #(TRN_RESET_CYCLES * core_period + extra_ns);
        rst_trn_n = 1'b1;
      end
    join
  endtask

  function automatic void arm_monitors();
    ff_hold = ff_tap;
    fb_hold = fb_tap;
    pilot_running = 1'b0;
    pilot_unchecked = 1'b0;
    ack_previous = 1'b0;
    pwr_free_until = core_cycle;
    monitors_armed = 1'b1;
  endfunction

  // All three resets, longer than their minimum.
  task automatic reset_all();
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    rst_trn_n = 1'b0;
    note_register_reset();
    wait_reg(6);
    wait_core(3);
    rst_reg_n = 1'b1;
    rst_core_n = 1'b1;
    rst_trn_n = 1'b1;
    wait_core(12);
    arm_monitors();
    wait_reg(3);
  endtask

  task automatic check_idle(input string what);
    reg_expect(AON_ID, ID_VALUE, '1, what);
    check_aon_status('0, what);
    if (pwr_done !== 1'b0) fail({what, ": pwr_done high after reset"});
    if (ff_tap !== '0 || fb_tap !== '0) fail({what, ": tap store not cleared"});
    begin
      logic [31:0] data;
      reg_read_retry(STATUS, data);
      if (data !== '0) fail($sformatf("%s: STATUS reads %h after reset", what, data));
    end
    reg_expect(CYCLES, '0, '1, what);
    reg_expect(PIVOT_LATENCY, '0, '1, what);
    reg_expect(SNR_SIGNAL, '0, '1, what);
    reg_expect(SNR_NOISE, '0, '1, what);
    reg_expect(BIST_RESULT, '0, '1, what);
    reg_expect(SCRATCH, '0, '1, what);
  endtask

  // ===========================================================================
  // Training pass
  // ===========================================================================

  task automatic start_pass_body(input int index, input logic [31:0] command);
    int started;
    pass_case = index;
    pass_fail_expected = (case_expected[index][EXP_FAIL] != 0);
    pass_stream_armed = !pass_fail_expected;
    for (int t = 0; t < TAPS; t++) ff_next[t] = case_ff_taps[index][t];
    for (int b = 0; b < STREAM_BYTES; b++) stream_queued[b] = case_stream[index][b];
    sample_case = index;
    pwr_free_until = NEVER;
    started = passes_started;
    start_pending = 1'b1;
    start_presented = -1;
    fork
      reg_write(CTRL, command);
      begin
        int presented;
        presented = reg_presented;
        while (reg_presented == presented) @(reg_presented);
        start_presented = core_cycle;
      end
    join
    for (int wait_cycles = 0; passes_started == started; wait_cycles++) begin
      if (wait_cycles > 400) begin
        fail("no pilot after the start command");
        return;
      end
      wait_core(1);
    end
  endtask

  task automatic wait_capture();
    for (int wait_cycles = 0; corr0_cycle < 0; wait_cycles++) begin
      if (wait_cycles > 3 * SAMPLE_WORDS * (sample_gap_percent + 100) / 100 + 600) begin
        fail("capture bookkeeping did not finish");
        return;
      end
      wait_core(1);
    end
  endtask

  task automatic wait_stream(input int earlier);
    for (int wait_cycles = 0; streams_done == earlier; wait_cycles++) begin
      if (wait_cycles > PASS_TIMEOUT) begin
        fail("our stream's check byte never came");
        return;
      end
      wait_core(1);
    end
  endtask

  task automatic wait_idle(output logic [31:0] status);
    for (int attempt = 0; attempt < PASS_TIMEOUT / 20; attempt++) begin
      reg_read(STATUS, status);
      if (!status[S_BUSY]) return;
      wait_core(16);
    end
    fail("STATUS busy never fell");
  endtask

  task automatic check_pass_registers(input int index);
    logic [31:0] data;
    reg_read(STATUS, data);
    if ((data & 32'h0000_0F0F) !== (32'h1 << S_DONE) || data[S_BIST_FAIL] || (data & ~STATUS_FIELDS) != 0)
      fail($sformatf("STATUS reads %h after a good pass, expected done", data));
    reg_read(CYCLES, data);
    last_cycles_value = data;
    if (data !== 32'(check_cycle - pass_cycle1 + 2))
      fail($sformatf("CYCLES reads %0d, the ports show %0d", data, check_cycle - pass_cycle1 + 2));
    reg_expect(PIVOT_LATENCY, case_expected[index][EXP_PIVOT], '1, "pivot latency against the model");
    reg_expect(SNR_SIGNAL, case_signal[index][34:3], '1, "SNR_SIGNAL from the samples");
    reg_expect(SNR_NOISE, case_energy_difference[index][34:3], '1, "SNR_NOISE from the samples");
  endtask

  // Completes a started pass. With PARTNER_AFTER the partner answers
  // partner_delay cycles after our check byte.
  task automatic finish_pass_body(input int partner_mode, input int partner_delay, input bit poll);
    int          earlier;
    logic [31:0] status;
    longint      length;
    earlier = streams_done - ((check_cycle >= pass_cycle1 && pass_cycle1 >= 0) ? 1 : 0);
    wait_capture();
    if (pass_fail_expected) begin
      if (poll) stop_poller();
      wait_idle(status);
      if ((status & STATUS_FIELDS & ~(32'h1 << S_STREAM_ERROR)) !== ((32'h1 << S_FAIL) | (32'h1 << S_DONE)))
        fail($sformatf("STATUS reads %h after a failed pass, expected done and fail", status));
      reg_expect(CYCLES, 32'(corr0_cycle - pass_cycle1 + 1) + case_expected[pass_case][EXP_POST_CAPTURE], '1,
                 "CYCLES of a failed pass against the model");
      reg_expect(PIVOT_LATENCY, case_expected[pass_case][EXP_PIVOT], '1, "pivot latency of a failed pass");
      reg_expect(SNR_SIGNAL, case_signal[pass_case][34:3], '1, "SNR_SIGNAL of a failed pass");
      reg_expect(SNR_NOISE, case_energy_difference[pass_case][34:3], '1, "SNR_NOISE of a failed pass");
      wait_core(PWR_DONE_DELAY);
      check_aon_status('0, "after a failed pass");
      return;
    end
    wait_stream(earlier);
    length = check_cycle - corr0_cycle + 1;
    if (length != longint'(case_expected[pass_case][EXP_POST_CAPTURE]))
      fail($sformatf("post-capture length %0d cycles, model %0d", length,
                     case_expected[pass_case][EXP_POST_CAPTURE]));
    if (partner_mode == PARTNER_AFTER) begin
      wait_core(partner_delay);
      partner_load_case(pass_case);
      send_partner_wait();
    end
    wait_core(PWR_DONE_DELAY + 2);
    if (poll) stop_poller();
    check_pass_registers(pass_case);
    check_aon_status('0, "after a pass");
  endtask

  // Passes are served by a single process, for the same reason as register
  // accesses.
  int          pass_request   = 0;
  int          pass_served    = 0;
  int          pass_operation = 0;
  int          pass_index     = 0;
  logic [31:0] pass_command   = '0;
  int          pass_partner   = 0;
  int          pass_delay     = 0;
  bit          pass_poll      = 1'b0;

  initial begin : pass_server
    wait (clocks_go);
    forever begin
      wait (pass_request != pass_served);
      if (pass_operation != 1) start_pass_body(pass_index, pass_command);
      if (pass_operation == 2) begin
        partner_schedule_case = pass_index;
        partner_schedule = pass_cycle1 + pass_delay;
      end
      if (pass_operation != 0) finish_pass_body(pass_partner, pass_delay, pass_poll);
      pass_served = pass_request;
    end
  end

  task automatic pass_call(input int operation, input int index, input logic [31:0] command,
                           input int partner_mode, input int partner_delay, input bit poll);
    int ticket;
    pass_operation = operation;
    pass_index = index;
    pass_command = command;
    pass_partner = partner_mode;
    pass_delay = partner_delay;
    pass_poll = poll;
    pass_request++;
    ticket = pass_request;
    while (pass_served != ticket) @(pass_served);
  endtask

  task automatic start_pass(input int index, input logic [31:0] command);
    pass_call(0, index, command, PARTNER_NONE, 0, 1'b0);
  endtask

  task automatic finish_pass(input int partner_mode, input int partner_delay, input bit poll);
    pass_call(1, pass_case, '0, partner_mode, partner_delay, poll);
  endtask

  // PARTNER_EARLY sends the case's partner stream partner_delay cycles after cycle 1.
  task automatic run_pass(input int index, input int partner_mode, input int partner_delay);
    pass_call(partner_mode == PARTNER_EARLY ? 2 : 3, index, 32'h1, partner_mode, partner_delay, 1'b0);
  endtask

  // ===========================================================================
  // Start timing
  // ===========================================================================

  // A start lands in a chosen clk_core cycle only through the clk_reg edge
  // that takes it, so these helpers pick that edge. Edges within the margin
  // of a clk_core edge are never used, since the simulator may order the two
  // either way.
  localparam real EDGE_MARGIN_NS = 0.5;
  localparam real EDGE_STEP_NS   = 0.25;

  function automatic realtime reg_edge_time(input longint port_edge);
    return reg_edge_ns + real'(port_edge - reg_cycle) * reg_period;
  endfunction

  // first clk_core edge after time_ns, -1 near an edge
  function automatic longint core_edge_after(input realtime time_ns);
    real position;
    real fraction;
    position = (time_ns - core_edge_ns) / core_period;
    fraction = position - $floor(position);
    if (fraction * core_period < EDGE_MARGIN_NS || (1.0 - fraction) * core_period < EDGE_MARGIN_NS) return -1;
    return core_cycle + longint'($floor(position)) + 1;
  endfunction

  // cycle in which a start taken by the clk_reg edge reaches the train control
  function automatic longint start_arrival(input longint port_edge);
    longint first;
    first = core_edge_after(reg_edge_time(port_edge));
    return (first < 0) ? -1 : first + start_stages;
  endfunction

  // clk_reg edge whose start reaches the train control in cycle, -1 if none
  function automatic longint edge_reaching(input longint cycle);
    realtime latest;
    longint  port_edge;
    latest = core_edge_ns + real'(cycle - start_stages - 1 - core_cycle) * core_period;
    port_edge = reg_cycle + longint'($ceil((latest - reg_edge_ns) / reg_period));
    return (start_arrival(port_edge) == cycle) ? port_edge : -1;
  endfunction

  // The master presents a request at the clk_reg edge after it is made, and
  // the port takes it at the next one.
  task automatic start_on_edge(input int index, input longint port_edge);
    do begin
      @(posedge clk_reg);
      #(EDGE_STEP_NS);
    end while (reg_cycle < port_edge - 2);
    if (reg_cycle != port_edge - 2)
      fail($sformatf("clk_reg edge %0d passed before its start was written", port_edge));
    start_pass(index, 32'h1);
  endtask

  // Measures the clk_core edges from the port's edge to the start.
  task automatic start_calibrated(input int index);
    longint port_edge;
    longint first;
    port_edge = reg_cycle + 3;
    while (core_edge_after(reg_edge_time(port_edge)) < 0) port_edge++;
    first = core_edge_after(reg_edge_time(port_edge));
    start_on_edge(index, port_edge);
    start_stages = int'(pass_cycle1 - 1 - first);
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================

  task automatic print_phases(input string what);
    string line;
    line = "";
    for (int p = 1; p < 15; p++)
      line = {line, $sformatf(" %0d:%0d", p, (phase_first[p] >= 0) ? int'(phase_first[p] - pass_cycle1) : -1)};
    $display("%s phases first seen (cycle from pass start):%s", what, line);
  endtask

  task automatic test_workload();
    real factor_start;
    real factor_end;
    load_case(NOMINAL);
    load_case(RANDOM_B);
    load_case(WEAK);
    load_case(PIVOT_ROUND);
    samples_on = 1'b1;
    sample_case = NOMINAL;
    reset_all();
    check_idle("after reset");
    start_pass(NOMINAL, 32'h1);
    start_poller();
    finish_pass(PARTNER_AFTER, 40, 1'b1);
    print_phases("workload");
    factor_start = corr0_ns + real'(case_expected[NOMINAL][EXP_FACTOR_START]) * core_period;
    factor_end = corr0_ns + real'(case_expected[NOMINAL][EXP_FACTOR_END] + 1) * core_period;
    $display("trainer register latency %0d to %0d clk_reg cycles", trainer_latency_min, trainer_latency_max);
    $display("FIGURE train_cycles %0d", last_cycles_value);
    $display("FIGURE post_capture_cycles %0d", check_cycle - corr0_cycle + 1);
    $display("FIGURE factor_start_ns %0.3f", factor_start);
    $display("FIGURE factor_end_ns %0.3f", factor_end);
    $display("FIGURE factor_lane_duty %0.3f", real'(case_expected[NOMINAL][EXP_LANE_DUTY]) / 1000.0);
    $display("FIGURE factor_bank_duty %0.3f", real'(case_expected[NOMINAL][EXP_BANK_DUTY]) / 1000.0);
    $display("FIGURE pivot_latency %0d", case_expected[NOMINAL][EXP_PIVOT]);

    // sustained: further channels with other normalization shifts
    run_pass(RANDOM_B, PARTNER_AFTER, 30);
    run_pass(WEAK, PARTNER_AFTER, 30);

    // a pivot whose last bit of rho reaches the taps
    run_pass(PIVOT_ROUND, PARTNER_AFTER, 30);
  endtask

  task automatic test_registers();
    logic [11:0] read_only [8];
    logic [31:0] earlier;
    logic [31:0] data;
    logic [31:0] scratch;
    logic [31:0] rdata;
    bit          err;
    bit          aborted;
    int          latency;
    logic [11:0] address;
    samples_on = 1'b1;
    load_case(NOMINAL);
    reset_all();
    check_idle("after reset");

    // identity, back to back
    for (int i = 0; i < 4; i++) reg_expect(AON_ID, ID_VALUE, '1, "AON_ID back to back");

    // read-only registers ignore writes without an error
    read_only = '{AON_ID, AON_STATUS, STATUS, CYCLES, PIVOT_LATENCY, SNR_SIGNAL, SNR_NOISE, BIST_RESULT};
    for (int r = 0; r < 8; r++) begin
      reg_read(read_only[r], earlier);
      reg_write(read_only[r], 32'hFFFF_FFFF);
      reg_expect(read_only[r], earlier, '1, "read-only register after a write");
    end
    reg_expect(CTRL, '0, '1, "CTRL reads zero");

    // scratch: the next access sees a write
    scratch = '0;
    for (int i = 0; i < 40; i++) begin
      case (i)
        0: scratch = 32'h0000_0000;
        1: scratch = 32'hFFFF_FFFF;
        2: scratch = 32'hAAAA_AAAA;
        3: scratch = 32'h5555_5555;
        default: scratch = (i < 36) ? (32'h1 << (i - 4)) : next_random();
      endcase
      reg_write(SCRATCH, scratch);
      reg_expect(SCRATCH, scratch, '1, "SCRATCH read after its write");
    end

    // addresses outside both ranges
    for (int i = 0; i < 24; i++) begin
      case (i)
        0: address = 12'h200;
        1: address = 12'h201;
        2: address = 12'h2FF;
        3: address = 12'h3FF;
        4: address = 12'h400;
        5: address = 12'h7FF;
        6: address = 12'h800;
        7: address = 12'hFFF;
        default: address = 12'h200 + 12'(random_below(12'hE00));
      endcase
      reg_access(i[0], address, next_random(), rdata, err, aborted, latency);
      if (aborted || !err) fail($sformatf("access to %03h did not end with reg_err", address));
    end
    reg_expect(SCRATCH, scratch, '1, "SCRATCH after unmapped accesses");

    // random mix with idle cycles between accesses
    for (int i = 0; i < 300; i++) begin
      wait_reg(random_below(3));
      case (random_below(8))
        0: reg_expect(AON_ID, ID_VALUE, '1, "AON_ID in a random mix");
        1: check_aon_status('0, "AON_STATUS in a random mix");
        2: begin
          scratch = next_random();
          reg_write(SCRATCH, scratch);
        end
        3: reg_expect(SCRATCH, scratch, '1, "SCRATCH in a random mix");
        4: reg_expect(STATUS, '0, '1, "STATUS in a random mix");
        5: reg_expect(CTRL, '0, '1, "CTRL in a random mix");
        6: begin
          address = 12'h200 + 12'(random_below(12'hE00));
          reg_access(next_random()[0], address, next_random(), rdata, err, aborted, latency);
          if (aborted || !err) fail($sformatf("access to %03h did not end with reg_err", address));
        end
        default: begin
          reg_write(CTRL, 32'h0);
          reg_expect(STATUS, '0, '1, "STATUS after writing CTRL as zero");
        end
      endcase
    end
    $display("trainer register latency %0d to %0d clk_reg cycles", trainer_latency_min, trainer_latency_max);

    // AON_STATUS during rst_core_n, after a partner stream alone
    status_in_core_reset(CORE_RESET_POINTS);
  endtask

  // The reset lands at a random phase of both clocks and of the status
  // handshake, and holds while AON_STATUS is read.
  task automatic status_in_core_reset(input int points);
    logic [31:0] data;
    for (int k = 0; k < points; k++) begin
      random_partner_taps();
      build_stream(8'h0F, 1'b0);
      partner_load(1'b1);
      send_partner_wait();
      wait_reg(6);
      if (k == 0) check_aon_status('0, "after a partner stream with rate 15");
      #(random_fraction() * 12.0 * reg_period);
      rst_core_n = 1'b0;
      note_trainer_reset(1'b1);
      wait_reg(11);
      reg_read(AON_STATUS, data);
      if (data !== 32'h0000_0004)
        fail($sformatf("AON_STATUS reads %h in the 12th clk_reg cycle of rst_core_n, expected 00000004", data));
      rst_core_n = 1'b1;
      wait_core(12);
    end
  endtask

  // -------------------------------------------------------------------------
  // resets
  // -------------------------------------------------------------------------

  task automatic reset_mid_pass(input int kind, input int delay);
    logic [31:0] data;
    real         phase;
    start_pass(NOMINAL, 32'h1);
    wait_capture();
    start_poller();
    wait_core_cycle(corr0_cycle + delay);
    poll_tolerate = 1'b1;
    poll_run = 1'b0;
    phase = random_fraction() * core_period;
    #(phase);
    case (kind)
      0: pulse_resets(1'b0, 1'b1, 1'b0, 0.2);
      1: pulse_resets(1'b0, 1'b0, 1'b1, 0.2);
      default: pulse_resets(1'b1, 1'b0, 1'b0, 0.2);
    endcase
    wait (!poll_active);

    // an access in the first cycle after the reset ends
    reg_expect(AON_ID, ID_VALUE, '1, "first access after a reset");
    if (kind == 0) begin
      reg_expect(SCRATCH, 32'h3C5A_A5C3, '1, "SCRATCH after a register-port reset");
      check_aon_status(32'h1 << A_PWR_DONE, "after a register-port reset in mid-pass");
      finish_pass(PARTNER_AFTER, 30, 1'b0);
    end else begin
      check_aon_status(32'h1 << A_TRN_RESET, "after a reset in mid-pass");
      reg_read_retry(STATUS, data);
      if (data !== '0) fail($sformatf("STATUS reads %h after a reset in mid-pass", data));
      reg_expect(SCRATCH, '0, '1, "SCRATCH after a switched-domain reset");
      wait_core(200);
      if (pwr_done !== 1'b0) fail("pwr_done high after a reset in mid-pass");
    end
  endtask

  // The reset lands in every clk_core cycle of a trainer access. Kind 0 is
  // rst_reg_n, 1 rst_trn_n, 2 rst_core_n and 3 all three.
  task automatic sweep_transfer_resets(input int kind);
    logic [31:0] value;
    logic [31:0] new_value;
    logic [31:0] rdata;
    logic [31:0] after;
    logic [31:0] status_before;
    bit          err;
    bit          aborted;
    int          latency;
    int          points;
    int          presented;
    bit          write;
    logic [11:0] address;
    real         offset;
    bit          register_reset;
    bit          trainer_reset;
    bit          cut_err;
    bit          cut_aborted;
    int          errors_seen;
    int          completions;
    register_reset = (kind == 0 || kind == 3);
    trainer_reset = (kind != 0);
    reg_read_retry(SCRATCH, rdata);
    points = int'(real'(trainer_latency_max + 4) * reg_period / core_period) + 2;
    errors_seen = 0;
    completions = 0;
    for (int k = 0; k < points; k++) begin
      value = next_random() | 32'h0100_0001;
      new_value = next_random() | 32'h0200_0002;
      reg_write_retry(SCRATCH, value);
      reg_read_retry(STATUS, status_before);
      write = (k % 3 == 1);
      address = write ? SCRATCH : (register_reset ? STATUS : SCRATCH);
      offset = (real'(k) + random_fraction()) * core_period;
      presented = reg_presented;
      fork
        reg_access(write, address, new_value, rdata, cut_err, cut_aborted, latency);
        begin
          while (reg_presented == presented) @(reg_presented);
          #(offset);
          pulse_resets(kind == 2 || kind == 3, register_reset, kind == 1 || kind == 3, 0.01 + random_fraction());
        end
      join
      err = cut_err;
      aborted = cut_aborted;

      // the interrupted access
      if (aborted && !register_reset) fail("a trainer access was aborted with no register-port reset");
      if (!aborted && err) errors_seen++;
      if (!aborted && !err) begin
        completions++;
        if (!write && address == SCRATCH && rdata !== value)
          fail($sformatf("read during a reset returned %h without reg_err, SCRATCH held %h", rdata, value));
        if (!write && address == STATUS && rdata !== status_before)
          fail($sformatf("STATUS read during a reset returned %h without reg_err, it held %h", rdata, status_before));
      end

      // the first access after the reset ends, then the scratch value
      if (k % 2 == 0) begin
        reg_expect(AON_ID, ID_VALUE, '1, "first access after a reset");
        reg_read_retry(SCRATCH, after);
      end else begin
        reg_access(1'b0, SCRATCH, '0, after, err, aborted, latency);
        if (aborted) fail("first trainer access after a reset was aborted");
        if (err || aborted) reg_read_retry(SCRATCH, after);
        reg_expect(AON_ID, ID_VALUE, '1, "access after a reset");
      end
      if (trainer_reset) begin
        if (after !== '0 && !(write && after === new_value))
          fail($sformatf("SCRATCH reads %h after a switched-domain reset", after));
      end else begin
        if (after !== value && !(write && after === new_value))
          fail($sformatf("SCRATCH reads %h after a register-port reset, expected %h or %h", after, value, new_value));
        if (write && !cut_aborted && !cut_err && after !== new_value)
          fail("a write acknowledged without error did not take effect");
      end
      check_aon_status((32'h1 << A_TRN_RESET) | (32'h1 << A_PWR_DONE), "after a reset in a transfer");
    end
    $display("reset kind %0d: %0d points, %0d answers, %0d errors", kind, points, completions, errors_seen);
  endtask

  task automatic test_resets();
    load_case(NOMINAL);
    samples_on = 1'b1;
    random_state ^= 32'h9E37_79B9 * seed;
    void'(next_random());

    // from the random start state
    #(0.5);
    if (seed % 2 == 1) begin
      fork
        begin
          #(CORE_RESET_CYCLES * core_period + 0.3);
          rst_core_n = 1'b1;
        end
        begin
          #(REG_RESET_CYCLES * reg_period + 0.3);
          rst_reg_n = 1'b1;
        end
        begin
          #(TRN_RESET_CYCLES * core_period + 0.7);
          rst_trn_n = 1'b1;
        end
      join
    end else begin
      rst_core_n = 1'b1;
      rst_trn_n = 1'b1;
      #(REG_RESET_CYCLES * reg_period + 0.3);
      rst_reg_n = 1'b1;
      reg_expect(AON_ID, ID_VALUE, '1, "first access after rst_reg_n alone");
      #(random_fraction() * core_period);
      rst_core_n = 1'b0;
      #(CORE_RESET_CYCLES * core_period + 0.2);
      rst_core_n = 1'b1;
      wait_core(4);
      #(random_fraction() * core_period);
      rst_trn_n = 1'b0;
      #(TRN_RESET_CYCLES * core_period + 0.2);
      rst_trn_n = 1'b1;
    end
    arm_monitors();
    check_idle("after minimum-length resets from a random state");

    // a pass fills the always-on state
    run_pass(NOMINAL, PARTNER_AFTER, 30);
    reg_write(SCRATCH, 32'h3C5A_A5C3);

    // each reset alone in mid-pass
    reset_mid_pass(0, 1200 + random_below(3000));
    reset_mid_pass(1, 2000 + random_below(6000));
    reset_mid_pass(2, 2000 + random_below(6000));

    // a clean pass after them
    run_pass(NOMINAL, PARTNER_AFTER, 30);

    // each reset in every cycle of a transfer between the clocks
    for (int kind = 0; kind < 4; kind++) sweep_transfer_resets(kind);
  endtask

  // -------------------------------------------------------------------------
  // power-down and restore
  // -------------------------------------------------------------------------

  // Switched power-up from the start state, with isolation on since 0.5 ns.
  // rst_trn_n first stays high for 12 cycles, so that the switched reset falls
  // after the clock gate has closed and clears every switched flop without a
  // clock edge. Always-on state other than the register port is left unknown.
  task automatic power_up_switched();
    logic [31:0] data;
    note_register_reset();
    wait_core(12);
    rst_trn_n = 1'b0;
    wait_core(TRN_RESET_CYCLES + 16);
    rst_reg_n = 1'b1;
    rst_trn_n = 1'b1;
    wait_core(20);
    #(random_fraction() * core_period);
    pwr_iso_en = 1'b0;
    repeat (40) begin
      @(posedge clk_core);
      #(core_period * 0.2);
      if (tx_pilot_valid !== 1'b0 || tx_byte_valid !== 1'b0)
        fail("pilot or byte stream sent after the switched power-up");
    end
    wait_reg(4);
    reg_read_retry(STATUS, data);
    if (data !== '0) fail($sformatf("STATUS reads %h after the switched power-up", data));
    reg_expect(BIST_RESULT, '0, '1, "BIST_RESULT after the switched power-up");
    reg_expect(CYCLES, '0, '1, "CYCLES after the switched power-up");
    reg_expect(PIVOT_LATENCY, '0, '1, "PIVOT_LATENCY after the switched power-up");
    reg_expect(SNR_SIGNAL, '0, '1, "SNR_SIGNAL after the switched power-up");
    reg_expect(SNR_NOISE, '0, '1, "SNR_NOISE after the switched power-up");
    reg_expect(SCRATCH, '0, '1, "SCRATCH after the switched power-up");
  endtask

  task automatic test_power();
    logic [767:0] ff_first;
    logic [767:0] fb_first;
    logic [31:0]  rdata;
    bit           err;
    bit           aborted;
    int           latency;
    load_case(NOMINAL);
    samples_on = 1'b1;
    power_up_switched();
    reset_all();
    check_idle("after reset");
    run_pass(NOMINAL, PARTNER_AFTER, 30);
    if (pwr_done !== 1'b1) fail("pwr_done low after the first pass");
    ff_first = ff_tap;
    fb_first = fb_tap;

    // isolation
    wait_core(20);
    #(random_fraction() * core_period);
    set_isolation(1'b1);
    wait_core(10);
    check_aon_status('0, "in isolation");
    reg_access(1'b0, SCRATCH, '0, rdata, err, aborted, latency);
    if (!err) fail("trainer access in isolation did not end with reg_err");
    if (latency > AON_LATENCY + 1) fail($sformatf("trainer access in isolation waited %0d cycles", latency));

    // supply off
    rst_trn_n = 1'b0;
    note_trainer_reset(1'b0);
    wait_core(30);
    if (pwr_done !== 1'b0) fail("pwr_done still high with the switched domain off");
    check_aon_status('0, "with the switched domain off");
    for (int t = 0; t < TAPS; t++) built_taps[t] = ~case_partner_taps[NOMINAL][t];
    build_stream({4'h0, ~case_expected[NOMINAL][EXP_TX_RATE][3:0]}, 1'b0);
    partner_load(1'b1);
    send_partner_wait();
    wait_core(1500);
    if ($isunknown({ff_tap, fb_tap})) fail("tap buses unknown with the switched domain off");
    if (ff_tap !== ff_first || fb_tap !== fb_first) fail("taps changed with the switched domain off");
    reg_expect(AON_ID, ID_VALUE, '1, "AON_ID with the switched domain off");
    check_aon_status('0, "after a partner stream in isolation");
    reg_access(1'b1, SCRATCH, 32'h1234_5678, rdata, err, aborted, latency);
    if (!err) fail("trainer write in isolation did not end with reg_err");

    // restore: supply on with the switched reset low, release it, then isolation
    wait_core(20);
    #(random_fraction() * core_period);
    rst_trn_n = 1'b1;
    wait_core(20);
    #(random_fraction() * core_period);
    set_isolation(1'b0);
    wait_core(10);
    wait_reg(4);
    reg_read_retry(STATUS, rdata);
    if (rdata !== '0) fail($sformatf("STATUS reads %h after restore", rdata));
    reg_expect(CYCLES, '0, '1, "CYCLES after restore");
    reg_expect(SCRATCH, '0, '1, "SCRATCH after restore");
    check_aon_status('0, "after restore");
    if (pwr_done !== 1'b0) fail("pwr_done high after restore");

    // second pass
    run_pass(NOMINAL, PARTNER_AFTER, 30);
    if (ff_tap !== ff_first) fail("the second pass gave other taps");
    if (fb_tap !== fb_first) fail("fb_tap differs after the second pass");

    // rst_trn_n alone, then a partner stream and no start
    partner_after_restore(1'b0);
  endtask

  // pwr_done stays low after a restore until a pass completes, whatever the
  // partner sends. The full sequence holds rst_trn_n for 100 cycles under
  // isolation, the short one for its minimum length alone.
  task automatic partner_after_restore(input bit power_sequence);
    if (pwr_done !== 1'b1) fail("pwr_done low before the restore");
    if (power_sequence) begin
      set_isolation(1'b1);
      wait_core(3);
    end
    rst_trn_n = 1'b0;
    note_trainer_reset(1'b0);
    wait_core(power_sequence ? 100 : TRN_RESET_CYCLES);
    rst_trn_n = 1'b1;
    if (power_sequence) begin
      wait_core(20);
      set_isolation(1'b0);
    end
    wait_core(20);
    partner_load_case(NOMINAL);
    send_partner_wait();
    wait_core(PWR_DONE_DELAY + 4);
    if (pwr_done !== 1'b0) fail("pwr_done rose after a restore on a partner stream alone");
    check_aon_status('0, "after a restore and a partner stream");
  endtask

  // -------------------------------------------------------------------------
  // memory test and command ordering
  // -------------------------------------------------------------------------

  task automatic run_bist(input bit try_start);
    logic [31:0] status;
    bit          busy_seen;
    busy_seen = 1'b0;
    reg_write(CTRL, 32'h2);
    for (int attempt = 0; attempt < 20000; attempt++) begin
      reg_read(STATUS, status);
      if (status[S_BUSY]) fail("STATUS busy during the memory test");
      if (status[S_BIST_BUSY]) begin
        busy_seen = 1'b1;
        if (try_start && attempt == 2) begin
          reg_write(CTRL, 32'h1);
          pwr_free_until = core_cycle + 100;
        end
      end
      if (status[S_BIST_DONE] && !status[S_BIST_BUSY]) break;
      if (attempt == 19999) fail("the memory test did not finish");
    end
    if (!busy_seen) fail("STATUS bist_busy never seen");
    if (status[S_BIST_FAIL]) fail("the memory test failed");
    reg_expect(BIST_RESULT, '0, '1, "BIST_RESULT");
  endtask

  task automatic test_bist();
    logic [31:0] status;
    load_case(NOMINAL);
    samples_on = 1'b1;
    reset_all();
    check_idle("after reset");

    // March test, with a start ignored while it runs
    run_bist(1'b1);
    wait_core(600);
    if (passes_started != 0) fail("a start during the memory test was not ignored");

    // start and bist_start in one write: the start wins
    start_pass(NOMINAL, 32'h3);
    reg_read(STATUS, status);
    if (status[S_BIST_BUSY] || !status[S_BUSY]) fail($sformatf("STATUS %h after start and bist_start", status));

    // bist_start during a pass is ignored
    wait_capture();
    wait_core(2000);
    reg_write(CTRL, 32'h2);
    reg_read(STATUS, status);
    if (status[S_BIST_BUSY] || !status[S_BUSY]) fail($sformatf("STATUS %h after bist_start in a pass", status));
    finish_pass(PARTNER_AFTER, 30, 1'b0);

    // memories hold pass data now
    run_bist(1'b0);

    // a start in the last cycle of TAPS
    start_in_last_taps_cycle();
  endtask

  task automatic start_in_last_taps_cycle();
    longint      remaining;
    longint      arrival;
    longint      port_edge;
    longint      taps_start;
    int          hold;
    logic [31:0] data;

    // a pass whose early partner stream stops the pilot
    start_calibrated(NOMINAL);
    partner_schedule_case = NOMINAL;
    partner_schedule = pass_cycle1 + 200;

    // A gap late in the capture moves TAPS by whole cycles, until its last
    // cycle is one that a clk_reg edge can reach.
    while (capture_state != 2 || capture_count < 2 * PAIRS - 64) wait_core(1);
    remaining = 2 * PAIRS - capture_count;
    port_edge = -1;
    hold = 0;
    while (port_edge < 0 && hold < 8) begin
      // capture end, CORRELATE two cycles on, last TAPS cycle before STREAM
      arrival = core_cycle + hold + remaining + 2 + case_expected[NOMINAL][EXP_POST_CAPTURE] - 1 -
                (STREAM_LENGTH - 1) - 1;
      port_edge = edge_reaching(arrival);
      if (port_edge < 0) hold++;
    end
    if (port_edge < 0) begin
      fail("no clk_reg edge reaches the last cycle of TAPS");
      return;
    end
    sample_hold = hold;
    wait_capture();
    taps_start = taps_window_start;
    if (taps_start + TAPS_LENGTH - 1 != arrival)
      fail($sformatf("TAPS starts in cycle %0d, %0d was planned", taps_start, arrival - TAPS_LENGTH + 1));

    // the last taps may still be written after the start
    fork
      begin
        wait_core_cycle(arrival);
        ff_settle_at = arrival + SETTLE;
      end
    join_none
    start_on_edge(NOMINAL, port_edge);
    if (pass_cycle1 - 1 - taps_start != TAPS_LENGTH - 1)
      fail($sformatf("the start reached the train control in TAPS cycle %0d, not %0d", pass_cycle1 - 1 - taps_start,
                     TAPS_LENGTH - 1));

    // CAPTURE of the new pass
    wait_core(100);
    reg_read(AON_STATUS, data);
    if (data[A_FF_VALID] !== 1'b0)
      fail($sformatf("AON_STATUS reads %h in CAPTURE after a start in the last cycle of TAPS, ff_valid set", data));
    finish_pass(PARTNER_AFTER, 30, 1'b0);
  endtask

  // -------------------------------------------------------------------------
  // partner stream in every phase, bad streams and a late stream
  // -------------------------------------------------------------------------

  task automatic test_partner_sweep();
    logic [31:0] status;
    int          earlier;
    int          streams;
    int          missing;
    load_case(NOMINAL);
    samples_on = 1'b1;
    sample_case = NOMINAL;
    sample_gap_percent = 10;
    sample_extra_flags = 1'b1;
    reset_all();
    check_idle("after reset");

    start_pass(NOMINAL, 32'h1);
    earlier = streams_done;

    // two bad streams leave fb_valid and tx_rate alone
    partner_gap_percent = 15;
    partner_garbage = 1'b1;
    random_partner_taps();
    build_stream(8'h03, 1'b1);
    partner_load(1'b0);
    send_partner_wait();
    wait_core(random_below(10));
    random_partner_taps();
    build_stream(8'h17, 1'b0);
    partner_load(1'b0);
    send_partner_wait();
    wait_core(SETTLE + 2);
    check_aon_status('0, "after two bad partner streams");
    reg_read(STATUS, status);
    if (!status[S_STREAM_ERROR]) fail("STATUS stream_error not set by a bad partner stream");

    // good streams back to back through the whole pass
    start_poller();
    streams = 0;
    while (streams_done == earlier) begin
      wait_core(random_below(12));
      random_partner_taps();
      build_stream({4'h0, next_random()[3:0]}, 1'b0);
      partner_load(1'b1);
      send_partner_wait();
      streams++;
    end
    partner_load_case(NOMINAL);
    send_partner_wait();
    partner_garbage = 1'b0;
    wait_core(PWR_DONE_DELAY + 2);
    stop_poller();
    finish_pass(PARTNER_NONE, 0, 1'b0);
    print_phases("partner sweep");
    missing = 0;
    for (int p = 1; p < 15; p++) begin
      if (phase_first[p] >= 0 && phase_partner[p] == 0) begin
        fail($sformatf("no partner tap byte seen near the polls of phase %0d", p));
        missing++;
      end
      if (phase_first[p] < 0) $display("phase %0d not seen by the poller", p);
    end
    $display("partner sweep: %0d good streams and %0d tap bytes during the pass, %0d polls", streams,
             partner_tap_bytes, poll_count);

    // late partner stream: pwr_done and the pilot wait for it
    partner_gap_percent = 0;
    sample_gap_percent = 0;
    sample_extra_flags = 1'b0;
    run_pass(NOMINAL, PARTNER_AFTER, 5800);

    // a partner stream that loses a byte, then one retrain
    retrain_after_cut_stream();

    // retrains while a partner stream arrives
    retrain_over_partner_stream();

    // retrains while a partner stream arrives and pauses
    retrain_over_paused_stream(0);
    retrain_over_paused_stream(1);
  endtask

  task automatic retrain_after_cut_stream();
    longint port_edge;
    longint arrival;
    start_calibrated(NOMINAL);
    finish_pass(PARTNER_NONE, 0, 1'b0);

    // tap byte 41 lost on the link
    wait_core(30);
    partner_load_cut(NOMINAL, 41);
    send_partner_wait();
    wait_core(PWR_DONE_DELAY + 4);
    if (pwr_done !== 1'b0) fail("pwr_done high after a partner stream with a byte missing");
    check_aon_status('0, "after a partner stream with a byte missing");

    // The pilot still runs, so the retrain lands where its pair 0 differs
    // from the pair due. The monitor could not tell the restart otherwise.
    port_edge = reg_cycle + 3;
    forever begin
      arrival = start_arrival(port_edge);
      if (arrival >= 0 && (!pilot_running ||
          pilot_pair[int'((arrival + 1 - pilot_anchor) % PAIRS)] !== pilot_pair[0])) break;
      port_edge++;
    end
    start_on_edge(NOMINAL, port_edge);
    finish_pass(PARTNER_AFTER, 30, 1'b0);
    if (pwr_done !== 1'b1) fail("pwr_done low after a retrain and its good partner stream");
  endtask

  // Sends the built stream so that the start reaches the train control in
  // the cycle that byte_index is due in, or header_lead cycles after the
  // header where that is not negative. A stream shorter than 99 bytes stops
  // for good, and the taps after it keep their values.
  task automatic start_at_partner_byte(input int byte_index, input int length, input int header_lead = -1);
    longint lead;
    longint port_edge;
    longint arrival;
    lead = 0;
    for (int b = 1; b <= byte_index; b++) lead += 1 + partner_pause[b];
    if (header_lead >= 0) lead = header_lead;
    port_edge = reg_cycle + 3;
    forever begin
      arrival = start_arrival(port_edge);
      if (arrival >= 0 && arrival - lead > core_cycle + 1 && (!pilot_running ||
          pilot_pair[int'((arrival + 1 - pilot_anchor) % PAIRS)] !== pilot_pair[0])) break;
      port_edge++;
    end

    wait_core_cycle(arrival - lead - 1);
    partner_load(1'b1);
    if (length < STREAM_BYTES) begin
      partner_length = length;
      partner_good = 1'b0;
      for (int t = 0; t < TAPS; t++) if (2 + 2*t >= length) partner_taps[t] = fb_tap[16*t +: 16];
    end

    start_on_edge(NOMINAL, port_edge);
    if (pass_cycle1 - 1 != arrival)
      fail($sformatf("the start reached the train control in cycle %0d, %0d was planned", pass_cycle1 - 1, arrival));
  endtask

  task automatic check_stream_counted(input logic [3:0] rate, input string what);
    logic [31:0] data;
    int          wrong;
    if (pwr_done !== 1'b1) fail($sformatf("pwr_done low after %s", what));
    reg_read(AON_STATUS, data);
    if (data[A_FB_VALID] !== 1'b1 || data[15:12] !== rate)
      fail($sformatf("AON_STATUS reads %h after %s, fb_valid clear or tx_rate not %0d", data, what, rate));
    wrong = 0;
    for (int t = 0; t < TAPS; t++) if (fb_tap[16*t +: 16] !== built_taps[t]) wrong++;
    if (wrong != 0) fail($sformatf("%0d feedback taps differ from the stream after %s", wrong, what));
    reg_read(STATUS, data);
    if (data[S_STREAM_ERROR]) fail($sformatf("STATUS stream_error set after %s", what));
  endtask

  task automatic retrain_over_partner_stream();
    logic [31:0] status;
    logic [3:0]  rate;

    // nominal taps at another rate, a header byte among the late taps
    for (int t = 0; t < TAPS; t++) built_taps[t] = case_partner_taps[NOMINAL][t];
    built_taps[35][7:0] = 8'hA5;
    rate = ~exp_tx_rate;
    build_stream({4'h0, rate}, 1'b0);

    // Byte 40 is sent in cycle -16 and the next one in cycle 0, the longest
    // pause over the start that leaves the stream arriving. A second pause
    // of 15 cycles, one short of ending the stream, comes before the header
    // byte in the taps.
    partner_pause[12] = 2;
    partner_pause[41] = 15;
    partner_pause[71] = 15;
    partner_pause[80] = 4;
    start_at_partner_byte(41, STREAM_BYTES);
    send_partner_wait();
    wait_reg(9);
    check_aon_status('0, "after a partner stream arriving at the start");
    reg_read(STATUS, status);
    if (status[S_STREAM_ERROR]) fail("STATUS stream_error set by a partner stream arriving at the start");

    // the partner sends the same stream again
    partner_load(1'b1);
    send_partner_wait();
    finish_pass(PARTNER_NONE, 0, 1'b0);
    check_stream_counted(rate, "a stream arriving at the start and the same stream again");

    // The stream stops for good after its bytes in cycles 0 to 3, one of
    // them a header byte. The full stream follows from cycle 1,024, the
    // first cycle in which the partner's stream of a retrain can come.
    random_partner_taps();
    built_taps[21][7:0] = 8'hA5;
    rate = rate + 4'd3;
    build_stream({4'h0, rate}, 1'b0);
    partner_pause[20] = 7;
    partner_pause[33] = 12;
    start_at_partner_byte(41, 45);
    send_partner_wait();
    wait_core_cycle(pass_cycle1 + 1022);
    partner_load(1'b1);
    send_partner_wait();
    if (partner_header_cycle != pass_cycle1 + 1023)
      fail($sformatf("the full stream's header came in cycle %0d, 1024 was planned", partner_header_cycle - pass_cycle1 + 1));
    finish_pass(PARTNER_NONE, 0, 1'b0);
    check_stream_counted(rate, "a stream cut after the start and the full stream");
  endtask

  // A partner stream of an earlier pass arriving at a retrain's start with
  // a long pause, after the start (case 0) or around it (case 1). Byte 80,
  // the high byte of tap 39, is the only 8'hA5 from the pause on. The
  // partner's good stream of the retrain follows 2,000 to 10,000 cycles
  // after the start, and it must count (Link Trainer Specification,
  // sections 2.8 and 6.4).
  task automatic retrain_over_paused_stream(input int which);
    logic [3:0] rate;
    int         first_late;
    int         pause;
    int         lead;
    longint     arrival;
    first_late = (which == 0) ? 71 : 41;
    forever begin
      random_partner_taps();
      built_taps[39][15:8] = 8'hA5;
      for (int t = (first_late - 1) / 2; t < TAPS; t++) begin
        if (t != 39 && built_taps[t][15:8] == 8'hA5) built_taps[t][15:8] = 8'h5A;
        if (2 * t + 1 >= first_late && built_taps[t][7:0] == 8'hA5) built_taps[t][7:0] = 8'h5A;
      end
      build_stream({4'h0, 4'(1 + random_below(15))}, 1'b0);
      if (built_bytes[98] != 8'hA5 && built_bytes[97] != 8'hA5) break;
    end
    if (which == 0) begin
      // header in cycle H, start in H+22 to H+41, bytes 71 on after a
      // pause of 17 to 55 cycles
      pause = 17 + random_below(39);
      lead = 22 + random_below(20);
      partner_pause[71] = pause;
    end else begin
      // bytes 0 to 40 back to back, the start 34 to 51 cycles after byte 40
      // inside a pause of 80 to 119 cycles
      pause = 80 + random_below(40);
      lead = 40 + 34 + random_below(18);
      partner_pause[41] = pause;
    end
    start_at_partner_byte(0, STREAM_BYTES, lead);
    arrival = pass_cycle1 - 1;
    send_partner_wait();
    $display("paused stream %0d: header in cycle %0d, pause of %0d cycles before byte %0d, last byte in cycle %0d",
             which, partner_header_cycle - arrival, pause, first_late, partner_end_cycle - arrival);

    // the partner's good stream of the retrain
    wait_core_cycle(arrival + 2000 + random_below(8001));
    random_partner_taps();
    rate = 4'(1 + random_below(15));
    build_stream({4'h0, rate}, 1'b0);
    partner_load(1'b1);
    send_partner_wait();
    finish_pass(PARTNER_NONE, 0, 1'b0);
    check_stream_counted(rate, $sformatf("a retrain over a partner stream paused %0d cycles (case %0d)", pause, which));

    // idle bytes other than 8'hA5 are discarded and leave fb_valid set
    partner_garbage = 1'b1;
    wait_core(40 + random_below(40));
    partner_garbage = 1'b0;
    wait_reg(9);
    check_stream_counted(rate, $sformatf("idle bytes after the retrain's stream (case %0d)", which));
  endtask

  // -------------------------------------------------------------------------
  // accesses in flight at isolation and at trainer reset
  // -------------------------------------------------------------------------

  task automatic sweep_isolation(input bit use_reset);
    logic [31:0] value;
    logic [31:0] new_value;
    logic [31:0] rdata;
    logic [31:0] after;
    bit          err;
    bit          aborted;
    int          latency;
    int          points;
    int          presented;
    bit          write;
    real         offset;
    int          errors_seen;
    int          completions;
    reg_read_retry(SCRATCH, rdata);
    points = 2 * (int'(real'(trainer_latency_max + 4) * reg_period / core_period) + 2);
    errors_seen = 0;
    completions = 0;
    for (int k = 0; k < points; k++) begin
      value = next_random() | 32'h8001_0001;
      new_value = next_random() | 32'h0402_0002;
      reg_write_retry(SCRATCH, value);
      write = (k % 3 == 2);
      offset = (real'(k) / 2.0 + random_fraction() * 0.5) * core_period;
      presented = reg_presented;
      fork
        reg_access(write, SCRATCH, new_value, rdata, err, aborted, latency);
        begin
          while (reg_presented == presented) @(reg_presented);
          #(offset);
          if (use_reset) pulse_resets(1'b0, 1'b0, 1'b1, 0.01 + random_fraction());
          else set_isolation(1'b1);
        end
      join
      if (aborted) fail("a trainer access was aborted");
      if (err) errors_seen++;
      else begin
        completions++;
        if (!write && rdata !== value)
          fail($sformatf("read answered %h without reg_err, SCRATCH held %h", rdata, value));
      end

      // while isolated, trainer accesses fail at once
      if (!use_reset) begin
        wait_reg(8);
        check_aon_status(32'h1 << A_PWR_DONE, "in isolation");
        reg_access(k[0], SCRATCH, new_value, rdata, err, aborted, latency);
        if (!err) fail("trainer access in isolation did not end with reg_err");
        if (latency > AON_LATENCY + 1) fail($sformatf("trainer access in isolation waited %0d cycles", latency));
        #(random_fraction() * core_period);
        set_isolation(1'b0);
      end

      // first access after the release
      reg_access(1'b0, SCRATCH, '0, after, err, aborted, latency);
      if (err || aborted) reg_read_retry(SCRATCH, after);
      if (use_reset) begin
        if (after !== '0 && !(write && after === new_value))
          fail($sformatf("SCRATCH reads %h after rst_trn_n", after));
      end else begin
        if (after !== value && !(write && after === new_value))
          fail($sformatf("SCRATCH reads %h after isolation, expected %h or %h", after, value, new_value));
        if (write && !err && after !== new_value) fail("a write acknowledged without error did not take effect");
      end
    end
    $display("%s sweep: %0d points, %0d answers, %0d errors", use_reset ? "rst_trn_n" : "isolation", points,
             completions, errors_seen);
  endtask

  task automatic test_isolation();
    load_case(NOMINAL);
    samples_on = 1'b1;
    reset_all();
    check_idle("after reset");
    reg_write(SCRATCH, 32'h1);
    reg_expect(SCRATCH, 32'h1, '1, "SCRATCH");
    sweep_isolation(1'b0);
    sweep_isolation(1'b1);
    run_pass(NOMINAL, PARTNER_AFTER, 30);

    // the power-down order with a read in flight as the clamps engage
    begin
      logic [31:0] rdata;
      bit          err;
      bit          aborted;
      int          latency;
      int          presented;
      presented = reg_presented;
      fork
        reg_access(1'b0, CYCLES, '0, rdata, err, aborted, latency);
        begin
          while (reg_presented == presented) @(reg_presented);
          #((3.0 + random_fraction()) * reg_period);
          set_isolation(1'b1);
        end
      join
      if (!err && rdata !== last_cycles_value) fail("CYCLES read at isolation answered wrongly without reg_err");
      if (pwr_done !== 1'b1) fail("pwr_done fell at isolation");
      wait_core(10);
      set_isolation(1'b0);
    end

    // AON_STATUS from the first read after rst_reg_n alone
    wait_reg(4);
    status_after_port_reset(REG_RESET_CYCLES);
    status_after_port_reset(7);
  endtask

  // Six reads back to back, the first in the second clk_reg cycle after
  // the release.
  task automatic status_after_port_reset(input int cycles);
    if (pwr_done !== 1'b1) fail("pwr_done low before the register-port reset");
    check_aon_status('0, "before a register-port reset");
    #(random_fraction() * reg_period);
    rst_reg_n = 1'b0;
    note_register_reset();
    #(real'(cycles) * reg_period);
    rst_reg_n = 1'b1;
    wait_reg(1);
    for (int read = 1; read <= 6; read++)
      check_aon_status('0, $sformatf("read %0d after rst_reg_n alone for %0d cycles", read, cycles));
  endtask

  // -------------------------------------------------------------------------
  // trainer reset in every cycle of the tap writes
  // -------------------------------------------------------------------------

  task automatic test_tap_reset();
    int     first_point;
    int     last_point;
    int     stride;
    int     index;
    longint target;
    logic [31:0] aon;
    logic [3:0]  old_rate;
    load_case(NOMINAL);
    load_case(SECOND);
    samples_on = 1'b1;
    reset_all();
    run_pass(SECOND, PARTNER_AFTER, 30);

    // window: from three cycles earlier TAPS to three cycles after its end
    first_point = -3;
    last_point = TAPS_LENGTH + 3;
    stride = 1;
    if (!$value$plusargs("stride=%d", stride)) stride = 3;
    index = NOMINAL;
    for (int point = first_point + (seed % stride); point <= last_point; point += stride) begin
      old_rate = exp_rx_rate;
      start_pass(index, 32'h1);
      wait_capture();
      target = taps_window_start + point;
      wait_core_cycle(target);
      #(core_period * 0.7 - 0.05);
      pulse_resets(1'b0, 1'b0, 1'b1, 0.01);
      wait_core(SETTLE + 4);
      if (pwr_done !== 1'b0) fail("pwr_done high after a trainer reset in the tap writes");
      reg_read(AON_STATUS, aon);
      if (aon[11:8] !== old_rate && aon[11:8] !== case_expected[index][EXP_RX_RATE][3:0])
        fail($sformatf("rx_rate %0d after a reset in the tap writes, neither old %0d nor new %0d", aon[11:8],
                       old_rate, case_expected[index][EXP_RX_RATE]));
      exp_rx_rate = aon[11:8];
      index = (index == NOMINAL) ? SECOND : NOMINAL;
    end

    // a clean pass after the sweep
    run_pass(index, PARTNER_AFTER, 30);
  endtask

  // -------------------------------------------------------------------------
  // failed passes, core reset in mid-pass, restart and unequal rates
  // -------------------------------------------------------------------------

  task automatic test_failures();
    int carried;
    load_case(NOMINAL);
    load_case(ZERO);
    load_case(STEEP);
    samples_on = 1'b1;
    reset_all();
    check_idle("after reset");
    run_pass(NOMINAL, PARTNER_AFTER, 30);

    // all-zero samples, the partner answering during the pass
    run_pass(ZERO, PARTNER_EARLY, 900);

    // noiseless steep channel with identical periods, and a noisy one below the floor
    run_pass(STEEP, PARTNER_AFTER, 30);
    load_case(RANDOM_C);
    run_pass(RANDOM_C, PARTNER_EARLY, 300);

    // rst_core_n alone in mid-pass, then a clean pass
    start_pass(NOMINAL, 32'h1);
    wait_capture();
    wait_core_cycle(corr0_cycle + 3000 + random_below(3000));
    #(random_fraction() * core_period);
    pulse_resets(1'b1, 1'b0, 1'b0, 0.3);
    reg_expect(AON_ID, ID_VALUE, '1, "first access after rst_core_n");
    check_aon_status(32'h1 << A_TRN_RESET, "after rst_core_n in mid-pass");
    wait_core(400);
    run_pass(NOMINAL, PARTNER_AFTER, 30);

    // a start while a pass runs restarts it; the early partner stream stops the pilot first
    start_pass(NOMINAL, 32'h1);
    partner_schedule_case = NOMINAL;
    partner_schedule = pass_cycle1 + 200;
    wait_capture();
    wait_core(1000);
    if (pilot_running) fail("pilot still running after the partner's stream was stored");
    start_pass(NOMINAL, 32'h1);
    finish_pass(PARTNER_AFTER, 30, 1'b0);

    // a start while our stream is sent: the old stream completes and does not count
    start_pass(NOMINAL, 32'h1);
    partner_schedule_case = NOMINAL;
    partner_schedule = pass_cycle1 + 200;
    wait_capture();
    carried = carried_streams;
    wait_core_cycle(taps_window_start + TAPS_LENGTH + 6 + 50 - start_latency - 4);
    start_pass(NOMINAL, 32'h1);
    wait_core(120);
    if (carried_streams == carried) fail("the start did not land in our stream, or the stream was cut short");
    finish_pass(PARTNER_AFTER, 30, 1'b0);

    // rx_rate and tx_rate kept with unequal values, the partner answering early
    load_case(UNEQUAL);
    start_pass(UNEQUAL, 32'h1);
    wait_capture();
    partner_load_case(UNEQUAL);
    send_partner_wait();
    finish_pass(PARTNER_NONE, 0, 1'b0);
    if (exp_tx_rate == exp_rx_rate) fail("the rates under test are equal");
    run_pass(UNEQUAL, PARTNER_AFTER, 30);
  endtask

  // -------------------------------------------------------------------------
  // isolation released in each phase of clk_core
  // -------------------------------------------------------------------------

  task automatic test_iso_phase();
    int phases;
    int index;
    load_case(NOMINAL);
    load_case(SECOND);
    samples_on = 1'b1;
    reset_all();
    if (!$value$plusargs("phases=%d", phases)) phases = 4;
    index = NOMINAL;
    for (int k = 0; k < phases; k++) begin
      wait_core(5);
      set_isolation(1'b1);
      wait_core(3);
      rst_trn_n = 1'b0;
      note_trainer_reset(1'b0);
      wait_core(20);
      rst_trn_n = 1'b1;
      wait_core(20);
      @(posedge clk_core);
      #(core_period * real'(k) / real'(phases));
      set_isolation(1'b0);
      wait_reg(8);
      run_pass(index, PARTNER_AFTER, 30);
      index = (index == NOMINAL) ? SECOND : NOMINAL;
    end

    // the power sequence, then a partner stream and no start
    partner_after_restore(1'b1);
  endtask

  // -------------------------------------------------------------------------
  // first accepted accesses after a switched power-up
  // -------------------------------------------------------------------------

  // Repeats the access at once after every reg_err, so the one that
  // completes is the first that the port accepts.
  task automatic access_first_accepted(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                                       output logic [31:0] rdata);
    bit err;
    bit aborted;
    int latency;
    for (int attempt = 0; attempt < 4 * RETRIES; attempt++) begin
      reg_access(write, address, wdata, rdata, err, aborted, latency);
      if (!err && !aborted) return;
    end
    fail($sformatf("access to %03h still ends with reg_err after %0d attempts", address, 4 * RETRIES));
  endtask

  task automatic release_isolation_at_random();
    wait_core(20);
    #(random_fraction() * core_period);
    pwr_iso_en = 1'b0;
  endtask

  task automatic test_survivors();
    logic [31:0] data;
    load_case(NOMINAL);
    samples_on = 1'b1;

    // power-up from the start state, rst_core_n never asserted
    note_register_reset();
    wait_core(12);
    rst_trn_n = 1'b0;
    wait_core(TRN_RESET_CYCLES + 16);
    rst_reg_n = 1'b1;
    rst_trn_n = 1'b1;
    release_isolation_at_random();
    arm_monitors();

    // March test from the first accepted access
    access_first_accepted(1'b1, CTRL, 32'h2, data);
    for (int attempt = 0; attempt < 2000; attempt++) begin
      reg_read(STATUS, data);
      if (data[S_BIST_DONE] && !data[S_BIST_BUSY]) break;
      if (attempt == 1999) fail("the memory test after the switched power-up did not finish");
    end
    if ((data & STATUS_FIELDS) !== (32'h1 << S_BIST_DONE))
      fail($sformatf("STATUS reads %h after the memory test, expected bist_done alone", data));
    reg_expect(BIST_RESULT, '0, '1, "BIST_RESULT after the switched power-up");

    // restore, then a pass started in the access after the first accepted one
    set_isolation(1'b1);
    wait_core(3);
    rst_trn_n = 1'b0;
    note_trainer_reset(1'b0);
    wait_core(TRN_RESET_CYCLES + 4);
    rst_trn_n = 1'b1;
    release_isolation_at_random();
    access_first_accepted(1'b0, SCRATCH, '0, data);
    if (data !== '0) fail($sformatf("SCRATCH reads %h after the switched power-up", data));
    run_pass(NOMINAL, PARTNER_AFTER, 30);
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 6.45;
    keep_going = $test$plusargs("keep_going");
    random_state = 32'h2545_F491 ^ (32'(seed) * 32'h0001_0003);
    void'(next_random());
    case (test_name)
      "workload":      watchdog_ns = 0.7e6;
      "registers":     watchdog_ns = 0.2e6;
      "resets":        watchdog_ns = 1.5e6;
      "power":         watchdog_ns = 0.6e6;
      "bist":          watchdog_ns = 2.0e6;
      "partner_sweep": watchdog_ns = 1.3e6;
      "isolation":     watchdog_ns = 0.8e6;
      "tap_reset":     watchdog_ns = 8.0e6;
      "failures":      watchdog_ns = 1.5e6;
      "iso_phase":     watchdog_ns = 2.0e6;
      "survivors":     watchdog_ns = 0.6e6;
      default:         watchdog_ns = 1.0e6;
    endcase
    for (int c = 0; c < CASES; c++) case_loaded[c] = 1'b0;
    build_pilot();
    clocks_go = 1'b1;
    $display("test %s, seed %0d, clk_core %0.3f ns, clk_reg %0.3f ns", test_name, seed, core_period, reg_period);
    if (test_names.exists(test_name) == 0) fail($sformatf("unknown test %s", test_name));
    test_go = 1'b1;
  end

  // Each test runs in a process of its own.

  initial begin : test_workload_process
    wait (test_go);
    if (test_name == "workload") begin
      test_workload();
      wait_core(20);
      finish_bench();
    end
  end

  initial begin : test_registers_process
    wait (test_go);
    if (test_name == "registers") begin
      test_registers();
      wait_core(20);
      finish_bench();
    end
  end

  initial begin : test_resets_process
    wait (test_go);
    if (test_name == "resets") begin
      test_resets();
      wait_core(20);
      finish_bench();
    end
  end

  initial begin : test_power_process
    wait (test_go);
    if (test_name == "power") begin
      test_power();
      wait_core(20);
      finish_bench();
    end
  end

  initial begin : test_bist_process
    wait (test_go);
    if (test_name == "bist") begin
      test_bist();
      wait_core(20);
      finish_bench();
    end
  end

  initial begin : test_partner_sweep_process
    wait (test_go);
    if (test_name == "partner_sweep") begin
      test_partner_sweep();
      wait_core(20);
      finish_bench();
    end
  end

  initial begin : test_isolation_process
    wait (test_go);
    if (test_name == "isolation") begin
      test_isolation();
      wait_core(20);
      finish_bench();
    end
  end

  initial begin : test_tap_reset_process
    wait (test_go);
    if (test_name == "tap_reset") begin
      test_tap_reset();
      wait_core(20);
      finish_bench();
    end
  end

  initial begin : test_failures_process
    wait (test_go);
    if (test_name == "failures") begin
      test_failures();
      wait_core(20);
      finish_bench();
    end
  end

  initial begin : test_iso_phase_process
    wait (test_go);
    if (test_name == "iso_phase") begin
      test_iso_phase();
      wait_core(20);
      finish_bench();
    end
  end

  initial begin : test_survivors_process
    wait (test_go);
    if (test_name == "survivors") begin
      test_survivors();
      wait_core(20);
      finish_bench();
    end
  end

endmodule
