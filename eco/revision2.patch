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
