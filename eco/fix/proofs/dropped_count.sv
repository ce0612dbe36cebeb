// EVT_DROPPED count path

module dropped_count_check (
  input logic         clk,
  input logic         rst,
  input logic         test_en,
  input logic         ready,
  input logic [1:0]   record_valid,
  input logic [111:0] record_data,
  input logic         evt_tready,
  input logic         snapshot,
  input logic         clear
);

  logic        stat_evt_dropped;
  logic        stat_evt_dropped_upper;
  logic [63:0] evt_tdata;
  logic        evt_tvalid;
  logic        evt_tlast;

  pec_asm_events #(.LINKS (2)) u_events (
    .clk (clk), .rst (rst), .test_en (test_en), .ready (ready),
    .record_valid (record_valid), .record_data (record_data),
    .evt_tdata (evt_tdata), .evt_tvalid (evt_tvalid), .evt_tlast (evt_tlast), .evt_tready (evt_tready),
    .stat_evt_dropped (stat_evt_dropped), .stat_evt_dropped_upper (stat_evt_dropped_upper)
  );

  // Leave the other events undriven, so that they are free
  logic [1:0]    stat_cw_received;
  logic [1:0]    stat_framing_error;
  logic [15:0]   stat_latency;
  logic [1:0]    stat_latency_valid;
  logic [1:0]    stat_dec_last;
  logic [7:0]    stat_dec_corrected;
  logic [1:0]    stat_dec_uncorrectable;
  logic [1:0]    stat_rpt_valid;
  logic [1:0]    stat_rpt_good;
  logic [1:0]    stat_rpt_header_ok;
  logic [3:0]    stat_rpt_type;
  logic [15:0]   stat_rpt_seq;
  logic [3:0]    stat_rpt_vc;
  logic [15:0]   stat_lost_seq;
  logic [1:0]    stat_lost;
  logic [1:0]    stat_released;
  logic [1:0]    stat_request_sent;
  logic [1:0]    stat_duplicate;
  logic [1:0]    stat_replay_sent;
  logic [1:0]    stat_line_checked;
  logic [1:0]    stat_line_bad;
  logic [1:0]    stat_frame_checked;
  logic [1:0]    stat_csi_error;
  logic          stat_ref_beat;
  logic          stat_ref_packet;
  logic [1151:0] link_words;
  logic [575:0]  channel_words;
  logic [95:0]   global_words;

  pec_reg_counters #(.LINKS (2)) u_counters (
    .clk (clk), .rst (rst), .test_en (test_en), .snapshot (snapshot), .clear (clear),
    .stat_cw_received (stat_cw_received), .stat_framing_error (stat_framing_error),
    .stat_latency (stat_latency), .stat_latency_valid (stat_latency_valid),
    .stat_dec_last (stat_dec_last), .stat_dec_corrected (stat_dec_corrected),
    .stat_dec_uncorrectable (stat_dec_uncorrectable), .stat_rpt_valid (stat_rpt_valid),
    .stat_rpt_good (stat_rpt_good), .stat_rpt_header_ok (stat_rpt_header_ok),
    .stat_rpt_type (stat_rpt_type), .stat_rpt_seq (stat_rpt_seq), .stat_rpt_vc (stat_rpt_vc),
    .stat_lost_seq (stat_lost_seq), .stat_lost (stat_lost), .stat_released (stat_released),
    .stat_request_sent (stat_request_sent), .stat_duplicate (stat_duplicate),
    .stat_replay_sent (stat_replay_sent), .stat_line_checked (stat_line_checked),
    .stat_line_bad (stat_line_bad), .stat_frame_checked (stat_frame_checked),
    .stat_csi_error (stat_csi_error), .stat_evt_dropped (stat_evt_dropped),
    .stat_evt_dropped_upper (stat_evt_dropped_upper), .stat_ref_beat (stat_ref_beat),
    .stat_ref_packet (stat_ref_packet), .link_words (link_words),
    .channel_words (channel_words), .global_words (global_words)
  );

  // Records dropped in this cycle, the counter and its snapshot register
  logic [1:0]  dropped;
  logic [31:0] count;
  logic [31:0] held;

  assign dropped = u_events.dropped;
  assign count = u_counters.global_count[0];
  assign held = global_words[31:0];

  // Keep three cycles of history, from any start state of the design
  logic [1:0]  cycles = 2'd0;
  logic [1:0]  dropped_1;
  logic [1:0]  dropped_2;
  logic [1:0]  dropped_3;
  logic        reset_1;
  logic        reset_2;
  logic        reset_3;
  logic        snapshot_1;
  logic        clear_1;
  logic        test_1;
  logic [31:0] count_1;
  logic [31:0] held_1;

  always_ff @(posedge clk) begin
    if (cycles != 2'd3) begin
      cycles <= cycles + 2'd1;
    end
    dropped_1 <= dropped;
    dropped_2 <= dropped_1;
    dropped_3 <= dropped_2;
    reset_1 <= rst;
    reset_2 <= reset_1;
    reset_3 <= reset_2;
    snapshot_1 <= snapshot;
    clear_1 <= clear;
    test_1 <= test_en;
    count_1 <= count;
    held_1 <= held;
  end

  // Records of cycle c-2 that reach the counter in cycle c
  // A reset clears the queue's report register, so the records of a reset
  // cycle are not counted.
  logic [1:0] counted;

  assign counted = reset_3 ? 2'd0 : dropped_3;

  // Check the count and the snapshot register in cycle c+1
  always_comb begin
    if (cycles == 2'd3) begin
      if (reset_1) begin
        assert (count == 32'd0);
      end else if (clear_1) begin
        assert (count == 32'(counted));
      end else begin
        assert (count == count_1 + 32'(counted));
      end
      if (snapshot_1 | reset_1 | test_1) begin
        assert (held == count_1);
      end else begin
        assert (held == held_1);
      end
    end
  end

  // Reach the full count, two drops at once, and a clear and a snapshot there
  always_comb begin
    if (cycles == 2'd3 && !reset_1) begin
      cover (!clear_1 && count_1 == 32'hFFFF_FFFF && counted == 2'd2 && count == 32'd1);
      cover (!clear_1 && count_1 == 32'hFFFF_FFFE && counted == 2'd2 && count == 32'd0);
      cover (!clear_1 && count_1 == 32'hFFFF_FFFF && counted == 2'd1 && count == 32'd0);
      cover (clear_1 && snapshot_1 && count_1 == 32'hFFFF_FFFF && held == 32'hFFFF_FFFF && count == 32'd2);
    end
  end

endmodule
