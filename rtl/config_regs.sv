// Configuration and status registers in the core clock domain, reached from the ring node.
// A request seen through the synchronizer is served in one cycle and acknowledged until the
// request drops. A START write is decided in the following cycle: it is accepted only with
// no run active, MBIST idle, every slice idle, the output path empty and N not zero.
module config_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [15:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [15:0] cfg_rdata,
  input  logic        run_active,
  input  logic        overrun,
  input  logic [3:0]  slice_frame_error,
  input  logic [3:0]  slice_idle,
  input  logic        output_idle,
  input  logic [15:0] slice_latency_max,
  input  logic        mbist_busy,
  input  logic        line_done,
  output logic        run_start,
  output logic        start_pending,
  output logic [15:0] run_lines,
  output logic [31:0] run_fraction
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_RUN_LINES = 8'h03;
  localparam logic [7:0] ADDR_FRACTION0 = 8'h04;
  localparam logic [7:0] ADDR_FRACTION1 = 8'h05;
  localparam logic [7:0] ADDR_FRACTION2 = 8'h06;
  localparam logic [7:0] ADDR_FRACTION3 = 8'h07;
  localparam logic [7:0] ADDR_LATENCY = 8'h08;
  localparam logic [7:0] ADDR_LINE_COUNT = 8'h09;
  localparam logic [15:0] ID_VALUE = 16'h5C7D;

  // Request synchronizer
  logic request;
  logic transfer;
  logic write;

  sync_2ff u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_req),
    .q     (request)
  );

  assign transfer = request && !cfg_ack;
  assign write = transfer && cfg_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
    end else if (transfer) begin
      cfg_ack <= 1'b1;
    end else if (!request) begin
      cfg_ack <= 1'b0;
    end
  end

  // Register file
  logic [15:0] lines_value;
  logic [7:0]  fraction_value [4];
  logic        start_refused;
  logic        overrun_seen;
  logic        idle;
  logic        start_allowed;

  assign idle = (&slice_idle) && output_idle;
  assign start_allowed = !run_active && !mbist_busy && idle && (lines_value != 16'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lines_value <= 16'd1;
      fraction_value[0] <= 8'd0;
      fraction_value[1] <= 8'd0;
      fraction_value[2] <= 8'd0;
      fraction_value[3] <= 8'd0;
    end else if (write) begin
      case (cfg_addr)
        ADDR_RUN_LINES: lines_value <= cfg_wdata;
        ADDR_FRACTION0: fraction_value[0] <= cfg_wdata[7:0];
        ADDR_FRACTION1: fraction_value[1] <= cfg_wdata[7:0];
        ADDR_FRACTION2: fraction_value[2] <= cfg_wdata[7:0];
        ADDR_FRACTION3: fraction_value[3] <= cfg_wdata[7:0];
        default: ;
      endcase
    end
  end

  // Sticky status, a new event wins over a clear in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_refused <= 1'b0;
      overrun_seen <= 1'b0;
    end else begin
      if (start_pending && !start_allowed) begin
        start_refused <= 1'b1;
      end else if (write && (cfg_addr == ADDR_STATUS) && cfg_wdata[1]) begin
        start_refused <= 1'b0;
      end
      if (overrun) begin
        overrun_seen <= 1'b1;
      end else if (write && (cfg_addr == ADDR_STATUS) && cfg_wdata[2]) begin
        overrun_seen <= 1'b0;
      end
    end
  end

  // Run start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
      run_start <= 1'b0;
      run_lines <= 16'd1;
      run_fraction <= 32'd0;
    end else begin
      start_pending <= write && (cfg_addr == ADDR_CONTROL) && cfg_wdata[0];
      run_start <= start_pending && start_allowed;
      if (start_pending && start_allowed) begin
        run_lines <= lines_value;
        run_fraction <= {fraction_value[3], fraction_value[2], fraction_value[1], fraction_value[0]};
      end
    end
  end

  // Finished lines since the last accepted START. The packer's line_done follows the out_last
  // handshake by one cycle, so out_ready still reaches only the packer's registers.
  logic [15:0] line_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_count <= 16'd0;
    end else if (run_start) begin
      line_count <= 16'd0;
    end else if (line_done) begin
      line_count <= line_count + 16'd1;
    end
  end

  // Read data
  logic [3:0]  latency;
  logic [3:0]  latency_low;
  logic [3:0]  latency_high;
  logic [15:0] status;
  logic [15:0] read_value;

  assign latency_low = slice_latency_max[3:0] > slice_latency_max[7:4] ? slice_latency_max[3:0] : slice_latency_max[7:4];
  assign latency_high = slice_latency_max[11:8] > slice_latency_max[15:12] ? slice_latency_max[11:8] : slice_latency_max[15:12];
  assign latency = latency_low > latency_high ? latency_low : latency_high;
  assign status = {6'd0, idle, mbist_busy, slice_frame_error, 1'b0, overrun_seen, start_refused, run_active};

  always_comb begin
    case (cfg_addr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_STATUS: read_value = status;
      ADDR_RUN_LINES: read_value = lines_value;
      ADDR_FRACTION0: read_value = {8'd0, fraction_value[0]};
      ADDR_FRACTION1: read_value = {8'd0, fraction_value[1]};
      ADDR_FRACTION2: read_value = {8'd0, fraction_value[2]};
      ADDR_FRACTION3: read_value = {8'd0, fraction_value[3]};
      ADDR_LATENCY: read_value = {12'd0, latency};
      ADDR_LINE_COUNT: read_value = line_count;
      default: read_value = 16'd0;
    endcase
  end

  // Read data has no reset and changes only when a read is served
  always_ff @(posedge clk) begin
    if (transfer && !cfg_write) begin
      cfg_rdata <= read_value;
    end
  end

endmodule
