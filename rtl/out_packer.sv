// Output packer: one word per column, {band 3, band 2, band 1, band 0}, on registered outputs.
// A skid register takes the column that is in flight when out_ready falls, so in_ready is a
// register and out_ready only reaches the output registers and the skid flag.
module out_packer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [63:0] in_data,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic        out_first,
  output logic        out_last,
  output logic        line_done,
  output logic        empty
);

  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_first;
  logic        skid_last;
  logic        output_free;

  assign in_ready = !skid_valid;
  assign output_free = !out_valid || out_ready;
  assign empty = !out_valid && !skid_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= 64'd0;
      out_first <= 1'b0;
      out_last <= 1'b0;
      skid_valid <= 1'b0;
      line_done <= 1'b0;
    end else begin
      line_done <= out_valid && out_ready && out_last;
      if (output_free) begin
        if (skid_valid) begin
          out_valid <= 1'b1;
          out_data <= skid_data;
          out_first <= skid_first;
          out_last <= skid_last;
          skid_valid <= 1'b0;
        end else begin
          out_valid <= in_valid;
          if (in_valid) begin
            out_data <= in_data;
            out_first <= in_first;
            out_last <= in_last;
          end
        end
      end else if (in_valid && !skid_valid) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // The skid register takes every column that arrives while it is empty, so out_ready, whose
  // budget leaves 3.6 ns inside, reaches only the flags and the output registers. Its content is
  // used only once skid_valid is set, in the cycle that it was loaded.
  always_ff @(posedge clk) begin
    if (in_valid && !skid_valid) begin
      skid_data <= in_data;
      skid_first <= in_first;
      skid_last <= in_last;
    end
  end

endmodule
