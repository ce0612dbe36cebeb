// Miter of mutant 105 against the reorder table

module mutant_105_miter (
  input logic       clk,
  input logic       rst,
  input logic       allocate,
  input logic       status_valid,
  input logic       status_good,
  input logic [4:0] status_slot,
  input logic       header_ok,
  input logic [7:0] header_seq,
  input logic       header_data,
  input logic       release_idle,
  input logic       release_done,
  input logic [4:0] release_done_slot,
  input logic       give_up_request
);

  logic [4:0]  free_slot [2];
  logic        release_start [2];
  logic [4:0]  release_slot [2];
  logic        give_up [2];
  logic [7:0]  next_seq [2];
  logic [4:0]  span [2];
  logic [15:0] held [2];
  logic        next_missing [2];
  logic        stat_duplicate [2];
  logic        stat_released [2];
  logic        lost_valid [2];
  logic [7:0]  lost_seq [2];

  pec_trk_table original (
    .clk (clk), .rst (rst), .allocate (allocate), .free_slot (free_slot[0]),
    .status_valid (status_valid), .status_good (status_good), .status_slot (status_slot),
    .header_ok (header_ok), .header_seq (header_seq), .header_data (header_data),
    .release_idle (release_idle), .release_start (release_start[0]), .release_slot (release_slot[0]),
    .give_up (give_up[0]), .release_done (release_done), .release_done_slot (release_done_slot),
    .give_up_request (give_up_request), .next_seq (next_seq[0]), .span (span[0]), .held (held[0]),
    .next_missing (next_missing[0]), .stat_duplicate (stat_duplicate[0]),
    .stat_released (stat_released[0]), .lost_valid (lost_valid[0]), .lost_seq (lost_seq[0])
  );

  pec_trk_table_mutant mutant (
    .clk (clk), .rst (rst), .allocate (allocate), .free_slot (free_slot[1]),
    .status_valid (status_valid), .status_good (status_good), .status_slot (status_slot),
    .header_ok (header_ok), .header_seq (header_seq), .header_data (header_data),
    .release_idle (release_idle), .release_start (release_start[1]), .release_slot (release_slot[1]),
    .give_up (give_up[1]), .release_done (release_done), .release_done_slot (release_done_slot),
    .give_up_request (give_up_request), .next_seq (next_seq[1]), .span (span[1]), .held (held[1]),
    .next_missing (next_missing[1]), .stat_duplicate (stat_duplicate[1]),
    .stat_released (stat_released[1]), .lost_valid (lost_valid[1]), .lost_seq (lost_seq[1])
  );

  // Start in reset, from any state of either copy
  logic started = 1'b0;
  logic advanced;

  always_ff @(posedge clk) begin
    started  <= 1'b1;
    advanced <= ~rst & (release_start[0] | give_up[0]);
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end
  end

  // Keep the release unit busy in the cycle after a start or a give-up, as
  // release_busy proves of pec_trk_release
  always_comb begin
    if (started && advanced) begin
      assume (!release_idle);
    end
  end

  // Compare every output in every cycle after the first. The release unit
  // takes release_slot only with release_start, and the counter block takes
  // lost_seq only with lost_valid (counters_lost), so those two are compared
  // only then.
  always_comb begin
    if (started) begin
      assert (free_slot[0] == free_slot[1]);
      assert (release_start[0] == release_start[1]);
      assert (!release_start[0] || release_slot[0] == release_slot[1]);
      assert (give_up[0] == give_up[1]);
      assert (next_seq[0] == next_seq[1]);
      assert (span[0] == span[1]);
      assert (held[0] == held[1]);
      assert (next_missing[0] == next_missing[1]);
      assert (stat_duplicate[0] == stat_duplicate[1]);
      assert (stat_released[0] == stat_released[1]);
      assert (lost_valid[0] == lost_valid[1]);
      assert (!lost_valid[0] || lost_seq[0] == lost_seq[1]);
    end
  end

endmodule
