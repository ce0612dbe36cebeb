// Miter of mutant 93 against the reference banks

module mutant_93_miter (
  input logic         clk,
  input logic         rst,
  input logic [1:0]   read_valid,
  input logic [15:0]  read_row,
  input logic         write_valid,
  input logic [1:0]   write_bank,
  input logic [7:0]   write_row,
  input logic [127:0] write_data
);

  logic [1:0]   slot [2];
  logic [255:0] read_data [2];

  pec_asm_reference #(.LINKS (2)) original (
    .clk (clk), .rst (rst), .slot (slot[0]), .read_valid (read_valid), .read_row (read_row),
    .read_data (read_data[0]), .write_valid (write_valid), .write_bank (write_bank),
    .write_row (write_row), .write_data (write_data)
  );

  pec_asm_reference_mutant #(.LINKS (2)) mutant (
    .clk (clk), .rst (rst), .slot (slot[1]), .read_valid (read_valid), .read_row (read_row),
    .read_data (read_data[1]), .write_valid (write_valid), .write_bank (write_bank),
    .write_row (write_row), .write_data (write_data)
  );

  // Start both copies in one arbitrary state
  logic       started = 1'b0;
  logic [1:0] lane_read;

  always_ff @(posedge clk) begin
    started   <= 1'b1;
    lane_read <= read_valid;
  end

  always_comb begin
    if (!started) begin
      assume (slot[0] == slot[1]);
      assume (original.gen_lane[0].source == mutant.gen_lane[0].source);
      assume (original.gen_lane[1].source == mutant.gen_lane[1].source);
    end
  end

  // Let the loader write only in its own slots, 2 and 3 of each bank's
  // round, as loader_slots proves of pec_asm_loader
  always_comb begin
    if (write_valid) begin
      assume (2'(slot[0] - write_bank) >= 2'd2);
    end
  end

  // Give both copies of a bank one memory. Their writes must match, and two
  // reads of one address in one cycle then return the same word.
  for (genvar bank = 0; bank < 4; bank++) begin : gen_bank
    logic       write [2];
    logic       read [2];
    logic [7:0] row [2];

    assign write[0] = original.gen_bank[bank].u_sram.ce & original.gen_bank[bank].u_sram.we;
    assign write[1] = mutant.gen_bank[bank].u_sram.ce & mutant.gen_bank[bank].u_sram.we;
    assign read[0]  = original.gen_bank[bank].u_sram.ce;
    assign read[1]  = mutant.gen_bank[bank].u_sram.ce;
    assign row[0]   = original.gen_bank[bank].u_sram.addr;
    assign row[1]   = mutant.gen_bank[bank].u_sram.addr;

    always_comb begin
      assert (write[0] == write[1]);
      if (write[0]) begin
        assert (row[0] == row[1]);
        assert (original.gen_bank[bank].u_sram.wdata == mutant.gen_bank[bank].u_sram.wdata);
      end
      if (read[0] && read[1] && row[0] == row[1]) begin
        assume (original.gen_bank[bank].u_sram.u_macro.stored == mutant.gen_bank[bank].u_sram.u_macro.stored);
      end
    end
  end

  // Compare the round counter in every cycle, and each lane's data in the
  // cycle after its read. The lane uses read_data only then (compare_reads),
  // and in other cycles the original gives an unread bank's output.
  always_comb begin
    if (started) begin
      assert (slot[0] == slot[1]);
      for (int lane = 0; lane < 2; lane++) begin
        if (lane_read[lane]) begin
          assert (read_data[0][128*lane +: 128] == read_data[1][128*lane +: 128]);
        end
      end
    end
  end

endmodule
