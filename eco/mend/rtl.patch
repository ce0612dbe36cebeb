diff -ruN a/rtl/pec_asm_context.sv b/rtl/pec_asm_context.sv
--- a/rtl/pec_asm_context.sv
+++ b/rtl/pec_asm_context.sv
@@ -128,7 +128,8 @@
     end
   end
 
-  // Drop place and line number on a loss, in every channel
+  // Drop place and line number on a loss, in every channel, and on a format
+  // error, in its own
   always_ff @(posedge clk) begin
     if (rst | decode_lost) begin
       place <= 4'b0000;
@@ -137,7 +138,7 @@
       if (take_header) begin
         place[channel] <= ~take_format;
       end
-      if (take_long | take_frame_start) begin
+      if (take_long | take_frame_start | take_format) begin
         line_valid[channel] <= 1'b0;
       end else if (take_line_start) begin
         line_valid[channel] <= 1'b1;
diff -ruN a/rtl/pec_asm_loader.sv b/rtl/pec_asm_loader.sv
--- a/rtl/pec_asm_loader.sv
+++ b/rtl/pec_asm_loader.sv
@@ -72,8 +72,11 @@
   end
 
   // Step the beat address
+  // It is cleared with the reset, because the raw core reset reaches take.
   always_ff @(posedge loader_clk) begin
-    if (take) begin
+    if (rst) begin
+      address <= 10'd0;
+    end else if (take) begin
       if (in_packet) begin
         address <= address + 10'd1;
       end else begin
diff -ruN a/rtl/pec_gen_sender.sv b/rtl/pec_gen_sender.sv
--- a/rtl/pec_gen_sender.sv
+++ b/rtl/pec_gen_sender.sv
@@ -73,8 +73,11 @@
     end
   end
 
+  // Clear the slot with the reset, whose asynchronous assertion reaches choose
   always_ff @(posedge clk) begin
-    if (choose) begin
+    if (rst) begin
+      read_slot <= 4'd0;
+    end else if (choose) begin
       read_slot <= send_replay ? replay_slot : next_number[3:0];
     end
   end
diff -ruN a/rtl/pec_reg_apb.sv b/rtl/pec_reg_apb.sv
--- a/rtl/pec_reg_apb.sv
+++ b/rtl/pec_reg_apb.sv
@@ -82,17 +82,20 @@
   // first cycle after it.
   logic selected;
   logic pending;
+  logic core_access;
   logic refuse;
   logic command;
   logic complete;
   logic start;
   logic write_strobe;
+  logic refused;
 
-  assign selected = apb_psel & ~pready_q & ~rst;
+  assign selected = apb_psel & ~pready_q & ~refused & ~rst;
   assign pending = selected & apb_penable;
 
-  // Refuse core state while the core is in reset or has not loaded its configuration
-  assign refuse = (~core_ready | core_rst) & (counter_select | (apb_pwrite & control_select));
+  // Refuse core state while the core has not loaded its configuration
+  assign core_access = counter_select | (apb_pwrite & control_select);
+  assign refuse = ~core_ready & core_access;
 
   assign command = apb_pwrite & control_select & (apb_pwdata[0] | apb_pwdata[1]);
 
@@ -105,13 +108,30 @@
   assign issue_snapshot = start & apb_pwdata[0];
   assign issue_clear = start & apb_pwdata[1];
 
-  // Track a CTRL write until the core acknowledges it
+  // Sample the core reset in one register
+  // The core reset's copy asserts asynchronously, and registers that sample
+  // it at one edge can disagree. Only core_rst_seen takes it, and an access
+  // to core state decided at that edge is refused at the outputs, so the
+  // refusal still comes at the first edge after core_rst_n falls.
+  logic core_rst_seen;
+  logic core_access_q;
+  logic status_q;
+
+  always_ff @(posedge clk) begin
+    core_rst_seen <= core_rst;
+    core_access_q <= pending & core_access;
+    status_q <= pending & ~apb_pwrite & global_page & (word == 6'd3);
+  end
+
+  assign refused = core_rst_seen & core_access_q;
+
+  // Track a CTRL write until the core acknowledges it or it is refused
   always_ff @(posedge clk) begin
     if (rst) begin
       command_wait <= 1'b0;
     end else if (start) begin
       command_wait <= 1'b1;
-    end else if (complete) begin
+    end else if (complete | refused) begin
       command_wait <= 1'b0;
     end
   end
@@ -121,13 +141,18 @@
   // read data is loaded in every selected cycle, setup phase included, which
   // is harmless since no read has a side effect, and keeps the read
   // multiplexer of the earlier releases.
+  logic        pslverr_q;
+  logic [31:0] prdata_q;
+
   always_ff @(posedge clk) begin
     pready_q <= complete;
-    apb_pslverr <= complete & refuse;
-    apb_prdata <= (selected & ~apb_pwrite & ~refuse) ? read_value : 32'd0;
+    pslverr_q <= complete & refuse;
+    prdata_q <= (selected & ~apb_pwrite & ~refuse) ? read_value : 32'd0;
   end
 
-  assign apb_pready = pready_q & ~rst;
+  assign apb_pready = (pready_q | refused) & ~rst;
+  assign apb_pslverr = pslverr_q | refused;
+  assign apb_prdata = refused ? 32'd0 : {prdata_q[31:1], prdata_q[0] & ~(core_rst_seen & status_q)};
 
   // Store SCRATCH
   logic scratch_enable;
@@ -185,7 +210,7 @@
       case (word)
         6'd0:    read_value = IDENTIFIER;
         6'd1:    read_value = 32'(LINKS);
-        6'd3:    read_value = {30'd0, busy, core_ready & ~core_rst};
+        6'd3:    read_value = {30'd0, busy, core_ready};
         6'd4:    read_value = scratch;
         6'd5:    read_value = global_counters[31:0];
         6'd6:    read_value = global_counters[63:32];
diff -ruN a/rtl/pec_trk_requests.sv b/rtl/pec_trk_requests.sv
--- a/rtl/pec_trk_requests.sv
+++ b/rtl/pec_trk_requests.sv
@@ -166,12 +166,13 @@
     end
   end
 
-  // Make a request due while the first run of missing numbers is not inside
-  // that range
+  // Make a request due while the first missing number is not inside that
+  // range
+  // A run that grows past the range waits for the timeout too, because a
+  // request at once would spend a retry of its first number within one round
+  // trip. The repeat then asks for the run as it stands.
   assign cover_span = cover_last - cover_first;
-  assign covered    = cover_valid
-                      & (8'(first_d - cover_first) <= cover_span)
-                      & (8'(last_d - cover_first) <= cover_span);
+  assign covered    = cover_valid & (8'(first_d - cover_first) <= cover_span);
 
   always_ff @(posedge clk) begin
     if (rst | ~run | send) begin
