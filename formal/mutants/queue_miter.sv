// Miter of bank_queue and its mutated copy. The slice pushes a word only into an empty queue
// or in the cycle in which the head leaves (the slice lemmas prove it), and pops only a valid
// head.
module queue_miter (
  input logic        rst_n_next,
  input logic        push_next,
  input logic [64:0] push_data_next,
  input logic        pop_next
);

  logic clk;

  clock_source u_clock (
    .clk (clk)
  );

  // Inputs change on the falling edge, away from the edge that samples them
  logic        rst_n;
  logic        push;
  logic [64:0] push_data;
  logic        pop;

  always_ff @(negedge clk) begin
    rst_n <= rst_n_next;
    push <= push_next;
    push_data <= push_data_next;
    pop <= pop_next;
  end

  logic        gold_head_valid;
  logic        gate_head_valid;
  logic [64:0] gold_head_data;
  logic [64:0] gate_head_data;

  bank_queue gold (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .push        (push),
    .push_data   (push_data),
    .pop         (pop),
    .head_valid  (gold_head_valid),
    .head_data   (gold_head_data)
  );

  bank_queue_mutant gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .push        (push),
    .push_data   (push_data),
    .pop         (pop),
    .head_valid  (gate_head_valid),
    .head_data   (gate_head_data)
  );

  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen) begin
      // one word at most
      assume (!push || !gold_head_valid || pop);
      assume (!pop || gold_head_valid);

      assert (gold_head_valid == gate_head_valid);
      assert (gold_head_data == gate_head_data);
    end
  end

endmodule
