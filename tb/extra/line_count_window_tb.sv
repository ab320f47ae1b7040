`timescale 1ns/1ps

// LINE_COUNT read at each edge around the out_last handshake, on the packer and register file
module line_count_window_tb;

  localparam real CLK_PERIOD = 8.695;
  localparam logic [7:0] ADDR_LINE_COUNT = 8'h09;
  localparam int LATEST_EDGE = 4000;

  // Serve edges relative to the handshake, and request times after a clk edge, early and late
  // in the cycle
  localparam int OFFSETS [7] = '{-2, -1, 0, 1, 2, 3, 4};
  localparam real PHASES [2] = '{1.0, 7.5};

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(CLK_PERIOD / 2.0) clk = !clk;

  // Packer input, as the interpolator pipeline drives it
  logic        column_valid = 1'b0;
  logic        column_first = 1'b0;
  logic        column_last = 1'b0;
  logic [63:0] column_data = 64'd0;
  logic        advance;

  // Output bus
  logic        out_valid;
  logic        out_ready = 1'b0;
  logic [63:0] out_data;
  logic        out_first;
  logic        out_last;
  logic        line_done;
  logic        packer_empty;

  // Ring side of the register file
  logic        cfg_req = 1'b0;
  logic        cfg_ack;
  logic [15:0] cfg_rdata;
  logic        run_start;
  logic        start_pending;
  logic [15:0] run_lines;
  logic [31:0] run_fraction;

  out_packer u_out_packer (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (column_valid),
    .in_ready  (advance),
    .in_first  (column_first),
    .in_last   (column_last),
    .in_data   (column_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .out_first (out_first),
    .out_last  (out_last),
    .line_done (line_done),
    .empty     (packer_empty)
  );

  config_regs u_config_regs (
    .clk               (clk),
    .rst_n             (rst_n),
    .cfg_req           (cfg_req),
    .cfg_write         (1'b0),
    .cfg_addr          (ADDR_LINE_COUNT),
    .cfg_wdata         (16'h0000),
    .cfg_ack           (cfg_ack),
    .cfg_rdata         (cfg_rdata),
    .run_active        (1'b0),
    .overrun           (1'b0),
    .slice_frame_error (4'd0),
    .slice_idle        (4'hF),
    .output_idle       (1'b1),
    .slice_latency_max (16'd0),
    .mbist_busy        (1'b0),
    .line_done         (line_done),
    .run_start         (run_start),
    .start_pending     (start_pending),
    .run_lines         (run_lines),
    .run_fraction      (run_fraction)
  );

  int errors = 0;

  task automatic error(input string message);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
  endtask

  // Edge bookkeeping. Edge k is the k-th rising clk edge. The monitors read the values from
  // before the edge, as the registers do.
  int edges = 0;
  int handshake_edge = -1;
  int handshakes = 0;
  int serve_edge = -1;
  bit ack_seen = 1'b0;

  always @(posedge clk) begin
    edges <= edges + 1;
    if (out_valid && out_ready && out_last) begin
      handshake_edge <= edges + 1;
      handshakes <= handshakes + 1;
    end
  end

  // The register file raises its acknowledge at the edge that serves the read
  always @(negedge clk) begin
    if (cfg_ack && !ack_seen) begin
      ack_seen = 1'b1;
      serve_edge = edges;
    end
  end

  // A column into the packer, taken at the next edge with the packer ready
  task automatic push_column(input logic first, input logic last, input logic [63:0] data);
    @(negedge clk);
    column_valid = 1'b1;
    column_first = first;
    column_last = last;
    column_data = data;
    while (!advance) begin
      @(negedge clk);
    end
    @(negedge clk);
    column_valid = 1'b0;
    column_first = 1'b0;
    column_last = 1'b0;
  endtask

  // One line of two words, with the last word held at the output
  task automatic load_line(input int line);
    push_column(1'b1, 1'b0, 64'(2 * line));
    push_column(1'b0, 1'b1, 64'(2 * line + 1));
    @(negedge clk);
    if (!(out_valid && out_first)) begin
      error($sformatf("first word of line %0d not at the output", line));
    end
    out_ready = 1'b1;
    @(negedge clk);
    out_ready = 1'b0;
    if (!(out_valid && out_last)) begin
      error($sformatf("last word of line %0d not at the output", line));
    end
  endtask

  // The line's last word is taken at edge E and the read is served at edge S = E + offset. The
  // request rises between edges S - 3 and S - 2, so the synchronizer's first flop takes it at
  // S - 2. Both edges are measured and checked against their targets.
  task automatic window_trial(input int line, input int offset, input real phase, input int lines_before);
    int    handshake_target;
    int    serve_target;
    bit    request_raised;
    bit    ready_raised;
    bit    ready_lowered;
    int    measured;
    int    expected;
    string place;

    load_line(line);
    handshake_target = edges + 10;
    serve_target = handshake_target + offset;
    request_raised = 1'b0;
    ready_raised = 1'b0;
    ready_lowered = 1'b0;
    ack_seen = 1'b0;
    serve_edge = -1;

    while (!(request_raised && ready_lowered)) begin
      @(posedge clk);
      #(phase);
      if (edges == serve_target - 3 && !request_raised) begin
        cfg_req = 1'b1;
        request_raised = 1'b1;
      end
      if (edges == handshake_target - 1 && !ready_raised) begin
        out_ready = 1'b1;
        ready_raised = 1'b1;
      end else if (ready_raised && !ready_lowered) begin
        out_ready = 1'b0;
        ready_lowered = 1'b1;
      end
    end

    // four-phase handshake back to rest
    wait (ack_seen);
    @(negedge clk);
    cfg_req = 1'b0;
    wait (!cfg_ack);
    repeat (2) @(negedge clk);

    if (handshake_edge != handshake_target) begin
      error($sformatf("line %0d: out_last taken at edge %0d, placed at %0d", line, handshake_edge, handshake_target));
    end
    if (serve_edge != serve_target) begin
      error($sformatf("line %0d: read served at edge %0d, placed at %0d", line, serve_edge, serve_target));
    end
    measured = serve_edge - handshake_edge;
    place = measured < 0 ? $sformatf("E%0d", measured) : $sformatf("E+%0d", measured);
    expected = measured >= 2 ? lines_before + 1 : lines_before;
    $display("line %0d: read served at %s, request %0.1f ns after an edge, LINE_COUNT %0d, expected %0d",
             line, place, phase, cfg_rdata, expected);
    if (cfg_rdata !== 16'(expected)) begin
      error($sformatf("LINE_COUNT served at %s of the out_last handshake E of line %0d reads %0d, expected %0d",
                      place, line, cfg_rdata, expected));
    end
  endtask

  initial begin
    int line;

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    line = 0;
    foreach (PHASES[p]) begin
      foreach (OFFSETS[i]) begin
        window_trial(line, OFFSETS[i], PHASES[p], line);
        line++;
      end
    end

    if (handshakes != line) begin
      error($sformatf("%0d out_last handshakes for %0d lines", handshakes, line));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  always @(posedge clk) begin
    if (edges > LATEST_EDGE) begin
      $display("BENCH FAIL: watchdog at edge %0d", edges);
      $finish;
    end
  end

endmodule
