// Pickering-PEC top level

module pickering_pec #(
  parameter int LINKS = 2,
  parameter int SCAN_CHAINS = 17
) (
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   apb_clk,
  input  logic                   apb_rst_n,

  output logic [32*LINKS-1:0]    phy_dl_tx_data,
  output logic [LINKS-1:0]       phy_dl_tx_start,
  input  logic [32*LINKS-1:0]    phy_dl_rx_data,
  input  logic [LINKS-1:0]       phy_dl_rx_start,
  input  logic [LINKS-1:0]       phy_dl_rx_valid,
  output logic [32*LINKS-1:0]    phy_ul_tx_data,
  output logic [LINKS-1:0]       phy_ul_tx_valid,
  input  logic [32*LINKS-1:0]    phy_ul_rx_data,
  input  logic [LINKS-1:0]       phy_ul_rx_valid,

  input  logic [127:0]           ref_tdata,
  input  logic                   ref_tvalid,
  input  logic                   ref_tlast,
  output logic                   ref_tready,

  output logic [63:0]            evt_tdata,
  output logic                   evt_tvalid,
  output logic                   evt_tlast,
  input  logic                   evt_tready,

  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  input  logic [3:0]             apb_pstrb,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,

  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Reset synchronizers, one per domain and one per crossing
  logic core_rst_n_sync;
  logic apb_rst_n_sync;
  logic core_rst_n_in_apb;
  logic apb_rst_n_in_core;

  pec_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n_sync)
  );

  pec_reset_sync u_apb_reset_sync (
    .clk       (apb_clk),
    .rst_n_in  (apb_rst_n),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n_sync)
  );

  pec_reset_sync u_core_reset_to_apb (
    .clk       (apb_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n_in_apb)
  );

  pec_reset_sync u_apb_reset_to_core (
    .clk       (core_clk),
    .rst_n_in  (apb_rst_n),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n_in_core)
  );

  logic core_rst;
  assign core_rst = ~core_rst_n_sync;

  // Configuration and statistics between the register block and the links
  logic                  core_ready;
  logic [LINKS-1:0]      link_quiet;
  logic [LINKS-1:0]      cfg_gen_enable;
  logic [LINKS-1:0]      cfg_check_enable;
  logic [4*LINKS-1:0]    cfg_vc_mask;
  logic [6*LINKS-1:0]    cfg_data_type;
  logic [12*LINKS-1:0]   cfg_line_bytes;
  logic [12*LINKS-1:0]   cfg_lines;
  logic [8*LINKS-1:0]    cfg_seed;
  logic [8*LINKS-1:0]    cfg_line_step;
  logic [8*LINKS-1:0]    cfg_ul_gap;
  logic [4*LINKS-1:0]    cfg_retry_limit;
  logic [16*LINKS-1:0]   cfg_timeout;
  logic [10*LINKS-1:0]   cfg_ref_base;
  logic [4*LINKS-1:0]    cfg_stride_log2;
  logic [4*LINKS-1:0]    cfg_lines_log2;

  logic [LINKS-1:0]      stat_cw_received;
  logic [LINKS-1:0]      stat_framing_error;
  logic [8*LINKS-1:0]    stat_latency;
  logic [LINKS-1:0]      stat_latency_valid;
  logic [LINKS-1:0]      stat_replay_sent;
  logic [LINKS-1:0]      stat_released;
  logic [LINKS-1:0]      stat_request_sent;
  logic [LINKS-1:0]      stat_duplicate;
  logic [LINKS-1:0]      stat_line_checked;
  logic [LINKS-1:0]      stat_line_bad;
  logic [LINKS-1:0]      stat_frame_checked;
  logic [LINKS-1:0]      stat_csi_error;
  logic                  stat_evt_dropped;
  logic                  stat_ref_beat;
  logic                  stat_ref_packet;

  // Decoded codewords and their status
  logic [LINKS-1:0]      dec_valid;
  logic [32*LINKS-1:0]   dec_data;
  logic [LINKS-1:0]      dec_first;
  logic [LINKS-1:0]      dec_last;
  logic [4*LINKS-1:0]    dec_corrected;
  logic [LINKS-1:0]      dec_uncorrectable;

  // Released packets from the trackers to the reassembler
  logic [LINKS-1:0]      rel_valid;
  logic [32*LINKS-1:0]   rel_data;
  logic [LINKS-1:0]      rel_first;
  logic [LINKS-1:0]      rel_last;
  logic [LINKS-1:0]      rel_lost;
  logic [8*LINKS-1:0]    rel_lost_seq;

  // Per-codeword reports beside the reorder buffers
  logic [LINKS-1:0]      rpt_valid;
  logic [LINKS-1:0]      rpt_good;
  logic [LINKS-1:0]      rpt_header_ok;
  logic [8*LINKS-1:0]    rpt_seq;
  logic [2*LINKS-1:0]    rpt_vc;
  logic [2*LINKS-1:0]    rpt_type;
  logic [LINKS-1:0]      rpt_lost_valid;
  logic [8*LINKS-1:0]    rpt_lost_seq;

  logic [LINKS-1:0]      ul_tx_valid;
  logic                  ref_ready;
  logic                  evt_valid;

  for (genvar n = 0; n < LINKS; n++) begin : u_link
    pec_generator u_generator (
      .clk            (core_clk),
      .rst            (core_rst),
      .test_en        (scan_en),
      .ready          (core_ready),
      .quiet          (link_quiet[n]),
      .cfg_enable     (cfg_gen_enable[n]),
      .cfg_vc_mask    (cfg_vc_mask[4*n +: 4]),
      .cfg_data_type  (cfg_data_type[6*n +: 6]),
      .cfg_line_bytes (cfg_line_bytes[12*n +: 12]),
      .cfg_lines      (cfg_lines[12*n +: 12]),
      .cfg_seed       (cfg_seed[8*n +: 8]),
      .cfg_line_step  (cfg_line_step[8*n +: 8]),
      .ul_rx_data     (phy_ul_rx_data[32*n +: 32]),
      .ul_rx_valid    (phy_ul_rx_valid[n]),
      .dl_tx_data     (phy_dl_tx_data[32*n +: 32]),
      .dl_tx_start    (phy_dl_tx_start[n]),
      .stat_replay    (stat_replay_sent[n])
    );

    pec_decoder u_decoder (
      .clk                 (core_clk),
      .rst                 (core_rst),
      .test_en             (scan_en),
      .rx_data             (phy_dl_rx_data[32*n +: 32]),
      .rx_start            (phy_dl_rx_start[n]),
      .rx_valid            (phy_dl_rx_valid[n]),
      .out_valid           (dec_valid[n]),
      .out_data            (dec_data[32*n +: 32]),
      .out_first           (dec_first[n]),
      .out_last            (dec_last[n]),
      .out_corrected       (dec_corrected[4*n +: 4]),
      .out_uncorrectable   (dec_uncorrectable[n]),
      .stat_received       (stat_cw_received[n]),
      .stat_framing_error  (stat_framing_error[n]),
      .stat_latency        (stat_latency[8*n +: 8]),
      .stat_latency_valid  (stat_latency_valid[n])
    );

    pec_tracker u_tracker (
      .clk                  (core_clk),
      .rst                  (core_rst),
      .test_en              (scan_en),
      .ready                (core_ready),
      .quiet                (link_quiet[n]),
      .cfg_ul_gap           (cfg_ul_gap[8*n +: 8]),
      .cfg_timeout          (cfg_timeout[16*n +: 16]),
      .cfg_retry_limit      (cfg_retry_limit[4*n +: 4]),
      .in_valid             (dec_valid[n]),
      .in_data              (dec_data[32*n +: 32]),
      .in_first             (dec_first[n]),
      .in_last              (dec_last[n]),
      .in_corrected         (dec_corrected[4*n +: 4]),
      .in_uncorrectable     (dec_uncorrectable[n]),
      .ul_tx_data           (phy_ul_tx_data[32*n +: 32]),
      .ul_tx_valid          (ul_tx_valid[n]),
      .rel_valid            (rel_valid[n]),
      .rel_data             (rel_data[32*n +: 32]),
      .rel_first            (rel_first[n]),
      .rel_last             (rel_last[n]),
      .rel_lost             (rel_lost[n]),
      .rel_lost_seq         (rel_lost_seq[8*n +: 8]),
      .rpt_valid            (rpt_valid[n]),
      .rpt_good             (rpt_good[n]),
      .rpt_header_ok        (rpt_header_ok[n]),
      .rpt_seq              (rpt_seq[8*n +: 8]),
      .rpt_vc               (rpt_vc[2*n +: 2]),
      .rpt_type             (rpt_type[2*n +: 2]),
      .rpt_lost_valid       (rpt_lost_valid[n]),
      .rpt_lost_seq         (rpt_lost_seq[8*n +: 8]),
      .stat_released        (stat_released[n]),
      .stat_request_sent    (stat_request_sent[n]),
      .stat_duplicate       (stat_duplicate[n])
    );
  end

  pec_reassembler #(
    .LINKS (LINKS)
  ) u_reassembler (
    .clk                (core_clk),
    .rst                (core_rst),
    .test_en            (scan_en),
    .ready              (core_ready),
    .cfg_check_enable   (cfg_check_enable),
    .cfg_ref_base       (cfg_ref_base),
    .cfg_stride_log2    (cfg_stride_log2),
    .cfg_lines_log2     (cfg_lines_log2),
    .in_valid           (rel_valid),
    .in_data            (rel_data),
    .in_first           (rel_first),
    .in_last            (rel_last),
    .in_lost            (rel_lost),
    .in_lost_seq        (rel_lost_seq),
    .ref_tdata          (ref_tdata),
    .ref_tvalid         (ref_tvalid & core_rst_n),
    .ref_tlast          (ref_tlast),
    .ref_tready         (ref_ready),
    .evt_tdata          (evt_tdata),
    .evt_tvalid         (evt_valid),
    .evt_tlast          (evt_tlast),
    .evt_tready         (evt_tready & core_rst_n),
    .stat_line_checked  (stat_line_checked),
    .stat_line_bad      (stat_line_bad),
    .stat_frame_checked (stat_frame_checked),
    .stat_csi_error     (stat_csi_error),
    .stat_evt_dropped   (stat_evt_dropped),
    .stat_ref_beat      (stat_ref_beat),
    .stat_ref_packet    (stat_ref_packet)
  );

  pec_regs #(
    .LINKS (LINKS)
  ) u_regs (
    .apb_clk                (apb_clk),
    .apb_rst_n              (apb_rst_n_sync),
    .core_rst_n_in_apb      (core_rst_n_in_apb),
    .apb_psel               (apb_psel),
    .apb_penable            (apb_penable),
    .apb_pwrite             (apb_pwrite),
    .apb_paddr              (apb_paddr),
    .apb_pwdata             (apb_pwdata),
    .apb_pstrb              (apb_pstrb),
    .apb_prdata             (apb_prdata),
    .apb_pready             (apb_pready),
    .apb_pslverr            (apb_pslverr),
    .core_clk               (core_clk),
    .core_rst_n             (core_rst_n_sync),
    .apb_rst_n_in_core      (apb_rst_n_in_core),
    .test_en                (scan_en),
    .core_ready             (core_ready),
    .link_quiet             (link_quiet),
    .cfg_gen_enable         (cfg_gen_enable),
    .cfg_check_enable       (cfg_check_enable),
    .cfg_vc_mask            (cfg_vc_mask),
    .cfg_data_type          (cfg_data_type),
    .cfg_line_bytes         (cfg_line_bytes),
    .cfg_lines              (cfg_lines),
    .cfg_seed               (cfg_seed),
    .cfg_line_step          (cfg_line_step),
    .cfg_ul_gap             (cfg_ul_gap),
    .cfg_retry_limit        (cfg_retry_limit),
    .cfg_timeout            (cfg_timeout),
    .cfg_ref_base           (cfg_ref_base),
    .cfg_stride_log2        (cfg_stride_log2),
    .cfg_lines_log2         (cfg_lines_log2),
    .stat_cw_received       (stat_cw_received),
    .stat_framing_error     (stat_framing_error),
    .stat_latency           (stat_latency),
    .stat_latency_valid     (stat_latency_valid),
    .stat_dec_last          (dec_last),
    .stat_dec_corrected     (dec_corrected),
    .stat_dec_uncorrectable (dec_uncorrectable),
    .stat_rpt_valid         (rpt_valid),
    .stat_rpt_good          (rpt_good),
    .stat_rpt_header_ok     (rpt_header_ok),
    .stat_rpt_type          (rpt_type),
    .stat_rpt_seq           (rpt_seq),
    .stat_rpt_vc            (rpt_vc),
    .stat_lost_seq          (rpt_lost_seq),
    .stat_lost              (rpt_lost_valid),
    .stat_released          (stat_released),
    .stat_request_sent      (stat_request_sent),
    .stat_duplicate         (stat_duplicate),
    .stat_replay_sent       (stat_replay_sent),
    .stat_line_checked      (stat_line_checked),
    .stat_line_bad          (stat_line_bad),
    .stat_frame_checked     (stat_frame_checked),
    .stat_csi_error         (stat_csi_error),
    .stat_evt_dropped       (stat_evt_dropped),
    .stat_ref_beat          (stat_ref_beat),
    .stat_ref_packet        (stat_ref_packet)
  );

  // Handshake outputs drop as soon as the core reset is asserted
  // A beat must never be taken on the first edge of a reset, so these are
  // gated by the raw asynchronous reset rather than its synchronized copy.
  assign ref_tready      = ref_ready & core_rst_n;
  assign evt_tvalid      = evt_valid & core_rst_n;
  assign phy_ul_tx_valid = ul_tx_valid & {LINKS{core_rst_n}};

  // Scan chains are stitched in the layout, by the placement step
  assign scan_out = '0;

endmodule
