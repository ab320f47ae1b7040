// SURCOAT-TDI top: four tdi_slice partitions and the shared datapath and control.
// The row sequencer feeds every slice the same row descriptors, the drain words of all four
// slices meet in the realignment buffer, and each output line is band 3 of the current round
// with bands 0 to 2 of the same ground line read back, interpolated and packed per column.
module surcoat_tdi (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        adc0_valid,
  output logic        adc0_ready,
  input  logic        adc0_first,
  input  logic [95:0] adc0_data,
  input  logic        adc1_valid,
  output logic        adc1_ready,
  input  logic        adc1_first,
  input  logic [95:0] adc1_data,
  input  logic        adc2_valid,
  output logic        adc2_ready,
  input  logic        adc2_first,
  input  logic [95:0] adc2_data,
  input  logic        adc3_valid,
  output logic        adc3_ready,
  input  logic        adc3_first,
  input  logic [95:0] adc3_data,
  input  logic        row_sync,
  output logic        row_valid,
  input  logic        row_ready,
  output logic [4:0]  row_index,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic        out_first,
  output logic        out_last,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  input  logic        tap_tck,
  input  logic        tap_trst_n,
  input  logic        tap_tms,
  input  logic        tap_tdi,
  output logic        tap_tdo,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [23:0] scan_in,
  output logic [23:0] scan_out
);

  // Scan chains are stitched after placement
  assign scan_out = 24'd0;

  // Core reset
  logic rst_n_sync;

  reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (rst_n_sync)
  );

  // Ring clock, replaced by clk in test mode so that every scanned register shifts on clk
  logic ring_clk_root;

  clock_mux u_ring_clock_mux (
    .clk0    (ring_clk),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (ring_clk_root)
  );

  // Run control and status
  logic         run_start;
  logic         start_pending;
  logic [15:0]  run_lines;
  logic [31:0]  run_fraction;
  logic         run_active;
  logic         overrun;
  logic         output_idle;
  logic [3:0]   slice_idle;
  logic [3:0]   slice_idle_pin;
  logic [3:0]   slice_frame_error;
  logic [3:0]   slice_frame_error_pin;
  logic [15:0]  slice_latency_max;
  logic [15:0]  slice_latency_max_pin;

  // MBIST
  logic         mbist_busy;
  logic         engine_start;
  logic [9:0]   engine_passes;
  logic [3:0]   slice_mbist_busy;
  logic [15:0]  slice_mbist_fail;
  logic [159:0] slice_mbist_fail_addr;
  logic         top_mbist_busy;
  logic [2:0]   top_mbist_fail;
  logic [29:0]  top_mbist_fail_addr;
  logic         bist_en;
  logic         bist_men;
  logic         bist_wen;
  logic         bist_ren;
  logic [9:0]   bist_addr;
  logic [63:0]  bist_din;
  logic [191:0] realign_dout;

  // Row descriptors
  logic         desc_valid;
  logic [3:0]   desc_ready;
  logic [1:0]   desc_band;
  logic [2:0]   desc_stage;
  logic [2:0]   desc_slot;
  logic         desc_drop;

  // Drain words
  logic [3:0]   line_valid;
  logic [3:0]   line_ready;
  logic [255:0] line_data;
  logic [7:0]   line_band;

  // Partitions
  // Drain rounds are counted from N at the top, so line_last is left open
  tdi_slice u_slice0 (
    .clk              (clk),
    .rst_n            (rst_n_sync),
    .adc_valid        (adc0_valid),
    .adc_ready        (adc0_ready),
    .adc_first        (adc0_first),
    .adc_data         (adc0_data),
    .desc_valid       (desc_valid),
    .desc_ready       (desc_ready[0]),
    .desc_band        (desc_band),
    .desc_stage       (desc_stage),
    .desc_slot        (desc_slot),
    .desc_drop        (desc_drop),
    .line_valid       (line_valid[0]),
    .line_ready       (line_ready[0]),
    .line_data        (line_data[63:0]),
    .line_band        (line_band[1:0]),
    .line_last        (),
    .mbist_start      (engine_start),
    .mbist_passes     (engine_passes),
    .mbist_busy       (slice_mbist_busy[0]),
    .mbist_fail       (slice_mbist_fail[3:0]),
    .mbist_fail_addr  (slice_mbist_fail_addr[39:0]),
    .ctl_clear        (run_start),
    .stat_idle        (slice_idle_pin[0]),
    .stat_frame_error (slice_frame_error_pin[0]),
    .stat_latency_max (slice_latency_max_pin[3:0]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (6'd0),
    .scan_out         ()
  );

  tdi_slice u_slice1 (
    .clk              (clk),
    .rst_n            (rst_n_sync),
    .adc_valid        (adc1_valid),
    .adc_ready        (adc1_ready),
    .adc_first        (adc1_first),
    .adc_data         (adc1_data),
    .desc_valid       (desc_valid),
    .desc_ready       (desc_ready[1]),
    .desc_band        (desc_band),
    .desc_stage       (desc_stage),
    .desc_slot        (desc_slot),
    .desc_drop        (desc_drop),
    .line_valid       (line_valid[1]),
    .line_ready       (line_ready[1]),
    .line_data        (line_data[127:64]),
    .line_band        (line_band[3:2]),
    .line_last        (),
    .mbist_start      (engine_start),
    .mbist_passes     (engine_passes),
    .mbist_busy       (slice_mbist_busy[1]),
    .mbist_fail       (slice_mbist_fail[7:4]),
    .mbist_fail_addr  (slice_mbist_fail_addr[79:40]),
    .ctl_clear        (run_start),
    .stat_idle        (slice_idle_pin[1]),
    .stat_frame_error (slice_frame_error_pin[1]),
    .stat_latency_max (slice_latency_max_pin[7:4]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (6'd0),
    .scan_out         ()
  );

  tdi_slice u_slice2 (
    .clk              (clk),
    .rst_n            (rst_n_sync),
    .adc_valid        (adc2_valid),
    .adc_ready        (adc2_ready),
    .adc_first        (adc2_first),
    .adc_data         (adc2_data),
    .desc_valid       (desc_valid),
    .desc_ready       (desc_ready[2]),
    .desc_band        (desc_band),
    .desc_stage       (desc_stage),
    .desc_slot        (desc_slot),
    .desc_drop        (desc_drop),
    .line_valid       (line_valid[2]),
    .line_ready       (line_ready[2]),
    .line_data        (line_data[191:128]),
    .line_band        (line_band[5:4]),
    .line_last        (),
    .mbist_start      (engine_start),
    .mbist_passes     (engine_passes),
    .mbist_busy       (slice_mbist_busy[2]),
    .mbist_fail       (slice_mbist_fail[11:8]),
    .mbist_fail_addr  (slice_mbist_fail_addr[119:80]),
    .ctl_clear        (run_start),
    .stat_idle        (slice_idle_pin[2]),
    .stat_frame_error (slice_frame_error_pin[2]),
    .stat_latency_max (slice_latency_max_pin[11:8]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (6'd0),
    .scan_out         ()
  );

  tdi_slice u_slice3 (
    .clk              (clk),
    .rst_n            (rst_n_sync),
    .adc_valid        (adc3_valid),
    .adc_ready        (adc3_ready),
    .adc_first        (adc3_first),
    .adc_data         (adc3_data),
    .desc_valid       (desc_valid),
    .desc_ready       (desc_ready[3]),
    .desc_band        (desc_band),
    .desc_stage       (desc_stage),
    .desc_slot        (desc_slot),
    .desc_drop        (desc_drop),
    .line_valid       (line_valid[3]),
    .line_ready       (line_ready[3]),
    .line_data        (line_data[255:192]),
    .line_band        (line_band[7:6]),
    .line_last        (),
    .mbist_start      (engine_start),
    .mbist_passes     (engine_passes),
    .mbist_busy       (slice_mbist_busy[3]),
    .mbist_fail       (slice_mbist_fail[15:12]),
    .mbist_fail_addr  (slice_mbist_fail_addr[159:120]),
    .ctl_clear        (run_start),
    .stat_idle        (slice_idle_pin[3]),
    .stat_frame_error (slice_frame_error_pin[3]),
    .stat_latency_max (slice_latency_max_pin[15:12]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (6'd0),
    .scan_out         ()
  );

  // Row sequencer
  logic        round_done;
  logic        round_valid;
  logic [3:0]  round_bands;
  logic [1:0]  round_slot0;
  logic        round_slot1;
  logic        line_done;

  row_sequencer u_row_sequencer (
    .clk         (clk),
    .rst_n       (rst_n_sync),
    .run_start   (run_start),
    .run_lines   (run_lines),
    .row_sync    (row_sync),
    .row_valid   (row_valid),
    .row_ready   (row_ready),
    .row_index   (row_index),
    .desc_ready  (desc_ready),
    .desc_valid  (desc_valid),
    .desc_band   (desc_band),
    .desc_stage  (desc_stage),
    .desc_slot   (desc_slot),
    .desc_drop   (desc_drop),
    .overrun     (overrun),
    .round_done  (round_done),
    .round_valid (round_valid),
    .round_bands (round_bands),
    .round_slot0 (round_slot0),
    .round_slot1 (round_slot1),
    .line_done   (line_done),
    .run_active  (run_active)
  );

  // Drain intake
  logic [15:0]   held;
  logic [1023:0] held_words;
  logic [3:0]    intake_selected;
  logic [1:0]    frame_slice;
  logic [15:0]   release_bands;
  logic [3:0]    intake_empty;

  line_intake #(
    .INDEX (0)
  ) u_intake0 (
    .clk           (clk),
    .rst_n         (rst_n_sync),
    .clear         (run_start),
    .scan_en       (scan_en),
    .line_valid    (line_valid[0]),
    .line_ready    (line_ready[0]),
    .line_data     (line_data[63:0]),
    .line_band     (line_band[1:0]),
    .held          (held[3:0]),
    .words         (held_words[255:0]),
    .frame_slice   (frame_slice),
    .selected      (intake_selected[0]),
    .release_bands (release_bands[3:0]),
    .empty         (intake_empty[0])
  );

  line_intake #(
    .INDEX (1)
  ) u_intake1 (
    .clk           (clk),
    .rst_n         (rst_n_sync),
    .clear         (run_start),
    .scan_en       (scan_en),
    .line_valid    (line_valid[1]),
    .line_ready    (line_ready[1]),
    .line_data     (line_data[127:64]),
    .line_band     (line_band[3:2]),
    .held          (held[7:4]),
    .words         (held_words[511:256]),
    .frame_slice   (frame_slice),
    .selected      (intake_selected[1]),
    .release_bands (release_bands[7:4]),
    .empty         (intake_empty[1])
  );

  line_intake #(
    .INDEX (2)
  ) u_intake2 (
    .clk           (clk),
    .rst_n         (rst_n_sync),
    .clear         (run_start),
    .scan_en       (scan_en),
    .line_valid    (line_valid[2]),
    .line_ready    (line_ready[2]),
    .line_data     (line_data[191:128]),
    .line_band     (line_band[5:4]),
    .held          (held[11:8]),
    .words         (held_words[767:512]),
    .frame_slice   (frame_slice),
    .selected      (intake_selected[2]),
    .release_bands (release_bands[11:8]),
    .empty         (intake_empty[2])
  );

  line_intake #(
    .INDEX (3)
  ) u_intake3 (
    .clk           (clk),
    .rst_n         (rst_n_sync),
    .clear         (run_start),
    .scan_en       (scan_en),
    .line_valid    (line_valid[3]),
    .line_ready    (line_ready[3]),
    .line_data     (line_data[255:192]),
    .line_band     (line_band[7:6]),
    .held          (held[15:12]),
    .words         (held_words[1023:768]),
    .frame_slice   (frame_slice),
    .selected      (intake_selected[3]),
    .release_bands (release_bands[15:12]),
    .empty         (intake_empty[3])
  );

  // Drain control
  logic         frame_active;
  logic [1:0]   frame_phase;
  logic [6:0]   frame_word;
  logic         frame_read;
  logic [2:0]   frame_write;
  logic [191:0] write_words;
  logic [1:0]   queue_count;
  logic         queue_pop;
  logic         event_land;
  logic [1:0]   event_slice;
  logic [1:0]   event_kind;
  logic         band3_write;
  logic [63:0]  band3_word;
  logic         drain_idle;

  drain_control u_drain_control (
    .clk           (clk),
    .rst_n         (rst_n_sync),
    .clear         (run_start),
    .scan_en       (scan_en),
    .round_valid   (round_valid),
    .round_bands   (round_bands),
    .round_done    (round_done),
    .held          (held),
    .words         (held_words),
    .intake_selected (intake_selected),
    .release_bands (release_bands),
    .frame_active  (frame_active),
    .frame_phase   (frame_phase),
    .frame_slice   (frame_slice),
    .frame_word    (frame_word),
    .frame_read    (frame_read),
    .frame_write   (frame_write),
    .write_words   (write_words),
    .queue_count   (queue_count),
    .queue_pop     (queue_pop),
    .event_land    (event_land),
    .event_slice   (event_slice),
    .event_kind    (event_kind),
    .band3_write   (band3_write),
    .band3_word    (band3_word),
    .idle          (drain_idle)
  );

  // Realignment buffer
  logic [2:0]   read_valid;
  logic [191:0] read_data;

  realign_buffer u_realign_buffer (
    .clk          (clk),
    .rst_n        (rst_n_sync),
    .clear        (run_start),
    .scan_en      (scan_en),
    .frame_active (frame_active),
    .frame_phase  (frame_phase),
    .frame_slice  (frame_slice),
    .frame_word   (frame_word),
    .frame_read   (frame_read),
    .frame_write  (frame_write),
    .slot0        (round_slot0),
    .slot1        (round_slot1),
    .write_words  (write_words),
    .read_valid   (read_valid),
    .read_data    (read_data),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_din     (bist_din),
    .dout         (realign_dout)
  );

  // Interpolators
  logic        advance;
  logic        column_valid;
  logic        column_first;
  logic        column_last;
  logic [63:0] column_data;
  logic        interp_idle;

  interp_control u_interp_control (
    .clk            (clk),
    .rst_n          (rst_n_sync),
    .clear          (run_start),
    .event_land     (event_land),
    .event_slice    (event_slice),
    .event_kind     (event_kind),
    .advance        (advance),
    .queue_count    (queue_count),
    .queue_pop      (queue_pop),
    .write_slot     (),
    .head_slot      (),
    .head_slice     (),
    .head_load      (),
    .head_flush     (),
    .issue          (),
    .load_neighbour (),
    .out_valid      (column_valid),
    .out_first      (column_first),
    .out_last       (column_last),
    .idle           (interp_idle)
  );

  band_interp u_interp0 (
    .clk         (clk),
    .rst_n       (rst_n_sync),
    .clear       (run_start),
    .scan_en     (scan_en),
    .fraction    (run_fraction[7:0]),
    .event_land  (event_land),
    .event_slice (event_slice),
    .event_kind  (event_kind),
    .event_write (read_valid[0]),
    .event_word  (read_data[63:0]),
    .advance     (advance),
    .result      (column_data[15:0])
  );

  band_interp u_interp1 (
    .clk         (clk),
    .rst_n       (rst_n_sync),
    .clear       (run_start),
    .scan_en     (scan_en),
    .fraction    (run_fraction[15:8]),
    .event_land  (event_land),
    .event_slice (event_slice),
    .event_kind  (event_kind),
    .event_write (read_valid[1]),
    .event_word  (read_data[127:64]),
    .advance     (advance),
    .result      (column_data[31:16])
  );

  band_interp u_interp2 (
    .clk         (clk),
    .rst_n       (rst_n_sync),
    .clear       (run_start),
    .scan_en     (scan_en),
    .fraction    (run_fraction[23:16]),
    .event_land  (event_land),
    .event_slice (event_slice),
    .event_kind  (event_kind),
    .event_write (read_valid[2]),
    .event_word  (read_data[191:128]),
    .advance     (advance),
    .result      (column_data[47:32])
  );

  band_interp u_interp3 (
    .clk         (clk),
    .rst_n       (rst_n_sync),
    .clear       (run_start),
    .scan_en     (scan_en),
    .fraction    (run_fraction[31:24]),
    .event_land  (event_land),
    .event_slice (event_slice),
    .event_kind  (event_kind),
    .event_write (band3_write),
    .event_word  (band3_word),
    .advance     (advance),
    .result      (column_data[63:48])
  );

  // Output packer
  logic packer_empty;

  out_packer u_out_packer (
    .clk       (clk),
    .rst_n     (rst_n_sync),
    .in_valid  (column_valid),
    .in_ready  (advance),
    .in_first  (column_first),
    .in_last   (column_last),
    .in_data   (column_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .out_first (out_first),
    .out_last  (out_last),
    .line_done (line_done),
    .empty     (packer_empty)
  );

  // Partition status, registered at the top under each partition before it crosses the strip.
  // A partition leaves idle only on a descriptor or an MBIST start, which the top issues only
  // after it has accepted a START or a march, so the idle flags lag by one cycle without letting
  // either start meet a busy partition (checked below). The frame error and latency flags are
  // read through the ring, several cycles after they change.
  for (genvar p = 0; p < 4; p++) begin : g_status
    logic       idle;
    logic       frame_error;
    logic [3:0] latency_max;

    always_ff @(posedge clk or negedge rst_n_sync) begin
      if (!rst_n_sync) begin
        idle <= 1'b0;
        frame_error <= 1'b0;
        latency_max <= 4'd0;
      end else begin
        idle <= slice_idle_pin[p];
        frame_error <= slice_frame_error_pin[p];
        latency_max <= slice_latency_max_pin[4*p +: 4];
      end
    end

    assign slice_idle[p] = idle;
    assign slice_frame_error[p] = frame_error;
    assign slice_latency_max[4*p +: 4] = latency_max;
  end

  always_ff @(posedge clk) begin
    if (rst_n_sync) begin
      assert (!(run_start && !(&slice_idle_pin)))
        else $error("surcoat_tdi: START accepted while a partition was busy");
      assert (!(engine_start && !(&slice_idle_pin)))
        else $error("surcoat_tdi: march started while a partition was busy");
    end
  end

  // Output path empty: intakes, frames in flight, interpolator queue and pipeline, packer
  always_ff @(posedge clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      output_idle <= 1'b0;
    end else begin
      output_idle <= (&intake_empty) && drain_idle && interp_idle && packer_empty;
    end
  end

  // Configuration ring and registers
  logic        cfg_req;
  logic        cfg_write;
  logic [7:0]  cfg_addr;
  logic [15:0] cfg_wdata;
  logic        cfg_ack;
  logic [15:0] cfg_rdata;

  ring_node u_ring_node (
    .ring_clk       (ring_clk_root),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .core_rst_n     (rst_n_sync),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata)
  );

  config_regs u_config_regs (
    .clk               (clk),
    .rst_n             (rst_n_sync),
    .cfg_req           (cfg_req),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack           (cfg_ack),
    .cfg_rdata         (cfg_rdata),
    .run_active        (run_active),
    .overrun           (overrun),
    .slice_frame_error (slice_frame_error),
    .slice_idle        (slice_idle),
    .output_idle       (output_idle),
    .slice_latency_max (slice_latency_max),
    .mbist_busy        (mbist_busy),
    .line_done         (line_done),
    .run_start         (run_start),
    .start_pending     (start_pending),
    .run_lines         (run_lines),
    .run_fraction      (run_fraction)
  );

  // TAP and MBIST
  logic         tap_mbist_req;
  logic [9:0]   tap_mbist_passes;
  logic         tap_mbist_ack;
  logic         mbist_done;
  logic         mbist_refused;
  logic         mbist_accepted;
  logic [18:0]  result_fail;
  logic [189:0] result_fail_addr;

  // The TAP takes the core reset that clears the MBIST results, so its copy falls with them at
  // once, and its release is timed from the clk register of u_core_reset_sync
  tap_ctrl u_tap_ctrl (
    .tap_tck          (tap_tck),
    .tap_trst_n       (tap_trst_n),
    .test_mode        (test_mode),
    .core_rst_n       (rst_n_sync),
    .tap_tms          (tap_tms),
    .tap_tdi          (tap_tdi),
    .tap_tdo          (tap_tdo),
    .mbist_req        (tap_mbist_req),
    .mbist_req_passes (tap_mbist_passes),
    .mbist_ack        (tap_mbist_ack),
    .mbist_done       (mbist_done),
    .mbist_busy       (mbist_busy),
    .mbist_refused    (mbist_refused),
    .mbist_accepted   (mbist_accepted),
    .mbist_fail       (result_fail),
    .mbist_fail_addr  (result_fail_addr)
  );

  mbist_ctrl u_mbist_ctrl (
    .clk                   (clk),
    .rst_n                 (rst_n_sync),
    .tap_req               (tap_mbist_req),
    .tap_passes            (tap_mbist_passes),
    .tap_ack               (tap_mbist_ack),
    .run_active            (run_active),
    .run_start             (run_start),
    .start_pending         (start_pending),
    .slice_idle            (slice_idle),
    .output_idle           (output_idle),
    .engine_start          (engine_start),
    .engine_passes         (engine_passes),
    .slice_mbist_busy      (slice_mbist_busy),
    .slice_mbist_fail      (slice_mbist_fail),
    .slice_mbist_fail_addr (slice_mbist_fail_addr),
    .top_mbist_busy        (top_mbist_busy),
    .top_mbist_fail        (top_mbist_fail),
    .top_mbist_fail_addr   (top_mbist_fail_addr),
    .mbist_busy            (mbist_busy),
    .mbist_done            (mbist_done),
    .mbist_refused         (mbist_refused),
    .mbist_accepted        (mbist_accepted),
    .result_fail           (result_fail),
    .result_fail_addr      (result_fail_addr)
  );

  mbist_engine #(
    .MACROS (3)
  ) u_mbist_engine (
    .clk       (clk),
    .rst_n     (rst_n_sync),
    .start     (engine_start),
    .passes    (engine_passes),
    .busy      (top_mbist_busy),
    .fail      (top_mbist_fail),
    .fail_addr (top_mbist_fail_addr),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .dout      (realign_dout)
  );

endmodule
