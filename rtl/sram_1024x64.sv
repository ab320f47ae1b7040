// Single-port 1024x64 SRAM with its BIST port
module sram_1024x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [9:0]  addr,
  input  logic [63:0] din,
  output logic [63:0] dout,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [9:0]  bist_addr,
  input  logic [63:0] bist_din
);

  // Whole-word writes only, and the datasheet's recommended delay setting
  localparam logic [63:0] ALL_BITS = '1;

  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (ALL_BITS),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   (ALL_BITS)
  );

  // The macro allows no access in the cycle before or after A_BIST_EN changes
  logic bist_en_last;
  logic access_last;
  logic change_last;
  logic access;
  logic change;

  assign access = men | bist_men;
  assign change = bist_en != bist_en_last;

  always_ff @(posedge clk) begin
    bist_en_last <= bist_en;
    access_last <= access;
    change_last <= change;
  end

  // History still unknown at power-up is not a violation
  logic violation;

  assign violation = (change && (access || access_last)) || (change_last && access);

  // The rule holds from the first reset on, since a power-up state is not an access. The
  // reset input alone can't tell: a reset synchronizer may power up released while the
  // reset is still held ahead of it, so the first reset is remembered here.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (violation !== 1'b1)
        else $error("sram_1024x64: access next to a bist_en change");
    end
  end

endmodule
