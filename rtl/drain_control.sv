// Drain control: steps through the groups of each drain round in output order (word j, then
// slice p) and gives each group a frame of four cycles in the realignment buffer. A frame
// starts once the slice's intake holds every band of the round and, in rounds that output a
// line, once the interpolator queue will have a free entry when the frame's data arrive.
// Rounds with output end with four flush frames that release column 512p + 511 of each slice.
module drain_control (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          clear,
  input  logic          scan_en,
  input  logic          round_valid,
  input  logic [3:0]    round_bands,
  output logic          round_done,
  input  logic [15:0]   held,
  input  logic [1023:0] words,
  input  logic [3:0]    intake_selected,
  output logic [15:0]   release_bands,
  output logic          frame_active,
  output logic [1:0]    frame_phase,
  output logic [1:0]    frame_slice,
  output logic [6:0]    frame_word,
  output logic          frame_read,
  output logic [2:0]    frame_write,
  output logic [191:0]  write_words,
  input  logic [1:0]    queue_count,
  input  logic          queue_pop,
  output logic          event_land,
  output logic [1:0]    event_slice,
  output logic [1:0]    event_kind,
  output logic          band3_write,
  output logic [63:0]   band3_word,
  output logic          idle
);

  localparam logic [1:0] KIND_LOAD = 2'd0;
  localparam logic [1:0] KIND_NORMAL = 2'd1;
  localparam logic [1:0] KIND_START = 2'd2;
  localparam logic [1:0] KIND_FLUSH = 2'd3;

  logic         busy;
  logic [1:0]   phase;
  logic [1:0]   slice;
  logic [6:0]   word;
  logic         flushing;
  logic         output_round;
  logic [255:0] slice_words;
  logic [1:0]   slice_next;
  logic         held_ready;
  logic         group_ready;
  logic [2:0]   queue_after;
  logic         credit;
  logic         start;
  logic         frame_end;
  logic [1:0]   kind;

  logic [3:0]   land_valid;
  logic [1:0]   land_slice [4];
  logic [1:0]   land_kind [4];

  assign output_round = round_bands[3];
  // Only the intake of the frame's slice presents its words
  assign slice_words = words[255:0] | words[511:256] | words[767:512] | words[1023:768];
  assign group_ready = flushing || held_ready;

  // The queue holds two events. Count what it will hold after this cycle's landing and pop.
  assign queue_after = {1'b0, queue_count} + {2'b00, land_valid[3]} - {2'b00, queue_pop};
  assign credit = !output_round || (queue_after < 3'd2);

  assign start = !busy && round_valid && !round_done && group_ready && credit;
  assign frame_end = busy && (phase == 2'd3);

  always_comb begin
    if (flushing) begin
      kind = KIND_FLUSH;
    end else if (word == 7'd0) begin
      kind = KIND_LOAD;
    end else if ((word == 7'd1) && (slice == 2'd0)) begin
      kind = KIND_START;
    end else begin
      kind = KIND_NORMAL;
    end
  end

  // Frame phases
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      phase <= 2'd0;
    end else if (clear) begin
      busy <= 1'b0;
      phase <= 2'd0;
    end else if (start) begin
      busy <= 1'b1;
      phase <= 2'd1;
    end else if (busy) begin
      phase <= phase + 2'd1;
      if (phase == 2'd3) begin
        busy <= 1'b0;
      end
    end
  end

  // Group pointer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice <= 2'd0;
      word <= 7'd0;
      flushing <= 1'b0;
      round_done <= 1'b0;
    end else if (clear) begin
      slice <= 2'd0;
      word <= 7'd0;
      flushing <= 1'b0;
      round_done <= 1'b0;
    end else begin
      round_done <= 1'b0;
      if (frame_end) begin
        slice <= slice_next;
        if (flushing) begin
          if (slice == 2'd3) begin
            flushing <= 1'b0;
            round_done <= 1'b1;
          end
        end else if (slice == 2'd3) begin
          word <= word + 7'd1;
          if (word == 7'd127) begin
            flushing <= output_round;
            round_done <= !output_round;
          end
        end
      end
    end
  end

  // Group complete in the intake of the next slice
  // The check is registered to keep the intake wires out of the frame start. It can only
  // lag, because the entries of a slice are released only by that slice's own frame.
  assign slice_next = frame_end ? slice + 2'd1 : slice;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_ready <= 1'b0;
    end else begin
      held_ready <= (held[4*slice_next +: 4] & round_bands) == round_bands;
    end
  end

  // Words of the frame's slice, held from its second cycle for the writes of its last two. The
  // intake keeps them until the frame's own release, so the slice multiplexer and the wires
  // from the intakes stay out of the write cycles.
  logic         words_clk;
  logic [255:0] frame_words;

  clock_gate u_words_gate (
    .clk         (clk),
    .enable      (busy && (phase == 2'd1)),
    .test_enable (scan_en),
    .gated_clk   (words_clk)
  );

  always_ff @(posedge words_clk) begin
    frame_words <= slice_words;
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(busy && (phase == 2'd1) && (intake_selected != (4'd1 << slice))))
        else $error("drain_control: frame words loaded with intake selects %b for slice %0d", intake_selected, slice);
    end
  end

  // Event landing, four cycles after the frame starts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      land_valid <= 4'd0;
    end else if (clear) begin
      land_valid <= 4'd0;
    end else begin
      land_valid <= {land_valid[2:0], start && output_round};
    end
  end

  always_ff @(posedge clk) begin
    land_slice[0] <= slice;
    land_kind[0] <= kind;
    for (int s = 1; s < 4; s++) begin
      land_slice[s] <= land_slice[s-1];
      land_kind[s] <= land_kind[s-1];
    end
  end

  assign event_land = land_valid[3];
  assign event_slice = land_slice[3];
  assign event_kind = land_kind[3];

  // Frame outputs
  assign frame_active = start || busy;
  assign frame_phase = busy ? phase : 2'd0;
  assign frame_slice = slice;
  assign frame_word = word;
  assign frame_read = output_round && !flushing;
  assign frame_write = flushing ? 3'd0 : round_bands[2:0];
  assign write_words = frame_words[191:0];

  // Band 3 goes to its interpolator with the rank-0 read data of the frame
  assign band3_write = frame_end && output_round && !flushing;
  assign band3_word = frame_words[255:192];

  always_comb begin
    release_bands = 16'd0;
    for (int s = 0; s < 4; s++) begin
      if (frame_end && !flushing && slice == 2'(s)) begin
        release_bands[4*s +: 4] = round_bands;
      end
    end
  end

  assign idle = !busy && (land_valid == 4'd0);

endmodule
