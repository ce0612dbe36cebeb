// Release unit busy after a start or a give-up

module release_busy_check (
  input logic        clk,
  input logic        rst,
  input logic        read_cycle,
  input logic        start,
  input logic [4:0]  start_slot,
  input logic        give_up,
  input logic [7:0]  give_up_seq,
  input logic [63:0] read_data
);

  logic        idle;
  logic        done;
  logic [4:0]  done_slot;
  logic        read_enable;
  logic [9:0]  read_address;
  logic        rel_valid;
  logic [31:0] rel_data;
  logic        rel_first;
  logic        rel_last;
  logic        rel_lost;
  logic [7:0]  rel_lost_seq;

  pec_trk_release u_release (
    .clk (clk), .rst (rst), .read_cycle (read_cycle), .start (start), .start_slot (start_slot),
    .give_up (give_up), .give_up_seq (give_up_seq), .idle (idle), .done (done), .done_slot (done_slot),
    .read_enable (read_enable), .read_address (read_address), .read_data (read_data),
    .rel_valid (rel_valid), .rel_data (rel_data), .rel_first (rel_first), .rel_last (rel_last),
    .rel_lost (rel_lost), .rel_lost_seq (rel_lost_seq)
  );

  logic started = 1'b0;
  logic advanced;

  always_ff @(posedge clk) begin
    started  <= 1'b1;
    advanced <= ~rst & (start | give_up);
  end

  // Check the assumption that the mutant 105 miter makes of its surroundings
  always_comb begin
    if (started && advanced) begin
      assert (!idle);
    end
  end

endmodule
