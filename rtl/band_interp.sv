// Cross-track interpolator of one band: out[c] = (x[c]*(256 - f) + x[c+1]*f + 128) >> 8,
// computed as x[c] + (((x[c+1] - x[c])*f + 128) >>> 8). The state holds the last word of each
// slice in arrival order, so the current word is always that of the slice being issued.
// Column 512(p+1) is kept from the start of the line until the flush of slice p needs it,
// and the last column of the line uses itself as its neighbour.
module band_interp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        scan_en,
  input  logic [7:0]  fraction,
  input  logic        event_land,
  input  logic [1:0]  event_slice,
  input  logic [1:0]  event_kind,
  input  logic        event_write,
  input  logic [63:0] event_word,
  input  logic        advance,
  output logic [15:0] result
);

  // Own copy of the interpolator control
  logic       write_slot;
  logic       head_slot;
  logic [1:0] head_slice;
  logic       head_load;
  logic       head_flush;
  logic       queue_pop;
  logic       issue;
  logic       load_neighbour;

  interp_control u_control (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (clear),
    .event_land     (event_land),
    .event_slice    (event_slice),
    .event_kind     (event_kind),
    .advance        (advance),
    .queue_count    (),
    .queue_pop      (queue_pop),
    .write_slot     (write_slot),
    .head_slot      (head_slot),
    .head_slice     (head_slice),
    .head_load      (head_load),
    .head_flush     (head_flush),
    .issue          (issue),
    .load_neighbour (load_neighbour),
    .out_valid      (),
    .out_first      (),
    .out_last       (),
    .idle           ()
  );

  logic [63:0] queue_word [2];
  logic [63:0] head_word;
  logic [63:0] current;
  logic [63:0] waiting [3];
  logic [15:0] seam [3];

  assign head_word = queue_word[head_slot];

  // Event queue
  for (genvar e = 0; e < 2; e++) begin : g_queue
    logic        queue_clk;
    logic [63:0] entry;

    clock_gate u_queue_gate (
      .clk         (clk),
      .enable      (event_write && (write_slot == 1'(e))),
      .test_enable (scan_en),
      .gated_clk   (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      entry <= event_word;
    end

    assign queue_word[e] = entry;
  end

  // Slice state, shifted as each event retires. The current word also moves down by one
  // column at each issue, so that the column in use and its neighbour are always its two
  // lowest ones. The third issue brings in the neighbour of the last column.
  logic        state_clk;
  logic        current_clk;
  logic [15:0] neighbour;

  clock_gate u_state_gate (
    .clk         (clk),
    .enable      (queue_pop),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  clock_gate u_current_gate (
    .clk         (clk),
    .enable      (queue_pop || issue),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk) begin
    if (queue_pop) begin
      current <= waiting[0];
    end else if (load_neighbour) begin
      current <= {32'd0, neighbour, current[31:16]};
    end else begin
      current <= {16'd0, current[63:16]};
    end
  end

  always_ff @(posedge state_clk) begin
    waiting[0] <= waiting[1];
    waiting[1] <= waiting[2];
    waiting[2] <= head_word;
  end

  // Seams: column 0 of slice p + 1, kept for the last column of slice p
  for (genvar p = 0; p < 3; p++) begin : g_seam
    logic        seam_clk;
    logic [15:0] column_kept;

    clock_gate u_seam_gate (
      .clk         (clk),
      .enable      (queue_pop && head_load && (head_slice == 2'(p + 1))),
      .test_enable (scan_en),
      .gated_clk   (seam_clk)
    );

    always_ff @(posedge seam_clk) begin
      column_kept <= head_word[15:0];
    end

    assign seam[p] = column_kept;
  end

  // Neighbour of column 512p + 4j + 3: the next word of the slice, or at the end of the line
  // column 0 of the next slice, or for the last slice the column itself
  logic [15:0] near;
  logic [15:0] far;

  always_comb begin
    if (!head_flush) begin
      neighbour = head_word[15:0];
    end else begin
      case (head_slice)
        2'd0: neighbour = seam[0];
        2'd1: neighbour = seam[1];
        2'd2: neighbour = seam[2];
        default: neighbour = current[31:16];
      endcase
    end
  end

  assign near = current[15:0];
  assign far = current[31:16];

  // Multiplier pipeline: difference, product, then the rounded sum, which is registered
  // because the packer sits at the centre of the die and the interpolators do not
  // Adding 128 and shifting by 8 equals taking product bits 23 to 8 and adding bit 7, so the
  // rounding becomes the carry-in of the last add and product bits 6 to 0 are dropped. The
  // product is exact modulo 2^24, which is all that the 16-bit result needs.
  logic               pipe_clk;
  logic [15:0]        base_a;
  logic signed [16:0] diff_a;
  logic [23:0]        product;
  logic [15:0]        base_b;
  logic [16:0]        product_b;

  clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // The fraction changes only at an accepted START, which needs the output path empty, so a
  // copy held here one cycle later keeps the wire from the registers out of the multiplier
  logic [7:0] fraction_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fraction_held <= 8'd0;
    end else begin
      fraction_held <= fraction;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(issue && fraction_held != fraction))
        else $error("band_interp: column issued with a fraction that has not settled");
    end
  end

  assign product = 24'(diff_a * $signed({1'b0, fraction_held}));

  always_ff @(posedge pipe_clk) begin
    base_a <= near;
    diff_a <= $signed({1'b0, far}) - $signed({1'b0, near});
    base_b <= base_a;
    product_b <= product[23:7];
    result <= base_b + product_b[16:1] + {15'd0, product_b[0]};
  end

endmodule
