// Event queue drops

module event_drops_check (
  input logic         clk,
  input logic         rst,
  input logic         test_en,
  input logic         ready,
  input logic [1:0]   record_valid,
  input logic [111:0] record_data,
  input logic         evt_tready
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

  // Start from a reset cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end
  end

  // Count the records offered, the free entries and the expected drops
  // The head counts as held until the cycle after it leaves.
  logic [4:0] held;
  logic [1:0] offered;
  logic [4:0] room;
  logic [1:0] expected;

  assign offered = 2'(record_valid[0]) + 2'(record_valid[1]);
  assign room = 5'd16 - held;
  assign expected = 5'(offered) > room ? 2'(5'(offered) - room) : 2'd0;

  // Keep the occupancy from the records taken and the beats sent
  always_ff @(posedge clk) begin
    if (rst) begin
      held <= 5'd0;
    end else begin
      held <= held + 5'(offered - expected) - 5'(evt_tvalid & evt_tready);
    end
  end

  // Check the drops, link 0 first, and the stream's valid
  always_comb begin
    if (started) begin
      assert (u_events.dropped == expected);
      assert (evt_tvalid == (ready && held != 5'd0));
      if (record_valid[0] && room != 5'd0) begin
        assert (u_events.accept[0] && u_events.rank_data[0][54:53] == 2'd0);
      end
    end
  end

  // Tie the queue's own count to the occupancy for the induction
  always_comb begin
    if (started) begin
      assert (u_events.count == held);
    end
  end

  // Reach a full queue with both links offering
  always_comb begin
    if (started) begin
      cover (held == 5'd16 && record_valid == 2'b11 && evt_tvalid && evt_tready);
      cover (held == 5'd15 && record_valid == 2'b11);
    end
  end

endmodule
