diff -ruN a/rtl/demod/jtag_tap.v b/rtl/demod/jtag_tap.v
--- a/rtl/demod/jtag_tap.v
+++ b/rtl/demod/jtag_tap.v
@@ -39,7 +39,7 @@
   localparam [3:0] BIST_START = 4'b1000;
   localparam [3:0] BIST_RESULT = 4'b1001;
 
-  localparam [31:0] IDCODE_VALUE = 32'h1DE30001;
+  localparam [31:0] IDCODE_VALUE = 32'h2DE30001;
 
   reg [3:0]  state;
   reg [3:0]  next_state;
diff -ruN a/rtl/demod/reg_block.v b/rtl/demod/reg_block.v
--- a/rtl/demod/reg_block.v
+++ b/rtl/demod/reg_block.v
@@ -40,7 +40,7 @@
   input  wire         discarded_event
 );
 
-  localparam [31:0] IDENTIFICATION = 32'h44454D31;
+  localparam [31:0] IDENTIFICATION = 32'h44454D32;
 
   localparam [2:0] IDLE = 3'd0;
   localparam [2:0] DECODE = 3'd1;
@@ -54,6 +54,7 @@
   reg  [11:0] access_address;
   reg  [31:0] access_wdata;
   reg  [2:0]  status;
+  reg  [15:0] dropped_words;
   wire        request;
 
   // Request synchronizer
@@ -75,6 +76,7 @@
   wire local_access = (state == DECODE) & request & ~routed;
   wire control_write = local_access & access_write & local_hit & (access_address[7:0] == 8'h01);
   wire status_write = local_access & access_write & local_hit & (access_address[7:0] == 8'h02);
+  wire dropped_write = local_access & access_write & local_hit & (access_address[7:0] == 8'h04);
 
   // Own registers
   reg [31:0] local_rdata;
@@ -86,6 +88,7 @@
         8'h00:   local_rdata = IDENTIFICATION;
         8'h02:   local_rdata = {21'd0, bist_pass, bist_done, bist_busy, 5'd0, status};
         8'h03:   local_rdata = {16'd0, bist_result};
+        8'h04:   local_rdata = {16'd0, dropped_words};
         default: local_rdata = 32'd0;
       endcase
     end
@@ -209,4 +212,17 @@
     end
   end
 
+  // Dropped-word count, saturating at 65,535. A drop in the same cycle as a clear counts.
+  wire dropped_full = &dropped_words;
+
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      dropped_words <= 16'd0;
+    end else if (dropped_write) begin
+      dropped_words <= {15'd0, overflow_event};
+    end else if (overflow_event && !dropped_full) begin
+      dropped_words <= dropped_words + 16'd1;
+    end
+  end
+
 endmodule
diff -ruN a/tb/bist_netlist_tb.v b/tb/bist_netlist_tb.v
--- a/tb/bist_netlist_tb.v
+++ b/tb/bist_netlist_tb.v
@@ -6,7 +6,7 @@
   localparam [3:0] IR_IDCODE = 4'b0001;
   localparam [3:0] IR_BIST_START = 4'b1000;
   localparam [3:0] IR_BIST_RESULT = 4'b1001;
-  localparam [31:0] IDCODE_VALUE = 32'h1DE30001;
+  localparam [31:0] IDCODE_VALUE = 32'h2DE30001;
 
   // Clocks, mutually asynchronous
   reg core_clk = 1'b0;
diff -ruN a/tb/demod_tb.sv b/tb/demod_tb.sv
--- a/tb/demod_tb.sv
+++ b/tb/demod_tb.sv
@@ -5,7 +5,7 @@
 
   // Case file layout
   localparam int CASE_DEPTH = 24576;
-  localparam int PARAM_COUNT = 40;
+  localparam int PARAM_COUNT = 64;
   localparam int MAX_SETUP = 2048;
   localparam int MAX_TIMED = 256;
   localparam int MAX_LISTED = 2048;
@@ -42,13 +42,29 @@
   localparam int PRM_HOLD_UNTIL = 34;
   localparam int PRM_EXTRA_FIBER = 35;
   localparam int PRM_EXTRA_STROBE = 36;
+  localparam int PRM_BURST_FIRST = 37;
+  localparam int PRM_BURST_PERIOD = 38;
+  localparam int PRM_BURST_DROPS = 39;
+  localparam int PRM_SWEEP_FROM = 40;
+  localparam int PRM_SWEEP_STEPS = 41;
+  localparam int PRM_BLOCK_FIRST = 42;
+  localparam int PRM_BLOCK_PERIOD = 43;
+  localparam int PRM_SENSORS = 44;
+  localparam int PRM_READ_FIRST_BLOCK = 45;
+  localparam int PRM_RELEASE_BLOCK = 46;
+  localparam int PRM_RELEASE_OFFSET = 47;
+  localparam int PRM_SPLIT_BLOCK = 48;
+  localparam int PRM_SPLIT_OFFSET = 49;
+  localparam int PRM_SPLIT_TAKEN = 50;
 
   // Register map
   localparam logic [11:0] ADDR_ID = 12'h000;
   localparam logic [11:0] ADDR_CONTROL = 12'h001;
   localparam logic [11:0] ADDR_STATUS = 12'h002;
   localparam logic [11:0] ADDR_BIST_RESULT = 12'h003;
-  localparam logic [31:0] ID_VALUE = 32'h44454D31;
+  localparam logic [11:0] ADDR_DROPPED = 12'h004;
+  localparam logic [31:0] ID_VALUE = 32'h44454D32;
+  localparam logic [31:0] DROPPED_MAX = 32'd65535;
   localparam int STATUS_RELOAD = 0;
   localparam int STATUS_OVERFLOW = 1;
   localparam int STATUS_DISCARDED = 2;
@@ -61,7 +77,7 @@
   localparam logic [3:0] IR_BIST_START = 4'b1000;
   localparam logic [3:0] IR_BIST_RESULT = 4'b1001;
   localparam logic [3:0] IR_BYPASS = 4'b1111;
-  localparam logic [31:0] IDCODE_VALUE = 32'h1DE30001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h2DE30001;
 
   // Timed operation codes
   localparam int OP_WRITE = 1;
@@ -130,6 +146,7 @@
 
   // Run control
   string       test_name = "";
+  string       case_name = "";
   real         core_period = 7.5;
   real         reg_period = 20.0;
   real         tck_period = 50.0;
@@ -165,6 +182,8 @@
   initial begin
     if ($value$plusargs("test=%s", test_name) == 0)
       test_name = "workload";
+    if ($value$plusargs("cases=%s", case_name) == 0)
+      case_name = test_name;
     if ($value$plusargs("period_ns=%f", core_period) == 0)
       core_period = 7.5;
 
@@ -225,7 +244,7 @@
     string path;
     int    index;
     int    length;
-    path = {"tests/cases/demod_", test_name, ".hex"};
+    path = {"tests/cases/demod_", case_name, ".hex"};
     for (int i = 0; i < CASE_DEPTH; i++)
       case_mem[i] = END_MAGIC;
     $readmemh(path, case_mem);
@@ -491,6 +510,14 @@
   int          skipped = 0;
   int          gap_at = -1;
 
+  // Every gap of a run with several stalls
+  localparam int MAX_GAPS = 8;
+  logic        keep_gaps = 1'b0;
+  int          gap_count = 0;
+  int          gap_position [MAX_GAPS];
+  int          gap_first [MAX_GAPS];
+  int          gap_size [MAX_GAPS];
+
   function automatic logic [31:0] crc_word(input logic [31:0] crc, input logic [31:0] word);
     logic [31:0] state;
     state = ~crc ^ word;
@@ -503,6 +530,7 @@
     got = 0;
     skipped = 0;
     gap_at = -1;
+    gap_count = 0;
     allow_gap = 1'b0;
     group_start = 0;
     got_crc = 32'd0;
@@ -558,13 +586,21 @@
       end
       if (found >= 0) begin
         gap_at = got;
+        if (gap_count < MAX_GAPS) begin
+          gap_position[gap_count] = got;
+          gap_first[gap_count] = group_start;
+          gap_size[gap_count] = skipped;
+        end
         for (int i = group_start; i < found; i++) begin
           if (!matched[i]) begin
             matched[i] = 1'b1;
             skipped++;
           end
         end
-        allow_gap = 1'b0;
+        if (gap_count < MAX_GAPS)
+          gap_size[gap_count] = skipped - gap_size[gap_count];
+        gap_count++;
+        allow_gap = keep_gaps;
       end
     end
     if (found < 0) begin
@@ -1641,6 +1677,8 @@
   endtask
 
   task automatic run_registers();
+    reg_expect(ADDR_DROPPED, 32'd0, 32'hFFFFFFFF, "dropped_words after power-up");
+
     // Map checks are in segment 0's setup; traffic with timed accesses follows
     run_segment(0);
     check_status(32'h00000000, 32'h00000006, "no overflow in the register run");
@@ -1653,6 +1691,9 @@
     if (skipped == 0 || gap_at < 256 || gap_at > 264)
       fail($sformatf("overflow: %0d words dropped after word %0d, expected a gap after 256 to 264 words", skipped,
                      gap_at));
+    reg_expect(ADDR_DROPPED, skipped, 32'hFFFFFFFF, "dropped_words against the words missing from the stream");
+    reg_write_word(ADDR_DROPPED, 32'h0000A5A5);
+    reg_expect(ADDR_DROPPED, 32'd0, 32'hFFFFFFFF, "dropped_words cleared");
     check_status(32'h00000002, 32'h00000006, "outbuf_overflow after the stall");
     reg_write_word(ADDR_STATUS, 32'h00000002);
     check_status(32'h00000000, 32'h00000002, "outbuf_overflow cleared");
@@ -1670,6 +1711,407 @@
     check_status(32'h00000000, 32'h00000006, "no overflow and no discard with racing rewrites");
   endtask
 
+  // Dropped-word count
+  // Traffic cycle, relative to a burst, at which reg_rst_n falls to cut a clear. A burst steps the
+  // count 14 to 20 cycles after its cycle in the case, as the RTL stands.
+  localparam int CUT_RESET_AT = 7;
+
+  // The dropped run holds phase_ready low throughout, so after 257 words every burst of the
+  // case's bursts (burst_drops words, burst_period cycles apart from burst_first, in the model's
+  // cycles) is lost. No word may move, and the monitor stays off.
+  task automatic access_at(input longint cycle, input logic write, input logic [11:0] address,
+                           input logic [31:0] data, output logic [31:0] value);
+    logic ok;
+    wait_traffic_cycle(cycle);
+    if (traffic_cycle > cycle || reg_busy)
+      fail($sformatf("access to %03x due at cycle %0d could not start on time", address, cycle));
+    reg_busy = 1'b1;
+    reg_access(write, address, data, value, ok);
+    reg_busy = 1'b0;
+    if (!ok)
+      fail($sformatf("%s of %03x at cycle %0d was not done", write ? "write" : "read", address, cycle));
+  endtask
+
+  function automatic longint burst_cycle(input longint index);
+    return longint'(prm[PRM_BURST_FIRST]) + index * longint'(prm[PRM_BURST_PERIOD]);
+  endfunction
+
+  // First burst whose cycle is at or after the given one
+  function automatic longint next_burst(input longint cycle);
+    longint index;
+    index = (cycle - longint'(prm[PRM_BURST_FIRST]) + longint'(prm[PRM_BURST_PERIOD]) - 1) /
+            longint'(prm[PRM_BURST_PERIOD]);
+    return burst_cycle(index);
+  endfunction
+
+  // Status, count and clear swept over a burst, one access a burst, three bursts an offset. At one
+  // offset the three accesses reach the core in the same cycle, so the overflow bit and a nonzero
+  // count must agree, and the drops before a read plus those left by a clear must make the whole
+  // burst, which holds only if a drop in the clear's own cycle is counted.
+  task automatic dropped_sweep();
+    int          drops;
+    int          period;
+    longint      burst;
+    logic [31:0] value;
+    logic [31:0] after;
+    logic        status_set;
+    int          read_count;
+    int          left_count;
+    int          partial;
+    string       line;
+    drops = prm[PRM_BURST_DROPS];
+    period = prm[PRM_BURST_PERIOD];
+    partial = 0;
+    line = "";
+    for (int j = 0; j < prm[PRM_SWEEP_STEPS]; j++) begin
+      for (int m = 0; m < 3; m++) begin
+        burst = burst_cycle(3 * j + m);
+        wait_traffic_cycle(burst - period / 2);
+        if (m == 0)
+          reg_write_word(ADDR_STATUS, 32'h00000002);
+        if (m < 2)
+          reg_write_word(ADDR_DROPPED, 32'hFFFFFFFF);
+        access_at(burst + prm[PRM_SWEEP_FROM] + j, m == 2, m == 0 ? ADDR_STATUS : ADDR_DROPPED,
+                  32'h00010000 * j + m, value);
+        wait_traffic_cycle(burst + period / 4);
+        reg_read_word(ADDR_DROPPED, after);
+        if (m == 0)
+          status_set = value[STATUS_OVERFLOW];
+        else if (m == 1)
+          read_count = int'(value);
+        else
+          left_count = int'(after);
+        if (m < 2 && after != drops)
+          fail($sformatf("sweep offset %0d: %0d words counted over a burst of %0d drops", j, after, drops));
+      end
+      if (status_set != (read_count != 0))
+        fail($sformatf("sweep offset %0d: outbuf_overflow reads %0d where dropped_words reads %0d", j, status_set,
+                       read_count));
+      if (read_count + left_count != drops)
+        fail($sformatf("sweep offset %0d: %0d drops before a read and %0d after a clear there, the burst has %0d", j,
+                       read_count, left_count, drops));
+      if (read_count > 0 && read_count < drops)
+        partial++;
+      line = {line, $sformatf(" %0d/%0d", read_count, left_count)};
+    end
+    $display("note: dropped_words read / left by a clear, at each sweep offset:%s", line);
+    if (partial == 0)
+      fail("the sweep never reached the core within a burst");
+  endtask
+
+  // Clears cut by reg_rst_n. The reset falls about 50 ns before the burst's first step, and the
+  // clear's request rises 1 to 11 cycles ahead of it, so the burst steps during the reset and after
+  // it. A cut clear acts by the second core_clk edge after the fall or never, so the burst must be
+  // counted whole, alone or on top of the count before the clear.
+  task automatic dropped_cut_clears();
+    longint      burst;
+    logic [31:0] count_before;
+    logic [31:0] after;
+    logic [31:0] unused;
+    logic        ok;
+    int          drops;
+    int          period;
+    int          done;
+    real         request_time;
+    real         reset_time;
+    string       line;
+    drops = prm[PRM_BURST_DROPS];
+    period = prm[PRM_BURST_PERIOD];
+    done = 0;
+    line = "";
+    for (int lead = 1; lead <= 11; lead += 2) begin
+      burst = next_burst(traffic_cycle + period / 2);
+      wait_traffic_cycle(burst - period / 2);
+      reg_read_word(ADDR_DROPPED, count_before);
+
+      wait_traffic_cycle(burst + CUT_RESET_AT - lead - 3);
+      wait (!reg_busy);
+      reg_busy = 1'b1;
+      fork
+        begin
+          reg_access(1'b1, ADDR_DROPPED, 32'd0, unused, ok);
+        end
+        begin
+          @(posedge reg_req);
+          request_time = $realtime;
+          wait_traffic_cycle(burst + CUT_RESET_AT);
+          #(1.0);
+          reg_rst_n = 1'b0;
+          reset_time = $realtime;
+        end
+      join
+      reg_busy = 1'b0;
+      if (ok)
+        fail($sformatf("clear acknowledged before reg_rst_n fell %0.1f ns after its request", reset_time - request_time));
+      #(80.0);
+      reg_rst_n = 1'b1;
+
+      wait_traffic_cycle(burst + period / 4);
+      reg_read_word(ADDR_DROPPED, after);
+      if (after == drops)
+        done++;
+      else if (after != count_before + drops)
+        fail($sformatf("clear cut %0.1f ns after its request: count %0d before, %0d after a burst of %0d",
+                       reset_time - request_time, count_before, after, drops));
+      line = {line, $sformatf(" %0.0f:%0d/%0d", reset_time - request_time, count_before, after)};
+    end
+    $display("note: clears cut by reg_rst_n (ns from reg_req: count before/after):%s", line);
+    $display("note: %0d of 6 cut clears were done", done);
+  endtask
+
+  task automatic dropped_resets();
+    logic [31:0] value;
+    logic [31:0] status;
+    longint      burst;
+    int          drops;
+    int          period;
+    drops = prm[PRM_BURST_DROPS];
+    period = prm[PRM_BURST_PERIOD];
+
+    // reg_rst_n and trst_n alone leave the saturated count, and so do other writes
+    reg_rst_n = 1'b0;
+    #(80.0);
+    reg_rst_n = 1'b1;
+    reg_expect(ADDR_DROPPED, DROPPED_MAX, 32'hFFFFFFFF, "first access after reg_rst_n");
+    trst_n = 1'b0;
+    #(200.0);
+    release_trst();
+    fork
+      tap_after_release("trst_n with the count saturated");
+      reg_expect(ADDR_DROPPED, DROPPED_MAX, 32'hFFFFFFFF, "dropped_words during the TAP scans after trst_n");
+    join
+    reg_write_word(ADDR_STATUS, 32'h00000002);
+    reg_write_word(12'h005, 32'hFFFFFFFF);
+    reg_write_word(12'h0E04, 32'hFFFFFFFF);
+    reg_expect(ADDR_DROPPED, DROPPED_MAX, 32'hFFFFFFFF, "dropped_words after writes to 002, 005 and E04");
+
+    // reg_rst_n, then a clear as the first access, between two bursts
+    burst = next_burst(traffic_cycle + 64);
+    wait_traffic_cycle(burst + 64);
+    reg_rst_n = 1'b0;
+    #(80.0);
+    reg_rst_n = 1'b1;
+    reg_write_word(ADDR_DROPPED, 32'h0000BEEF);
+    reg_expect(ADDR_DROPPED, 32'd0, 32'hFFFFFFFF, "clear as the first access after reg_rst_n");
+    if (traffic_cycle > burst + period - 32)
+      fail("the clear after reg_rst_n ran into the next burst");
+    wait_traffic_cycle(burst + 2 * period + period / 4);
+    reg_expect(ADDR_DROPPED, 2 * drops, 32'hFFFFFFFF, "count of two bursts after a clear");
+
+    dropped_cut_clears();
+
+    // A BIST run with the receiver stalled discards the buffer, not the count
+    burst = next_burst(traffic_cycle + 64);
+    wait_traffic_cycle(burst + 64);
+    reg_read_word(ADDR_DROPPED, value);
+    reg_write_word(ADDR_CONTROL, 32'd1);
+    reg_read_word(ADDR_STATUS, status);
+    reg_expect(ADDR_DROPPED, value, 32'hFFFFFFFF, "dropped_words read during the BIST run");
+    if (!status[STATUS_BUSY])
+      fail($sformatf("status %08x right after the control write does not show the run", status));
+    wait_bist_by_register(100000, 1'b1, status);
+    check_status(32'h00000604, 32'h00000604, "words discarded by the BIST run");
+    reg_expect(ADDR_DROPPED, value, 32'hFFFFFFFF, "dropped_words after a BIST run");
+
+    // Reload: outbuf fills again and words are lost once more
+    run_setup();
+    wait_traffic_cycle(traffic_cycle + 72 * period);
+    reg_read_word(ADDR_DROPPED, status);
+    if (status <= value)
+      fail($sformatf("dropped_words stays at %0d after the reload, was %0d", status, value));
+
+    // core_rst_n alone in mid-traffic, then a read and a clear as the first access
+    core_rst_n = 1'b0;
+    #(200.0);
+    core_rst_n = 1'b1;
+    reg_expect(ADDR_DROPPED, 32'd0, 32'hFFFFFFFF, "first access after core_rst_n");
+    check_status(32'h00000001, 32'h00000707, "status after core_rst_n");
+    core_rst_n = 1'b0;
+    #(200.0);
+    core_rst_n = 1'b1;
+    reg_write_word(ADDR_DROPPED, 32'h00000001);
+    reg_expect(ADDR_DROPPED, 32'd0, 32'hFFFFFFFF, "clear as the first access after core_rst_n");
+  endtask
+
+  task automatic run_dropped();
+    reg_expect(ADDR_DROPPED, 32'd0, 32'hFFFFFFFF, "dropped_words after power-up");
+    load_segment(0);
+    run_setup();
+    ready_hold = 1'b1;
+    start_traffic();
+    monitor_on = 1'b0;
+    dropped_sweep();
+
+    // The model's clear and reads of the climbing count, then resets and a BIST run
+    wait_traffic_cycle(timed_cycle[timed_count - 1] + timed_deadline[timed_count - 1] + 64);
+    wait (!reg_busy);
+    dropped_resets();
+    traffic_on = 1'b0;
+    ready_hold = 1'b0;
+  endtask
+
+  // Loss counting and placement
+  // The receiver stalls as the case plans it, and the count is read every 16 frames, midway between
+  // blocks, after one clear in the setup. Every block arrives within a frame, so a read must hold the
+  // lost words of the blocks before it that the stream's gaps show since the last clear.
+  localparam int MAX_LOSS_READS = 64;
+  localparam int WAITING_WORDS = 257;
+  int loss_reads = 0;
+  int loss_value [MAX_LOSS_READS];
+  int loss_last_block [MAX_LOSS_READS];
+  int loss_first_block [MAX_LOSS_READS];
+  int stall_taken [3];
+
+  function automatic longint block_start(input int block);
+    return longint'(prm[PRM_BLOCK_FIRST]) + longint'(block) * longint'(prm[PRM_BLOCK_PERIOD]);
+  endfunction
+
+  task automatic loss_read(input longint cycle, input int last_block, input int first_block);
+    logic [31:0] value;
+    if (cycle >= 0)
+      access_at(cycle, 1'b0, ADDR_DROPPED, 32'd0, value);
+    else
+      reg_read_word(ADDR_DROPPED, value);
+    if (loss_reads < MAX_LOSS_READS) begin
+      loss_value[loss_reads] = int'(value);
+      loss_last_block[loss_reads] = last_block;
+      loss_first_block[loss_reads] = first_block;
+    end
+    loss_reads++;
+  endtask
+
+  task automatic run_losses();
+    int    sensors;
+    int    period;
+    int    release_block;
+    int    split_block;
+    int    first_block;
+    int    previous;
+    int    expected;
+    int    lost_in_block [64];
+    int    split_parts [2];
+    string line;
+    load_segment(0);
+    run_setup();
+    sensors = prm[PRM_SENSORS];
+    period = prm[PRM_PERIOD];
+    release_block = prm[PRM_RELEASE_BLOCK];
+    split_block = prm[PRM_SPLIT_BLOCK];
+    loss_reads = 0;
+    first_block = 0;
+    ready_hold = 1'b1;
+    keep_gaps = 1'b1;
+    start_traffic();
+    allow_gap = 1'b1;
+
+    for (int b = prm[PRM_READ_FIRST_BLOCK]; block_start(b) + 24 * period < prm[PRM_CYCLES]; b++) begin
+      // Release in the block: phase_ready high from before the read's reg_req to the clear's reg_ack
+      if (b == release_block) begin
+        wait_traffic_cycle(block_start(b) + prm[PRM_RELEASE_OFFSET]);
+        stall_taken[0] = got;
+        ready_hold = 1'b0;
+        repeat (2)
+          @(negedge core_clk);
+        loss_read(-1, b, first_block);
+        fork
+          reg_write_word(ADDR_DROPPED, 32'd0);
+          begin
+            @(posedge reg_ack);
+            ready_hold = 1'b1;
+          end
+        join
+        first_block = b + 1;
+      end
+
+      // Two stalls in the block, with a few words taken between them
+      if (b == split_block) begin
+        wait_traffic_cycle(block_start(b) + prm[PRM_SPLIT_OFFSET]);
+        stall_taken[1] = got;
+        ready_hold = 1'b0;
+        wait_traffic_cycle(block_start(b) + prm[PRM_SPLIT_OFFSET] + prm[PRM_SPLIT_TAKEN]);
+        ready_hold = 1'b1;
+        repeat (2)
+          @(negedge core_clk);
+        stall_taken[2] = got;
+        wait_traffic_cycle(block_start(b) + 4 * period);
+        ready_hold = 1'b0;
+      end
+
+      loss_read(block_start(b) + 8 * period, b, first_block);
+      loss_read(block_start(b) + 24 * period, b, first_block);
+    end
+    finish_traffic();
+    wait_words(exp_total, longint'(prm[PRM_DRAIN]));
+    expect_quiet(200);
+    monitor_on = 1'b0;
+    keep_gaps = 1'b0;
+    loss_read(-1, 63, first_block);
+
+    // Lost words by block, from the gaps
+    for (int b = 0; b < 64; b++)
+      lost_in_block[b] = 0;
+    for (int g = 0; g < gap_count && g < MAX_GAPS; g++) begin
+      for (int i = gap_first[g]; i < gap_first[g] + gap_size[g]; i++)
+        lost_in_block[i / sensors]++;
+    end
+
+    // Each difference against the lost words of its blocks
+    line = "";
+    for (int j = 0; j < loss_reads && j < MAX_LOSS_READS; j++) begin
+      if (j == 0 || loss_first_block[j] != loss_first_block[j - 1]) begin
+        previous = 0;
+        expected = 0;
+        for (int b = loss_first_block[j]; b <= loss_last_block[j]; b++)
+          expected += lost_in_block[b];
+      end else begin
+        previous = loss_value[j - 1];
+        expected = 0;
+        for (int b = loss_last_block[j - 1] + 1; b <= loss_last_block[j]; b++)
+          expected += lost_in_block[b];
+      end
+      if (loss_value[j] - previous != expected)
+        fail($sformatf("read %0d after block %0d: dropped_words %0d, up %0d, the stream lost %0d", j,
+                       loss_last_block[j], loss_value[j], loss_value[j] - previous, expected));
+      line = {line, $sformatf(" %0d", loss_value[j] - previous)};
+    end
+    $display("note: differences of successive reads:%s", line);
+
+    // Nothing lost between the read and the clear at the release
+    for (int j = 0; j < loss_reads && j < MAX_LOSS_READS; j++) begin
+      if (loss_first_block[j] == 0 && loss_last_block[j] == release_block && j + 1 < loss_reads &&
+          loss_first_block[j + 1] == release_block + 1) begin
+        if (loss_value[j] + loss_value[loss_reads - 1] != skipped)
+          fail($sformatf("read before the clear %0d and last read %0d, the stream lost %0d", loss_value[j],
+                         loss_value[loss_reads - 1], skipped));
+      end
+    end
+
+    // One gap for each stall, after the words taken before it and the 257 that waited
+    if (gap_count != 3)
+      fail($sformatf("%0d gaps in the stream, the stalls make 3", gap_count));
+    for (int g = 0; g < 3 && g < gap_count; g++) begin
+      if (gap_position[g] != stall_taken[g] + WAITING_WORDS)
+        fail($sformatf("stall %0d: %0d words taken before it, its loss lies after stream word %0d", g,
+                       stall_taken[g], gap_position[g]));
+    end
+
+    // The split block's loss falls in two places, each under one word a sensor
+    if (gap_count >= 3) begin
+      split_parts[0] = 0;
+      for (int i = gap_first[1]; i < gap_first[1] + gap_size[1]; i++)
+        split_parts[0] += (i / sensors == split_block);
+      split_parts[1] = gap_size[2];
+      if (gap_first[2] / sensors != split_block || (gap_first[2] + gap_size[2] - 1) / sensors != split_block)
+        fail("the second stall's loss lies outside its block");
+      if (split_parts[0] == 0 || split_parts[1] == 0 || split_parts[0] >= sensors || split_parts[1] >= sensors)
+        fail($sformatf("block %0d loses %0d and %0d words in its two stalls", split_block, split_parts[0],
+                       split_parts[1]));
+      $display("note: block %0d lost %0d words after stream word %0d and %0d after word %0d", split_block,
+               split_parts[0], gap_position[1], split_parts[1], gap_position[2]);
+    end
+    $display("note: %0d words checked, %0d lost in %0d gaps", got, skipped, gap_count);
+  endtask
+
   task automatic run_plain();
     for (int s = 0; s < segment_count; s++)
       run_segment(s);
@@ -1685,6 +2127,7 @@
       "bist": limit = 3000.0;
       "resets": limit = 2500.0;
       "ref_wrap": limit = 12000.0;
+      "dropped": limit = 70000.0;
       default: limit = 2500.0;
     endcase
     #(limit * 1000.0 * core_period / 7.5);
@@ -1704,6 +2147,8 @@
         "resets": run_resets();
         "registers": run_registers();
         "restart_race": run_restart_race();
+        "dropped": run_dropped();
+        "losses": run_losses();
         "ratios", "ref_wrap", "interpolation": run_plain();
         default: fail($sformatf("unknown run %s", test_name));
       endcase
