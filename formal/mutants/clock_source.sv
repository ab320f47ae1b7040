// The proofs' clock, declared for the SystemVerilog reader; clock_source.v defines it
(* blackbox *)
module clock_source (
  output logic clk
);
endmodule
