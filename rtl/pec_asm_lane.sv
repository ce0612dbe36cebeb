// Reassembly lane of one link

module pec_asm_lane #(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,
  input  logic [1:0]   slot,
  input  logic         cfg_check_enable,
  input  logic [9:0]   cfg_ref_base,
  input  logic [3:0]   cfg_stride_log2,
  input  logic [3:0]   cfg_lines_log2,
  input  logic         in_valid,
  input  logic [31:0]  in_data,
  input  logic         in_first,
  input  logic         in_last,
  input  logic         in_lost,
  input  logic [7:0]   in_lost_seq,
  output logic         read_valid,
  output logic [7:0]   read_row,
  input  logic [127:0] read_data,
  output logic         record_valid,
  output logic [55:0]  record_data,
  output logic         stat_line_checked,
  output logic         stat_line_bad,
  output logic         stat_frame_checked,
  output logic         stat_csi_error
);

  // Cycles that the lane runs on after its last input, enough for a word to
  // pass every stage and its record to leave
  localparam logic [4:0] IDLE_CYCLES = 5'd16;

  // Input register at the block edge
  logic        input_valid;
  logic [31:0] input_data;
  logic        input_first;
  logic        input_last;
  logic        input_lost;
  logic [7:0]  input_lost_seq;
  logic [4:0]  idle_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
      input_lost <= 1'b0;
    end else begin
      input_valid <= in_valid;
      input_lost <= in_lost;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= in_data;
    input_first <= in_first;
    input_last <= in_last;
    input_lost_seq <= in_lost_seq;
  end

  // Stop the lane clock once it has been idle for a while
  always_ff @(posedge clk) begin
    if (rst) begin
      idle_count <= 5'd0;
    end else if (input_valid | input_lost) begin
      idle_count <= IDLE_CYCLES;
    end else if (idle_count != 5'd0) begin
      idle_count <= idle_count - 5'd1;
    end
  end

  // Gate the lane, and each channel's store from the ungated clock
  // A channel gate behind the lane gate clocked its registers two gate delays
  // after the tree, which put the event port's registers past the port skew
  // limit.
  logic lane_clk;
  logic lane_enable;

  assign lane_enable = rst | input_valid | input_lost | idle_count != 5'd0;

  pec_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (lane_enable),
    .test_en (test_en),
    .gclk    (lane_clk)
  );

  // Header fields ahead of the contexts
  logic        decode_valid;
  logic [31:0] decode_data;
  logic        decode_first;
  logic        decode_last;
  logic        decode_lost;
  logic [7:0]  decode_lost_seq;
  logic        decode_padding;
  logic        decode_long;
  logic        decode_ecc_error;
  logic        decode_count_error;
  logic [9:0]  decode_line_offset;
  logic [7:0]  ecc;
  logic [15:0] word_count;
  logic [9:0]  line_mask;

  pec_csi_ecc u_ecc (
    .data (input_data[23:0]),
    .ecc  (ecc)
  );

  assign word_count = input_data[23:8];
  assign line_mask = ~(10'h3FF << cfg_lines_log2);

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      decode_valid <= 1'b0;
      decode_lost <= 1'b0;
    end else begin
      decode_valid <= input_valid;
      decode_lost <= input_lost;
    end
  end

  // Decode every word as a CSI-2 header and its line number as a line start
  // The contexts decide later what the word is.
  always_ff @(posedge lane_clk) begin
    decode_data <= input_data;
    decode_first <= input_first;
    decode_last <= input_last;
    decode_lost_seq <= input_lost_seq;
    decode_padding <= input_data[7:0] == 8'hFF;
    decode_long <= input_data[5:4] != 2'b00;
    decode_ecc_error <= input_data[31:24] != ecc;
    decode_count_error <= input_data[5:4] != 2'b00 & (word_count == 16'd0 | word_count > 16'd4092 | word_count[1:0] != 2'b00);
    decode_line_offset <= (input_data[17:8] & line_mask) << cfg_stride_log2;
  end

  // Token pipeline, one position per cycle after the contexts
  // Payload words keep all four bytes up to the last compare position, and the
  // other tokens need only their low three bytes at the result stage.
  logic              parsed_valid;
  logic [2:0]        parsed_kind;
  logic [1:0]        parsed_channel;
  logic [2:0]        parsed_flags;
  logic [31:0]       parsed_data;
  logic [11:1]       token_valid;
  logic [11:1][2:0]  token_kind;
  logic [11:1][1:0]  token_channel;
  logic [11:1][2:0]  token_flags;
  logic [10:1][31:0] token_data;
  logic [23:0]       result_data;
  logic              request_valid;
  logic [9:0]        request_beat;
  logic [1:0]        request_word;
  logic [1:0]        request_length;
  logic [2:0]        checked_flags;

  pec_asm_context u_context (
    .clk                (lane_clk),
    .ungated_clk        (clk),
    .lane_enable        (lane_enable),
    .rst                (rst),
    .test_en            (test_en),
    .cfg_check_enable   (cfg_check_enable),
    .cfg_ref_base       (cfg_ref_base),
    .decode_valid       (decode_valid),
    .decode_first       (decode_first),
    .decode_last        (decode_last),
    .decode_lost        (decode_lost),
    .decode_lost_seq    (decode_lost_seq),
    .decode_data        (decode_data),
    .decode_padding     (decode_padding),
    .decode_long        (decode_long),
    .decode_ecc_error   (decode_ecc_error),
    .decode_count_error (decode_count_error),
    .decode_line_offset (decode_line_offset),
    .token_valid        (parsed_valid),
    .token_kind         (parsed_kind),
    .token_channel      (parsed_channel),
    .token_flags        (parsed_flags),
    .token_data         (parsed_data),
    .request_valid      (request_valid),
    .request_beat       (request_beat),
    .request_word       (request_word),
    .request_length     (request_length)
  );

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      token_valid <= '0;
    end else begin
      token_valid <= {token_valid[10:1], parsed_valid};
    end
  end

  always_ff @(posedge lane_clk) begin
    token_kind <= {token_kind[10:1], parsed_kind};
    token_channel <= {token_channel[10:1], parsed_channel};
    token_data <= {token_data[9:1], parsed_data};
    result_data <= token_data[10][23:0];
  end

  // Replace the footer's flags by its CRC result on the way
  always_ff @(posedge lane_clk) begin
    token_flags <= {token_flags[10:2], checked_flags, parsed_flags};
  end

  pec_asm_crc u_crc (
    .clk           (lane_clk),
    .ungated_clk   (clk),
    .lane_enable   (lane_enable),
    .rst           (rst),
    .test_en       (test_en),
    .next_data     (parsed_data),
    .token_valid   (token_valid[1]),
    .token_kind    (token_kind[1]),
    .token_channel (token_channel[1]),
    .token_flags   (token_flags[1]),
    .received_crc  (token_data[1][15:0]),
    .checked_flags (checked_flags)
  );

  // Compare payload words with the reference
  logic [3:0] byte_errors;

  pec_asm_compare #(
    .LANE (LANE)
  ) u_compare (
    .clk            (lane_clk),
    .rst            (rst),
    .slot           (slot),
    .request_valid  (request_valid),
    .request_beat   (request_beat),
    .request_word   (request_word),
    .request_length (request_length),
    .word_data      (token_data[10:2]),
    .read_valid     (read_valid),
    .read_row       (read_row),
    .read_data      (read_data),
    .byte_errors    (byte_errors)
  );

  // Give line, frame, loss and format records
  pec_asm_results u_results (
    .clk                (lane_clk),
    .ungated_clk        (clk),
    .lane_enable        (lane_enable),
    .rst                (rst),
    .test_en            (test_en),
    .next_channel       (token_channel[10]),
    .token_valid        (token_valid[11]),
    .token_kind         (token_kind[11]),
    .token_channel      (token_channel[11]),
    .token_flags        (token_flags[11]),
    .token_data         (result_data),
    .byte_errors        (byte_errors),
    .record_valid       (record_valid),
    .record_data        (record_data),
    .stat_line_checked  (stat_line_checked),
    .stat_line_bad      (stat_line_bad),
    .stat_frame_checked (stat_frame_checked),
    .stat_csi_error     (stat_csi_error)
  );

endmodule
