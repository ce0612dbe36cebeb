// Tracker unit testbench

`timescale 1ns/1ps

module pec_tracker_tb;

  // Clock at 937.5 MHz
  logic clk = 1'b0;
  always #0.5333 clk = ~clk;

  logic        rst;
  logic        ready;
  logic        quiet;
  logic [7:0]  cfg_ul_gap;
  logic [15:0] cfg_timeout;
  logic [3:0]  cfg_retry_limit;

  logic        in_valid;
  logic [31:0] in_data;
  logic        in_first;
  logic        in_last;
  logic [3:0]  in_corrected;
  logic        in_uncorrectable;

  logic [31:0] ul_tx_data;
  logic        ul_tx_valid;
  logic        rel_valid;
  logic [31:0] rel_data;
  logic        rel_first;
  logic        rel_last;
  logic        rel_lost;
  logic [7:0]  rel_lost_seq;
  logic        rpt_valid;
  logic        rpt_good;
  logic        rpt_header_ok;
  logic [7:0]  rpt_seq;
  logic [1:0]  rpt_vc;
  logic [1:0]  rpt_type;
  logic        rpt_lost_valid;
  logic [7:0]  rpt_lost_seq;
  logic        stat_released;
  logic        stat_request_sent;
  logic        stat_duplicate;

  pec_tracker dut (
    .clk               (clk),
    .rst               (rst),
    .test_en           (1'b0),
    .ready             (ready),
    .quiet             (quiet),
    .cfg_ul_gap        (cfg_ul_gap),
    .cfg_timeout       (cfg_timeout),
    .cfg_retry_limit   (cfg_retry_limit),
    .in_valid          (in_valid),
    .in_data           (in_data),
    .in_first          (in_first),
    .in_last           (in_last),
    .in_corrected      (in_corrected),
    .in_uncorrectable  (in_uncorrectable),
    .ul_tx_data        (ul_tx_data),
    .ul_tx_valid       (ul_tx_valid),
    .rel_valid         (rel_valid),
    .rel_data          (rel_data),
    .rel_first         (rel_first),
    .rel_last          (rel_last),
    .rel_lost          (rel_lost),
    .rel_lost_seq      (rel_lost_seq),
    .rpt_valid         (rpt_valid),
    .rpt_good          (rpt_good),
    .rpt_header_ok     (rpt_header_ok),
    .rpt_seq           (rpt_seq),
    .rpt_vc            (rpt_vc),
    .rpt_type          (rpt_type),
    .rpt_lost_valid    (rpt_lost_valid),
    .rpt_lost_seq      (rpt_lost_seq),
    .stat_released     (stat_released),
    .stat_request_sent (stat_request_sent),
    .stat_duplicate    (stat_duplicate)
  );

  localparam int DATA   = 1;
  localparam int IDLE   = 2;
  localparam int REPLAY = 3;

  string test_name;
  int    errors;

  // Cycle count; a monitor reads the outputs of cycle cyc, a driver sets the
  // inputs of cycle cyc + 1
  longint cyc;

  always @(posedge clk) begin
    cyc <= cyc + 1;
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cyc, message);
    if (errors >= 10) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // CRC-8, polynomial x^8 + x^2 + x + 1, initial value 0, no reflection
  function automatic logic [7:0] crc8_step(input logic [7:0] crc, input logic [7:0] data);
    logic [7:0] value;
    value = crc ^ data;
    for (int i = 0; i < 8; i++) begin
      value = value[7] ? {value[6:0], 1'b0} ^ 8'h07 : {value[6:0], 1'b0};
    end
    return value;
  endfunction

  // Over bytes [7:0], [15:8], [23:16] in that order
  function automatic logic [7:0] crc8(input logic [23:0] data);
    logic [7:0] crc;
    crc = 8'h00;
    for (int b = 0; b < 3; b++) begin
      crc = crc8_step(crc, data[8*b +: 8]);
    end
    return crc;
  endfunction

  function automatic logic [7:0] crc8_of_digits();
    logic [7:0] crc;
    crc = 8'h00;
    for (int d = 1; d <= 9; d++) begin
      crc = crc8_step(crc, 8'h30 + 8'(d));
    end
    return crc;
  endfunction

  function automatic logic [31:0] header(input int seq, input int vc, input int kind, input int offset);
    logic [23:0] fields;
    fields = {8'(offset), 4'd0, 2'(kind), 2'(vc), 8'(seq)};
    return {crc8(fields), fields};
  endfunction

  function automatic logic header_valid(input logic [31:0] word);
    return (crc8(word[23:0]) == word[31:24]) && (word[11:10] != 2'd0) && (word[15:12] == 4'd0);
  endfunction

  // Payload word w (1 to 55) of the data packet with full number n
  function automatic logic [31:0] payload(input int n, input int w);
    return {16'(n) ^ 16'hA55A, 8'(w), 8'(n >> 16) ^ 8'h3C};
  endfunction

  function automatic int channel_of(input int n);
    return (n / 3) % 4;
  endfunction

  // ---------------------------------------------------------------------
  // Generator model, with full (unwrapped) numbers
  // ---------------------------------------------------------------------
  int unsigned gen_ack;
  int unsigned gen_next;
  bit          gen_source;
  int unsigned gen_limit;
  bit          gen_mark [int unsigned];
  int          copies [int unsigned];
  int          replays_sent;

  typedef struct {
    bit          drop;
    bit          good;
    logic [31:0] header;
    int          number;
    bit          garbage;
    int          gap;
  } codeword_t;

  function automatic codeword_t generator_next();
    codeword_t cw;
    int unsigned x;
    bit found;
    cw.drop    = 1'b0;
    cw.good    = 1'b1;
    cw.garbage = 1'b0;
    cw.gap     = 4;
    found      = 1'b0;
    x          = gen_ack;
    while (x != gen_next) begin
      if (gen_mark.exists(x) && gen_mark[x]) begin
        found = 1'b1;
        break;
      end
      x++;
    end
    if (found) begin
      gen_mark[x] = 1'b0;
      cw.header   = header(int'(x), channel_of(int'(x)), REPLAY, 0);
      cw.number   = int'(x);
      replays_sent++;
    end else if (gen_source && (gen_next - gen_ack < 16) && (gen_next < gen_limit)) begin
      cw.header = header(int'(gen_next), channel_of(int'(gen_next)), DATA, 0);
      cw.number = int'(gen_next);
      gen_next++;
    end else begin
      cw.header = header(int'(gen_next), 0, IDLE, 255);
      cw.number = -1;
    end
    if (cw.number >= 0) begin
      if (!copies.exists(cw.number)) begin
        copies[cw.number] = 0;
      end
      copies[cw.number]++;
    end
    return cw;
  endfunction

  // Apply an uplink word: the acknowledge, then the request
  task automatic generator_receive(input logic [31:0] word);
    int unsigned a;
    int unsigned first;
    int          count;
    if (word[31:24] != crc8(word[23:0]) || word[23:21] != 3'b101) begin
      return;
    end
    if (8'(word[7:0] - 8'(gen_ack)) <= 8'(gen_next - gen_ack)) begin
      a = gen_ack + 32'(8'(word[7:0] - 8'(gen_ack)));
      while (gen_ack != a) begin
        gen_mark.delete(gen_ack);
        gen_ack++;
      end
    end
    if (word[20]) begin
      first = gen_ack + 32'(8'(word[15:8] - 8'(gen_ack)));
      count = int'(word[19:16]) + 1;
      for (int i = 0; i < count; i++) begin
        if (8'(word[15:8] + 8'(i) - 8'(gen_ack)) < 8'(gen_next - gen_ack)) begin
          gen_mark[first + 32'(i)] = 1'b1;
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------
  // Channel faults, chosen per test
  // ---------------------------------------------------------------------
  int drop_percent;
  int uncorrectable_percent;
  int bad_header_percent;
  int duplicate_percent;
  int zero_gap_percent;
  int uplink_drop_percent;
  int uplink_delay;
  int drop_first_copy [int];
  int drop_all_copies [int];
  int drop_next_copies [int];
  logic [31:0] alias_header [int];
  bit dark;
  codeword_t repeat_queue [$];
  codeword_t inject_queue [$];

  function automatic void fault(inout codeword_t cw);
    if (dark) begin
      cw.drop = 1'b1;
      return;
    end
    if (cw.number >= 0) begin
      if (drop_all_copies.exists(cw.number)) begin
        cw.drop = 1'b1;
      end
      if (drop_first_copy.exists(cw.number) && copies[cw.number] == 1) begin
        cw.drop = 1'b1;
      end
      if (drop_next_copies.exists(cw.number) && drop_next_copies[cw.number] > 0) begin
        cw.drop = 1'b1;
        drop_next_copies[cw.number]--;
      end
      if (alias_header.exists(cw.number) && copies[cw.number] == 1) begin
        cw.good    = 1'b0;
        cw.garbage = 1'b1;
        cw.header  = alias_header[cw.number];
      end
    end
    if ($urandom_range(99) < drop_percent) begin
      cw.drop = 1'b1;
    end else if ($urandom_range(99) < uncorrectable_percent) begin
      cw.good    = 1'b0;
      cw.garbage = 1'b1;
      cw.header  = $urandom();
    end else if ($urandom_range(99) < bad_header_percent) begin
      cw.header = cw.header ^ (32'd1 << $urandom_range(31));
    end
    if ($urandom_range(99) < zero_gap_percent) begin
      cw.gap = 0;
    end
  endfunction

  // ---------------------------------------------------------------------
  // Decoder-side driver, one word per cycle
  // ---------------------------------------------------------------------
  bit        driving;
  bit        pause;
  codeword_t current;
  int        word_index;
  int        gap_left;
  bit        current_taken;
  int        taken_good_data;
  bit        good_arrival [int];
  longint    good_arrival_cycle [int];
  longint    inject_start;
  int        injected;

  typedef struct {
    longint      cycle;
    logic [31:0] header;
    bit          good;
  } expected_report_t;

  expected_report_t expected_reports [$];

  function automatic logic [31:0] word_of(input codeword_t cw, input int w);
    if (w == 0) begin
      return cw.header;
    end else if (cw.garbage) begin
      return $urandom();
    end else if (cw.number < 0) begin
      return 32'hFFFFFFFF;
    end else begin
      return payload(cw.number, w);
    end
  endfunction

  // Take the next codeword: an injected one when its start cycle comes,
  // a repeated one, or the generator's through the channel faults
  function automatic bit fetch(output codeword_t cw);
    if (injected < inject_queue.size() && cyc + 1 >= inject_start) begin
      cw = inject_queue[injected];
      injected++;
      return 1'b1;
    end
    if (pause || injected < inject_queue.size()) begin
      return 1'b0;
    end
    if (repeat_queue.size() > 0) begin
      cw = repeat_queue.pop_front();
      return 1'b1;
    end
    cw = generator_next();
    fault(cw);
    if (!cw.drop && $urandom_range(99) < duplicate_percent) begin
      repeat_queue.push_back(cw);
    end
    return 1'b1;
  endfunction

  task automatic present(input int w);
    in_valid         <= 1'b1;
    in_first         <= (w == 0);
    in_last          <= (w == 55);
    in_data          <= word_of(current, w);
    in_uncorrectable <= (w == 55) ? !current.good : 1'b0;
    in_corrected     <= (w == 55 && current.good) ? 4'($urandom_range(8)) : 4'd0;
  endtask

  task automatic present_nothing();
    in_valid         <= 1'b0;
    in_first         <= 1'b0;
    in_last          <= 1'b0;
    in_uncorrectable <= 1'b0;
  endtask

  always @(posedge clk) begin
    codeword_t cw;
    if (!driving) begin
      word_index = 56;
      gap_left   = 0;
      present_nothing();
    end else if (word_index < 56) begin
      // The tracker takes a codeword if the link ran when its first word came
      if (word_index == 1) begin
        current_taken = ready && !quiet;
      end
      present(word_index);
      if (word_index == 55 && current_taken) begin
        expected_reports.push_back('{cyc + 2, current.header, current.good});
        if (current.good && header_valid(current.header) && current.header[10]) begin
          taken_good_data++;
          if (current.number >= 0 && !good_arrival.exists(current.number)) begin
            good_arrival[current.number]       = 1'b1;
            good_arrival_cycle[current.number] = cyc + 1;
          end
        end
      end
      word_index++;
      gap_left = current.gap;
    end else if (gap_left > 0) begin
      present_nothing();
      gap_left--;
    end else if (fetch(cw)) begin
      current = cw;
      if (cw.drop) begin
        present_nothing();
        gap_left = 56 + cw.gap - 1;
      end else begin
        present(0);
        word_index = 1;
      end
    end else begin
      present_nothing();
    end
  end

  // Deliver uplink words to the generator after the round trip
  typedef struct {
    longint      due;
    logic [31:0] word;
  } uplink_t;

  uplink_t uplink_queue [$];

  always @(posedge clk) begin
    if (uplink_queue.size() > 0 && uplink_queue[0].due <= cyc) begin
      generator_receive(uplink_queue[0].word);
      void'(uplink_queue.pop_front());
    end
  end

  // ---------------------------------------------------------------------
  // Checkers
  // ---------------------------------------------------------------------
  int     advances;
  int     released;
  int     lost;
  int     requests;
  int     duplicates;
  int     uplink_words;
  int     rel_expect;
  int     rel_word;
  bit     in_packet;
  longint last_uplink_cycle;
  longint last_request_cycle [int];
  int     requests_for [int];
  int     first_count_for [int];
  int     lost_numbers [$];
  int     rpt_lost_queue [$];
  bit     allow_loss;
  bit     run_seen;

  // Release stream: whole packets in number order, losses between them
  always @(posedge clk) begin
    if (!rst) begin
      if (rel_lost) begin
        if (in_packet) begin
          fail("loss reported inside a packet");
        end
        if (rel_lost_seq != 8'(rel_expect)) begin
          fail($sformatf("loss of %0d, expected %0d", rel_lost_seq, 8'(rel_expect)));
        end
        if (rpt_lost_queue.size() == 0 || rpt_lost_queue[0] != int'(rel_lost_seq)) begin
          fail("release loss without a matching report");
        end else begin
          void'(rpt_lost_queue.pop_front());
        end
        lost_numbers.push_back(rel_expect);
        rel_expect++;
      end
      if (rel_valid) begin
        if (rel_first) begin
          if (in_packet) begin
            fail("packet starts inside a packet");
          end
          in_packet = 1'b1;
          rel_word  = 0;
          if (rel_data[7:0] != 8'(rel_expect) || !header_valid(rel_data)
              || (rel_data[11:10] != 2'(DATA) && rel_data[11:10] != 2'(REPLAY))) begin
            fail($sformatf("released header %h, expected number %0d", rel_data, 8'(rel_expect)));
          end
        end else if (!in_packet) begin
          fail("word outside a packet");
        end else if (rel_data != payload(rel_expect, rel_word)) begin
          fail($sformatf("packet %0d word %0d is %h, expected %h", rel_expect, rel_word, rel_data,
                         payload(rel_expect, rel_word)));
        end
        if (rel_last != (rel_word == 55)) begin
          fail($sformatf("last flag at word %0d", rel_word));
        end
        rel_word++;
        if (rel_last) begin
          in_packet = 1'b0;
          released++;
          rel_expect++;
        end
      end else if (in_packet) begin
        fail("gap inside a packet");
      end
    end
  end

  // Uplink words: the first in the cycle after the link starts, then one
  // every UL_GAP cycles; acknowledge E, requests for sent numbers
  longint run_start;

  always @(posedge clk) begin
    if (rst || !ready || quiet) begin
      run_start = -1;
    end else if (run_start < 0) begin
      run_start = cyc;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      last_uplink_cycle = -1;
    end else begin
      if (ready && !quiet && last_uplink_cycle < 0 && run_start >= 0 && cyc == run_start + 1
          && !ul_tx_valid) begin
        fail("no uplink word in the cycle after the link starts");
      end
      if (ul_tx_valid) begin
        uplink_words++;
        if (!ready || quiet) begin
          fail("uplink word while the link is quiet");
        end
        if (ul_tx_data[31:24] != crc8(ul_tx_data[23:0]) || ul_tx_data[23:21] != 3'b101) begin
          fail($sformatf("uplink word %h has a bad check or tag", ul_tx_data));
        end
        if (ul_tx_data[7:0] != 8'(advances)) begin
          fail($sformatf("acknowledge %0d, expected %0d", ul_tx_data[7:0], 8'(advances)));
        end
        if (last_uplink_cycle >= 0 && cyc - last_uplink_cycle != longint'(cfg_ul_gap)) begin
          fail($sformatf("uplink words %0d cycles apart", cyc - last_uplink_cycle));
        end
        last_uplink_cycle = cyc;
        if (stat_request_sent != ul_tx_data[20]) begin
          fail("request count pulse does not match the uplink word");
        end
        if (ul_tx_data[20]) begin
          check_request(ul_tx_data);
        end
        if ($urandom_range(99) >= uplink_drop_percent) begin
          uplink_queue.push_back('{cyc + longint'(uplink_delay), ul_tx_data});
        end
      end else if (stat_request_sent) begin
        fail("request count pulse without an uplink word");
      end
      if (!ready || quiet) begin
        last_uplink_cycle = -1;
      end
      if (stat_released) begin
        advances++;
      end
      if (rpt_lost_valid) begin
        advances++;
        lost++;
        rpt_lost_queue.push_back(int'(rpt_lost_seq));
        check_loss(int'(rpt_lost_seq));
      end
      if (stat_duplicate) begin
        duplicates++;
      end
    end
  end

  // A request names the first missing number and those after it, all sent,
  // or E alone when nothing is missing
  task automatic check_request(input logic [31:0] word);
    int first;
    int count;
    requests++;
    first = advances + int'(8'(word[15:8] - 8'(advances)));
    count = int'(word[19:16]) + 1;
    if (word[15:8] == 8'(advances) && count == 1 && first >= int'(gen_next)) begin
      // keep-alive for a number not yet sent
    end else if (first + count > int'(gen_next) + 0) begin
      fail($sformatf("request for %0d..%0d, only %0d sent", first, first + count - 1, gen_next));
    end
    for (int i = 0; i < count; i++) begin
      if (!requests_for.exists(first + i)) begin
        requests_for[first + i] = 0;
      end
    end
    if (requests_for[first] == 0) begin
      first_count_for[first] = count;
    end
    requests_for[first]++;
    last_request_cycle[first] = cyc;
  endtask

  // A packet is given up only when no good copy reached the tracker in time
  task automatic check_loss(input int seq);
    int number;
    number = advances - 1;
    if (8'(number) != 8'(seq)) begin
      fail($sformatf("loss of %0d, expected %0d", seq, 8'(number)));
    end
    if (!allow_loss) begin
      fail($sformatf("packet %0d given up", number));
    end
    if (good_arrival.exists(number) && good_arrival_cycle[number] <= cyc - 2) begin
      fail($sformatf("packet %0d given up after a good copy arrived at cycle %0d",
                     number, good_arrival_cycle[number]));
    end
    if (number >= int'(gen_next)) begin
      fail($sformatf("packet %0d given up but never sent", number));
    end
    if (!requests_for.exists(number) || requests_for[number] < int'(cfg_retry_limit)) begin
      fail($sformatf("packet %0d given up after %0d requests", number,
                     requests_for.exists(number) ? requests_for[number] : 0));
    end else if (cyc - last_request_cycle[number] < longint'(cfg_timeout)) begin
      fail($sformatf("packet %0d given up %0d cycles after its last request", number,
                     cyc - last_request_cycle[number]));
    end
  endtask

  // Reports: one per codeword taken, the cycle after its last word
  always @(posedge clk) begin
    if (!rst) begin
      if (expected_reports.size() > 0 && expected_reports[0].cycle < cyc) begin
        fail("missing report");
        void'(expected_reports.pop_front());
      end
      if (rpt_valid) begin
        if (expected_reports.size() == 0 || expected_reports[0].cycle != cyc) begin
          fail("report without a codeword");
        end else begin
          if (rpt_good != expected_reports[0].good
              || rpt_header_ok != header_valid(expected_reports[0].header)
              || rpt_seq != expected_reports[0].header[7:0]
              || rpt_vc != expected_reports[0].header[9:8]
              || rpt_type != expected_reports[0].header[11:10]) begin
            fail($sformatf("report %b %b %h %h %h for header %h good %b", rpt_good, rpt_header_ok,
                           rpt_seq, rpt_vc, rpt_type, expected_reports[0].header,
                           expected_reports[0].good));
          end
          void'(expected_reports.pop_front());
        end
      end
    end
  end

  // Longest run of release words, to see a backlog drain back to back
  int rel_run;
  int rel_run_longest;

  always @(posedge clk) begin
    if (rel_valid) begin
      rel_run++;
      if (rel_run > rel_run_longest) begin
        rel_run_longest = rel_run;
      end
    end else begin
      rel_run = 0;
    end
  end

  // Nothing leaves the tracker from the cycle after reset is taken
  logic rst_taken;

  always @(posedge clk) begin
    rst_taken <= rst;
    if (rst && rst_taken && (rel_valid || rel_lost || ul_tx_valid || rpt_valid || rpt_lost_valid
                || stat_released || stat_request_sent || stat_duplicate)) begin
      fail("output active in reset");
    end
  end

  // ---------------------------------------------------------------------
  // Test control
  // ---------------------------------------------------------------------
  task automatic wait_cycles(input int n);
    repeat (n) begin
      @(posedge clk);
    end
  endtask

  // Wait until every packet sent is released or given up and acknowledged
  task automatic drain(input int limit);
    int waited;
    gen_source = 1'b0;
    waited = 0;
    while (!(gen_ack == gen_next && advances == int'(gen_next) && rel_expect == int'(gen_next)
             && !in_packet && expected_reports.size() == 0)) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("no drain: acknowledged %0d, released %0d, lost %0d, sent %0d",
                       gen_ack, released, lost, gen_next));
        return;
      end
    end
    wait_cycles(200);
  endtask

  task automatic final_checks();
    if (released + lost != int'(gen_next)) begin
      fail($sformatf("released %0d and lost %0d of %0d", released, lost, gen_next));
    end
    if (duplicates != taken_good_data - released) begin
      fail($sformatf("duplicates %0d, expected %0d", duplicates, taken_good_data - released));
    end
    if (rpt_lost_queue.size() != 0) begin
      fail("loss reported but not released as a loss");
    end
    $display("RESULT %s: sent %0d, released %0d, lost %0d, replays %0d, requests %0d, duplicates %0d, uplink words %0d, cycles %0d",
             test_name, gen_next, released, lost, replays_sent, requests, duplicates, uplink_words, cyc);
  endtask

  // Clear the generator model and the checkers, as after a core reset. The
  // clocked processes own this state; the test process only asks for it.
  bit          clear_request;
  int unsigned clear_base;

  always @(posedge clk) begin
    if (clear_request) begin
      gen_ack  = clear_base;
      gen_next = clear_base;
      gen_mark.delete();
      copies.delete();
      uplink_queue.delete();
      repeat_queue.delete();
      expected_reports.delete();
      good_arrival.delete();
      good_arrival_cycle.delete();
      requests_for.delete();
      first_count_for.delete();
      last_request_cycle.delete();
      rpt_lost_queue.delete();
      lost_numbers.delete();
      taken_good_data = 0;
      replays_sent    = 0;
      advances        = 0;
      released        = 0;
      lost            = 0;
      requests        = 0;
      duplicates      = 0;
      uplink_words    = 0;
      rel_expect      = 0;
      in_packet       = 1'b0;
    end
  end

  task automatic clear_models(input int unsigned base);
    gen_source    = 1'b0;
    clear_base    = base;
    clear_request = 1'b1;
    @(posedge clk);
    @(posedge clk);
    clear_request = 1'b0;
  endtask

  // End the run from a clocked process, which reads the final counts
  bit finish_request;

  always @(posedge clk) begin
    if (finish_request) begin
      final_checks();
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
      end
      $finish;
    end
  end

  // Reset, load the configuration, wait out the quiet time
  task automatic start_link(input int gap, input int timeout, input int retry_limit);
    cfg_ul_gap      = 8'(gap);
    cfg_timeout     = 16'(timeout);
    cfg_retry_limit = 4'(retry_limit);
    wait_cycles(40);
    rst <= 1'b0;
    wait_cycles(10);
    ready <= 1'b1;
    wait_cycles(1024);
    quiet <= 1'b0;
    gen_source = 1'b1;
  endtask

  // Let the generator send n more data packets
  task automatic send_packets(input int n, input int limit);
    int waited;
    gen_source = 1'b1;
    gen_limit = gen_next + n;
    waited = 0;
    while (gen_next < gen_limit) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail("generator stalled");
        return;
      end
    end
  endtask

  function automatic codeword_t good_codeword(input int number, input int kind, input int seq);
    codeword_t cw;
    cw.drop    = 1'b0;
    cw.good    = 1'b1;
    cw.garbage = 1'b0;
    cw.gap     = 4;
    cw.number  = number;
    cw.header  = header(seq, number < 0 ? 0 : channel_of(number), kind, kind == IDLE ? 255 : 0);
    return cw;
  endfunction

  // Inject good codewords with numbers never sent, far ahead of E, and
  // headers with a good check but reserved bits set or type 0
  task automatic inject_outside_window();
    codeword_t cw;
    inject_start = 0;
    for (int i = 0; i < 3; i++) begin
      inject_queue.push_back(good_codeword(-1, i == 2 ? IDLE : DATA, int'(gen_next) + 20 + 40 * i));
    end
    cw = good_codeword(-1, DATA, int'(gen_next));
    cw.header[15:12] = 4'b0100;
    cw.header[31:24] = crc8(cw.header[23:0]);
    inject_queue.push_back(cw);
    cw = good_codeword(-1, DATA, int'(gen_next));
    cw.header[11:10] = 2'd0;
    cw.header[31:24] = crc8(cw.header[23:0]);
    inject_queue.push_back(cw);
  endtask

  // Send the next packet while the link is dark, wait for three requests
  // for it, then let the lock return between two requests, after the replay
  // of the last one has been lost. Its next copy can be lost as well.
  task automatic lose_in_the_dark(input bit lose_next_copy, output int number);
    int seen;
    number = int'(gen_next);
    send_packets(1, 1000);
    gen_source = 1'b0;
    while (!requests_for.exists(number) || requests_for[number] < 3) begin
      @(posedge clk);
    end
    seen = requests_for[number];
    while (requests_for[number] == seen) begin
      @(posedge clk);
    end
    wait_cycles(uplink_delay + 200);
    if (lose_next_copy) begin
      drop_next_copies[number] = 1;
    end
    dark = 1'b0;
    send_packets(1, 1000);
    wait_cycles(3000);
  endtask

  // Let the last replay of E end its last word around the cycle in which E
  // would be given up. The request leaves in cycle u; the timer expires
  // TIMEOUT cycles later and the give-up would come in cycle u + TIMEOUT.
  // A status in that cycle stops it, so a last word up to cycle
  // u + TIMEOUT - 1 is released and a later one is lost.
  task automatic run_expiry_sweep();
    start_link(16, 1024, 1);
    for (int delta = -3; delta <= 3; delta++) begin
      int     number;
      int     lost_before;
      longint last_word;
      bit     expect_lost;
      number = int'(gen_next);
      drop_all_copies[number] = 1;
      send_packets(2, 10000);
      gen_source = 1'b0;
      while (!requests_for.exists(number) || requests_for[number] == 0) begin
        @(posedge clk);
      end
      lost_before = lost;
      last_word   = last_request_cycle[number] + longint'(cfg_timeout) - 1 + longint'(delta);
      expect_lost = delta > 0;
      pause = 1'b1;
      drop_all_copies.delete(number);
      inject_start = last_word - 55;
      inject_queue.push_back(good_codeword(number, REPLAY, number));
      while (injected < inject_queue.size()) begin
        @(posedge clk);
      end
      pause = 1'b0;
      wait_cycles(400);
      $display("expiry sweep: last word %0d cycles from the boundary, packet %0d %s", delta, number,
               lost > lost_before ? "given up" : "released");
      if ((lost > lost_before) != expect_lost) begin
        fail($sformatf("packet %0d %s", number, expect_lost ? "released, expected a loss" : "given up"));
      end
    end
    drain(20000);
  endtask

  initial begin
    int seed;
    int dark_number;
    int held_number;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "basic";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    rst              = 1'b1;
    ready            = 1'b0;
    quiet            = 1'b1;
    in_valid         = 1'b0;
    in_first         = 1'b0;
    in_last          = 1'b0;
    in_data          = '0;
    in_corrected     = '0;
    in_uncorrectable = 1'b0;
    cfg_ul_gap       = 8'd64;
    cfg_timeout      = 16'd1024;
    cfg_retry_limit  = 4'd4;
    uplink_delay     = 300;
    allow_loss       = 1'b0;
    inject_start     = 0;
    clear_models(0);

    if (crc8_of_digits() != 8'hF4) begin
      fail("bench CRC-8 of 123456789 is not F4");
    end

    $display("tracker test %s", test_name);
    driving = 1'b1;

    case (test_name)

      // In-order packets at the full rate, some with no gap
      "basic": begin
        zero_gap_percent = 30;
        start_link(64, 1024, 4);
        send_packets(300, 40000);
        drain(20000);
        if (lost != 0 || requests != 0 || duplicates != 0) begin
          fail("loss, request or duplicate with a clean channel");
        end
      end

      // Old packets during the quiet time are discarded and no uplink word
      // is sent; idle packets with number 0 close the quiet time. The quiet
      // input stays high for 36 codewords here, more than the slots.
      "quiet": begin
        cfg_ul_gap = 8'd16;
        wait_cycles(40);
        rst <= 1'b0;
        wait_cycles(10);
        ready <= 1'b1;
        zero_gap_percent = 100;
        clear_models(100);
        send_packets(10, 2000);
        gen_source = 1'b0;
        wait_cycles(300);
        clear_models(0);
        wait_cycles(2000);
        quiet <= 1'b0;
        zero_gap_percent = 0;

        // A backlog of 15 held packets needs slots that the quiet time must
        // not have kept
        cfg_ul_gap   = 8'd255;
        uplink_delay = 700;
        drop_first_copy[45] = 1;
        send_packets(80, 20000);
        drain(20000);
        if (lost != 0 || requests != 1) begin
          fail("one request and no loss expected after the quiet time");
        end
      end

      // Reset in mid-traffic, then traffic again
      "reset": begin
        start_link(32, 1024, 2);
        drop_first_copy[30] = 1;
        send_packets(40, 10000);
        wait_cycles(100);
        rst   <= 1'b1;
        ready <= 1'b0;
        quiet <= 1'b1;
        wait_cycles(38);
        clear_models(0);
        drop_first_copy.delete();
        start_link(32, 1024, 2);
        send_packets(60, 20000);
        drain(20000);
      end

      // One packet lost: a request for it, its replay, release in order
      "loss": begin
        drop_first_copy[5] = 1;
        drop_first_copy[40] = 1;
        start_link(64, 1024, 4);
        send_packets(60, 20000);
        drain(20000);
        if (lost != 0 || requests_for[5] != 1 || requests_for[40] != 1) begin
          fail("one request each expected for packets 5 and 40");
        end
      end

      // Four and then three packets lost in a row: one request for each run
      "burst": begin
        for (int n = 10; n < 14; n++) begin
          drop_first_copy[n] = 1;
        end
        for (int n = 30; n < 33; n++) begin
          drop_first_copy[n] = 1;
        end
        start_link(64, 1024, 4);
        send_packets(50, 20000);
        drain(20000);
        if (lost != 0 || duplicates != 0) begin
          fail("no loss and no duplicate expected");
        end
        if (requests_for[10] != 1 || first_count_for[10] != 4) begin
          fail($sformatf("%0d requests for 10, the first for %0d numbers; expected one for 4",
                         requests_for[10], first_count_for[10]));
        end
        if (requests_for[30] != 1 || first_count_for[30] != 3) begin
          fail($sformatf("%0d requests for 30, the first for %0d numbers; expected one for 3",
                         requests_for[30], first_count_for[30]));
        end
      end

      // Uncorrectable codewords whose headers read a held number and the
      // next expected one change nothing (review finding R1)
      "alias": begin
        drop_first_copy[3] = 1;
        alias_header[11] = header(6, channel_of(6), DATA, 0);
        alias_header[12] = header(3, channel_of(3), DATA, 0);
        alias_header[13] = header(3, channel_of(3), REPLAY, 0);
        start_link(128, 1024, 4);
        send_packets(40, 20000);
        drain(20000);
        if (lost != 0) begin
          fail("loss with aliasing uncorrectable codewords");
        end
      end

      // Every copy of a packet lost: RETRY_LIMIT requests, then a loss
      "give_up": begin
        allow_loss = 1'b1;
        drop_all_copies[7] = 1;
        drop_all_copies[30] = 1;
        drop_all_copies[31] = 1;
        start_link(64, 1024, 2);
        send_packets(60, 40000);
        drain(40000);
        if (lost != 3 || lost_numbers[0] != 7 || lost_numbers[1] != 30 || lost_numbers[2] != 31) begin
          fail("packets 7, 30 and 31 must be given up");
        end
        if (requests_for[7] != 2) begin
          fail($sformatf("%0d requests for packet 7, expected 2", requests_for[7]));
        end
      end

      // Lock lost while only idle packets are sent: requests for E go on
      // and nothing is given up. Then a packet sent in the dark is found
      // missing when the lock returns and released after one request. Then
      // the same again, but its next copy is lost too: the requests made in
      // the dark do not count toward RETRY_LIMIT, so it is still recovered.
      "lock_loss": begin
        allow_loss = 1'b1;
        start_link(64, 1024, 3);
        send_packets(20, 10000);
        gen_source = 1'b0;
        wait_cycles(2000);
        dark = 1'b1;
        wait_cycles(6000);
        if (lost != 0) begin
          fail("loss in the dark with nothing sent");
        end
        lose_in_the_dark(1'b0, dark_number);
        if (lost != 0) begin
          fail("packet sent in the dark given up");
        end
        send_packets(10, 10000);
        gen_source = 1'b0;
        wait_cycles(2000);
        dark = 1'b1;
        lose_in_the_dark(1'b1, dark_number);
        drain(20000);
        if (lost != 0) begin
          fail($sformatf("packet %0d given up although its retries were made in the dark", dark_number));
        end
      end

      // An uncorrectable idle never starts a request (review finding R2)
      "uncorrectable_idle": begin
        start_link(64, 1024, 2);
        send_packets(5, 10000);
        gen_source = 1'b0;
        wait_cycles(500);
        uncorrectable_percent = 100;
        wait_cycles(300);
        uncorrectable_percent = 0;
        wait_cycles(800);
        if (requests != 0) begin
          fail("request after an uncorrectable idle");
        end
        drain(10000);
      end

      // The replay of E ends around the cycle in which E is given up
      "expiry": begin
        allow_loss = 1'b1;
        run_expiry_sweep();
      end

      // A backlog of 15 held packets drains back to back
      "backlog": begin
        drop_first_copy[20] = 1;
        start_link(255, 1024, 4);
        send_packets(60, 40000);
        drain(40000);
        if (lost != 0) begin
          fail("loss in a backlog");
        end
        if (rel_run_longest < 15 * 56) begin
          fail($sformatf("longest run of release words %0d, expected 840", rel_run_longest));
        end
      end

      // The replay of E arrives behind 14 held packets and takes slot 14,
      // and the next codewords follow it while it is released. Slot 14 must
      // stay taken until its last entry is read, or the packet after E is
      // written over by the codeword after it.
      "slot_reuse": begin
        start_link(64, 4096, 4);
        held_number = int'(gen_next);
        drop_all_copies[held_number] = 1;
        send_packets(15, 20000);
        gen_source = 1'b0;
        wait_cycles(300);
        pause = 1'b1;
        drop_all_copies.delete(held_number);
        inject_start = 0;
        inject_queue.push_back(good_codeword(held_number, REPLAY, held_number));
        while (injected < inject_queue.size()) begin
          @(posedge clk);
        end
        pause = 1'b0;
        send_packets(20, 40000);
        drain(40000);
        if (lost != 0) begin
          fail("loss with the replay of E in slot 14");
        end
      end

      // Duplicates, invalid headers and numbers outside the window
      "duplicates": begin
        duplicate_percent = 20;
        bad_header_percent = 10;
        start_link(32, 1024, 4);
        send_packets(20, 20000);
        inject_outside_window();
        send_packets(40, 20000);
        drain(20000);
        if (lost != 0 || duplicates == 0) begin
          fail("duplicates expected and no loss");
        end
      end

      // Random faults on both links
      "random": begin
        allow_loss            = 1'b1;
        drop_percent          = 4;
        uncorrectable_percent = 4;
        bad_header_percent    = 2;
        duplicate_percent     = 3;
        zero_gap_percent      = 20;
        uplink_drop_percent   = 5;
        uplink_delay          = 200 + $urandom_range(300);
        start_link(16 + $urandom_range(112), 1024 + $urandom_range(1000), 1 + $urandom_range(3));
        $display("random: UL_GAP %0d, TIMEOUT %0d, RETRY_LIMIT %0d, round trip %0d",
                 cfg_ul_gap, cfg_timeout, cfg_retry_limit, uplink_delay);
        send_packets(1500, 400000);
        drop_percent          = 0;
        uncorrectable_percent = 0;
        bad_header_percent    = 0;
        duplicate_percent     = 0;
        uplink_drop_percent   = 0;
        drain(100000);
      end

      default: begin
        fail({"unknown test ", test_name});
      end
    endcase

    finish_request = 1'b1;
  end

  // Watchdog
  initial begin
    #2ms;
    $display("ERROR: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
