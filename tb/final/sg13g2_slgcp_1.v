// Clock gate with test enable, which read_liberty leaves out because a state table describes it
module sg13g2_slgcp_1 (CLK, GATE, SCE, GCLK);
  input CLK, GATE, SCE;
  output GCLK;
  reg enable;
  always @(CLK or GATE or SCE)
    if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
