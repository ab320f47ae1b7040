// Properties of tdi_slice that the mutant miters take as assumptions. With MARCH clear: every
// staging queue holds one word at most, banks 2 and 3 move in step, and every word is written
// back 6 or 7 cycles after its beat. With MARCH set: while a march runs, no bank holds or takes
// a word and no drain read is asked for.
module slice_lemmas #(
  parameter bit MARCH = 1'b0
) (
  input logic        rst_n_next,
  input logic        adc_valid_next,
  input logic        adc_first_next,
  input logic [95:0] adc_data_next,
  input logic        desc_valid_next,
  input logic [1:0]  desc_band_next,
  input logic [2:0]  desc_stage_next,
  input logic [2:0]  desc_slot_next,
  input logic        desc_drop_next,
  input logic        line_ready_next,
  input logic        mbist_start_next,
  input logic [9:0]  mbist_passes_next,
  input logic        ctl_clear_next
);

  logic clk;

  clock_source u_clock (
    .clk (clk)
  );

  // Inputs change on the falling edge, away from the edge that samples them
  logic        rst_n;
  logic        adc_valid;
  logic        adc_first;
  logic [95:0] adc_data;
  logic        desc_valid;
  logic [1:0]  desc_band;
  logic [2:0]  desc_stage;
  logic [2:0]  desc_slot;
  logic        desc_drop;
  logic        line_ready;
  logic        mbist_start;
  logic [9:0]  mbist_passes;
  logic        ctl_clear;

  always_ff @(negedge clk) begin
    rst_n <= rst_n_next;
    adc_valid <= adc_valid_next;
    adc_first <= adc_first_next;
    adc_data <= adc_data_next;
    desc_valid <= desc_valid_next;
    desc_band <= desc_band_next;
    desc_stage <= desc_stage_next;
    desc_slot <= desc_slot_next;
    desc_drop <= desc_drop_next;
    line_ready <= line_ready_next;
    mbist_start <= mbist_start_next;
    mbist_passes <= mbist_passes_next;
    ctl_clear <= ctl_clear_next;
  end

  logic        adc_ready;
  logic        desc_ready;
  logic        line_valid;
  logic [63:0] line_data;
  logic [1:0]  line_band;
  logic        line_last;
  logic        mbist_busy;
  logic [3:0]  mbist_fail;
  logic [39:0] mbist_fail_addr;
  logic        stat_idle;
  logic        stat_frame_error;
  logic [3:0]  stat_latency_max;
  logic [5:0]  scan_out;

  tdi_slice dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .adc_valid        (adc_valid),
    .adc_first        (adc_first),
    .adc_data         (adc_data),
    .adc_ready        (adc_ready),
    .desc_valid       (desc_valid),
    .desc_band        (desc_band),
    .desc_stage       (desc_stage),
    .desc_slot        (desc_slot),
    .desc_drop        (desc_drop),
    .desc_ready       (desc_ready),
    .line_valid       (line_valid),
    .line_data        (line_data),
    .line_band        (line_band),
    .line_last        (line_last),
    .line_ready       (line_ready),
    .mbist_start      (mbist_start),
    .mbist_passes     (mbist_passes),
    .mbist_busy       (mbist_busy),
    .mbist_fail       (mbist_fail),
    .mbist_fail_addr  (mbist_fail_addr),
    .ctl_clear        (ctl_clear),
    .stat_idle        (stat_idle),
    .stat_frame_error (stat_frame_error),
    .stat_latency_max (stat_latency_max),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (6'd0),
    .scan_out         (scan_out)
  );

  // Properties hold from the first reset on
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  logic [3:0] queue_push;
  logic [3:0] queue_pop;
  logic [3:0] queue_head;

  assign queue_push = {dut.g_bank[3].u_datapath.u_queue.push, dut.g_bank[2].u_datapath.u_queue.push,
                       dut.g_bank[1].u_datapath.u_queue.push, dut.g_bank[0].u_datapath.u_queue.push};
  assign queue_pop = {dut.g_bank[3].u_datapath.u_queue.pop, dut.g_bank[2].u_datapath.u_queue.pop,
                      dut.g_bank[1].u_datapath.u_queue.pop, dut.g_bank[0].u_datapath.u_queue.pop};
  assign queue_head = {dut.g_bank[3].u_datapath.u_queue.head_valid, dut.g_bank[2].u_datapath.u_queue.head_valid,
                       dut.g_bank[1].u_datapath.u_queue.head_valid, dut.g_bank[0].u_datapath.u_queue.head_valid};

  always_ff @(posedge clk) begin
    // The top sends a march start only while the slice reports idle
    assume (!mbist_start || stat_idle);

    if (reset_seen) begin
      if (!MARCH) begin
        // one word per queue at most
        assert ((queue_push & queue_head & ~queue_pop) == 4'd0);
        assert ((queue_pop & ~queue_head) == 4'd0);

        // pair B in step, and the write-back distance
        assert (dut.push[2] == dut.push[3]);
        assert (dut.wb_valid[2] == dut.wb_valid[3]);
        assert (!dut.wb_valid[3] || dut.wb_distance[2] == dut.wb_distance[3]);
        for (int bank = 0; bank < 4; bank++) begin
          assert (!dut.wb_valid[bank] || dut.wb_distance[bank] inside {5'd6, 5'd7});
        end
      end else begin
        // quiet banks during a march
        assert (!mbist_busy || (dut.bank_idle == 4'hf && dut.push == 4'd0 && dut.drain_req == 4'd0));
      end
    end
  end

endmodule
