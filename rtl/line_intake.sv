// Drain intake of one slice: every word waits in the entry of its band until its group has
// been written to the realignment buffer. A word whose entry is still taken belongs to the
// next group and is held back on the line bus. The entries leave the intake only while the
// drain's frame is on this slice, so that the drain can OR the four intakes together.
module line_intake #(
  parameter int INDEX = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic         scan_en,
  input  logic         line_valid,
  output logic         line_ready,
  input  logic [63:0]  line_data,
  input  logic [1:0]   line_band,
  output logic [3:0]   held,
  output logic [255:0] words,
  input  logic [1:0]   frame_slice,
  output logic         selected,
  input  logic [3:0]   release_bands,
  output logic         empty
);

  logic [3:0] load;

  assign line_ready = !held[line_band];
  assign empty = held == 4'd0;

  always_comb begin
    load = 4'd0;
    load[line_band] = line_valid && line_ready;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 4'd0;
    end else if (clear) begin
      held <= 4'd0;
    end else begin
      held <= (held & ~release_bands) | load;
    end
  end

  // Frame select, registered here so that its fanout stays inside the intake. The drain loads
  // the frame's words two edges after its slice changes at the earliest.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      selected <= 1'b0;
    end else begin
      selected <= frame_slice == 2'(INDEX);
    end
  end

  // Band entries
  for (genvar b = 0; b < 4; b++) begin : g_entry
    logic        entry_clk;
    logic [63:0] entry;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (load[b]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= line_data;
    end

    assign words[64*b +: 64] = entry & {64{selected}};
  end

endmodule
