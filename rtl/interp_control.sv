// Interpolator control. Group events land in a queue of two; the head event issues its four
// columns into the multiplier pipeline, one a cycle, and then retires, which shifts the slice
// state. Load events (word 0 of a line) issue nothing. The whole pipeline moves only while the
// output packer can take a column. Each band interpolator keeps a copy of this control beside
// it, and one more copy serves the drain and the packer.
module interp_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,
  input  logic       event_land,
  input  logic [1:0] event_slice,
  input  logic [1:0] event_kind,
  input  logic       advance,
  output logic [1:0] queue_count,
  output logic       queue_pop,
  output logic       write_slot,
  output logic       head_slot,
  output logic [1:0] head_slice,
  output logic       head_load,
  output logic       head_flush,
  output logic       issue,
  output logic       load_neighbour,
  output logic       out_valid,
  output logic       out_first,
  output logic       out_last,
  output logic       idle
);

  localparam logic [1:0] KIND_LOAD = 2'd0;
  localparam logic [1:0] KIND_START = 2'd2;
  localparam logic [1:0] KIND_FLUSH = 2'd3;

  logic [1:0] entry_slice [2];
  logic [1:0] entry_kind [2];
  logic [1:0] head_kind;
  logic       head_valid;
  logic [1:0] column;
  logic       last_column;

  assign head_valid = queue_count != 2'd0;
  assign head_slice = entry_slice[head_slot];
  assign head_kind = entry_kind[head_slot];
  assign head_load = head_kind == KIND_LOAD;
  assign head_flush = head_kind == KIND_FLUSH;
  assign issue = head_valid && !head_load && advance;
  assign last_column = column == 2'd3;
  assign load_neighbour = issue && (column == 2'd2);
  assign queue_pop = head_valid && (head_load || (issue && last_column));

  // Event queue. The copies see the same inputs, so they are kept apart in synthesis: one
  // shared queue head would select the sources of all four interpolators across the die.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
      write_slot <= 1'b0;
      head_slot <= 1'b0;
      column <= 2'd0;
    end else if (clear) begin
      queue_count <= 2'd0;
      write_slot <= 1'b0;
      head_slot <= 1'b0;
      column <= 2'd0;
    end else begin
      queue_count <= queue_count + {1'b0, event_land} - {1'b0, queue_pop};
      if (event_land) begin
        write_slot <= !write_slot;
      end
      if (queue_pop) begin
        head_slot <= !head_slot;
      end
      if (issue) begin
        column <= column + 2'd1;
      end
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (event_land) begin
      entry_slice[write_slot] <= event_slice;
      entry_kind[write_slot] <= event_kind;
    end
  end

  // Pipeline flags: difference, product, sum
  logic [2:0] stage_valid;
  logic [2:0] stage_first;
  logic [2:0] stage_last;
  logic       first;
  logic       last;

  assign first = (head_kind == KIND_START) && (column == 2'd0);
  assign last = head_flush && (head_slice == 2'd3) && last_column;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 3'd0;
      stage_first <= 3'd0;
      stage_last <= 3'd0;
    end else if (clear) begin
      stage_valid <= 3'd0;
      stage_first <= 3'd0;
      stage_last <= 3'd0;
    end else if (advance) begin
      stage_valid <= {stage_valid[1:0], issue};
      stage_first <= {stage_first[1:0], issue && first};
      stage_last <= {stage_last[1:0], issue && last};
    end
  end

  assign out_valid = stage_valid[2];
  assign out_first = stage_first[2];
  assign out_last = stage_last[2];
  assign idle = (queue_count == 2'd0) && (stage_valid == 3'd0);

endmodule
