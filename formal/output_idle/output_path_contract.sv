// What the output path takes for granted from the row sequencer, register file and partitions
module output_path_contract #(
  parameter int LAST_WORD = 127
) (
  input  logic        clk,
  input  logic        rst_n_sync,
  input  logic        run_start,
  input  logic        round_valid,
  input  logic        round_done,
  input  logic [3:0]  round_bands,
  input  logic [15:0] held,
  input  logic [3:0]  line_valid,
  input  logic [3:0]  slice_idle,
  input  logic        output_idle,
  input  logic        drain_busy,
  input  logic        flushing,
  input  logic [6:0]  word,
  input  logic [1:0]  slice,
  input  logic        credit,
  input  logic        held_ready,
  output logic        sequencer_kept,
  output logic        start_kept,
  output logic        idle_kept,
  output logic        groups_on_time,
  output logic        group_waiting
);

  // Values of the previous cycle
  logic       started = 1'b0;
  logic       round_event = 1'b0;
  logic       valid_before = 1'b0;
  logic [3:0] bands_before = 4'd0;
  logic       start_allowed = 1'b0;
  logic [3:0] line_valid_before = 4'd0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    round_event <= run_start || round_done;
    valid_before <= round_valid;
    bands_before <= round_bands;
    start_allowed <= (&slice_idle) && output_idle;
    line_valid_before <= line_valid;
  end

  // Row sequencer: rounds clear in a core reset, the bands change only after a START or the end
  // of a round, and a round with bands, once open, stays open until its end
  assign sequencer_kept = (rst_n_sync || (round_bands == 4'd0 && !round_valid && !run_start)) &&
                          (!started || round_event || round_bands == bands_before) &&
                          (!started || round_event || !valid_before || round_valid) &&
                          (!started || !(round_event && round_valid)) &&
                          (!round_valid || round_bands != 4'd0);

  // Register file: a START is taken only with every partition idle and the output path empty
  assign start_kept = !run_start || start_allowed;

  // Partitions: one that has sent part of the current round and not yet all of it is never
  // idle, and stat_idle follows line_valid low by a cycle. The intake of slice p holds the
  // group after word once the drain has passed slice p, and the group of word before that.
  logic       round_open;
  logic [3:0] midway;

  assign round_open = round_valid && !round_done;

  for (genvar p = 0; p < 4; p++) begin : g_partition
    logic [3:0] entries;
    logic       passed;
    logic [6:0] group;
    logic       begun;
    logic       finished;

    assign entries = held[4*p +: 4];
    assign passed = slice > 2'(p);
    assign group = passed ? word + 7'd1 : word;
    assign begun = word != 7'd0 || passed || entries != 4'd0;
    assign finished = flushing || (word == 7'(LAST_WORD) && passed) ||
                      (group == 7'(LAST_WORD) && (entries & round_bands) == round_bands);
    assign midway[p] = round_open && begun && !finished;
  end

  assign idle_kept = (slice_idle & midway) == 4'd0 && (slice_idle & (line_valid | line_valid_before)) == 4'd0;

  // Partitions: in a round with output, every group after word 0 is complete in its intake by
  // the time its frame could start
  assign group_waiting = round_open && round_bands[3] && !drain_busy && !flushing && word != 7'd0 && credit;
  assign groups_on_time = !group_waiting || held_ready;

endmodule
