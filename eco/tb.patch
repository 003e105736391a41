--- a/tb/nlc_model.sv
+++ b/tb/nlc_model.sv
@@ -22,6 +22,7 @@
     localparam int TABLE_DATA1 = 'h028;
     localparam int TABLE_DATA2 = 'h02C;
     localparam int SKIP_COUNT = 'h030;
+    localparam int ALIGN_COUNT = 'h034;
     localparam int MASK0 = 'h040;
     localparam int DROP0 = 'h080;
 
@@ -55,6 +56,7 @@
     bit [3:0] sticky;
     bit [3:0] sticky_unknown;
     int skip_count;
+    int align_count;
     bit [3:0] irq_enable;
 
     // reset and clear
@@ -82,6 +84,7 @@
     int pos_step[RING];
     bit pos_update[RING];
     int pos_newcoef[RING][TAPS];
+    bit pos_align[RING];
 
     // detector filling buffer and drain
     int fill_count;
@@ -110,6 +113,7 @@
     bit [3:0] unknown_history[RING];
     bit not_ready_history[RING];
     bit [1:0] idle_history[RING];
+    int align_history[RING];
 
     // access in flight on the bus
     bit access_pending;
@@ -175,6 +179,7 @@
         sticky_history[i] = 0;
         unknown_history[i] = 0;
         not_ready_history[i] = 1;
+        align_history[i] = 0;
       end
       dsp_reset();
     endfunction
@@ -202,6 +207,7 @@
       sticky = 0;
       sticky_unknown = 0;
       skip_count = 0;
+      align_count = 0;
       idle_run = 0;
       for (int i = 0; i < RING; i++) begin
         pos_valid[i] = 0;
@@ -211,6 +217,7 @@
         pos_reread[i] = 0;
         pos_update[i] = 0;
         pos_adapt_en[i] = 0;
+        pos_align[i] = 0;
       end
       fill_count = 0;
       fill_subband = 0;
@@ -492,10 +499,18 @@
         end else begin
           raise_event(1);
           align_events++;
+          pos_align[s] = 1;
         end
       end
       if (access_pending && err_valid) saw_error_input = 1;
 
+      // ALIGN_COUNT counts in cycle 30, with the ALIGN event
+      p = cycle - 30;
+      if (p >= 0 && pos_align[slot(p)]) begin
+        pos_align[slot(p)] = 0;
+        if (align_count < 65535) align_count++;
+      end
+
       // new sample
       s = slot(cycle);
       accept = fb_valid && cycle >= ready_cycle;
@@ -508,6 +523,7 @@
       pos_update[s] = 0;
       pos_reread[s] = 0;
       pos_adapt_en[s] = 0;
+      pos_align[s] = 0;
 
       // settings copy, in effect from the next cycle
       p = cycle - 1;
@@ -627,6 +643,7 @@
       unknown_history[s] = sticky_unknown;
       not_ready_history[s] = not_ready();
       idle_history[s] = {adapter_idle(), detector_idle()};
+      align_history[s] = align_count;
       if (access_pending) begin
         bit [3:0] image;
         image = sticky;
@@ -694,6 +711,7 @@
         DETECT: return program_detect & 32'hFF_FFFF;
         ADAPT: return program_adapt & 32'h1F;
         SKIP_COUNT: return skip_count;
+        ALIGN_COUNT: return align_count;
         default: return 0;
       endcase
     endfunction
@@ -705,7 +723,7 @@
       if (address == ID || address == HSTATUS) return write ? 0 : 1;
       if (address == IRQ_ENABLE) return 1;
       if (address == IRQ_STATUS) return write ? 2 : 3;
-      if (address == STATUS || address == SKIP_COUNT) return write ? 0 : 2;
+      if (address == STATUS || address == SKIP_COUNT || address == ALIGN_COUNT) return write ? 0 : 2;
       if (address >= DROP0 && address < DROP0 + 64) return write ? 0 : 2;
       if (address == CONTROL || address == DETECT || address == ADAPT) return 2;
       if (address >= TABLE_CMD && address <= TABLE_DATA2) return 2;
@@ -829,6 +847,7 @@
         if (!saw_idle) may_okay = 0;
       end
       if (!access_write && access_address == STATUS) narrow_window(0);
+      if (!access_write && access_address == ALIGN_COUNT) narrow_count_window();
       error_required = !may_okay;
       if (error && !may_error) return $sformatf("%s of 0x%03h answered ERROR, expected OKAY", access_write ? "write" : "read", access_address);
       if (!error && !may_okay) return $sformatf("%s of 0x%03h answered OKAY, expected ERROR", access_write ? "write" : "read", access_address);
@@ -929,6 +948,17 @@
       end
     endfunction
 
+    // the read takes the count in one cycle of the narrowed window, from before or after an event of that cycle
+    function void narrow_count_window();
+      longint first;
+      longint last;
+      first = access_start + 3;
+      last = cycle - 5;
+      if (last < first || cycle - access_start >= RING - 4) return;
+      candidates.delete();
+      for (longint c = first - 1; c <= last; c++) add_candidate({16'b0, 16'(align_history[slot(c)])});
+    endfunction
+
     function void dedupe_table_data();
       bit [95:0] unique_values[$];
       foreach (table_data[i]) begin
--- a/tb/nlc_tb.sv
+++ b/tb/nlc_tb.sv
@@ -20,6 +20,7 @@
   localparam int TABLE_DATA1 = 'h028;
   localparam int TABLE_DATA2 = 'h02C;
   localparam int SKIP_COUNT = 'h030;
+  localparam int ALIGN_COUNT = 'h034;
   localparam int MASK0 = 'h040;
   localparam int DROP0 = 'h080;
 
@@ -857,10 +858,13 @@
     check_id();
 
     // decoding
-    bus('h034, 0, 0, error, value);
+    bus(ALIGN_COUNT, 0, 0, error, value);
+    bus('h038, 0, 0, error, value);
+    bus('h03C, 1, 0, error, value);
     bus(ID, 1, 0, error, value);
     bus(STATUS, 1, 0, error, value);
     bus(SKIP_COUNT, 1, 0, error, value);
+    bus(ALIGN_COUNT, 1, 32'hFFFF_FFFF, error, value);
     bus(DROP0 + 8, 1, 0, error, value);
     bus(HSTATUS, 1, 0, error, value);
     bus(CONTROL, 0, 0, error, value, 1);
@@ -887,6 +891,7 @@
     read(TABLE_DATA2, value);
     read(TABLE_CMD, value);
     read(SKIP_COUNT, value);
+    read(ALIGN_COUNT, value);
     read(STATUS, value);
 
     // updaters running: table writes refused
@@ -1110,6 +1115,133 @@
     wait_stream();
     read(SKIP_COUNT, value);
     if (model.skip_count < 8192) fail($sformatf("scenario: SKIP_COUNT reached only %0d", model.skip_count));
+    align_count_checks();
+  endtask
+
+  task automatic error_pulse(int ahead);
+    int t;
+    t = int'((dsp_count + ahead) % 64);
+    sched_valid[t] = 1;
+    sched_index[t] = 9'(random32());
+    sched_value[t] = 14'(random32());
+  endtask
+
+  // with the stream idle every error is an ALIGN event while ADAPT_EN is active
+  task automatic align_count_checks();
+    bit [31:0] value;
+    bit [31:0] previous;
+    bit error;
+    int start_count;
+    int before_window;
+    int after_window;
+    int inside_old;
+    int inside_new;
+    bit bus_reset_done;
+
+    // errors are not looked at with ADAPT_EN inactive
+    write(CONTROL, 0);
+    wait_dsp(50);
+    read(ALIGN_COUNT, previous);
+    if (previous == 0) fail("scenario: no ALIGN event counted before the ALIGN_COUNT checks");
+    error_every_cycle = 1;
+    wait_dsp(100);
+    error_every_cycle = 0;
+    wait_dsp(40);
+    read(ALIGN_COUNT, value);
+    if (value != previous) fail($sformatf("ALIGN_COUNT went from 0x%08h to 0x%08h with ADAPT_EN inactive", previous, value));
+
+    // a known number of events
+    write(CONTROL, 4);
+    wait_dsp(50);
+    for (int n = 0; n < 37; n++) begin
+      error_pulse(8);
+      wait_dsp(3);
+    end
+    wait_dsp(40);
+    read(ALIGN_COUNT, value);
+    if (value != previous + 37) fail($sformatf("ALIGN_COUNT 0x%08h after 37 ALIGN events from 0x%08h", value, previous));
+
+    // writes end with ERROR and change nothing
+    bus(ALIGN_COUNT, 1, 0, error, value);
+    bus(ALIGN_COUNT, 1, 32'hFFFF_FFFF, error, value);
+    read(ALIGN_COUNT, value);
+    if (value != previous + 37) fail($sformatf("ALIGN_COUNT 0x%08h after writes, expected 0x%08h", value, previous + 37));
+
+    // hresetn alone keeps the count, read in cycle 0, 1 or 2 after the release
+    previous = value;
+    for (int delay = 0; delay < 3; delay++) begin
+      bus_reset_hold = 8;
+      while (bus_reset_hold > 0) @(negedge hclk);
+      start_delay = delay;
+      read(ALIGN_COUNT, value);
+      if (value != previous) fail($sformatf("ALIGN_COUNT 0x%08h after hresetn, expected 0x%08h", value, previous));
+    end
+
+    // one event placed before, in and after the dsp cycle that takes the read
+    before_window = 0;
+    after_window = 0;
+    inside_old = 0;
+    inside_new = 0;
+    for (int step = 0; step < 36; step++) begin
+      start_count = model.align_count;
+      error_pulse(24);
+      wait_dsp(step);
+      read(ALIGN_COUNT, value);
+      if (model.candidates.size() == 2) begin
+        if (value == start_count) inside_old++;
+        else inside_new++;
+      end else if (model.candidates[0] == start_count) begin
+        after_window++;
+      end else begin
+        before_window++;
+      end
+      wait_dsp(40);
+    end
+    $display("align_count: event before the read window %0d, after it %0d, within it %0d (old count %0d, new count %0d)",
+             before_window, after_window, inside_old + inside_new, inside_old, inside_new);
+    if (before_window == 0 || after_window == 0 || inside_old + inside_new == 0)
+      fail("scenario: the ALIGN event did not fall before, within and after the read window");
+
+    // an event in every cycle up to saturation, with reads and an hresetn on the way
+    error_every_cycle = 1;
+    bus_reset_done = 0;
+    while (model.align_count < 65500) begin
+      wait_dsp(random_range(2000, 5000));
+      read(ALIGN_COUNT, value);
+      if (!bus_reset_done && model.align_count > 32768) begin
+        bus_reset_hold = 8;
+        while (bus_reset_hold > 0) @(negedge hclk);
+        read(ALIGN_COUNT, value);
+        bus_reset_done = 1;
+      end
+    end
+    while (model.align_count < 65531) @(negedge dsp_clk);
+    read(ALIGN_COUNT, value);
+    wait_dsp(300);
+    read(ALIGN_COUNT, value);
+    if (value != 32'h0000_FFFF) fail($sformatf("ALIGN_COUNT 0x%08h after %0d ALIGN events, expected 0x0000FFFF", value, model.align_events));
+    error_every_cycle = 0;
+    wait_dsp(40);
+    bus(ALIGN_COUNT, 1, 0, error, value);
+    read(ALIGN_COUNT, value);
+    if (value != 32'h0000_FFFF) fail($sformatf("ALIGN_COUNT 0x%08h after a write at saturation", value));
+
+    // dsp_rst_n alone clears the count, read in the first cycle after the release
+    dsp_reset_hold = 4;
+    while (dsp_reset_hold > 0) @(negedge dsp_clk);
+    @(negedge dsp_clk);
+    read(ALIGN_COUNT, value);
+    if (value != 0) fail($sformatf("ALIGN_COUNT 0x%08h in the first read after dsp_rst_n", value));
+    write(CONTROL, 4);
+    wait_dsp(50);
+    for (int n = 0; n < 5; n++) begin
+      error_pulse(8);
+      wait_dsp(3);
+    end
+    wait_dsp(40);
+    read(ALIGN_COUNT, value);
+    if (value != 5) fail($sformatf("ALIGN_COUNT 0x%08h after 5 ALIGN events from reset", value));
+    write(CONTROL, 0);
   endtask
 
   task automatic test_malformed();
@@ -1159,12 +1291,15 @@
     push_symbol();
     wait_stream();
     read(SKIP_COUNT, value);
+    read(ALIGN_COUNT, value);
   endtask
 
   // dsp_rst_n alone: in mid-traffic and in each cycle of a request-channel transfer
   task automatic test_dsp_reset();
     bit [31:0] value;
     bit error;
+    int align_resets;
+    align_resets = 0;
     start_block();
     interferer[90] = 7000;
     for (int step = 0; step < 22; step++) begin
@@ -1185,6 +1320,7 @@
       endcase
       while (!data_phase) @(negedge dsp_clk);
       wait_dsp(step);
+      if (model.align_count != 0) align_resets++;
       dsp_reset_hold = (step == 21) ? 520 : random_range(4, 9);
       drain_bus();
       // a long reset: an access that meets not-ready for 256 hclk cycles ends with ERROR
@@ -1196,6 +1332,7 @@
       while (dsp_reset_hold > 0) @(negedge dsp_clk);
       // an access in the first hclk cycle after the release waits for the clear
       @(negedge hclk);
+      if (step % 4 == 3) post(ALIGN_COUNT, 0, 0);
       if (step & 1) post(TABLE_CMD, 1, 32'h0000_0000 | (90 + step));
       post(MASK0 + 4 * 6, 0, 0);
       post(TABLE_DATA1, 1, 32'h0BAD_F00D + step);
@@ -1214,6 +1351,7 @@
       read(HSTATUS, value);
     end
     error_index_shift = 0;
+    if (align_resets == 0) fail("scenario: no dsp_rst_n met a counted ALIGN event");
     setup(0, detect_value(4, 40, 16, 3), 20);
     push_symbol();
     wait_stream();
@@ -1299,6 +1437,7 @@
       read(TABLE_DATA1, value);
       read(TABLE_DATA2, value);
       read(SKIP_COUNT, value);
+      read(ALIGN_COUNT, value);
       for (int w = 0; w < 16; w++) read(MASK0 + 4 * w, value);
       for (int w = 0; w < 16; w++) read(DROP0 + 4 * w, value);
       for (int n = 0; n < 4; n++) begin
@@ -1370,7 +1509,10 @@
           3: write(IRQ_STATUS, random32());
           4: write(IRQ_ENABLE, random32());
           5: read(STATUS, value);
-          6: read(SKIP_COUNT, value);
+          6: begin
+            read(SKIP_COUNT, value);
+            read(ALIGN_COUNT, value);
+          end
           default: read(HSTATUS, value);
         endcase
       end
@@ -1393,7 +1535,7 @@
 
   // watchdog
   initial begin
-    #600us;
+    #1500us;
     fail($sformatf("watchdog: test %s still running", test_name));
     finish_run();
   end
