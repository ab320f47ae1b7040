// Port model of RM_IHPSG13_1P_1024x64_c2_bm_bist for the proofs. The array is left out: a
// read returns read_word, which the proof script ties between the two copies of a macro, and a
// write with the read enable also set drives out a word of its own copy, as the bench's model
// does. The proofs assert that both copies see the same writes and reads, so both arrays
// would hold the same words.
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

  // BIST multiplexers
  logic        enable;
  logic        write;
  logic        read;
  logic [9:0]  address;
  logic [63:0] data_in;

  assign enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign read = A_BIST_EN ? A_BIST_REN : A_REN;
  assign address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign data_in = A_BIST_EN ? A_BIST_DIN : A_DIN;

  // operations as the array sees them
  logic write_op;
  logic read_op;

  assign write_op = enable && write;
  assign read_op = enable && read && !write;

  // Left undriven, so that each is a free word in every cycle
  logic [63:0] read_word;
  logic [63:0] written_word;

  logic [63:0] read_data;

  always_ff @(posedge A_CLK) begin
    if (write_op && read) begin
      read_data <= written_word;
    end else if (read_op) begin
      read_data <= read_word;
    end
  end

  assign A_DOUT = read_data;

endmodule
