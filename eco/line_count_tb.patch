diff --git a/tb/surcoat_tdi_tb.sv b/tb/surcoat_tdi_tb.sv
--- a/tb/surcoat_tdi_tb.sv
+++ b/tb/surcoat_tdi_tb.sv
@@ -11,6 +11,7 @@ module surcoat_tdi_tb;
   localparam logic [7:0]  ADDR_RUN_LINES = 8'h03;
   localparam logic [7:0]  ADDR_FRACTION0 = 8'h04;
   localparam logic [7:0]  ADDR_LATENCY = 8'h08;
+  localparam logic [7:0]  ADDR_LINE_COUNT = 8'h09;
   localparam logic [15:0] ID_VALUE = 16'h5C7D;
 
   localparam int STATUS_RUN_ACTIVE = 0;
@@ -36,7 +37,7 @@ module surcoat_tdi_tb;
   localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
   localparam logic [3:0]  IR_BYPASS = 4'b1111;
   localparam logic [3:0]  IR_CAPTURE = 4'b0101;
-  localparam logic [31:0] IDCODE_VALUE = 32'h15C7D001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h25C7D001;
   localparam int          STATUS_BITS = 213;
   localparam int          MACROS = 19;
 
@@ -226,6 +227,15 @@ module surcoat_tdi_tb;
     cycle <= cycle + 1;
   end
 
+  // Time of the latest clk edge and the step to the next, read between edges
+  real clk_edge_ns = 0.0;
+  real clk_step_ns = 0.0;
+
+  always @(posedge clk) begin
+    clk_step_ns = $realtime - clk_edge_ns;
+    clk_edge_ns = $realtime;
+  end
+
   always @(posedge ring_clk) begin
     ring_cycle <= ring_cycle + 1;
   end
@@ -1396,6 +1406,10 @@ module surcoat_tdi_tb;
     if (value[15:4] !== '0) begin
       error($sformatf("LATENCY upper bits %h", value));
     end
+    reg_read(ADDR_LINE_COUNT, value);
+    if (value !== 16'(run_lines)) begin
+      error($sformatf("LINE_COUNT reads %0d after run %0d of %0d lines", value, run_number, run_lines));
+    end
     @(negedge clk);
     run_on = 1'b0;
     out_on = 1'b0;
@@ -1408,6 +1422,155 @@ module surcoat_tdi_tb;
     finish_run();
   endtask
 
+  // LINE_COUNT polled through a run. Each read is served between the two moments at which the
+  // bench samples out_line, so it is bounded by both, and it never falls.
+  task automatic watch_line_count();
+    logic [15:0] value;
+    int          lines_before;
+    int          previous;
+    int          reads;
+    previous = 0;
+    reads = 0;
+    while (out_on && out_line < run_lines && cycle < last_progress_cycle + 40000) begin
+      lines_before = out_line;
+      reg_read(ADDR_LINE_COUNT, value);
+      reads++;
+      if (int'(value) < lines_before || int'(value) > out_line) begin
+        error($sformatf("LINE_COUNT reads %0d, with %0d lines out before the read and %0d after it", value, lines_before, out_line));
+      end
+      if (int'(value) < previous) begin
+        error($sformatf("LINE_COUNT fell from %0d to %0d during run %0d", previous, value, run_number));
+      end
+      previous = int'(value);
+      clk_wait(int'($urandom_range(1200, 100)));
+    end
+    $display("LINE_COUNT read %0d times during run %0d", reads, run_number);
+  endtask
+
+  // A LINE_COUNT read placed against the out_last handshake of a line, from the ports alone.
+  // The node raises its request 4 ring cycles after the edge that samples the header. The core
+  // takes it through two flops from the first clk edge after it (e0), and serves the read at
+  // the next edge, or one edge later in a phase that costs the first flop a cycle, so the read
+  // is served at e0 + 2 or e0 + 3. The sink holds the last word and raises out_ready so that
+  // the handshake falls at e0 + 2 - lead. With lead 0 the read is served at the handshake edge
+  // or the next one, and with lead 2 two or three edges after it.
+  localparam real EDGE_MARGIN_NS = 1.0;
+
+  task automatic read_at_line_end(input int line, input int lead, output logic [15:0] value);
+    logic [7:0]  reply_addr;
+    logic [15:0] reply_data;
+    int          status;
+    int          headers;
+    int          tries;
+    real         request_ns;
+    real         offset_ns;
+    real         handshake_ns;
+
+    value = 'x;
+    if (!out_on || out_line != line || out_word >= LINE_WORDS - 1) begin
+      error($sformatf("read at the end of line %0d asked for at line %0d word %0d", line, out_line, out_word));
+      return;
+    end
+
+    // last word held by the sink
+    @(negedge clk);
+    out_bursty = 1'b0;
+    out_stall = 0;
+    stall_word = LINE_WORDS - 1;
+    stall_line = line;
+    do begin
+      @(negedge clk);
+    end while (!(stall_line < 0 && out_valid === 1'b1 && out_last === 1'b1) && cycle < last_progress_cycle + 40000);
+    if (stall_line >= 0 || out_valid !== 1'b1 || out_last !== 1'b1) begin
+      error($sformatf("last word of line %0d never offered, at line %0d word %0d", line, out_line, out_word));
+      finish_bench();
+    end
+
+    // A header sent from a falling ring edge is sampled 1.5 ring cycles later. Its request must
+    // lie at least EDGE_MARGIN_NS from every clk edge, or e0 would rest on a tie between the clocks.
+    while (ring_cycle < node_last_header + 16) begin
+      @(posedge ring_clk);
+    end
+    do begin
+      @(negedge ring_clk);
+      offset_ns = $realtime + 5.5 * RING_PERIOD - clk_edge_ns;
+      offset_ns = offset_ns - clk_step_ns * $floor(offset_ns / clk_step_ns);
+    end while (offset_ns < EDGE_MARGIN_NS || offset_ns > clk_step_ns - EDGE_MARGIN_NS);
+
+    // launch, and out_ready raised one edge ahead of the handshake
+    headers = ring_headers;
+    fork
+      ring_access(KIND_READ, ADDR_LINE_COUNT, 16'h0000, status, reply_addr, reply_data);
+      begin
+        int edges;
+        wait (ring_headers != headers);
+        @(posedge ring_clk);
+        request_ns = $realtime + 4.0 * RING_PERIOD;
+        @(negedge clk);
+        edges = int'($floor((request_ns - clk_edge_ns) / clk_step_ns)) + 1;
+        handshake_ns = clk_edge_ns + real'(edges + 2 - lead) * clk_step_ns;
+        repeat (edges - lead) @(negedge clk);
+        out_stall = 0;
+      end
+    join
+    if (status != ACCEPTED) begin
+      error($sformatf("read at the end of line %0d answered %0d", line, status));
+      return;
+    end
+    do begin
+      @(negedge clk);
+    end while ($realtime < handshake_ns);
+    if (out_line != line + 1 || last_word_ns < handshake_ns - 0.01 || last_word_ns > handshake_ns + 0.01) begin
+      error($sformatf("out_last of line %0d taken at %0.3f ns, placed at %0.3f ns", line, last_word_ns, handshake_ns));
+    end
+
+    // the answer comes with the next read
+    tries = 0;
+    do begin
+      ring_access(KIND_READ, ADDR_LINE_COUNT, 16'h0000, status, reply_addr, reply_data);
+      tries++;
+    end while (retry(status) && tries < 12);
+    if (status != ACCEPTED || reply_addr !== ADDR_LINE_COUNT) begin
+      error($sformatf("answer to the read at the end of line %0d: status %0d, register %h", line, status, reply_addr));
+      return;
+    end
+    value = reply_data;
+  endtask
+
+  // LINE_COUNT read from the first ring cycle after a core reset ends. Two packets go with no
+  // gap, so that the second header comes at least 4 ring cycles after the release and can't be
+  // refused for the reset. Whichever is accepted launches the read.
+  task automatic read_after_core_release(output logic [15:0] value);
+    logic [7:0]  pair [8];
+    logic [7:0]  reply_addr;
+    logic [15:0] reply_data;
+    int          first;
+    int          second;
+    int          status;
+    int          tries;
+
+    value = 'x;
+    node_last_header = 0;
+    ring_send_now = 1'b1;
+    pair = '{ {KIND_READ, 2'b00, NODE}, ADDR_LINE_COUNT, 8'h00, 8'h00, {KIND_READ, 2'b00, NODE}, ADDR_LINE_COUNT, 8'h00, 8'h00 };
+    ring_send_pair(pair, first, second);
+    if (!((first == ACCEPTED && second == REFUSED_BUSY) || (first == REFUSED_RESET && second == ACCEPTED))) begin
+      error($sformatf("reads from the first ring cycle after a core reset answered %0d and %0d", first, second));
+      return;
+    end
+    $display("first LINE_COUNT read accepted after the core reset: packet %0d", first == ACCEPTED ? 1 : 2);
+    tries = 0;
+    do begin
+      ring_access(KIND_READ, ADDR_LINE_COUNT, 16'h0000, status, reply_addr, reply_data);
+      tries++;
+    end while (retry(status) && tries < 12);
+    if (status != ACCEPTED || reply_addr !== ADDR_LINE_COUNT) begin
+      error($sformatf("answer to the first read after a core reset: status %0d, register %h", status, reply_addr));
+      return;
+    end
+    value = reply_data;
+  endtask
+
   // ---------------------------------------------------------------------------
   // Tests
 
@@ -1415,7 +1578,17 @@ module surcoat_tdi_tb;
   task automatic test_workload();
     int interval;
     int worst;
-    imaging_run(1, 9);
+    start_run(1, 9);
+    watch_line_count();
+    finish_run();
+
+    // writes to LINE_COUNT are taken and change nothing, here or at another address
+    reg_write(ADDR_LINE_COUNT, 16'h0000);
+    reg_write(ADDR_LINE_COUNT, 16'hFFFF);
+    expect_reg(ADDR_LINE_COUNT, 16'hFFFF, 16'd9, "LINE_COUNT after two writes");
+    expect_reg(ADDR_RUN_LINES, 16'hFFFF, 16'd9, "RUN_LINES after writes to LINE_COUNT");
+    expect_reg(ADDR_STATUS, 16'h0003, 16'h0000, "STATUS after writes to LINE_COUNT");
+
     worst = 0;
     for (int line = 1; line < 9; line++) begin
       interval = int'(first_cycle[line] - first_cycle[line - 1]);
@@ -1640,6 +1813,7 @@ module surcoat_tdi_tb;
     reg_read(ADDR_STATUS, value);
     check(value[STATUS_START_REFUSED] && value[STATUS_RUN_ACTIVE], $sformatf("START with requests still owed: STATUS %h", value));
     check(row_valid === 1'b1 && row_index === held_index, $sformatf("row request %b %b after the refused START", row_valid, row_index));
+    expect_reg(ADDR_LINE_COUNT, 16'hFFFF, 16'h0001, "LINE_COUNT after a refused START");
     reg_write(ADDR_STATUS, 16'h0002);
 
     // the rest of the period, then a START that is accepted
@@ -1769,6 +1943,19 @@ module surcoat_tdi_tb;
       end
     join
     finish_run();
+
+    // LINE_COUNT cleared by the next START, counted at the end of line 0, then cleared by a
+    // core reset during line 1 and read from the first ring cycle after it
+    start_run(16, 2);
+    expect_reg(ADDR_LINE_COUNT, 16'hFFFF, 16'h0000, "LINE_COUNT after the START that follows a run");
+    read_at_line_end(0, 2, value);
+    check(value === 16'h0001, $sformatf("LINE_COUNT served two edges after the out_last handshake of line 0 reads %0d, expected 1", value));
+    clk_wait(int'($urandom_range(1500, 100)));
+    core_reset(int'($urandom_range(60, 24)));
+    read_after_core_release(value);
+    check(value === 16'h0000, $sformatf("LINE_COUNT in the first read after a core reset in mid-run reads %0d", value));
+    adc_wait_quiet();
+    expect_reg(ADDR_LINE_COUNT, 16'hFFFF, 16'h0000, "LINE_COUNT after the ADCs drained");
   endtask
 
   // Shadow of the writable registers for the reset tests
@@ -1903,6 +2090,7 @@ module surcoat_tdi_tb;
       if (combination == 0 || combination == 3) begin
         expect_reg(ADDR_STATUS, 16'h0107, 16'h0000, "STATUS after core reset");
         expect_reg(ADDR_LATENCY, 16'hFFFF, 16'h0000, "LATENCY after core reset");
+        expect_reg(ADDR_LINE_COUNT, 16'hFFFF, 16'h0000, "LINE_COUNT after core reset");
         adc_wait_quiet();
       end
     end
@@ -1975,7 +2163,7 @@ module surcoat_tdi_tb;
       expect_reg(ADDR_FRACTION0 + 8'(band), 16'h00FF, 16'h0000, "FRACTION after reset");
     end
     expect_reg(ADDR_LATENCY, 16'hFFFF, 16'h0000, "LATENCY after reset");
-    expect_reg(8'h09, 16'hFFFF, 16'h0000, "unmapped register 09");
+    expect_reg(ADDR_LINE_COUNT, 16'hFFFF, 16'h0000, "LINE_COUNT after reset");
     expect_reg(8'hFF, 16'hFFFF, 16'h0000, "unmapped register FF");
 
     // read and write back
@@ -1983,10 +2171,12 @@ module surcoat_tdi_tb;
     reg_write(ADDR_FRACTION0 + 8'd1, 16'h0080);
     reg_write(8'h0A, 16'hFFFF);
     reg_write(ADDR_ID, 16'h0000);
+    reg_write(ADDR_LINE_COUNT, 16'hFFFF);
     expect_reg(ADDR_RUN_LINES, 16'hFFFF, 16'hA5C3, "RUN_LINES written");
     expect_reg(ADDR_FRACTION0 + 8'd1, 16'h00FF, 16'h0080, "FRACTION1 written");
     expect_reg(8'h0A, 16'hFFFF, 16'h0000, "unmapped register written");
     expect_reg(ADDR_ID, 16'hFFFF, ID_VALUE, "ID after a write");
+    expect_reg(ADDR_LINE_COUNT, 16'hFFFF, 16'h0000, "LINE_COUNT after a write");
 
     // core-only reset: registers back to reset values, ring side unaffected
     core_reset(30);
@@ -2176,6 +2366,7 @@ module surcoat_tdi_tb;
     reg_read(ADDR_STATUS, value);
     check(value[STATUS_RUN_ACTIVE] && !value[STATUS_START_REFUSED], $sformatf("START after out_last: STATUS %h", value));
     expect_reg(ADDR_LATENCY, 16'hFFFF, 16'h0000, "LATENCY cleared by START");
+    expect_reg(ADDR_LINE_COUNT, 16'hFFFF, 16'h0000, "LINE_COUNT cleared by START");
     arm_run(9, 1);
 
     // sink stalled before the last words: the slices are drained, the output path is not empty
@@ -2183,6 +2374,8 @@ module surcoat_tdi_tb;
     @(negedge clk);
     out_stall = 1000;
     expect_reg(ADDR_STATUS, 16'h0301, 16'h0001, "STATUS with the last words of a line held by the sink");
+    read_at_line_end(0, 0, value);
+    check(value === 16'h0000, $sformatf("LINE_COUNT served at the out_last handshake of line 0 reads %0d, expected 0", value));
     finish_run();
 
     // MBIST, with a START refused while it runs
@@ -2196,6 +2389,7 @@ module surcoat_tdi_tb;
       mbist_wait(1, started, 1'b0, mbist);
       check(mbist.fail === '0, $sformatf("MBIST after imaging failed macros %b", mbist.fail));
     end
+    expect_reg(ADDR_LINE_COUNT, 16'hFFFF, 16'h0001, "LINE_COUNT after a march and a refused START");
 
     adc_wait_quiet();
     march_in_discard();
