// Miter of bank 0's datapath as designed and with its functional input ignored, as the mutated
// slice drives it high. While a march runs the bank holds no word, takes none and is asked for
// no drain read (the slice lemmas prove it).
module bank_miter (
  input logic        rst_n_next,
  input logic [4:0]  now_next,
  input logic        functional_next,
  input logic        push_next,
  input logic [47:0] push_pixels_next,
  input logic [9:0]  push_addr_next,
  input logic        push_write_only_next,
  input logic        push_finish_next,
  input logic        drain_req_next,
  input logic [9:0]  drain_addr_next,
  input logic [63:0] sram_dout_next
);

  logic clk;

  clock_source u_clock (
    .clk (clk)
  );

  // Inputs change on the falling edge, away from the edge that samples them
  logic        rst_n;
  logic [4:0]  now;
  logic        functional;
  logic        push;
  logic [47:0] push_pixels;
  logic [9:0]  push_addr;
  logic        push_write_only;
  logic        push_finish;
  logic        drain_req;
  logic [9:0]  drain_addr;
  logic [63:0] sram_dout;

  always_ff @(negedge clk) begin
    rst_n <= rst_n_next;
    now <= now_next;
    functional <= functional_next;
    push <= push_next;
    push_pixels <= push_pixels_next;
    push_addr <= push_addr_next;
    push_write_only <= push_write_only_next;
    push_finish <= push_finish_next;
    drain_req <= drain_req_next;
    drain_addr <= drain_addr_next;
    sram_dout <= sram_dout_next;
  end

  localparam int OUTPUTS = 1 + 1 + 1 + 1 + 10 + 64 + 64 + 1 + 5 + 1 + 2 + 1;

  logic [OUTPUTS-1:0] gold_outputs;
  logic [OUTPUTS-1:0] gate_outputs;

  bank_datapath #(
    .BANK (0)
  ) gold (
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
    .drain_req       (drain_req),
    .drain_addr      (drain_addr),
    .drain_grant     (gold_outputs[0]),
    .sram_men        (gold_outputs[1]),
    .sram_wen        (gold_outputs[2]),
    .sram_ren        (gold_outputs[3]),
    .sram_addr       (gold_outputs[13:4]),
    .sram_din        (gold_outputs[77:14]),
    .sram_dout       (sram_dout),
    .capture         (gold_outputs[141:78]),
    .wb_valid        (gold_outputs[142]),
    .wb_distance     (gold_outputs[147:143]),
    .finish_valid    (gold_outputs[148]),
    .finish_band     (gold_outputs[150:149]),
    .idle            (gold_outputs[151])
  );

  bank_datapath_mutant #(
    .BANK (0)
  ) gate (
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
    .drain_req       (drain_req),
    .drain_addr      (drain_addr),
    .drain_grant     (gate_outputs[0]),
    .sram_men        (gate_outputs[1]),
    .sram_wen        (gate_outputs[2]),
    .sram_ren        (gate_outputs[3]),
    .sram_addr       (gate_outputs[13:4]),
    .sram_din        (gate_outputs[77:14]),
    .sram_dout       (sram_dout),
    .capture         (gate_outputs[141:78]),
    .wb_valid        (gate_outputs[142]),
    .wb_distance     (gate_outputs[147:143]),
    .finish_valid    (gate_outputs[148]),
    .finish_band     (gate_outputs[150:149]),
    .idle            (gate_outputs[151])
  );

  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen) begin
      // quiet bank during a march
      assume (functional || (gold_outputs[151] && !push && !drain_req));

      assert (gold_outputs == gate_outputs);
    end
  end

endmodule
