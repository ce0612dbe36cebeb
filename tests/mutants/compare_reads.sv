// Compare lane reads only the data of its own reads

module compare_reads_check (
  input logic              clk,
  input logic              rst,
  input logic [1:0]        slot,
  input logic [1:0]        request_valid,
  input logic [19:0]       request_beat,
  input logic [3:0]        request_word,
  input logic [3:0]        request_length,
  input logic [10:2][31:0] word_data_0,
  input logic [10:2][31:0] word_data_1,
  input logic [511:0]      read_data
);

  logic       read_valid [2][2];
  logic [7:0] read_row [2][2];
  logic [3:0] byte_errors [2][2];

  // Two copies of each lane, which differ only in the data returned to them
  for (genvar lane = 0; lane < 2; lane++) begin : gen_lane
    for (genvar copy = 0; copy < 2; copy++) begin : gen_copy
      pec_asm_compare #(.LANE (lane)) u_compare (
        .clk (clk), .rst (rst), .slot (slot), .request_valid (request_valid[lane]),
        .request_beat (request_beat[10*lane +: 10]), .request_word (request_word[2*lane +: 2]),
        .request_length (request_length[2*lane +: 2]),
        .word_data (lane == 0 ? word_data_0 : word_data_1),
        .read_valid (read_valid[lane][copy]), .read_row (read_row[lane][copy]),
        .read_data (read_data[256*lane + 128*copy +: 128]), .byte_errors (byte_errors[lane][copy])
      );
    end
  end

  // Start both copies of a lane in one state, in reset
  logic       started = 1'b0;
  logic [1:0] lane_read;

  always_ff @(posedge clk) begin
    started   <= 1'b1;
    lane_read <= {read_valid[1][0], read_valid[0][0]};
  end

  for (genvar lane = 0; lane < 2; lane++) begin : gen_check
    always_comb begin
      if (!started) begin
        assume (rst);
        assume (gen_lane[lane].gen_copy[0].u_compare.held == gen_lane[lane].gen_copy[1].u_compare.held);
        assume (gen_lane[lane].gen_copy[0].u_compare.held_beat == gen_lane[lane].gen_copy[1].u_compare.held_beat);
        assume (gen_lane[lane].gen_copy[0].u_compare.held_word == gen_lane[lane].gen_copy[1].u_compare.held_word);
        assume (gen_lane[lane].gen_copy[0].u_compare.held_length == gen_lane[lane].gen_copy[1].u_compare.held_length);
        assume (gen_lane[lane].gen_copy[0].u_compare.read_valid == gen_lane[lane].gen_copy[1].u_compare.read_valid);
        assume (gen_lane[lane].gen_copy[0].u_compare.read_row == gen_lane[lane].gen_copy[1].u_compare.read_row);
        assume (gen_lane[lane].gen_copy[0].u_compare.select_mask == gen_lane[lane].gen_copy[1].u_compare.select_mask);
        assume (gen_lane[lane].gen_copy[0].u_compare.capture_mask == gen_lane[lane].gen_copy[1].u_compare.capture_mask);
        assume (gen_lane[lane].gen_copy[0].u_compare.select_rotation == gen_lane[lane].gen_copy[1].u_compare.select_rotation);
        assume (gen_lane[lane].gen_copy[0].u_compare.capture_rotation == gen_lane[lane].gen_copy[1].u_compare.capture_rotation);
      end
    end

    for (genvar position = 2; position <= 10; position++) begin : gen_start
      always_comb begin
        if (!started) begin
          assume (gen_lane[lane].gen_copy[0].u_compare.gen_position[position].carried
                  == gen_lane[lane].gen_copy[1].u_compare.gen_position[position].carried);
        end
      end
    end

    // Give both copies the same data in the cycle after a read, and any data
    // in other cycles; their results must not differ. The start state may
    // follow a read.
    always_comb begin
      if (!started || lane_read[lane]) begin
        assume (read_data[256*lane +: 128] == read_data[256*lane + 128 +: 128]);
      end
      if (started) begin
        assert (read_valid[lane][0] == read_valid[lane][1]);
        assert (read_row[lane][0] == read_row[lane][1]);
        assert (byte_errors[lane][0] == byte_errors[lane][1]);
      end
    end
  end

endmodule
