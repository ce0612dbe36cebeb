// Per-channel parsing contexts

module pec_asm_context (
  input  logic        clk,
  input  logic        ungated_clk,
  input  logic        lane_enable,
  input  logic        rst,
  input  logic        test_en,
  input  logic        cfg_check_enable,
  input  logic [9:0]  cfg_ref_base,
  input  logic        decode_valid,
  input  logic        decode_first,
  input  logic        decode_last,
  input  logic        decode_lost,
  input  logic [7:0]  decode_lost_seq,
  input  logic [31:0] decode_data,
  input  logic        decode_padding,
  input  logic        decode_long,
  input  logic        decode_ecc_error,
  input  logic        decode_count_error,
  input  logic [9:0]  decode_line_offset,
  output logic        token_valid,
  output logic [2:0]  token_kind,
  output logic [1:0]  token_channel,
  output logic [2:0]  token_flags,
  output logic [31:0] token_data,
  output logic        request_valid,
  output logic [9:0]  request_beat,
  output logic [1:0]  request_word,
  output logic [1:0]  request_length
);

  // Token kinds
  localparam logic [2:0] KIND_PAYLOAD     = 3'd0;
  localparam logic [2:0] KIND_LONG        = 3'd1;
  localparam logic [2:0] KIND_FOOTER      = 3'd2;
  localparam logic [2:0] KIND_FRAME_START = 3'd3;
  localparam logic [2:0] KIND_FRAME_END   = 3'd4;
  localparam logic [2:0] KIND_LINE_START  = 3'd5;
  localparam logic [2:0] KIND_FORMAT      = 3'd6;
  localparam logic [2:0] KIND_LOSS        = 3'd7;

  // Place within a channel's packet
  localparam logic [1:0] PHASE_HEADER  = 2'd0;
  localparam logic [1:0] PHASE_PAYLOAD = 2'd1;
  localparam logic [1:0] PHASE_FOOTER  = 2'd2;

  // Channel contexts
  logic [3:0]  place;
  logic [1:0]  phase [4];
  logic [9:0]  remaining [4];
  logic [3:0]  line_valid;
  logic [9:0]  line_base [4];
  logic [3:0]  compare;
  logic [11:0] address [4];

  // Link packet state
  logic [1:0] channel;
  logic [7:0] offset;
  logic [5:0] word_index;
  logic       padding;
  logic [1:0] run_count;

  // Classify the word for the current channel
  logic       payload_word;
  logic       at_offset;
  logic       header_due;
  logic       active;
  logic [5:0] data_type;
  logic       channel_error;
  logic       format_error;
  logic       last_word;
  logic       run_end;

  assign payload_word = decode_valid & ~decode_first & ~padding;
  assign at_offset = offset == {2'b00, word_index};
  assign header_due = place[channel] ? phase[channel] == PHASE_HEADER : at_offset;
  assign active = payload_word & (place[channel] | at_offset);
  assign data_type = decode_data[5:0];
  assign channel_error = decode_data[7:6] != channel;
  assign format_error = decode_ecc_error | decode_count_error | channel_error;
  assign last_word = remaining[channel] == 10'd1;
  assign run_end = address[channel][1:0] == 2'd3 | last_word | decode_last;

  logic take_header;
  logic take_padding;
  logic take_format;
  logic take_packet;
  logic take_long;
  logic take_frame_start;
  logic take_frame_end;
  logic take_line_start;
  logic take_payload;
  logic take_footer;
  logic take_compare;

  assign take_header = active & header_due;
  assign take_padding = take_header & decode_padding;
  assign take_format = take_header & ~decode_padding & format_error;
  assign take_packet = take_header & ~decode_padding & ~format_error;
  assign take_long = take_packet & decode_long;
  assign take_frame_start = take_packet & ~decode_long & data_type == 6'h00;
  assign take_frame_end = take_packet & ~decode_long & data_type == 6'h01;
  assign take_line_start = take_packet & ~decode_long & data_type == 6'h02;
  assign take_payload = active & ~header_due & phase[channel] == PHASE_PAYLOAD;
  assign take_footer = active & ~header_due & phase[channel] == PHASE_FOOTER;
  assign take_compare = take_payload & compare[channel];

  // Follow the link packet
  always_ff @(posedge clk) begin
    if (rst) begin
      channel <= 2'd0;
      padding <= 1'b0;
    end else if (decode_valid & decode_first) begin
      channel <= decode_data[9:8];
      padding <= 1'b0;
    end else if (take_padding) begin
      padding <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (decode_valid & decode_first) begin
      offset <= decode_data[23:16];
      word_index <= 6'd0;
    end else if (decode_valid) begin
      word_index <= word_index + 6'd1;
    end
  end

  // Drop place and line number on a loss, in every channel
  always_ff @(posedge clk) begin
    if (rst | decode_lost) begin
      place <= 4'b0000;
      line_valid <= 4'b0000;
    end else begin
      if (take_header) begin
        place[channel] <= ~take_format;
      end
      if (take_long | take_frame_start) begin
        line_valid[channel] <= 1'b0;
      end else if (take_line_start) begin
        line_valid[channel] <= 1'b1;
      end
    end
  end

  // Work out the channel's next context
  logic        write_context;
  logic [1:0]  next_phase;
  logic [9:0]  next_remaining;
  logic [9:0]  next_line_base;
  logic        next_compare;
  logic [11:0] next_address;

  assign write_context = take_header | take_payload | take_footer;

  always_comb begin
    next_phase = phase[channel];
    if (take_long) begin
      next_phase = PHASE_PAYLOAD;
    end else if (take_header | take_footer) begin
      next_phase = PHASE_HEADER;
    end else if (take_payload & last_word) begin
      next_phase = PHASE_FOOTER;
    end
  end

  always_comb begin
    next_remaining = remaining[channel];
    if (take_long) begin
      next_remaining = decode_data[19:10];
    end else if (take_payload) begin
      next_remaining = remaining[channel] - 10'd1;
    end
  end

  // Point the compare at the line's first reference beat
  assign next_line_base = take_line_start ? cfg_ref_base + decode_line_offset : line_base[channel];

  always_comb begin
    next_compare = compare[channel];
    next_address = address[channel];
    if (take_long) begin
      next_compare = line_valid[channel] & cfg_check_enable;
      next_address = {line_base[channel], 2'b00};
    end else if (take_compare) begin
      next_address = address[channel] + 12'd1;
    end
  end

  // Store it behind the channel's clock gate
  for (genvar index = 0; index < 4; index++) begin : gen_channel
    logic        channel_clk;
    logic [1:0]  stored_phase;
    logic [9:0]  stored_remaining;
    logic [9:0]  stored_line_base;
    logic        stored_compare;
    logic [11:0] stored_address;

    pec_clock_gate u_clock_gate (
      .clk     (ungated_clk),
      .enable  (lane_enable & (rst | write_context & channel == 2'(index))),
      .test_en (test_en),
      .gclk    (channel_clk)
    );

    always_ff @(posedge channel_clk) begin
      stored_phase <= next_phase;
      stored_remaining <= next_remaining;
      stored_line_base <= next_line_base;
      stored_compare <= next_compare;
      stored_address <= next_address;
    end

    assign phase[index] = stored_phase;
    assign remaining[index] = stored_remaining;
    assign line_base[index] = stored_line_base;
    assign compare[index] = stored_compare;
    assign address[index] = stored_address;
  end

  // Count the words of a run on one beat
  always_ff @(posedge clk) begin
    if (rst) begin
      run_count <= 2'd0;
    end else if (take_compare) begin
      run_count <= run_end ? 2'd0 : run_count + 2'd1;
    end
  end

  // Name the token
  logic [2:0] kind;

  always_comb begin
    if (decode_lost) begin
      kind = KIND_LOSS;
    end else if (take_format) begin
      kind = KIND_FORMAT;
    end else if (take_long) begin
      kind = KIND_LONG;
    end else if (take_frame_start) begin
      kind = KIND_FRAME_START;
    end else if (take_frame_end) begin
      kind = KIND_FRAME_END;
    end else if (take_line_start) begin
      kind = KIND_LINE_START;
    end else if (take_footer) begin
      kind = KIND_FOOTER;
    end else begin
      kind = KIND_PAYLOAD;
    end
  end

  // Register the token and the read request
  always_ff @(posedge clk) begin
    if (rst) begin
      token_valid <= 1'b0;
      request_valid <= 1'b0;
    end else begin
      token_valid <= decode_lost | take_format | take_long | take_frame_start | take_frame_end | take_line_start | take_payload | take_footer;
      request_valid <= take_compare & run_end;
    end
  end

  always_ff @(posedge clk) begin
    token_kind <= kind;
    token_channel <= decode_lost ? 2'd0 : channel;
    token_data <= decode_lost ? {24'd0, decode_lost_seq} : decode_data;
    request_beat <= address[channel][11:2];
    request_word <= address[channel][1:0];
    request_length <= run_count;
    if (take_format) begin
      token_flags <= {channel_error, decode_count_error, decode_ecc_error};
    end else begin
      token_flags <= {1'b0, line_valid[channel] & cfg_check_enable, line_valid[channel]};
    end
  end

endmodule
