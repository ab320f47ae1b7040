// IEEE 1149.1 test access port with IDCODE, BYPASS and the two MBIST data registers.
// Every register, tap_tdo included, is clocked on the rising edge of tap_tck, and tap_tdo
// is loaded with the bit that a standard TAP would drive after the following falling edge.
// MBIST_CTRL raises a request level to the core, held until the acknowledge comes back.
module tap_ctrl (
  input  logic         tap_tck,
  input  logic         tap_trst_n,
  input  logic         test_mode,
  input  logic         core_rst_n,
  input  logic         tap_tms,
  input  logic         tap_tdi,
  output logic         tap_tdo,
  output logic         mbist_req,
  output logic [9:0]   mbist_req_passes,
  input  logic         mbist_ack,
  input  logic         mbist_done,
  input  logic         mbist_busy,
  input  logic         mbist_refused,
  input  logic         mbist_accepted,
  input  logic [18:0]  mbist_fail,
  input  logic [189:0] mbist_fail_addr
);

  // TAP controller states
  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE = 4'd1;
  localparam logic [3:0] SELECT_DR = 4'd2;
  localparam logic [3:0] CAPTURE_DR = 4'd3;
  localparam logic [3:0] SHIFT_DR = 4'd4;
  localparam logic [3:0] EXIT1_DR = 4'd5;
  localparam logic [3:0] PAUSE_DR = 4'd6;
  localparam logic [3:0] EXIT2_DR = 4'd7;
  localparam logic [3:0] UPDATE_DR = 4'd8;
  localparam logic [3:0] SELECT_IR = 4'd9;
  localparam logic [3:0] CAPTURE_IR = 4'd10;
  localparam logic [3:0] SHIFT_IR = 4'd11;
  localparam logic [3:0] EXIT1_IR = 4'd12;
  localparam logic [3:0] PAUSE_IR = 4'd13;
  localparam logic [3:0] EXIT2_IR = 4'd14;
  localparam logic [3:0] UPDATE_IR = 4'd15;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;
  localparam logic [31:0] IDCODE = 32'h25C7D001;
  localparam int DR_BITS = 213;

  // Reset and synchronizers
  logic rst_n;
  logic core_running;
  logic ack;
  logic done;
  logic busy;
  logic refused;
  logic accepted;

  reset_sync u_reset_sync (
    .clk        (tap_tck),
    .rst_n      (tap_trst_n),
    .test_mode  (test_mode),
    .rst_n_sync (rst_n)
  );

  // A core reset clears the MBIST results at once, while the status synchronizer
  // still shows done for two edges. core_running falls with the core reset and
  // rises two edges after it ends, so no capture pairs a stale done with cleared results.
  reset_sync u_core_reset_sync (
    .clk        (tap_tck),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_running)
  );

  sync_2ff #(
    .WIDTH (5)
  ) u_status_sync (
    .clk   (tap_tck),
    .rst_n (rst_n),
    .d     ({mbist_ack, mbist_accepted, mbist_refused, mbist_busy, mbist_done}),
    .q     ({ack, accepted, refused, busy, done})
  );

  // State machine
  logic [3:0] state;
  logic [3:0] state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tap_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: state_next = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: state_next = tap_tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = tap_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = tap_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = tap_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: state_next = tap_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = tap_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = tap_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = tap_tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: state_next = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
      default: state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tap_tck or negedge rst_n) begin
    if (!rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Instruction register
  logic [3:0] ir;
  logic [3:0] ir_shift;
  logic [3:0] ir_shift_next;

  always_comb begin
    case (state)
      CAPTURE_IR: ir_shift_next = IR_CAPTURE;
      SHIFT_IR: ir_shift_next = {tap_tdi, ir_shift[3:1]};
      default: ir_shift_next = ir_shift;
    endcase
  end

  always_ff @(posedge tap_tck or negedge rst_n) begin
    if (!rst_n) begin
      ir <= IR_IDCODE;
      ir_shift <= IR_CAPTURE;
    end else begin
      ir_shift <= ir_shift_next;
      if (state == TEST_LOGIC_RESET) begin
        ir <= IR_IDCODE;
      end else if (state == UPDATE_IR) begin
        ir <= ir_shift;
      end
    end
  end

  // Data registers share one shift register; TDI enters at the selected length
  logic                 select_idcode;
  logic                 select_control;
  logic                 select_status;
  logic                 results_valid;
  logic [DR_BITS-1:0]   capture_value;
  logic [DR_BITS-1:0]   dr;
  logic [DR_BITS-1:0]   dr_next;

  assign select_idcode = ir == IR_IDCODE;
  assign select_control = ir == IR_MBIST_CTRL;
  assign select_status = ir == IR_MBIST_STATUS;

  // Fail flags and addresses are stable only once a march is done and not restarted
  assign results_valid = core_running && done && !busy;

  always_comb begin
    capture_value = '0;
    if (select_idcode) begin
      capture_value[31:0] = IDCODE;
    end else if (select_status && core_running) begin
      capture_value[3:0] = {accepted, refused, busy, done};
      if (results_valid) begin
        capture_value[22:4] = mbist_fail;
        capture_value[212:23] = mbist_fail_addr;
      end
    end
  end

  always_comb begin
    dr_next = dr;
    if (state == CAPTURE_DR) begin
      dr_next = capture_value;
    end else if (state == SHIFT_DR) begin
      dr_next = {tap_tdi, dr[DR_BITS-1:1]};
      if (select_idcode) begin
        dr_next[31] = tap_tdi;
      end else if (select_control) begin
        dr_next[10] = tap_tdi;
      end else if (!select_status) begin
        dr_next[0] = tap_tdi;
      end
    end
  end

  // The shift register is not reset: it is always captured before it is shifted out
  always_ff @(posedge tap_tck) begin
    dr <= dr_next;
  end

  // Test data out, launched on the rising edge
  always_ff @(posedge tap_tck or negedge rst_n) begin
    if (!rst_n) begin
      tap_tdo <= 1'b0;
    end else if (state_next == SHIFT_DR) begin
      tap_tdo <= dr_next[0];
    end else if (state_next == SHIFT_IR) begin
      tap_tdo <= ir_shift_next[0];
    end else begin
      tap_tdo <= 1'b0;
    end
  end

  // MBIST request: passes are loaded one cycle before the request rises and have no reset
  logic launch;
  logic request_idle;

  assign request_idle = !launch && !mbist_req && !ack;

  always_ff @(posedge tap_tck) begin
    if ((state == UPDATE_DR) && select_control && dr[10] && request_idle) begin
      mbist_req_passes <= dr[9:0];
    end
  end

  always_ff @(posedge tap_tck or negedge rst_n) begin
    if (!rst_n) begin
      launch <= 1'b0;
      mbist_req <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      launch <= 1'b0;
      mbist_req <= 1'b0;
    end else begin
      launch <= (state == UPDATE_DR) && select_control && dr[10] && request_idle;
      if (launch) begin
        mbist_req <= 1'b1;
      end else if (ack) begin
        mbist_req <= 1'b0;
      end
    end
  end

endmodule
