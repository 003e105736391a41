--- a/rtl/nlc_ahb.sv
+++ b/rtl/nlc_ahb.sv
@@ -34,6 +34,7 @@
   localparam logic [5:0] WORD_HSTATUS = 6'd3;
   localparam logic [5:0] WORD_STATUS = 6'd5;
   localparam logic [5:0] WORD_SKIP_COUNT = 6'd12;
+  localparam logic [5:0] WORD_ALIGN_COUNT = 6'd13;
   localparam logic [7:0] TAPS_FIELD = 8'(TAPS);
 
   // the longest wait for the dsp side, counted from the address phase
@@ -67,9 +68,9 @@
   // address decode
   assign address_phase = hsel && hready && htrans[1];
   assign word = haddr[7:2];
-  assign mapped = (haddr[11:8] == 4'd0) && ((word <= 6'd12) || ((word >= 6'd16) && (word <= 6'd47)));
+  assign mapped = (haddr[11:8] == 4'd0) && ((word <= WORD_ALIGN_COUNT) || ((word >= 6'd16) && (word <= 6'd47)));
   assign read_only = (word == WORD_ID) || (word == WORD_HSTATUS) || (word == WORD_STATUS)
-                     || (word == WORD_SKIP_COUNT) || (word >= 6'd32);
+                     || (word == WORD_SKIP_COUNT) || (word == WORD_ALIGN_COUNT) || (word >= 6'd32);
   assign access_error = (hsize != 3'b010) || (haddr[1:0] != 2'b00) || !mapped || (hwrite && read_only);
   assign local_read = !hwrite && (word <= WORD_HSTATUS);
 
--- a/rtl/nlc_regs.sv
+++ b/rtl/nlc_regs.sv
@@ -69,6 +69,7 @@
   localparam logic [5:0] WORD_TABLE_DATA1 = 6'd10;
   localparam logic [5:0] WORD_TABLE_DATA2 = 6'd11;
   localparam logic [5:0] WORD_SKIP_COUNT = 6'd12;
+  localparam logic [5:0] WORD_ALIGN_COUNT = 6'd13;
 
   localparam logic [2:0]  CONTROL_RESET = 3'b000;
   localparam logic [23:0] DETECT_RESET = 24'h310284;
@@ -94,6 +95,7 @@
   logic [31:0] table_data1;
   logic [31:0] table_data2;
   logic [15:0] skip_count;
+  logic [15:0] align_count;
   logic [3:0]  sticky;
 
   logic        command_start;
@@ -313,6 +315,14 @@
     end
   end
 
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      align_count <= 16'd0;
+    end else if (event_align && (align_count != 16'hFFFF)) begin
+      align_count <= align_count + 16'd1;
+    end
+  end
+
   // static mask
   assign mask_word = request_address[3:0];
   assign mask_write = register_write && (request_address[5:4] == 2'b01);
@@ -332,6 +342,7 @@
       WORD_TABLE_DATA1: register_rdata = table_data1;
       WORD_TABLE_DATA2: register_rdata = table_data2;
       WORD_SKIP_COUNT: register_rdata = {16'd0, skip_count};
+      WORD_ALIGN_COUNT: register_rdata = {16'd0, align_count};
       default: begin
         if (request_address[5:4] == 2'b01) begin
           register_rdata = mask_rdata;
