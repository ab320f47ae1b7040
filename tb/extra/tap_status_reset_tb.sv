`timescale 1ns/1ps

// MBIST_STATUS captured at the first TCK edges after a core reset falls and after it ends
module tap_status_reset_tb;

  // TAP
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;
  localparam int         MBIST_STATUS_BITS = 213;
  localparam int         MACROS = 19;
  localparam int         PASSES = 1;
  localparam int         MARCH_CYCLES = 10240 * PASSES + 6;

  // Clocks. The two halves of clk differ by 1 ps so that its period is exactly 8.695 ns.
  localparam real CLK_HIGH = 4.348;
  localparam real CLK_LOW = 4.347;
  localparam real CLK_PERIOD = CLK_HIGH + CLK_LOW;
  localparam real RING_PERIOD = 40.0;
  localparam real RING_PHASE = 13.0;
  localparam real TCK_PERIOD = 50.0;
  localparam real WATCHDOG_NS = 4.0e6;

  // Reset cases. A case places the capture edge at the given number of TCK edges after the reset
  // falls or ends, with the reset's edge the same time ahead of TCK edge 0 in every case.
  localparam int  RESET_CYCLES = 24;
  localparam real PHASE_NS = 20.0;
  localparam real CLK_MARGIN = 1.0;
  localparam int  FIRST_FALL_OFFSET = -1;
  localparam int  LAST_OFFSET = 4;
  localparam int  TCK_LEAD = 12;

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

  // Design ports, with the ADC buses, the row and output handshakes and the ring at rest
  logic        adc_ready [4];
  logic        row_valid;
  logic [4:0]  row_index;
  logic        out_valid;
  logic [63:0] out_data;
  logic        out_first;
  logic        out_last;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        tap_tms = 1'b1;
  logic        tap_tdi = 1'b0;
  logic        tap_tdo;
  logic [23:0] scan_out;

  surcoat_tdi dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .adc0_valid     (1'b0),
    .adc0_ready     (adc_ready[0]),
    .adc0_first     (1'b0),
    .adc0_data      (96'd0),
    .adc1_valid     (1'b0),
    .adc1_ready     (adc_ready[1]),
    .adc1_first     (1'b0),
    .adc1_data      (96'd0),
    .adc2_valid     (1'b0),
    .adc2_ready     (adc_ready[2]),
    .adc2_first     (1'b0),
    .adc2_data      (96'd0),
    .adc3_valid     (1'b0),
    .adc3_ready     (adc_ready[3]),
    .adc3_first     (1'b0),
    .adc3_data      (96'd0),
    .row_sync       (1'b0),
    .row_valid      (row_valid),
    .row_ready      (1'b1),
    .row_index      (row_index),
    .out_valid      (out_valid),
    .out_ready      (1'b1),
    .out_data       (out_data),
    .out_first      (out_first),
    .out_last       (out_last),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'h00),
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

  // Reporting
  int errors = 0;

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
    $display("ERROR %0.3f ns: %s", $realtime, message);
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

  // clk edges, for the phase of the reset's edges
  realtime edge_time = 0.0;

  always @(posedge clk) begin
    edge_time = $realtime;
  end

  function automatic realtime clk_phase(input realtime moment);
    realtime since;
    since = moment - edge_time;
    return since - CLK_PERIOD * $floor(since / CLK_PERIOD);
  endfunction

  function automatic bit clk_clear(input realtime moment);
    realtime phase;
    phase = clk_phase(moment);
    return phase >= CLK_MARGIN && phase <= CLK_PERIOD - CLK_MARGIN;
  endfunction

  // Expected march result, from the same fault list as the SRAM model's
  logic [MACROS-1:0] expected_fail;
  logic [9:0]        expected_address [MACROS];

  function automatic int macro_index(input string path);
    int unit;
    int bank;
    if (path.len() > 7 && path.substr(0, 6) == "u_slice" && $sscanf(path, "u_slice%d.u_sram%d", unit, bank) == 2) begin
      if (unit >= 0 && unit < 4 && bank >= 0 && bank < 4) begin
        return 4 * unit + bank;
      end
    end
    if (path.len() > 9 && path.substr(0, 8) == "u_realign" && $sscanf(path, "u_realign%d", unit) == 1) begin
      if (unit >= 0 && unit < 3) begin
        return 16 + unit;
      end
    end
    return -1;
  endfunction

  // A stuck cell is first misread at its own address, so that is the first failing address
  task automatic read_expected_faults();
    string list;
    string item;
    string path;
    int    start;
    int    colon;
    int    macro;
    int    address;
    int    bit_index;
    int    value;
    expected_fail = '0;
    for (int m = 0; m < MACROS; m++) begin
      expected_address[m] = '0;
    end
    if (!$value$plusargs("expect_faults=%s", list)) begin
      error("no +expect_faults list");
      return;
    end
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        item = list.substr(start, i - 1);
        start = i + 1;
        colon = -1;
        for (int k = 0; k < item.len(); k++) begin
          if (colon < 0 && item[k] == ":") begin
            colon = k;
          end
        end
        path = colon > 0 ? item.substr(0, colon - 1) : item;
        macro = macro_index(path);
        if (colon <= 0 || macro < 0 || $sscanf(item.substr(colon + 1, item.len() - 1), "%d:%d:%d", address, bit_index, value) != 3) begin
          error($sformatf("cannot read the expected fault %s", item));
        end else begin
          expected_fail[macro] = 1'b1;
          expected_address[macro] = address[9:0];
        end
      end
    end
    check(expected_fail != '0, "the fault list names no macro");
  endtask

  function automatic logic [MBIST_STATUS_BITS-1:0] march_result();
    logic [MBIST_STATUS_BITS-1:0] result;
    result = '0;
    result[0] = 1'b1;
    result[3] = 1'b1;
    result[22:4] = expected_fail;
    for (int m = 0; m < MACROS; m++) begin
      result[23 + 10 * m +: 10] = expected_address[m];
    end
    return result;
  endfunction

  function automatic string status_text(input logic [MBIST_STATUS_BITS-1:0] status);
    logic [MBIST_STATUS_BITS-1:0] result;
    string                        addresses;
    result = march_result();
    if (status[212:23] == '0) begin
      addresses = "0";
    end else if (status[212:23] == result[212:23]) begin
      addresses = "as found";
    end else begin
      addresses = "other";
    end
    return $sformatf("done %b busy %b refused %b accepted %b, fail flags %05h, addresses %s",
                     status[0], status[1], status[2], status[3], status[22:4], addresses);
  endfunction

  // TAP. TDO is sampled just before the rising edge, and each step's rising edge comes half a
  // TCK period after the step begins.
  realtime tck_rise_time = 0.0;

  task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    tap_tms = tms;
    tap_tdi = tdi;
    #(TCK_PERIOD / 2.0);
    tdo = tap_tdo;
    tap_tck = 1'b1;
    tck_rise_time = $realtime;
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

  // DR scan from Run-Test/Idle back to Run-Test/Idle. The capture is on its third TCK edge.
  realtime capture_time = 0.0;

  task automatic tap_dr_scan(input int length, input logic [255:0] data_in, output logic [255:0] data_out);
    logic tdo;
    data_out = '0;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    capture_time = tck_rise_time;
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], data_out[i]);
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // One march of PASSES, then a capture well after it, which must show the true result
  task automatic march(input string label);
    logic [255:0] captured;
    logic [255:0] ignored;
    tap_ir_scan(IR_MBIST_CTRL);
    tap_dr_scan(11, 256'({1'b1, 10'(PASSES)}), ignored);
    tap_idle(12);
    repeat (MARCH_CYCLES + 40) @(posedge clk);
    tap_ir_scan(IR_MBIST_STATUS);
    tap_idle(3);
    tap_dr_scan(MBIST_STATUS_BITS, '0, captured);
    check(captured[MBIST_STATUS_BITS-1:0] === march_result(),
          $sformatf("%s: MBIST_STATUS after the march reads %s", label, status_text(captured[MBIST_STATUS_BITS-1:0])));
  endtask

  // TCK runs from here on: TCK_LEAD idle edges, then the DR scan of MBIST_STATUS. The reset's
  // edge is placed PHASE_NS before TCK edge 0, which lies offset edges before the capture edge,
  // and the plan moves on by whole TCK periods until neither reset edge is near a clk edge.
  task automatic reset_capture(input bit at_release, input int offset, output logic [MBIST_STATUS_BITS-1:0] status);
    logic [255:0] captured;
    realtime      start;
    realtime      capture;
    realtime      fall_time;
    realtime      rise_time;
    int           lead;
    string        side;

    start = $realtime;
    lead = TCK_LEAD;
    forever begin
      capture = start + TCK_PERIOD / 2.0 + (lead + 2) * TCK_PERIOD;
      if (at_release) begin
        rise_time = capture - offset * TCK_PERIOD - PHASE_NS;
        fall_time = rise_time - RESET_CYCLES * CLK_PERIOD;
      end else begin
        fall_time = capture - offset * TCK_PERIOD - PHASE_NS;
        rise_time = fall_time + RESET_CYCLES * CLK_PERIOD;
      end
      if (clk_clear(fall_time) && clk_clear(rise_time) && fall_time > start + 4 * TCK_PERIOD) begin
        break;
      end
      lead++;
    end

    side = at_release ? "rises" : "falls";
    $display("case %s %0d: rst_n falls at %0.3f ns (%0.3f ns after a clk edge), rises at %0.3f ns (%0.3f ns after a clk edge), %s %0.3f ns before TCK edge 0, capture at edge %0d",
             at_release ? "rise" : "fall", offset, fall_time, clk_phase(fall_time), rise_time, clk_phase(rise_time), side, PHASE_NS, offset);
    fork
      begin
        tap_idle(lead);
        tap_dr_scan(MBIST_STATUS_BITS, '0, captured);
      end
      begin
        #(fall_time - $realtime);
        rst_n = 1'b0;
        #(rise_time - fall_time);
        rst_n = 1'b1;
      end
    join
    check(capture_time > capture - 0.01 && capture_time < capture + 0.01,
          $sformatf("capture edge at %0.3f ns, planned at %0.3f ns", capture_time, capture));
    status = captured[MBIST_STATUS_BITS-1:0];
  endtask

  // Main sequence
  initial begin
    logic                         tdo;
    logic [MBIST_STATUS_BITS-1:0] status;
    logic [MBIST_STATUS_BITS-1:0] result;
    string                        label;
    string                        where;
    int                           cases;

    read_expected_faults();
    result = march_result();
    $display("expected march result: %s, TCK %0.1f ns, clk %0.3f ns", status_text(result), TCK_PERIOD, CLK_PERIOD);

    // Power-on reset twice, as the other benches do it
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
    repeat (200) @(posedge clk);
    tap_idle(2);

    // Each case runs its own march, then captures once around one core reset
    cases = 0;
    for (int side = 0; side < 2; side++) begin
      for (int offset = (side == 0 ? FIRST_FALL_OFFSET : 0); offset <= LAST_OFFSET; offset++) begin
        label = $sformatf("case %s %0d", side == 0 ? "fall" : "rise", offset);
        march(label);
        reset_capture(side == 1, offset, status);
        where = side == 0 ? $sformatf("edge %0d after rst_n fell", offset) : $sformatf("edge %0d after rst_n rose", offset);
        $display("%s: MBIST_STATUS captured at %s reads %s", label, where, status_text(status));

        // A done status with cleared results is the hazard itself. With the reset's edge
        // PHASE_NS ahead of TCK edge 0, every capture from edge 0 on must already see the reset.
        if (status[0] && status[22:4] != result[22:4]) begin
          error($sformatf("MBIST_STATUS captured at %s reads done 1 with fail flags %05h, the march found %05h", where, status[22:4], result[22:4]));
        end else if (status != '0 && status != result) begin
          error($sformatf("MBIST_STATUS captured at %s reads %s, neither the march's result nor the reset values", where, status_text(status)));
        end else if (side == 0 && offset < 0) begin
          check(status == result, $sformatf("MBIST_STATUS captured at %s, before the reset, reads the reset values", where));
        end else begin
          check(status == '0, $sformatf("MBIST_STATUS captured at %s reads the march's result after the reset cleared it", where));
        end
        cases++;
        repeat (100) @(posedge clk);
      end
    end

    $display("%0d cases", cases);
    finish_bench();
  end

endmodule
