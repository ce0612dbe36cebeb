// Counter block reads the number given up only with the loss

module counters_lost_check (
  input logic         clk,
  input logic         rst,
  input logic         test_en,
  input logic         snapshot,
  input logic         clear,
  input logic [1:0]   stat_cw_received,
  input logic [1:0]   stat_framing_error,
  input logic [15:0]  stat_latency,
  input logic [1:0]   stat_latency_valid,
  input logic [1:0]   stat_dec_last,
  input logic [7:0]   stat_dec_corrected,
  input logic [1:0]   stat_dec_uncorrectable,
  input logic [1:0]   stat_rpt_valid,
  input logic [1:0]   stat_rpt_good,
  input logic [1:0]   stat_rpt_header_ok,
  input logic [3:0]   stat_rpt_type,
  input logic [15:0]  stat_rpt_seq,
  input logic [3:0]   stat_rpt_vc,
  input logic [15:0]  stat_lost_seq_0,
  input logic [15:0]  stat_lost_seq_1,
  input logic [1:0]   stat_lost,
  input logic [1:0]   stat_released,
  input logic [1:0]   stat_request_sent,
  input logic [1:0]   stat_duplicate,
  input logic [1:0]   stat_replay_sent,
  input logic [1:0]   stat_line_checked,
  input logic [1:0]   stat_line_bad,
  input logic [1:0]   stat_frame_checked,
  input logic [1:0]   stat_csi_error,
  input logic         stat_evt_dropped,
  input logic         stat_ref_beat,
  input logic         stat_ref_packet
);

  logic [1151:0] link_words [2];
  logic [95:0]   global_words [2];

  // Two copies that differ only in the number given up
  for (genvar copy = 0; copy < 2; copy++) begin : gen_copy
    pec_reg_counters #(.LINKS (2)) u_counters (
      .clk (clk), .rst (rst), .test_en (test_en), .snapshot (snapshot), .clear (clear),
      .stat_cw_received (stat_cw_received), .stat_framing_error (stat_framing_error),
      .stat_latency (stat_latency), .stat_latency_valid (stat_latency_valid),
      .stat_dec_last (stat_dec_last), .stat_dec_corrected (stat_dec_corrected),
      .stat_dec_uncorrectable (stat_dec_uncorrectable), .stat_rpt_valid (stat_rpt_valid),
      .stat_rpt_good (stat_rpt_good), .stat_rpt_header_ok (stat_rpt_header_ok),
      .stat_rpt_type (stat_rpt_type), .stat_rpt_seq (stat_rpt_seq), .stat_rpt_vc (stat_rpt_vc),
      .stat_lost_seq (copy == 0 ? stat_lost_seq_0 : stat_lost_seq_1), .stat_lost (stat_lost),
      .stat_released (stat_released), .stat_request_sent (stat_request_sent),
      .stat_duplicate (stat_duplicate), .stat_replay_sent (stat_replay_sent),
      .stat_line_checked (stat_line_checked), .stat_line_bad (stat_line_bad),
      .stat_frame_checked (stat_frame_checked), .stat_csi_error (stat_csi_error),
      .stat_evt_dropped (stat_evt_dropped), .stat_ref_beat (stat_ref_beat),
      .stat_ref_packet (stat_ref_packet), .link_words (link_words[copy]),
      .global_words (global_words[copy])
    );
  end

  // Hold reset for the first three edges, far less than its minimum length,
  // from any state of either copy
  logic [1:0] edges = 2'd0;

  always_ff @(posedge clk) begin
    if (edges != 2'd3) begin
      edges <= edges + 2'd1;
    end
  end

  always_comb begin
    if (edges != 2'd3) begin
      assume (rst);
    end
  end

  // Give both copies the same number with each loss, and any number
  // otherwise. The number reaches no other output bit than the LAST_CW
  // field of the number given up, so only that field is compared.
  always_comb begin
    for (int link = 0; link < 2; link++) begin
      if (stat_lost[link]) begin
        assume (stat_lost_seq_0[8*link +: 8] == stat_lost_seq_1[8*link +: 8]);
      end
    end
    if (edges == 2'd3) begin
      for (int link = 0; link < 2; link++) begin
        assert (link_words[0][576*link + 16 +: 8] == link_words[1][576*link + 16 +: 8]);
      end
    end
  end

endmodule
