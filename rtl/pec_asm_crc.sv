// Per-channel payload CRC

module pec_asm_crc (
  input  logic        clk,
  input  logic        ungated_clk,
  input  logic        lane_enable,
  input  logic        rst,
  input  logic        test_en,
  input  logic [31:0] next_data,
  input  logic        token_valid,
  input  logic [2:0]  token_kind,
  input  logic [1:0]  token_channel,
  input  logic [2:0]  token_flags,
  input  logic [15:0] received_crc,
  output logic [2:0]  checked_flags
);

  // Token kinds
  localparam logic [2:0] KIND_PAYLOAD = 3'd0;
  localparam logic [2:0] KIND_LONG    = 3'd1;
  localparam logic [2:0] KIND_FOOTER  = 3'd2;

  logic [15:0] crc [4];
  logic [15:0] data_term_next;
  logic [15:0] data_term;
  logic [15:0] state_term;

  // Split the word step: the CRC is linear, so the data term is formed a cycle
  // ahead and only the state term stays in the loop.
  pec_crc16_word u_data_term (
    .crc_in  (16'h0000),
    .data    (next_data),
    .crc_out (data_term_next)
  );

  always_ff @(posedge clk) begin
    data_term <= data_term_next;
  end

  pec_crc16_word u_state_term (
    .crc_in  (crc[token_channel]),
    .data    (32'h0000_0000),
    .crc_out (state_term)
  );

  // Start at the header, step at each payload word
  logic        step;
  logic [15:0] next_crc;

  assign step = token_valid & (token_kind == KIND_LONG | token_kind == KIND_PAYLOAD);
  assign next_crc = token_kind == KIND_LONG ? 16'hFFFF : state_term ^ data_term;

  for (genvar index = 0; index < 4; index++) begin : gen_channel
    logic        channel_clk;
    logic [15:0] stored;

    pec_clock_gate u_clock_gate (
      .clk     (ungated_clk),
      .enable  (lane_enable & (rst | step & token_channel == 2'(index))),
      .test_en (test_en),
      .gclk    (channel_clk)
    );

    always_ff @(posedge channel_clk) begin
      stored <= next_crc;
    end

    assign crc[index] = stored;
  end

  // Mark a footer that matches
  always_comb begin
    checked_flags = token_flags;
    if (token_kind == KIND_FOOTER) begin
      checked_flags[0] = crc[token_channel] == received_crc;
    end
  end

endmodule
