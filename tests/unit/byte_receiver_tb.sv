// ---------------------------------------------------------------------------
// byte_receiver_tb.sv : incoming streams, tap writes and check results
// ---------------------------------------------------------------------------

module byte_receiver_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic        late = 1'b1;
  logic [7:0]  rx_byte_data = '0;
  logic        rx_byte_valid = 1'b0;
  logic        tap_we;
  logic [5:0]  tap_index;
  logic [15:0] tap_data;
  logic        rate_we;
  logic [3:0]  rate;
  logic        header;
  logic        good;
  logic        error;

  byte_receiver dut (.*);

  always #5 clk = ~clk;

  int errors = 0;
  int cycle = 0;

  // late stands for the train control's pass count: high from LATE_AFTER
  // cycles after the last start's cycle on, and in the start's own cycle
  // as the previous count left it.
  localparam int LATE_AFTER = 300;
  int late_cycle = 0;

  task automatic next_cycle();
    @(negedge clk);
    cycle++;
    late = (cycle >= late_cycle);
  endtask

  task automatic check(bit condition, string message);
    if (!condition) begin
      errors++;
      $error("cycle %0d: %s", cycle, message);
    end
  endtask

  // =========================================================================
  // Expected writes
  // =========================================================================

  // An event is due two cycles after the byte that causes it is on the port.
  typedef struct {
    int          due;
    bit          is_tap;
    bit          is_header;
    bit          is_good;
    logic [5:0]  index;
    logic [15:0] data;
    logic [3:0]  rate;
  } event_t;

  event_t expected [$];
  int     taps_written = 0;
  int     good_count = 0;
  int     error_count = 0;
  int     header_count = 0;

  // fb_valid as the always-on side keeps it
  bit     fb_valid = 1'b0;

  always @(negedge clk) begin
    event_t next;
    bit     tap_due;
    bit     header_due;
    bit     end_due;
    tap_due = 1'b0;
    header_due = 1'b0;
    end_due = 1'b0;
    if (expected.size() > 0 && expected[0].due == cycle) begin
      next = expected.pop_front();
      tap_due = next.is_tap;
      header_due = next.is_header;
      end_due = !next.is_tap && !next.is_header;
    end
    check(tap_we == tap_due, $sformatf("tap_we is %b", tap_we));
    check(header == header_due, $sformatf("header is %b", header));
    check(good == (end_due && next.is_good), $sformatf("good is %b", good));
    check(error == (end_due && !next.is_good), $sformatf("error is %b", error));
    check(rate_we == (end_due && next.is_good), $sformatf("rate_we is %b", rate_we));
    if (tap_due) begin
      check(tap_index == next.index && tap_data == next.data,
            $sformatf("tap %0d = %h, expected tap %0d = %h", tap_index, tap_data, next.index, next.data));
      taps_written++;
    end
    if (end_due && next.is_good) begin
      check(rate == next.rate, $sformatf("rate %0d, expected %0d", rate, next.rate));
      good_count++;
    end
    if (end_due && !next.is_good) error_count++;
    if (header) begin
      fb_valid = 1'b0;
      header_count++;
    end
    if (good) fb_valid = 1'b1;
  end

  // =========================================================================
  // Port driver
  // =========================================================================

  // Reference receiver: the same rules applied to the bytes sent. The
  // receiver takes a byte in the cycle after it is on the port. A stream
  // that a start finds arriving is stale: it writes taps and no end event,
  // and it ends at its check byte or in the first cycle with late high,
  // whatever its pauses.

  // A start with a byte comes in the next cycle, where the receiver takes
  // the byte. A start ahead of a byte comes in the byte's own cycle, where
  // the receiver has no byte.
  typedef enum {NO_START, START_WITH, START_AHEAD} start_t;

  bit         receiving = 1'b0;
  bit         stale = 1'b0;
  int         position = 0;
  int         stale_since = 0;
  logic [7:0] running_check;
  logic [7:0] low_byte;
  logic [7:0] rate_byte;
  int         headers_due = 0;
  int         ends_due = 0;

  // A stale stream has ended by the receiver's cycle taken if late has
  // been high in a cycle from the one after its start up to it.
  function automatic void end_stale(int taken);
    if (receiving && stale && taken >= late_cycle && taken > stale_since) begin
      receiving = 1'b0;
      stale = 1'b0;
    end
  endfunction

  function automatic void note_start(int taken);
    late_cycle = taken + LATE_AFTER;
  endfunction

  // A start in a cycle without a byte
  function automatic void start_without_byte();
    end_stale(cycle);
    if (receiving && !stale) begin
      stale = 1'b1;
      stale_since = cycle;
    end
    note_start(cycle);
  endfunction

  task automatic send_byte(logic [7:0] value, int gap_percent, start_t start_mode = NO_START);
    while ($urandom_range(0, 99) < gap_percent) begin
      rx_byte_valid = 1'b0;
      rx_byte_data = 8'($urandom());
      next_cycle();
    end
    rx_byte_valid = 1'b1;
    rx_byte_data = value;
    if (start_mode == START_AHEAD) begin
      start = 1'b1;
      start_without_byte();
    end
    end_stale(cycle + 1);
    if (!receiving) begin
      receiving = (value == 8'hA5);
      stale = 1'b0;
      position = 0;
      running_check = 8'hA5;
      if (receiving) begin
        headers_due++;
        expected.push_back('{due: cycle + 2, is_tap: 1'b0, is_header: 1'b1, is_good: 1'b0,
                             index: '0, data: '0, rate: '0});
      end
    end else begin
      if (position < 96 && position % 2 == 0) low_byte = value;
      if (position < 96 && position % 2 == 1) begin
        expected.push_back('{due: cycle + 2, is_tap: 1'b1, is_header: 1'b0, is_good: 1'b0,
                             index: 6'(position / 2), data: {value, low_byte}, rate: '0});
      end
      if (position == 96) rate_byte = value;
      if (position == 97) begin
        if (!stale && start_mode != START_WITH) begin
          ends_due++;
          expected.push_back('{due: cycle + 2, is_tap: 1'b0, is_header: 1'b0,
                               is_good: (value == running_check) && (rate_byte[7:4] == 4'h0),
                               index: '0, data: '0, rate: rate_byte[3:0]});
        end
        receiving = 1'b0;
        stale = 1'b0;
      end else if (start_mode == START_WITH && !stale) begin
        stale = 1'b1;
        stale_since = cycle + 1;
      end
      running_check ^= value;
      position++;
    end
    next_cycle();
    rx_byte_valid = 1'b0;
    start = 1'b0;
    if (start_mode == START_WITH) begin
      start = 1'b1;
      note_start(cycle);
      next_cycle();
      start = 1'b0;
    end
  endtask

  task automatic pause(int cycles);
    rx_byte_valid = 1'b0;
    repeat (cycles) next_cycle();
  endtask

  task automatic idle_start();
    rx_byte_valid = 1'b0;
    next_cycle();
    start = 1'b1;
    start_without_byte();
    next_cycle();
    start = 1'b0;
  endtask

  // Stream bytes after the header, a quarter of them 8'hA5, the first with
  // the start given
  task automatic send_stream_bytes(int count, int gap_percent, start_t start_mode = NO_START);
    for (int b = 0; b < count; b++) begin
      send_byte(($urandom_range(0, 3) == 0) ? 8'hA5 : 8'($urandom()), gap_percent,
                b == 0 ? start_mode : NO_START);
    end
  endtask

  // The header and the first bytes of a stream that is never finished
  task automatic send_cut_stream(int length, int gap_percent);
    send_byte(8'hA5, gap_percent);
    send_stream_bytes(length, gap_percent);
  endtask

  // fault 0: none, 1: check byte, 2: rate high nibble, 3: tap byte after the check.
  // The header comes with the start given.
  task automatic send_stream(int fault, int gap_percent, int junk, start_t start_mode = NO_START);
    logic [7:0] stream_bytes [99];
    logic [7:0] stream_check;
    for (int j = 0; j < junk; j++) begin
      send_byte(8'($urandom_range(0, 255)) == 8'hA5 ? 8'h5A : 8'($urandom()), gap_percent);
    end
    stream_bytes[0] = 8'hA5;
    for (int b = 1; b < 97; b++) begin
      stream_bytes[b] = ($urandom_range(0, 9) == 0) ? 8'hA5 : 8'($urandom());
    end
    stream_bytes[97] = {(fault == 2) ? 4'h3 : 4'h0, 4'($urandom())};
    stream_check = '0;
    for (int b = 0; b < 98; b++) stream_check ^= stream_bytes[b];
    stream_bytes[98] = (fault == 1) ? ~stream_check : stream_check;
    if (fault == 3) stream_bytes[10] ^= 8'h01;
    for (int b = 0; b < 99; b++) begin
      send_byte(stream_bytes[b], gap_percent, b == 0 ? start_mode : NO_START);
    end
  endtask

  // =========================================================================
  // Stimulus
  // =========================================================================

  initial begin
    repeat (2) next_cycle();
    rst_n = 1'b1;
    next_cycle();

    send_stream(0, 0, 0);
    send_stream(0, 0, 0);
    repeat (4) next_cycle();
    check(fb_valid, "fb_valid clear after a good stream");
    send_stream(1, 0, 5);
    repeat (4) next_cycle();
    check(!fb_valid, "fb_valid set after a good stream and a bad one");
    send_stream(2, 20, 3);
    send_stream(3, 0, 0);
    for (int trial = 0; trial < 30; trial++) begin
      send_stream($urandom_range(0, 3), $urandom_range(0, 50), $urandom_range(0, 4));
    end
    send_stream(0, 10, 2);
    repeat (4) next_cycle();

    // Starts
    // Each round but two starts over a stream that was cut or pauses, then
    // sends a good stream, which must end good. The start finds the stream
    // arriving, however long its pause, which makes it stale, and a stale
    // stream ends at its check byte or where late rises. The pauses put the
    // next header on the first cycle with late high, or the rest of a
    // paused stream just before it.
    for (int round = 0; round < 40; round++) begin
      int gap;
      int length;
      int wait_cycles;
      gap = $urandom_range(0, 20);
      length = $urandom_range(0, 96);
      case (round % 10)
        0: begin
          send_cut_stream(length, gap);
          pause($urandom_range(0, 400));
          idle_start();
          pause(late_cycle - cycle - 1);
        end
        1: begin
          send_cut_stream(length, gap);
          pause($urandom_range(0, 40));
          send_byte(8'hA5, 0, START_AHEAD);
          send_stream_bytes(97 - length, gap);
        end
        2: begin
          send_cut_stream(length, gap);
          idle_start();
          pause($urandom_range(0, 3) == 0 ? late_cycle - cycle - 1 : $urandom_range(late_cycle - cycle - 1, 600));
        end
        3: begin
          send_cut_stream(length, gap);
          send_stream_bytes(98 - length, gap, START_WITH);
        end
        4: begin
          send_cut_stream(97, gap);
          send_byte(running_check, gap, START_WITH);
        end
        5: idle_start();
        6: ;
        7: begin
          // a pause over the start and a pause after it, the last byte
          // taken in the cycle before late rises
          length = $urandom_range(1, 90);
          send_cut_stream(length, 0);
          pause($urandom_range(17, 120));
          idle_start();
          wait_cycles = late_cycle - cycle - 1 - (98 - length);
          pause($urandom_range(0, 3) == 0 ? wait_cycles : $urandom_range(17, wait_cycles));
          send_stream_bytes(98 - length, 0);
        end
        8: begin
          // a start with a byte, then a long pause in the stream
          length = $urandom_range(1, 60);
          send_cut_stream(length, gap);
          send_stream_bytes(1, 0, START_WITH);
          pause($urandom_range(17, 150));
          send_stream_bytes(97 - length, 0);
        end
        default: begin
          send_cut_stream(length, gap);
          pause(30);
          idle_start();
          pause(late_cycle - cycle);
        end
      endcase
      send_stream(0, 0, 0, (round % 10 == 6) ? START_WITH : (round % 10 == 9) ? START_AHEAD : NO_START);
      repeat (4) next_cycle();
      check(fb_valid, $sformatf("fb_valid clear after the good stream of start round %0d", round));
    end

    check(expected.size() == 0, "writes missing at the end");
    check(good_count + error_count == ends_due, $sformatf("%0d streams ended, %0d due", good_count + error_count, ends_due));
    check(header_count == headers_due, $sformatf("%0d headers, %0d due", header_count, headers_due));
    if (errors == 0) begin
      $display("PASS byte_receiver %0d taps, %0d good, %0d bad", taps_written, good_count, error_count);
    end else begin
      $fatal(1, "FAIL byte_receiver with %0d errors", errors);
    end
    $finish;
  end

endmodule
