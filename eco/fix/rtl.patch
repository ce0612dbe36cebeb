diff -ru a/rtl/pec_asm_events.sv b/rtl/pec_asm_events.sv
--- a/rtl/pec_asm_events.sv	2026-12-26 15:59:12.617781011 +0000
+++ b/rtl/pec_asm_events.sv	2026-12-26 15:59:20.916458499 +0000
@@ -13,7 +13,8 @@
   output logic                evt_tvalid,
   output logic                evt_tlast,
   input  logic                evt_tready,
-  output logic                stat_evt_dropped
+  output logic                stat_evt_dropped,
+  output logic                stat_evt_dropped_upper
 );
 
   // Entries written in one cycle fall in different classes (entry mod CLASSES),
@@ -135,26 +136,14 @@
   assign evt_tdata = {1'b0, head[57:55], head[54:53], head[52:51], 5'b00000, head[50:48], head[47:0]};
   assign evt_tlast = 1'b1;
 
-  // Pulse once per dropped record
-  // Several links can drop in one cycle while the pulse counts one per cycle, so
-  // the surplus waits in a backlog. The backlog stops at 15, which only a stream
-  // of records from every link in nearly every cycle can reach.
-  logic [3:0] drop_backlog;
-  logic [4:0] drop_total;
-
-  assign drop_total = 5'(drop_backlog) + 5'(dropped);
-
+  // Report the records dropped in each cycle as a count of two bits
   always_ff @(posedge clk) begin
     if (rst) begin
-      drop_backlog <= 4'd0;
       stat_evt_dropped <= 1'b0;
+      stat_evt_dropped_upper <= 1'b0;
     end else begin
-      stat_evt_dropped <= drop_total != 5'd0;
-      if (drop_total > 5'd16) begin
-        drop_backlog <= 4'd15;
-      end else if (drop_total != 5'd0) begin
-        drop_backlog <= 4'(drop_total - 5'd1);
-      end
+      stat_evt_dropped <= dropped[0];
+      stat_evt_dropped_upper <= dropped[1];
     end
   end
 
diff -ru a/rtl/pec_reassembler.sv b/rtl/pec_reassembler.sv
--- a/rtl/pec_reassembler.sv	2026-12-26 15:59:12.618916200 +0000
+++ b/rtl/pec_reassembler.sv	2026-12-26 15:59:20.917135568 +0000
@@ -30,6 +30,7 @@
   output logic [LINKS-1:0]    stat_frame_checked,
   output logic [LINKS-1:0]    stat_csi_error,
   output logic                stat_evt_dropped,
+  output logic                stat_evt_dropped_upper,
   output logic                stat_ref_beat,
   output logic                stat_ref_packet
 );
@@ -126,7 +127,8 @@
     .evt_tvalid       (evt_tvalid),
     .evt_tlast        (evt_tlast),
     .evt_tready       (evt_tready),
-    .stat_evt_dropped (stat_evt_dropped)
+    .stat_evt_dropped       (stat_evt_dropped),
+    .stat_evt_dropped_upper (stat_evt_dropped_upper)
   );
 
 endmodule
diff -ru a/rtl/pec_reg_apb.sv b/rtl/pec_reg_apb.sv
--- a/rtl/pec_reg_apb.sv	2026-12-26 15:59:12.619791591 +0000
+++ b/rtl/pec_reg_apb.sv	2026-12-26 15:59:24.265875138 +0000
@@ -9,6 +9,7 @@
   input  logic                 test_en,
 
   input  logic                 apb_psel,
+  input  logic                 apb_penable,
   input  logic                 apb_pwrite,
   input  logic [11:0]          apb_paddr,
   input  logic [31:0]          apb_pwdata,
@@ -76,9 +77,10 @@
                         | ((|link_page) & ((word == 6'd6) | (word == 6'd7) | (word[5:4] == 2'b01)))
                         | ((|link_page) & ((word[5:3] == 3'b100) | (word == 6'd40)));
 
-  // Decide each access in its setup phase, or each cycle while it waits
-  // A transfer set up while the domain is in reset is decided in the first
-  // cycle after it.
+  // Decide each access in its first access-phase cycle, or each cycle while it waits
+  // An access phase under way while the domain is in reset is decided in the
+  // first cycle after it.
+  logic selected;
   logic pending;
   logic refuse;
   logic command;
@@ -86,7 +88,8 @@
   logic start;
   logic write_strobe;
 
-  assign pending = apb_psel & ~pready_q & ~rst;
+  assign selected = apb_psel & ~pready_q & ~rst;
+  assign pending = selected & apb_penable;
 
   // Refuse core state while the core is in reset or has not loaded its configuration
   assign refuse = (~core_ready | core_rst) & (counter_select | (apb_pwrite & control_select));
@@ -114,11 +117,14 @@
   end
 
   // Register the response
-  // These need no reset term, because complete is low while rst is high.
+  // These need no reset term, because selected is low while rst is high. The
+  // read data is loaded in every selected cycle, setup phase included, which
+  // is harmless since no read has a side effect, and keeps the read
+  // multiplexer of the earlier releases.
   always_ff @(posedge clk) begin
     pready_q <= complete;
     apb_pslverr <= complete & refuse;
-    apb_prdata <= (complete & ~apb_pwrite & ~refuse) ? read_value : 32'd0;
+    apb_prdata <= (selected & ~apb_pwrite & ~refuse) ? read_value : 32'd0;
   end
 
   assign apb_pready = pready_q & ~rst;
diff -ru a/rtl/pec_reg_counters.sv b/rtl/pec_reg_counters.sv
--- a/rtl/pec_reg_counters.sv	2026-12-26 15:59:12.619840673 +0000
+++ b/rtl/pec_reg_counters.sv	2026-12-26 15:59:20.918474589 +0000
@@ -33,6 +33,7 @@
   input  logic [LINKS-1:0]     stat_frame_checked,
   input  logic [LINKS-1:0]     stat_csi_error,
   input  logic                 stat_evt_dropped,
+  input  logic                 stat_evt_dropped_upper,
   input  logic                 stat_ref_beat,
   input  logic                 stat_ref_packet,
 
@@ -205,21 +206,28 @@
 
   // Count the reassembler's global events
   logic [2:0]  global_increment;
+  logic        dropped_upper;
   logic [31:0] global_count [3];
   logic [31:0] global_snapshot [3];
 
   always_ff @(posedge clk) begin
     global_increment <= {stat_ref_packet, stat_ref_beat, stat_evt_dropped};
+    dropped_upper <= stat_evt_dropped_upper;
   end
 
+  // EVT_DROPPED adds up to three records a cycle, the others one event
   for (genvar i = 0; i < 3; i++) begin : u_global
+    logic [1:0] step;
+
+    assign step = {i == 0 ? dropped_upper : 1'b0, global_increment[i]};
+
     always_ff @(posedge clk) begin
       if (rst) begin
         global_count[i] <= 32'd0;
       end else if (clear) begin
-        global_count[i] <= 32'(global_increment[i]);
+        global_count[i] <= 32'(step);
       end else begin
-        global_count[i] <= global_count[i] + 32'(global_increment[i]);
+        global_count[i] <= global_count[i] + 32'(step);
       end
     end
 
diff -ru a/rtl/pec_regs.sv b/rtl/pec_regs.sv
--- a/rtl/pec_regs.sv	2026-12-26 15:59:12.619088934 +0000
+++ b/rtl/pec_regs.sv	2026-12-26 15:59:24.265382143 +0000
@@ -62,6 +62,7 @@
   input  logic [LINKS-1:0]    stat_frame_checked,
   input  logic [LINKS-1:0]    stat_csi_error,
   input  logic                stat_evt_dropped,
+  input  logic                stat_evt_dropped_upper,
   input  logic                stat_ref_beat,
   input  logic                stat_ref_packet
 );
@@ -94,8 +95,7 @@
   logic [288*LINKS-1:0] channel_words;
   logic [95:0]          global_words;
 
-  // Access decisions are made in the setup phase, so apb_penable is not
-  // needed, and the interface ignores apb_pstrb.
+  // The interface ignores apb_pstrb
   pec_reg_apb #(
     .LINKS (LINKS)
   ) u_apb (
@@ -104,6 +104,7 @@
     .core_rst        (apb_core_rst),
     .test_en         (test_en),
     .apb_psel        (apb_psel),
+    .apb_penable     (apb_penable),
     .apb_pwrite      (apb_pwrite),
     .apb_paddr       (apb_paddr),
     .apb_pwdata      (apb_pwdata),
@@ -196,6 +197,7 @@
     .stat_frame_checked     (stat_frame_checked),
     .stat_csi_error         (stat_csi_error),
     .stat_evt_dropped       (stat_evt_dropped),
+    .stat_evt_dropped_upper (stat_evt_dropped_upper),
     .stat_ref_beat          (stat_ref_beat),
     .stat_ref_packet        (stat_ref_packet),
     .link_words             (link_words),
diff -ru a/rtl/pickering_pec.sv b/rtl/pickering_pec.sv
--- a/rtl/pickering_pec.sv	2026-12-26 15:59:12.619736328 +0000
+++ b/rtl/pickering_pec.sv	2026-12-26 15:59:20.917680660 +0000
@@ -113,6 +113,7 @@
   logic [LINKS-1:0]      stat_frame_checked;
   logic [LINKS-1:0]      stat_csi_error;
   logic                  stat_evt_dropped;
+  logic                  stat_evt_dropped_upper;
   logic                  stat_ref_beat;
   logic                  stat_ref_packet;
 
@@ -253,6 +254,7 @@
     .stat_frame_checked (stat_frame_checked),
     .stat_csi_error     (stat_csi_error),
     .stat_evt_dropped   (stat_evt_dropped),
+    .stat_evt_dropped_upper (stat_evt_dropped_upper),
     .stat_ref_beat      (stat_ref_beat),
     .stat_ref_packet    (stat_ref_packet)
   );
@@ -316,6 +318,7 @@
     .stat_frame_checked     (stat_frame_checked),
     .stat_csi_error         (stat_csi_error),
     .stat_evt_dropped       (stat_evt_dropped),
+    .stat_evt_dropped_upper (stat_evt_dropped_upper),
     .stat_ref_beat          (stat_ref_beat),
     .stat_ref_packet        (stat_ref_packet)
   );
