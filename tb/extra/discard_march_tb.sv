`timescale 1ns/1ps

// A march accepted in the discard after a core reset, with ADC bus 0 paused inside a row
module discard_march_tb;
  import surcoat_tdi_tb_pkg::*;

  // Registers
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_RUN_LINES = 8'h03;
  localparam logic [7:0] ADDR_FRACTION0 = 8'h04;
  localparam logic [7:0] ADDR_LINE_COUNT = 8'h09;

  localparam int STATUS_RUN_ACTIVE = 0;
  localparam int STATUS_START_REFUSED = 1;
  localparam int STATUS_OVERRUN = 2;
  localparam int STATUS_MBIST_BUSY = 8;
  localparam int STATUS_IDLE = 9;

  // Ring packets for node 3
  localparam logic [7:0] HEADER_WRITE = 8'h43;
  localparam logic [7:0] HEADER_READ = 8'h83;
  localparam logic [1:0] ACCEPTED = 2'b01;

  // TAP
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;
  localparam int         MBIST_STATUS_BITS = 213;
  localparam int         PASSES = 1;

  // Clocks. The two halves of clk differ by 1 ps so that its period is exactly 8.695 ns.
  localparam real CLK_HIGH = 4.348;
  localparam real CLK_LOW = 4.347;
  localparam real CLK_PERIOD = CLK_HIGH + CLK_LOW;
  localparam real RING_PERIOD = 40.0;
  localparam real RING_PHASE = 13.0;
  localparam real TCK_PERIOD = 50.0;
  localparam real DRIVE_DELAY = 1.0;
  localparam real SAMPLE_DELAY = 0.1;
  localparam real WATCHDOG_NS = 3.0e6;

  // Runs
  localparam int RUN_LINES = 3;
  localparam int LAST_PERIOD = RUN_LINES + 9;
  localparam int RUN_REQUESTS = 32 * (RUN_LINES + 10);
  localparam int LINE_WORDS = 2048;
  localparam int ROW_BEATS = 64;
  localparam int OLD_RUN = 1;
  localparam int NEW_RUN = 2;

  // The old run stops at the end of period 2, where the row_sync of period 3 is held back. Bus 0
  // lags the other buses by its beat spacing, so they have sent every row by the time it stops
  // after beat 4 of row 30, which leaves it owing the rest of that row and row 31.
  localparam int HELD_PERIOD = 3;
  localparam int PAUSE_PERIOD = 2;
  localparam int PAUSE_ROW = 30;
  localparam int PAUSE_BEAT = 4;
  localparam int PAUSE_CYCLES = 64;
  localparam int SLOW_SPACING = 2;

  // Reset and march
  localparam int  RESET_AFTER_PAUSE = 2;
  localparam int  RESET_CYCLES = 24;
  localparam real RESET_PHASE = 3.0;
  localparam int  REQUEST_CYCLES = 50;
  localparam int  MARCH_READY_LOW = 1 + 10240 * PASSES + 6;
  localparam int  QUIET_CYCLES = 128;
  localparam int  QUIET_MARGIN = 8;

  // The request rises on the fourth TCK edge after Pause-DR is left
  localparam real TAP_PAUSE_LEAD = 3.5 * TCK_PERIOD;

  // Clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tap_tck = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic tap_trst_n = 1'b1;

  initial begin
    forever begin
      #(CLK_LOW);
      clk = 1'b1;
      #(CLK_HIGH);
      clk = 1'b0;
    end
  end

  initial begin
    #(RING_PHASE);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  // Design ports
  logic        adc_valid [4];
  logic        adc_ready [4];
  logic        adc_first [4];
  logic [95:0] adc_data [4];
  logic        row_sync = 1'b0;
  logic        row_valid;
  logic        row_ready = 1'b1;
  logic [4:0]  row_index;
  logic        out_valid;
  logic        out_ready = 1'b1;
  logic [63:0] out_data;
  logic        out_first;
  logic        out_last;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = 8'h00;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        tap_tms = 1'b1;
  logic        tap_tdi = 1'b0;
  logic        tap_tdo;
  logic [23:0] scan_out;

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
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (24'd0),
    .scan_out       (scan_out)
  );

  // Partition ports that mark the end of each discard
  logic slice_desc_ready [4];

  assign slice_desc_ready[0] = dut.u_slice0.desc_ready;
  assign slice_desc_ready[1] = dut.u_slice1.desc_ready;
  assign slice_desc_ready[2] = dut.u_slice2.desc_ready;
  assign slice_desc_ready[3] = dut.u_slice3.desc_ready;

  // Reporting
  int errors = 0;
  int edges = 0;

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
    $display("ERROR %0.3f ns, edge %0d: %s", $realtime, edges, message);
    if (errors >= 30) begin
      finish_bench();
    end
  endtask

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      error(message);
    end
  endtask

  initial begin
    #(WATCHDOG_NS);
    error("watchdog: the bench did not finish");
    finish_bench();
  end

  // Column ADCs
  logic     adc_push = 1'b0;
  row_tag_t adc_tag;
  row_tag_t adc_row [4];
  int       adc_beat [4];
  int       adc_owed [4];
  int       adc_gap [4];
  bit       pause_taken = 1'b0;

  function automatic int row_number(input row_tag_t tag);
    return 4 * (7 - int'(tag.stage)) + int'(tag.band);
  endfunction

  function automatic bit pause_row(input row_tag_t tag);
    return int'(tag.run) == OLD_RUN && int'(tag.period) == PAUSE_PERIOD && row_number(tag) == PAUSE_ROW;
  endfunction

  function automatic logic [95:0] beat_data(input int slice, input row_tag_t tag, input int index);
    logic [95:0] data;
    for (int k = 0; k < 8; k++) begin
      data[12*k +: 12] = pixel(int'(tag.run), int'(tag.period), int'(tag.band), int'(tag.stage), 512 * slice + 8 * index + k);
    end
    return data;
  endfunction

  // A gap inside a row counts only cycles with adc_ready high, as the interface bounds it, so an
  // ADC may sit in one gap across a core reset and a whole march. Rows follow each other at once.
  for (genvar p = 0; p < 4; p++) begin : g_adc
    row_tag_t    rows [$];
    int          beat = 0;
    int          gap = 0;
    logic        valid_next = 1'b0;
    logic        first_next = 1'b0;
    logic [95:0] data_next = '0;

    initial begin
      adc_valid[p] = 1'b0;
      adc_first[p] = 1'b0;
      adc_data[p] = '0;
      adc_owed[p] = 0;
      adc_gap[p] = 0;
      adc_beat[p] = 0;
      adc_row[p] = '0;
    end

    always @(posedge clk) begin
      // the cycle that ended at this edge
      if (adc_valid[p] && adc_ready[p]) begin
        beat++;
        if (beat == ROW_BEATS) begin
          void'(rows.pop_front());
          beat = 0;
          gap = 0;
        end else if (p == 0 && pause_row(rows[0]) && beat == PAUSE_BEAT + 1) begin
          gap = PAUSE_CYCLES;
          pause_taken = 1'b1;
        end else begin
          gap = (p == 0 && int'(rows[0].run) == OLD_RUN) ? SLOW_SPACING : 0;
        end
      end else if (!adc_valid[p] && adc_ready[p] && gap > 0) begin
        gap--;
      end

      if (adc_push) begin
        rows.push_back(adc_tag);
      end

      // offer, or hold a beat that was not taken; the bus carries noise while idle
      if (!(adc_valid[p] && !adc_ready[p])) begin
        if (rows.size() > 0 && gap == 0) begin
          valid_next = 1'b1;
          first_next = beat == 0;
          data_next = beat_data(p, rows[0], beat);
        end else begin
          valid_next = 1'b0;
          first_next = 1'($urandom);
          data_next = {$urandom, $urandom, $urandom};
        end
      end
      adc_owed[p] = ROW_BEATS * rows.size() - beat;
      adc_gap[p] = gap;

      #(DRIVE_DELAY);
      adc_valid[p] = valid_next;
      adc_first[p] = first_next;
      adc_data[p] = data_next;
      if (rows.size() > 0) begin
        adc_row[p] = rows[0];
      end
      adc_beat[p] = beat;
    end
  end

  // Run state
  int  run_number = 0;
  bit  run_armed = 1'b0;
  int  held_period = -1;
  int  request_period;
  int  request_index;
  int  requests;
  int  syncs_sent;
  bit  sync_due = 1'b0;
  int  out_words;
  int  beats [4];
  int  starts_taken = 0;
  bit  powered_up = 1'b0;

  // Discard and march, per bus
  int  march_edge = -1;
  int  marches_taken = 0;
  int  gap_at_march = -1;
  int  beat_at_march = -1;
  int  quiet [4];
  int  low_length [4];
  int  low_start [4];
  bit  ready_back [4];
  int  march_low [4];
  int  ready_back_edge [4];
  bit  discard_over [4];
  bit  discard_long [4];
  int  settle_edge [4];
  int  settle_quiet [4];
  int  old_beats_after_march [4];
  int  last_old_edge [4];
  bit  old_reported [4];

  // Monitors read the values from before the edge, as the design's registers do
  bit      row_waiting = 1'b0;
  logic    [4:0] row_waiting_index;

  always @(posedge clk) begin
    logic [4:0]  expected;
    logic [63:0] word;
    row_tag_t    tag;
    bit          sync_next;
    bit          current;
    int          line;
    int          index;

    edges++;
    adc_push <= 1'b0;
    sync_next = 1'b0;

    // row requests
    if (row_waiting && rst_n && (row_valid !== 1'b1 || row_index !== row_waiting_index)) begin
      error($sformatf("row request %b withdrawn or changed to %b before it was taken", row_waiting_index, row_index));
    end
    row_waiting = rst_n && row_valid && !row_ready;
    row_waiting_index = row_index;

    if (powered_up && rst_n && row_valid && (!run_armed || requests >= RUN_REQUESTS)) begin
      error($sformatf("row_valid high outside a run, row_index %b", row_index));
    end else if (powered_up && rst_n && row_valid && row_ready) begin
      expected = {3'(7 - request_index / 4), 2'(request_index % 4)};
      check(syncs_sent > request_period, $sformatf("request of period %0d before its row_sync", request_period));
      check(row_index === expected, $sformatf("period %0d request %0d: row_index %b, expected %b", request_period, request_index, row_index, expected));
      tag.run = 8'(run_number);
      tag.period = 8'(request_period);
      tag.band = expected[1:0];
      tag.stage = expected[4:2];
      tag.first_beat = 6'd0;
      adc_tag <= tag;
      adc_push <= 1'b1;
      requests++;
      request_index++;
      if (request_index == 32) begin
        request_index = 0;
        request_period++;
        sync_next = request_period <= LAST_PERIOD && (held_period < 0 || request_period < held_period);
      end
    end

    // output words
    if (powered_up && rst_n && out_valid && out_ready) begin
      if (!run_armed || out_words >= RUN_LINES * LINE_WORDS) begin
        error($sformatf("output word %h outside a run", out_data));
      end else begin
        line = out_words / LINE_WORDS;
        index = out_words % LINE_WORDS;
        word = expected_word(run_number, line, index);
        if (out_data !== word) begin
          error($sformatf("run %0d line %0d word %0d: out_data %h, expected %h", run_number, line, index, out_data, word));
        end
        if (out_first !== (index == 0) || out_last !== (index == LINE_WORDS - 1)) begin
          error($sformatf("run %0d line %0d word %0d: out_first %b out_last %b", run_number, line, index, out_first, out_last));
        end
        out_words++;
      end
    end

    // beats, quiet time and adc_ready on each bus
    for (int p = 0; p < 4; p++) begin
      if (!rst_n || !powered_up) begin
        quiet[p] = 0;
        low_length[p] = 0;
        discard_over[p] = 1'b0;
        discard_long[p] = 1'b0;
        continue;
      end

      if (adc_valid[p] && adc_ready[p]) begin
        current = run_armed && int'(adc_row[p].run) == run_number;
        if (current) begin
          beats[p]++;
        end else if (discard_over[p]) begin
          if (!old_reported[p]) begin
            error($sformatf("bus %0d: beat %0d of row %0d of period %0d of run %0d, requested before the core reset, taken after the discard ended",
                            p, adc_beat[p], row_number(adc_row[p]), adc_row[p].period, adc_row[p].run));
          end
          old_reported[p] = 1'b1;
        end else if (march_edge >= 0) begin
          old_beats_after_march[p]++;
          last_old_edge[p] = edges;
        end
      end

      // desc_ready rises at the edge at which adc_ready falls, so the quiet run is taken before this cycle
      if (!discard_over[p] && slice_desc_ready[p] === 1'b1) begin
        discard_over[p] = 1'b1;
        settle_edge[p] = edges;
        settle_quiet[p] = quiet[p];
        check(quiet[p] >= QUIET_CYCLES, $sformatf("bus %0d: discard ended after %0d cycles with adc_ready high and adc_valid low, expected %0d",
                                                  p, quiet[p], QUIET_CYCLES));
      end

      if (adc_ready[p] && !adc_valid[p]) begin
        quiet[p]++;
      end else begin
        quiet[p] = 0;
      end

      if (!adc_ready[p]) begin
        if (low_length[p] == 0) begin
          low_start[p] = edges;
        end
        low_length[p]++;
      end else if (low_length[p] > 0) begin
        if (march_edge >= 0 && low_start[p] > march_edge && !ready_back[p]) begin
          ready_back[p] = 1'b1;
          march_low[p] = low_length[p];
          ready_back_edge[p] = edges;
        end
        low_length[p] = 0;
      end

      if (!discard_over[p] && !discard_long[p] && quiet[p] > QUIET_CYCLES + QUIET_MARGIN) begin
        error($sformatf("bus %0d: still discarding after %0d quiet cycles", p, quiet[p]));
        discard_long[p] = 1'b1;
      end
    end

    // decisions, read just after the edge
    #(SAMPLE_DELAY);
    if (dut.run_start) begin
      starts_taken++;
    end
    if (dut.engine_start) begin
      marches_taken++;
      march_edge = edges;
      gap_at_march = adc_gap[0];
      beat_at_march = adc_beat[0];
    end

    // drives
    #(DRIVE_DELAY - SAMPLE_DELAY);
    if (sync_due) begin
      sync_next = 1'b1;
      sync_due = 1'b0;
    end
    if (sync_next) begin
      syncs_sent++;
    end
    row_sync = sync_next;
  end

  // Ring
  logic [7:0] ring_heard [$];
  realtime    next_header_edge = 0.0;

  function automatic realtime ring_edge_after(input realtime moment);
    return RING_PHASE + RING_PERIOD * ($floor((moment - RING_PHASE) / RING_PERIOD) + 1.0);
  endfunction

  always @(posedge ring_clk) begin
    if (ring_out_valid) begin
      ring_heard.push_back(ring_out_data);
    end
  end

  // One packet, its header driven just after the first ring edge allowed. Headers stay 16 ring
  // cycles apart, so that none is refused as busy.
  task automatic ring_packet(input logic [7:0] header, input logic [7:0] address, input logic [15:0] data,
                             output logic [7:0] answer [4]);
    logic [7:0] bytes [4];
    realtime    drive_edge;

    drive_edge = ring_edge_after(($realtime > next_header_edge ? $realtime : next_header_edge) - 0.01);
    while ($realtime < drive_edge - 0.01) begin
      @(posedge ring_clk);
    end
    next_header_edge = drive_edge + 16 * RING_PERIOD;

    bytes = '{header, address, data[15:8], data[7:0]};
    ring_heard.delete();
    for (int i = 0; i < 4; i++) begin
      #(DRIVE_DELAY);
      ring_in_valid = 1'b1;
      ring_in_data = bytes[i];
      @(posedge ring_clk);
    end
    #(DRIVE_DELAY);
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    repeat (2) @(posedge ring_clk);

    answer = '{default: 8'hXX};
    if (ring_heard.size() != 4) begin
      error($sformatf("%0d ring bytes forwarded for a packet of 4", ring_heard.size()));
      return;
    end
    for (int i = 0; i < 4; i++) begin
      answer[i] = ring_heard[i];
    end
    check(answer[0] === {header[7:6], ACCEPTED, header[3:0]}, $sformatf("ring header %h answered %h", header, answer[0]));
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [15:0] data);
    logic [7:0] answer [4];
    ring_packet(HEADER_WRITE, address, data, answer);
  endtask

  // The second read packet carries the answer to the first
  task automatic reg_read(input logic [7:0] address, output logic [15:0] data);
    logic [7:0] answer [4];
    ring_packet(HEADER_READ, address, 16'h0000, answer);
    ring_packet(HEADER_READ, address, 16'h0000, answer);
    check(answer[1] === address, $sformatf("read of register %h answered for register %h", address, answer[1]));
    data = {answer[2], answer[3]};
  endtask

  // TAP, clocked only during a command. TDO is sampled just before the rising edge.
  task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    tap_tms = tms;
    tap_tdi = tdi;
    #(TCK_PERIOD / 2.0);
    tdo = tap_tdo;
    tap_tck = 1'b1;
    #(TCK_PERIOD / 2.0);
    tap_tck = 1'b0;
  endtask

  task automatic tap_idle(input int count);
    logic tdo;
    repeat (count) begin
      tap_step(1'b0, 1'b0, tdo);
    end
  endtask

  // IR scan from Run-Test/Idle back to Run-Test/Idle
  task automatic tap_ir_scan(input logic [3:0] code);
    logic [3:0] captured;
    logic       tdo;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], captured[i]);
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    check(captured === IR_CAPTURE, $sformatf("IR captured %b", captured));
  endtask

  // DR scan from Run-Test/Idle back to Run-Test/Idle
  task automatic tap_dr_scan(input int length, input logic [255:0] data_in, output logic [255:0] data_out);
    logic tdo;
    data_out = '0;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], data_out[i]);
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // DR scan from Run-Test/Idle that stops in Pause-DR, so that its Update-DR can be placed later
  task automatic tap_dr_to_pause(input int length, input logic [255:0] data_in);
    logic tdo;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], tdo);
    end
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // Pause-DR, Exit2-DR, Update-DR, Run-Test/Idle
  task automatic tap_update_from_pause();
    logic tdo;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic mbist_status_read(output logic [255:0] status);
    tap_ir_scan(IR_MBIST_STATUS);
    tap_idle(3);
    tap_dr_scan(MBIST_STATUS_BITS, '0, status);
  endtask

  // Runs
  task automatic arm_run(input int number, input int held);
    @(negedge clk);
    run_number = number;
    held_period = held;
    request_period = 0;
    request_index = 0;
    requests = 0;
    syncs_sent = 0;
    out_words = 0;
    for (int p = 0; p < 4; p++) begin
      beats[p] = 0;
    end
    run_armed = 1'b1;
    sync_due = 1'b1;
  endtask

  task automatic start_run(input int number, input int held);
    logic [15:0] status;
    int          taken;
    taken = starts_taken;
    reg_write(ADDR_RUN_LINES, 16'(RUN_LINES));
    for (int band = 0; band < 4; band++) begin
      reg_write(ADDR_FRACTION0 + 8'(band), {8'h00, fraction(number, band)});
    end
    reg_write(ADDR_CONTROL, 16'h0001);
    reg_read(ADDR_STATUS, status);
    check(status[STATUS_RUN_ACTIVE] && !status[STATUS_START_REFUSED],
          $sformatf("START of run %0d not accepted, STATUS %h", number, status));
    check(starts_taken == taken + 1, $sformatf("%0d STARTs taken for run %0d", starts_taken - taken, number));
    arm_run(number, held);
  endtask

  // STATUS polled until every bit under mask equals value
  task automatic poll_status(input logic [15:0] mask, input logic [15:0] value, output logic [15:0] status);
    for (int polls = 0; polls < 40; polls++) begin
      reg_read(ADDR_STATUS, status);
      if ((status & mask) === (value & mask)) begin
        return;
      end
    end
    error($sformatf("STATUS reads %h, waited for %h under mask %h", status, value, mask));
  endtask

  function automatic bit adc_idle();
    return adc_owed[0] == 0 && adc_owed[1] == 0 && adc_owed[2] == 0 && adc_owed[3] == 0;
  endfunction

  // Main sequence
  initial begin
    logic         tdo;
    logic [15:0]  status;
    logic [15:0]  value;
    logic [255:0] mbist_status;
    int           limit;
    int           pause_edge;
    int           release_edge;
    realtime      release_time;
    bit           all_back;
    bit           all_over;

    $display("clk period %0.3f ns, march of %0d pass, adc_ready low for %0d cycles expected", CLK_PERIOD, PASSES, MARCH_READY_LOW);

    // Power-on reset twice. A register on a gated clock behind a reset synchronizer that powers
    // up low sees no falling reset edge the first time. The design's assertions wait for the
    // first reset, since partition registers hold random start values until then.
    $assertoff;
    for (int pass = 0; pass < 2; pass++) begin
      #1;
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
      tap_trst_n = 1'b0;
      repeat (6) begin
        tap_step(1'b1, 1'b0, tdo);
      end
      repeat (30) @(posedge clk);
      $asserton;
      repeat (6) @(posedge ring_clk);
      @(negedge clk);
      powered_up = pass == 1;
      rst_n = 1'b1;
      ring_rst_n = 1'b1;
      tap_trst_n = 1'b1;
      repeat (5) begin
        tap_step(1'b1, 1'b0, tdo);
      end
      repeat (8) @(posedge ring_clk);
    end

    // MBIST_CTRL shifted in ahead and parked in Pause-DR, TCK stopped
    repeat (200) @(posedge clk);
    tap_idle(2);
    tap_ir_scan(IR_MBIST_CTRL);
    tap_dr_to_pause(11, 256'({1'b1, 10'(PASSES)}));

    // Old run up to the pause of bus 0
    start_run(OLD_RUN, HELD_PERIOD);
    limit = edges + 60000;
    while (!pause_taken && edges < limit) begin
      @(posedge clk);
    end
    if (!pause_taken) begin
      error($sformatf("bus 0 never reached beat %0d of row %0d of period %0d", PAUSE_BEAT, PAUSE_ROW, PAUSE_PERIOD));
      finish_bench();
    end
    pause_edge = edges;
    repeat (RESET_AFTER_PAUSE) @(posedge clk);
    #(RESET_PHASE);
    $display("pause: bus 0 stopped after beat %0d of row %0d of period %0d at edge %0d, owing %0d beats, buses 1 to 3 owing %0d, %0d and %0d",
             PAUSE_BEAT, PAUSE_ROW, PAUSE_PERIOD, pause_edge, adc_owed[0], adc_owed[1], adc_owed[2], adc_owed[3]);
    check(adc_owed[0] > ROW_BEATS - PAUSE_BEAT - 1, $sformatf("bus 0 owes %0d beats, not the rest of its row and another row", adc_owed[0]));
    check(adc_gap[0] > 0 && adc_beat[0] == PAUSE_BEAT + 1, $sformatf("bus 0 not in its gap before beat %0d", PAUSE_BEAT + 1));
    for (int p = 1; p < 4; p++) begin
      check(adc_owed[p] == 0, $sformatf("bus %0d owes %0d beats at the reset", p, adc_owed[p]));
    end
    check(row_valid === 1'b0 && requests == 32 * HELD_PERIOD, $sformatf("%0d requests made, row_valid %b at the reset", requests, row_valid));

    // Core reset at its minimum length, released between edges
    rst_n = 1'b0;
    run_armed = 1'b0;
    held_period = -1;
    repeat (RESET_CYCLES) @(posedge clk);
    #(RESET_PHASE);
    rst_n = 1'b1;
    release_time = $realtime;
    release_edge = edges;
    $display("reset: rst_n low for %0d clk edges, released %0.3f ns after edge %0d", RESET_CYCLES, RESET_PHASE, release_edge);

    // STATUS read before the march is decided, and the march request placed REQUEST_CYCLES after
    // the release. The read is carried out about 45 cycles after the release.
    fork
      begin
        #(release_time + 3.0 * RING_PERIOD - $realtime);
        reg_read(ADDR_STATUS, status);
        $display("reset: STATUS %h read in the discard", status);
        check(status[STATUS_IDLE] && !status[STATUS_MBIST_BUSY] && !status[STATUS_RUN_ACTIVE] && status[7:4] == 4'h0,
              $sformatf("STATUS reads %h in the discard, before the march", status));
      end
      begin
        #(release_time + REQUEST_CYCLES * CLK_PERIOD - TAP_PAUSE_LEAD - $realtime);
        tap_update_from_pause();
        tap_idle(12);
      end
    join

    limit = edges + 200;
    while (march_edge < 0 && edges < limit) begin
      @(posedge clk);
    end
    if (march_edge < 0) begin
      error("the march was not accepted in the discard");
      finish_bench();
    end
    $display("march: decided at edge %0d, %0d edges after the release, bus 0 at beat %0d with %0d of its %0d gap cycles left",
             march_edge, march_edge - release_edge, beat_at_march, gap_at_march, PAUSE_CYCLES);
    check(gap_at_march > 0 && beat_at_march == PAUSE_BEAT + 1, "bus 0 left its gap before the march");

    // adc_ready low for the march on every bus, then high
    limit = march_edge + MARCH_READY_LOW + 2000;
    all_back = 1'b0;
    while (!all_back && edges < limit) begin
      @(posedge clk);
      all_back = ready_back[0] && ready_back[1] && ready_back[2] && ready_back[3];
    end
    for (int p = 0; p < 4; p++) begin
      if (!ready_back[p]) begin
        error($sformatf("bus %0d: adc_ready still low %0d cycles after the march started, expected high after %0d",
                        p, edges - march_edge, MARCH_READY_LOW));
      end else begin
        $display("bus %0d: adc_ready low for %0d cycles from edge %0d, high again at edge %0d", p, march_low[p], low_start[p], ready_back_edge[p]);
        check(march_low[p] == MARCH_READY_LOW, $sformatf("bus %0d: adc_ready low for %0d cycles in the march, expected %0d", p, march_low[p], MARCH_READY_LOW));
      end
    end

    // MBIST_STATUS while the discard goes on
    mbist_status_read(mbist_status);
    $display("march: MBIST_STATUS done %b busy %b refused %b accepted %b, fail flags %h",
             mbist_status[0], mbist_status[1], mbist_status[2], mbist_status[3], mbist_status[22:4]);
    check(mbist_status[3:0] === 4'b1001 && mbist_status[212:4] === '0, "MBIST_STATUS does not show a march accepted, done and passed");
    check(marches_taken == 1, $sformatf("%0d marches started", marches_taken));

    // old rows discarded, then the quiet time
    limit = edges + 4000;
    all_over = 1'b0;
    while (!(all_over && adc_idle()) && edges < limit) begin
      @(posedge clk);
      all_over = discard_over[0] && discard_over[1] && discard_over[2] && discard_over[3];
    end
    for (int p = 0; p < 4; p++) begin
      if (adc_owed[p] != 0) begin
        error($sformatf("bus %0d still owes %0d beats of rows requested before the core reset", p, adc_owed[p]));
      end
      if (!discard_over[p]) begin
        error($sformatf("bus %0d: discard not over by edge %0d", p, edges));
      end else if (ready_back[p]) begin
        $display("bus %0d: discard ended %0d cycles after the march, with %0d old beats taken after it%s and %0d quiet cycles at the end",
                 p, settle_edge[p] - ready_back_edge[p], old_beats_after_march[p],
                 old_beats_after_march[p] > 0 ? $sformatf(" (the last at edge %0d)", last_old_edge[p]) : "", settle_quiet[p]);
      end
    end
    check(old_beats_after_march[0] == ROW_BEATS - PAUSE_BEAT - 1 + ROW_BEATS,
          $sformatf("bus 0 sent %0d old beats after the march", old_beats_after_march[0]));

    reg_read(ADDR_STATUS, status);
    check(status[STATUS_IDLE] && !status[STATUS_RUN_ACTIVE] && !status[STATUS_MBIST_BUSY] && status[7:4] == 4'h0,
          $sformatf("STATUS reads %h after the discard", status));

    // New run
    start_run(NEW_RUN, -1);
    limit = edges + 80000;
    while (out_words < RUN_LINES * LINE_WORDS && edges < limit) begin
      @(posedge clk);
    end
    check(out_words == RUN_LINES * LINE_WORDS, $sformatf("run %0d: %0d words by edge %0d", run_number, out_words, edges));
    poll_status(16'h0201, 16'h0200, status);
    limit = edges + 2000;
    while (!adc_idle() && edges < limit) begin
      @(posedge clk);
    end
    check(requests == RUN_REQUESTS, $sformatf("run %0d made %0d row requests", run_number, requests));
    for (int p = 0; p < 4; p++) begin
      check(beats[p] == ROW_BEATS * RUN_REQUESTS, $sformatf("run %0d: bus %0d took %0d beats", run_number, p, beats[p]));
    end
    check(status[7:4] == 4'h0 && !status[STATUS_OVERRUN] && !status[STATUS_START_REFUSED],
          $sformatf("STATUS reads %h after run %0d", status, run_number));
    reg_read(ADDR_LINE_COUNT, value);
    check(value === 16'(RUN_LINES), $sformatf("LINE_COUNT reads %0d after run %0d", value, run_number));
    $display("run %0d: %0d lines, %0d words checked, FRAME_ERROR %b, ended at edge %0d", run_number, RUN_LINES, out_words, status[7:4], edges);
    finish_bench();
  end

endmodule
