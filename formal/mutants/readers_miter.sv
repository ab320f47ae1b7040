// Macro 0 of a slice with every reader of its read data, wired as tdi_slice wires them: bank 0's
// datapath, the drain and the march engine. MUTANT puts in the mutated wrapper. The other
// macros and banks are left out, and their read data, captures and grants come in as inputs.
module readers #(
  parameter bit MUTANT = 1'b0
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [4:0]      now,
  input  logic            push,
  input  logic [47:0]     push_pixels,
  input  logic [9:0]      push_addr,
  input  logic            push_write_only,
  input  logic            push_finish,
  input  logic            ctl_clear,
  input  logic            round_active,
  input  logic [3:0]      round_mask,
  input  logic [3:0][2:0] round_slot,
  input  logic [3:1]      other_grant,
  input  logic [3:1][63:0] other_capture,
  input  logic [3:1][63:0] other_dout,
  input  logic            line_ready,
  input  logic            mbist_start,
  input  logic [9:0]      mbist_passes,
  output logic [319:0]    outputs
);

  logic             functional;
  logic             mbist_busy;
  logic [3:0]       drain_req;
  logic [3:0][9:0]  drain_addr;
  logic             drain_grant;
  logic [63:0]      capture;
  logic [63:0]      dout;
  logic             sram_men;
  logic             sram_wen;
  logic             sram_ren;
  logic [9:0]       sram_addr;
  logic [63:0]      sram_din;
  logic             bist_en;
  logic             bist_men;
  logic             bist_wen;
  logic             bist_ren;
  logic [9:0]       bist_addr;
  logic [63:0]      bist_din;

  assign functional = !mbist_busy;

  bank_datapath #(
    .BANK (0)
  ) u_datapath (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (1'b0),
    .now             (now),
    .functional      (functional),
    .push            (push),
    .push_pixels     (push_pixels),
    .push_addr       (push_addr),
    .push_write_only (push_write_only),
    .push_finish     (push_finish),
    .drain_req       (drain_req[0]),
    .drain_addr      (drain_addr[0]),
    .drain_grant     (drain_grant),
    .sram_men        (sram_men),
    .sram_wen        (sram_wen),
    .sram_ren        (sram_ren),
    .sram_addr       (sram_addr),
    .sram_din        (sram_din),
    .sram_dout       (dout),
    .capture         (capture),
    .wb_valid        (outputs[0]),
    .wb_distance     (outputs[5:1]),
    .finish_valid    (outputs[6]),
    .finish_band     (outputs[8:7]),
    .idle            (outputs[9])
  );

  assign outputs[10] = drain_grant;

  if (MUTANT) begin : g_mutant
    sram_1024x64_mutant u_sram0 (
      .clk       (clk),
      .rst_n     (rst_n),
      .men       (sram_men),
      .wen       (sram_wen),
      .ren       (sram_ren),
      .addr      (sram_addr),
      .din       (sram_din),
      .dout      (dout),
      .bist_en   (bist_en),
      .bist_men  (bist_men),
      .bist_wen  (bist_wen),
      .bist_ren  (bist_ren),
      .bist_addr (bist_addr),
      .bist_din  (bist_din)
    );
  end else begin : g_design
    sram_1024x64 u_sram0 (
      .clk       (clk),
      .rst_n     (rst_n),
      .men       (sram_men),
      .wen       (sram_wen),
      .ren       (sram_ren),
      .addr      (sram_addr),
      .din       (sram_din),
      .dout      (dout),
      .bist_en   (bist_en),
      .bist_men  (bist_men),
      .bist_wen  (bist_wen),
      .bist_ren  (bist_ren),
      .bist_addr (bist_addr),
      .bist_din  (bist_din)
    );
  end

  line_drain u_line_drain (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (1'b0),
    .ctl_clear    (ctl_clear),
    .functional   (functional),
    .round_active (round_active),
    .round_mask   (round_mask),
    .round_slot   (round_slot),
    .round_done   (outputs[11]),
    .drain_req    (drain_req),
    .drain_addr   (drain_addr),
    .drain_grant  ({other_grant, drain_grant}),
    .capture      ({other_capture, capture}),
    .drain_low    (outputs[12]),
    .drain_idle   (outputs[13]),
    .line_valid   (outputs[14]),
    .line_data    (outputs[78:15]),
    .line_band    (outputs[80:79]),
    .line_last    (outputs[81]),
    .line_ready   (line_ready)
  );

  assign outputs[85:82] = drain_req;
  assign outputs[125:86] = drain_addr;

  logic mbist_clk;

  clock_gate u_mbist_gate (
    .clk         (clk),
    .enable      (mbist_start || mbist_busy || bist_en),
    .test_enable (1'b0),
    .gated_clk   (mbist_clk)
  );

  mbist_engine #(
    .MACROS (4)
  ) u_mbist_engine (
    .clk       (mbist_clk),
    .rst_n     (rst_n),
    .start     (mbist_start),
    .passes    (mbist_passes),
    .busy      (mbist_busy),
    .fail      (outputs[129:126]),
    .fail_addr (outputs[169:130]),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .dout      ({other_dout, dout})
  );

  assign outputs[170] = mbist_busy;
  assign outputs[171] = bist_en;
  assign outputs[172] = bist_men;
  assign outputs[173] = bist_wen;
  assign outputs[174] = bist_ren;
  assign outputs[184:175] = bist_addr;
  assign outputs[248:185] = bist_din;
  assign outputs[319:249] = '0;

endmodule

// Miter of the readers of macro 0 with the wrapper as designed and as mutated (A_BIST_REN held
// high). A mutated macro also reads out what a BIST write stores, which its readers must never
// take. The inputs are free: the readers need nothing from the rest of the slice.
module readers_miter (
  input logic             rst_n_next,
  input logic [4:0]       now_next,
  input logic             push_next,
  input logic [47:0]      push_pixels_next,
  input logic [9:0]       push_addr_next,
  input logic             push_write_only_next,
  input logic             push_finish_next,
  input logic             ctl_clear_next,
  input logic             round_active_next,
  input logic [3:0]       round_mask_next,
  input logic [3:0][2:0]  round_slot_next,
  input logic [3:1]       other_grant_next,
  input logic [3:1][63:0] other_capture_next,
  input logic [3:1][63:0] other_dout_next,
  input logic             line_ready_next,
  input logic             mbist_start_next,
  input logic [9:0]       mbist_passes_next
);

  logic clk;

  clock_source u_clock (
    .clk (clk)
  );

  // Inputs change on the falling edge, away from the edge that samples them
  logic             rst_n;
  logic [4:0]       now;
  logic             push;
  logic [47:0]      push_pixels;
  logic [9:0]       push_addr;
  logic             push_write_only;
  logic             push_finish;
  logic             ctl_clear;
  logic             round_active;
  logic [3:0]       round_mask;
  logic [3:0][2:0]  round_slot;
  logic [3:1]       other_grant;
  logic [3:1][63:0] other_capture;
  logic [3:1][63:0] other_dout;
  logic             line_ready;
  logic             mbist_start;
  logic [9:0]       mbist_passes;

  always_ff @(negedge clk) begin
    rst_n <= rst_n_next;
    now <= now_next;
    push <= push_next;
    push_pixels <= push_pixels_next;
    push_addr <= push_addr_next;
    push_write_only <= push_write_only_next;
    push_finish <= push_finish_next;
    ctl_clear <= ctl_clear_next;
    round_active <= round_active_next;
    round_mask <= round_mask_next;
    round_slot <= round_slot_next;
    other_grant <= other_grant_next;
    other_capture <= other_capture_next;
    other_dout <= other_dout_next;
    line_ready <= line_ready_next;
    mbist_start <= mbist_start_next;
    mbist_passes <= mbist_passes_next;
  end

  logic [319:0] gold_outputs;
  logic [319:0] gate_outputs;

  readers #(
    .MUTANT (1'b0)
  ) gold (
    .clk             (clk),
    .rst_n           (rst_n),
    .now             (now),
    .push            (push),
    .push_pixels     (push_pixels),
    .push_addr       (push_addr),
    .push_write_only (push_write_only),
    .push_finish     (push_finish),
    .ctl_clear       (ctl_clear),
    .round_active    (round_active),
    .round_mask      (round_mask),
    .round_slot      (round_slot),
    .other_grant     (other_grant),
    .other_capture   (other_capture),
    .other_dout      (other_dout),
    .line_ready      (line_ready),
    .mbist_start     (mbist_start),
    .mbist_passes    (mbist_passes),
    .outputs         (gold_outputs)
  );

  readers #(
    .MUTANT (1'b1)
  ) gate (
    .clk             (clk),
    .rst_n           (rst_n),
    .now             (now),
    .push            (push),
    .push_pixels     (push_pixels),
    .push_addr       (push_addr),
    .push_write_only (push_write_only),
    .push_finish     (push_finish),
    .ctl_clear       (ctl_clear),
    .round_active    (round_active),
    .round_mask      (round_mask),
    .round_slot      (round_slot),
    .other_grant     (other_grant),
    .other_capture   (other_capture),
    .other_dout      (other_dout),
    .line_ready      (line_ready),
    .mbist_start     (mbist_start),
    .mbist_passes    (mbist_passes),
    .outputs         (gate_outputs)
  );

  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen) begin
      assert (gold_outputs == gate_outputs);

      // both arrays see the same writes and reads
      assert (gold.g_design.u_sram0.u_macro.write_op == gate.g_mutant.u_sram0.u_macro.write_op);
      assert (gold.g_design.u_sram0.u_macro.read_op == gate.g_mutant.u_sram0.u_macro.read_op);
      assert (!gold.g_design.u_sram0.u_macro.write_op || gold.g_design.u_sram0.u_macro.data_in == gate.g_mutant.u_sram0.u_macro.data_in);
      assert (!(gold.g_design.u_sram0.u_macro.write_op || gold.g_design.u_sram0.u_macro.read_op) || gold.g_design.u_sram0.u_macro.address == gate.g_mutant.u_sram0.u_macro.address);
    end
  end

endmodule
