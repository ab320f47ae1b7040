`timescale 1ns/1ps

// START and march requests decided in the edges after the last row request of a run
module start_after_run_tb;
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

  // Ring packets for node 3
  localparam logic [7:0] HEADER_WRITE = 8'h43;
  localparam logic [7:0] HEADER_READ = 8'h83;
  localparam logic [1:0] ACCEPTED = 2'b01;

  // TAP
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;
  localparam int         MBIST_STATUS_BITS = 213;

  // Clocks
  localparam real RING_PERIOD = 40.0;
  localparam real RING_PHASE = 13.0;
  localparam real TCK_PERIOD = 50.0;
  localparam real DRIVE_DELAY = 1.0;
  localparam real SAMPLE_DELAY = 0.1;
  localparam real WATCHDOG_NS = 8.0e6;

  // Runs
  localparam int         RUN_LINES = 1;
  localparam int         LAST_PERIOD = RUN_LINES + 9;
  localparam int         RUN_REQUESTS = 32 * (RUN_LINES + 10);
  localparam logic [4:0] LAST_ROW_INDEX = {3'd0, 2'd3};
  localparam int         LINE_WORDS = 2048;
  localparam int         ROW_BEATS = 64;
  localparam int         LAST_OFFSET = 6;

  // Latencies of the request paths as built. The node raises its request on the fifth ring edge
  // after the header is driven, the TAP on the 17th TCK edge of the MBIST_CTRL scan, and the
  // core decides a START three clk edges after the first flop of its synchronizer takes the
  // request and a march two edges after. The bench plans with these and then measures the
  // decision edge, so a change in them fails the test instead of moving it out of its window.
  localparam int  RING_REQUEST_EDGES = 5;
  localparam real TAP_REQUEST_LEAD = 16.5 * TCK_PERIOD;
  localparam int  START_DECISION_EDGES = 3;
  localparam int  MARCH_DECISION_EDGES = 2;

  // A request rises at least this far from every clk edge
  localparam real PHASE_MARGIN = 1.5;

  // Clocks and resets
  real  clk_period = 8.695;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tap_tck = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic tap_trst_n = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever begin
      #(clk_period / 2.0);
      clk = !clk;
    end
  end

  // Rising ring edges fall at RING_PHASE + n * RING_PERIOD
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

  // Column ADCs
  logic     adc_push = 1'b0;
  row_tag_t adc_tag [4];
  logic     adc_busy [4];

  for (genvar p = 0; p < 4; p++) begin : g_adc
    adc_model u_adc (
      .clk       (clk),
      .slice     (2'(p)),
      .pace      (PACE_FULL),
      .skew      (6'd0),
      .push      (adc_push),
      .push_tag  (adc_tag[p]),
      .adc_ready (adc_ready[p]),
      .adc_valid (adc_valid[p]),
      .adc_first (adc_first[p]),
      .adc_data  (adc_data[p]),
      .busy      (adc_busy[p])
    );
  end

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

  // Run state
  int  run_number = 0;
  bit  run_armed = 1'b0;
  int  request_period;
  int  request_index;
  int  requests;
  int  syncs_sent;
  bit  sync_due = 1'b0;
  int  out_words;
  int  beats [4];
  bit  hold_last = 1'b0;
  int  release_edge = -1;
  int  handshake_edge = -1;

  // Decisions as the design registers them
  bit    trial_open = 1'b0;
  string trial_label;
  int    start_decision_edge = -1;
  bit    start_decision_accepted;
  int    mbist_decision_edge = -1;
  bit    mbist_decision_accepted;
  bit    refused_before = 1'b0;
  bit    ack_before = 1'b0;
  int    starts_taken = 0;
  int    marches_taken = 0;
  int    refused_on_time = 0;

  // Edge index and time, monitors and drives on clk. Monitors read the values from before the
  // edge, as the design's registers do, and the decision registers are read just after it.
  realtime edge_time = 0.0;
  realtime edge_step = 0.0;
  bit      row_waiting = 1'b0;
  logic    [4:0] row_waiting_index;

  always @(posedge clk) begin
    logic [4:0]  expected;
    logic [63:0] word;
    row_tag_t    tag;
    bit          sync_next;

    edges++;
    edge_step = $realtime - edge_time;
    edge_time = $realtime;
    adc_push <= 1'b0;
    sync_next = 1'b0;

    // row requests
    if (row_waiting && rst_n && (row_valid !== 1'b1 || row_index !== row_waiting_index)) begin
      error($sformatf("row request %b withdrawn or changed to %b before it was taken", row_waiting_index, row_index));
    end
    row_waiting = rst_n && row_valid && !row_ready;
    row_waiting_index = row_index;

    if (rst_n && row_valid && (!run_armed || requests >= RUN_REQUESTS)) begin
      error($sformatf("row_valid high outside a run, row_index %b", row_index));
    end else if (rst_n && row_valid && row_ready) begin
      expected = {3'(7 - request_index / 4), 2'(request_index % 4)};
      check(syncs_sent > request_period, $sformatf("request of period %0d before its row_sync", request_period));
      check(row_index === expected, $sformatf("period %0d request %0d: row_index %b, expected %b", request_period, request_index, row_index, expected));
      for (int p = 0; p < 4; p++) begin
        tag.run = 8'(run_number);
        tag.period = 8'(request_period);
        tag.band = expected[1:0];
        tag.stage = expected[4:2];
        tag.first_beat = 6'd0;
        adc_tag[p] <= tag;
      end
      adc_push <= 1'b1;
      if (request_period == LAST_PERIOD && request_index == 31) begin
        handshake_edge = edges;
      end
      requests++;
      request_index++;
      if (request_index == 32) begin
        request_index = 0;
        request_period++;
        sync_next = request_period <= LAST_PERIOD;
      end
    end

    // beats and output words
    for (int p = 0; p < 4; p++) begin
      if (rst_n && adc_valid[p] && adc_ready[p]) begin
        beats[p]++;
      end
    end
    if (rst_n && out_valid && out_ready) begin
      if (!run_armed || out_words >= LINE_WORDS) begin
        error($sformatf("output word %h outside a run", out_data));
      end else begin
        word = expected_word(run_number, 0, out_words);
        if (out_data !== word) begin
          error($sformatf("run %0d word %0d: out_data %h, expected %h", run_number, out_words, out_data, word));
        end
        if (out_first !== (out_words == 0) || out_last !== (out_words == LINE_WORDS - 1)) begin
          error($sformatf("run %0d word %0d: out_first %b out_last %b", run_number, out_words, out_first, out_last));
        end
        out_words++;
      end
    end

    // decisions
    #(SAMPLE_DELAY);
    if (dut.run_start) begin
      starts_taken++;
      start_decision_edge = edges;
      start_decision_accepted = 1'b1;
    end
    if (dut.u_config_regs.start_refused && !refused_before) begin
      start_decision_edge = edges;
      start_decision_accepted = 1'b0;
    end
    refused_before = dut.u_config_regs.start_refused;
    if (dut.tap_mbist_ack && !ack_before) begin
      mbist_decision_edge = edges;
      mbist_decision_accepted = dut.mbist_accepted;
    end
    ack_before = dut.tap_mbist_ack;
    if (dut.engine_start) begin
      marches_taken++;
    end

    // Reported at once, since the design's own assertion stops the simulation an edge later
    if (trial_open && ((dut.run_start && start_decision_edge == edges) || (dut.engine_start && mbist_decision_edge == edges))) begin
      error($sformatf("%s decided at H+%0d (edge %0d) was accepted while the partitions held the last row",
                      trial_label, edges - handshake_edge, edges));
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
    row_ready = !(hold_last && run_armed && request_period == LAST_PERIOD && request_index == 31 &&
                  (release_edge < 0 || edges + 1 < release_edge));
  end

  // Clock arithmetic, valid between edges
  function automatic realtime phase_after_edge(input realtime moment);
    realtime since;
    since = moment - edge_time;
    return since - edge_step * $floor(since / edge_step);
  endfunction

  function automatic int first_edge_after(input realtime moment);
    return edges + int'($floor((moment - edge_time) / edge_step)) + 1;
  endfunction

  function automatic realtime ring_edge_after(input realtime moment);
    return RING_PHASE + RING_PERIOD * ($floor((moment - RING_PHASE) / RING_PERIOD) + 1.0);
  endfunction

  function automatic bit phase_clear(input realtime moment);
    realtime phase;
    phase = phase_after_edge(moment);
    return phase >= PHASE_MARGIN && phase <= edge_step - PHASE_MARGIN;
  endfunction

  // Ring
  logic [7:0] ring_heard [$];
  realtime    next_header_edge = 0.0;

  always @(posedge ring_clk) begin
    if (ring_out_valid) begin
      ring_heard.push_back(ring_out_data);
    end
  end

  // One packet, with its header driven just after ring edge drive_edge, or after the first edge
  // allowed when drive_edge is 0. Headers stay 16 ring cycles apart, so that none is refused as busy.
  task automatic ring_packet(input logic [7:0] header, input logic [7:0] address, input logic [15:0] data,
                             input realtime drive_edge, output logic [7:0] answer [4]);
    logic [7:0] bytes [4];
    realtime    earliest;

    earliest = ring_edge_after(($realtime > next_header_edge ? $realtime : next_header_edge) - 0.01);
    if (drive_edge == 0.0) begin
      drive_edge = earliest;
    end
    check(drive_edge >= earliest - 0.01, $sformatf("ring header planned at %0.3f ns, before %0.3f ns", drive_edge, earliest));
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
    ring_packet(HEADER_WRITE, address, data, 0.0, answer);
  endtask

  // The second read packet carries the answer to the first
  task automatic reg_read(input logic [7:0] address, output logic [15:0] data);
    logic [7:0] answer [4];
    ring_packet(HEADER_READ, address, 16'h0000, 0.0, answer);
    ring_packet(HEADER_READ, address, 16'h0000, 0.0, answer);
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

  // DR scan from Run-Test/Idle back to Run-Test/Idle, 16 TCK edges for 11 bits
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

  // Capture well after the last request, so that the status synchronizers have settled
  task automatic mbist_status_read(output logic [255:0] status);
    tap_ir_scan(IR_MBIST_STATUS);
    tap_idle(3);
    tap_dr_scan(MBIST_STATUS_BITS, '0, status);
    tap_ir_scan(IR_MBIST_CTRL);
  endtask

  // Runs
  task automatic arm_run(input int number);
    @(negedge clk);
    run_number = number;
    request_period = 0;
    request_index = 0;
    requests = 0;
    syncs_sent = 0;
    out_words = 0;
    handshake_edge = -1;
    for (int p = 0; p < 4; p++) begin
      beats[p] = 0;
    end
    run_armed = 1'b1;
    sync_due = 1'b1;
  endtask

  task automatic start_run(input int number);
    logic [15:0] status;
    reg_write(ADDR_RUN_LINES, 16'(RUN_LINES));
    for (int band = 0; band < 4; band++) begin
      reg_write(ADDR_FRACTION0 + 8'(band), {8'h00, fraction(number, band)});
    end
    reg_write(ADDR_CONTROL, 16'h0001);
    reg_read(ADDR_STATUS, status);
    check(status[STATUS_RUN_ACTIVE] && !status[STATUS_START_REFUSED],
          $sformatf("START of run %0d not accepted, STATUS %h", number, status));
    check(starts_taken == number, $sformatf("%0d STARTs taken by run %0d", starts_taken, number));
    arm_run(number);
  endtask

  task automatic wait_until_line_out();
    int limit;
    limit = edges + 40000;
    while (out_words < LINE_WORDS && edges < limit) begin
      @(posedge clk);
    end
    check(out_words == LINE_WORDS, $sformatf("run %0d: %0d words of its line by edge %0d", run_number, out_words, edges));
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

  // Every request made, every row taken on every bus, the line out and LINE_COUNT at 1
  task automatic check_run_end();
    logic [15:0] value;
    int          limit;
    limit = edges + 2000;
    while ((adc_busy[0] || adc_busy[1] || adc_busy[2] || adc_busy[3]) && edges < limit) begin
      @(posedge clk);
    end
    check(requests == RUN_REQUESTS, $sformatf("run %0d made %0d row requests", run_number, requests));
    for (int p = 0; p < 4; p++) begin
      check(beats[p] == ROW_BEATS * RUN_REQUESTS, $sformatf("run %0d: bus %0d took %0d beats", run_number, p, beats[p]));
    end
    check(out_words == LINE_WORDS, $sformatf("run %0d sent %0d words", run_number, out_words));
    reg_read(ADDR_LINE_COUNT, value);
    check(value === 16'(RUN_LINES), $sformatf("LINE_COUNT reads %0d after run %0d", value, run_number));
  endtask

  // Requests timed against the last handshake H. Each plans the edge at which the design will
  // decide, then releases row_ready so that H falls the given number of edges before it.
  task automatic start_at_offset(input int offset, output int decision_target);
    logic [7:0] answer [4];
    realtime    drive_edge;
    realtime    request_time;

    @(posedge clk);
    #(DRIVE_DELAY);
    drive_edge = ring_edge_after(($realtime > next_header_edge ? $realtime : next_header_edge) - 0.01);
    request_time = drive_edge + RING_REQUEST_EDGES * RING_PERIOD;
    while (!phase_clear(request_time)) begin
      drive_edge += RING_PERIOD;
      request_time += RING_PERIOD;
    end
    decision_target = first_edge_after(request_time) + START_DECISION_EDGES;
    release_edge = decision_target - offset;
    check(release_edge > edges + 2, $sformatf("release at edge %0d planned too late", release_edge));
    ring_packet(HEADER_WRITE, ADDR_CONTROL, 16'h0001, drive_edge, answer);
  endtask

  // The scan starts at the delay that puts the request's TCK edge mid-way between two clk edges
  task automatic mbist_at_offset(input int offset, output int decision_target);
    logic [255:0] captured;
    realtime      request_time;
    realtime      delay;

    @(posedge clk);
    #(DRIVE_DELAY);
    request_time = $realtime + TAP_REQUEST_LEAD;
    delay = edge_step / 2.0 - phase_after_edge(request_time);
    if (delay < 0.0) begin
      delay += edge_step;
    end
    request_time += delay;
    decision_target = first_edge_after(request_time) + MARCH_DECISION_EDGES;
    release_edge = decision_target - offset;
    check(release_edge > edges + 2, $sformatf("release at edge %0d planned too late", release_edge));
    #(delay);
    tap_dr_scan(11, 256'({1'b1, 10'd1}), captured);
    tap_idle(12);
  endtask

  // One run with its last request held until the line is out and the partitions are idle, then
  // a request decided at H + offset, which must be refused with the request and the run going on
  task automatic trial(input bit mbist, input int offset);
    logic [15:0]  status;
    logic [255:0] mbist_status;
    int           decision_target;
    int           decision_edge;
    bit           accepted;
    string        outcome;
    int           limit;

    hold_last = 1'b1;
    release_edge = -1;
    start_run(run_number + 1);

    // line 0 out, partitions idle, request 31 of the last period waiting
    wait_until_line_out();
    poll_status(16'h0203, 16'h0201, status);
    check(row_valid === 1'b1 && row_index === LAST_ROW_INDEX && requests == RUN_REQUESTS - 1,
          $sformatf("before the release: row_valid %b row_index %b after %0d requests", row_valid, row_index, requests));

    trial_label = mbist ? "MBIST start" : "START";
    start_decision_edge = -1;
    mbist_decision_edge = -1;
    trial_open = 1'b1;
    if (mbist) begin
      mbist_at_offset(offset, decision_target);
    end else begin
      start_at_offset(offset, decision_target);
    end
    limit = edges + 400;
    while ((mbist ? mbist_decision_edge : start_decision_edge) < 0 && edges < limit) begin
      @(posedge clk);
    end
    trial_open = 1'b0;
    decision_edge = mbist ? mbist_decision_edge : start_decision_edge;
    accepted = mbist ? mbist_decision_accepted : start_decision_accepted;

    // where the handshake and the decision fell
    if (decision_edge < 0 || handshake_edge < 0) begin
      error($sformatf("%s for H+%0d: decision at edge %0d, handshake at edge %0d", trial_label, offset, decision_edge, handshake_edge));
    end else begin
      outcome = accepted ? "accepted" : "refused";
      $display("%s decided at H+%0d: edge %0d, handshake at edge %0d, %s",
               trial_label, decision_edge - handshake_edge, decision_edge, handshake_edge, outcome);
      check(handshake_edge == release_edge, $sformatf("handshake at edge %0d, planned at %0d", handshake_edge, release_edge));
      check(decision_edge == decision_target, $sformatf("decision at edge %0d, planned at %0d", decision_edge, decision_target));
      check(decision_edge - handshake_edge == offset, $sformatf("%s meant for H+%0d decided at H+%0d", trial_label, offset, decision_edge - handshake_edge));
      if (handshake_edge == release_edge && decision_edge == decision_target && decision_edge - handshake_edge == offset && !accepted) begin
        refused_on_time++;
      end
    end
    if (accepted) begin
      repeat (4) @(posedge clk);
      finish_bench();
    end

    // the held row taken and the run ended as before
    check_run_end();
    poll_status(16'h0301, 16'h0200, status);
    check(status[STATUS_START_REFUSED] === !mbist && !status[STATUS_OVERRUN] && !status[STATUS_MBIST_BUSY],
          $sformatf("STATUS %h after the %s for H+%0d", status, trial_label, offset));
    check(marches_taken == 0, $sformatf("%0d marches started", marches_taken));
    if (mbist) begin
      mbist_status_read(mbist_status);
      check(mbist_status[3:0] === 4'b0100 && mbist_status[212:4] === '0,
            $sformatf("MBIST_STATUS done/busy/refused/accepted %b%b%b%b after the request for H+%0d",
                      mbist_status[0], mbist_status[1], mbist_status[2], mbist_status[3], offset));
    end else begin
      reg_write(ADDR_STATUS, 16'h0002);
      reg_read(ADDR_STATUS, status);
      check(!status[STATUS_START_REFUSED], $sformatf("START_REFUSED not cleared, STATUS %h", status));
    end

    @(negedge clk);
    run_armed = 1'b0;
    hold_last = 1'b0;
    release_edge = -1;
  endtask

  // Main sequence
  initial begin
    string       request;
    int          first_offset;
    int          trials;
    logic [15:0] status;
    logic        tdo;

    request = "both";
    first_offset = 1;
    void'($value$plusargs("request=%s", request));
    void'($value$plusargs("first_offset=%d", first_offset));
    if ((request != "start" && request != "mbist" && request != "both") || first_offset < 1 || first_offset > LAST_OFFSET) begin
      $display("BENCH FAIL: +request=%s +first_offset=%0d", request, first_offset);
      $finish;
    end
    $display("requests %s from H+%0d to H+%0d, clk period %0.3f ns", request, first_offset, LAST_OFFSET, clk_period);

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
      rst_n = 1'b1;
      ring_rst_n = 1'b1;
      tap_trst_n = 1'b1;
      repeat (5) begin
        tap_step(1'b1, 1'b0, tdo);
      end
      repeat (8) @(posedge ring_clk);
    end

    // ADC buses quiet for the partitions' discard time, TAP on MBIST_CTRL
    repeat (200) @(posedge clk);
    tap_idle(2);
    tap_ir_scan(IR_MBIST_CTRL);

    trials = 0;
    if (request != "mbist") begin
      for (int offset = first_offset; offset <= LAST_OFFSET; offset++) begin
        trial(1'b0, offset);
        trials++;
      end
    end
    if (request != "start") begin
      for (int offset = first_offset; offset <= LAST_OFFSET; offset++) begin
        trial(1'b1, offset);
        trials++;
      end
    end

    // a run with nothing held after the last request
    start_run(run_number + 1);
    wait_until_line_out();
    poll_status(16'h0207, 16'h0200, status);
    check_run_end();
    check(refused_on_time == trials, $sformatf("%0d of %0d requests refused at their planned edge", refused_on_time, trials));
    $display("%0d of %0d requests refused at their planned edge, %0d runs imaged", refused_on_time, trials, run_number);
    finish_bench();
  end

endmodule
