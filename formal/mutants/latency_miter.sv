// Latency maximum of the scheduler with bank 3 as designed and as mutated. Banks 2 and 3 share
// one pair, so the slice gives them the same pushes, addresses and flags, and bank 2 stands
// beside both. Every push meets an empty queue or a leaving head (the slice lemmas prove it).
module latency_miter (
  input logic            rst_n_next,
  input logic            push_next,
  input logic [47:0]     pixels2_next,
  input logic [47:0]     pixels3_next,
  input logic [9:0]      push_addr_next,
  input logic            push_write_only_next,
  input logic            push_finish_next,
  input logic            functional_next,
  input logic [1:0]      drain_req_next,
  input logic [9:0]      drain_addr2_next,
  input logic [9:0]      drain_addr3_next,
  input logic [63:0]     dout2_next,
  input logic [63:0]     dout3_next,
  input logic            ctl_clear_next,
  input logic            settled_next,
  input logic            quiet_done_next,
  input logic            beat_valid_next,
  input logic [5:0]      beat_index_next,
  input logic [95:0]     beat_data_next,
  input logic            head_valid_next,
  input logic [1:0]      head_band_next,
  input logic [2:0]      head_stage_next,
  input logic [2:0]      head_slot_next,
  input logic            head_drop_next,
  input logic            head_admissible_next,
  input logic            drain_low_next,
  input logic            mbist_start_next,
  input logic            mbist_busy_next,
  input logic            datapath_idle_next,
  input logic [1:0]      wb_valid_low_next,
  input logic [1:0][4:0] wb_distance_low_next
);

  logic clk;

  clock_source u_clock (
    .clk (clk)
  );

  // Inputs change on the falling edge, away from the edge that samples them
  logic            rst_n;
  logic            push;
  logic [47:0]     pixels2;
  logic [47:0]     pixels3;
  logic [9:0]      push_addr;
  logic            push_write_only;
  logic            push_finish;
  logic            functional;
  logic [1:0]      drain_req;
  logic [9:0]      drain_addr2;
  logic [9:0]      drain_addr3;
  logic [63:0]     dout2;
  logic [63:0]     dout3;
  logic            ctl_clear;
  logic            settled;
  logic            quiet_done;
  logic            beat_valid;
  logic [5:0]      beat_index;
  logic [95:0]     beat_data;
  logic            head_valid;
  logic [1:0]      head_band;
  logic [2:0]      head_stage;
  logic [2:0]      head_slot;
  logic            head_drop;
  logic            head_admissible;
  logic            drain_low;
  logic            mbist_start;
  logic            mbist_busy;
  logic            datapath_idle;
  logic [1:0]      wb_valid_low;
  logic [1:0][4:0] wb_distance_low;

  always_ff @(negedge clk) begin
    rst_n <= rst_n_next;
    push <= push_next;
    pixels2 <= pixels2_next;
    pixels3 <= pixels3_next;
    push_addr <= push_addr_next;
    push_write_only <= push_write_only_next;
    push_finish <= push_finish_next;
    functional <= functional_next;
    drain_req <= drain_req_next;
    drain_addr2 <= drain_addr2_next;
    drain_addr3 <= drain_addr3_next;
    dout2 <= dout2_next;
    dout3 <= dout3_next;
    ctl_clear <= ctl_clear_next;
    settled <= settled_next;
    quiet_done <= quiet_done_next;
    beat_valid <= beat_valid_next;
    beat_index <= beat_index_next;
    beat_data <= beat_data_next;
    head_valid <= head_valid_next;
    head_band <= head_band_next;
    head_stage <= head_stage_next;
    head_slot <= head_slot_next;
    head_drop <= head_drop_next;
    head_admissible <= head_admissible_next;
    drain_low <= drain_low_next;
    mbist_start <= mbist_start_next;
    mbist_busy <= mbist_busy_next;
    datapath_idle <= datapath_idle_next;
    wb_valid_low <= wb_valid_low_next;
    wb_distance_low <= wb_distance_low_next;
  end

  // Banks of pair B
  logic [4:0] now;

  localparam int BANK_OUTPUTS = 1 + 1 + 1 + 1 + 10 + 64 + 64 + 1 + 5 + 1 + 2 + 1;

  logic [BANK_OUTPUTS-1:0] twin_outputs;
  logic [BANK_OUTPUTS-1:0] gold_outputs;
  logic [BANK_OUTPUTS-1:0] gate_outputs;

  bank_datapath #(
    .BANK (2)
  ) twin (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (1'b0),
    .now             (now),
    .functional      (functional),
    .push            (push),
    .push_pixels     (pixels2),
    .push_addr       (push_addr),
    .push_write_only (push_write_only),
    .push_finish     (push_finish),
    .drain_req       (drain_req[0]),
    .drain_addr      (drain_addr2),
    .drain_grant     (twin_outputs[0]),
    .sram_men        (twin_outputs[1]),
    .sram_wen        (twin_outputs[2]),
    .sram_ren        (twin_outputs[3]),
    .sram_addr       (twin_outputs[13:4]),
    .sram_din        (twin_outputs[77:14]),
    .sram_dout       (dout2),
    .capture         (twin_outputs[141:78]),
    .wb_valid        (twin_outputs[142]),
    .wb_distance     (twin_outputs[147:143]),
    .finish_valid    (twin_outputs[148]),
    .finish_band     (twin_outputs[150:149]),
    .idle            (twin_outputs[151])
  );

  bank_datapath #(
    .BANK (3)
  ) gold (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (1'b0),
    .now             (now),
    .functional      (functional),
    .push            (push),
    .push_pixels     (pixels3),
    .push_addr       (push_addr),
    .push_write_only (push_write_only),
    .push_finish     (push_finish),
    .drain_req       (drain_req[1]),
    .drain_addr      (drain_addr3),
    .drain_grant     (gold_outputs[0]),
    .sram_men        (gold_outputs[1]),
    .sram_wen        (gold_outputs[2]),
    .sram_ren        (gold_outputs[3]),
    .sram_addr       (gold_outputs[13:4]),
    .sram_din        (gold_outputs[77:14]),
    .sram_dout       (dout3),
    .capture         (gold_outputs[141:78]),
    .wb_valid        (gold_outputs[142]),
    .wb_distance     (gold_outputs[147:143]),
    .finish_valid    (gold_outputs[148]),
    .finish_band     (gold_outputs[150:149]),
    .idle            (gold_outputs[151])
  );

  bank_datapath_mutant #(
    .BANK (3)
  ) gate (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (1'b0),
    .now             (now),
    .functional      (functional),
    .push            (push),
    .push_pixels     (pixels3),
    .push_addr       (push_addr),
    .push_write_only (push_write_only),
    .push_finish     (push_finish),
    .drain_req       (drain_req[1]),
    .drain_addr      (drain_addr3),
    .drain_grant     (gate_outputs[0]),
    .sram_men        (gate_outputs[1]),
    .sram_wen        (gate_outputs[2]),
    .sram_ren        (gate_outputs[3]),
    .sram_addr       (gate_outputs[13:4]),
    .sram_din        (gate_outputs[77:14]),
    .sram_dout       (dout3),
    .capture         (gate_outputs[141:78]),
    .wb_valid        (gate_outputs[142]),
    .wb_distance     (gate_outputs[147:143]),
    .finish_valid    (gate_outputs[148]),
    .finish_band     (gate_outputs[150:149]),
    .idle            (gate_outputs[151])
  );

  // One scheduler sees bank 3 as designed, the other as mutated
  localparam int SCHEDULER_OUTPUTS = 1 + 4 + 4 * 48 + 10 + 1 + 1 + 1 + 1 + 5 + 4 + 1;

  logic [SCHEDULER_OUTPUTS-1:0] gold_scheduler;
  logic [SCHEDULER_OUTPUTS-1:0] gate_scheduler;
  logic [3:0]                   gold_wb_valid;
  logic [3:0]                   gate_wb_valid;
  logic [3:0][4:0]              gold_wb_distance;
  logic [3:0][4:0]              gate_wb_distance;

  assign gold_wb_valid = {gold_outputs[142], twin_outputs[142], wb_valid_low};
  assign gate_wb_valid = {gate_outputs[142], twin_outputs[142], wb_valid_low};
  assign gold_wb_distance = {gold_outputs[147:143], twin_outputs[147:143], wb_distance_low};
  assign gate_wb_distance = {gate_outputs[147:143], twin_outputs[147:143], wb_distance_low};
  assign now = gold_scheduler[213:209];

  slice_scheduler gold_schedule (
    .clk              (clk),
    .rst_n            (rst_n),
    .ctl_clear        (ctl_clear),
    .settled          (settled),
    .quiet_done       (quiet_done),
    .beat_valid       (beat_valid),
    .beat_index       (beat_index),
    .beat_data        (beat_data),
    .head_valid       (head_valid),
    .head_band        (head_band),
    .head_stage       (head_stage),
    .head_slot        (head_slot),
    .head_drop        (head_drop),
    .head_admissible  (head_admissible),
    .row_start        (gold_scheduler[0]),
    .drain_low        (drain_low),
    .push             (gold_scheduler[4:1]),
    .push_pixels      (gold_scheduler[196:5]),
    .push_addr        (gold_scheduler[206:197]),
    .push_write_only  (gold_scheduler[207]),
    .push_finish      (gold_scheduler[208]),
    .wb_valid         (gold_wb_valid),
    .wb_distance      (gold_wb_distance),
    .mbist_start      (mbist_start),
    .mbist_busy       (mbist_busy),
    .datapath_idle    (datapath_idle),
    .adc_ready        (gold_scheduler[214]),
    .desc_allow       (gold_scheduler[215]),
    .now              (gold_scheduler[213:209]),
    .stat_latency_max (gold_scheduler[219:216]),
    .stat_idle        (gold_scheduler[220])
  );

  slice_scheduler gate_schedule (
    .clk              (clk),
    .rst_n            (rst_n),
    .ctl_clear        (ctl_clear),
    .settled          (settled),
    .quiet_done       (quiet_done),
    .beat_valid       (beat_valid),
    .beat_index       (beat_index),
    .beat_data        (beat_data),
    .head_valid       (head_valid),
    .head_band        (head_band),
    .head_stage       (head_stage),
    .head_slot        (head_slot),
    .head_drop        (head_drop),
    .head_admissible  (head_admissible),
    .row_start        (gate_scheduler[0]),
    .drain_low        (drain_low),
    .push             (gate_scheduler[4:1]),
    .push_pixels      (gate_scheduler[196:5]),
    .push_addr        (gate_scheduler[206:197]),
    .push_write_only  (gate_scheduler[207]),
    .push_finish      (gate_scheduler[208]),
    .wb_valid         (gate_wb_valid),
    .wb_distance      (gate_wb_distance),
    .mbist_start      (mbist_start),
    .mbist_busy       (mbist_busy),
    .datapath_idle    (datapath_idle),
    .adc_ready        (gate_scheduler[214]),
    .desc_allow       (gate_scheduler[215]),
    .now              (gate_scheduler[213:209]),
    .stat_latency_max (gate_scheduler[219:216]),
    .stat_idle        (gate_scheduler[220])
  );

  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Every output of bank 3 but the distance itself, and every output of the scheduler
  logic [BANK_OUTPUTS-1:0] distance_mask;

  assign distance_mask = ~(BANK_OUTPUTS'(5'h1f) << 143);

  always_ff @(posedge clk) begin
    if (reset_seen) begin
      // one word per queue at most
      assume (!gold.u_queue.push || !gold.u_queue.head_valid || gold.u_queue.pop);

      assert ((gold_outputs & distance_mask) == (gate_outputs & distance_mask));
      assert (gold_scheduler == gate_scheduler);
    end
  end

endmodule
