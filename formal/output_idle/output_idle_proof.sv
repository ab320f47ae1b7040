// Top mutant 21 against the real output_idle, with the blocks off the output path cut free
module output_idle_proof #(
  // Term held at 1 in the compared copy, 0 for interp_idle (mutant 21) and 1 for packer_empty
  parameter int HELD_TERM = 0,
  // Last word of a drain round, as the drain control under proof counts it
  parameter int LAST_WORD = 127,
  // Partitions deliver every group after word 0 before its frame could start
  parameter bit GROUPS_ON_TIME = 1'b1
) (
  input logic        clk,
  input logic        rst_n_free,
  input logic        row_sync,
  input logic        row_ready,
  input logic        out_ready,
  input logic        ring_clk,
  input logic        ring_rst_n,
  input logic        ring_in_valid,
  input logic [7:0]  ring_in_data,
  input logic        tap_tck,
  input logic        tap_trst_n,
  input logic        tap_tms,
  input logic        tap_tdi
);

  // Core reset held in the first cycle
  logic started = 1'b0;
  logic rst_n;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign rst_n = started && rst_n_free;

  logic        row_valid;
  logic [4:0]  row_index;
  logic        out_valid;
  logic [63:0] out_data;
  logic        out_first;
  logic        out_last;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        tap_tdo;
  logic [3:0]  adc_ready;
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

  // Compared copy of output_idle
  logic rst_n_sync;
  logic held_idle;

  assign rst_n_sync = dut.rst_n_sync;

  always_ff @(posedge clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      held_idle <= 1'b0;
    end else begin
      held_idle <= (&dut.intake_empty) && dut.drain_idle && (HELD_TERM == 0 || dut.interp_idle) && (HELD_TERM == 1 || dut.packer_empty);
    end
  end

  // What the cut blocks guarantee
  logic sequencer_kept;
  logic start_kept;
  logic idle_kept;
  logic groups_on_time;
  logic group_waiting;

  output_path_contract #(
    .LAST_WORD (LAST_WORD)
  ) u_contract (
    .clk            (clk),
    .rst_n_sync     (rst_n_sync),
    .run_start      (dut.run_start),
    .round_valid    (dut.round_valid),
    .round_done     (dut.round_done),
    .round_bands    (dut.round_bands),
    .held           (dut.held),
    .line_valid     (dut.line_valid),
    .slice_idle     (dut.slice_idle),
    .output_idle    (dut.output_idle),
    .drain_busy     (dut.u_drain_control.busy),
    .flushing       (dut.u_drain_control.flushing),
    .word           (dut.u_drain_control.word),
    .slice          (dut.u_drain_control.slice),
    .credit         (dut.u_drain_control.credit),
    .held_ready     (dut.u_drain_control.held_ready),
    .sequencer_kept (sequencer_kept),
    .start_kept     (start_kept),
    .idle_kept      (idle_kept),
    .groups_on_time (groups_on_time),
    .group_waiting  (group_waiting)
  );

  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    assume (sequencer_kept);
    assume (start_kept);
    assume (idle_kept);
    if (GROUPS_ON_TIME) begin
      assume (groups_on_time);
    end

    // Every use of output_idle is ANDed with all four slice_idle flags, so the two copies only
    // need to agree while every partition reports idle
    if (reset_seen) begin
      assert (!(&dut.slice_idle) || dut.output_idle == held_idle);
    end
  end

endmodule

// Cells and macros behind the wrappers, cut free
(* blackbox *)
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic CLK,
  input  logic GATE,
  input  logic SCE
);
endmodule

(* blackbox *)
module sg13g2_mux2_2 (
  input  logic A0,
  input  logic A1,
  input  logic S,
  output logic X
);
endmodule

(* blackbox *)
module RM_IHPSG13_1P_1024x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [9:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [9:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);
endmodule
