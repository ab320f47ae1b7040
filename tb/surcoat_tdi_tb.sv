`timescale 1ns/1ps

// Self-checking top-level testbench of SURCOAT-TDI
module surcoat_tdi_tb;
  import surcoat_tdi_tb_pkg::*;

  // Register map
  localparam logic [7:0]  ADDR_ID = 8'h00;
  localparam logic [7:0]  ADDR_CONTROL = 8'h01;
  localparam logic [7:0]  ADDR_STATUS = 8'h02;
  localparam logic [7:0]  ADDR_RUN_LINES = 8'h03;
  localparam logic [7:0]  ADDR_FRACTION0 = 8'h04;
  localparam logic [7:0]  ADDR_LATENCY = 8'h08;
  localparam logic [7:0]  ADDR_LINE_COUNT = 8'h09;
  localparam logic [15:0] ID_VALUE = 16'h5C7D;

  localparam int STATUS_RUN_ACTIVE = 0;
  localparam int STATUS_START_REFUSED = 1;
  localparam int STATUS_OVERRUN = 2;
  localparam int STATUS_MBIST_BUSY = 8;
  localparam int STATUS_IDLE = 9;

  // Ring packet codes
  localparam logic [3:0] NODE = 4'h3;
  localparam logic [1:0] KIND_EMPTY = 2'b00;
  localparam logic [1:0] KIND_WRITE = 2'b01;
  localparam logic [1:0] KIND_READ = 2'b10;
  localparam logic [1:0] KIND_RESERVED = 2'b11;
  localparam int ACCEPTED = 1;
  localparam int REFUSED_BUSY = 2;
  localparam int REFUSED_RESET = 3;
  localparam int NOT_FORWARDED = -1;

  // TAP
  localparam logic [3:0]  IR_IDCODE = 4'b0001;
  localparam logic [3:0]  IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0]  IR_BYPASS = 4'b1111;
  localparam logic [3:0]  IR_CAPTURE = 4'b0101;
  localparam logic [31:0] IDCODE_VALUE = 32'h25C7D001;
  localparam int          STATUS_BITS = 213;
  localparam int          MACROS = 19;

  // Inputs change this long after the edge, never at it, so that gated and muxed clocks see no race
  localparam real DRIVE_DELAY = 1.0;

  localparam real RING_PERIOD = 40.0;
  localparam real TCK_PERIOD = 50.0;
  localparam int  LINE_WORDS = 2048;
  localparam int  MAX_LINES = 9;
  localparam int  LINE_CYCLES_LIMIT = 2560;
  localparam int  PERIOD_BUDGET = 2192;
  localparam int  ROW_BEATS = 64;
  localparam int  MAX_ROWS = 32 * (MAX_LINES + 10);
  localparam int  LATENCY_LIMIT = 7;

  typedef enum int {
    TLR, RTI, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  typedef struct {
    logic                  done;
    logic                  busy;
    logic                  refused;
    logic                  accepted;
    logic [MACROS-1:0]     fail;
    logic [10*MACROS-1:0]  fail_addr;
  } mbist_status_t;

  // Test selection
  bit     tests_go = 1'b0;
  bit     tests_done = 1'b0;
  string  test_name;
  int     seed;
  int     errors = 0;
  real    clk_period;
  real    ring_phase;

  // Clocks and resets
  logic clk;
  logic ring_clk;
  logic tap_tck;
  logic rst_n;
  logic ring_rst_n;
  logic tap_trst_n;

  // Design ports
  logic        adc_valid [4];
  logic        adc_ready [4];
  logic        adc_first [4];
  logic [95:0] adc_data [4];
  logic        row_sync;
  logic        row_sync_pulse = 1'b0;
  logic        row_sync_direct = 1'b0;
  logic        row_valid;
  logic        row_ready;
  logic [4:0]  row_index;
  logic        out_valid;
  logic        out_ready;
  logic [63:0] out_data;
  logic        out_first;
  logic        out_last;
  logic        ring_in_valid;
  logic [7:0]  ring_in_data;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        tap_tms;
  logic        tap_tdi;
  logic        tap_tdo;
  logic        scan_en;
  logic        test_mode;
  logic [23:0] scan_in;
  logic [23:0] scan_out;

  assign row_sync = row_sync_pulse | row_sync_direct;

  surcoat_tdi dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .adc0_valid     (adc_valid[0]),
    .adc0_ready     (adc_ready[0]),
    .adc0_first     (adc_first[0]),
    .adc0_data      (adc_data[0]),
    .adc1_valid     (adc_valid[1]),
    .adc1_ready     (adc_ready[1]),
    .adc1_first     (adc_first[1]),
    .adc1_data      (adc_data[1]),
    .adc2_valid     (adc_valid[2]),
    .adc2_ready     (adc_ready[2]),
    .adc2_first     (adc_first[2]),
    .adc2_data      (adc_data[2]),
    .adc3_valid     (adc_valid[3]),
    .adc3_ready     (adc_ready[3]),
    .adc3_first     (adc_first[3]),
    .adc3_data      (adc_data[3]),
    .row_sync       (row_sync),
    .row_valid      (row_valid),
    .row_ready      (row_ready),
    .row_index      (row_index),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_data       (out_data),
    .out_first      (out_first),
    .out_last       (out_last),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .tap_tck        (tap_tck),
    .tap_trst_n     (tap_trst_n),
    .tap_tms        (tap_tms),
    .tap_tdi        (tap_tdi),
    .tap_tdo        (tap_tdo),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Column ADCs
  logic [1:0] adc_pace = PACE_FULL;
  logic [5:0] adc_skew [4] = '{default: 6'd0};
  logic       adc_push = 1'b0;
  row_tag_t   adc_tag [4];
  logic       adc_busy [4];

  for (genvar p = 0; p < 4; p++) begin : g_adc
    adc_model u_adc (
      .clk       (clk),
      .slice     (2'(p)),
      .pace      (adc_pace),
      .skew      (adc_skew[p]),
      .push      (adc_push),
      .push_tag  (adc_tag[p]),
      .adc_ready (adc_ready[p]),
      .adc_valid (adc_valid[p]),
      .adc_first (adc_first[p]),
      .adc_data  (adc_data[p]),
      .busy      (adc_busy[p])
    );
  end

  // ---------------------------------------------------------------------------
  // Reporting and waiting

  task automatic clk_wait(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic ring_wait(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  longint cycle;
  longint ring_cycle;

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  task automatic error(input string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR %0.1f ns, clk cycle %0d: %s", $realtime, cycle, message);
    end
    if (errors >= 40) begin
      $display("too many errors, stopping");
      finish_bench();
    end
  endtask

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      error(message);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Time of the latest clk edge and the step to the next, read between edges
  real clk_edge_ns = 0.0;
  real clk_step_ns = 0.0;

  always @(posedge clk) begin
    clk_step_ns = $realtime - clk_edge_ns;
    clk_edge_ns = $realtime;
  end

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
  end

  // ---------------------------------------------------------------------------
  // Core reset: port rules and the quiet time of each ADC bus

  longint core_release_cycle;
  int     quiet_count [4];
  bit     quiet_seen [4];
  logic   rst_n_last;

  // Ports are judged from the second power-on reset on
  bit     powered_up = 1'b0;

  always @(posedge clk) begin
    rst_n_last <= rst_n;
    if (rst_n && !rst_n_last) begin
      core_release_cycle <= cycle;
    end
    for (int p = 0; p < 4; p++) begin
      if (!rst_n) begin
        quiet_count[p] <= 0;
        quiet_seen[p] <= 1'b0;
        if (adc_ready[p] && powered_up) begin
          error($sformatf("adc%0d_ready high during core reset", p));
        end
      end else if (adc_valid[p]) begin
        quiet_count[p] <= 0;
      end else begin
        quiet_count[p] <= quiet_count[p] + 1;
        if (quiet_count[p] + 1 >= 128) begin
          quiet_seen[p] <= 1'b1;
        end
      end
    end
    if (!rst_n && row_valid && powered_up) begin
      error("row_valid high during core reset");
    end
    if (!rst_n && out_valid && powered_up) begin
      error("out_valid high during core reset");
    end
  end

  // Beats that arrive after a core reset and before the quiet time must be taken
  always @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (rst_n && rst_n_last && cycle > core_release_cycle + 8 && !quiet_seen[p] && adc_valid[p] && !adc_ready[p] && !mbist_expected) begin
        error($sformatf("adc%0d beat not taken after a core reset, before the quiet time", p));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Row requests: order, period structure, row_sync

  bit     run_on;
  int     run_number;
  int     run_lines;
  int     req_period;
  int     req_index;
  int     req_total;
  int     syncs_sent;
  int     sync_countdown;
  int     sync_delay_max;
  bit     row_ready_random;
  int     hold_period;
  int     hold_index;
  int     misplace_slice;
  int     misplace_period;
  int     misplace_index;
  int     misplace_beat;
  bit     mbist_expected;
  longint last_progress_cycle;

  initial begin
    run_on = 1'b0;
    sync_countdown = -1;
    sync_delay_max = 0;
    row_ready_random = 1'b0;
    hold_period = -1;
    hold_index = 0;
    misplace_slice = -1;
    mbist_expected = 1'b0;
  end

  function automatic int sync_delay();
    if (sync_delay_max == 0) begin
      return 0;
    end
    return int'($urandom_range(sync_delay_max));
  endfunction

  always @(posedge clk) begin
    row_tag_t   tag;
    logic [4:0] expected;
    logic       sync_next;
    logic       ready_next;
    adc_push <= 1'b0;
    sync_next = 1'b0;

    if (row_valid && row_ready && rst_n) begin
      last_progress_cycle <= cycle;
      if (!run_on || req_period >= run_lines + 10) begin
        error($sformatf("row request %0d outside a run", row_index));
      end else if (syncs_sent <= req_period) begin
        error($sformatf("row request of period %0d before its row_sync", req_period));
      end else begin
        expected = {3'(7 - req_index / 4), 2'(req_index % 4)};
        if (row_index !== expected) begin
          error($sformatf("period %0d request %0d: row_index %b, expected %b", req_period, req_index, row_index, expected));
        end
        for (int p = 0; p < 4; p++) begin
          if (!quiet_seen[p]) begin
            error($sformatf("row requested before adc%0d was quiet for 128 cycles after the core reset", p));
          end
        end
        for (int p = 0; p < 4; p++) begin
          tag.run = 8'(run_number);
          tag.period = 8'(req_period);
          tag.band = 2'(req_index % 4);
          tag.stage = 3'(7 - req_index / 4);
          tag.first_beat = 6'd0;
          if (p == misplace_slice && req_period == misplace_period && req_index == misplace_index) begin
            tag.first_beat = 6'(misplace_beat);
          end
          adc_tag[p] <= tag;
        end
        adc_push <= 1'b1;
        req_index++;
        req_total++;
        if (req_index == 32) begin
          req_index = 0;
          req_period++;
          if (req_period < run_lines + 10 && syncs_sent == req_period) begin
            sync_countdown = sync_delay();
          end
        end
      end
    end

    if (sync_countdown == 0) begin
      sync_next = 1'b1;
      syncs_sent++;
      sync_countdown = -1;
    end else if (sync_countdown > 0) begin
      sync_countdown--;
    end

    ready_next = row_ready_random ? ($urandom_range(99) < 75) : 1'b1;
    if (run_on && req_period == hold_period && req_index >= hold_index) begin
      ready_next = 1'b0;
    end
    #(DRIVE_DELAY);
    row_sync_pulse = sync_next;
    row_ready = ready_next;
  end

  // A row request, once raised, stays with its index until it is taken
  logic       row_waiting = 1'b0;
  logic [4:0] row_waiting_index;

  always @(posedge clk) begin
    if (row_waiting && rst_n && rst_n_last && (row_valid !== 1'b1 || row_index !== row_waiting_index)) begin
      error($sformatf("row request %b withdrawn or changed to %b %b before it was taken", row_waiting_index, row_valid, row_index));
    end
    row_waiting = rst_n && row_valid && !row_ready;
    row_waiting_index = row_index;
  end

  // Beats taken on each bus since the run was armed, and the edge at which each row began
  bit     beats_on = 1'b0;
  int     beats_taken [4];
  longint row_begin [4][0:MAX_ROWS];

  always @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (beats_on && rst_n && adc_valid[p] && adc_ready[p]) begin
        if (beats_taken[p] % ROW_BEATS == 0 && beats_taken[p] / ROW_BEATS <= MAX_ROWS) begin
          row_begin[p][beats_taken[p] / ROW_BEATS] = cycle;
        end
        beats_taken[p]++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output words: value, order, framing and hold

  bit          out_on;
  int          out_line;
  int          out_word;
  bit          out_bursty;
  int          out_burst;
  int          out_stall = 0;
  int          stall_line = -1;
  int          stall_word;
  bit          out_ready_next;
  bit          vectors_on;
  logic [63:0] vectors [0:MAX_LINES*LINE_WORDS-1];
  bit          stall_last;
  logic [65:0] stalled_word;
  longint      first_cycle [0:MAX_LINES-1];
  real         first_ns [0:MAX_LINES-1];
  real         last_word_ns;

  initial begin
    out_on = 1'b0;
    out_bursty = 1'b0;
    out_burst = 0;
    vectors_on = 1'b0;
    stall_last = 1'b0;
  end

  // Stuck-at cells of the SRAM models, by macro index, for a run imaged through faulty macros
  bit faults_on = 1'b0;
  bit fault_armed [MACROS];
  int fault_address [MACROS];
  int fault_bit [MACROS];
  int fault_value [MACROS];
  int faulty_words;

  // One 16-bit lane of a stored word as the macro's stuck cell leaves it
  function automatic int stuck(input int macro, input int address, input int lane, input int value);
    int result;
    result = value & 16'hFFFF;
    if (fault_armed[macro] && fault_address[macro] == address && fault_bit[macro] / 16 == lane) begin
      if (fault_value[macro] != 0) begin
        result = result | (1 << (fault_bit[macro] % 16));
      end else begin
        result = result & ~(1 << (fault_bit[macro] % 16));
      end
    end
    return result;
  endfunction

  // Realignment SRAM (16 to 18) and address of word j of slice p for bands 0 to 2, by the half map
  function automatic int realign_address(input int band, input int line, input int slice, input int word, output int macro);
    bit high;
    int sram;
    int half;
    high = slice >= 2;
    if (band == 2) begin
      sram = high ? 1 : 0;
      half = 0;
    end else if (band == 1 && line % 2 == 0) begin
      sram = high ? 1 : 0;
      half = 1;
    end else if (band == 1) begin
      sram = high ? 2 : 0;
      half = high ? 0 : 2;
    end else if (line % 3 == 0) begin
      sram = high ? 2 : 1;
      half = high ? 1 : 2;
    end else if (line % 3 == 1) begin
      sram = high ? 2 : 1;
      half = high ? 2 : 3;
    end else begin
      sram = high ? 0 : 2;
      half = 3;
    end
    macro = 16 + sram;
    return 256 * half + 128 * (slice % 2) + word;
  endfunction

  // Sum of one column after every read-modify-write and the realignment buffer have gone through
  // the stuck cells. A sum that no longer fits in 15 bits is outside the interpolator's range, and
  // exact is then cleared.
  function automatic int faulty_sum(input int run, input int line, input int band, input int column, inout bit exact);
    int slice;
    int word;
    int lane;
    int macro;
    int address;
    int sum;
    slice = column / 512;
    word = (column % 512) / 4;
    lane = column % 4;
    macro = 4 * slice + ((word % 4) ^ band);
    address = 256 * band + 32 * (line % 8) + word / 4;
    sum = 0;
    for (int stage = 0; stage < 8; stage++) begin
      sum = stuck(macro, address, lane, sum + int'(pixel(run, line + stage + band, band, stage, column)));
    end
    if (band < 3) begin
      address = realign_address(band, line, slice, word, macro);
      sum = stuck(macro, address, lane, sum);
    end
    if (sum > 32767) begin
      exact = 1'b0;
    end
    return sum;
  endfunction

  // Output word from faulty sums, and the fields that can be checked exactly
  function automatic logic [63:0] faulty_word(input int run, input int line, input int index, output logic [63:0] checked);
    logic [63:0] word;
    int          column;
    int          right;
    int          here_sum;
    int          right_sum;
    int          f;
    int          value;
    bit          exact;
    column = word_column(index);
    right = (column == 2047) ? 2047 : column + 1;
    for (int band = 0; band < 4; band++) begin
      exact = 1'b1;
      here_sum = faulty_sum(run, line, band, column, exact);
      right_sum = faulty_sum(run, line, band, right, exact);
      f = int'(fraction(run, band));
      value = (here_sum * (256 - f) + right_sum * f + 128) >> 8;
      word[16*band +: 16] = value[15:0];
      checked[16*band +: 16] = exact ? 16'hFFFF : 16'h0000;
    end
    return word;
  endfunction

  task automatic take_word();
    logic [63:0] expected;
    logic [63:0] clean;
    logic [63:0] checked;
    if (!out_on || out_line >= run_lines) begin
      error($sformatf("output word %h outside a run", out_data));
      return;
    end
    clean = expected_word(run_number, out_line, out_word);
    expected = clean;
    checked = '1;
    if (faults_on) begin
      expected = faulty_word(run_number, out_line, out_word, checked);
      if ((expected & checked) !== (clean & checked)) begin
        faulty_words++;
      end
    end
    if (vectors_on && vectors[out_line * LINE_WORDS + out_word] !== clean) begin
      error($sformatf("reference vectors and bench model differ: run %0d line %0d word %0d", run_number, out_line, out_word));
    end
    if ((out_data & checked) !== (expected & checked)) begin
      error($sformatf("run %0d line %0d word %0d (column %0d): out_data %h, expected %h", run_number, out_line, out_word, word_column(out_word), out_data, expected));
    end
    if (out_first !== (out_word == 0)) begin
      error($sformatf("run %0d line %0d word %0d: out_first %b", run_number, out_line, out_word, out_first));
    end
    if (out_last !== (out_word == LINE_WORDS - 1)) begin
      error($sformatf("run %0d line %0d word %0d: out_last %b", run_number, out_line, out_word, out_last));
    end
    if (out_word == 0) begin
      // line g can only be complete once band 3 of period g + 10 has started
      if (req_total < 32 * (out_line + 10) + 4) begin
        error($sformatf("line %0d started after only %0d row requests", out_line, req_total));
      end
      first_cycle[out_line] = cycle;
      first_ns[out_line] = $realtime;
    end
    out_word++;
    if (out_word == LINE_WORDS) begin
      out_word = 0;
      out_line++;
      last_word_ns = $realtime;
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      stall_last = 1'b0;
    end else if (out_valid) begin
      last_progress_cycle <= cycle;
      if (stall_last && {out_data, out_first, out_last} !== stalled_word) begin
        error("output word changed while out_ready was low");
      end
      if (out_ready) begin
        take_word();
        if (out_on && out_line == stall_line && out_word == stall_word) begin
          out_stall = 1000000;
          stall_line = -1;
        end
      end
      stall_last = !out_ready;
      stalled_word = {out_data, out_first, out_last};
    end else begin
      if (stall_last && rst_n_last) begin
        error("out_valid dropped before its word was taken");
      end
      stall_last = 1'b0;
    end

    // bursty sink: runs of ready and not ready, and long stalls on request
    if (out_stall > 0) begin
      out_stall--;
      out_ready_next = 1'b0;
    end else if (out_bursty) begin
      if (out_burst == 0) begin
        out_ready_next = !out_ready_next;
        out_burst = out_ready_next ? int'($urandom_range(48, 1)) : int'($urandom_range(24, 1));
      end
      out_burst--;
    end else begin
      out_ready_next = 1'b1;
    end
    #(DRIVE_DELAY);
    out_ready = out_ready_next;
  end

  // ---------------------------------------------------------------------------
  // Activity counter for the port rules during MBIST

  longint activity;

  always @(posedge clk) begin
    if (adc_ready[0] || adc_ready[1] || adc_ready[2] || adc_ready[3] || row_valid || out_valid) begin
      activity <= activity + 1;
    end
  end

  // ---------------------------------------------------------------------------
  // Ring: forwarding of every byte, and the answers of this node

  int          ring_live = 0;
  bit          mon_last_valid = 1'b0;
  logic [7:0]  mon_last_data = 8'h00;
  int          mon_last_position = 0;
  int          mon_run = 0;
  logic [7:0]  mon_addr = 8'h00;
  int          ring_answers [$];
  bit          mon_checked = 1'b0;
  bit          mon_ours = 1'b0;
  bit          mon_short_ours = 1'b0;
  bit          mon_read = 1'b0;
  int          mon_status = 0;
  logic [7:0]  ring_sent [8];
  logic [7:0]  ring_seen [4];
  bit          ring_seen_valid [4];
  int          ring_sent_length = 4;
  bit          ring_send_now = 1'b0;
  logic [7:0]  answer_addr = 8'hFF;
  bit          answer_known = 1'b1;
  bit          answer_after_reset = 1'b1;
  longint      last_read_ring_cycle = -100;

  always @(posedge ring_clk) begin
    int position;

    // in test mode the node runs on clk and the directed check in the ring test takes over
    if (test_mode) begin
      mon_last_valid = 1'b0;
      ring_live = 0;
    end else if (mon_last_valid) begin
      if (mon_last_position < 4) begin
        ring_seen[mon_last_position] = ring_out_data;
        ring_seen_valid[mon_last_position] = ring_out_valid && ring_rst_n;
      end
      if (mon_checked && ring_rst_n) begin
        if (!ring_out_valid) begin
          error($sformatf("ring byte %0d of a packet not forwarded", mon_last_position));
        end else if (mon_last_position == 0 && (mon_ours || mon_short_ours)) begin
          if ((mon_ours && ring_out_data[5:4] == 2'b00) || ring_out_data[7:6] != mon_last_data[7:6] || ring_out_data[3:0] != mon_last_data[3:0]) begin
            error($sformatf("ring header %h answered as %h", mon_last_data, ring_out_data));
          end
          mon_status = int'(ring_out_data[5:4]);
          ring_answers.push_back(mon_status);
        end else if (mon_last_position >= 1 && mon_last_position <= 3 && mon_ours && mon_read && mon_status == ACCEPTED) begin
          if (mon_last_position == 1 && answer_known && ring_out_data !== answer_addr) begin
            error($sformatf("read answer carries address %h, expected %h", ring_out_data, answer_addr));
          end
          if (mon_last_position >= 2 && answer_known && answer_after_reset && ring_out_data !== 8'h00) begin
            error($sformatf("read answer byte %0d after a ring reset is %h", mon_last_position, ring_out_data));
          end
        end else if (ring_out_data !== mon_last_data) begin
          error($sformatf("ring byte %0d forwarded as %h, sent %h", mon_last_position, ring_out_data, mon_last_data));
        end
      end
      if (mon_last_position == 3 && mon_ours && mon_read && mon_status == ACCEPTED && ring_rst_n) begin
        answer_known = 1'b1;
        answer_after_reset = 1'b0;
        answer_addr = mon_addr;
        last_read_ring_cycle = ring_cycle;
      end
    end else if (ring_rst_n && ring_out_valid && ring_live >= 3 && powered_up) begin
      error("ring_out_valid with no byte sent");
    end

    // ring reset; a read still in its handshake leaves the next answer open
    if (!ring_rst_n) begin
      if (ring_out_valid && powered_up) begin
        error("ring_out_valid high during ring reset");
      end
      ring_live = 0;
      answer_known = ring_cycle > last_read_ring_cycle + 16;
      answer_after_reset = 1'b1;
      answer_addr = 8'hFF;
    end else begin
      ring_live++;
    end

    // byte sampled at this edge; four consecutive bytes make a packet
    if (ring_in_valid && ring_rst_n) begin
      position = mon_last_valid ? (mon_last_position + 1) % 4 : 0;
      mon_run = mon_last_valid ? mon_run + 1 : 0;
      if (position == 1) begin
        mon_addr = ring_in_data;
      end
      if (position == 0) begin
        mon_checked = ring_live >= 3;
        mon_ours = ring_in_data[3:0] == NODE && ring_in_data[5:4] == 2'b00 && ring_in_data[7] != ring_in_data[6];
        mon_short_ours = mon_ours && ring_sent_length - mon_run < 4;
        mon_ours = mon_ours && ring_sent_length - mon_run >= 4;
        mon_read = ring_in_data[7:6] == KIND_READ;
        mon_status = 0;
        for (int i = 0; i < 4; i++) begin
          ring_seen_valid[i] = 1'b0;
        end
      end
      mon_last_position = position;
    end
    mon_last_valid = ring_in_valid && ring_rst_n;
    mon_last_data = ring_in_data;
  end

  // Ring service: every packet leaves from this one process
  int          ring_tickets = 0;
  int          ring_served = 0;
  int          ring_headers = 0;
  logic [7:0]  call_bytes [8];
  int          call_length;
  bit          call_spaced;
  int          call_status;
  longint      call_cycle;
  longint      call_activity;
  longint      node_last_header = 0;

  initial begin : ring_service
    forever begin
      wait (ring_tickets != ring_served);

      // accesses to this node keep 16 ring cycles from header to header
      if (call_spaced) begin
        while (ring_cycle < node_last_header + 16) begin
          @(posedge ring_clk);
        end
      end
      ring_sent_length = call_length;
      ring_answers.delete();
      for (int i = 0; i < 8; i++) begin
        ring_sent[i] = call_bytes[i];
      end
      if (ring_send_now) begin
        ring_send_now = 1'b0;
      end else begin
        @(posedge ring_clk);
        #(DRIVE_DELAY);
      end
      ring_headers++;
      node_last_header = ring_cycle + 1;
      call_cycle = cycle;
      call_activity = activity;
      for (int i = 0; i < call_length; i++) begin
        ring_in_valid = 1'b1;
        ring_in_data = call_bytes[i];
        @(posedge ring_clk);
        #(DRIVE_DELAY);
      end
      ring_in_valid = 1'b0;
      ring_in_data = 8'($urandom);
      @(posedge ring_clk);
      @(posedge ring_clk);
      if (!ring_seen_valid[0]) begin
        call_status = NOT_FORWARDED;
      end else begin
        call_status = int'(ring_seen[0][5:4]);
      end
      ring_served++;
    end
  end

  // Send one packet and return this node's answer (or NOT_FORWARDED)
  task automatic ring_send(input logic [7:0] bytes [4], input int length, input bit spaced, output int status);
    int ticket;
    for (int i = 0; i < 4; i++) begin
      call_bytes[i] = bytes[i];
    end
    call_length = length;
    call_spaced = spaced;
    ring_tickets++;
    ticket = ring_tickets;
    wait (ring_served == ticket);
    status = call_status;
  endtask

  // Two packets with no gap between them; returns the answer to each header
  task automatic ring_send_pair(input logic [7:0] bytes [8], output int first, output int second);
    int ticket;
    call_bytes = bytes;
    call_length = 8;
    call_spaced = 1'b1;
    ring_tickets++;
    ticket = ring_tickets;
    wait (ring_served == ticket);
    first = ring_answers.size() > 0 ? ring_answers[0] : NOT_FORWARDED;
    second = ring_answers.size() > 1 ? ring_answers[1] : NOT_FORWARDED;
  endtask

  longint access_lower_cycle;
  longint access_lower_activity;

  // One access to this node, 16 ring cycles after the last one
  task automatic ring_access(input logic [1:0] kind, input logic [7:0] addr, input logic [15:0] data, output int status, output logic [7:0] reply_addr, output logic [15:0] reply_data);
    logic [7:0] bytes [4];
    bytes[0] = {kind, 2'b00, NODE};
    bytes[1] = addr;
    bytes[2] = data[15:8];
    bytes[3] = data[7:0];
    ring_send(bytes, 4, 1'b1, status);
    access_lower_cycle = call_cycle;
    access_lower_activity = call_activity;
    reply_addr = ring_seen[1];
    reply_data = {ring_seen[2], ring_seen[3]};
    if (status != ACCEPTED && status != NOT_FORWARDED && (ring_seen[1] !== addr || {ring_seen[2], ring_seen[3]} !== data)) begin
      error($sformatf("refused packet to %h forwarded with changed bytes %h %h %h", addr, ring_seen[1], ring_seen[2], ring_seen[3]));
    end
  endtask

  task automatic reg_write_status(input logic [7:0] addr, input logic [15:0] data, output int status);
    logic [7:0]  reply_addr;
    logic [15:0] reply_data;
    ring_access(KIND_WRITE, addr, data, status, reply_addr, reply_data);
  endtask

  // A packet that is refused or lost next to a reset is sent again, as software would
  function automatic bit retry(input int status);
    return status == REFUSED_BUSY || status == REFUSED_RESET || status == NOT_FORWARDED;
  endfunction

  task automatic reg_write(input logic [7:0] addr, input logic [15:0] data);
    int status;
    int tries;
    tries = 0;
    do begin
      reg_write_status(addr, data, status);
      tries++;
    end while (retry(status) && tries < 12);
    if (status != ACCEPTED) begin
      error($sformatf("write of %h to register %h answered %0d", data, addr, status));
    end
  endtask

  longint read_lower_cycle;
  longint read_lower_activity;
  longint read_upper_cycle;
  longint read_upper_activity;

  // Register read: launch, then fetch the answer with a second read
  task automatic reg_read(input logic [7:0] addr, output logic [15:0] data);
    int          status;
    logic [7:0]  reply_addr;
    logic [15:0] reply_data;
    data = 'x;
    for (int pass = 0; pass < 2; pass++) begin
      for (int tries = 0; tries < 12; tries++) begin
        ring_access(KIND_READ, addr, 16'h0000, status, reply_addr, reply_data);
        if (!retry(status)) begin
          break;
        end
      end
      if (status != ACCEPTED) begin
        error($sformatf("read of register %h answered %0d", addr, status));
        return;
      end
      if (pass == 0) begin
        read_lower_cycle = access_lower_cycle;
        read_lower_activity = access_lower_activity;
      end
    end
    read_upper_cycle = access_lower_cycle;
    read_upper_activity = access_lower_activity;
    if (reply_addr !== addr) begin
      error($sformatf("read of register %h answered for register %h", addr, reply_addr));
    end
    data = reply_data;
  endtask

  task automatic expect_reg(input logic [7:0] addr, input logic [15:0] mask, input logic [15:0] value, input string what);
    logic [15:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (value & mask)) begin
      error($sformatf("%s: register %h reads %h, expected %h under mask %h", what, addr, data, value, mask));
    end
  endtask

  // ---------------------------------------------------------------------------
  // TAP service with its own model of the state machine; TCK only runs during a command

  localparam int TAP_IR = 0;
  localparam int TAP_DR = 1;
  localparam int TAP_IDLE = 2;
  localparam int TAP_TO_IDLE = 3;
  localparam int TAP_STEPS = 4;
  localparam int TAP_TRST = 5;

  tap_state_t   tap_state;
  int           tap_hold;
  logic [3:0]   tap_ir;
  logic [3:0]   tap_ir_shift;
  int           tap_tickets = 0;
  int           tap_served = 0;
  int           tap_command;
  int           tap_count;
  int           tap_pause;
  logic [255:0] tap_data;
  logic [255:0] tap_tms_bits;
  logic [255:0] tap_result;

  function automatic tap_state_t tap_next(input tap_state_t state, input logic tms);
    case (state)
      TLR:        return tms ? TLR : RTI;
      RTI:        return tms ? SELECT_DR : RTI;
      SELECT_DR:  return tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:   return tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:   return tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:   return tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:   return tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:  return tms ? SELECT_DR : RTI;
      SELECT_IR:  return tms ? TLR : CAPTURE_IR;
      CAPTURE_IR: return tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:   return tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:   return tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:   return tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:   return tms ? UPDATE_IR : SHIFT_IR;
      default:    return tms ? SELECT_DR : RTI;
    endcase
  endfunction

  // TMS that leads back to Run-Test/Idle without Test-Logic-Reset
  function automatic logic tms_to_idle(input tap_state_t state);
    return !(state inside {TLR, RTI, UPDATE_DR, UPDATE_IR, SELECT_DR, SELECT_IR});
  endfunction

  // One TCK period; TDO is sampled just before the rising edge
  task automatic tap_clock(input logic tms, input logic tdi, output logic tdo);
    tap_tms = tms;
    tap_tdi = tdi;
    #(TCK_PERIOD / 2.0);
    tdo = tap_tdo;
    if ((!tap_trst_n || !(tap_state inside {SHIFT_DR, SHIFT_IR})) && tdo !== 1'b0 && powered_up) begin
      error($sformatf("tap_tdo is %b outside a shift state (%s)", tdo, tap_state.name()));
    end
    tap_tck = 1'b1;
    if (!tap_trst_n || tap_hold > 0) begin
      if (tap_trst_n) begin
        tap_hold--;
      end
      tap_state = TLR;
      tap_ir = IR_IDCODE;
    end else begin
      if (tap_state == CAPTURE_IR) begin
        tap_ir_shift = IR_CAPTURE;
      end else if (tap_state == SHIFT_IR) begin
        tap_ir_shift = {tdi, tap_ir_shift[3:1]};
      end
      tap_state = tap_next(tap_state, tms);
      if (tap_state == UPDATE_IR) begin
        tap_ir = tap_ir_shift;
      end
      if (tap_state == TLR) begin
        tap_ir = IR_IDCODE;
      end
    end
    #(TCK_PERIOD / 2.0);
    tap_tck = 1'b0;
  endtask

  // Each command becomes a list of TMS and TDI bits, applied by one loop
  initial begin : tap_service
    logic [511:0] tms_list;
    logic [511:0] tdi_list;
    int           shift_first;
    int           shift_length;
    int           steps;
    int           guard;
    tap_state_t   state;
    logic         tdo;
    forever begin
      wait (tap_tickets != tap_served);
      tms_list = '0;
      tdi_list = '0;
      steps = 0;
      shift_first = -1;
      shift_length = 0;

      // back to Run-Test/Idle first, except for free steps and TRST
      state = tap_state;
      if (tap_command inside {TAP_IR, TAP_DR, TAP_TO_IDLE}) begin
        for (int i = 0; i < tap_hold; i++) begin
          tms_list[steps] = 1'b1;
          steps++;
          state = TLR;
        end
        guard = 0;
        while (state != RTI && guard < 12) begin
          tms_list[steps] = tms_to_idle(state);
          state = tap_next(state, tms_list[steps]);
          steps++;
          guard++;
        end
      end
      case (tap_command)
        TAP_IR: begin
          tms_list[steps +: 4] = 4'b0011;
          steps += 4;
          shift_first = steps;
          shift_length = 4;
          for (int i = 0; i < 4; i++) begin
            tdi_list[steps] = tap_data[i];
            tms_list[steps] = i == 3 || i == tap_pause - 1;
            steps++;
            // Pause-IR for two cycles, then back to Shift-IR
            if (i == tap_pause - 1 && i != 3) begin
              tms_list[steps +: 4] = 4'b0100;
              steps += 4;
            end
          end
          tms_list[steps +: 2] = 2'b01;
          steps += 2;
        end
        TAP_DR: begin
          tms_list[steps +: 3] = 3'b001;
          steps += 3;
          shift_first = steps;
          shift_length = tap_count;
          for (int i = 0; i < tap_count; i++) begin
            tdi_list[steps] = tap_data[i];
            tms_list[steps] = i == tap_count - 1 || i == tap_pause - 1;
            steps++;
            // Pause-DR for two cycles, then back to Shift-DR
            if (i == tap_pause - 1 && i != tap_count - 1) begin
              tms_list[steps +: 4] = 4'b0100;
              steps += 4;
            end
          end
          tms_list[steps +: 2] = 2'b01;
          steps += 2;
        end
        TAP_IDLE, TAP_TRST: begin
          steps = tap_count;
          tms_list[255:0] = tap_command == TAP_TRST ? 256'($urandom) : '0;
        end
        TAP_STEPS: begin
          steps = tap_count;
          tms_list[255:0] = tap_tms_bits;
        end
        default: ;
      endcase

      if (tap_command == TAP_TRST) begin
        tap_trst_n = 1'b0;
      end
      tap_result = '0;
      for (int i = 0, k = 0; i < steps; i++) begin
        logic shifting;
        shifting = shift_first >= 0 && i >= shift_first && tap_state inside {SHIFT_DR, SHIFT_IR};
        tap_clock(tms_list[i], tdi_list[i], tdo);
        if (shifting && k < shift_length) begin
          tap_result[k] = tdo;
          k++;
        end
      end
      // in test mode the TAP reset comes straight from the pin, with no synchronizer edges
      if (tap_command == TAP_TRST) begin
        tap_trst_n = 1'b1;
        tap_hold = test_mode ? 0 : 2;
      end
      if (tap_command == TAP_IR && tap_result[3:0] !== IR_CAPTURE) begin
        error($sformatf("IR captured %b, expected %b", tap_result[3:0], IR_CAPTURE));
      end
      tap_served++;
    end
  end

  task automatic tap_call(input int command, input int count, input logic [255:0] data, input int pause_at, output logic [255:0] result);
    int ticket;
    tap_command = command;
    tap_count = count;
    tap_data = data;
    tap_tms_bits = data;
    tap_pause = pause_at;
    tap_tickets++;
    ticket = tap_tickets;
    wait (tap_served == ticket);
    result = tap_result;
  endtask

  task automatic tap_idle(input int count);
    logic [255:0] result;
    tap_call(TAP_IDLE, count, '0, 0, result);
  endtask

  task automatic tap_to_idle();
    logic [255:0] result;
    tap_call(TAP_TO_IDLE, 0, '0, 0, result);
  endtask

  task automatic tap_steps(input int count, input logic [255:0] tms);
    logic [255:0] result;
    tap_call(TAP_STEPS, count, tms, 0, result);
  endtask

  // TCK runs through the reset; the TAP leaves reset two edges after the release
  task automatic tap_reset(input int length);
    logic [255:0] result;
    tap_call(TAP_TRST, length, '0, 0, result);
  endtask

  task automatic tap_logic_reset();
    tap_steps(6, 256'(6'b011111));
  endtask

  // IR scan from Run-Test/Idle, with a pause after pause_at bits if that is not 0
  task automatic tap_shift_ir(input logic [3:0] code, input int pause_at = 0);
    logic [255:0] result;
    tap_call(TAP_IR, 4, 256'(code), pause_at, result);
  endtask

  // DR scan from Run-Test/Idle, with a pause after pause_at bits if that is not 0
  task automatic tap_shift_dr(input int length, input logic [255:0] data_in, output logic [255:0] data_out, input int pause_at);
    tap_call(TAP_DR, length, data_in, pause_at, data_out);
  endtask

  task automatic tap_select(input logic [3:0] code);
    if (tap_ir !== code) begin
      tap_shift_ir(code);
    end
  endtask

  task automatic expect_idcode(input string what, input int pause_at);
    logic [255:0] captured;
    tap_shift_dr(32, 256'(32'hFFFF_FFFF), captured, pause_at);
    if (captured[31:0] !== IDCODE_VALUE) begin
      error($sformatf("%s: IDCODE %h, expected %h", what, captured[31:0], IDCODE_VALUE));
    end
  endtask

  // One bit of zero captured, then the bits shifted in
  task automatic expect_bypass(input string what);
    logic [255:0] captured;
    logic [8:0]   pattern;
    pattern = 9'($urandom);
    tap_shift_dr(9, 256'(pattern), captured, 0);
    if (captured[8:0] !== {pattern[7:0], 1'b0}) begin
      error($sformatf("%s: shifted out %b for %b", what, captured[8:0], pattern));
    end
  endtask

  // The status synchronizers need TCK edges before the capture
  task automatic mbist_status_read(output mbist_status_t status);
    logic [255:0] captured;
    tap_select(IR_MBIST_STATUS);
    tap_to_idle();
    tap_idle(3);
    tap_shift_dr(STATUS_BITS, '0, captured, 0);
    status.done = captured[0];
    status.busy = captured[1];
    status.refused = captured[2];
    status.accepted = captured[3];
    status.fail = captured[22:4];
    status.fail_addr = captured[212:23];
    if (!(status.done && !status.busy) && (status.fail !== '0 || status.fail_addr !== '0)) begin
      error("MBIST_STATUS shows results while not done or still busy");
    end
  endtask

  task automatic expect_mbist_flags(input logic done, input logic busy, input logic refused, input logic accepted, input string what);
    mbist_status_t status;
    mbist_status_read(status);
    if ({status.done, status.busy, status.refused, status.accepted} !== {done, busy, refused, accepted}) begin
      error($sformatf("%s: MBIST done/busy/refused/accepted %b%b%b%b, expected %b%b%b%b", what, status.done, status.busy, status.refused, status.accepted, done, busy, refused, accepted));
    end
  endtask

  // Update-DR of MBIST_CTRL, then idle so that the handshake can finish
  task automatic mbist_request(input logic start, input logic [9:0] passes, input int idle_after);
    logic [255:0] captured;
    tap_select(IR_MBIST_CTRL);
    tap_shift_dr(11, 256'({start, passes}), captured, 0);
    if (idle_after > 0) begin
      tap_idle(idle_after);
    end
  endtask

  // Poll until done; the ports must stay quiet between two busy answers
  task automatic mbist_wait(input int passes, input longint started, input bit last_refused, output mbist_status_t status);
    longint      busy_since_activity;
    bit          busy_seen;
    logic [15:0] value;
    longint      elapsed;
    busy_seen = 1'b0;
    mbist_expected = 1'b1;
    forever begin
      reg_read(ADDR_STATUS, value);
      if (!value[STATUS_MBIST_BUSY]) begin
        break;
      end
      if (busy_seen && read_lower_activity != busy_since_activity) begin
        error("adc_ready, row_valid or out_valid high while MBIST was busy");
      end
      if (!busy_seen) begin
        busy_seen = 1'b1;
        busy_since_activity = read_upper_activity;
      end
      if (cycle - started > 64'(passes) * 10240 + 20000) begin
        error("MBIST still busy long after its passes");
        break;
      end
      clk_wait(2000);
    end
    mbist_expected = 1'b0;
    elapsed = cycle - started;
    if (!busy_seen) begin
      error("STATUS.MBIST_BUSY never seen during the march");
    end
    if (elapsed < 64'(passes) * 10240 || elapsed > 64'(passes) * 10240 + 3500) begin
      error($sformatf("MBIST of %0d passes finished within %0d cycles", passes, elapsed));
    end
    mbist_status_read(status);
    if (!status.done || status.busy || status.accepted !== !last_refused || status.refused !== last_refused) begin
      error($sformatf("MBIST finished with done/busy/refused/accepted %b%b%b%b", status.done, status.busy, status.refused, status.accepted));
    end
    $display("MBIST of %0d passes done within %0d cycles", passes, elapsed);
  endtask

  task automatic mbist_run(input int passes, output mbist_status_t status);
    longint started;
    started = cycle;
    mbist_request(1'b1, 10'(passes), 12);
    mbist_wait(passes, started, 1'b0, status);
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  // Bench state of a run that a core reset ends
  task automatic abort_run();
    run_on = 1'b0;
    out_on = 1'b0;
    beats_on = 1'b0;
    hold_period = -1;
    sync_countdown = -1;
    misplace_slice = -1;
  endtask

  task automatic core_reset_assert();
    #(clk_period * $urandom_range(90, 10) / 100.0);
    rst_n = 1'b0;
    abort_run();
  endtask

  // Release between edges, so that exactly the counted edges saw the reset
  task automatic core_reset_release();
    #(clk_period * $urandom_range(90, 10) / 100.0);
    rst_n = 1'b1;
  endtask

  task automatic core_reset(input int length);
    core_reset_assert();
    clk_wait(length);
    core_reset_release();
  endtask

  task automatic ring_reset(input int length);
    #(RING_PERIOD * $urandom_range(90, 10) / 100.0);
    ring_rst_n = 1'b0;
    ring_wait(length);
    #(RING_PERIOD * $urandom_range(40, 10) / 100.0);
    ring_rst_n = 1'b1;
  endtask

  // ADC buses idle for longer than the quiet time
  task automatic adc_wait_quiet();
    int guard;
    guard = 0;
    while ((adc_busy[0] || adc_busy[1] || adc_busy[2] || adc_busy[3]) && guard < 200000) begin
      @(posedge clk);
      guard++;
    end
    clk_wait(140);
    if (guard >= 200000) begin
      error("ADC rows never drained");
    end
  endtask

  // ---------------------------------------------------------------------------
  // Imaging runs

  int latency_seen;

  function automatic bit has_vectors(input int number);
    return number inside {1, 2, 3, 4, 6, 7, 8, 9, 10, 11, 13, 14};
  endfunction

  task automatic configure_run(input int number, input int lines);
    reg_write(ADDR_RUN_LINES, 16'(lines));
    for (int band = 0; band < 4; band++) begin
      reg_write(ADDR_FRACTION0 + 8'(band), {8'h00, fraction(number, band)});
    end
  endtask

  // Bench state for a run whose START was accepted, then the row_sync of period 0
  task automatic arm_run(input int number, input int lines);
    @(negedge clk);
    run_number = number;
    run_lines = lines;
    req_period = 0;
    req_index = 0;
    req_total = 0;
    syncs_sent = 0;
    out_line = 0;
    out_word = 0;
    vectors_on = has_vectors(number);
    if (vectors_on) begin
      $readmemh($sformatf("tb/vectors/run%02d.hex", number), vectors);
    end
    beats_on = !(adc_busy[0] || adc_busy[1] || adc_busy[2] || adc_busy[3]);
    for (int p = 0; p < 4; p++) begin
      beats_taken[p] = 0;
    end
    run_on = 1'b1;
    out_on = 1'b1;
    last_progress_cycle = cycle;
    sync_countdown = 0;
  endtask

  task automatic start_run(input int number, input int lines);
    logic [15:0] value;
    configure_run(number, lines);
    reg_write(ADDR_CONTROL, 16'h0001);
    reg_read(ADDR_STATUS, value);
    if (!value[STATUS_RUN_ACTIVE] || value[STATUS_START_REFUSED]) begin
      error($sformatf("START of run %0d not accepted, STATUS %h", number, value));
    end
    arm_run(number, lines);
  endtask

  task automatic wait_lines(input int lines);
    while (out_on && out_line < lines) begin
      @(posedge clk);
      if (cycle > last_progress_cycle + 40000) begin
        error($sformatf("run %0d stalled: period %0d request %0d, line %0d word %0d", run_number, req_period, req_index, out_line, out_word));
        finish_bench();
      end
    end
  endtask

  task automatic finish_run();
    logic [15:0] value;
    wait_lines(run_lines);
    if (req_total != 32 * (run_lines + 10)) begin
      error($sformatf("run %0d made %0d row requests, expected %0d", run_number, req_total, 32 * (run_lines + 10)));
    end
    reg_read(ADDR_STATUS, value);
    if (value[STATUS_RUN_ACTIVE]) begin
      error($sformatf("RUN_ACTIVE still set after run %0d", run_number));
    end
    reg_read(ADDR_LATENCY, value);
    latency_seen = int'(value[3:0]);
    if (latency_seen == 0 || latency_seen > LATENCY_LIMIT) begin
      error($sformatf("LATENCY reads %0d after run %0d", latency_seen, run_number));
    end
    if (value[15:4] !== '0) begin
      error($sformatf("LATENCY upper bits %h", value));
    end
    reg_read(ADDR_LINE_COUNT, value);
    if (value !== 16'(run_lines)) begin
      error($sformatf("LINE_COUNT reads %0d after run %0d of %0d lines", value, run_number, run_lines));
    end
    @(negedge clk);
    run_on = 1'b0;
    out_on = 1'b0;
    beats_on = 1'b0;
    $display("run %0d: %0d lines checked, latency %0d, cycle %0d", run_number, run_lines, latency_seen, cycle);
  endtask

  task automatic imaging_run(input int number, input int lines);
    start_run(number, lines);
    finish_run();
  endtask

  // LINE_COUNT polled through a run. Each read is served between the two moments at which the
  // bench samples out_line, so it is bounded by both, and it never falls.
  task automatic watch_line_count();
    logic [15:0] value;
    int          lines_before;
    int          previous;
    int          reads;
    previous = 0;
    reads = 0;
    while (out_on && out_line < run_lines && cycle < last_progress_cycle + 40000) begin
      lines_before = out_line;
      reg_read(ADDR_LINE_COUNT, value);
      reads++;
      if (int'(value) < lines_before || int'(value) > out_line) begin
        error($sformatf("LINE_COUNT reads %0d, with %0d lines out before the read and %0d after it", value, lines_before, out_line));
      end
      if (int'(value) < previous) begin
        error($sformatf("LINE_COUNT fell from %0d to %0d during run %0d", previous, value, run_number));
      end
      previous = int'(value);
      clk_wait(int'($urandom_range(1200, 100)));
    end
    $display("LINE_COUNT read %0d times during run %0d", reads, run_number);
  endtask

  // A LINE_COUNT read placed against the out_last handshake of a line, from the ports alone.
  // The node raises its request 4 ring cycles after the edge that samples the header. The core
  // takes it through two flops from the first clk edge after it (e0), and serves the read at
  // the next edge, or one edge later in a phase that costs the first flop a cycle, so the read
  // is served at e0 + 2 or e0 + 3. The sink holds the last word and raises out_ready so that
  // the handshake falls at e0 + 2 - lead. With lead 0 the read is served at the handshake edge
  // or the next one, and with lead 2 two or three edges after it.
  localparam real EDGE_MARGIN_NS = 1.0;

  task automatic read_at_line_end(input int line, input int lead, output logic [15:0] value);
    logic [7:0]  reply_addr;
    logic [15:0] reply_data;
    int          status;
    int          headers;
    int          tries;
    real         request_ns;
    real         offset_ns;
    real         handshake_ns;

    value = 'x;
    if (!out_on || out_line != line || out_word >= LINE_WORDS - 1) begin
      error($sformatf("read at the end of line %0d asked for at line %0d word %0d", line, out_line, out_word));
      return;
    end

    // last word held by the sink
    @(negedge clk);
    out_bursty = 1'b0;
    out_stall = 0;
    stall_word = LINE_WORDS - 1;
    stall_line = line;
    do begin
      @(negedge clk);
    end while (!(stall_line < 0 && out_valid === 1'b1 && out_last === 1'b1) && cycle < last_progress_cycle + 40000);
    if (stall_line >= 0 || out_valid !== 1'b1 || out_last !== 1'b1) begin
      error($sformatf("last word of line %0d never offered, at line %0d word %0d", line, out_line, out_word));
      finish_bench();
    end

    // A header sent from a falling ring edge is sampled 1.5 ring cycles later. Its request must
    // lie at least EDGE_MARGIN_NS from every clk edge, or e0 would rest on a tie between the clocks.
    while (ring_cycle < node_last_header + 16) begin
      @(posedge ring_clk);
    end
    do begin
      @(negedge ring_clk);
      offset_ns = $realtime + 5.5 * RING_PERIOD - clk_edge_ns;
      offset_ns = offset_ns - clk_step_ns * $floor(offset_ns / clk_step_ns);
    end while (offset_ns < EDGE_MARGIN_NS || offset_ns > clk_step_ns - EDGE_MARGIN_NS);

    // launch, and out_ready raised one edge ahead of the handshake
    headers = ring_headers;
    fork
      ring_access(KIND_READ, ADDR_LINE_COUNT, 16'h0000, status, reply_addr, reply_data);
      begin
        int edges;
        wait (ring_headers != headers);
        @(posedge ring_clk);
        request_ns = $realtime + 4.0 * RING_PERIOD;
        @(negedge clk);
        edges = int'($floor((request_ns - clk_edge_ns) / clk_step_ns)) + 1;
        handshake_ns = clk_edge_ns + real'(edges + 2 - lead) * clk_step_ns;
        repeat (edges - lead) @(negedge clk);
        out_stall = 0;
      end
    join
    if (status != ACCEPTED) begin
      error($sformatf("read at the end of line %0d answered %0d", line, status));
      return;
    end
    do begin
      @(negedge clk);
    end while ($realtime < handshake_ns);
    if (out_line != line + 1 || last_word_ns < handshake_ns - 0.01 || last_word_ns > handshake_ns + 0.01) begin
      error($sformatf("out_last of line %0d taken at %0.3f ns, placed at %0.3f ns", line, last_word_ns, handshake_ns));
    end

    // the answer comes with the next read
    tries = 0;
    do begin
      ring_access(KIND_READ, ADDR_LINE_COUNT, 16'h0000, status, reply_addr, reply_data);
      tries++;
    end while (retry(status) && tries < 12);
    if (status != ACCEPTED || reply_addr !== ADDR_LINE_COUNT) begin
      error($sformatf("answer to the read at the end of line %0d: status %0d, register %h", line, status, reply_addr));
      return;
    end
    value = reply_data;
  endtask

  // LINE_COUNT read from the first ring cycle after a core reset ends. Two packets go with no
  // gap, so that the second header comes at least 4 ring cycles after the release and can't be
  // refused for the reset. Whichever is accepted launches the read.
  task automatic read_after_core_release(output logic [15:0] value);
    logic [7:0]  pair [8];
    logic [7:0]  reply_addr;
    logic [15:0] reply_data;
    int          first;
    int          second;
    int          status;
    int          tries;

    value = 'x;
    node_last_header = 0;
    ring_send_now = 1'b1;
    pair = '{ {KIND_READ, 2'b00, NODE}, ADDR_LINE_COUNT, 8'h00, 8'h00, {KIND_READ, 2'b00, NODE}, ADDR_LINE_COUNT, 8'h00, 8'h00 };
    ring_send_pair(pair, first, second);
    if (!((first == ACCEPTED && second == REFUSED_BUSY) || (first == REFUSED_RESET && second == ACCEPTED))) begin
      error($sformatf("reads from the first ring cycle after a core reset answered %0d and %0d", first, second));
      return;
    end
    $display("first LINE_COUNT read accepted after the core reset: packet %0d", first == ACCEPTED ? 1 : 2);
    tries = 0;
    do begin
      ring_access(KIND_READ, ADDR_LINE_COUNT, 16'h0000, status, reply_addr, reply_data);
      tries++;
    end while (retry(status) && tries < 12);
    if (status != ACCEPTED || reply_addr !== ADDR_LINE_COUNT) begin
      error($sformatf("answer to the first read after a core reset: status %0d, register %h", status, reply_addr));
      return;
    end
    value = reply_data;
  endtask

  // ---------------------------------------------------------------------------
  // Tests

  // Nine lines, so that line 8 reuses the accumulator slot of line 0
  task automatic test_workload();
    int interval;
    int worst;
    start_run(1, 9);
    watch_line_count();
    finish_run();

    // writes to LINE_COUNT are taken and change nothing, here or at another address
    reg_write(ADDR_LINE_COUNT, 16'h0000);
    reg_write(ADDR_LINE_COUNT, 16'hFFFF);
    expect_reg(ADDR_LINE_COUNT, 16'hFFFF, 16'd9, "LINE_COUNT after two writes");
    expect_reg(ADDR_RUN_LINES, 16'hFFFF, 16'd9, "RUN_LINES after writes to LINE_COUNT");
    expect_reg(ADDR_STATUS, 16'h0003, 16'h0000, "STATUS after writes to LINE_COUNT");

    worst = 0;
    for (int line = 1; line < 9; line++) begin
      interval = int'(first_cycle[line] - first_cycle[line - 1]);
      if (interval > worst) begin
        worst = interval;
      end
    end
    $display("FIGURE line_cycles %0d", worst);
    $display("FIGURE latency_max %0d", latency_seen);
    $display("FIGURE steady_from_ns %0d", int'(first_ns[0]));
    $display("FIGURE steady_to_ns %0d", int'(last_word_ns));
    $display("FIGURE first_line_from_ns %0d", int'($ceil(first_ns[0])));
    $display("FIGURE first_line_to_ns %0d", int'($floor(first_ns[1])));
    if (worst > LINE_CYCLES_LIMIT) begin
      error($sformatf("line time %0d cycles, over %0d", worst, LINE_CYCLES_LIMIT));
    end

    // The budget of 2,048 beats, 16 clash refusals and 128 drain-gap cycles is a bound for
    // a gapless ADC, so it holds for the output line time and for every period on every bus.
    if (worst > PERIOD_BUDGET) begin
      error($sformatf("line time %0d cycles, over the budget of %0d", worst, PERIOD_BUDGET));
    end
    for (int period = 0; period < 9 + 9; period++) begin
      int longest;
      longest = 0;
      for (int p = 0; p < 4; p++) begin
        interval = int'(row_begin[p][32 * (period + 1)] - row_begin[p][32 * period]);
        if (interval > longest) begin
          longest = interval;
        end
      end
      $display("period %0d: %0d cycles", period, longest);
      if (longest > PERIOD_BUDGET) begin
        error($sformatf("period %0d took %0d cycles, over the budget of %0d", period, longest, PERIOD_BUDGET));
      end
    end
    if (latency_seen != LATENCY_LIMIT) begin
      error($sformatf("LATENCY reads %0d after gapless rows with band changes, expected %0d", latency_seen, LATENCY_LIMIT));
    end
  endtask

  // Stop word of the sink, which leaves the last groups of the round in every slice to read
  localparam int HANDOVER_WORD = 1900;
  localparam int HANDOVER_SETTLE = 300;

  // Round hand-over in the cycle in which a row of stage 6 to 1 starts. The sink stops at a word
  // near the end of output line g, while the buses take the rows of period g + 11 up to a held
  // one and fall idle. Once the sink is released, slice p hands its next round to the drain a
  // fixed number of cycles later, four cycles after slice p - 1, because the frames of the last
  // group come one slice after another. The held row follows at the given offset, and bus p adds
  // 4p cycles and a step of 0 to 3 to its first beat, so that each call covers four neighbouring
  // offsets, one in each slice.
  task automatic drain_handover(input int line, input int index, input int offset, input int step);
    int     held_row;
    longint since;
    bit     reached;
    held_row = 32 * (line + 11) + index;

    // stall point and held row
    @(negedge clk);
    hold_period = line + 11;
    hold_index = index;
    stall_word = HANDOVER_WORD;
    stall_line = line;
    since = cycle;
    do begin
      @(posedge clk);
      reached = stall_line < 0;
      for (int p = 0; p < 4; p++) begin
        reached &= beats_taken[p] == held_row * ROW_BEATS && !adc_busy[p];
      end
    end while (!reached && cycle < since + 40000);
    if (!reached) begin
      error($sformatf("run %0d stalled before the drain hand-over of line %0d: output at line %0d word %0d, adc0 at row %0d beat %0d", run_number, line, out_line, out_word, beats_taken[0] / ROW_BEATS, beats_taken[0] % ROW_BEATS));
      finish_bench();
    end
    clk_wait(HANDOVER_SETTLE);

    // sink, then the held row
    @(negedge clk);
    adc_pace = PACE_FULL;
    row_ready_random = 1'b0;
    for (int p = 0; p < 4; p++) begin
      adc_skew[p] = 6'(4 * p + (p + step) % 4);
    end
    out_bursty = 1'b0;
    out_stall = 0;
    repeat (offset) @(negedge clk);
    hold_period = -1;
    since = cycle;
    do begin
      @(posedge clk);
      reached = 1'b1;
      for (int p = 0; p < 4; p++) begin
        reached &= beats_taken[p] > held_row * ROW_BEATS;
      end
    end while (!reached && cycle < since + 2000);
    if (!reached) begin
      error($sformatf("held row %0d of period %0d not started after the drain hand-over", index, line + 11));
      finish_bench();
    end
    @(negedge clk);
    adc_pace = PACE_GAPPY;
    row_ready_random = 1'b1;
    adc_skew = '{default: 6'd0};
    out_bursty = 1'b1;
  endtask

  // Nine lines, so that stage-0 rows of lines 8 and up find their slot; sink stalls longer
  // than a period hold the drain back, so that those rows must wait for it, and round
  // hand-overs meet row starts
  task automatic test_bursty();
    logic [15:0] value;
    int          polls;
    adc_pace = PACE_GAPPY;
    out_bursty = 1'b1;
    row_ready_random = 1'b1;
    sync_delay_max = 300;
    start_run(2, 9);

    // early row_sync in period 4
    wait (req_period == 4 && req_index == 12);
    @(negedge clk);
    sync_countdown = 0;

    // Sink stalled from the first beat of period 10 on. Round 3 holds band 3 line 0 in slot 0,
    // and the last row of period 11 is the stage-0 row of band 3 line 8 in the same slot: every
    // bus must take the rows before it and then wait for the sink.
    begin
      int     held_row;
      longint stalled;
      bit     reached;
      held_row = 32 * 11 + 31;
      wait (beats_taken[0] > 32 * 10 * ROW_BEATS);
      @(negedge clk);
      out_stall = 1000000;
      stalled = cycle;
      do begin
        @(posedge clk);
        reached = 1'b1;
        for (int p = 0; p < 4; p++) begin
          reached &= beats_taken[p] >= held_row * ROW_BEATS;
        end
      end while (!reached && cycle < stalled + 12000);
      $display("rows up to the stage-0 row of band 3 line 8 taken %0d cycles into the stall", cycle - stalled);
      clk_wait(300);
      for (int p = 0; p < 4; p++) begin
        if (beats_taken[p] < held_row * ROW_BEATS) begin
          error($sformatf("adc%0d stopped at row %0d beat %0d before the one row that must wait for the drain", p, beats_taken[p] / ROW_BEATS, beats_taken[p] % ROW_BEATS));
        end else begin
          check(beats_taken[p] == held_row * ROW_BEATS, $sformatf("adc%0d took %0d beats of the stage-0 row of band 3 line 8 while slot 0 waited for the drain", p, beats_taken[p] - held_row * ROW_BEATS));
        end
      end
      check(out_line == 0, $sformatf("line %0d left while the sink was stalled", out_line));
      @(negedge clk);
      out_stall = 0;
    end

    // Round hand-overs, with sink stalls longer than a period in periods 14 and 17. A set
    // handed over as a row starts must leave no empty closed set behind, or the next round is
    // empty and never ends. The offsets put the row start of each slice once in the cycle of its
    // hand-over, and otherwise up to 4 cycles before it and up to 7 after.
    drain_handover(1, 9, 46, 3);
    drain_handover(2, 6, 53, 1);
    wait (req_period == 14);
    @(negedge clk);
    out_stall = int'($urandom_range(4000, 2500));
    drain_handover(4, 13, 49, 3);
    drain_handover(5, 18, 47, 0);
    wait (req_period == 17);
    @(negedge clk);
    out_stall = int'($urandom_range(4000, 2500));
    drain_handover(7, 23, 46, 2);
    finish_run();
    expect_reg(ADDR_STATUS, 16'(1 << STATUS_OVERRUN), 16'(1 << STATUS_OVERRUN), "OVERRUN after an early row_sync");
    reg_write(ADDR_STATUS, 16'h0004);
    expect_reg(ADDR_STATUS, 16'h0007, 16'h0000, "OVERRUN cleared");

    // slices and output path idle, so that a START would be taken
    polls = 0;
    do begin
      reg_read(ADDR_STATUS, value);
      polls++;
    end while (!value[STATUS_IDLE] && polls < 8);
    check(value[STATUS_IDLE], $sformatf("STATUS %h after run 2: not idle", value));
  endtask

  task automatic test_warmup();
    logic [15:0] value;
    logic [4:0]  held_index;
    int          polls;

    // row_ready held low in period 10 after the four stage-7 rows and the first stage-6 row
    @(negedge clk);
    hold_period = 10;
    hold_index = 5;
    start_run(3, 1);

    // periods 7 to 10: no output until band 3 finishes line 0
    for (int period = 7; period <= 10; period++) begin
      wait (req_period == period);
      check(out_line == 0 && out_word == 0, $sformatf("output before period %0d", period));
      reg_read(ADDR_STATUS, value);
      check(value[STATUS_RUN_ACTIVE] && !value[STATUS_IDLE], $sformatf("STATUS %h in period %0d", value, period));
    end

    // Line 0 leaves with 27 requests of the last period still owed, all of dropped rows.
    // Every slice goes idle, and a START now must not take the period counter from under the
    // request that waits for row_ready.
    wait_lines(1);
    polls = 0;
    do begin
      reg_read(ADDR_STATUS, value);
      polls++;
    end while (!value[STATUS_IDLE] && polls < 20);
    check(value[STATUS_IDLE] && value[STATUS_RUN_ACTIVE], $sformatf("STATUS %h after line 0 with requests held", value));
    check(req_period == 10 && req_index == 5, $sformatf("request %0d of period %0d taken while row_ready was low", req_index, req_period));
    check(row_valid === 1'b1, "no row request waiting while row_ready is held low");
    held_index = row_index;
    check(held_index === {3'd6, 2'd1}, $sformatf("waiting request has row_index %b", held_index));
    reg_write(ADDR_CONTROL, 16'h0001);
    reg_read(ADDR_STATUS, value);
    check(value[STATUS_START_REFUSED] && value[STATUS_RUN_ACTIVE], $sformatf("START with requests still owed: STATUS %h", value));
    check(row_valid === 1'b1 && row_index === held_index, $sformatf("row request %b %b after the refused START", row_valid, row_index));
    expect_reg(ADDR_LINE_COUNT, 16'hFFFF, 16'h0001, "LINE_COUNT after a refused START");
    reg_write(ADDR_STATUS, 16'h0002);

    // the rest of the period, then a START that is accepted
    @(negedge clk);
    hold_period = -1;
    wait (req_total == 32 * 11);
    finish_run();
    imaging_run(14, 1);
  endtask

  // Ring and TAP resets during imaging, then a core reset with rows still arriving
  task automatic test_reset_alone();
    logic [15:0]   value;
    logic [15:0]   fraction2;
    logic [15:0]   fraction3;
    int            status;
    int            first_status;
    logic [7:0]    reply_addr;
    logic [15:0]   reply_data;

    start_run(4, 1);
    wait (req_period == 1);
    fork
      begin
        // ring reset in the middle of a write
        logic [7:0] bytes [4];
        int         headers;
        reg_write(ADDR_FRACTION0 + 8'd2, 16'h0011);
        bytes = '{ {KIND_WRITE, 2'b00, NODE}, ADDR_FRACTION0 + 8'd2, 8'h00, 8'h5A };
        headers = ring_headers;
        fork
          ring_send(bytes, 4, 1'b1, status);
          begin
            wait (ring_headers != headers);
            ring_wait(2);
            ring_reset(int'($urandom_range(8, 4)));
          end
        join
        // write in the first ring cycle after the release
        node_last_header = 0;
        ring_send_now = 1'b1;
        ring_access(KIND_WRITE, ADDR_FRACTION0 + 8'd3, 16'h00A5, first_status, reply_addr, reply_data);
        if (first_status != ACCEPTED && first_status != NOT_FORWARDED) begin
          error($sformatf("write right after the ring reset answered %0d", first_status));
        end
        reg_read(ADDR_FRACTION0 + 8'd2, fraction2);
        if (fraction2[7:0] !== 8'h11 && fraction2[7:0] !== 8'h5A) begin
          error($sformatf("write cut by the ring reset left FRACTION2 at %h", fraction2));
        end
        reg_read(ADDR_FRACTION0 + 8'd3, fraction3);
        if (fraction3[7:0] !== (first_status == ACCEPTED ? 8'hA5 : fraction(4, 3))) begin
          error($sformatf("FRACTION3 is %h after a write answered %0d", fraction3, first_status));
        end
      end
      begin
        // TAP reset in the middle of a status scan
        logic [255:0] captured;
        tap_select(IR_MBIST_STATUS);
        tap_to_idle();
        tap_steps(43, 256'(3'b001));
        tap_reset(int'($urandom_range(8, 4)));
        // access from the first TCK edge after the release
        tap_steps(3, 256'(3'b000));
        expect_idcode("first scan after TAP reset", 0);
        expect_mbist_flags(1'b0, 1'b0, 1'b0, 1'b0, "after a TAP reset during imaging");
      end
    join
    expect_reg(ADDR_STATUS, 16'h0301, 16'h0001, "STATUS during imaging after the ring and TAP resets");
    finish_run();

    // core reset with rows in flight
    start_run(5, 1);
    wait (req_period == 3 && req_index == 9);
    clk_wait(int'($urandom_range(40)));
    fork
      core_reset(int'($urandom_range(60, 24)));
      begin
        clk_wait(2);
        adc_pace = PACE_SLOW;
      end
    join
    // row_sync, a held beat and a ring write in the first cycle after the release
    fork
      begin
        row_sync_direct = 1'b1;
        @(posedge clk);
        #1;
        row_sync_direct = 1'b0;
      end
      begin
        node_last_header = 0;
        ring_send_now = 1'b1;
        ring_access(KIND_WRITE, ADDR_FRACTION0 + 8'd3, 16'h0077, first_status, reply_addr, reply_data);
      end
    join
    if (first_status != ACCEPTED && first_status != REFUSED_RESET) begin
      error($sformatf("write right after the core reset answered %0d", first_status));
    end
    expect_reg(ADDR_FRACTION0 + 8'd3, 16'h00FF, first_status == ACCEPTED ? 16'h0077 : 16'h0000, "FRACTION3 after a write at the core reset release");
    expect_reg(ADDR_FRACTION0, 16'h00FF, 16'h0000, "FRACTION0 after core reset");
    expect_reg(ADDR_RUN_LINES, 16'hFFFF, 16'h0001, "RUN_LINES after core reset");
    expect_reg(ADDR_STATUS, 16'h0107, 16'h0000, "STATUS after core reset");
    fork
      begin
        while (adc_busy[0] || adc_busy[1] || adc_busy[2] || adc_busy[3]) begin
          @(posedge clk);
        end
        adc_pace = PACE_FULL;
      end
      begin
        // start while the old rows still arrive: refused, or accepted with requests held
        configure_run(6, 1);
        reg_write(ADDR_CONTROL, 16'h0001);
        reg_read(ADDR_STATUS, value);
        if (!value[STATUS_RUN_ACTIVE]) begin
          check(value[STATUS_START_REFUSED], $sformatf("START neither accepted nor refused, STATUS %h", value));
          $display("START refused while old rows arrive after the core reset");
          reg_write(ADDR_STATUS, 16'h0002);
          adc_wait_quiet();
          reg_write(ADDR_CONTROL, 16'h0001);
          reg_read(ADDR_STATUS, value);
          check(value[STATUS_RUN_ACTIVE], $sformatf("START after the quiet time not accepted, STATUS %h", value));
        end else begin
          $display("START accepted while old rows arrive after the core reset");
        end
        arm_run(6, 1);
      end
    join
    finish_run();

    // LINE_COUNT cleared by the next START, counted at the end of line 0, then cleared by a
    // core reset during line 1 and read from the first ring cycle after it
    start_run(16, 2);
    expect_reg(ADDR_LINE_COUNT, 16'hFFFF, 16'h0000, "LINE_COUNT after the START that follows a run");
    read_at_line_end(0, 2, value);
    check(value === 16'h0001, $sformatf("LINE_COUNT served two edges after the out_last handshake of line 0 reads %0d, expected 1", value));
    clk_wait(int'($urandom_range(1500, 100)));
    core_reset(int'($urandom_range(60, 24)));
    read_after_core_release(value);
    check(value === 16'h0000, $sformatf("LINE_COUNT in the first read after a core reset in mid-run reads %0d", value));
    adc_wait_quiet();
    expect_reg(ADDR_LINE_COUNT, 16'hFFFF, 16'h0000, "LINE_COUNT after the ADCs drained");
  endtask

  // Shadow of the writable registers for the reset tests
  logic [15:0] shadow_lines;
  logic [7:0]  shadow_fraction [4];

  task automatic shadow_reset();
    shadow_lines = 16'h0001;
    for (int band = 0; band < 4; band++) begin
      shadow_fraction[band] = 8'h00;
    end
  endtask

  task automatic check_shadow(input string what);
    expect_reg(ADDR_RUN_LINES, 16'hFFFF, shadow_lines, what);
    for (int band = 0; band < 4; band++) begin
      expect_reg(ADDR_FRACTION0 + 8'(band), 16'h00FF, {8'h00, shadow_fraction[band]}, what);
    end
  endtask

  // DR scan of whatever instruction the TAP holds
  task automatic tap_check_current(input string what);
    mbist_status_t status;
    tap_to_idle();
    case (tap_ir)
      IR_IDCODE:       expect_idcode(what, 0);
      IR_MBIST_STATUS: mbist_status_read(status);
      IR_MBIST_CTRL:   ;
      default:         expect_bypass(what);
    endcase
  endtask

  // Random traffic in every domain before a reset
  task automatic random_state(input bit with_core);
    int choice;
    for (int i = 0; i < int'($urandom_range(4, 1)); i++) begin
      choice = int'($urandom_range(4));
      if (choice == 0) begin
        shadow_lines = 16'($urandom_range(3, 1));
        reg_write(ADDR_RUN_LINES, shadow_lines);
      end else begin
        shadow_fraction[choice - 1] = 8'($urandom);
        reg_write(ADDR_FRACTION0 + 8'(choice - 1), {8'h00, shadow_fraction[choice - 1]});
      end
    end

    // instruction and state of the TAP; TDI stays low, so no update can select MBIST_CTRL
    case ($urandom_range(3))
      0: tap_select(IR_BYPASS);
      1: tap_select(IR_MBIST_STATUS);
      2: tap_select(IR_IDCODE);
      default: tap_select(4'b0110);
    endcase
    tap_steps(int'($urandom_range(12)), 256'($urandom));

    // imaging in progress, which the core reset that follows ends; its data is not checked
    if (with_core && $urandom_range(1) == 1) begin
      reg_write(ADDR_CONTROL, 16'h0001);
      arm_run(40, int'(shadow_lines));
      vectors_on = 1'b0;
      clk_wait(int'($urandom_range(3000, 100)));
    end
  endtask

  // A write whose transfer a reset cuts at the given offset
  localparam int CUT_CORE = 0;
  localparam int CUT_RING = 1;
  localparam int CUT_BOTH = 2;

  task automatic cut_write(input int kind, input int offset, input logic [7:0] addr, input logic [15:0] data, output int status);
    logic [7:0] bytes [4];
    int         headers;
    bytes = '{ {KIND_WRITE, 2'b00, NODE}, addr, data[15:8], data[7:0] };
    headers = ring_headers;
    fork
      ring_send(bytes, 4, 1'b1, status);
      begin
        wait (ring_headers != headers);
        if (kind == CUT_CORE) begin
          clk_wait(offset);
          core_reset(24);
        end else if (kind == CUT_RING) begin
          ring_wait(offset);
          ring_reset(4);
        end else begin
          ring_wait(offset);
          fork
            core_reset(24);
            ring_reset(4);
          join
        end
      end
    join
  endtask

  task automatic test_reset_min();
    logic [15:0] value;
    logic [15:0] observed;
    logic [7:0]  previous;
    logic [7:0]  written;
    int          status;
    int          register;
    shadow_reset();

    // each reset alone and all together, from a random state
    for (int combination = 0; combination < 4; combination++) begin
      random_state(combination == 0 || combination == 3);
      case (combination)
        0: core_reset(24);
        1: ring_reset(4);
        2: tap_reset(4);
        default: begin
          fork
            core_reset(24);
            ring_reset(4);
            tap_reset(4);
          join
        end
      endcase
      $display("minimum reset combination %0d applied at cycle %0d", combination, cycle);
      if (combination == 0 || combination == 3) begin
        shadow_reset();
      end
      node_last_header = 0;
      tap_idle(3);
      check_shadow($sformatf("registers after reset combination %0d", combination));
      if (combination == 2 || combination == 3) begin
        expect_idcode("IDCODE after TAP reset", 0);
      end else begin
        tap_check_current("TAP across a reset of another domain");
      end
      if (combination == 0 || combination == 3) begin
        expect_reg(ADDR_STATUS, 16'h0107, 16'h0000, "STATUS after core reset");
        expect_reg(ADDR_LATENCY, 16'hFFFF, 16'h0000, "LATENCY after core reset");
        expect_reg(ADDR_LINE_COUNT, 16'hFFFF, 16'h0000, "LINE_COUNT after core reset");
        adc_wait_quiet();
      end
    end

    // a write transfer cut by a minimum-length core reset in each clk cycle of it
    for (int offset = 0; offset < 72; offset++) begin
      register = offset % 4;
      value = 16'($urandom_range(255, 1));
      cut_write(CUT_CORE, offset, ADDR_FRACTION0 + 8'(register), value, status);
      clk_wait(40);
      shadow_reset();
      if (status != ACCEPTED && status != REFUSED_RESET) begin
        error($sformatf("write at core reset offset %0d answered %0d", offset, status));
      end
      reg_read(ADDR_FRACTION0 + 8'(register), observed);

      // a reset before the last byte arrived comes before the write, which must land after it;
      // a later one may also find the write done and clear it
      if (status == ACCEPTED && (offset + 1) * clk_period < 4 * RING_PERIOD) begin
        check(observed[7:0] === value[7:0], $sformatf("write accepted before a core reset at clk offset %0d left %h, sent %h", offset, observed, value));
      end else if (status == ACCEPTED) begin
        check(observed[7:0] === value[7:0] || observed[7:0] === 8'h00, $sformatf("write accepted around a core reset at clk offset %0d left %h, sent %h", offset, observed, value));
      end else begin
        check(observed[7:0] === 8'h00, $sformatf("write refused in a core reset at clk offset %0d left %h", offset, observed));
      end
      shadow_fraction[register] = observed[7:0];
    end

    // the same with a ring reset, alone and with the core reset, in each ring cycle:
    // the write lands as sent or not at all
    for (int kind = CUT_RING; kind <= CUT_BOTH; kind++) begin
      for (int offset = 0; offset < 18; offset++) begin
        register = offset % 4;
        written = 8'($urandom_range(255, 1));
        previous = kind == CUT_BOTH ? 8'h00 : shadow_fraction[register];
        cut_write(kind, offset, ADDR_FRACTION0 + 8'(register), {8'h00, written}, status);
        node_last_header = 0;
        clk_wait(40);
        if (status != ACCEPTED && status != NOT_FORWARDED) begin
          error($sformatf("write cut by reset kind %0d at ring offset %0d answered %0d", kind, offset, status));
        end
        if (kind == CUT_BOTH) begin
          shadow_reset();
        end
        reg_read(ADDR_FRACTION0 + 8'(register), value);
        if (value[7:0] !== previous && !(status == ACCEPTED && value[7:0] === written)) begin
          error($sformatf("write of %h cut by reset kind %0d at ring offset %0d (answer %0d) left %h, was %h", written, kind, offset, status, value, previous));
        end
        shadow_fraction[register] = value[7:0];
      end
    end

    adc_wait_quiet();
    imaging_run(7, 1);
  endtask

  task automatic test_ring();
    logic [15:0] value;
    logic [7:0]  bytes [4];
    int          status;
    logic [7:0]  reply_addr;
    logic [15:0] reply_data;

    // reset values; the first answer after the ring reset is checked by the monitor
    expect_reg(ADDR_ID, 16'hFFFF, ID_VALUE, "ID");
    expect_reg(ADDR_CONTROL, 16'hFFFF, 16'h0000, "CONTROL");
    expect_reg(ADDR_STATUS, 16'h03F7, 16'h0200, "STATUS after reset");
    expect_reg(ADDR_RUN_LINES, 16'hFFFF, 16'h0001, "RUN_LINES after reset");
    for (int band = 0; band < 4; band++) begin
      expect_reg(ADDR_FRACTION0 + 8'(band), 16'h00FF, 16'h0000, "FRACTION after reset");
    end
    expect_reg(ADDR_LATENCY, 16'hFFFF, 16'h0000, "LATENCY after reset");
    expect_reg(ADDR_LINE_COUNT, 16'hFFFF, 16'h0000, "LINE_COUNT after reset");
    expect_reg(8'hFF, 16'hFFFF, 16'h0000, "unmapped register FF");

    // read and write back
    reg_write(ADDR_RUN_LINES, 16'hA5C3);
    reg_write(ADDR_FRACTION0 + 8'd1, 16'h0080);
    reg_write(8'h0A, 16'hFFFF);
    reg_write(ADDR_ID, 16'h0000);
    reg_write(ADDR_LINE_COUNT, 16'hFFFF);
    expect_reg(ADDR_RUN_LINES, 16'hFFFF, 16'hA5C3, "RUN_LINES written");
    expect_reg(ADDR_FRACTION0 + 8'd1, 16'h00FF, 16'h0080, "FRACTION1 written");
    expect_reg(8'h0A, 16'hFFFF, 16'h0000, "unmapped register written");
    expect_reg(ADDR_ID, 16'hFFFF, ID_VALUE, "ID after a write");
    expect_reg(ADDR_LINE_COUNT, 16'hFFFF, 16'h0000, "LINE_COUNT after a write");

    // core-only reset: registers back to reset values, ring side unaffected
    core_reset(30);
    expect_reg(ADDR_FRACTION0 + 8'd1, 16'h00FF, 16'h0000, "FRACTION1 after a core-only reset");
    expect_reg(ADDR_RUN_LINES, 16'hFFFF, 16'h0001, "RUN_LINES after a core-only reset");

    // ring-only reset: registers keep their values
    reg_write(ADDR_FRACTION0 + 8'd2, 16'h00C4);
    ring_reset(6);
    node_last_header = 0;
    expect_reg(ADDR_FRACTION0 + 8'd2, 16'h00FF, 16'h00C4, "FRACTION2 after a ring-only reset");

    // ring reset while an accepted read waits for the core's acknowledge, from the cycle after
    // its last byte: whatever the core did with it, the first answer is the one after a ring reset
    for (int offset = 5; offset <= 7; offset++) begin
      int headers;
      int tries;
      bytes = '{ {KIND_READ, 2'b00, NODE}, ADDR_ID, 8'h00, 8'h00 };
      headers = ring_headers;
      fork
        ring_send(bytes, 4, 1'b1, status);
        begin
          wait (ring_headers != headers);
          ring_wait(offset);
          ring_reset(4);
        end
      join
      check(status == ACCEPTED, $sformatf("read cut by a ring reset at offset %0d answered %0d", offset, status));
      node_last_header = 0;
      tries = 0;
      do begin
        ring_access(KIND_READ, ADDR_RUN_LINES, 16'h0000, status, reply_addr, reply_data);
        tries++;
      end while (retry(status) && tries < 12);
      check(status == ACCEPTED && reply_addr === 8'hFF && reply_data === 16'h0000, $sformatf("first read after a ring reset in a read handshake (offset %0d) answered %0d with %h %h", offset, status, reply_addr, reply_data));
    end

    // accesses during a core reset are refused and have no effect
    core_reset_assert();
    clk_wait(40);
    reg_write_status(ADDR_FRACTION0 + 8'd2, 16'h0033, status);
    check(status == REFUSED_RESET, $sformatf("write during core reset answered %0d", status));
    ring_access(KIND_READ, ADDR_ID, 16'h1234, status, reply_addr, reply_data);
    check(status == REFUSED_RESET, $sformatf("read during core reset answered %0d", status));
    reg_write_status(ADDR_RUN_LINES, 16'h0002, status);
    check(status == REFUSED_RESET, $sformatf("second write during core reset answered %0d", status));
    core_reset_release();
    clk_wait(10);
    expect_reg(ADDR_FRACTION0 + 8'd2, 16'h00FF, 16'h0000, "FRACTION2 after writes refused in reset");
    expect_reg(ADDR_RUN_LINES, 16'hFFFF, 16'h0001, "RUN_LINES after writes refused in reset");

    // back to back: the second write is refused as busy
    bytes = '{ {KIND_WRITE, 2'b00, NODE}, ADDR_FRACTION0, 8'h00, 8'h3C };
    ring_send(bytes, 4, 1'b1, status);
    check(status == ACCEPTED, $sformatf("first of two writes answered %0d", status));
    bytes = '{ {KIND_WRITE, 2'b00, NODE}, ADDR_FRACTION0 + 8'd1, 8'h00, 8'h4D };
    ring_send(bytes, 4, 1'b0, status);
    check(status == REFUSED_BUSY, $sformatf("second write close behind answered %0d", status));
    expect_reg(ADDR_FRACTION0, 16'h00FF, 16'h003C, "first of two close writes");
    expect_reg(ADDR_FRACTION0 + 8'd1, 16'h00FF, 16'h0000, "second of two close writes");

    // the same with no gap at all: the fifth byte is the next header
    begin
      logic [7:0] pair [8];
      int         second;
      pair = '{ {KIND_WRITE, 2'b00, NODE}, ADDR_FRACTION0 + 8'd2, 8'h00, 8'h5E, {KIND_WRITE, 2'b00, NODE}, ADDR_FRACTION0 + 8'd3, 8'h00, 8'h6F };
      ring_send_pair(pair, status, second);
      check(status == ACCEPTED && second == REFUSED_BUSY, $sformatf("writes with no gap answered %0d and %0d", status, second));
    end
    expect_reg(ADDR_FRACTION0 + 8'd2, 16'h00FF, 16'h005E, "first of two writes with no gap");
    expect_reg(ADDR_FRACTION0 + 8'd3, 16'h00FF, 16'h0000, "second of two writes with no gap");

    // a core reset right after the answer, before the last byte: the write lands after the reset
    begin
      int headers;
      bytes = '{ {KIND_WRITE, 2'b00, NODE}, ADDR_FRACTION0 + 8'd3, 8'h00, 8'h99 };
      headers = ring_headers;
      fork
        ring_send(bytes, 4, 1'b1, status);
        begin
          wait (ring_headers != headers);
          ring_wait(2);
          core_reset(30);
        end
      join
    end
    check(status == ACCEPTED, $sformatf("write before a core reset answered %0d", status));
    clk_wait(20);
    expect_reg(ADDR_FRACTION0 + 8'd3, 16'h00FF, 16'h0099, "write accepted just before a core reset");
    expect_reg(ADDR_FRACTION0, 16'h00FF, 16'h0000, "FRACTION0 reset by the same core reset");

    // packets that are not ours, or not for us to answer, pass unchanged
    ring_wait(16);
    bytes = '{ {KIND_WRITE, 2'b00, 4'h2}, ADDR_FRACTION0, 8'h00, 8'h11 };
    ring_send(bytes, 4, 1'b0, status);
    bytes = '{ {KIND_EMPTY, 2'b00, NODE}, ADDR_FRACTION0, 8'h00, 8'h22 };
    ring_send(bytes, 4, 1'b0, status);
    bytes = '{ {KIND_RESERVED, 2'b00, NODE}, ADDR_FRACTION0, 8'h00, 8'h33 };
    ring_send(bytes, 4, 1'b0, status);
    bytes = '{ {KIND_WRITE, 2'b01, NODE}, ADDR_FRACTION0, 8'h00, 8'h44 };
    ring_send(bytes, 4, 1'b0, status);
    bytes = '{ {KIND_WRITE, 2'b11, NODE}, ADDR_FRACTION0, 8'h00, 8'h55 };
    ring_send(bytes, 4, 1'b0, status);
    bytes = '{ {KIND_READ, 2'b10, NODE}, ADDR_ID, 8'h00, 8'h66 };
    ring_send(bytes, 4, 1'b0, status);
    for (int length = 1; length < 4; length++) begin
      ring_wait(20);
      bytes = '{ {KIND_WRITE, 2'b00, NODE}, ADDR_FRACTION0, 8'h00, 8'h77 };
      ring_send(bytes, length, 1'b0, status);
    end
    expect_reg(ADDR_FRACTION0, 16'h00FF, 16'h0000, "FRACTION0 after foreign and short packets");

    // START with N = 0 is refused; W1C clears the flag
    reg_write(ADDR_RUN_LINES, 16'h0000);
    reg_write(ADDR_CONTROL, 16'h0001);
    expect_reg(ADDR_STATUS, 16'h0007, 16'h0002, "START with no lines");
    reg_write(ADDR_STATUS, 16'h0000);
    expect_reg(ADDR_STATUS, 16'h0007, 16'h0002, "START_REFUSED after writing 0");
    reg_write(ADDR_STATUS, 16'h0002);
    expect_reg(ADDR_STATUS, 16'h0207, 16'h0200, "START_REFUSED cleared");
    expect_reg(ADDR_CONTROL, 16'hFFFF, 16'h0000, "CONTROL reads 0");

    // row_sync outside a run is ignored
    @(negedge clk);
    row_sync_direct = 1'b1;
    @(negedge clk);
    row_sync_direct = 1'b0;
    clk_wait(200);
    expect_reg(ADDR_STATUS, 16'h0007, 16'h0000, "STATUS after a row_sync outside a run");

    // test mode: the clock mux puts the ring node on clk, so a byte sampled at one clk edge
    // comes out at the next
    begin
      logic [7:0] sent [2];
      bit         sent_valid [2];
      @(negedge clk);
      test_mode = 1'b1;
      clk_wait(4);
      sent_valid = '{1'b0, 1'b0};
      for (int i = 0; i <= 25; i++) begin
        @(posedge clk);
        if (sent_valid[1] && (ring_out_valid !== 1'b1 || ring_out_data !== sent[1])) begin
          error($sformatf("test mode: ring byte %h came out as %b %h", sent[1], ring_out_valid, ring_out_data));
        end
        #(DRIVE_DELAY);
        sent[1] = sent[0];
        sent_valid[1] = sent_valid[0];
        sent_valid[0] = i < 24;
        sent[0] = i % 4 == 0 ? {KIND_WRITE, 2'b00, 4'h5} : 8'($urandom);
        ring_in_valid = sent_valid[0];
        ring_in_data = sent[0];
      end
      @(negedge clk);
      test_mode = 1'b0;
      ring_reset(4);
      node_last_header = 0;
      expect_reg(ADDR_ID, 16'hFFFF, ID_VALUE, "ID after test mode");
    end
  endtask

  task automatic test_mbist_imaging();
    logic [15:0]   value;
    mbist_status_t mbist;

    start_run(8, 1);
    wait (req_period == 3);
    mbist_request(1'b1, 10'd1, 12);
    expect_mbist_flags(1'b0, 1'b0, 1'b1, 1'b0, "MBIST requested during imaging");
    expect_reg(ADDR_STATUS, 16'h0101, 16'h0001, "STATUS after a refused MBIST request");

    // configuration of the next run, written while this one runs
    configure_run(9, 1);

    // START while the last line leaves is refused
    wait (out_line == 0 && out_word > 200);
    reg_write(ADDR_CONTROL, 16'h0001);
    reg_read(ADDR_STATUS, value);
    check(out_line == 0, "line left before the refused START was checked");
    check(value[STATUS_START_REFUSED] && value[STATUS_RUN_ACTIVE], $sformatf("START during the last line: STATUS %h", value));
    reg_write(ADDR_STATUS, 16'h0002);
    wait_lines(1);

    // START right after out_last is accepted
    check(req_total == 32 * 11, $sformatf("run 8 made %0d row requests", req_total));
    $display("run 8: 1 lines checked, cycle %0d", cycle);
    reg_write(ADDR_CONTROL, 16'h0001);
    reg_read(ADDR_STATUS, value);
    check(value[STATUS_RUN_ACTIVE] && !value[STATUS_START_REFUSED], $sformatf("START after out_last: STATUS %h", value));
    expect_reg(ADDR_LATENCY, 16'hFFFF, 16'h0000, "LATENCY cleared by START");
    expect_reg(ADDR_LINE_COUNT, 16'hFFFF, 16'h0000, "LINE_COUNT cleared by START");
    arm_run(9, 1);

    // sink stalled before the last words: the slices are drained, the output path is not empty
    wait (out_line == 0 && out_word >= 2040);
    @(negedge clk);
    out_stall = 1000;
    expect_reg(ADDR_STATUS, 16'h0301, 16'h0001, "STATUS with the last words of a line held by the sink");
    read_at_line_end(0, 0, value);
    check(value === 16'h0000, $sformatf("LINE_COUNT served at the out_last handshake of line 0 reads %0d, expected 0", value));
    finish_run();

    // MBIST, with a START refused while it runs
    begin
      longint started;
      started = cycle;
      mbist_request(1'b1, 10'd1, 12);
      reg_write(ADDR_CONTROL, 16'h0001);
      expect_reg(ADDR_STATUS, 16'h0103, 16'h0102, "START during MBIST");
      reg_write(ADDR_STATUS, 16'h0002);
      mbist_wait(1, started, 1'b0, mbist);
      check(mbist.fail === '0, $sformatf("MBIST after imaging failed macros %b", mbist.fail));
    end
    expect_reg(ADDR_LINE_COUNT, 16'hFFFF, 16'h0001, "LINE_COUNT after a march and a refused START");

    adc_wait_quiet();
    march_in_discard();

    // imaging after the march, with buses 1 and 3 a few cycles behind 0 and 2 on every row
    adc_wait_quiet();
    adc_skew = '{6'd0, 6'd12, 6'd0, 6'd12};
    imaging_run(10, 1);
    adc_skew = '{default: 6'd0};
  endtask

  // Start pulse and busy of a march of one pass
  localparam int MARCH_REFUSAL = 1 + 10240 + 6;

  // A march taken while the partitions discard the rows that the ADCs still send after a core
  // reset. Every bus is refused at the same edges, from the start pulse to the end of busy,
  // and the discard goes on afterwards.
  task automatic march_in_discard();
    mbist_status_t mbist;
    longint        started;
    longint        fall [4];
    longint        rise [4];

    start_run(10, 1);
    wait (req_period == 2 && req_index == 8);
    fork
      core_reset(24);
      begin
        clk_wait(2);
        adc_pace = PACE_SLOW;
      end
    join
    for (int p = 0; p < 4; p++) begin
      fall[p] = -1;
      rise[p] = -1;
    end

    // beats held during the march are not missed discards
    mbist_expected = 1'b1;
    started = cycle;
    fork
      begin
        mbist_request(1'b1, 10'd1, 12);
        mbist_wait(1, started, 1'b0, mbist);
      end
      begin
        bit all_risen;
        do begin
          @(posedge clk);
        end while (!(adc_ready[0] && adc_ready[1] && adc_ready[2] && adc_ready[3]) && cycle < started + 50);
        check(cycle < started + 50, "no bus discards after the core reset");
        do begin
          @(posedge clk);
          all_risen = 1'b1;
          for (int p = 0; p < 4; p++) begin
            if (fall[p] < 0 && adc_ready[p] === 1'b0) begin
              fall[p] = cycle;
              check(adc_busy[p], $sformatf("adc%0d ran out of rows before the march", p));
            end else if (fall[p] >= 0 && rise[p] < 0 && adc_ready[p] === 1'b1) begin
              rise[p] = cycle;
            end
            all_risen &= rise[p] >= 0;
          end
          if (row_valid === 1'b1 || out_valid === 1'b1) begin
            error("row_valid or out_valid high during the discard");
          end
        end while (!all_risen && cycle < started + 40000);
      end
    join
    check(mbist.fail === '0, $sformatf("MBIST during the discard failed macros %b", mbist.fail));
    for (int p = 0; p < 4; p++) begin
      check(fall[p] == fall[0] && rise[p] == rise[0], $sformatf("adc%0d_ready refused from cycle %0d to %0d, adc0_ready from %0d to %0d", p, fall[p], rise[p], fall[0], rise[0]));
      check(rise[p] - fall[p] == MARCH_REFUSAL, $sformatf("adc%0d_ready low for %0d cycles around a march of one pass, expected %0d", p, rise[p] - fall[p], MARCH_REFUSAL));
    end
    adc_wait_quiet();
    adc_pace = PACE_FULL;
  endtask

  task automatic test_mbist_reset();
    mbist_status_t mbist;
    logic [15:0]   value;
    longint        started;

    mbist_run(1, mbist);
    check(mbist.fail === '0, "MBIST failed");

    // TAP reset alone: no march, results kept
    tap_reset(4);
    tap_idle(4);
    clk_wait(300);
    expect_reg(ADDR_STATUS, 16'h0100, 16'h0000, "MBIST_BUSY after TAP reset");
    expect_mbist_flags(1'b1, 1'b0, 1'b0, 1'b1, "after a TAP reset following MBIST");
    expect_reg(ADDR_STATUS, 16'h0100, 16'h0000, "MBIST_BUSY after the status scan");

    // core reset alone: no march, results cleared
    core_reset(24);
    tap_idle(8);
    clk_wait(300);
    expect_reg(ADDR_STATUS, 16'h0100, 16'h0000, "MBIST_BUSY after core reset");
    expect_mbist_flags(1'b0, 1'b0, 1'b0, 1'b0, "after a core reset following MBIST");

    // request raised while a march runs and left high with TCK stopped across a core reset;
    // one idle TCK edge lets the request rise, and the acknowledge needs two more to be seen
    started = cycle;
    mbist_request(1'b1, 10'd1, 12);
    expect_mbist_flags(1'b0, 1'b1, 1'b0, 1'b1, "march running");
    mbist_request(1'b1, 10'd1, 1);
    clk_wait(20);
    core_reset(30);
    clk_wait(400);
    for (int i = 0; i < 4; i++) begin
      expect_reg(ADDR_STATUS, 16'h0100, 16'h0000, "MBIST_BUSY with a stale request after core reset");
    end
    tap_idle(10);
    expect_mbist_flags(1'b0, 1'b0, 1'b1, 1'b0, "stale request after core reset");
    expect_reg(ADDR_STATUS, 16'h0100, 16'h0000, "MBIST_BUSY after the stale request was seen");

    // request raised during a core reset, TCK stopped until after the release
    core_reset_assert();
    clk_wait(10);
    mbist_request(1'b1, 10'd1, 1);
    clk_wait(30);
    core_reset_release();
    clk_wait(400);
    expect_reg(ADDR_STATUS, 16'h0100, 16'h0000, "MBIST_BUSY with a request from the core reset");
    tap_idle(10);
    expect_mbist_flags(1'b0, 1'b0, 1'b1, 1'b0, "request raised during core reset");

    // a march keeps running through a TAP reset
    started = cycle;
    mbist_request(1'b1, 10'd1, 12);
    clk_wait(2000);
    tap_reset(5);
    tap_idle(4);
    expect_idcode("IDCODE after a TAP reset during MBIST", 0);
    mbist_wait(1, started, 1'b0, mbist);
    check(mbist.fail === '0, "MBIST across a TAP reset failed");

    // The same in test mode, where the core reset comes straight from its pin: every slice is idle
    // and the synchronizer holds real samples from the second edge after the release, yet the
    // request from the reset must still be refused. The ring node runs on clk here, so only the
    // TAP reads the outcome until functional mode is back.
    @(negedge clk);
    test_mode = 1'b1;
    clk_wait(4);
    core_reset_assert();
    clk_wait(10);
    mbist_request(1'b1, 10'd1, 1);
    clk_wait(30);
    core_reset_release();
    clk_wait(400);
    tap_idle(10);
    expect_mbist_flags(1'b0, 1'b0, 1'b1, 1'b0, "request raised during a core reset in test mode");
    @(negedge clk);
    test_mode = 1'b0;
    ring_reset(4);
    node_last_header = 0;
    expect_reg(ADDR_STATUS, 16'h0100, 16'h0000, "MBIST_BUSY after a request from a core reset in test mode");
  endtask

  task automatic test_framing();
    logic [15:0] value;

    // misplaced first beat: slice 1, period 5, band 1 stage 5, first at beat 17
    @(negedge clk);
    misplace_slice = 1;
    misplace_period = 5;
    misplace_index = 9;
    misplace_beat = 17;
    start_run(11, 1);
    wait (req_period == 6);
    clk_wait(400);
    expect_reg(ADDR_STATUS, 16'h00F0, 16'h0020, "FRAME_ERROR after a misplaced adc_first");
    finish_run();
    expect_reg(ADDR_STATUS, 16'h00F0, 16'h0020, "FRAME_ERROR after the run");

    // START clears the flag; a core reset in the middle of rows
    start_run(12, 1);
    expect_reg(ADDR_STATUS, 16'h00F0, 16'h0000, "FRAME_ERROR after START");
    wait (req_period == 2 && req_index == 6);
    clk_wait(int'($urandom_range(60, 20)));
    core_reset(int'($urandom_range(40, 24)));
    expect_reg(ADDR_STATUS, 16'h00F7, 16'h0000, "STATUS after a core reset in mid-row");
    adc_wait_quiet();
    imaging_run(13, 1);
    expect_reg(ADDR_STATUS, 16'h00F0, 16'h0000, "FRAME_ERROR after the run following the reset");
  endtask

  task automatic test_tap();
    mbist_status_t mbist;
    longint        started;
    real           requested_ns;
    real           busy_ns;
    logic [15:0]   value;

    // IDCODE from reset, with no IR scan, and with a pause
    expect_idcode("IDCODE after reset", 0);
    expect_idcode("IDCODE with a pause", 13);
    tap_shift_ir(IR_IDCODE);
    expect_idcode("IDCODE selected", 0);

    // BYPASS for its code and for unused codes
    for (int code = 0; code < 16; code++) begin
      if (4'(code) == IR_IDCODE || 4'(code) == IR_MBIST_CTRL || 4'(code) == IR_MBIST_STATUS) begin
        continue;
      end
      tap_shift_ir(4'(code));
      expect_bypass($sformatf("BYPASS with IR %b", 4'(code)));
    end

    // IR scan with a pause, from BYPASS back to IDCODE
    tap_shift_ir(IR_IDCODE, 2);
    expect_idcode("IDCODE selected by an IR scan with a pause", 0);

    // Test-Logic-Reset through TMS selects IDCODE
    tap_logic_reset();
    expect_idcode("IDCODE after TMS reset", 0);

    // start bit clear does nothing, zero passes are refused
    mbist_request(1'b0, 10'd2, 12);
    expect_mbist_flags(1'b0, 1'b0, 1'b0, 1'b0, "MBIST_CTRL with start clear");
    expect_reg(ADDR_STATUS, 16'h0100, 16'h0000, "MBIST_BUSY after start clear");
    mbist_request(1'b1, 10'd0, 12);
    expect_mbist_flags(1'b0, 1'b0, 1'b1, 1'b0, "MBIST with zero passes");

    // two passes over every macro, a request refused while it runs
    started = cycle;
    requested_ns = $realtime;
    mbist_request(1'b1, 10'd2, 12);
    reg_read(ADDR_STATUS, value);
    busy_ns = $realtime;
    check(value[STATUS_MBIST_BUSY], $sformatf("MBIST_BUSY clear after a request of two passes, STATUS %h", value));
    expect_mbist_flags(1'b0, 1'b1, 1'b0, 1'b1, "MBIST of two passes running");
    mbist_request(1'b1, 10'd1, 12);
    expect_mbist_flags(1'b0, 1'b1, 1'b1, 1'b0, "request while MBIST runs");
    mbist_wait(2, started, 1'b1, mbist);
    check(mbist.fail === '0, $sformatf("MBIST of two passes failed macros %b", mbist.fail));
    $display("MBIST results: fail %b", mbist.fail);

    // The power window opens once STATUS has shown the march running, and closes where its
    // 20,480 operations could end at the earliest, so that it holds the march alone.
    $display("FIGURE mbist_start_ns %0d", int'($ceil(busy_ns)));
    $display("FIGURE mbist_end_ns %0d", int'($floor(requested_ns + 2 * 10240 * clk_period)));

    // Update-DR of MBIST_CTRL straight from Capture-DR, which loaded 0, starts nothing
    tap_select(IR_MBIST_CTRL);
    tap_to_idle();
    tap_steps(5, 256'(5'b01101));
    tap_idle(12);
    expect_mbist_flags(1'b1, 1'b0, 1'b1, 1'b0, "Update-DR of MBIST_CTRL with no shift");
    expect_reg(ADDR_STATUS, 16'h0100, 16'h0000, "MBIST_BUSY after an Update-DR with no shift");

    test_mode_resets();
  endtask

  // The pin is released between edges. In test mode every bus discards from the next edge,
  // while in functional mode the synchronizers hold the reset for two more.
  task automatic check_core_release(input string what);
    core_reset(24);
    for (int edge_number = 1; edge_number <= 2; edge_number++) begin
      @(posedge clk);
      #(DRIVE_DELAY);
      for (int p = 0; p < 4; p++) begin
        check(adc_ready[p] === test_mode, $sformatf("%s: adc%0d_ready %b at edge %0d after the core reset", what, p, adc_ready[p], edge_number));
      end
    end
  endtask

  // Reset synchronizers pass their pins straight through in test mode
  task automatic test_mode_resets();
    logic [7:0] header;

    check_core_release("functional mode");
    reg_write(ADDR_RUN_LINES, 16'h0005);

    @(negedge clk);
    test_mode = 1'b1;
    clk_wait(4);
    check_core_release("test mode");

    // TAP from the first TCK edge after its reset
    tap_reset(4);
    expect_idcode("IDCODE right after a TAP reset in test mode", 0);

    // ring node on clk, forwarding from the first edge after its reset
    @(negedge clk);
    ring_rst_n = 1'b0;
    clk_wait(4);
    #(DRIVE_DELAY);
    header = {KIND_WRITE, 2'b00, 4'h5};
    ring_rst_n = 1'b1;
    ring_in_valid = 1'b1;
    ring_in_data = header;
    @(posedge clk);
    #(DRIVE_DELAY);
    ring_in_valid = 1'b0;
    check(ring_out_valid === 1'b1 && ring_out_data === header, $sformatf("test mode: byte %h after the ring reset came out as %b %h", header, ring_out_valid, ring_out_data));

    // back in functional mode the node starts from its own reset
    @(negedge clk);
    test_mode = 1'b0;
    ring_reset(4);
    node_last_header = 0;
    expect_reg(ADDR_ID, 16'hFFFF, ID_VALUE, "ID after test mode");
    expect_reg(ADDR_RUN_LINES, 16'hFFFF, 16'h0001, "RUN_LINES after a core reset in test mode");
    expect_idcode("IDCODE after test mode", 0);
  endtask

  // Macro index and address of each fault in the plusarg: PATH:ADDR:BIT:VALUE separated by commas, or *
  task automatic test_mbist_fault();
    string             spec;
    string             item;
    int                start;
    int                colon;
    int                index;
    int                address;
    int                bit_index;
    int                value;
    int                unit;
    int                bank;
    logic [MACROS-1:0] expected;
    int                expected_addr [MACROS];
    mbist_status_t     mbist;

    expected = '0;
    if (!$value$plusargs("sram_fault=%s", spec)) begin
      error("mbist_fault needs +sram_fault=PATH:ADDR:BIT:VALUE");
      return;
    end
    start = 0;
    for (int i = 0; i <= spec.len(); i++) begin
      if (i == spec.len() || spec[i] == ",") begin
        item = spec.substr(start, i - 1);
        start = i + 1;
        colon = -1;
        for (int k = 0; k < item.len(); k++) begin
          if (colon < 0 && item[k] == ":") begin
            colon = k;
          end
        end
        // every macro, each with the fault its index selects
        if (item == "*") begin
          for (int m = 0; m < MACROS; m++) begin
            expected[m] = 1'b1;
            expected_addr[m] = (217 * m + 1023) % 1024;
            fault_armed[m] = 1'b1;
            fault_address[m] = expected_addr[m];
            fault_bit[m] = (7 * m + 3) % 64;
            fault_value[m] = m % 2;
          end
          continue;
        end
        index = -1;
        if ($sscanf(item, "u_slice%d.u_sram%d:%d:%d:%d", unit, bank, address, bit_index, value) == 5) begin
          index = 4 * unit + bank;
        end else if ($sscanf(item, "u_realign_buffer.u_realign%d:%d:%d:%d", unit, address, bit_index, value) == 4) begin
          index = 16 + unit;
        end
        if (index < 0 || index >= MACROS || colon < 0) begin
          error($sformatf("no macro index for fault %s", item));
          return;
        end
        expected[index] = 1'b1;
        expected_addr[index] = address;
        fault_armed[index] = 1'b1;
        fault_address[index] = address;
        fault_bit[index] = bit_index;
        fault_value[index] = value;
      end
    end

    mbist_run(1, mbist);
    $display("MBIST fail %b, expected %b", mbist.fail, expected);
    check(mbist.fail === expected, $sformatf("MBIST fail %b, expected exactly %b", mbist.fail, expected));
    for (int m = 0; m < MACROS; m++) begin
      if (expected[m]) begin
        check(mbist.fail_addr[10*m +: 10] === 10'(expected_addr[m]), $sformatf("macro %0d first failing address %0d, expected %0d", m, mbist.fail_addr[10*m +: 10], expected_addr[m]));
      end
    end

    // A line imaged through the same macros. Each stuck cell must show in exactly the words that
    // the accumulator map and the realignment half map put on its address, and nowhere else.
    faults_on = 1'b1;
    faulty_words = 0;
    imaging_run(15, 1);
    faults_on = 1'b0;
    $display("%0d output words carry a stuck cell", faulty_words);
    check(faulty_words > 0, "no output word carries a stuck cell, so the line tests no address map");
  endtask

  // ---------------------------------------------------------------------------
  // Main sequence

  initial begin
    clk = 1'b0;
    ring_clk = 1'b0;
    tap_tck = 1'b0;
    tap_tms = 1'b1;
    tap_tdi = 1'b0;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    tap_trst_n = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    row_ready = 1'b1;
    out_ready = 1'b1;
    out_ready_next = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    adc_pace = PACE_FULL;
    errors = 0;
    cycle = 0;
    ring_cycle = 0;
    activity = 0;
    node_last_header = 0;
    core_release_cycle = 0;
    tap_state = TLR;
    tap_hold = 0;
    tap_ir = IR_IDCODE;
    tap_ir_shift = IR_CAPTURE;

    clk_period = 9.523;
    void'($value$plusargs("period_ns=%f", clk_period));
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    ring_phase = RING_PERIOD * $urandom_range(99) / 100.0;
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period);

    fork
      forever begin
        #(clk_period / 2.0);
        clk = ~clk;
      end
      begin
        #(ring_phase);
        forever begin
          #(RING_PERIOD / 2.0);
          ring_clk = ~ring_clk;
        end
      end
    join_none

    // Power-on reset of every domain, applied twice. A reset synchronizer that powers up low
    // gives no falling edge, and a register on a gated clock would then keep its power-up
    // value through the first reset; the second one reaches every register as in silicon.
    // The design's own assertions are held off until the first reset has acted: behind a
    // synchronizer that powers up low, a partition's registers keep their random start values
    // up to the first clock edge, where the assertions would judge them.
    $assertoff;
    for (int pass = 0; pass < 2; pass++) begin
      #1;
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
      tap_trst_n = 1'b0;
      powered_up = pass == 1;
      tap_steps(6, '1);
      clk_wait(30);
      $asserton;
      ring_wait(6);
      rst_n = 1'b1;
      ring_rst_n = 1'b1;
      tap_trst_n = 1'b1;
      tap_hold = 2;
      tap_steps(5, 256'(5'b01111));
      ring_wait(8);
    end

    if (!(test_name inside {"workload", "bursty", "warmup", "reset_alone", "reset_min", "ring", "mbist_imaging", "mbist_reset", "framing", "tap", "mbist_fault"})) begin
      error($sformatf("unknown test %s", test_name));
      finish_bench();
    end
    tests_go = 1'b1;
    wait (tests_done);

    // nothing may follow the last run
    clk_wait(500);
    finish_bench();
  end

  // One process per test, so that each stays a routine of its own in the simulator
  initial begin
    wait (tests_go);
    if (test_name == "workload") begin
      test_workload();
      tests_done = 1'b1;
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "bursty") begin
      test_bursty();
      tests_done = 1'b1;
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "warmup") begin
      test_warmup();
      tests_done = 1'b1;
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "reset_alone") begin
      test_reset_alone();
      tests_done = 1'b1;
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "reset_min") begin
      test_reset_min();
      tests_done = 1'b1;
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "ring") begin
      test_ring();
      tests_done = 1'b1;
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "mbist_imaging") begin
      test_mbist_imaging();
      tests_done = 1'b1;
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "mbist_reset") begin
      test_mbist_reset();
      tests_done = 1'b1;
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "framing") begin
      test_framing();
      tests_done = 1'b1;
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "tap") begin
      test_tap();
      tests_done = 1'b1;
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "mbist_fault") begin
      test_mbist_fault();
      tests_done = 1'b1;
    end
  end

  // Watchdog, about three times the longest run of each test
  initial begin
    real limit_us;
    #1;
    case (test_name)
      "ring":          limit_us = 300.0;
      "mbist_fault":   limit_us = 1000.0;
      "warmup", "tap": limit_us = 800.0;
      "mbist_reset":   limit_us = 1000.0;
      "workload":      limit_us = 1200.0;
      "bursty":        limit_us = 2100.0;
      "framing":       limit_us = 1500.0;
      "mbist_imaging": limit_us = 2400.0;
      default:         limit_us = 1800.0;
    endcase
    #(limit_us * 1000.0);
    error("watchdog: test did not finish");
    finish_bench();
  end

endmodule
