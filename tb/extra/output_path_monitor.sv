// Contract of the output path, checked at every clk edge of the testbench's runs
module output_path_monitor (
  input logic        clk,
  input logic        rst_n_sync,
  input logic        run_start,
  input logic        round_valid,
  input logic        round_done,
  input logic [3:0]  round_bands,
  input logic [15:0] held,
  input logic [3:0]  line_valid,
  input logic [3:0]  slice_idle,
  input logic        output_idle,
  input logic        drain_busy,
  input logic        flushing,
  input logic [6:0]  word,
  input logic [1:0]  slice,
  input logic        credit,
  input logic        held_ready
);

  logic sequencer_kept;
  logic start_kept;
  logic idle_kept;
  logic groups_on_time;
  logic group_waiting;

  output_path_contract u_contract (
    .clk            (clk),
    .rst_n_sync     (rst_n_sync),
    .run_start      (run_start),
    .round_valid    (round_valid),
    .round_done     (round_done),
    .round_bands    (round_bands),
    .held           (held),
    .line_valid     (line_valid),
    .slice_idle     (slice_idle),
    .output_idle    (output_idle),
    .drain_busy     (drain_busy),
    .flushing       (flushing),
    .word           (word),
    .slice          (slice),
    .credit         (credit),
    .held_ready     (held_ready),
    .sequencer_kept (sequencer_kept),
    .start_kept     (start_kept),
    .idle_kept      (idle_kept),
    .groups_on_time (groups_on_time),
    .group_waiting  (group_waiting)
  );

  longint cycle = 0;
  int     failures = 0;
  int     groups = 0;
  longint smallest_margin = -1;

  task automatic fail(input string rule);
    failures++;
    if (failures <= 20) begin
      $display("OUTPUT PATH CONTRACT FAIL %0.1f ns: %s, drain at word %0d slice %0d, slice_idle %b, held %h",
               $realtime, rule, word, slice, slice_idle, held);
    end
  endtask

  // Cycle at which each intake last became complete for the round's bands
  longint complete_cycle [4];
  logic [3:0] complete_before = 4'd0;
  logic [3:0] complete;
  logic [8:0] pointer_before = 9'd0;
  bit         measured = 1'b0;

  for (genvar p = 0; p < 4; p++) begin : g_complete
    assign complete[p] = round_bands != 4'd0 && (held[4*p +: 4] & round_bands) == round_bands;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    complete_before <= complete;
    pointer_before <= {word, slice};
    for (int p = 0; p < 4; p++) begin
      if (complete[p] && !complete_before[p]) begin
        complete_cycle[p] <= cycle;
      end
    end

    if (rst_n_sync) begin
      if (!sequencer_kept) begin
        fail("round inputs changed outside a START or a round end");
      end
      if (!start_kept) begin
        fail("START taken with a partition busy or the output path not empty");
      end
      if (!idle_kept) begin
        fail("partition idle in the middle of a round or with line_valid high");
      end
      if (!groups_on_time) begin
        fail("group after word 0 not complete when its frame could start");
      end

      // Margin of the group at the moment its frame could first start
      if ({word, slice} != pointer_before) begin
        measured = 1'b0;
      end
      if (group_waiting && !measured) begin
        measured = 1'b1;
        groups++;
        if (held_ready && (smallest_margin < 0 || cycle - complete_cycle[slice] < smallest_margin)) begin
          smallest_margin = cycle - complete_cycle[slice];
        end
      end
    end
  end

  final begin
    $display("OUTPUT PATH CONTRACT %s: %0d failures, %0d groups after word 0 checked%s",
             failures == 0 ? "PASS" : "FAIL", failures, groups,
             groups == 0 ? "" : $sformatf(", smallest margin %0d cycles", smallest_margin));
  end

endmodule

bind surcoat_tdi output_path_monitor u_output_path_monitor (
  .clk         (clk),
  .rst_n_sync  (rst_n_sync),
  .run_start   (run_start),
  .round_valid (round_valid),
  .round_done  (round_done),
  .round_bands (round_bands),
  .held        (held),
  .line_valid  (line_valid),
  .slice_idle  (slice_idle),
  .output_idle (output_idle),
  .drain_busy  (u_drain_control.busy),
  .flushing    (u_drain_control.flushing),
  .word        (u_drain_control.word),
  .slice       (u_drain_control.slice),
  .credit      (u_drain_control.credit),
  .held_ready  (u_drain_control.held_ready)
);
