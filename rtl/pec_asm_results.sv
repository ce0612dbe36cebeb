// Line and frame results

module pec_asm_results (
  input  logic        clk,
  input  logic        ungated_clk,
  input  logic        lane_enable,
  input  logic        rst,
  input  logic        test_en,
  input  logic [1:0]  next_channel,
  input  logic        token_valid,
  input  logic [2:0]  token_kind,
  input  logic [1:0]  token_channel,
  input  logic [2:0]  token_flags,
  input  logic [23:0] token_data,
  input  logic [3:0]  byte_errors,
  output logic        record_valid,
  output logic [55:0] record_data,
  output logic        stat_line_checked,
  output logic        stat_line_bad,
  output logic        stat_frame_checked,
  output logic        stat_csi_error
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

  // Record kinds on the event stream
  localparam logic [2:0] RECORD_LINE   = 3'd1;
  localparam logic [2:0] RECORD_FRAME  = 3'd2;
  localparam logic [2:0] RECORD_LOSS   = 3'd3;
  localparam logic [2:0] RECORD_FORMAT = 3'd4;

  // Channel results
  // A line holds at most 4092 bytes, so 13 bits count its differing bytes and
  // the record's saturation at 0xFFFF is never reached.
  logic [15:0] frame_number [4];
  logic [15:0] line_count [4];
  logic [15:0] bad_count [4];
  logic [15:0] line_number [4];
  logic [9:0]  line_words [4];
  logic [12:0] differing [4];
  logic [3:0]  line_differs;
  logic [3:0]  line_known;
  logic [3:0]  line_compared;

  // Select the token's channel from a one-hot register, decoded a cycle early
  // because the selection fans out to every stored field.
  logic [3:0]  channel_select;
  logic [15:0] current_frame_number;
  logic [15:0] current_line_count;
  logic [15:0] current_bad_count;
  logic [15:0] current_line_number;
  logic [9:0]  current_line_words;
  logic [12:0] current_differing;
  logic        current_differs;
  logic        current_known;
  logic        current_compared;

  always_ff @(posedge clk) begin
    channel_select <= 4'b0001 << next_channel;
  end

  always_comb begin
    current_frame_number = 16'd0;
    current_line_count = 16'd0;
    current_bad_count = 16'd0;
    current_line_number = 16'd0;
    current_line_words = 10'd0;
    current_differing = 13'd0;
    current_differs = 1'b0;
    current_known = 1'b0;
    current_compared = 1'b0;
    for (int index = 0; index < 4; index++) begin
      if (channel_select[index]) begin
        current_frame_number = current_frame_number | frame_number[index];
        current_line_count = current_line_count | line_count[index];
        current_bad_count = current_bad_count | bad_count[index];
        current_line_number = current_line_number | line_number[index];
        current_line_words = current_line_words | line_words[index];
        current_differing = current_differing | differing[index];
        current_differs = current_differs | line_differs[index];
        current_known = current_known | line_known[index];
        current_compared = current_compared | line_compared[index];
      end
    end
  end

  logic        take_long;
  logic        take_payload;
  logic        take_footer;
  logic        take_frame_start;
  logic        take_frame_end;
  logic        take_line_start;
  logic        take_format;
  logic        take_loss;
  logic [2:0]  error_count;
  logic        crc_error;
  logic        line_bad;

  assign take_payload = token_valid & token_kind == KIND_PAYLOAD;
  assign take_long = token_valid & token_kind == KIND_LONG;
  assign take_footer = token_valid & token_kind == KIND_FOOTER;
  assign take_frame_start = token_valid & token_kind == KIND_FRAME_START;
  assign take_frame_end = token_valid & token_kind == KIND_FRAME_END;
  assign take_line_start = token_valid & token_kind == KIND_LINE_START;
  assign take_format = token_valid & token_kind == KIND_FORMAT;
  assign take_loss = token_valid & token_kind == KIND_LOSS;

  // Count differing bytes of the word
  assign error_count = 3'(byte_errors[0]) + 3'(byte_errors[1]) + 3'(byte_errors[2]) + 3'(byte_errors[3]);

  // Keep a flag of any differing byte, so that a footer need not test the count
  assign crc_error = ~token_flags[0];
  assign line_bad = crc_error | current_differs;

  // Work out the channel's next results
  logic        write_channel;
  logic [15:0] next_frame_number;
  logic [15:0] next_line_count;
  logic [15:0] next_bad_count;
  logic [15:0] next_line_number;
  logic [9:0]  next_line_words;
  logic        next_known;
  logic        next_compared;
  logic [12:0] next_differing;
  logic        next_differs;

  assign write_channel = take_frame_start | take_footer | take_line_start | take_long | take_payload;

  // Open a frame and count its lines
  always_comb begin
    next_frame_number = current_frame_number;
    next_line_count = current_line_count;
    next_bad_count = current_bad_count;
    if (take_frame_start) begin
      next_frame_number = token_data[23:8];
      next_line_count = 16'd0;
      next_bad_count = 16'd0;
    end else if (take_footer) begin
      next_line_count = current_line_count + 16'd1;
      next_bad_count = current_bad_count + 16'(line_bad);
    end
  end

  // Keep the line's number, length and compare state
  assign next_line_number = take_line_start ? token_data[23:8] : current_line_number;
  assign next_line_words = take_long ? token_data[19:10] : current_line_words;
  assign next_known = take_long ? token_flags[0] : current_known;
  assign next_compared = take_long ? token_flags[1] : current_compared;

  // Add up the line's differing bytes
  always_comb begin
    next_differing = current_differing;
    next_differs = current_differs;
    if (take_long) begin
      next_differing = 13'd0;
      next_differs = 1'b0;
    end else if (take_payload) begin
      next_differing = current_differing + 13'(error_count);
      next_differs = current_differs | byte_errors != 4'b0000;
    end
  end

  // Store them behind the channel's clock gate
  for (genvar index = 0; index < 4; index++) begin : gen_channel
    logic        channel_clk;
    logic [15:0] stored_frame_number;
    logic [15:0] stored_line_count;
    logic [15:0] stored_bad_count;
    logic [15:0] stored_line_number;
    logic [9:0]  stored_line_words;
    logic        stored_known;
    logic        stored_compared;
    logic [12:0] stored_differing;
    logic        stored_differs;

    pec_clock_gate u_clock_gate (
      .clk     (ungated_clk),
      .enable  (lane_enable & (rst | write_channel & channel_select[index])),
      .test_en (test_en),
      .gclk    (channel_clk)
    );

    always_ff @(posedge channel_clk) begin
      if (rst) begin
        stored_frame_number <= 16'd0;
        stored_line_count <= 16'd0;
        stored_bad_count <= 16'd0;
      end else begin
        stored_frame_number <= next_frame_number;
        stored_line_count <= next_line_count;
        stored_bad_count <= next_bad_count;
      end
    end

    always_ff @(posedge channel_clk) begin
      stored_line_number <= next_line_number;
      stored_line_words <= next_line_words;
      stored_known <= next_known;
      stored_compared <= next_compared;
      stored_differing <= next_differing;
      stored_differs <= next_differs;
    end

    assign frame_number[index] = stored_frame_number;
    assign line_count[index] = stored_line_count;
    assign bad_count[index] = stored_bad_count;
    assign line_number[index] = stored_line_number;
    assign line_words[index] = stored_line_words;
    assign line_known[index] = stored_known;
    assign line_compared[index] = stored_compared;
    assign differing[index] = stored_differing;
    assign line_differs[index] = stored_differs;
  end

  // Build the record
  logic [2:0]  kind;
  logic [2:0]  flags;
  logic [15:0] field_a;
  logic [15:0] field_b;
  logic [15:0] field_c;

  always_comb begin
    kind = RECORD_LOSS;
    flags = 3'b000;
    field_a = {8'd0, token_data[7:0]};
    field_b = 16'd0;
    field_c = 16'd0;
    if (take_footer) begin
      kind = RECORD_LINE;
      flags = {1'b0, ~current_compared, crc_error};
      field_a = current_known ? current_line_number : 16'd0;
      field_b = {4'd0, current_line_words, 2'b00};
      field_c = {3'd0, current_differing};
    end else if (take_frame_end) begin
      kind = RECORD_FRAME;
      field_a = current_frame_number;
      field_b = current_bad_count;
      field_c = current_line_count;
    end else if (take_format) begin
      kind = RECORD_FORMAT;
      flags = token_flags;
      field_a = token_data[23:8];
      field_b = {8'd0, token_data[7:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      record_valid <= 1'b0;
      stat_line_checked <= 1'b0;
      stat_line_bad <= 1'b0;
      stat_frame_checked <= 1'b0;
      stat_csi_error <= 1'b0;
    end else begin
      record_valid <= take_footer | take_frame_end | take_format | take_loss;
      stat_line_checked <= take_footer;
      stat_line_bad <= take_footer & line_bad;
      stat_frame_checked <= take_frame_end;
      stat_csi_error <= take_format;
    end
  end

  always_ff @(posedge clk) begin
    record_data <= {kind, token_channel, flags, field_a, field_b, field_c};
  end

endmodule
