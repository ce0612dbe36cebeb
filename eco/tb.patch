--- a/tb/pickering_pec_tb.sv
+++ b/tb/pickering_pec_tb.sv
@@ -8,7 +8,7 @@
   localparam int PAYLOAD_WORDS = 55;
   localparam int WINDOW = 16;
   localparam int QUIET_CYCLES = 1024;
-  localparam int FIFO_SIZE = 4096;
+  localparam int FIFO_SIZE = 8192;
   localparam int RING = 512;
   localparam int RS_RECORDS = 66;
   localparam int RS_RECORD_WORDS = 177;
@@ -69,7 +69,25 @@
   localparam int CNT_LINES_BAD = 13;
   localparam int CNT_FRAMES = 14;
   localparam int CNT_FORMAT_ERRORS = 15;
-  localparam int COUNTERS = 16;
+
+  // Per-channel counts, from B+0x80
+  localparam int CNT_UNCORRECTABLE_VC0 = 16;
+  localparam int CNT_RETRANSMISSIONS_VC0 = 20;
+  localparam int CNT_UNATTRIBUTED = 24;
+  localparam int COUNTERS = 25;
+
+  // Reserved link range after the per-channel counts
+  localparam int OFFSET_RESERVED = 'hA4;
+  localparam int OFFSET_RESERVED_END = 'hC0;
+
+  // Bench tallies beyond the registers
+  // The decoder may leave the header of an uncorrectable codeword as received or
+  // change its bytes at roots of the error locator. A codeword that the two headers
+  // send to different counts is tallied under both, and once in all.
+  localparam int OPEN_UNCORRECTABLE_VC0 = 25;
+  localparam int OPEN_UNATTRIBUTED = 29;
+  localparam int OPEN_CODEWORDS = 30;
+  localparam int TALLIES = 31;
 
   // Global counters
   localparam int GLOBAL_EVT_DROPPED = 0;
@@ -89,6 +107,7 @@
   localparam int ACTION_CSI_COUNT = 10;
   localparam int ACTION_CSI_CHANNEL = 11;
   localparam int ACTION_VECTOR = 12;
+  localparam int ACTION_UNCORRECTABLE = 13;
 
   // Rule matches by packet type
   localparam int MATCH_DATA = 1 << TYPE_DATA;
@@ -106,6 +125,7 @@
   int word_count = WORDS;
   int packet_count = PACKET_WORDS;
   int counter_count = COUNTERS;
+  int tally_count = TALLIES;
 
   typedef byte unsigned codeword_t [240];
   typedef logic [31:0] line_t [WORDS];
@@ -319,6 +339,111 @@
     end
   endfunction
 
+  typedef byte unsigned polynomial_t [17];
+
+  function automatic byte unsigned gf_divide(byte unsigned a, byte unsigned b);
+    if (a == 0 || b == 0) begin
+      return 8'd0;
+    end
+    return gf_exp[int'(gf_log[a]) + 255 - int'(gf_log[b])];
+  endfunction
+
+  function automatic byte unsigned gf_evaluate(polynomial_t coefficients, byte unsigned point);
+    byte unsigned value;
+    value = 0;
+    for (int k = 16; k >= 0; k--) begin
+      value = gf_mul(value, point) ^ coefficients[k];
+    end
+    return value;
+  endfunction
+
+  // Header of an uncorrectable codeword as it may leave the decoder
+  // The decoder may pass it as received or with the bytes at roots of the error
+  // locator already changed by their Forney values, so both are returned.
+  function automatic void decoder_headers(input codeword_t received, output logic [31:0] as_received,
+                                          output logic [31:0] as_changed);
+    byte unsigned syndrome [16];
+    polynomial_t locator;
+    polynomial_t previous;
+    polynomial_t updated;
+    polynomial_t evaluator;
+    polynomial_t derivative;
+    byte unsigned discrepancy;
+    byte unsigned previous_discrepancy;
+    byte unsigned root;
+    byte unsigned value;
+    int length;
+    int shift;
+
+    // Syndromes at alpha^0 to alpha^15
+    for (int j = 0; j < 16; j++) begin
+      value = 0;
+      for (int i = 0; i < 240; i++) begin
+        value = gf_mul(value, gf_exp[j]) ^ received[i];
+      end
+      syndrome[j] = value;
+    end
+
+    // Find the error locator, lowest power first
+    for (int k = 0; k < 17; k++) begin
+      locator[k] = 0;
+      previous[k] = 0;
+    end
+    locator[0] = 1;
+    previous[0] = 1;
+    length = 0;
+    shift = 1;
+    previous_discrepancy = 1;
+    for (int step = 0; step < 16; step++) begin
+      discrepancy = syndrome[step];
+      for (int k = 1; k <= length && k <= step; k++) begin
+        discrepancy ^= gf_mul(locator[k], syndrome[step - k]);
+      end
+      if (discrepancy == 0) begin
+        shift++;
+        continue;
+      end
+      updated = locator;
+      for (int k = 0; k + shift < 17; k++) begin
+        updated[k + shift] ^= gf_mul(gf_divide(discrepancy, previous_discrepancy), previous[k]);
+      end
+      if (2 * length <= step) begin
+        previous = locator;
+        length = step + 1 - length;
+        previous_discrepancy = discrepancy;
+        shift = 1;
+      end else begin
+        shift++;
+      end
+      locator = updated;
+    end
+
+    // Form the evaluator, S(x) times the locator mod x^16, and the formal derivative
+    for (int k = 0; k < 17; k++) begin
+      evaluator[k] = 0;
+      derivative[k] = 0;
+    end
+    for (int k = 0; k < 16; k++) begin
+      for (int i = 0; i <= k; i++) begin
+        evaluator[k] ^= gf_mul(syndrome[i], locator[k - i]);
+      end
+    end
+    for (int k = 1; k < 17; k += 2) begin
+      derivative[k - 1] = locator[k];
+    end
+
+    // Change each header byte at a root of the locator, where byte i has the locator value alpha^(239-i)
+    as_received = {received[3], received[2], received[1], received[0]};
+    as_changed = as_received;
+    for (int position = 0; position < 4; position++) begin
+      root = gf_exp[16 + position];
+      if (gf_evaluate(locator, root) == 0) begin
+        value = gf_divide(gf_evaluate(evaluator, root), gf_evaluate(derivative, root));
+        as_changed[8*position +: 8] = as_changed[8*position +: 8] ^ gf_mul(gf_exp[239 - position], value);
+      end
+    end
+  endfunction
+
   function automatic logic [31:0] map_word(logic [31:0] value);
     logic [31:0] levels;
     for (int m = 0; m < 8; m++) begin
@@ -1206,7 +1331,13 @@
   codeword_t rx_reference [LINKS];
 
   // Tallies since the last clear, in register order
-  longint tally [LINKS][COUNTERS];
+  longint tally [LINKS][TALLIES];
+
+  // Figures of the per-channel counts over a run
+  int channel_compared = 0;
+  int channel_mismatches = 0;
+  longint channel_uncorrectable_seen = 0;
+  longint channel_retransmissions_seen = 0;
   longint global_tally [3];
 
   // Last codeword report expected in LAST_CW
@@ -1232,7 +1363,7 @@
       trk_held[link][s] = 1'b0;
       trk_forged[link][s] = 1'b0;
     end
-    for (int i = 0; i < counter_count; i++) begin
+    for (int i = 0; i < tally_count; i++) begin
       tally[link][i] = 0;
     end
     last_correctable[link] = 1'b0;
@@ -1264,6 +1395,7 @@
     end
     if (good && kind == TYPE_REPLAY) begin
       tally[link][CNT_REPLAYS_RECEIVED]++;
+      tally[link][CNT_RETRANSMISSIONS_VC0 + int'(header[9:8])]++;
     end
     if (good && (kind == TYPE_DATA || kind == TYPE_REPLAY)) begin
       if (ahead(seq, trk_expected[link]) < WINDOW && !trk_held[link][seq]) begin
@@ -1330,6 +1462,48 @@
     tracker_release(link);
   endfunction
 
+  // Count that an uncorrectable codeword goes to, by its header as it left the decoder
+  function automatic int uncorrectable_count(logic [31:0] header);
+    if (header_valid(header) && (header[11:10] == 2'(TYPE_DATA) || header[11:10] == 2'(TYPE_REPLAY))) begin
+      return CNT_UNCORRECTABLE_VC0 + int'(header[9:8]);
+    end
+    return CNT_UNATTRIBUTED;
+  endfunction
+
+  function automatic int open_tally(int count);
+    return count == CNT_UNATTRIBUTED ? OPEN_UNATTRIBUTED : OPEN_UNCORRECTABLE_VC0 + count - CNT_UNCORRECTABLE_VC0;
+  endfunction
+
+  function automatic bit uncorrectable_register(int index);
+    return (index >= CNT_UNCORRECTABLE_VC0 && index < CNT_RETRANSMISSIONS_VC0) || index == CNT_UNATTRIBUTED;
+  endfunction
+
+  // An uncorrectable codeword that the tracker reports goes to one of five counts
+  function automatic void count_uncorrectable(int link);
+    codeword_t received;
+    line_t words;
+    logic [31:0] as_received;
+    logic [31:0] as_changed;
+    int first;
+    int second;
+    words = rx_words[link];
+    line_to_bytes(words, received);
+    decoder_headers(received, as_received, as_changed);
+    first = uncorrectable_count(as_received);
+    second = uncorrectable_count(as_changed);
+    if (first == second) begin
+      tally[link][first]++;
+      return;
+    end
+
+    // Either count may take it
+    tally[link][open_tally(first)]++;
+    tally[link][open_tally(second)]++;
+    tally[link][OPEN_CODEWORDS]++;
+    note($sformatf("%s: uncorrectable header 0x%08h, or 0x%08h after the roots in it, goes to %s or %s", link_text(link),
+                   as_received, as_changed, counter_name(first), counter_name(second)));
+  endfunction
+
   // A complete codeword as the decoder sees it
   function automatic void codeword_complete(int link);
     codeword_t received;
@@ -1389,6 +1563,9 @@
     end
     last_correctable[link] = correctable;
     last_header[link] = header;
+    if (!correctable) begin
+      count_uncorrectable(link);
+    end
     tracker_takes(link, correctable, header, content, rx_forged[link]);
   endfunction
 
@@ -1494,6 +1671,11 @@
     packet_t packet;
     rule_t rule;
     logic [31:0] word;
+    line_t saved;
+    line_t drawn;
+    logic [31:0] as_received;
+    logic [31:0] as_changed;
+    int tries;
 
     slot = index % RING;
     plan_index[link] = index;
@@ -1622,6 +1804,36 @@
         end
         plan_vector[link] = rule.value;
       end
+      ACTION_UNCORRECTABLE: begin
+        // Draw the damage again while a root of the error locator in the header could move the codeword to another count
+        for (int k = 0; k < word_count; k++) begin
+          saved[k] = plan_data[link][k];
+        end
+        tries = 0;
+        do begin
+          for (int k = 0; k < word_count; k++) begin
+            plan_data[link][k] = saved[k];
+          end
+
+          // Damage one header byte, which always fails the header check, or put in another header word
+          if (rule.position == 1) begin
+            damage_byte(link, random_range(0, 3));
+          end else if (rule.position == 2) begin
+            bytes = sent[link][slot].bytes;
+            for (int i = 0; i < 4; i++) begin
+              bytes[i] = 8'(rule.value >> (8 * i));
+            end
+            plan_from_bytes(link, bytes);
+          end
+          damage_bytes(link, rule.position == 1 ? rule.errors - 1 : rule.errors, 1'b1);
+          for (int k = 0; k < word_count; k++) begin
+            drawn[k] = plan_data[link][k];
+          end
+          line_to_bytes(drawn, bytes);
+          decoder_headers(bytes, as_received, as_changed);
+          tries++;
+        end while (uncorrectable_count(as_received) != uncorrectable_count(as_changed) && tries < 16);
+      end
       default: ;
     endcase
   endfunction
@@ -1696,6 +1908,10 @@
 
   function automatic void push_downlink(int link, logic [31:0] data, logic start);
     int position;
+    if (fifo_in[link] - fifo_out[link] >= FIFO_SIZE) begin
+      report_error($sformatf("%s: the downlink delay line holds %0d words and overflows", link_text(link),
+                             fifo_in[link] - fifo_out[link]));
+    end
     position = int'(fifo_in[link] % FIFO_SIZE);
     fifo_data[link][position] = data;
     fifo_start[link][position] = start;
@@ -2678,7 +2894,7 @@
   logic [31:0] last_cw_value [LINKS];
   logic [31:0] latency_value [LINKS];
   logic [31:0] global_value [3];
-  longint expected_count [LINKS][COUNTERS];
+  longint expected_count [LINKS][TALLIES];
   longint expected_global [3];
   bit expected_correctable [LINKS];
   logic [31:0] expected_header [LINKS];
@@ -2702,7 +2918,7 @@
     end
     snapshot_issue = cycle;
     for (int link = 0; link < link_count; link++) begin
-      for (int i = 0; i < counter_count; i++) begin
+      for (int i = 0; i < tally_count; i++) begin
         expected_count[link][i] = tally[link][i];
         if (clear) begin
           tally[link][i] = 0;
@@ -2739,9 +2955,10 @@
     end
   endtask
 
-  task automatic read_counters();
+  // Skip the per-channel counts when nothing compares them, to keep the long runs short
+  task automatic read_counters(bit per_channel = 1'b1);
     for (int link = 0; link < link_count; link++) begin
-      for (int i = 0; i < counter_count; i++) begin
+      for (int i = 0; i < (per_channel ? counter_count : CNT_UNCORRECTABLE_VC0); i++) begin
         apb_read(link_address(link, 'h40 + 4 * i), counter_value[link][i]);
       end
       apb_read(link_address(link, OFFSET_LAST_CW), last_cw_value[link]);
@@ -2753,6 +2970,12 @@
   endtask
 
   function automatic string counter_name(int index);
+    if (index >= CNT_UNCORRECTABLE_VC0 && index < CNT_RETRANSMISSIONS_VC0) begin
+      return $sformatf("UNCORRECTABLE_VC%0d", index - CNT_UNCORRECTABLE_VC0);
+    end
+    if (index >= CNT_RETRANSMISSIONS_VC0 && index < CNT_UNATTRIBUTED) begin
+      return $sformatf("RETRANSMISSIONS_VC%0d", index - CNT_RETRANSMISSIONS_VC0);
+    end
     case (index)
       CNT_CW_RECEIVED: return "CW_RECEIVED";
       CNT_CW_CORRECTED: return "CW_CORRECTED";
@@ -2769,7 +2992,8 @@
       CNT_LINES_CHECKED: return "LINES_CHECKED";
       CNT_LINES_BAD: return "LINES_BAD";
       CNT_FRAMES: return "FRAMES";
-      default: return "FORMAT_ERRORS";
+      CNT_FORMAT_ERRORS: return "FORMAT_ERRORS";
+      default: return "UNATTRIBUTED";
     endcase
   endfunction
 
@@ -2777,24 +3001,41 @@
   task automatic check_counters(string label);
     bit near;
     longint record_sum;
+    longint open;
+    longint channel_sum;
+    longint expected_sum;
     for (int link = 0; link < link_count; link++) begin
       for (int i = 0; i < counter_count; i++) begin
         near = 1'b0;
+        open = uncorrectable_register(i) ? expected_count[link][open_tally(i)] : 0;
         if (i == CNT_REQUESTS) begin
           near = last_request_cycle[link] >= snapshot_issue - 40 && last_request_cycle[link] <= snapshot_done + 40;
         end
         if (i == CNT_REPLAYS_SENT) begin
           near = last_replay_cycle[link] >= snapshot_issue - 100 && last_replay_cycle[link] <= snapshot_done + 40;
         end
-        if (drops_allowed && i >= CNT_LINES_CHECKED) begin
+        if (drops_allowed && i >= CNT_LINES_CHECKED && i <= CNT_FORMAT_ERRORS) begin
           near = 1'b1;
         end
         if (near) begin
           note($sformatf("%s %s: %s reads %0d, bench counts %0d (events at the snapshot, not compared)", label,
                          link_text(link), counter_name(i), counter_value[link][i], expected_count[link][i]));
+        end else if (open > 0) begin
+          if (longint'(counter_value[link][i]) < expected_count[link][i]
+              || longint'(counter_value[link][i]) > expected_count[link][i] + open) begin
+            report_error($sformatf("%s %s: %s reads %0d, expected %0d to %0d", label, link_text(link), counter_name(i),
+                                   counter_value[link][i], expected_count[link][i], expected_count[link][i] + open));
+            channel_mismatches++;
+          end
         end else if (longint'(counter_value[link][i]) != expected_count[link][i]) begin
           report_error($sformatf("%s %s: %s reads %0d, expected %0d", label, link_text(link), counter_name(i),
                                  counter_value[link][i], expected_count[link][i]));
+          if (i >= CNT_UNCORRECTABLE_VC0 && i <= CNT_UNATTRIBUTED) begin
+            channel_mismatches++;
+          end
+        end
+        if (i >= CNT_UNCORRECTABLE_VC0 && i <= CNT_UNATTRIBUTED && !near) begin
+          channel_compared++;
         end
       end
       note($sformatf("%s %s: received %0d, corrected %0d (%0d bytes), uncorrectable %0d, framing %0d, released %0d, lost %0d, requests %0d, replays %0d, lines %0d, frames %0d",
@@ -2804,6 +3045,42 @@
                      counter_value[link][CNT_REQUESTS], counter_value[link][CNT_REPLAYS_SENT],
                      counter_value[link][CNT_LINES_CHECKED], counter_value[link][CNT_FRAMES]));
 
+      // Each uncorrectable codeword is in exactly one of five counts
+      channel_sum = counter_value[link][CNT_UNATTRIBUTED];
+      expected_sum = expected_count[link][CNT_UNATTRIBUTED] + expected_count[link][OPEN_CODEWORDS];
+      for (int vc = 0; vc < 4; vc++) begin
+        channel_sum += counter_value[link][CNT_UNCORRECTABLE_VC0 + vc];
+        expected_sum += expected_count[link][CNT_UNCORRECTABLE_VC0 + vc];
+      end
+      if (channel_sum != expected_sum) begin
+        report_error($sformatf("%s %s: the five uncorrectable counts add up to %0d, expected %0d", label, link_text(link),
+                               channel_sum, expected_sum));
+        channel_mismatches++;
+      end
+      if (channel_sum > channel_uncorrectable_seen) begin
+        channel_uncorrectable_seen = channel_sum;
+      end
+
+      // Retransmissions by channel add up to REPLAYS_RECEIVED of the same snapshot
+      channel_sum = 0;
+      for (int vc = 0; vc < 4; vc++) begin
+        channel_sum += counter_value[link][CNT_RETRANSMISSIONS_VC0 + vc];
+      end
+      if (channel_sum > channel_retransmissions_seen) begin
+        channel_retransmissions_seen = channel_sum;
+      end
+      if (channel_sum != longint'(counter_value[link][CNT_REPLAYS_RECEIVED])) begin
+        channel_mismatches++;
+        report_error($sformatf("%s %s: the retransmission counts add up to %0d, REPLAYS_RECEIVED reads %0d", label,
+                               link_text(link), channel_sum, counter_value[link][CNT_REPLAYS_RECEIVED]));
+      end
+      note($sformatf("%s %s: uncorrectable by channel %0d %0d %0d %0d, unattributed %0d, retransmissions by channel %0d %0d %0d %0d",
+                     label, link_text(link), counter_value[link][CNT_UNCORRECTABLE_VC0],
+                     counter_value[link][CNT_UNCORRECTABLE_VC0 + 1], counter_value[link][CNT_UNCORRECTABLE_VC0 + 2],
+                     counter_value[link][CNT_UNCORRECTABLE_VC0 + 3], counter_value[link][CNT_UNATTRIBUTED],
+                     counter_value[link][CNT_RETRANSMISSIONS_VC0], counter_value[link][CNT_RETRANSMISSIONS_VC0 + 1],
+                     counter_value[link][CNT_RETRANSMISSIONS_VC0 + 2], counter_value[link][CNT_RETRANSMISSIONS_VC0 + 3]));
+
       // Records that the queue dropped are counted once
       if (drops_allowed) begin
         record_sum = longint'(counter_value[link][CNT_LINES_CHECKED]) + counter_value[link][CNT_FRAMES]
@@ -3089,7 +3366,7 @@
     longint paused;
     saved_ready = evt_ready_percent;
     for (int link = 0; link < link_count; link++) begin
-      dl_pause_request[link] = 4000;
+      dl_pause_request[link] = 6000;
     end
     while (dl_pause_left[0] == 0 || dl_pause_left[1] == 0) begin
       @(posedge core_clk);
@@ -3106,7 +3383,7 @@
     // CLEAR alone restarts the counters without a copy
     if (clear == 2) begin
       for (int link = 0; link < link_count; link++) begin
-        for (int i = 0; i < counter_count; i++) begin
+        for (int i = 0; i < tally_count; i++) begin
           tally[link][i] = 0;
         end
       end
@@ -3123,7 +3400,7 @@
     end
     apb_claim();
     snapshot(clear != 0);
-    read_counters();
+    read_counters(check);
     apb_free();
     if (check) begin
       check_counters(label);
@@ -3134,7 +3411,7 @@
     if (clear != 0) begin
       apb_claim();
       snapshot(1'b0);
-      read_counters();
+      read_counters(check);
       apb_free();
       if (check) begin
         check_counters({label, ", after the clear"});
@@ -3196,14 +3473,16 @@
   endfunction
 
   // Make every copy of a data packet unusable until the tracker gives it up
-  task automatic give_up_packet(int link, int index, bit uncorrectable);
+  task automatic give_up_packet(int link, int index, bit uncorrectable, bit keep_header = 1'b0);
     int seq;
     int earlier;
     longint started;
     seq = sent[link][index % RING].seq;
     earlier = losses[link];
     note($sformatf("%s: every copy of number %0d will be lost", link_text(link), seq));
-    if (uncorrectable) begin
+    if (uncorrectable && keep_header) begin
+      add_rule(link, MATCH_COPIES, seq, -1, ACTION_UNCORRECTABLE, 12);
+    end else if (uncorrectable) begin
       add_rule(link, MATCH_COPIES, seq, -1, ACTION_ERRORS, 12);
     end else begin
       add_rule(link, MATCH_COPIES, seq, -1, ACTION_DROP);
@@ -4191,11 +4470,14 @@
     apb_read(ADDRESS_REF_BEATS, value, 1'b1);
     for (int link = 0; link < link_count; link++) begin
       check_link_registers(link, "reset value of");
-      for (int offset = 'h18; offset < 'h80; offset += 4) begin
+      for (int offset = 'h18; offset < OFFSET_RESERVED; offset += 4) begin
         if (offset < 'h20 || offset >= 'h40) begin
           apb_read(link_address(link, offset), value, 1'b1);
         end
       end
+      for (int offset = OFFSET_RESERVED; offset < OFFSET_RESERVED_END; offset += 4) begin
+        apb_expect(link_address(link, offset), 32'd0, $sformatf("%s reserved offset 0x%02h in core reset", link_text(link), offset));
+      end
     end
     apb_write(ADDRESS_CTRL, 32'h1, 1'b1);
     apb_write(ADDRESS_CTRL, 32'h2, 1'b1);
@@ -4349,7 +4631,12 @@
         apb_write(link_address(link, offset), 32'hFFFF_FFFF);
         apb_expect(link_address(link, offset), 32'd0, "unlisted link address");
       end
-      for (int offset = 'h80; offset < 'h100; offset += 4) begin
+      for (int offset = 'h80; offset < OFFSET_RESERVED; offset += 4) begin
+        apb_write(link_address(link, offset), 32'hFFFF_FFFF);
+        apb_expect(link_address(link, offset), counter_value[link][(offset - 'h40) / 4],
+                   $sformatf("%s after a write", counter_name((offset - 'h40) / 4)));
+      end
+      for (int offset = OFFSET_RESERVED; offset < 'h100; offset += 4) begin
         apb_write(link_address(link, offset), 32'hFFFF_FFFF);
         apb_expect(link_address(link, offset), 32'd0, "reserved or unlisted link address");
       end
@@ -4481,7 +4768,7 @@
     logic [31:0] uplink_value;
     bit error;
     int waits;
-    cycle_limit = 300000;
+    cycle_limit = 330000;
     abort_on_reset = 1'b1;
 
     // Both resets together at their minimum length, from the start state of the simulation
@@ -4648,6 +4935,354 @@
     finish_run();
   endtask
 
+  // Run: per-channel counts of uncorrectable codewords and retransmissions
+  task automatic wait_channel_data(int link, int vc, output int index);
+    longint started;
+    started = cycle;
+    do begin
+      wait_data_packet(link, index);
+    end while (sent[link][index % RING].vc != vc && cycle < started + 20000);
+    if (sent[link][index % RING].vc != vc) begin
+      report_error($sformatf("%s: no data packet of channel %0d", link_text(link), vc));
+    end
+  endtask
+
+  // Four channels on link 0, one line of one channel in each link packet
+  task automatic counts_link0();
+    int index;
+    int seq;
+    int vc;
+    longint earlier;
+
+    // One uncorrectable data codeword with a valid header on each channel, then its replay
+    for (int channel = 0; channel < 4; channel++) begin
+      wait_channel_data(0, channel, index);
+      add_rule(0, MATCH_DATA, sent[0][index % RING].seq, 1, ACTION_UNCORRECTABLE, 10);
+      wait_cycles(600);
+    end
+
+    // Two consecutive packets on different channels, both uncorrectable, and their two replays
+    wait_data_packet(0, index);
+    seq = (sent[0][index % RING].seq + 1) & 255;
+    add_rule(0, MATCH_DATA, seq, 1, ACTION_UNCORRECTABLE, 9);
+    add_rule(0, MATCH_DATA, (seq + 1) & 255, 1, ACTION_UNCORRECTABLE, 11);
+    wait_data_packet(0, index);
+    vc = sent[0][index % RING].vc;
+    wait_data_packet(0, index);
+    if (sent[0][index % RING].vc == vc) begin
+      report_error($sformatf("%s: packets %0d and %0d are both on channel %0d, so no channel change is tested", link_text(0),
+                             seq, (seq + 1) & 255, vc));
+    end else begin
+      note($sformatf("%s: packets %0d on channel %0d and %0d on channel %0d are uncorrectable", link_text(0), seq, vc,
+                     (seq + 1) & 255, sent[0][index % RING].vc));
+    end
+    wait_cycles(900);
+
+    // Uncorrectable data codewords whose header fails its check
+    for (int n = 0; n < 2; n++) begin
+      wait_data_packet(0, index);
+      add_rule(0, MATCH_DATA, sent[0][index % RING].seq, 1, ACTION_UNCORRECTABLE, 10, 1);
+      wait_cycles(700);
+    end
+
+    // A lost packet whose first replay is uncorrectable
+    wait_data_packet(0, index);
+    seq = (sent[0][index % RING].seq + 1) & 255;
+    add_rule(0, MATCH_DATA, seq, 1, ACTION_DROP);
+    add_rule(0, MATCH_REPLAY, seq, 1, ACTION_UNCORRECTABLE, 10);
+    wait_cycles(2500);
+
+    // A packet given up after uncorrectable copies only, each with a valid header
+    apb_claim();
+    write_config(0, CFG_UPLINK, 32'h0000_0140);
+    apb_free();
+    wait_cycles(200);
+    wait_data_packet(0, index);
+    vc = sent[0][index % RING].vc;
+    earlier = tally[0][CNT_UNCORRECTABLE_VC0 + vc];
+    give_up_packet(0, index, 1'b1, 1'b1);
+    note($sformatf("%s: number %0d given up after %0d uncorrectable copies on channel %0d", link_text(0),
+                   sent[0][index % RING].seq, tally[0][CNT_UNCORRECTABLE_VC0 + vc] - earlier, vc));
+    if (tally[0][CNT_UNCORRECTABLE_VC0 + vc] - earlier < 2) begin
+      report_error($sformatf("%s: number %0d given up without an uncorrectable replay", link_text(0), sent[0][index % RING].seq));
+    end
+    wait_cycles(1500);
+    apb_claim();
+    write_config(0, CFG_UPLINK, 32'h0000_0440);
+    apb_free();
+    wait_cycles(1000);
+  endtask
+
+  // Two channels on link 1, with blanking
+  task automatic counts_link1();
+    int index;
+    int slot;
+    logic [23:0] fields;
+
+    // Uncorrectable data codewords with a damaged header on each channel
+    for (int channel = 0; channel < 2; channel++) begin
+      wait_channel_data(1, channel, index);
+      add_rule(1, MATCH_DATA, sent[1][index % RING].seq, 1, ACTION_UNCORRECTABLE, 12, 1);
+      wait_cycles(700);
+    end
+
+    // Headers whose check matches, but with type 0 or a reserved bit set
+    for (int n = 0; n < 2; n++) begin
+      wait_data_packet(1, index);
+      slot = index % RING;
+      fields = {8'(sent[1][slot].offset), 3'd0, 1'(n), n == 0 ? 2'd0 : 2'(TYPE_DATA), 2'(sent[1][slot].vc),
+                8'(sent[1][slot].seq)};
+      add_rule(1, MATCH_DATA, sent[1][slot].seq, 1, ACTION_UNCORRECTABLE, 10, 2, 0, int'({crc8(fields), fields}));
+      wait_cycles(700);
+    end
+
+    // Blanking: stop the frame source and let every packet be acknowledged
+    apb_claim();
+    write_config(1, CFG_LINK_CTRL, 32'h0000_2A32);
+    apb_free();
+    while (cycle < last_data_cycle[1] + 1500) begin
+      @(posedge core_clk);
+    end
+
+    // Uncorrectable idle codewords, with a valid header and then with a damaged one
+    add_rule(1, MATCH_IDLE, -1, 3, ACTION_UNCORRECTABLE, 10, 0, 0, 0, 2);
+    add_rule(1, MATCH_IDLE, -1, 2, ACTION_UNCORRECTABLE, 10, 1, 0, 0, 1);
+    while (rules[1].size() > 0) begin
+      wait_cycles(60);
+    end
+    wait_cycles(300);
+    apb_claim();
+    write_config(1, CFG_LINK_CTRL, 32'h0000_2A33);
+    apb_free();
+    wait_cycles(1500);
+  endtask
+
+  // Snapshots with CLEAR in traffic
+  // What each snapshot copies is taken off the tallies, so the next comparison
+  // fails on any event that the clear loses or counts twice.
+  task automatic clear_in_traffic(int count);
+    logic [31:0] read_data;
+    bit error;
+    int waits;
+    for (int n = 0; n < count; n++) begin
+      add_rule(0, MATCH_DATA, -1, 1, ACTION_UNCORRECTABLE, 10, 0, 0, 0, random_range(1, 3));
+      add_rule(0, MATCH_DATA, -1, 1, ACTION_UNCORRECTABLE, 10, 0, 0, 0, random_range(1, 3));
+      add_rule(1, MATCH_DATA, -1, 1, ACTION_UNCORRECTABLE, 10, 1, 0, 0, random_range(2, 5));
+      wait_cycles(random_range(100, 700));
+      apb_claim();
+      @(posedge apb_clk);
+      #1.0;
+      for (int link = 0; link < link_count; link++) begin
+        lost_since_clear[link] = 1'b0;
+        decoded_since_clear[link] = 1'b0;
+        last_correctable[link] = 1'b0;
+        last_header[link] = 32'd0;
+      end
+      apb_transfer(1'b1, ADDRESS_CTRL, 32'h3, read_data, error, waits, 1'b1);
+      if (error) begin
+        report_error("a snapshot with CLEAR in traffic completes with apb_pslverr");
+      end
+      read_counters();
+      apb_free();
+      for (int link = 0; link < link_count; link++) begin
+        for (int i = 0; i < counter_count; i++) begin
+          tally[link][i] -= longint'(counter_value[link][i]);
+        end
+      end
+      for (int i = 0; i < 3; i++) begin
+        global_tally[i] -= longint'(global_value[i]);
+      end
+      note($sformatf("snapshot with CLEAR %0d in traffic: link 0 uncorrectable by channel %0d %0d %0d %0d, retransmissions %0d %0d %0d %0d",
+                     n, counter_value[0][CNT_UNCORRECTABLE_VC0], counter_value[0][CNT_UNCORRECTABLE_VC0 + 1],
+                     counter_value[0][CNT_UNCORRECTABLE_VC0 + 2], counter_value[0][CNT_UNCORRECTABLE_VC0 + 3],
+                     counter_value[0][CNT_RETRANSMISSIONS_VC0], counter_value[0][CNT_RETRANSMISSIONS_VC0 + 1],
+                     counter_value[0][CNT_RETRANSMISSIONS_VC0 + 2], counter_value[0][CNT_RETRANSMISSIONS_VC0 + 3]));
+    end
+  endtask
+
+  // Per-channel count reads refused since the core reset
+  int refused_reads = 0;
+
+  // Read a link's counts, each between two reads of CW_UNCORRECTABLE, and the reserved words
+  // A count is refused when both reads beside it are, and served when neither is.
+  // Once the core has loaded, nothing is refused again, and every count reads 0.
+  task automatic read_count_group(int link, inout bit served_seen, output bit refused);
+    logic [31:0] value;
+    bit error;
+    bit earlier;
+    bit count_refused;
+    int waits;
+    apb_transfer(1'b0, link_address(link, 'h40 + 4 * CNT_CW_UNCORRECTABLE), 32'd0, value, error, waits);
+    earlier = error;
+    for (int i = CNT_UNCORRECTABLE_VC0; i <= COUNTERS; i++) begin
+      if (i < COUNTERS) begin
+        apb_transfer(1'b0, link_address(link, 'h40 + 4 * i), 32'd0, value, error, waits);
+        count_refused = error;
+        refused_reads += error;
+        if (value != 32'd0) begin
+          report_error($sformatf("%s %s reads 0x%08h after a core reset, apb_pslverr %b", link_text(link), counter_name(i),
+                                 value, error));
+        end
+        if (error && served_seen) begin
+          report_error($sformatf("%s %s is refused after the core has loaded", link_text(link), counter_name(i)));
+        end
+        served_seen |= !error;
+      end
+      apb_transfer(1'b0, link_address(link, 'h40 + 4 * CNT_CW_UNCORRECTABLE), 32'd0, value, error, waits);
+      if (value != 32'd0) begin
+        report_error($sformatf("%s CW_UNCORRECTABLE reads 0x%08h after a core reset, apb_pslverr %b", link_text(link), value,
+                               error));
+      end
+      if (i < COUNTERS && earlier == error && count_refused != error) begin
+        report_error($sformatf("%s %s: apb_pslverr %b between two reads of CW_UNCORRECTABLE with apb_pslverr %b",
+                               link_text(link), counter_name(i), count_refused, error));
+      end
+      earlier = error;
+      served_seen |= !error;
+    end
+    refused = earlier;
+    for (int offset = OFFSET_RESERVED; offset < OFFSET_RESERVED_END; offset += 4) begin
+      apb_transfer(1'b0, link_address(link, offset), 32'd0, value, error, waits);
+      if (error || value != 32'd0) begin
+        report_error($sformatf("%s reserved offset 0x%02h reads 0x%08h with apb_pslverr %b", link_text(link), offset, value,
+                               error));
+      end
+    end
+  endtask
+
+  // Core reset in traffic, with counts held in the registers
+  task automatic counts_after_core_reset();
+    logic [31:0] read_data;
+    logic [31:0] value;
+    bit error;
+    int waits;
+    bit refused [LINKS];
+    bit served_seen [LINKS];
+    longint held;
+    int rounds;
+
+    // Give every channel of link 0 an uncorrectable codeword, and copy the counts
+    for (int channel = 0; channel < 4; channel++) begin
+      add_rule(0, MATCH_DATA, -1, 1, ACTION_UNCORRECTABLE, 10, 0, 0, 0, 1);
+    end
+    while (rules[0].size() > 0) begin
+      wait_cycles(60);
+    end
+    wait_cycles(300);
+    apb_claim();
+    apb_write(ADDRESS_CTRL, 32'h1);
+    held = 0;
+    for (int i = CNT_UNCORRECTABLE_VC0; i < COUNTERS; i++) begin
+      apb_read(link_address(0, 'h40 + 4 * i), value);
+      held += value;
+    end
+    note($sformatf("%s: the per-channel counts hold %0d before the core reset", link_text(0), held));
+    if (held == 0) begin
+      report_error("the per-channel counts hold nothing before the core reset");
+    end
+
+    // In reset every count is refused and the reserved words are served
+    @(posedge apb_clk);
+    #1.3;
+    core_rst_n = 1'b0;
+    for (int link = 0; link < link_count; link++) begin
+      served_seen[link] = 1'b0;
+      for (int i = CNT_UNCORRECTABLE_VC0; i < COUNTERS; i++) begin
+        apb_read(link_address(link, 'h40 + 4 * i), value, 1'b1);
+      end
+      read_count_group(link, served_seen[link], refused[link]);
+      if (!refused[link] || served_seen[link]) begin
+        report_error($sformatf("%s: a count is served while core_rst_n is low", link_text(link)));
+      end
+    end
+
+    // Damage idle codewords of the quiet time, which no count may take
+    add_rule(0, MATCH_IDLE, -1, 3, ACTION_UNCORRECTABLE, 10, 0, 0, 0, 1);
+    add_rule(1, MATCH_IDLE, -1, 2, ACTION_UNCORRECTABLE, 10, 1, 0, 0, 1);
+    @(posedge apb_clk);
+    #1.0;
+    core_rst_n = 1'b1;
+
+    // Until the core has loaded its configuration, then never again
+    refused_reads = 0;
+    rounds = 0;
+    do begin
+      for (int link = 0; link < link_count; link++) begin
+        read_count_group(link, served_seen[link], refused[link]);
+      end
+      rounds++;
+    end while ((refused[0] || refused[1]) && rounds < 20);
+    apb_transfer(1'b0, ADDRESS_STATUS, 32'd0, read_data, error, waits);
+    note($sformatf("counts refused %0d times after the core reset, then served, STATUS 0x%08h", refused_reads, read_data));
+    if (refused[0] || refused[1] || read_data[0] !== 1'b1 || refused_reads == 0) begin
+      report_error($sformatf("counts refused %0d times in %0d rounds after the core reset, STATUS 0x%08h", refused_reads, rounds,
+                             read_data));
+    end
+    apb_free();
+  endtask
+
+  // Snapshot without CLEAR once the quiet time is over, when no per-channel event is in flight
+  task automatic check_quiet_counts();
+    logic [31:0] value;
+    if (rules[0].size() > 0 || rules[1].size() > 0) begin
+      report_error("the quiet time ends before every idle codeword in it was damaged");
+    end
+    apb_claim();
+    apb_write(ADDRESS_CTRL, 32'h1);
+    for (int link = 0; link < link_count; link++) begin
+      for (int i = CNT_UNCORRECTABLE_VC0; i < COUNTERS; i++) begin
+        apb_read(link_address(link, 'h40 + 4 * i), value);
+        if (longint'(value) != tally[link][i]) begin
+          report_error($sformatf("after the quiet time %s %s reads %0d, expected %0d", link_text(link), counter_name(i), value,
+                                 tally[link][i]));
+        end
+      end
+    end
+    apb_free();
+    note("per-channel counts checked after the quiet time");
+  endtask
+
+  task automatic run_channel_counts();
+    logic [31:0] control [LINKS] = '{32'h0000_2AF3, 32'h0000_2A33};
+    logic [31:0] frame [LINKS] = '{32'h0008_0040, 32'h000C_0100};
+    cycle_limit = 150000;
+    start_traffic(control, frame, plain_pattern, plain_uplink, plain_ref);
+    fork
+      counts_link0();
+      counts_link1();
+    join
+    settle();
+
+    // Every case has happened
+    for (int vc = 0; vc < 4; vc++) begin
+      if (tally[0][CNT_UNCORRECTABLE_VC0 + vc] == 0 || tally[0][CNT_RETRANSMISSIONS_VC0 + vc] == 0) begin
+        report_error($sformatf("%s: channel %0d has no uncorrectable codeword or no retransmission", link_text(0), vc));
+      end
+    end
+    if (tally[0][CNT_UNATTRIBUTED] < 2 || tally[1][CNT_UNATTRIBUTED] < 9 || tally[0][CNT_LOST] != 1
+        || tally[1][CNT_RETRANSMISSIONS_VC0] == 0 || tally[1][CNT_RETRANSMISSIONS_VC0 + 1] == 0) begin
+      report_error("a directed case of the per-channel counts did not happen");
+    end
+    quiesce("channel cases", 1'b1);
+
+    clear_in_traffic(12);
+    settle();
+    quiesce("clears in traffic", 1'b1);
+
+    counts_after_core_reset();
+    load_references();
+    wait_quiet_end();
+    check_quiet_counts();
+    quiesce("session start", 1'b0);
+
+    // Count again after the reset
+    for (int n = 0; n < 4; n++) begin
+      add_rule(0, MATCH_DATA, -1, 1, ACTION_UNCORRECTABLE, 9, 0, 0, 0, 2);
+    end
+    add_rule(1, MATCH_DATA, -1, 1, ACTION_UNCORRECTABLE, 9, 1, 0, 0, 2);
+    finish_run();
+  endtask
+
   // Select a run
   initial begin : main
     int seed;
@@ -4670,10 +5305,15 @@
       "refload": run_refload();
       "registers": run_registers();
       "resets": run_resets();
+      "channel_counts": run_channel_counts();
       default: report_error($sformatf("unknown run %s", test_name));
     endcase
     note($sformatf("run %s ends after %0d cycles with %0d errors", test_name, cycle, errors));
     $display("FIGURE cycles %0d", cycle);
+    $display("FIGURE channel_counts_compared %0d", channel_compared);
+    $display("FIGURE channel_count_mismatches %0d", channel_mismatches);
+    $display("FIGURE channel_uncorrectable_counted %0d", channel_uncorrectable_seen);
+    $display("FIGURE channel_retransmissions_counted %0d", channel_retransmissions_seen);
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
--- a/design.json
+++ b/design.json
@@ -97,7 +97,8 @@
       "+test=backpressure",
       "+test=refload",
       "+test=registers",
-      "+test=resets"
+      "+test=resets",
+      "+test=channel_counts"
     ]
   },
   "spec": "doc/specification.rst",
