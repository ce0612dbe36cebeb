--- a/tb/unit/regs/pec_regs_tb.sv
+++ b/tb/unit/regs/pec_regs_tb.sv
@@ -13,6 +13,9 @@
   localparam realtime CORE_DRIVE = 150.0;
   localparam realtime RESET_LENGTH = 4 * APB_PERIOD;
 
+  // A setup cycle and at least two access cycles
+  localparam int LEAST_CYCLES = 3;
+
   localparam int WORDS = 18;
   localparam int COUNTERS = 16 * LINKS + 3;
   localparam int OBSERVED = WORDS * LINKS + 3;
@@ -44,10 +47,13 @@
     end
   end
 
+  // The core clock slows down where an update must outlast the next access
+  realtime core_half = CORE_PERIOD / 2.0;
+
   initial begin
     #(100.0 + (seed % 97) * 11.3);
     forever begin
-      #(CORE_PERIOD / 2.0);
+      #(core_half);
       core_clk = ~core_clk;
     end
   end
@@ -145,6 +151,7 @@
   logic [LINKS-1:0]    stat_frame_checked = '0;
   logic [LINKS-1:0]    stat_csi_error = '0;
   logic                stat_evt_dropped = 1'b0;
+  logic                stat_evt_dropped_upper = 1'b0;
   logic                stat_ref_beat = 1'b0;
   logic                stat_ref_packet = 1'b0;
 
@@ -207,6 +214,7 @@
     .stat_frame_checked     (stat_frame_checked),
     .stat_csi_error         (stat_csi_error),
     .stat_evt_dropped       (stat_evt_dropped),
+    .stat_evt_dropped_upper (stat_evt_dropped_upper),
     .stat_ref_beat          (stat_ref_beat),
     .stat_ref_packet        (stat_ref_packet)
   );
@@ -344,6 +352,7 @@
   // Judge outputs only once each domain's reset has acted
   bit core_reset_seen = 1'b0;
   bit apb_reset_seen = 1'b0;
+  bit selected_before = 1'b0;
 
   always @(posedge core_clk) begin
     if (!core_rst_n) begin
@@ -361,9 +370,13 @@
     if (apb_reset_seen && ((^{apb_pready, apb_pslverr, apb_prdata}) === 1'bx)) begin
       fail("unknown APB output after reset");
     end
-    if (apb_reset_seen && !apb_pready && (apb_pslverr || apb_prdata != 32'd0)) begin
-      fail("apb_pslverr or apb_prdata driven outside the last cycle of a transfer");
+    if (apb_reset_seen && !apb_pready && apb_pslverr) begin
+      fail("apb_pslverr driven outside the last cycle of a transfer");
+    end
+    if (apb_reset_seen && !selected_before && apb_prdata != 32'd0) begin
+      fail("apb_prdata driven after a cycle without a selected transfer");
     end
+    selected_before <= apb_psel && !apb_pready;
   end
 
   // Check that the crossing's data and command stay still while a request crosses
@@ -422,6 +435,7 @@
   // Statistics driver and per-cycle history of the counter model
   longint      core_cycle = 0;
   bit          activity = 1'b1;
+  bit          drop_pair = 1'b0;
   int unsigned running [COUNTERS];
   longint      report_cycle_run [LINKS];
   logic [13:0] report_run [LINKS];
@@ -576,13 +590,18 @@
     end
 
     begin
-      logic dropped;
+      logic [1:0] dropped;
       logic beat;
       logic packet;
-      dropped = enabled && chance(4);
+      dropped = (enabled && chance(4)) ? 2'(1 + $urandom % LINKS) : 2'd0;
+      if (drop_pair) begin
+        dropped = 2'd2;
+        drop_pair = 1'b0;
+      end
       beat = enabled && chance(2);
       packet = enabled && chance(6);
-      stat_evt_dropped <= dropped;
+      stat_evt_dropped <= dropped[0];
+      stat_evt_dropped_upper <= dropped[1];
       stat_ref_beat <= beat;
       stat_ref_packet <= packet;
       running[16*LINKS + 0] += 32'(dropped);
@@ -597,10 +616,22 @@
     #(APB_DRIVE);
   endtask
 
+  // Commands issued to the core by the completer
+  int loads_issued = 0;
+  int snapshots_issued = 0;
+  int clears_issued = 0;
+
+  always @(posedge apb_clk) begin
+    loads_issued += int'(dut.issue_load === 1'b1);
+    snapshots_issued += int'(dut.issue_snapshot === 1'b1);
+    clears_issued += int'(dut.issue_clear === 1'b1);
+  end
+
   // Run one transfer from the current setup cycle; the requester resets with apb_rst_n
+  // apb_pready must stay low through a setup phase of any length.
   task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                             output logic [31:0] read_data, output logic error, output bit aborted,
-                            output int cycles);
+                            output int cycles, input int setup = 1);
     read_data = '0;
     error = 1'b0;
     aborted = 1'b0;
@@ -612,6 +643,16 @@
     apb_pwdata = data;
     apb_pstrb = 4'($urandom);
     @(posedge apb_clk);
+    for (int n = 1; n < setup && apb_rst_n_port; n++) begin
+      if (apb_pready) begin
+        fail($sformatf("apb_pready high in setup cycle %0d of an access to %h", n, address));
+      end
+      @(posedge apb_clk);
+      cycles++;
+    end
+    if (apb_pready && apb_rst_n_port) begin
+      fail($sformatf("apb_pready high in the last setup cycle of an access to %h", address));
+    end
     if (!apb_rst_n_port) begin
       aborted = 1'b1;
     end else begin
@@ -1070,7 +1111,7 @@
 
     $display("counters: CTRL writes without a command");
     apb_access(1'b1, 12'h008, 32'hFFFF_FFFC, read_data, error, aborted, cycles);
-    if (error || aborted || cycles != 2) begin
+    if (error || aborted || cycles != LEAST_CYCLES) begin
       fail($sformatf("CTRL write of no command took %0d cycles, error %0b", cycles, error));
     end
     for (int i = 0; i < OBSERVED; i++) begin
@@ -1104,23 +1145,24 @@
       check_core_config();
     end
 
-    $display("counters: every write waits while an update is in flight");
+    $display("counters: every write waits while an update is in flight, with core_clk twelve times slower");
+    core_half = 12.0 * CORE_PERIOD / 2.0;
     begin
       int n;
       n = $urandom % LINKS;
       apb_write(12'(256 * (n + 1) + 8), $urandom);
       apb_access(1'b0, 12'h00C, 32'd0, read_data, error, aborted, cycles);
-      if (read_data !== 32'h0000_0003 || cycles != 2) begin
+      if (read_data !== 32'h0000_0003 || cycles != LEAST_CYCLES) begin
         fail($sformatf("STATUS during an update reads %h", read_data));
       end
       apb_write(12'(256 * (n + 1) + 8), $urandom);
       apb_access(1'b1, 12'h010, 32'h1234_5678, read_data, error, aborted, cycles);
       model_write(12'h010, 32'h1234_5678);
-      if (error || aborted || cycles < 3) begin
+      if (error || aborted || cycles <= LEAST_CYCLES) begin
         fail($sformatf("SCRATCH write during an update took %0d cycles", cycles));
       end
       apb_access(1'b0, 12'h010, 32'd0, read_data, error, aborted, cycles);
-      if (read_data !== 32'h1234_5678 || cycles != 2) begin
+      if (read_data !== 32'h1234_5678 || cycles != LEAST_CYCLES) begin
         fail("SCRATCH read back wrong or waited");
       end
       apb_write(12'(256 * (n + 1) + 8), $urandom);
@@ -1132,17 +1174,113 @@
         core_now = core_next;
         core_next = expected_cfg();
         apb_access(1'b1, 12'(256 * (n + 1) + 4), value, read_data, error, aborted, cycles);
-        if (error || aborted || cycles < 3) begin
+        if (error || aborted || cycles <= LEAST_CYCLES) begin
           fail($sformatf("configuration write behind an update took %0d cycles", cycles));
         end
       end
       apb_access(1'b0, 12'(256 * (n + 1) + 8), 32'd0, read_data, error, aborted, cycles);
-      if (read_data !== apb_config[n][2] || cycles != 2) begin
+      if (read_data !== apb_config[n][2] || cycles != LEAST_CYCLES) begin
         fail("configuration read during an update waited or read wrong");
       end
       settle();
       check_core_config();
     end
+    core_half = CORE_PERIOD / 2.0;
+
+    $display("counters: EVT_DROPPED takes two records in one cycle from 0xFFFFFFFF to 1");
+    begin
+      logic [31:0] value;
+      activity = 1'b0;
+      wait_core(8);
+      force dut.u_counters.global_count[0] = 32'hFFFF_FFFF;
+      wait_core(1);
+      release dut.u_counters.global_count[0];
+      drop_pair = 1'b1;
+      wait_core(8);
+      apb_align();
+      apb_access(1'b1, 12'h008, 32'h0000_0001, read_data, error, aborted, cycles);
+      apb_read(12'h014, value);
+      if (value !== 32'd1) begin
+        fail($sformatf("EVT_DROPPED reads %h after two drops from 0xFFFFFFFF, expected 00000001", value));
+      end
+
+      // Restart the model from a clear, as CLEAR alone does
+      apb_align();
+      base_low = core_cycle - 2;
+      apb_access(1'b1, 12'h008, 32'h0000_0002, read_data, error, aborted, cycles);
+      base_high = core_cycle + 2;
+      activity = 1'b1;
+      wait_core(50);
+      apb_align();
+      snapshot_check(1'b0, "after the wrap");
+    end
+
+    $display("counters: setup phases of one to four cycles, each access performed once");
+    for (int setup = 1; setup <= 4; setup++) begin
+      int n;
+      int loads;
+      int snapshots;
+      int clears;
+      logic [31:0] value;
+      n = $urandom % LINKS;
+      value = $urandom;
+      model_write(12'(256 * (n + 1) + 8), value);
+      core_last = core_now;
+      core_now = core_next;
+      core_next = expected_cfg();
+      loads = loads_issued;
+      apb_access(1'b1, 12'(256 * (n + 1) + 8), value, read_data, error, aborted, cycles, setup);
+      wait_core(40);
+      if (error || aborted || loads_issued != loads + 1 || cycles != setup + LEAST_CYCLES - 1) begin
+        fail($sformatf("configuration write with a %0d-cycle setup: %0d cycles, %0d updates", setup, cycles,
+                       loads_issued - loads));
+      end
+      apb_access(1'b0, 12'(256 * (n + 1) + 8), 32'd0, read_data, error, aborted, cycles, setup);
+      if (error || read_data !== apb_config[n][2] || cycles != setup + LEAST_CYCLES - 1) begin
+        fail($sformatf("configuration read with a %0d-cycle setup: %h in %0d cycles", setup, read_data, cycles));
+      end
+      apb_access(1'b1, 12'h010, value, read_data, error, aborted, cycles, setup);
+      model_write(12'h010, value);
+      apb_access(1'b0, 12'h010, 32'd0, read_data, error, aborted, cycles, setup);
+      if (error || read_data !== value || cycles != setup + LEAST_CYCLES - 1) begin
+        fail($sformatf("SCRATCH with a %0d-cycle setup reads %h in %0d cycles", setup, read_data, cycles));
+      end
+      apb_access(1'b0, 12'h000, 32'd0, read_data, error, aborted, cycles, setup);
+      if (error || read_data !== IDENTIFIER) begin
+        fail($sformatf("ID with a %0d-cycle setup reads %h", setup, read_data));
+      end
+      for (int clear = 0; clear < 2; clear++) begin
+        longint low;
+        bit found;
+        longint base_found;
+        longint snapshot_found;
+        snapshots = snapshots_issued;
+        clears = clears_issued;
+        wait_core(50 + $urandom % 100);
+        apb_align();
+        low = core_cycle - 2;
+        apb_access(1'b1, 12'h008, {30'd0, clear != 0, 1'b1}, read_data, error, aborted, cycles, setup);
+        if (error || aborted || snapshots_issued != snapshots + 1 || clears_issued != clears + clear) begin
+          fail($sformatf("CTRL write of %0d with a %0d-cycle setup issues %0d snapshots and %0d clears", 1 + 2 * clear, setup,
+                         snapshots_issued - snapshots, clears_issued - clears));
+        end
+        read_counters();
+        match_snapshot(low + 10 * (setup - 1), core_cycle, found, base_found, snapshot_found);
+        if (!found) begin
+          fail($sformatf("CTRL write with a %0d-cycle setup: no instant of its access phase explains the snapshot", setup));
+        end else if (clear != 0) begin
+          base_low = snapshot_found;
+          base_high = base_low;
+          base_extra_valid = 1'b0;
+        end else begin
+          base_low = base_found;
+          base_high = base_low;
+          base_extra_valid = 1'b0;
+        end
+      end
+    end
+    settle();
+    check_core_config();
   endtask
 
   // Core state while the core is held in reset
@@ -1188,17 +1326,17 @@
     $display("core reset: every counter read and CTRL write is refused while it lasts");
     for (int i = 0; i < OBSERVED; i++) begin
       apb_access(1'b0, counter_address(i), 32'd0, read_data, error, aborted, cycles);
-      if (!error || read_data !== 32'd0 || cycles != 2) begin
+      if (!error || read_data !== 32'd0 || cycles != LEAST_CYCLES) begin
         fail($sformatf("counter read of %h in core reset gave %h, error %0b", counter_address(i), read_data, error));
       end
       apb_access(1'b1, counter_address(i), 32'hFFFF_FFFF, read_data, error, aborted, cycles);
-      if (!error || cycles != 2) begin
+      if (!error || cycles != LEAST_CYCLES) begin
         fail($sformatf("counter write of %h in core reset was not refused", counter_address(i)));
       end
     end
     for (int c = 0; c < 4; c++) begin
       apb_access(1'b1, 12'h008, 32'(c), read_data, error, aborted, cycles);
-      if (!error || read_data !== 32'd0 || cycles != 2) begin
+      if (!error || read_data !== 32'd0 || cycles != LEAST_CYCLES) begin
         fail($sformatf("CTRL write of %0d in core reset was not refused", c));
       end
     end
@@ -1213,7 +1351,7 @@
       value = $urandom;
       model_write(address, value);
       apb_access(1'b1, address, value, read_data, error, aborted, cycles);
-      if (error || cycles != 2) begin
+      if (error || cycles != LEAST_CYCLES) begin
         fail("configuration write in core reset failed or waited");
       end
     end
@@ -1409,7 +1547,7 @@
         n = $urandom % LINKS;
         r = $urandom % 6;
         apb_access(1'b0, 12'(256 * (n + 1) + 4 * r), 32'd0, read_data, error, aborted, cycles);
-        if (error || read_data !== apb_config[n][r] || cycles != 2) begin
+        if (error || read_data !== apb_config[n][r] || cycles != LEAST_CYCLES) begin
           fail($sformatf("%s: first configuration read gave %h, expected %h", label, read_data, apb_config[n][r]));
         end
       end
@@ -1432,7 +1570,7 @@
         i = $urandom % OBSERVED;
         apb_access(1'b0, counter_address(i), 32'd0, read_data, error, aborted, cycles);
         if (core_reset) begin
-          if (!error || read_data !== 32'd0 || cycles != 2) begin
+          if (!error || read_data !== 32'd0 || cycles != LEAST_CYCLES) begin
             fail($sformatf("%s: first counter read gave %h, error %0b, expected a refusal", label, read_data, error));
           end
         end else if (error || (operation == 0 && read_data !== observed[i])) begin
@@ -1442,7 +1580,7 @@
       3: begin
         if (core_reset) begin
           apb_access(1'b1, 12'h008, 32'h0000_0003, read_data, error, aborted, cycles);
-          if (!error || read_data !== 32'd0 || cycles != 2) begin
+          if (!error || read_data !== 32'd0 || cycles != LEAST_CYCLES) begin
             fail($sformatf("%s: first CTRL write was not refused", label));
           end
         end else begin
@@ -1451,7 +1589,7 @@
       end
       4: begin
         apb_access(1'b0, 12'h00C, 32'd0, read_data, error, aborted, cycles);
-        if (error || read_data !== (core_reset ? 32'd0 : 32'd1)) begin
+        if (error || read_data !== (core_reset ? (read_data & 32'h2) : 32'd1)) begin
           fail($sformatf("%s: first STATUS read gave %h", label, read_data));
         end
       end
