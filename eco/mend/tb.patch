diff --git a/design.json b/design.json
index 9d2163a..008e20c 100644
--- a/design.json
+++ b/design.json
@@ -99,7 +99,8 @@
       "+test=refload",
       "+test=registers",
       "+test=resets",
-      "+test=channel_counts"
+      "+test=channel_counts",
+      "+test=request_growth,format_line"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/tb/pickering_pec_tb.sv b/tb/pickering_pec_tb.sv
index 158b779..b0dfa3c 100644
--- a/tb/pickering_pec_tb.sv
+++ b/tb/pickering_pec_tb.sv
@@ -2629,12 +2629,79 @@ module pickering_pec_tb;
     void'(expected_records[link].pop_front());
   endfunction
 
+  // Links that a run drives with codewords of its own, past the loop from the generator
+  // The models never see these codewords, so such a link's uplink words and event
+  // records go to the run's own checks instead.
+  typedef struct {
+    logic [31:0] data;
+    bit start;
+    bit valid;
+    int mark;
+  } direct_word_t;
+  typedef struct {
+    longint cycle;
+    logic [63:0] data;
+  } direct_item_t;
+  bit direct_link [LINKS] = '{default: 1'b0};
+  direct_word_t direct_words [LINKS][$];
+  longint direct_mark_cycle [LINKS][16];
+  direct_item_t direct_uplink [LINKS][$];
+  direct_item_t direct_records [LINKS][$];
+
+  // Drive one word of the run's own, and let the loop from the generator run dry
+  function automatic void direct_deliver(int link, output logic [31:0] data, output bit start, output bit valid);
+    direct_word_t word;
+    data = 32'd0;
+    start = 1'b0;
+    valid = 1'b0;
+    fifo_out[link] = fifo_in[link];
+    if (direct_words[link].size() == 0) begin
+      return;
+    end
+    word = direct_words[link].pop_front();
+    data = word.data;
+    start = word.start;
+    valid = word.valid;
+    if (word.mark > 0) begin
+      direct_mark_cycle[link][word.mark] = cycle;
+    end
+  endfunction
+
+  // Queue a packet as one correct codeword, with a mark for the cycle of its last word
+  function automatic void direct_codeword(int link, packet_t packet, int mark = 0);
+    codeword_t bytes;
+    line_t words;
+    packet_to_bytes(packet, bytes);
+    bytes_to_line(bytes, words);
+    for (int k = 0; k < word_count; k++) begin
+      direct_words[link].push_back('{words[k], k == 0, 1'b1, k == word_count - 1 ? mark : 0});
+    end
+  endfunction
+
+  function automatic void direct_pause(int link, int count);
+    for (int k = 0; k < count; k++) begin
+      direct_words[link].push_back('{32'd0, 1'b0, 1'b0, 0});
+    end
+  endfunction
+
+  // Link packet of padding alone
+  function automatic void padding_packet(int seq, int vc, int kind, int offset, output packet_t packet);
+    packet[0] = make_header(seq, vc, kind, offset);
+    for (int k = 1; k < packet_count; k++) begin
+      packet[k] = 32'hFFFF_FFFF;
+    end
+  endfunction
+
   function automatic void watch_events();
     if (evt_tvalid && evt_tready) begin
       if (!evt_tlast) begin
         report_error($sformatf("event record 0x%016h without evt_tlast", evt_tdata));
       end
-      take_record(evt_tdata);
+      if (int'(evt_tdata[59:58]) < LINKS && direct_link[evt_tdata[59:58]]) begin
+        direct_records[evt_tdata[59:58]].push_back('{cycle, evt_tdata});
+      end else begin
+        take_record(evt_tdata);
+      end
       evt_waiting = 1'b0;
     end else if (evt_waiting && core_rst_n && (!evt_tvalid || evt_tdata != evt_held)) begin
       report_error($sformatf("event record 0x%016h withdrawn before it was taken", evt_held));
@@ -2684,7 +2751,11 @@ module pickering_pec_tb;
       end
       push_downlink(link, phy_dl_tx_data[32*link +: 32], phy_dl_tx_start[link]);
       if (phy_ul_tx_valid[link] === 1'b1) begin
-        watch_uplink(link, phy_ul_tx_data[32*link +: 32]);
+        if (direct_link[link]) begin
+          direct_uplink[link].push_back('{cycle, 64'(phy_ul_tx_data[32*link +: 32])});
+        end else begin
+          watch_uplink(link, phy_ul_tx_data[32*link +: 32]);
+        end
       end
     end
     watch_events();
@@ -2722,7 +2793,11 @@ module pickering_pec_tb;
     end
 
     for (int link = 0; link < link_count; link++) begin
-      deliver_downlink(link, data, start, valid);
+      if (direct_link[link]) begin
+        direct_deliver(link, data, start, valid);
+      end else begin
+        deliver_downlink(link, data, start, valid);
+      end
       if (!core_rst_n) begin
         rx_count[link] = 0;
       end
@@ -6349,6 +6424,410 @@ module pickering_pec_tb;
     finish_run();
   endtask
 
+  // Start a run whose links take only the run's own codewords
+  task automatic start_direct(logic [31:0] control);
+    for (int link = 0; link < link_count; link++) begin
+      direct_link[link] = 1'b1;
+      direct_words[link].delete();
+      direct_uplink[link].delete();
+      direct_records[link].delete();
+      for (int mark = 0; mark < 16; mark++) begin
+        direct_mark_cycle[link][mark] = -1;
+      end
+    end
+    evt_ready_percent = 100;
+    power_up();
+    for (int link = 0; link < link_count; link++) begin
+      configure(link, control, plain_frame[link], plain_pattern[link], 32'h440, 32'h400, plain_ref[link]);
+    end
+    release_core();
+    while (first_start[0] < 0 || first_start[1] < 0) begin
+      @(posedge core_clk);
+    end
+    note($sformatf("quiet time ends at cycles %0d and %0d", first_start[0] + QUIET_CYCLES, first_start[1] + QUIET_CYCLES));
+  endtask
+
+  task automatic wait_quiet_over(int link, int extra);
+    while (cycle < first_start[link] + QUIET_CYCLES + extra) begin
+      @(posedge core_clk);
+    end
+  endtask
+
+  // Snapshot and compare the per-channel counts, which stay 0 while every codeword is correctable and new
+  task automatic direct_channel_check(string label);
+    logic [31:0] value;
+    apb_claim();
+    apb_write(ADDRESS_CTRL, 32'h1);
+    for (int link = 0; link < link_count; link++) begin
+      for (int i = CNT_UNCORRECTABLE_VC0; i < COUNTERS; i++) begin
+        apb_read(link_address(link, 'h40 + 4 * i), value);
+        channel_compared++;
+        if (value != 32'd0) begin
+          report_error($sformatf("%s %s: %s reads %0d, expected 0 with no uncorrectable or replay codeword", label,
+                                 link_text(link), counter_name(i), value));
+          channel_mismatches++;
+        end
+      end
+    end
+    apb_free();
+    note($sformatf("%s: per-channel counts read 0", label));
+  endtask
+
+  // Run: a range of missing numbers that grows after its first request
+  // Data packets 0 to 5 arrive and 6 never does. Idle packets 7 to 10 each move H
+  // on, so the run of missing numbers grows from 6 alone to 6 to 9. Spaced 200
+  // cycles apart they all join before the first repeat, and spaced 600 apart some
+  // join between repeats.
+  localparam logic [31:0] GROWTH_UPLINK = 32'h0000_0440;
+  localparam logic [31:0] GROWTH_TIMEOUT = 32'h0000_0400;
+  localparam int GROWTH_FIRST = 6;
+  localparam int GROWTH_IDLES = 4;
+
+  // Cycles from a codeword's last word to the tracker's decision on it (decoder latency, the other 59 words, the table),
+  // and from a give-up to its loss record at the event output
+  localparam int STATUS_DELAY = 120;
+  localparam int RECORD_DELAY = 64;
+
+  task automatic growth_link(int link, int lead, int spacing);
+    packet_t packet;
+    longint arrival [GROWTH_IDLES];
+    longint start;
+    longint loss;
+    longint request_cycle [$];
+    int request_count [$];
+    int gap;
+    int timeout;
+    int limit;
+    int first;
+    int count;
+    int ack;
+    int low;
+    int high;
+    int interval;
+    int kind;
+    int given;
+    string rule;
+
+    gap = gap_of(GROWTH_UPLINK);
+    limit = retry_limit_of(GROWTH_UPLINK);
+    timeout = timeout_of(GROWTH_TIMEOUT);
+
+    // Send data packets 0 to 5, leave out 6, then the idle packets
+    wait_quiet_over(link, lead);
+    for (int seq = 0; seq < GROWTH_FIRST; seq++) begin
+      padding_packet(seq, 0, TYPE_DATA, 8'hFF, packet);
+      direct_codeword(link, packet);
+    end
+    direct_pause(link, WORDS);
+    for (int n = 0; n < GROWTH_IDLES; n++) begin
+      padding_packet(GROWTH_FIRST + 1 + n, 0, TYPE_IDLE, 8'hFF, packet);
+      direct_codeword(link, packet, n + 1);
+      if (n < GROWTH_IDLES - 1) begin
+        direct_pause(link, spacing - WORDS);
+      end
+    end
+    while (direct_mark_cycle[link][GROWTH_IDLES] < 0) begin
+      @(posedge core_clk);
+    end
+    for (int n = 0; n < GROWTH_IDLES; n++) begin
+      arrival[n] = direct_mark_cycle[link][n + 1];
+    end
+    start = arrival[0];
+    note($sformatf("%s: data 0 to %0d sent, %0d left out, idle %0d to %0d end at t = %0d and t+%0d, t+%0d, t+%0d",
+                   link_text(link), GROWTH_FIRST - 1, GROWTH_FIRST, GROWTH_FIRST + 1, GROWTH_FIRST + GROWTH_IDLES, start,
+                   arrival[1] - start, arrival[2] - start, arrival[3] - start));
+    rule = $sformatf("idle packets %0d cycles apart, interface document, Retransmission protocol", spacing);
+
+    // Wait for the loss of 6, or long past the time it is due
+    loss = -1;
+    while (loss < 0 && cycle < start + STATUS_DELAY + (limit + 1) * (timeout + gap) + 1000) begin
+      @(posedge core_clk);
+      foreach (direct_records[link][i]) begin
+        if (direct_records[link][i].data[63:60] == 4'(KIND_LOSS) && direct_records[link][i].data[39:32] == 8'(GROWTH_FIRST)) begin
+          loss = direct_records[link][i].cycle;
+        end
+      end
+    end
+    wait_cycles(200);
+
+    // Collect the requests up to the loss
+    foreach (direct_uplink[link][i]) begin
+      if (loss >= 0 && direct_uplink[link][i].cycle > loss) begin
+        break;
+      end
+      if (!direct_uplink[link][i].data[20]) begin
+        continue;
+      end
+      first = int'(direct_uplink[link][i].data[15:8]);
+      count = int'(direct_uplink[link][i].data[19:16]) + 1;
+      ack = int'(direct_uplink[link][i].data[7:0]);
+
+      // Skip the next number's requests once 6 is given up
+      // The loss record trails the give-up, so such a request may come before it.
+      if (first != GROWTH_FIRST && loss >= 0 && direct_uplink[link][i].cycle >= loss - RECORD_DELAY) begin
+        continue;
+      end
+      if (first != GROWTH_FIRST || direct_uplink[link][i].cycle <= start) begin
+        report_error($sformatf("%s: request for %0d count %0d at cycle %0d, while %0d is the first missing number from t = %0d (%s)",
+                               link_text(link), first, count, direct_uplink[link][i].cycle, GROWTH_FIRST, start, rule));
+        continue;
+      end
+      note($sformatf("%s: request %0d/%0d at t+%0d, acknowledge %0d", link_text(link), first, count,
+                     direct_uplink[link][i].cycle - start, ack));
+      request_cycle.push_back(direct_uplink[link][i].cycle);
+      request_count.push_back(count);
+      if (ack != GROWTH_FIRST) begin
+        report_error($sformatf("%s: request word acknowledges %0d, expected %0d once packets 0 to %0d are released", link_text(link),
+                               ack, GROWTH_FIRST, GROWTH_FIRST - 1));
+      end
+
+      // Check the count against the run as it stands when the word leaves
+      low = 1;
+      high = 1;
+      for (int n = 1; n < GROWTH_IDLES; n++) begin
+        low += int'(arrival[n] + STATUS_DELAY <= direct_uplink[link][i].cycle);
+        high += int'(arrival[n] <= direct_uplink[link][i].cycle);
+      end
+      if (count < low || count > high) begin
+        report_error($sformatf("%s: request for %0d at t+%0d has count %0d, but the run of missing numbers then holds %0d to %0d: a request names the run as it stands (%s)",
+                               link_text(link), GROWTH_FIRST, direct_uplink[link][i].cycle - start, count, low, high, rule));
+      end
+    end
+
+    // Check that the first request goes in the first uplink word after 6 is known to be missing
+    given = request_cycle.size();
+    if (given == 0) begin
+      report_error($sformatf("%s: %0d is never requested (%s)", link_text(link), GROWTH_FIRST, rule));
+    end else if (request_cycle[0] > start + STATUS_DELAY + gap) begin
+      report_error($sformatf("%s: first request for %0d at t+%0d, expected in the first uplink word after t+%0d, UL_GAP %0d (interface document, Uplink timing)",
+                             link_text(link), GROWTH_FIRST, request_cycle[0] - start, STATUS_DELAY, gap));
+    end
+
+    // Check that each repeat comes TIMEOUT cycles after the word before
+    for (int k = 1; k < given; k++) begin
+      interval = int'(request_cycle[k] - request_cycle[k - 1]);
+      if (interval < timeout) begin
+        report_error($sformatf("%s: request %0d for %0d (count %0d) comes %0d cycles after request %0d: a request is repeated only every TIMEOUT (%0d) cycles, counted from the uplink word that carried it (%s)",
+                               link_text(link), k + 1, GROWTH_FIRST, request_count[k], interval, k, timeout, rule));
+      end else if (interval > timeout + gap) begin
+        report_error($sformatf("%s: request %0d for %0d comes %0d cycles after request %0d, more than TIMEOUT (%0d) and one UL_GAP (%0d) (%s)",
+                               link_text(link), k + 1, GROWTH_FIRST, interval, k, timeout, gap, rule));
+      end
+    end
+    if (given != limit) begin
+      report_error($sformatf("%s: %0d requested %0d times before it was given up, RETRY_LIMIT is %0d (%s)", link_text(link),
+                             GROWTH_FIRST, given, limit, rule));
+    end
+
+    // Check the give-up, TIMEOUT cycles after the last request and never before RETRY_LIMIT x TIMEOUT
+    if (loss < 0) begin
+      report_error($sformatf("%s: %0d is never given up (%s)", link_text(link), GROWTH_FIRST, rule));
+    end else if (given > 0) begin
+      note($sformatf("%s: %0d given up at t+%0d, %0d cycles after its first request and %0d after its last", link_text(link),
+                     GROWTH_FIRST, loss - start, loss - request_cycle[0], loss - request_cycle[given - 1]));
+      if (loss < request_cycle[0] + limit * timeout) begin
+        report_error($sformatf("%s: %0d given up %0d cycles after its first request, sooner than RETRY_LIMIT x TIMEOUT = %0d x %0d: its retries were spent within one round trip (%s)",
+                               link_text(link), GROWTH_FIRST, loss - request_cycle[0], limit, timeout, rule));
+      end
+      if (loss < request_cycle[given - 1] + timeout) begin
+        report_error($sformatf("%s: %0d given up %0d cycles after its last request, sooner than TIMEOUT (%0d) (%s)", link_text(link),
+                               GROWTH_FIRST, loss - request_cycle[given - 1], timeout, rule));
+      end else if (loss > request_cycle[given - 1] + timeout + gap + RECORD_DELAY) begin
+        report_error($sformatf("%s: %0d given up %0d cycles after its last request, later than TIMEOUT (%0d) and one UL_GAP (%s)",
+                               link_text(link), GROWTH_FIRST, loss - request_cycle[given - 1], timeout, rule));
+      end
+    end
+
+    // Check that padding packets give no record
+    foreach (direct_records[link][i]) begin
+      kind = int'(direct_records[link][i].data[63:60]);
+      if (kind != KIND_LOSS) begin
+        report_error($sformatf("%s: unexpected record 0x%016h of padding packets", link_text(link), direct_records[link][i].data));
+      end
+    end
+  endtask
+
+  task automatic run_request_growth();
+    int spacings [2] = '{200, 600};
+    note("request growth: requests of a growing run, repeats and give-up on each link");
+    foreach (spacings[i]) begin
+      start_direct(32'h0000_2A10);
+      direct_channel_check($sformatf("request growth, idle packets %0d cycles apart, before the packets", spacings[i]));
+      fork
+        growth_link(0, 40, spacings[i]);
+        growth_link(1, 77, spacings[i]);
+      join
+      direct_channel_check($sformatf("request growth, idle packets %0d cycles apart, after the loss", spacings[i]));
+    end
+  endtask
+
+  // Run: the line after a damaged CSI-2 header on the same channel
+  localparam int FORMAT_LINE = 100;
+  localparam int FORMAT_BYTES = 16;
+  localparam int FORMAT_CASES = 5;
+  localparam int FORMAT_DATA_TYPE = 'h2A;
+
+  typedef struct {
+    int kind;
+    int vc;
+    int flags;
+    int a;
+    int b;
+    int c;
+    bit care_c;
+  } direct_record_t;
+
+  function automatic string format_case_name(int format, int vc);
+    case (format)
+      0: return "a wrong ECC";
+      1: return "word count 0";
+      2: return "word count 4096";
+      3: return "word count 10";
+      default: return $sformatf("a data identifier of channel %0d", (vc + 1) % 4);
+    endcase
+  endfunction
+
+  function automatic logic [31:0] format_header(int format, int vc);
+    case (format)
+      0: return csi_header(64 * vc + FORMAT_DATA_TYPE, FORMAT_BYTES) ^ 32'h0100_0000;
+      1: return csi_header(64 * vc + FORMAT_DATA_TYPE, 0);
+      2: return csi_header(64 * vc + FORMAT_DATA_TYPE, 4096);
+      3: return csi_header(64 * vc + FORMAT_DATA_TYPE, 10);
+      default: return csi_header(64 * ((vc + 1) % 4) + FORMAT_DATA_TYPE, FORMAT_BYTES);
+    endcase
+  endfunction
+
+  // Long packet of 16 bytes from a payload word on: header, four words, footer
+  function automatic void put_long_packet(inout packet_t packet, input int word_index, input int vc, input int fill);
+    logic [15:0] crc;
+    logic [7:0] value;
+    crc = 16'hFFFF;
+    packet[word_index + 1] = csi_header(64 * vc + FORMAT_DATA_TYPE, FORMAT_BYTES);
+    for (int j = 0; j < FORMAT_BYTES; j++) begin
+      value = 8'(fill + 37 * j);
+      packet[word_index + 2 + j / 4][8 * (j % 4) +: 8] = value;
+      crc = crc16_byte(crc, value);
+    end
+    packet[word_index + 2 + FORMAT_BYTES / 4] = {16'hFFFF, crc};
+  endfunction
+
+  task automatic format_phase(int link, bit check_enable, int first_seq, int lead);
+    packet_t packet;
+    direct_record_t expected [$];
+    string what [$];
+    int seq;
+    int vc;
+    int taken;
+    longint sent_by;
+    logic [63:0] data;
+    logic [31:0] header;
+    string mode;
+
+    mode = check_enable ? "CHECK_EN set" : "CHECK_EN clear";
+    taken = direct_records[link].size();
+    wait_quiet_over(link, lead);
+    seq = first_seq;
+
+    // Send a line start and a good line in one packet, which keeps its number
+    vc = (link + 3 * int'(check_enable)) % 4;
+    padding_packet(seq, vc, TYPE_DATA, 0, packet);
+    packet[1] = csi_header(64 * vc + 2, FORMAT_LINE);
+    put_long_packet(packet, 1, vc, seq);
+    direct_codeword(link, packet);
+    seq++;
+    expected.push_back('{KIND_LINE, vc, check_enable ? 0 : 2, FORMAT_LINE, FORMAT_BYTES, 0, !check_enable});
+    what.push_back($sformatf("line %0d on channel %0d, %s", FORMAT_LINE, vc, mode));
+
+    // Send a line start and a damaged header, then a line with no line start of its own
+    for (int format = 0; format < FORMAT_CASES; format++) begin
+      vc = (link + format + int'(check_enable)) % 4;
+      header = format_header(format, vc);
+      padding_packet(seq, vc, TYPE_DATA, 0, packet);
+      packet[1] = csi_header(64 * vc + 2, FORMAT_LINE);
+      packet[2] = header;
+      direct_codeword(link, packet);
+      seq++;
+      padding_packet(seq, vc, TYPE_DATA, 0, packet);
+      put_long_packet(packet, 0, vc, seq);
+      direct_codeword(link, packet);
+      seq++;
+      expected.push_back('{KIND_FORMAT, vc, format == 0 ? 1 : (format < 4 ? 2 : 4), int'(header[23:8]), int'(header[7:0]), 0,
+                           1'b1});
+      what.push_back($sformatf("format record of %s on channel %0d, %s", format_case_name(format, vc), vc, mode));
+      expected.push_back('{KIND_LINE, vc, 2, 0, FORMAT_BYTES, 0, 1'b1});
+      what.push_back($sformatf("line after %s on channel %0d, %s", format_case_name(format, vc), vc, mode));
+    end
+    note($sformatf("%s: %0d packets sent with %s, numbers %0d to %0d", link_text(link), seq - first_seq, mode, first_seq,
+                   seq - 1));
+
+    // Wait for every record, and a while longer for any extra one
+    while (direct_words[link].size() > 0) begin
+      @(posedge core_clk);
+    end
+    sent_by = cycle;
+    while (direct_records[link].size() < taken + expected.size() && cycle < sent_by + 2000) begin
+      @(posedge core_clk);
+    end
+    wait_cycles(300);
+
+    // Compare the records in order
+    foreach (expected[i]) begin
+      if (taken + i >= direct_records[link].size()) begin
+        report_error($sformatf("%s: no record for the %s", link_text(link), what[i]));
+        continue;
+      end
+      data = direct_records[link][taken + i].data;
+      if (int'(data[63:60]) == expected[i].kind && int'(data[57:56]) == expected[i].vc && int'(data[55:48]) == expected[i].flags
+          && int'(data[47:32]) == expected[i].a && int'(data[31:16]) == expected[i].b
+          && (!expected[i].care_c || int'(data[15:0]) == expected[i].c)) begin
+        note($sformatf("%s: %s: %s", link_text(link), what[i],
+                       record_text(int'(data[63:60]), int'(data[57:56]), int'(data[55:48]), int'(data[47:32]),
+                                   int'(data[31:16]), int'(data[15:0]))));
+      end else if (expected[i].kind == KIND_LINE && expected[i].a == 0) begin
+        report_error($sformatf("%s: %s: record %s, expected a 0, flag bit 1 and c 0: a format error drops the context's line number, and a line without one is not compared (interface document, Reassembler)",
+                               link_text(link), what[i],
+                               record_text(int'(data[63:60]), int'(data[57:56]), int'(data[55:48]), int'(data[47:32]),
+                                           int'(data[31:16]), int'(data[15:0]))));
+      end else begin
+        report_error($sformatf("%s: %s: record %s, expected %s", link_text(link), what[i],
+                               record_text(int'(data[63:60]), int'(data[57:56]), int'(data[55:48]), int'(data[47:32]),
+                                           int'(data[31:16]), int'(data[15:0])),
+                               record_text(expected[i].kind, expected[i].vc, expected[i].flags, expected[i].a, expected[i].b,
+                                           expected[i].c)));
+      end
+    end
+    for (int i = taken + expected.size(); i < direct_records[link].size(); i++) begin
+      report_error($sformatf("%s: unexpected record 0x%016h with %s", link_text(link), direct_records[link][i].data, mode));
+    end
+  endtask
+
+  task automatic run_format_line();
+    int phase_packets;
+    note("format line: the line after a format error, with CHECK_EN clear and set, on each link");
+    phase_packets = 1 + 2 * FORMAT_CASES;
+    start_direct(32'h0000_2A10);
+    direct_channel_check("format line, before the packets");
+    fork
+      format_phase(0, 1'b0, 0, 40);
+      format_phase(1, 1'b0, 0, 77);
+    join
+    direct_channel_check("format line, CHECK_EN clear");
+
+    // Set CHECK_EN and let the update reach the core
+    apb_claim();
+    for (int link = 0; link < link_count; link++) begin
+      write_config(link, CFG_LINK_CTRL, 32'h0000_2A12);
+    end
+    apb_free();
+    wait_cycles(200);
+    fork
+      format_phase(0, 1'b1, phase_packets, 0);
+      format_phase(1, 1'b1, phase_packets, 0);
+    join
+    direct_channel_check("format line, CHECK_EN set");
+    direct_channel_check("format line, last check");
+  endtask
+
   // Select a run
   initial begin : main
     int seed;
@@ -6372,6 +6851,12 @@ module pickering_pec_tb;
       "registers": run_registers();
       "resets": run_resets();
       "channel_counts": run_channel_counts();
+      "request_growth": run_request_growth();
+      "format_line": run_format_line();
+      "request_growth,format_line": begin
+        run_request_growth();
+        run_format_line();
+      end
       default: report_error($sformatf("unknown run %s", test_name));
     endcase
     if (apb_short > 1) begin
