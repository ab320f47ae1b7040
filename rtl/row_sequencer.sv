// Row sequencer: runs the line periods of an imaging run and tracks its drain rounds.
// Each row_sync starts a period that requests the 32 rows, stage 7 first and bands 0 to 3
// within a stage, and pushes each row's descriptor into the four slices at the handshake.
// Drain round r (period r + 7) carries band b of ground line r - b, for the bands whose
// line lies inside the run. The run ends once every period is done and line N - 1 is out.
module row_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run_start,
  input  logic [15:0] run_lines,
  input  logic        row_sync,
  output logic        row_valid,
  input  logic        row_ready,
  output logic [4:0]  row_index,
  input  logic [3:0]  desc_ready,
  output logic        desc_valid,
  output logic [1:0]  desc_band,
  output logic [2:0]  desc_stage,
  output logic [2:0]  desc_slot,
  output logic        desc_drop,
  output logic        overrun,
  input  logic        round_done,
  output logic        round_valid,
  output logic [3:0]  round_bands,
  output logic [1:0]  round_slot0,
  output logic        round_slot1,
  input  logic        line_done,
  output logic        run_active
);

  localparam int PERIOD_BITS = 17;

  logic                   handshake;
  logic                   period_busy;
  logic                   pending;
  logic [1:0]             settle;
  logic [4:0]             row_count;
  logic [PERIOD_BITS-1:0] period;
  logic [PERIOD_BITS-1:0] periods_to_start;
  logic                   periods_left;
  logic                   last_row;
  logic                   in_progress;
  logic                   period_start;
  logic [15:0]            lines_left;

  assign handshake = row_valid && row_ready;
  assign periods_left = periods_to_start != '0;
  assign last_row = row_count == 5'd31;
  assign in_progress = period_busy && !(handshake && last_row);
  assign period_start = run_active && periods_left && !period_busy && (row_sync || pending);

  // Periods and overrun
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_active <= 1'b0;
      period_busy <= 1'b0;
      pending <= 1'b0;
      overrun <= 1'b0;
      row_count <= 5'd0;
      period <= '0;
      periods_to_start <= '0;
      lines_left <= 16'd0;
    end else if (run_start) begin
      run_active <= 1'b1;
      period_busy <= 1'b0;
      pending <= 1'b0;
      overrun <= 1'b0;
      row_count <= 5'd0;
      // The first period start wraps the counter to period 0
      period <= '1;
      periods_to_start <= {1'b0, run_lines} + PERIOD_BITS'(10);
      lines_left <= run_lines;
    end else begin
      overrun <= run_active && row_sync && in_progress;
      if (period_start) begin
        period_busy <= 1'b1;
        pending <= 1'b0;
        row_count <= 5'd0;
        period <= period + PERIOD_BITS'(1);
        periods_to_start <= periods_to_start - PERIOD_BITS'(1);
      end else if (handshake) begin
        row_count <= row_count + 5'd1;
        if (last_row) begin
          period_busy <= 1'b0;
        end
      end
      // One start is remembered while a period is still being requested. A row_sync in
      // the cycle of the last handshake is no overrun and starts the next period at once.
      if (run_active && row_sync && period_busy && periods_left) begin
        pending <= 1'b1;
      end
      if (line_done) begin
        lines_left <= lines_left - 16'd1;
      end
      if (run_active && !periods_left && !period_busy && !handshake && !(|settle) && !desc_valid && (lines_left == 16'd0)) begin
        run_active <= 1'b0;
      end
    end
  end

  // Row requests
  // The descriptor goes to the slices from a register, a cycle after its handshake, because
  // row_ready comes from the south edge and the slices span the die. The request then stays
  // low for three cycles, so that the four desc_ready flags seen next already count it.
  logic [2:0] stage;
  logic [1:0] band;
  logic [3:0] offset;
  logic [PERIOD_BITS-1:0] line;
  logic       before_run;
  logic       after_run;

  assign stage = ~row_count[4:2];
  assign band = row_count[1:0];
  assign offset = {1'b0, stage} + {2'b00, band};
  assign line = period - PERIOD_BITS'(offset);
  assign before_run = period < PERIOD_BITS'(offset);
  assign after_run = line >= {1'b0, run_lines};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
      settle <= 2'd0;
      desc_valid <= 1'b0;
      row_index <= 5'd0;
      desc_band <= 2'd0;
      desc_stage <= 3'd0;
      desc_slot <= 3'd0;
      desc_drop <= 1'b0;
    end else begin
      settle <= {settle[0], handshake};
      desc_valid <= handshake;
      row_valid <= period_busy && !handshake && !(|settle) && (&desc_ready);
      row_index <= {stage, band};
      desc_band <= band;
      desc_stage <= stage;
      desc_slot <= line[2:0];
      desc_drop <= before_run || after_run;
    end
  end

  // Drain rounds
  // Band b of round r holds line r - b, so the bands present shift up by one every round,
  // and band 0 enters while lines of the run are left.
  logic [15:0] lines_to_enter;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_bands <= 4'd0;
      lines_to_enter <= 16'd0;
      round_slot0 <= 2'd0;
      round_slot1 <= 1'b0;
      round_valid <= 1'b0;
    end else begin
      if (run_start) begin
        round_bands <= 4'b0001;
        lines_to_enter <= run_lines - 16'd1;
        round_slot0 <= 2'd0;
        round_slot1 <= 1'b1;
      end else if (round_done) begin
        round_bands <= {round_bands[2:0], lines_to_enter != 16'd0};
        if (lines_to_enter != 16'd0) begin
          lines_to_enter <= lines_to_enter - 16'd1;
        end
        round_slot0 <= (round_slot0 == 2'd2) ? 2'd0 : round_slot0 + 2'd1;
        round_slot1 <= !round_slot1;
      end
      round_valid <= run_active && !run_start && !round_done && (round_bands != 4'd0);
    end
  end

endmodule
