// APB completer transfers

module apb_transfer_check (
  input logic        clk,
  input logic        rst,
  input logic        core_rst,
  input logic        test_en,
  input logic        apb_psel,
  input logic        apb_penable,
  input logic        apb_pwrite,
  input logic [11:0] apb_paddr,
  input logic [31:0] apb_pwdata,
  input logic        core_ready,
  input logic        busy
);

  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;
  logic          issue_load;
  logic          issue_snapshot;
  logic          issue_clear;
  logic [383:0]  config_words;

  // Leave the counter values undriven, so that they are free
  logic [1151:0] link_counters;
  logic [575:0]  channel_counts;
  logic [95:0]   global_counters;

  pec_reg_apb #(.LINKS (2)) u_apb (
    .clk (clk), .rst (rst), .core_rst (core_rst), .test_en (test_en),
    .apb_psel (apb_psel), .apb_penable (apb_penable), .apb_pwrite (apb_pwrite),
    .apb_paddr (apb_paddr), .apb_pwdata (apb_pwdata), .apb_prdata (apb_prdata),
    .apb_pready (apb_pready), .apb_pslverr (apb_pslverr),
    .core_ready (core_ready), .busy (busy), .issue_load (issue_load),
    .issue_snapshot (issue_snapshot), .issue_clear (issue_clear),
    .config_words (config_words), .link_counters (link_counters),
    .channel_counts (channel_counts), .global_counters (global_counters)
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

  // Remember the previous cycle of the bus
  logic        psel_1;
  logic        penable_1;
  logic        pready_1;
  logic        pwrite_1;
  logic [11:0] paddr_1;
  logic [31:0] pwdata_1;
  logic        reset_1;

  always_ff @(posedge clk) begin
    psel_1 <= apb_psel;
    penable_1 <= apb_penable;
    pready_1 <= apb_pready;
    pwrite_1 <= apb_pwrite;
    paddr_1 <= apb_paddr;
    pwdata_1 <= apb_pwdata;
    reset_1 <= rst;
  end

  // Requester with a setup phase of any length
  // Across a reset the requester may start afresh, so the rules bind only
  // from a cycle outside reset.
  logic access;
  logic open_1;

  assign access = apb_psel & apb_penable;
  assign open_1 = psel_1 & ~(penable_1 & pready_1);

  always_comb begin
    assume (!apb_penable || apb_psel);
    if (started && !reset_1) begin
      if (open_1) begin
        assume (apb_psel);
        assume (apb_pwrite == pwrite_1);
        assume (apb_paddr == paddr_1);
        assume (apb_pwdata == pwdata_1);
      end
      if (psel_1 && penable_1) begin
        assume (apb_penable == !pready_1);
      end
      if (!psel_1) begin
        assume (!apb_penable);
      end
    end
  end

  // Storage writes, command starts and configuration issues
  logic [12:0] enables;
  logic        written;
  logic        commanded;

  for (genvar n = 0; n < 2; n++) begin : gen_link
    for (genvar r = 0; r < 6; r++) begin : gen_word
      assign enables[6*n + r] = u_apb.u_link[n].u_word[r].word_enable;
    end
  end
  assign enables[12] = u_apb.scratch_enable;
  assign written = ~rst & (|enables);
  assign commanded = issue_snapshot | issue_clear;

  // Note what the current transfer has done, until it completes
  logic wrote;
  logic issued;
  logic commands;

  always_ff @(posedge clk) begin
    if (rst || (access && apb_pready)) begin
      wrote <= 1'b0;
      issued <= 1'b0;
      commands <= 1'b0;
    end else begin
      wrote <= wrote | written;
      issued <= issued | issue_load;
      commands <= commands | commanded;
    end
  end

  // Check completion, the access phase and single performance
  always_comb begin
    if (started) begin
      if (apb_pready) begin
        assert (access);
        assert (psel_1 && penable_1 && !pready_1 && !reset_1);
      end
      if (apb_pslverr && !rst) begin
        assert (apb_pready);
      end
      if (!access) begin
        assert (!written);
        assert (!issue_load);
        assert (!commanded);
      end
      if (written) begin
        assert (!wrote);
      end
      if (issue_load) begin
        assert (!issued);
      end
      if (commanded) begin
        assert (!commands);
      end
    end
  end

  // Tie the completer's state to the transfer for the induction
  always_comb begin
    if (started) begin
      assert (u_apb.command_wait == (commands && !u_apb.pready_q));
      if (wrote || issued) begin
        assert (u_apb.pready_q);
      end
    end
  end

  // Reach a write after a long setup phase, and a command that waits
  logic [1:0] setup_length;
  logic       waited;

  always_ff @(posedge clk) begin
    if (rst || (access && apb_pready)) begin
      setup_length <= 2'd0;
      waited <= 1'b0;
    end else begin
      if (apb_psel && !apb_penable && setup_length != 2'd3) begin
        setup_length <= setup_length + 2'd1;
      end
      waited <= waited | (access & busy);
    end
  end

  always_comb begin
    if (started) begin
      cover (apb_pready && apb_pwrite && wrote && setup_length == 2'd3);
      cover (apb_pready && !apb_pslverr && commands && waited);
    end
  end

endmodule
