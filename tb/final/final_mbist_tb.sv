`timescale 1ns/1ps

// MBIST and the TAP on the final netlists, driven at the top's ports only
module final_mbist_tb;

  localparam real CLK_PERIOD = 9.523;
  localparam real RING_PERIOD = 40.0;
  localparam real TCK_PERIOD = 50.0;

  localparam int MACROS = 19;
  localparam int STATUS_BITS = 23 + 10 * MACROS;
  localparam int PASS_CYCLES = 10240;
  localparam int MARCH_OVERHEAD = 6;
  localparam int SCAN_MAX = 256;
  localparam int SHIFT_THROUGH = 24;

  localparam logic [3:0] IR_CAPTURE = 4'b0101;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  localparam logic [3:0] NODE = 4'h3;
  localparam logic [1:0] KIND_WRITE = 2'b01;
  localparam logic [1:0] KIND_READ = 2'b10;
  localparam logic [1:0] ACCEPTED = 2'b01;
  localparam int RING_SPACING = 20;
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [15:0] ID_VALUE = 16'h5C7D;
  localparam logic [15:0] STATUS_IDLE = 16'h0200;
  localparam logic [15:0] STATUS_RUN_ACTIVE = 16'h0001;
  localparam logic [15:0] STATUS_MBIST_BUSY = 16'h0100;

  // MBIST_STATUS flags {accepted, refused, busy, done}
  localparam logic [3:0] FLAGS_NONE = 4'b0000;
  localparam logic [3:0] FLAGS_RUNNING = 4'b1010;
  localparam logic [3:0] FLAGS_DONE = 4'b1001;
  localparam logic [3:0] FLAGS_REFUSED = 4'b0100;
  localparam logic [3:0] FLAGS_DONE_REFUSED = 4'b0101;

  // Ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = 8'd0;
  logic        tap_tck = 1'b0;
  logic        tap_trst_n = 1'b0;
  logic        tap_tms = 1'b1;
  logic        tap_tdi = 1'b0;
  wire         tap_tdo;
  wire         ring_out_valid;
  wire [7:0]   ring_out_data;
  wire         adc0_ready;
  wire         adc1_ready;
  wire         adc2_ready;
  wire         adc3_ready;
  wire         row_valid;
  wire [4:0]   row_index;
  wire         out_valid;
  wire [63:0]  out_data;
  wire         out_first;
  wire         out_last;
  wire [23:0]  scan_out;

  surcoat_tdi dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .adc0_valid     (1'b0),
    .adc0_first     (1'b0),
    .adc0_data      (96'd0),
    .adc0_ready     (adc0_ready),
    .adc1_valid     (1'b0),
    .adc1_first     (1'b0),
    .adc1_data      (96'd0),
    .adc1_ready     (adc1_ready),
    .adc2_valid     (1'b0),
    .adc2_first     (1'b0),
    .adc2_data      (96'd0),
    .adc2_ready     (adc2_ready),
    .adc3_valid     (1'b0),
    .adc3_first     (1'b0),
    .adc3_data      (96'd0),
    .adc3_ready     (adc3_ready),
    .row_sync       (1'b0),
    .row_valid      (row_valid),
    .row_ready      (1'b0),
    .row_index      (row_index),
    .out_valid      (out_valid),
    .out_ready      (1'b1),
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

  // Clocks, each free running and asynchronous to the others
  always #(CLK_PERIOD / 2.0) clk = ~clk;
  always #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  always #(TCK_PERIOD / 2.0) tap_tck = ~tap_tck;

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  int errors = 0;
  int checks = 0;

  function automatic void fail(input string message);
    errors++;
    $display("FAIL %s", message);
  endfunction

  function automatic void check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      fail(message);
    end
  endfunction

  // No row request and no output word may appear without row_sync
  bit traffic_reported = 1'b0;
  always @(negedge clk) begin
    if ((row_valid !== 1'b0 || out_valid !== 1'b0) && !traffic_reported) begin
      traffic_reported = 1'b1;
      fail($sformatf("row_valid %b and out_valid %b with no row_sync at cycle %0d", row_valid, out_valid, cycle));
    end
  end

  // Expected results
  logic [31:0]       expected_idcode;
  logic [MACROS-1:0] expected_fail;
  logic [9:0]        expected_address [MACROS];
  string             macro_names [MACROS];

  function automatic string macro_name(input int macro);
    if (macro < 16) begin
      return $sformatf("u_slice%0d.u_sram%0d", macro / 4, macro % 4);
    end
    return $sformatf("u_realign%0d", macro - 16);
  endfunction

  // Macro index of a fault path: 4p + i for u_slice<p>.u_sram<i>, 16 + k for u_realign<k>
  function automatic int macro_index(input string path);
    int unit;
    int bank;
    for (int i = 0; i + 9 < path.len(); i++) begin
      if (path.substr(i, i + 6) == "u_slice" && $sscanf(path.substr(i, path.len() - 1), "u_slice%d.u_sram%d", unit, bank) == 2) begin
        if (unit >= 0 && unit < 4 && bank >= 0 && bank < 4) begin
          return 4 * unit + bank;
        end
      end
      if (path.substr(i, i + 8) == "u_realign" && $sscanf(path.substr(i, path.len() - 1), "u_realign%d", unit) == 1) begin
        if (unit >= 0 && unit < 3) begin
          return 16 + unit;
        end
      end
    end
    return -1;
  endfunction

  // One stuck cell a macro: March C- first misreads it at its own address, in r0 of the
  // second element for a cell stuck at 1 and in r1 of the third for one stuck at 0
  task automatic read_expected_faults();
    string list;
    string item;
    string path;
    int start;
    int colon;
    int macro;
    int address;
    int bit_index;
    int value;
    expected_fail = '0;
    for (int m = 0; m < MACROS; m++) begin
      expected_address[m] = '0;
      macro_names[m] = macro_name(m);
    end
    if (!$value$plusargs("expect_faults=%s", list)) begin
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
          fail($sformatf("cannot read the expected fault %s", item));
        end else if (expected_fail[macro]) begin
          fail($sformatf("two expected faults in %s", macro_names[macro]));
        end else begin
          expected_fail[macro] = 1'b1;
          expected_address[macro] = address[9:0];
          $display("expect %s to fail first at address %0d (bit %0d stuck at %0d)", macro_names[macro], address, bit_index, value);
        end
      end
    end
  endtask

  // TAP state machine as IEEE 1149.1 gives it
  typedef enum logic [3:0] {
    TEST_LOGIC_RESET, RUN_TEST_IDLE,
    SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  function automatic tap_state_t tap_next(input tap_state_t state, input logic tms);
    case (state)
      TEST_LOGIC_RESET: return tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    return tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        return tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       return tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         return tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         return tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         return tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         return tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        return tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        return tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       return tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         return tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         return tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         return tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         return tms ? UPDATE_IR : SHIFT_IR;
      default:          return tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  tap_state_t tap_state = TEST_LOGIC_RESET;
  logic [3:0] tap_instruction = IR_IDCODE;
  longint     update_cycle = 0;
  longint     capture_cycle = 0;

  // One TCK period. tap_tdo is launched on the rising edge, so the value read at the falling
  // edge is the one that a tester samples at the next rising edge.
  task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    @(negedge tap_tck);
    tdo = tap_tdo;
    if (tap_state != SHIFT_DR && tap_state != SHIFT_IR && tdo !== 1'b0) begin
      fail($sformatf("tap_tdo is %b in %s", tdo, tap_state.name()));
    end
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tap_tck);
    if (tap_state == CAPTURE_DR) begin
      capture_cycle = cycle;
    end
    tap_state = tap_next(tap_state, tms);
    if (tap_state == UPDATE_DR) begin
      update_cycle = cycle;
    end
  endtask

  task automatic tap_idle(input int count);
    logic tdo;
    for (int i = 0; i < count; i++) begin
      tap_step(1'b0, 1'b0, tdo);
    end
  endtask

  // From Run-Test/Idle through a data register scan and back; bit 0 is shifted first
  task automatic dr_scan(input int length, input logic [SCAN_MAX-1:0] data_in, output logic [SCAN_MAX-1:0] data_out);
    logic tdo;
    data_out = '0;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // Instruction scan of 12 bits: the capture, then 8 bits shifted through, and the code last
  task automatic ir_scan(input logic [3:0] code);
    logic        tdo;
    logic [11:0] data_in;
    logic [11:0] data_out;
    data_in = {code, 8'($urandom)};
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < 12; i++) begin
      tap_step(i == 11, data_in[i], tdo);
      data_out[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_instruction = code;
    check(data_out[3:0] == IR_CAPTURE, $sformatf("instruction register captures %b, expected %b", data_out[3:0], IR_CAPTURE));
    check(data_out[11:4] == data_in[7:0], $sformatf("instruction register is not 4 bits long: shifted %b, got %b back", data_in[7:0], data_out[11:4]));
  endtask

  // A data register's capture and length: its own bits come out first, then the pattern
  // shifted in behind them. The last bit shifted in is 0, so that MBIST_CTRL starts nothing.
  task automatic check_register(input string name, input int length, input logic [SCAN_MAX-1:0] capture);
    logic [SCAN_MAX-1:0] data_in;
    logic [SCAN_MAX-1:0] data_out;
    int                  wrong;
    for (int i = 0; i < SCAN_MAX; i += 32) begin
      data_in[i +: 32] = $urandom;
    end
    data_in[length + SHIFT_THROUGH - 1] = 1'b0;
    dr_scan(length + SHIFT_THROUGH, data_in, data_out);
    wrong = 0;
    for (int i = 0; i < length; i++) begin
      if (data_out[i] !== capture[i]) begin
        wrong++;
      end
    end
    check(wrong == 0, $sformatf("%s captures %0d wrong bits of %0d", name, wrong, length));
    if (wrong != 0 && length == 32) begin
      $display("  %s reads %h, expected %h", name, data_out[31:0], capture[31:0]);
    end
    check(data_out[length +: SHIFT_THROUGH] == data_in[SHIFT_THROUGH - 1:0], $sformatf("%s is not %0d bits long", name, length));
  endtask

  task automatic check_idcode(input string when);
    logic [SCAN_MAX-1:0] capture;
    capture = '0;
    capture[31:0] = expected_idcode;
    check_register($sformatf("IDCODE %s", when), 32, capture);
  endtask

  // Data register that each instruction code selects
  function automatic int register_length(input logic [3:0] code);
    case (code)
      IR_IDCODE:       return 32;
      IR_MBIST_CTRL:   return 11;
      IR_MBIST_STATUS: return STATUS_BITS;
      default:         return 1;
    endcase
  endfunction

  // MBIST_STATUS, compared field by field against the flags and, when done is set and busy
  // clear, the expected fail flags and first failing addresses
  longint status_read_cycles = 0;

  task automatic check_status(input logic [3:0] flags, input string when);
    logic [SCAN_MAX-1:0] data_out;
    logic [9:0]          address;
    bit                  results;
    longint              started;
    string               flag_names [4];
    flag_names = '{"done", "busy", "refused", "accepted"};
    if (tap_instruction != IR_MBIST_STATUS) begin
      ir_scan(IR_MBIST_STATUS);
    end
    started = cycle;
    dr_scan(STATUS_BITS, '0, data_out);
    status_read_cycles = cycle - started;
    results = flags[0] && !flags[1];
    for (int i = 0; i < 4; i++) begin
      check(data_out[i] === flags[i], $sformatf("MBIST_STATUS %s: %s is %b, expected %b", when, flag_names[i], data_out[i], flags[i]));
    end
    for (int m = 0; m < MACROS; m++) begin
      check(data_out[4 + m] === (results & expected_fail[m]),
            $sformatf("MBIST_STATUS %s: fail flag of macro %0d (%s) is %b, expected %b", when, m, macro_names[m], data_out[4 + m], results & expected_fail[m]));
      address = data_out[23 + 10 * m +: 10];
      check(address === (results ? expected_address[m] : 10'd0),
            $sformatf("MBIST_STATUS %s: first failing address of macro %0d (%s) is %0d, expected %0d", when, m, macro_names[m], address, results ? expected_address[m] : 10'd0));
    end
    for (int i = STATUS_BITS; i < SCAN_MAX; i++) begin
      if (data_out[i] !== 1'b0) begin
        fail($sformatf("MBIST_STATUS %s: bit %0d shifted out past the register", when, i));
        break;
      end
    end
  endtask

  // Bits 3:0 of MBIST_STATUS alone: a scan that leaves Shift-DR after four bits
  task automatic status_flags(output logic [3:0] flags);
    logic [SCAN_MAX-1:0] data_out;
    if (tap_instruction != IR_MBIST_STATUS) begin
      ir_scan(IR_MBIST_STATUS);
    end
    dr_scan(4, '0, data_out);
    flags = data_out[3:0];
  endtask

  // Request through MBIST_CTRL, then select MBIST_STATUS, whose first capture comes more than
  // 8 TCK cycles after the request's Update-DR
  longint request_cycle = 0;
  longint request_cycles = 0;

  task automatic mbist_request(input logic [9:0] passes);
    logic [SCAN_MAX-1:0] data_out;
    longint              started;
    started = cycle;
    ir_scan(IR_MBIST_CTRL);
    dr_scan(11, {245'd0, 1'b1, passes}, data_out);
    request_cycle = update_cycle;
    request_cycles = cycle - started;
    check(data_out[10:0] == 11'd0, $sformatf("MBIST_CTRL captures %h, expected 0", data_out[10:0]));
    ir_scan(IR_MBIST_STATUS);
  endtask

  task automatic expect_flags(input logic [3:0] expected, input string when);
    logic [3:0] flags;
    status_flags(flags);
    check(flags == expected, $sformatf("MBIST_STATUS flags %s are %b, expected %b ({accepted, refused, busy, done})", when, flags, expected));
  endtask

  // Polls done until the march of the given passes ends; returns the cycles from the request's
  // Update-DR to the capture that first shows done
  task automatic mbist_wait(input int passes, output longint march_cycles);
    logic [3:0]  flags;
    logic [15:0] status;
    longint      limit;
    bit          status_read;
    limit = request_cycle + longint'(passes) * PASS_CYCLES + 4000;
    status_read = 1'b0;
    march_cycles = -1;
    forever begin
      status_flags(flags);
      if (flags[0]) begin
        march_cycles = capture_cycle - request_cycle;
        break;
      end
      check(flags == FLAGS_RUNNING, $sformatf("MBIST_STATUS flags during the march are %b, expected %b", flags, FLAGS_RUNNING));
      if (!status_read && cycle > request_cycle + PASS_CYCLES) begin
        status_read = 1'b1;
        reg_read(REG_STATUS, status);
        check(status == STATUS_MBIST_BUSY, $sformatf("STATUS during the march reads %h, expected %h", status, STATUS_MBIST_BUSY));
      end
      if (cycle > limit) begin
        fail($sformatf("march of %0d passes not done %0d cycles after its request", passes, cycle - request_cycle));
        return;
      end
    end
    check(flags == FLAGS_DONE, $sformatf("MBIST_STATUS flags after the march are %b, expected %b", flags, FLAGS_DONE));
    check(march_cycles >= longint'(passes) * PASS_CYCLES + MARCH_OVERHEAD,
          $sformatf("done captured %0d cycles after the request, before %0d passes can have run", march_cycles, passes));
  endtask

  // Configuration ring: this node is the only one, so ring_out carries the forwarded packet
  logic [7:0] ring_forwarded [$];
  always @(negedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      ring_forwarded.push_back(ring_out_data);
    end
  end

  task automatic ring_packet(input logic [1:0] kind, input logic [7:0] address, input logic [15:0] data,
                             output logic [1:0] status, output logic [7:0] answer_address, output logic [15:0] answer_data);
    logic [7:0] bytes [4];
    bytes[0] = {kind, 2'b00, NODE};
    bytes[1] = address;
    bytes[2] = data[15:8];
    bytes[3] = data[7:0];
    ring_forwarded.delete();
    for (int i = 0; i < 4; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = bytes[i];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 8'd0;
    repeat (RING_SPACING - 4) @(negedge ring_clk);
    status = 2'b00;
    answer_address = 8'd0;
    answer_data = 16'd0;
    if (ring_forwarded.size() != 4) begin
      fail($sformatf("ring packet to register %h forwarded as %0d bytes", address, ring_forwarded.size()));
      return;
    end
    check({ring_forwarded[0][7:6], ring_forwarded[0][3:0]} == {kind, NODE}, $sformatf("ring header forwarded as %h", ring_forwarded[0]));
    status = ring_forwarded[0][5:4];
    answer_address = ring_forwarded[1];
    answer_data = {ring_forwarded[2], ring_forwarded[3]};
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [15:0] data);
    logic [1:0]  status;
    logic [7:0]  answer_address;
    logic [15:0] answer_data;
    ring_packet(KIND_WRITE, address, data, status, answer_address, answer_data);
    check(status == ACCEPTED, $sformatf("write of %h to register %h answered with status %b", data, address, status));
  endtask

  // A read launches with one packet and answers in the next
  task automatic reg_read(input logic [7:0] address, output logic [15:0] data);
    logic [1:0]  status;
    logic [7:0]  answer_address;
    logic [15:0] answer_data;
    for (int i = 0; i < 2; i++) begin
      ring_packet(KIND_READ, address, 16'd0, status, answer_address, answer_data);
      check(status == ACCEPTED, $sformatf("read of register %h answered with status %b", address, status));
    end
    check(answer_address == address, $sformatf("read of register %h answered for register %h", address, answer_address));
    data = answer_data;
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [15:0] expected, input string when);
    logic [15:0] data;
    reg_read(address, data);
    check(data == expected, $sformatf("register %h %s reads %h, expected %h", address, when, data, expected));
  endtask

  // Core reset of 40 cycles, over the minimum of 24
  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (40) @(negedge clk);
    rst_n = 1'b1;
    repeat (200) @(negedge clk);
  endtask

  // Scenario
  longint march_cycles;
  longint idcode_cycles;
  longint started;
  logic   tdo;

  initial begin
    if (!$value$plusargs("expect_idcode=%h", expected_idcode)) begin
      expected_idcode = 32'h25C7D001;
    end
    read_expected_faults();

    // Every reset together, then each released on its own clock
    repeat (40) @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge tap_tck);
    tap_trst_n = 1'b1;
    tap_state = TEST_LOGIC_RESET;
    tap_instruction = IR_IDCODE;
    repeat (200) @(negedge clk);

    // IDCODE is selected after the TAP reset
    tap_step(1'b0, 1'b0, tdo);
    started = cycle;
    check_idcode("after tap_trst_n");
    idcode_cycles = cycle - started;

    // Every instruction code and its data register, MBIST_CTRL shifted with start at 0
    for (int code = 0; code < 16; code++) begin
      logic [SCAN_MAX-1:0] capture;
      capture = '0;
      if (4'(code) == IR_IDCODE) begin
        capture[31:0] = expected_idcode;
      end
      ir_scan(4'(code));
      check_register($sformatf("data register of instruction %b", 4'(code)), register_length(4'(code)), capture);
    end
    check_status(FLAGS_NONE, "after reset and an update of MBIST_CTRL with start at 0");

    // Test-Logic-Reset by TMS, and tap_trst_n alone, each select IDCODE
    ir_scan(IR_BYPASS);
    for (int i = 0; i < 5; i++) begin
      tap_step(1'b1, 1'b0, tdo);
    end
    check(tap_state == TEST_LOGIC_RESET, "TAP model not in Test-Logic-Reset after five TMS ones");
    tap_step(1'b0, 1'b0, tdo);
    check_idcode("after Test-Logic-Reset by TMS");
    ir_scan(IR_BYPASS);
    @(negedge tap_tck);
    tap_trst_n = 1'b0;
    repeat (4) @(negedge tap_tck);
    tap_trst_n = 1'b1;
    tap_state = TEST_LOGIC_RESET;
    tap_instruction = IR_IDCODE;
    tap_idle(4);
    check_idcode("after tap_trst_n alone");

    // Configuration ring after reset
    expect_register(REG_ID, ID_VALUE, "after reset");
    expect_register(REG_STATUS, STATUS_IDLE, "after reset");

    // March of two passes over all 19 macros
    mbist_request(10'd2);
    expect_flags(FLAGS_RUNNING, "after the request of two passes");
    mbist_wait(2, march_cycles);
    check_status(FLAGS_DONE, "after two passes");
    $display("FIGURE march_two_passes_cycles %0d", march_cycles);

    // A start while imaging is enabled is refused, and the results are kept
    reg_write(REG_CONTROL, 16'h0001);
    expect_register(REG_STATUS, STATUS_IDLE | STATUS_RUN_ACTIVE, "after START");
    mbist_request(10'd2);
    check_status(FLAGS_DONE_REFUSED, "after a request during imaging");
    expect_register(REG_STATUS, STATUS_IDLE | STATUS_RUN_ACTIVE, "after the refused request");

    // A core reset ends the run and clears the results
    core_reset();
    check_status(FLAGS_NONE, "after a core reset");

    // A start with 0 passes is refused
    mbist_request(10'd0);
    check_status(FLAGS_REFUSED, "after a request of 0 passes");
    expect_register(REG_STATUS, STATUS_IDLE, "after a request of 0 passes");

    // A start with 1,023 passes is accepted and still runs after two passes' time
    mbist_request(10'd1023);
    expect_flags(FLAGS_RUNNING, "after the request of 1,023 passes");
    expect_register(REG_STATUS, STATUS_MBIST_BUSY, "during 1,023 passes");
    while (cycle < request_cycle + 2 * PASS_CYCLES + MARCH_OVERHEAD + 500) begin
      tap_idle(8);
    end
    expect_flags(FLAGS_RUNNING, "two passes' time after the request of 1,023 passes");

    // A core reset stops that march
    core_reset();
    check_status(FLAGS_NONE, "after a core reset during the march");
    expect_register(REG_STATUS, STATUS_IDLE, "after a core reset during the march");

    $display("FIGURE tap_idcode_read_cycles %0d (%0d TCK)", idcode_cycles, 32 + SHIFT_THROUGH + 5);
    $display("FIGURE tap_status_read_cycles %0d (%0d TCK)", status_read_cycles, STATUS_BITS + 5);
    $display("FIGURE tap_request_cycles %0d (%0d TCK)", request_cycles, 12 + 6 + 11 + 5);
    $display("FIGURE simulated_cycles %0d", cycle);
    if (errors == 0) begin
      $display("FINAL MBIST PASS: %0d checks", checks);
      $finish;
    end else begin
      $fatal(1, "FINAL MBIST FAIL: %0d of %0d checks", errors, checks);
    end
  end

endmodule
