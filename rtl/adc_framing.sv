// ADC port registers, discard after reset and row framing
module adc_framing (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ctl_clear,
  input  logic        adc_valid,
  input  logic        adc_first,
  input  logic [95:0] adc_data,
  input  logic        adc_ready,
  output logic        settled,
  output logic        quiet_done,
  output logic        beat_valid,
  output logic [5:0]  beat_index,
  output logic [95:0] beat_data,
  output logic        frame_error
);

  logic       valid_sample;
  logic       ready_sample;
  logic       first_sample;
  logic [6:0] quiet_count;

  // Port registers. valid_sample resets high and ready_sample low so that the
  // cycle before the first real sample is not counted as quiet.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_sample <= 1'b1;
      ready_sample <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      valid_sample <= adc_valid;
      ready_sample <= adc_ready;
      beat_valid <= adc_valid && adc_ready && settled;
    end
  end

  always_ff @(posedge clk) begin
    first_sample <= adc_first;
    beat_data <= adc_data;
  end

  // Quiet time: 128 consecutive cycles with adc_ready high and adc_valid low.
  // An ADC may pause inside a row for as long as adc_ready is low, so a cycle
  // with adc_ready low (a march) says nothing about old rows and restarts the count.
  assign quiet_done = !settled && !valid_sample && ready_sample && quiet_count == 7'd127;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_count <= '0;
      settled <= 1'b0;
    end else if (!settled) begin
      if (valid_sample || !ready_sample) begin
        quiet_count <= '0;
      end else begin
        quiet_count <= quiet_count + 7'd1;
      end
      if (quiet_done) begin
        settled <= 1'b1;
      end
    end
  end

  // beat count and first-beat check
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_index <= '0;
      frame_error <= 1'b0;
    end else begin
      if (beat_valid) begin
        beat_index <= beat_index + 6'd1;
      end
      if (beat_valid && first_sample != (beat_index == 6'd0)) begin
        frame_error <= 1'b1;
      end else if (ctl_clear) begin
        frame_error <= 1'b0;
      end
    end
  end

endmodule
