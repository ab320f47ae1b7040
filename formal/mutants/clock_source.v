// Clock of the proofs: a level that changes in every step of the solver
module clock_source (
  output reg clk
);

  (* gclk *) reg step;

  initial clk = 1'b0;

  always @(posedge step) begin
    clk <= !clk;
  end

endmodule
