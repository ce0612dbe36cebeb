// Loader writes in its own slots

module loader_slots_check (
  input logic         clk,
  input logic         rst,
  input logic         test_en,
  input logic         ready,
  input logic [127:0] ref_tdata,
  input logic         ref_tvalid,
  input logic         ref_tlast,
  input logic [1:0]   read_valid,
  input logic [15:0]  read_row
);

  logic [1:0]   slot;
  logic         ref_tready;
  logic         write_valid;
  logic [1:0]   write_bank;
  logic [7:0]   write_row;
  logic [127:0] write_data;
  logic         stat_ref_beat;
  logic         stat_ref_packet;
  logic [255:0] read_data;

  pec_asm_reference #(.LINKS (2)) u_reference (
    .clk (clk), .rst (rst), .slot (slot), .read_valid (read_valid), .read_row (read_row),
    .read_data (read_data), .write_valid (write_valid), .write_bank (write_bank),
    .write_row (write_row), .write_data (write_data)
  );

  pec_asm_loader #(.LINKS (2)) u_loader (
    .clk (clk), .rst (rst), .test_en (test_en), .ready (ready), .slot (slot),
    .ref_tdata (ref_tdata), .ref_tvalid (ref_tvalid), .ref_tlast (ref_tlast),
    .ref_tready (ref_tready), .write_valid (write_valid), .write_bank (write_bank),
    .write_row (write_row), .write_data (write_data), .stat_ref_beat (stat_ref_beat),
    .stat_ref_packet (stat_ref_packet)
  );

  // Take the first clock edge in reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end
  end

  // Check the assumption that the mutant 93 miter makes of its surroundings
  always_comb begin
    if (started && write_valid) begin
      assert (2'(slot - write_bank) >= 2'd2);
    end
  end

endmodule
