// Pickering-PEC testbench

module pickering_pec_tb;

  localparam int LINKS = 2;
  localparam int WORDS = 60;
  localparam int PACKET_WORDS = 56;
  localparam int PAYLOAD_WORDS = 55;
  localparam int WINDOW = 16;
  localparam int QUIET_CYCLES = 1024;
  localparam int FIFO_SIZE = 4096;
  localparam int RING = 512;
  localparam int RS_RECORDS = 66;
  localparam int RS_RECORD_WORDS = 177;
  localparam int DOWNLINK_LINES = 3600;

  // Link header packet types
  localparam int TYPE_DATA = 1;
  localparam int TYPE_IDLE = 2;
  localparam int TYPE_REPLAY = 3;

  // Event record kinds
  localparam int KIND_LINE = 1;
  localparam int KIND_FRAME = 2;
  localparam int KIND_LOSS = 3;
  localparam int KIND_FORMAT = 4;

  // Global registers
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_PARAMS = 12'h004;
  localparam logic [11:0] ADDRESS_CTRL = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS = 12'h00C;
  localparam logic [11:0] ADDRESS_SCRATCH = 12'h010;
  localparam logic [11:0] ADDRESS_EVT_DROPPED = 12'h014;
  localparam logic [11:0] ADDRESS_REF_BEATS = 12'h018;
  localparam logic [11:0] ADDRESS_REF_PACKETS = 12'h01C;

  // Link configuration registers, by index from the link base
  localparam int CFG_LINK_CTRL = 0;
  localparam int CFG_FRAME = 1;
  localparam int CFG_PATTERN = 2;
  localparam int CFG_UPLINK = 3;
  localparam int CFG_TIMEOUT = 4;
  localparam int CFG_REF = 5;
  localparam int CONFIGS = 6;
  localparam logic [31:0] CFG_RESET [CONFIGS] = '{32'h0000_2A10, 32'h0010_0100, 32'h0000_2000,
                                                 32'h0000_0440, 32'h0000_0400, 32'h0000_D000};
  localparam logic [31:0] CFG_FIELDS [CONFIGS] = '{32'h0000_3FF3, 32'h0FFF_0FFF, 32'h0000_FFFF,
                                                  32'h0000_0FFF, 32'h0000_FFFF, 32'h0003_FFFF};

  // Link report registers
  localparam int OFFSET_LAST_CW = 'h18;
  localparam int OFFSET_LATENCY = 'h1C;

  // Link counters, by index from B+0x40
  localparam int CNT_CW_RECEIVED = 0;
  localparam int CNT_CW_CORRECTED = 1;
  localparam int CNT_SYMBOLS_CORRECTED = 2;
  localparam int CNT_CW_UNCORRECTABLE = 3;
  localparam int CNT_FRAMING_ERRORS = 4;
  localparam int CNT_HEADER_FAILS = 5;
  localparam int CNT_RELEASED = 6;
  localparam int CNT_LOST = 7;
  localparam int CNT_REQUESTS = 8;
  localparam int CNT_REPLAYS_RECEIVED = 9;
  localparam int CNT_DUPLICATES = 10;
  localparam int CNT_REPLAYS_SENT = 11;
  localparam int CNT_LINES_CHECKED = 12;
  localparam int CNT_LINES_BAD = 13;
  localparam int CNT_FRAMES = 14;
  localparam int CNT_FORMAT_ERRORS = 15;
  localparam int COUNTERS = 16;

  // Global counters
  localparam int GLOBAL_EVT_DROPPED = 0;
  localparam int GLOBAL_REF_BEATS = 1;
  localparam int GLOBAL_REF_PACKETS = 2;

  // Channel actions on one codeword
  localparam int ACTION_ERRORS = 1;
  localparam int ACTION_DROP = 2;
  localparam int ACTION_UNLOCK = 3;
  localparam int ACTION_EXTRA_START = 4;
  localparam int ACTION_NO_START = 5;
  localparam int ACTION_SHIFT = 6;
  localparam int ACTION_BAD_CHECK = 7;
  localparam int ACTION_ALIAS = 8;
  localparam int ACTION_CSI_ECC = 9;
  localparam int ACTION_CSI_COUNT = 10;
  localparam int ACTION_CSI_CHANNEL = 11;
  localparam int ACTION_VECTOR = 12;

  // Rule matches by packet type
  localparam int MATCH_DATA = 1 << TYPE_DATA;
  localparam int MATCH_IDLE = 1 << TYPE_IDLE;
  localparam int MATCH_REPLAY = 1 << TYPE_REPLAY;
  localparam int MATCH_COPIES = MATCH_DATA | MATCH_REPLAY;
  localparam int MATCH_ANY = 15;

  // Packet rebuilt as frame ends alone, on a channel that the generator leaves unused
  localparam int ACTION_FRAME_ENDS = 14;
  localparam int BURST_CHANNEL = 3;

  // Loop bounds held in variables, so that the simulator builds loops rather than unrolled copies
  int link_count = LINKS;
  int word_count = WORDS;
  int packet_count = PACKET_WORDS;
  int counter_count = COUNTERS;

  typedef byte unsigned codeword_t [240];
  typedef logic [31:0] line_t [WORDS];
  typedef logic [31:0] packet_t [PACKET_WORDS];

  // Clocks
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  real core_period = 1.0666;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 1.0666;
    end
    #0.31;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #2.77;
    forever #5.0 apb_clk = ~apb_clk;
  end

  // Ports
  logic                core_rst_n = 1'b0;
  logic                apb_rst_n = 1'b0;
  logic [32*LINKS-1:0] phy_dl_tx_data;
  logic [LINKS-1:0]    phy_dl_tx_start;
  logic [32*LINKS-1:0] phy_dl_rx_data = '0;
  logic [LINKS-1:0]    phy_dl_rx_start = '0;
  logic [LINKS-1:0]    phy_dl_rx_valid = '0;
  logic [32*LINKS-1:0] phy_ul_tx_data;
  logic [LINKS-1:0]    phy_ul_tx_valid;
  logic [32*LINKS-1:0] phy_ul_rx_data = '0;
  logic [LINKS-1:0]    phy_ul_rx_valid = '0;
  logic [127:0]        ref_tdata = '0;
  logic                ref_tvalid = 1'b0;
  logic                ref_tlast = 1'b0;
  logic                ref_tready;
  logic [63:0]         evt_tdata;
  logic                evt_tvalid;
  logic                evt_tlast;
  logic                evt_tready = 1'b0;
  logic                apb_psel = 1'b0;
  logic                apb_penable = 1'b0;
  logic                apb_pwrite = 1'b0;
  logic [11:0]         apb_paddr = '0;
  logic [31:0]         apb_pwdata = '0;
  logic [3:0]          apb_pstrb = '0;
  logic [31:0]         apb_prdata;
  logic                apb_pready;
  logic                apb_pslverr;
  logic [16:0]         scan_out;

  pickering_pec dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .apb_clk         (apb_clk),
    .apb_rst_n       (apb_rst_n),
    .phy_dl_tx_data  (phy_dl_tx_data),
    .phy_dl_tx_start (phy_dl_tx_start),
    .phy_dl_rx_data  (phy_dl_rx_data),
    .phy_dl_rx_start (phy_dl_rx_start),
    .phy_dl_rx_valid (phy_dl_rx_valid),
    .phy_ul_tx_data  (phy_ul_tx_data),
    .phy_ul_tx_valid (phy_ul_tx_valid),
    .phy_ul_rx_data  (phy_ul_rx_data),
    .phy_ul_rx_valid (phy_ul_rx_valid),
    .ref_tdata       (ref_tdata),
    .ref_tvalid      (ref_tvalid),
    .ref_tlast       (ref_tlast),
    .ref_tready      (ref_tready),
    .evt_tdata       (evt_tdata),
    .evt_tvalid      (evt_tvalid),
    .evt_tlast       (evt_tlast),
    .evt_tready      (evt_tready),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_pstrb       (apb_pstrb),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (17'd0),
    .scan_out        (scan_out)
  );

  // Run control
  string test_name = "";
  longint cycle = 0;
  int errors = 0;
  bit stopping = 1'b0;
  int unsigned random_state = 32'h2545_F491;
  bit trace = 1'b0;

  function automatic string link_text(int link);
    return $sformatf("link %0d", link);
  endfunction

  function automatic void report_error(string text);
    errors++;
    $display("error: cycle %0d (%0t): %s", cycle, $realtime, text);
  endfunction

  function automatic void note(string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  // Random numbers of the bench's own, so that every run repeats exactly
  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(next_random() % 100) < percent;
  endfunction

  // Field arithmetic, GF(2^8) with x^8 + x^4 + x^3 + x^2 + 1
  byte unsigned gf_exp [512];
  byte unsigned gf_log [256];
  byte unsigned rs_generator [17];
  logic [31:0] scrambler_word [WORDS];
  logic [3:0] level_of_gray [16];

  function automatic byte unsigned gf_mul(byte unsigned a, byte unsigned b);
    if (a == 0 || b == 0) begin
      return 8'd0;
    end
    return gf_exp[int'(gf_log[a]) + int'(gf_log[b])];
  endfunction

  initial begin : codec_tables
    int value;
    logic [15:1] state;
    logic bit_out;

    // Build exponent and logarithm tables
    value = 1;
    for (int power = 0; power < 255; power++) begin
      gf_exp[power] = 8'(value);
      gf_log[value] = 8'(power);
      value = value << 1;
      if ((value & 'h100) != 0) begin
        value = value ^ 'h11D;
      end
    end
    for (int power = 255; power < 512; power++) begin
      gf_exp[power] = gf_exp[power - 255];
    end

    // Multiply out the generator, lowest power first
    for (int i = 0; i < 17; i++) begin
      rs_generator[i] = 0;
    end
    rs_generator[0] = 1;
    for (int root = 0; root < 16; root++) begin
      for (int i = 16; i > 0; i--) begin
        rs_generator[i] = rs_generator[i - 1] ^ gf_mul(rs_generator[i], gf_exp[root]);
      end
      rs_generator[0] = gf_mul(rs_generator[0], gf_exp[root]);
    end

    // Run the scrambler over one codeword
    state = 15'b000_0000_1010_1001;
    for (int k = 0; k < word_count; k++) begin
      for (int j = 0; j < 32; j++) begin
        bit_out = state[14] ^ state[15];
        scrambler_word[k][j] = bit_out;
        state = {state[14:1], bit_out};
      end
    end

    // Invert the Gray code
    for (int level = 0; level < 16; level++) begin
      level_of_gray[level ^ (level >> 1)] = 4'(level);
    end
  end

  // Parity of a codeword from its 224 information bytes
  function automatic void rs_encode(inout codeword_t bytes);
    byte unsigned remainder [16];
    byte unsigned feedback;
    for (int i = 0; i < 16; i++) begin
      remainder[i] = 0;
    end
    for (int i = 0; i < 224; i++) begin
      feedback = bytes[i] ^ remainder[0];
      for (int j = 0; j < 15; j++) begin
        remainder[j] = remainder[j + 1];
      end
      remainder[15] = 0;
      if (feedback != 0) begin
        for (int j = 0; j < 16; j++) begin
          remainder[j] = remainder[j] ^ gf_mul(feedback, rs_generator[15 - j]);
        end
      end
    end
    for (int i = 0; i < 16; i++) begin
      bytes[224 + i] = remainder[i];
    end
  endfunction

  function automatic logic [31:0] map_word(logic [31:0] value);
    logic [31:0] levels;
    for (int m = 0; m < 8; m++) begin
      levels[4*m +: 4] = level_of_gray[value[4*m +: 4]];
    end
    return levels;
  endfunction

  function automatic logic [31:0] demap_word(logic [31:0] levels);
    logic [31:0] value;
    for (int m = 0; m < 8; m++) begin
      value[4*m +: 4] = levels[4*m +: 4] ^ (levels[4*m +: 4] >> 1);
    end
    return value;
  endfunction

  function automatic void bytes_to_line(input codeword_t bytes, output line_t words);
    logic [31:0] value;
    for (int k = 0; k < word_count; k++) begin
      value = {bytes[4*k + 3], bytes[4*k + 2], bytes[4*k + 1], bytes[4*k]};
      words[k] = map_word(value ^ scrambler_word[k]);
    end
  endfunction

  function automatic void line_to_bytes(input line_t words, output codeword_t bytes);
    logic [31:0] value;
    for (int k = 0; k < word_count; k++) begin
      value = demap_word(words[k]) ^ scrambler_word[k];
      for (int i = 0; i < 4; i++) begin
        bytes[4*k + i] = value[8*i +: 8];
      end
    end
  endfunction

  function automatic void packet_to_bytes(input packet_t packet, output codeword_t bytes);
    for (int k = 0; k < packet_count; k++) begin
      for (int i = 0; i < 4; i++) begin
        bytes[4*k + i] = packet[k][8*i +: 8];
      end
    end
    rs_encode(bytes);
  endfunction

  function automatic void bytes_to_packet(input codeword_t bytes, output packet_t packet);
    for (int k = 0; k < packet_count; k++) begin
      packet[k] = {bytes[4*k + 3], bytes[4*k + 2], bytes[4*k + 1], bytes[4*k]};
    end
  endfunction

  // Link header and uplink check, CRC-8 with x^8 + x^2 + x + 1
  function automatic logic [7:0] crc8(logic [23:0] fields);
    logic [7:0] crc;
    crc = 8'h00;
    for (int b = 0; b < 3; b++) begin
      crc = crc ^ fields[8*b +: 8];
      for (int i = 0; i < 8; i++) begin
        crc = crc[7] ? ({crc[6:0], 1'b0} ^ 8'h07) : {crc[6:0], 1'b0};
      end
    end
    return crc;
  endfunction

  function automatic logic [31:0] make_header(int seq, int vc, int kind, int offset);
    logic [23:0] fields;
    fields = {8'(offset), 4'd0, 2'(kind), 2'(vc), 8'(seq)};
    return {crc8(fields), fields};
  endfunction

  function automatic bit header_valid(logic [31:0] header);
    return header[31:24] == crc8(header[23:0]) && header[11:10] != 2'd0 && header[15:12] == 4'd0;
  endfunction

  function automatic logic [31:0] make_uplink(int ack, int first, int count, bit request);
    logic [23:0] fields;
    if (request) begin
      fields = {3'b101, 1'b1, 4'(count - 1), 8'(first), 8'(ack)};
    end else begin
      fields = {3'b101, 1'b0, 4'd0, 8'd0, 8'(ack)};
    end
    return {crc8(fields), fields};
  endfunction

  // CSI-2 header ECC and payload CRC-16
  function automatic logic [7:0] csi_ecc(logic [23:0] data);
    logic [7:0] ecc;
    ecc[0] = ^(data & 24'hF12CB7);
    ecc[1] = ^(data & 24'hF2555B);
    ecc[2] = ^(data & 24'h749A6D);
    ecc[3] = ^(data & 24'hB8E38E);
    ecc[4] = ^(data & 24'hDF03F0);
    ecc[5] = ^(data & 24'hEFFC00);
    ecc[7:6] = 2'b00;
    return ecc;
  endfunction

  function automatic logic [15:0] crc16_byte(logic [15:0] crc, logic [7:0] data);
    logic [15:0] value;
    value = crc;
    for (int i = 0; i < 8; i++) begin
      value = (value[0] ^ data[i]) ? ({1'b0, value[15:1]} ^ 16'h8408) : {1'b0, value[15:1]};
    end
    return value;
  endfunction

  function automatic logic [31:0] csi_header(int identifier, int value);
    logic [23:0] data;
    data = {16'(value), 8'(identifier)};
    return {csi_ecc(data), data};
  endfunction

  function automatic bit csi_long(logic [7:0] identifier);
    return identifier[5:0] >= 6'h10;
  endfunction

  // Sequence arithmetic modulo 256
  function automatic int ahead(int number, int from);
    return (number - from) & 255;
  endfunction

  // Register values held by the APB block and those the core runs on
  logic [31:0] apb_config [LINKS][CONFIGS];
  logic [31:0] core_config [LINKS][CONFIGS];
  logic [31:0] scratch_value = 32'd0;

  typedef struct {
    bit enable;
    bit [3:0] channels;
    int data_type;
    int line_bytes;
    int lines;
    int seed;
    int step;
  } frame_config_t;

  // Configurations that a frame may use, oldest first
  frame_config_t frame_history [LINKS][$];

  // Uplink spacing that the tracker may use, with the cycle from which only the newest holds
  int gap_old [LINKS];
  int gap_new [LINKS];
  longint gap_settled [LINKS];
  bit gap_either [LINKS];

  function automatic frame_config_t frame_config_of(int link);
    frame_config_t config_value;
    logic [31:0] control;
    logic [31:0] frame;
    logic [31:0] pattern;
    control = core_config[link][CFG_LINK_CTRL];
    frame = core_config[link][CFG_FRAME];
    pattern = core_config[link][CFG_PATTERN];
    config_value.enable = control[0];
    config_value.channels = control[7:4] == 4'd0 ? 4'b0001 : control[7:4];
    config_value.data_type = int'(control[13:8]);
    config_value.line_bytes = int'({frame[11:2], 2'b00}) == 0 ? 4 : int'({frame[11:2], 2'b00});
    config_value.lines = frame[27:16] == 12'd0 ? 1 : int'(frame[27:16]);
    config_value.seed = int'(pattern[7:0]);
    config_value.step = int'(pattern[15:8]);
    return config_value;
  endfunction

  function automatic int gap_of(logic [31:0] uplink);
    return uplink[7:0] < 8'd16 ? 16 : int'(uplink[7:0]);
  endfunction

  function automatic int retry_limit_of(logic [31:0] uplink);
    return uplink[11:8] == 4'd0 ? 1 : int'(uplink[11:8]);
  endfunction

  function automatic int timeout_of(logic [31:0] timeout);
    return timeout[15:0] < 16'd1024 ? 1024 : int'(timeout[15:0]);
  endfunction

  // Record a value that the core takes, as the frame source and uplink see it
  function automatic void core_takes(int link, int index, logic [31:0] value, bit settled);
    if (trace) begin
      note($sformatf("%s: core takes register %0d = 0x%08h", link_text(link), index, value));
    end
    core_config[link][index] = value;
    if (index <= CFG_PATTERN) begin
      frame_history[link].push_back(frame_config_of(link));
    end
    if (index == CFG_UPLINK) begin
      gap_old[link] = settled ? gap_of(value) : gap_new[link];
      gap_new[link] = gap_of(value);
      gap_settled[link] = settled ? cycle : cycle + 200;
      gap_either[link] = 1'b0;
    end
  endfunction

  // Core loads the whole configuration after its reset
  function automatic void core_reloads();
    for (int link = 0; link < link_count; link++) begin
      frame_history[link].delete();
      for (int index = 0; index < CONFIGS; index++) begin
        core_takes(link, index, apb_config[link][index], 1'b1);
      end
      timeout_settled[link] = cycle;
    end
  endfunction

  // Transmitted codewords by absolute index
  typedef struct {
    longint start_cycle;
    line_t words;
    codeword_t bytes;
    bit complete;
    bit header_ok;
    int seq;
    int vc;
    int kind;
    int offset;
    int session;
    int notes;
    int note_kind [16];
    int note_value [16];
    int note_word [16];
  } sent_t;

  sent_t sent [LINKS][RING];
  int sent_count [LINKS];
  int sent_word [LINKS];
  bit stored_now [LINKS];
  longint next_start [LINKS];
  longint first_start [LINKS];
  int session = 0;
  bit core_was_reset = 1'b0;

  // Generator state as seen at the ports
  int gen_next [LINKS];
  int gen_ack [LINKS];
  int ack_history [LINKS][16];
  longint ack_history_cycle [LINKS][16];
  int ack_history_count [LINKS];
  int gen_data_count [LINKS];
  packet_t gen_store [LINKS][256];
  bit gen_stored [LINKS][256];
  longint mark_set [LINKS][256];
  longint mark_used [LINKS][256];
  longint acked_at [LINKS][256];
  longint mark_recent [LINKS][256];
  bit mark_optional [LINKS][256];
  longint last_replay_cycle [LINKS];
  longint last_data_cycle [LINKS];
  int last_data_index [LINKS];
  int replays_sent [LINKS];
  int data_sent [LINKS];

  // Data packets in sequence order, for the lane model
  typedef struct {
    int seq;
    packet_t words;
    bit check_enable;
    logic [31:0] ref_config;
  } queued_t;
  queued_t lane_queue [LINKS][$];

  // CSI-2 stream of the data packets, per channel and per frame
  typedef struct {
    bit in_long;
    int remaining;
    bit footer_due;
    logic [15:0] crc;
    int wc;
    int line;
    int first_byte;
    int byte_count;
    int frame_number;
  } stream_t;
  stream_t stream [LINKS][4];
  int stream_vc [LINKS];
  int frame_phase [LINKS];
  bit [3:0] frame_channels [LINKS];
  int frame_last_vc [LINKS];
  int frame_line [LINKS];
  int frame_item [LINKS];
  longint frame_candidates [LINKS];
  bit previous_padded [LINKS];
  int previous_vc [LINKS];
  int frames_sent [LINKS];

  function automatic bit in_quiet(int link, longint when);
    return first_start[link] < 0 || when < first_start[link] + QUIET_CYCLES;
  endfunction

  function automatic void reset_generator_model(int link);
    gen_next[link] = 0;
    gen_ack[link] = 0;
    ack_history_count[link] = 0;
    gen_data_count[link] = 0;
    for (int s = 0; s < 256; s++) begin
      gen_stored[link][s] = 1'b0;
      mark_set[link][s] = -1;
      mark_used[link][s] = -1;
      mark_recent[link][s] = -1;
      mark_optional[link][s] = 1'b0;
      acked_at[link][s] = -1;
    end
    lane_queue[link].delete();
    for (int vc = 0; vc < 4; vc++) begin
      stream[link][vc].in_long = 1'b0;
      stream[link][vc].frame_number = 0;
    end
    stream_vc[link] = -1;
    frame_phase[link] = 0;
    previous_padded[link] = 1'b0;
    previous_vc[link] = -1;
    sent_word[link] = -1;
    first_start[link] = -1;
    next_start[link] = -1;
  endfunction

  // Keep the frame configurations that match what the stream shows
  function automatic void frame_filter(int link, int what, int value, int line);
    longint keep;
    frame_config_t candidate;
    keep = 0;
    for (int i = 0; i < frame_history[link].size() && i < 63; i++) begin
      candidate = frame_history[link][i];
      if (frame_candidates[link][i]) begin
        case (what)
          0: keep[i] = candidate.enable && candidate.channels == 4'(value);
          1: keep[i] = candidate.data_type == value;
          2: keep[i] = candidate.line_bytes == value;
          3: keep[i] = ((candidate.seed + line * candidate.step) & 255) == value;
          4: keep[i] = candidate.lines == value;
          default: keep[i] = 1'b1;
        endcase
      end
    end
    if (keep == 0) begin
      report_error($sformatf("%s: the generated frame matches no written configuration (check %0d, value %0d, line %0d)",
                             link_text(link), what, value, line));
      keep = frame_candidates[link];
    end
    frame_candidates[link] = keep;
  endfunction

  // A frame ends; older configurations can no longer apply
  function automatic void frame_done(int link);
    int first;
    first = 0;
    while (first < 63 && !frame_candidates[link][first]) begin
      first++;
    end
    for (int i = 0; i < first && frame_history[link].size() > 1; i++) begin
      void'(frame_history[link].pop_front());
    end
    frames_sent[link]++;
  endfunction

  // True when a written configuration stops the frame source
  function automatic bit source_may_stop(int link);
    foreach (frame_history[link][i]) begin
      if (!frame_history[link][i].enable) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // The generator's acknowledge as it stood at a given cycle
  function automatic int acknowledge_before(int link, longint when);
    for (int n = ack_history_count[link] - 1; n >= 0 && n >= ack_history_count[link] - 16; n--) begin
      if (ack_history_cycle[link][n % 16] <= when) begin
        return ack_history[link][n % 16];
      end
    end
    return 0;
  endfunction

  // True when every configuration a frame may use has the frame source on
  function automatic bit frames_always_on(int link);
    foreach (frame_history[link][i]) begin
      if (!frame_history[link][i].enable) begin
        return 1'b0;
      end
    end
    return frame_history[link].size() > 0;
  endfunction

  function automatic int first_channel(bit [3:0] channels);
    for (int c = 0; c < 4; c++) begin
      if (channels[c]) begin
        return c;
      end
    end
    return 0;
  endfunction

  function automatic void count_frame(int link, int vc, int value);
    stream[link][vc].frame_number = stream[link][vc].frame_number % 65535 + 1;
    if (value != stream[link][vc].frame_number) begin
      report_error($sformatf("%s: frame start %0d on channel %0d, expected %0d", link_text(link), value, vc,
                             stream[link][vc].frame_number));
    end
  endfunction

  // Check one CSI-2 packet against the frame order; returns the line of a long packet
  function automatic int frame_order(int link, int vc, logic [7:0] identifier, int value);
    int data_type;
    int line;
    bit again;
    data_type = int'(identifier[5:0]);
    line = 0;
    do begin
      again = 1'b0;
      case (frame_phase[link])
        0: begin
          if (data_type != 0) begin
            report_error($sformatf("%s: data type 0x%02h on channel %0d outside a frame", link_text(link), data_type, vc));
          end
          frame_phase[link] = 1;
          frame_channels[link] = 4'd0;
          frame_channels[link][vc] = 1'b1;
          frame_last_vc[link] = vc;
          frame_candidates[link] = '1;
          count_frame(link, vc, value);
        end
        1: begin
          if (data_type == 0 && vc > frame_last_vc[link]) begin
            frame_channels[link][vc] = 1'b1;
            frame_last_vc[link] = vc;
            count_frame(link, vc, value);
          end else begin
            frame_filter(link, 0, int'(frame_channels[link]), 0);
            frame_phase[link] = 2;
            frame_line[link] = 1;
            frame_item[link] = 0;
            frame_last_vc[link] = first_channel(frame_channels[link]);
            again = 1'b1;
          end
        end
        2: begin
          if (frame_item[link] == 0 && data_type == 2) begin
            if (vc != frame_last_vc[link] || value != frame_line[link]) begin
              report_error($sformatf("%s: line start %0d on channel %0d, expected line %0d on channel %0d",
                                     link_text(link), value, vc, frame_line[link], frame_last_vc[link]));
            end
            frame_item[link] = 1;
          end else if (frame_item[link] == 1 && csi_long(identifier)) begin
            if (vc != frame_last_vc[link]) begin
              report_error($sformatf("%s: line packet on channel %0d, expected channel %0d", link_text(link), vc,
                                     frame_last_vc[link]));
            end
            frame_filter(link, 1, data_type, 0);
            frame_filter(link, 2, value, 0);
            line = frame_line[link];
            frame_item[link] = 0;

            // Move to the next enabled channel, or to the next line
            frame_last_vc[link]++;
            while (frame_last_vc[link] < 4 && !frame_channels[link][frame_last_vc[link]]) begin
              frame_last_vc[link]++;
            end
            if (frame_last_vc[link] >= 4) begin
              frame_line[link]++;
              frame_last_vc[link] = first_channel(frame_channels[link]);
            end
          end else if (frame_item[link] == 0 && data_type == 1 && frame_last_vc[link] == first_channel(frame_channels[link])) begin
            frame_filter(link, 4, frame_line[link] - 1, 0);
            frame_phase[link] = 3;
            frame_last_vc[link] = -1;
            again = 1'b1;
          end else begin
            report_error($sformatf("%s: data type 0x%02h on channel %0d out of order in line %0d", link_text(link),
                                   data_type, vc, frame_line[link]));
          end
        end
        3: begin
          if (data_type != 1 || !frame_channels[link][vc] || vc <= frame_last_vc[link]) begin
            report_error($sformatf("%s: data type 0x%02h on channel %0d where a frame end is due", link_text(link),
                                   data_type, vc));
          end else if (value != stream[link][vc].frame_number) begin
            report_error($sformatf("%s: frame end %0d on channel %0d, expected %0d", link_text(link), value, vc,
                                   stream[link][vc].frame_number));
          end
          frame_last_vc[link] = vc;
          if ((frame_channels[link] >> (vc + 1)) == 4'd0) begin
            frame_phase[link] = 0;
            frame_done(link);
          end
        end
        default: ;
      endcase
    end while (again);
    return line;
  endfunction

  function automatic void add_note(int link, int index, int kind, int value, int word_index);
    int slot;
    slot = index % RING;
    if (sent[link][slot].notes < 16) begin
      sent[link][slot].note_kind[sent[link][slot].notes] = kind;
      sent[link][slot].note_value[sent[link][slot].notes] = value;
      sent[link][slot].note_word[sent[link][slot].notes] = word_index;
      sent[link][slot].notes++;
    end
  endfunction

  // Parse the payload of a data packet
  function automatic void check_data_packet(int link, int index, packet_t packet);
    int vc;
    int offset;
    int first_header;
    int w;
    bit padded;
    logic [31:0] word;
    logic [7:0] identifier;
    int value;
    int expected;
    stream_t context_value;

    vc = int'(packet[0][9:8]);
    offset = int'(packet[0][23:16]);
    first_header = 255;
    padded = 1'b0;

    // A packet that follows padding on the same channel must start a frame after a stop
    if (previous_padded[link] && previous_vc[link] == vc && !(frame_phase[link] == 0 && source_may_stop(link))) begin
      report_error($sformatf("%s: data packet %0d was padded although the stream continued on channel %0d",
                             link_text(link), (int'(packet[0][7:0]) - 1) & 255, vc));
    end
    if (stream_vc[link] >= 0 && stream[link][stream_vc[link]].in_long && stream_vc[link] != vc) begin
      report_error($sformatf("%s: channel changes to %0d inside a long packet of channel %0d", link_text(link), vc,
                             stream_vc[link]));
    end

    w = 0;
    while (w < PAYLOAD_WORDS) begin
      word = packet[w + 1];
      context_value = stream[link][vc];
      if (context_value.in_long) begin
        if (!context_value.footer_due) begin
          for (int i = 0; i < 4; i++) begin
            if (context_value.byte_count == 0) begin
              context_value.first_byte = int'(word[7:0]);
              frame_filter(link, 3, context_value.first_byte, context_value.line);
            end
            expected = (context_value.first_byte + context_value.byte_count) & 255;
            if (int'(word[8*i +: 8]) != expected) begin
              report_error($sformatf("%s: line %0d byte %0d is 0x%02h, expected 0x%02h", link_text(link),
                                     context_value.line, context_value.byte_count, word[8*i +: 8], expected));
              context_value.first_byte = int'(word[8*i +: 8]) - context_value.byte_count;
            end
            context_value.crc = crc16_byte(context_value.crc, word[8*i +: 8]);
            context_value.byte_count++;
          end
          context_value.remaining -= 4;
          context_value.footer_due = context_value.remaining <= 0;
        end else begin
          if (word[15:0] != context_value.crc || word[31:16] != 16'hFFFF) begin
            report_error($sformatf("%s: footer 0x%08h of line %0d, expected CRC 0x%04h", link_text(link), word,
                                   context_value.line, context_value.crc));
          end
          context_value.in_long = 1'b0;
          add_note(link, index, 4, context_value.line, w);
        end
        stream[link][vc] = context_value;
        w++;
        continue;
      end

      // Padding fills the rest of the packet
      if (word[7:0] == 8'hFF) begin
        padded = 1'b1;
        for (int rest = w; rest < PAYLOAD_WORDS; rest++) begin
          if (packet[rest + 1] != 32'hFFFF_FFFF) begin
            report_error($sformatf("%s: padding word %0d is 0x%08h", link_text(link), rest, packet[rest + 1]));
            break;
          end
        end
        break;
      end

      // One CSI-2 packet header
      if (first_header == 255) begin
        first_header = w;
      end
      identifier = word[7:0];
      value = int'(word[23:8]);
      if (word[31:24] != csi_ecc(word[23:0])) begin
        report_error($sformatf("%s: CSI-2 header 0x%08h has a wrong ECC", link_text(link), word));
      end
      if (int'(identifier[7:6]) != vc) begin
        report_error($sformatf("%s: CSI-2 header 0x%08h in a packet of channel %0d", link_text(link), word, vc));
      end
      context_value.line = frame_order(link, vc, identifier, value);
      add_note(link, index, csi_long(identifier) ? 3 : int'(identifier[5:0]), csi_long(identifier) ? context_value.line : value, w);
      if (csi_long(identifier)) begin
        if (value % 4 != 0 || value == 0 || value > 4092) begin
          report_error($sformatf("%s: long packet with word count %0d", link_text(link), value));
        end
        context_value.in_long = 1'b1;
        context_value.wc = value;
        context_value.remaining = value;
        context_value.footer_due = value <= 0;
        context_value.crc = 16'hFFFF;
        context_value.byte_count = 0;
        context_value.first_byte = 0;
        stream[link][vc] = context_value;
      end
      w++;
    end

    if (offset != first_header) begin
      report_error($sformatf("%s: header offset %0d, first CSI-2 header at payload word %0d", link_text(link), offset,
                             first_header));
    end
    if (w == 0 && padded) begin
      report_error($sformatf("%s: data packet without CSI-2 content", link_text(link)));
    end
    stream_vc[link] = vc;
    previous_padded[link] = padded;
    previous_vc[link] = vc;
  endfunction

  // Check a transmitted codeword once all its words are out
  function automatic void check_sent(int link, int index);
    codeword_t parity_check;
    packet_t packet;
    logic [31:0] header;
    int slot;
    int seq;
    int kind;
    int acknowledged;
    bit same;
    queued_t entry;

    slot = index % RING;
    line_to_bytes(sent[link][slot].words, sent[link][slot].bytes);
    parity_check = sent[link][slot].bytes;
    rs_encode(parity_check);
    for (int i = 224; i < 240; i++) begin
      if (parity_check[i] != sent[link][slot].bytes[i]) begin
        report_error($sformatf("%s: codeword %0d is not an RS(240,224) codeword", link_text(link), index));
        break;
      end
    end
    bytes_to_packet(sent[link][slot].bytes, packet);
    header = packet[0];
    seq = int'(header[7:0]);
    kind = int'(header[11:10]);
    sent[link][slot].header_ok = header_valid(header);
    sent[link][slot].seq = seq;
    sent[link][slot].vc = int'(header[9:8]);
    sent[link][slot].kind = kind;
    sent[link][slot].offset = int'(header[23:16]);
    sent[link][slot].complete = 1'b1;
    if (!sent[link][slot].header_ok) begin
      report_error($sformatf("%s: link header 0x%08h is not valid", link_text(link), header));
      return;
    end
    if (trace) begin
      note($sformatf("%s: sent type %0d number %0d", link_text(link), kind, seq));
    end

    // Quiet time sends idle packets with number 0; the last quiet codeword may start up to the end of it
    if (sent[link][slot].start_cycle < first_start[link] + QUIET_CYCLES - WORDS) begin
      if (kind != TYPE_IDLE || seq != 0) begin
        report_error($sformatf("%s: quiet time codeword of type %0d number %0d", link_text(link), kind, seq));
      end
      return;
    end
    if (sent[link][slot].start_cycle < first_start[link] + QUIET_CYCLES + 8 && kind == TYPE_IDLE && seq == 0
        && gen_data_count[link] == 0) begin
      return;
    end

    case (kind)
      TYPE_IDLE: begin
        // With frames on and room in the window the generator sends data; a packet freed by an
        // acknowledge is built before it can go, so the window is taken from four codewords earlier
        acknowledged = acknowledge_before(link, sent[link][slot].start_cycle - 4 * WORDS);
        if (ahead(gen_next[link], acknowledged) < WINDOW && frames_always_on(link)) begin
          report_error($sformatf("%s: idle packet %0d while frames are enabled and the window from %0d has room",
                                 link_text(link), seq, acknowledged));
        end
        if (seq != gen_next[link] || header[9:8] != 2'd0 || header[23:16] != 8'hFF) begin
          report_error($sformatf("%s: idle header 0x%08h, expected number %0d, channel 0, no offset", link_text(link),
                                 header, gen_next[link]));
        end
        for (int k = 1; k < packet_count; k++) begin
          if (packet[k] != 32'hFFFF_FFFF) begin
            report_error($sformatf("%s: idle payload word %0d is 0x%08h", link_text(link), k, packet[k]));
            break;
          end
        end
      end
      TYPE_DATA: begin
        if (seq != gen_next[link]) begin
          report_error($sformatf("%s: data packet %0d, expected %0d", link_text(link), seq, gen_next[link]));
        end
        if (ahead(seq, gen_ack[link]) >= WINDOW) begin
          report_error($sformatf("%s: data packet %0d sent with acknowledge at %0d", link_text(link), seq,
                                 gen_ack[link]));
        end
        gen_store[link][seq] = packet;
        gen_stored[link][seq] = 1'b1;
        mark_set[link][seq] = -1;
        mark_used[link][seq] = -1;
        mark_recent[link][seq] = -1;
        mark_optional[link][seq] = 1'b0;
        acked_at[link][seq] = -1;
        gen_next[link] = (seq + 1) & 255;
        gen_data_count[link]++;
        data_sent[link]++;
        last_data_cycle[link] = sent[link][slot].start_cycle;
        last_data_index[link] = index;
        requests_for[link][seq] = 0;
        requests_named[link][seq] = 0;
        last_request_for[link][seq] = -1;
        check_data_packet(link, index, packet);
        entry.seq = seq;
        entry.words = packet;
        entry.check_enable = core_config[link][CFG_LINK_CTRL][1];
        entry.ref_config = core_config[link][CFG_REF];
        lane_queue[link].push_back(entry);
      end
      TYPE_REPLAY: begin
        replays_sent[link]++;
        tally[link][CNT_REPLAYS_SENT]++;
        last_replay_cycle[link] = sent[link][slot].start_cycle;
        if (!gen_stored[link][seq]) begin
          report_error($sformatf("%s: replay of number %0d, which was never sent", link_text(link), seq));
        end else begin
          same = header[23:0] == {gen_store[link][seq][0][23:12], 2'd3, gen_store[link][seq][0][9:0]};
          for (int k = 1; k < packet_count; k++) begin
            same &= packet[k] == gen_store[link][seq][k];
          end
          if (!same) begin
            report_error($sformatf("%s: replay of number %0d differs from the packet sent", link_text(link), seq));
          end
        end
      end
      default: ;
    endcase
  endfunction

  // A mark that a replay should already have answered
  function automatic bit replay_due(int link, int number, longint when);
    return mark_set[link][number] > mark_used[link][number] && mark_set[link][number] < when - 2 * WORDS
           && !mark_optional[link][number] && acked_at[link][number] <= mark_set[link][number];
  endfunction

  // At each codeword boundary: the oldest marked number first, then data, then idle
  function automatic void codeword_starts(int link, logic [31:0] header);
    int seq;
    int kind;
    int number;
    int base;
    seq = int'(header[7:0]);
    kind = int'(header[11:10]);
    if (!header_valid(header) || in_quiet(link, cycle)) begin
      return;
    end

    // The choice was made a few cycles before the first word, on the acknowledge of then
    base = acknowledge_before(link, cycle - 16);
    for (int offset = 0; offset < ahead(gen_next[link], base); offset++) begin
      number = (base + offset) & 255;
      if (kind == TYPE_REPLAY && number == seq) begin
        break;
      end
      if (replay_due(link, number, cycle)) begin
        report_error($sformatf("%s: type %0d number %0d sent while the replay of %0d is due", link_text(link), kind, seq,
                               number));
        break;
      end
    end
    if (kind != TYPE_REPLAY || !gen_stored[link][seq]) begin
      return;
    end

    // A replay answers a request that came after the number's last replay started
    if (!(mark_set[link][seq] > mark_used[link][seq] && mark_set[link][seq] <= cycle)) begin
      report_error($sformatf("%s: replay of number %0d that no request asked for", link_text(link), seq));
    end else if (acked_at[link][seq] > mark_set[link][seq] && acked_at[link][seq] + 16 < cycle) begin
      report_error($sformatf("%s: replay of number %0d after it was acknowledged", link_text(link), seq));
    end
    mark_used[link][seq] = cycle;
    mark_optional[link][seq] = 1'b0;

    // A request that met the choice may mark the number once more, or not
    if (mark_recent[link][seq] > cycle - 16) begin
      mark_set[link][seq] = mark_recent[link][seq];
      mark_used[link][seq] = mark_recent[link][seq] - 1;
      mark_optional[link][seq] = 1'b1;
    end
  endfunction

  // Capture the downlink words as they leave
  function automatic void watch_downlink(int link, logic [31:0] data, logic start);
    int slot;
    if (start) begin
      if (next_start[link] >= 0 && cycle != next_start[link]) begin
        report_error($sformatf("%s: codeword start after %0d cycles", link_text(link), cycle - next_start[link] + WORDS));
      end
      if (sent_word[link] >= 0 && sent_word[link] < WORDS) begin
        report_error($sformatf("%s: codeword cut after %0d words", link_text(link), sent_word[link]));
      end
      if (first_start[link] < 0) begin
        first_start[link] = cycle;
      end
      next_start[link] = cycle + WORDS;
      sent_count[link]++;
      slot = (sent_count[link] - 1) % RING;
      sent[link][slot].start_cycle = cycle;
      sent[link][slot].complete = 1'b0;
      sent[link][slot].session = session;
      sent[link][slot].notes = 0;
      sent[link][slot].kind = -1;
      sent_word[link] = 0;
      codeword_starts(link, demap_word(data) ^ scrambler_word[0]);
    end else if (next_start[link] >= 0 && cycle >= next_start[link]) begin
      report_error($sformatf("%s: no codeword start %0d cycles after the last", link_text(link), cycle - next_start[link] + WORDS));
      next_start[link] = -1;
    end
    stored_now[link] = 1'b0;
    if (sent_word[link] >= 0 && sent_word[link] < WORDS) begin
      stored_now[link] = 1'b1;
      slot = (sent_count[link] - 1) % RING;
      sent[link][slot].words[sent_word[link]] = data;
      sent_word[link]++;
      if (sent_word[link] == WORDS) begin
        check_sent(link, sent_count[link] - 1);
      end
    end
  endfunction

  // Downlink channel: a delay line with damage, lock loss and misplaced starts
  logic [31:0] fifo_data [LINKS][FIFO_SIZE];
  bit fifo_start [LINKS][FIFO_SIZE];
  int fifo_index [LINKS][FIFO_SIZE];
  int fifo_word [LINKS][FIFO_SIZE];
  longint fifo_in [LINKS];
  longint fifo_out [LINKS];
  int dl_delay [LINKS];
  bit dl_shrink [LINKS];
  int dl_pause_request [LINKS];
  int dl_pause_left [LINKS];
  int dl_unlock_left [LINKS];
  bit dl_cut [LINKS];
  int random_percent [LINKS];
  int random_low [LINKS];
  int random_high [LINKS];
  int idles_dropped [LINKS];

  typedef struct {
    int match;
    int seq;
    int count;
    int skip;
    int action;
    int errors;
    int position;
    int length;
    int value;
  } rule_t;
  rule_t rules [LINKS][$];

  // Plan for the codeword being delivered
  int plan_index [LINKS];
  logic [31:0] plan_data [LINKS][WORDS];
  bit plan_start [LINKS][WORDS];
  bit plan_valid [LINKS][WORDS];
  codeword_t plan_reference [LINKS];
  int plan_vector [LINKS];
  bit plan_forged [LINKS];
  int plan_unlock_word [LINKS];
  int plan_unlock_length [LINKS];
  longint burst_cycle [LINKS];

  // Decoder cases from the model
  logic [31:0] rs_cases [RS_RECORDS * RS_RECORD_WORDS];
  bit rs_cases_loaded = 1'b0;

  // Receive framing as the interface defines it, applied to what the bench drives
  int rx_count [LINKS];
  int rx_index [LINKS];
  bit rx_aligned [LINKS];
  bit rx_forged [LINKS];
  int rx_vector [LINKS];
  logic [31:0] rx_words [LINKS][WORDS];
  codeword_t rx_reference [LINKS];

  // Tallies since the last clear, in register order
  longint tally [LINKS][COUNTERS];
  longint global_tally [3];

  // Last codeword report expected in LAST_CW
  bit last_correctable [LINKS];
  logic [31:0] last_header [LINKS];
  int last_lost [LINKS];
  bit lost_since_clear [LINKS];
  bit decoded_since_clear [LINKS];

  // Tracker state as the interface defines it
  int trk_expected [LINKS];
  int trk_highest [LINKS];
  bit trk_held [LINKS][256];
  bit trk_forged [LINKS][256];
  packet_t trk_content [LINKS][256];
  int losses [LINKS];

  function automatic void reset_channel_model(int link);
    rx_count[link] = 0;
    trk_expected[link] = 0;
    trk_highest[link] = 0;
    for (int s = 0; s < 256; s++) begin
      trk_held[link][s] = 1'b0;
      trk_forged[link][s] = 1'b0;
    end
    for (int i = 0; i < counter_count; i++) begin
      tally[link][i] = 0;
    end
    last_correctable[link] = 1'b0;
    last_header[link] = 32'd0;
    lost_since_clear[link] = 1'b0;
    decoded_since_clear[link] = 1'b0;
  endfunction

  function automatic int missing_count(int link);
    int count;
    count = 0;
    while (count < ahead(trk_highest[link], trk_expected[link]) && !trk_held[link][(trk_expected[link] + count) & 255]) begin
      count++;
    end
    return count;
  endfunction

  // Apply the entry rule to a complete codeword
  function automatic void tracker_takes(int link, bit correctable, logic [31:0] header, packet_t content, bit forged);
    int seq;
    int kind;
    int candidate;
    bit good;
    seq = int'(header[7:0]);
    kind = int'(header[11:10]);
    good = correctable && header_valid(header);
    if (correctable && !header_valid(header)) begin
      tally[link][CNT_HEADER_FAILS]++;
    end
    if (good && kind == TYPE_REPLAY) begin
      tally[link][CNT_REPLAYS_RECEIVED]++;
    end
    if (good && (kind == TYPE_DATA || kind == TYPE_REPLAY)) begin
      if (ahead(seq, trk_expected[link]) < WINDOW && !trk_held[link][seq]) begin
        trk_held[link][seq] = 1'b1;
        trk_forged[link][seq] = forged;
        trk_content[link][seq] = content;
      end else begin
        tally[link][CNT_DUPLICATES]++;
      end
    end

    // Move H within 16 of E
    if (good && kind != 0) begin
      candidate = kind == TYPE_IDLE ? seq : (seq + 1) & 255;
      if (ahead(candidate, trk_expected[link]) <= WINDOW
          && ahead(candidate, trk_expected[link]) > ahead(trk_highest[link], trk_expected[link])) begin
        trk_highest[link] = candidate;
      end
    end
    tracker_release(link);
  endfunction

  // Release held numbers in order; forged content that was entered replaces the sent packet
  function automatic void tracker_release(int link);
    int seq;
    while (trk_held[link][trk_expected[link]]) begin
      seq = trk_expected[link];
      trk_held[link][seq] = 1'b0;
      if (trk_forged[link][seq]) begin
        foreach (lane_queue[link][i]) begin
          if (lane_queue[link][i].seq == seq) begin
            lane_queue[link][i].words = trk_content[link][seq];
            break;
          end
        end
      end
      tally[link][CNT_RELEASED]++;
      trk_expected[link] = (seq + 1) & 255;
      if (ahead(trk_highest[link], trk_expected[link]) > WINDOW) begin
        trk_highest[link] = trk_expected[link];
      end
    end
  endfunction

  // The tracker gave a number up
  function automatic void tracker_gives_up(int link, int seq);
    if (seq != trk_expected[link] || trk_held[link][seq]) begin
      report_error($sformatf("%s: number %0d given up while the next expected is %0d (held %0d)", link_text(link), seq,
                             trk_expected[link], trk_held[link][seq]));
    end
    if (ahead(seq, trk_expected[link]) < WINDOW) begin
      while (trk_expected[link] != ((seq + 1) & 255)) begin
        trk_held[link][trk_expected[link]] = 1'b0;
        trk_expected[link] = (trk_expected[link] + 1) & 255;
      end
    end
    if (ahead(trk_highest[link], trk_expected[link]) > WINDOW) begin
      trk_highest[link] = trk_expected[link];
    end
    tally[link][CNT_LOST]++;
    last_lost[link] = seq;
    lost_since_clear[link] = 1'b1;
    losses[link]++;
    tracker_release(link);
  endfunction

  // A complete codeword as the decoder sees it
  function automatic void codeword_complete(int link);
    codeword_t received;
    packet_t content;
    int damaged;
    int corrected;
    bit correctable;
    logic [31:0] header;
    int base;

    tally[link][CNT_CW_RECEIVED]++;
    if (rx_vector[link] >= 0) begin
      base = rx_vector[link] * RS_RECORD_WORDS;
      correctable = !rs_cases[base][8];
      corrected = int'(rs_cases[base][3:0]);
      for (int k = 0; k < packet_count; k++) begin
        content[k] = rs_cases[base + 121 + k];
      end
      header = content[0];
    end else if (rx_aligned[link]) begin
      line_t words;
      words = rx_words[link];
      line_to_bytes(words, received);
      damaged = 0;
      for (int i = 0; i < 240; i++) begin
        if (received[i] != rx_reference[link][i]) begin
          damaged++;
        end
      end
      correctable = damaged <= 8;
      corrected = correctable ? damaged : 0;
      bytes_to_packet(rx_reference[link], content);
      header = correctable ? content[0] : {received[3], received[2], received[1], received[0]};
    end else begin
      correctable = 1'b0;
      corrected = 0;
      header = rx_words[link][0];
    end

    if (correctable && corrected > 0) begin
      tally[link][CNT_CW_CORRECTED]++;
      tally[link][CNT_SYMBOLS_CORRECTED] += corrected;
    end
    if (!correctable) begin
      tally[link][CNT_CW_UNCORRECTABLE]++;
    end
    decoded_since_clear[link] = 1'b1;

    if (trace) begin
      note($sformatf("%s: codeword received, %s, header 0x%08h, damaged bytes %0d", link_text(link),
                     correctable ? "correctable" : "uncorrectable", header, corrected));
    end

    // Quiet time discards every codeword
    if (in_quiet(link, cycle)) begin
      return;
    end
    last_correctable[link] = correctable;
    last_header[link] = header;
    tracker_takes(link, correctable, header, content, rx_forged[link]);
  endfunction

  function automatic void receive_word(int link, bit valid, bit start, logic [31:0] data, int index, int word_index);
    if (!valid) begin
      if (rx_count[link] > 0) begin
        tally[link][CNT_FRAMING_ERRORS]++;
        if (trace) begin
          note($sformatf("%s: framing error, lock lost after %0d words", link_text(link), rx_count[link]));
        end
      end
      rx_count[link] = 0;
      return;
    end
    if (start) begin
      if (rx_count[link] > 0) begin
        tally[link][CNT_FRAMING_ERRORS]++;
        if (trace) begin
          note($sformatf("%s: framing error, start after %0d words", link_text(link), rx_count[link]));
        end
      end
      rx_count[link] = 0;
      rx_index[link] = index;
      rx_aligned[link] = word_index == 0 && index == plan_index[link];
      rx_forged[link] = plan_forged[link];
      rx_vector[link] = plan_vector[link];
      rx_reference[link] = plan_reference[link];
    end else if (rx_count[link] == 0) begin
      return;
    end else begin
      rx_aligned[link] &= index == rx_index[link] && word_index == rx_count[link];
    end
    if (rx_vector[link] >= 0 && !(index == rx_index[link] && word_index == rx_count[link])) begin
      rx_vector[link] = -1;
      rx_aligned[link] = 1'b0;
    end
    rx_words[link][rx_count[link]] = data;
    rx_count[link]++;
    if (rx_count[link] == WORDS) begin
      codeword_complete(link);
      rx_count[link] = 0;
    end
  endfunction

  // Move one symbol of a byte by one level
  function automatic void damage_byte(int link, int position);
    int word_index;
    int symbol;
    logic [3:0] level;
    word_index = position / 4;
    symbol = 2 * (position % 4) + random_range(0, 1);
    level = plan_data[link][word_index][4*symbol +: 4];
    if (level == 4'd15 || (level != 4'd0 && chance(50))) begin
      level = level - 4'd1;
    end else begin
      level = level + 4'd1;
    end
    plan_data[link][word_index][4*symbol +: 4] = level;
  endfunction

  // Damage a number of distinct bytes, outside the link header when asked
  function automatic void damage_bytes(int link, int count, bit spare_header);
    bit used [240];
    int position;
    for (int i = 0; i < 240; i++) begin
      used[i] = spare_header && i < 4;
    end
    for (int n = 0; n < count; n++) begin
      do begin
        position = random_range(0, 239);
      end while (used[position]);
      used[position] = 1'b1;
      damage_byte(link, position);
    end
  endfunction

  // Rebuild the plan's words from new codeword bytes
  function automatic void plan_from_bytes(int link, codeword_t bytes);
    line_t words;
    bytes_to_line(bytes, words);
    for (int k = 0; k < word_count; k++) begin
      plan_data[link][k] = words[k];
    end
  endfunction

  // Find the first CSI-2 header of a kind in a sent packet
  function automatic int note_word_of(int link, int slot, int kind);
    for (int n = 0; n < sent[link][slot].notes; n++) begin
      if ((kind < 0 && sent[link][slot].note_kind[n] != 4) || sent[link][slot].note_kind[n] == kind) begin
        return sent[link][slot].note_word[n];
      end
    end
    return -1;
  endfunction

  // Decide what happens to a codeword as its first word leaves the delay line
  function automatic void plan_codeword(int link, int index);
    int slot;
    int chosen;
    int errors;
    int word_index;
    codeword_t bytes;
    packet_t packet;
    rule_t rule;
    logic [31:0] word;

    slot = index % RING;
    plan_index[link] = index;
    plan_vector[link] = -1;
    plan_forged[link] = 1'b0;
    plan_unlock_word[link] = -1;
    for (int k = 0; k < word_count; k++) begin
      plan_data[link][k] = sent[link][slot].words[k];
      plan_start[link][k] = k == 0;
      plan_valid[link][k] = 1'b1;
    end
    plan_reference[link] = sent[link][slot].bytes;
    if (!sent[link][slot].complete) begin
      return;
    end

    // First rule that matches the packet
    chosen = -1;
    foreach (rules[link][i]) begin
      if ((rules[link][i].match & (1 << sent[link][slot].kind)) != 0
          && (rules[link][i].seq < 0 || rules[link][i].seq == sent[link][slot].seq)) begin
        if (rules[link][i].skip > 0) begin
          rules[link][i].skip--;
        end else begin
          chosen = i;
        end
        break;
      end
    end

    if (chosen < 0) begin
      if (random_percent[link] > 0 && chance(random_percent[link])) begin
        damage_bytes(link, random_range(random_low[link], random_high[link]), 1'b0);
      end
      return;
    end

    rule = rules[link][chosen];
    if (trace) begin
      note($sformatf("%s: action %0d on type %0d number %0d", link_text(link), rule.action, sent[link][slot].kind,
                     sent[link][slot].seq));
    end
    if (rules[link][chosen].count > 0) begin
      rules[link][chosen].count--;
      if (rules[link][chosen].count == 0) begin
        rules[link].delete(chosen);
      end
    end

    bytes = sent[link][slot].bytes;
    bytes_to_packet(bytes, packet);
    case (rule.action)
      ACTION_ERRORS: begin
        damage_bytes(link, rule.errors, rule.position != 0);
      end
      ACTION_DROP: begin
        for (int k = 0; k < word_count; k++) begin
          plan_valid[link][k] = 1'b0;
        end
      end
      ACTION_UNLOCK: begin
        plan_unlock_word[link] = rule.position;
        plan_unlock_length[link] = rule.length;
      end
      ACTION_EXTRA_START: begin
        plan_start[link][rule.position] = 1'b1;
      end
      ACTION_NO_START: begin
        plan_start[link][0] = 1'b0;
      end
      ACTION_SHIFT: begin
        plan_start[link][0] = 1'b0;
        plan_start[link][rule.position] = 1'b1;
        rules[link].push_front('{MATCH_ANY, -1, 1, 0, ACTION_NO_START, 0, 0, 0, 0});
      end
      ACTION_BAD_CHECK: begin
        packet[0][31:24] = packet[0][31:24] ^ 8'h5A;
        packet_to_bytes(packet, bytes);
        plan_from_bytes(link, bytes);
        plan_reference[link] = bytes;
        plan_forged[link] = 1'b1;
        damage_bytes(link, rule.errors, 1'b0);
      end
      ACTION_ALIAS: begin
        packet[0] = make_header(rule.value, int'(packet[0][9:8]), int'(packet[0][11:10]), int'(packet[0][23:16]));
        for (int i = 0; i < 4; i++) begin
          bytes[i] = packet[0][8*i +: 8];
        end
        plan_from_bytes(link, bytes);
        damage_bytes(link, rule.errors, 1'b1);
      end
      ACTION_CSI_ECC, ACTION_CSI_COUNT, ACTION_CSI_CHANNEL: begin
        word_index = note_word_of(link, slot, rule.action == ACTION_CSI_COUNT ? 3 : -1);
        if (word_index >= 0) begin
          word = packet[word_index + 1];
          case (rule.action)
            ACTION_CSI_ECC: word[24] = ~word[24];
            ACTION_CSI_COUNT: word = csi_header(int'(word[7:0]), int'(word[23:8]) + 2);
            default: word = csi_header(int'({~word[7], word[6:0]}), int'(word[23:8]));
          endcase
          packet[word_index + 1] = word;
          packet_to_bytes(packet, bytes);
          plan_from_bytes(link, bytes);
          plan_reference[link] = bytes;
          plan_forged[link] = 1'b1;
          note($sformatf("%s: CSI-2 header 0x%08h forged into packet %0d at payload word %0d", link_text(link), word,
                         sent[link][slot].seq, word_index));
        end
      end
      ACTION_FRAME_ENDS: begin
        packet[0] = make_header(sent[link][slot].seq, BURST_CHANNEL, TYPE_DATA, 0);
        for (int k = 1; k < packet_count; k++) begin
          packet[k] = csi_header(BURST_CHANNEL * 64 + 1, k);
        end
        packet_to_bytes(packet, bytes);
        plan_from_bytes(link, bytes);
        plan_reference[link] = bytes;
        plan_forged[link] = 1'b1;
        burst_cycle[link] = cycle;
        note($sformatf("%s: packet %0d forged into %0d frame ends on channel %0d", link_text(link), sent[link][slot].seq,
                       PAYLOAD_WORDS, BURST_CHANNEL));
      end
      ACTION_VECTOR: begin
        for (int k = 0; k < word_count; k++) begin
          plan_data[link][k] = rs_cases[rule.value * RS_RECORD_WORDS + 61 + k];
        end
        plan_vector[link] = rule.value;
      end
      default: ;
    endcase
  endfunction

  // Drive the downlink receiver of one link for this cycle
  function automatic void deliver_downlink(int link, output logic [31:0] data, output bit start, output bit valid);
    int position;
    int index;
    int word_index;
    data = 32'd0;
    start = 1'b0;
    valid = 1'b0;

    // Drop idle codewords while the line is longer than asked
    position = int'(fifo_out[link] % FIFO_SIZE);
    while (dl_shrink[link] && fifo_in[link] - fifo_out[link] > dl_delay[link] + WORDS && fifo_start[link][position]
           && fifo_word[link][position] == 0 && sent[link][fifo_index[link][position] % RING].complete
           && sent[link][fifo_index[link][position] % RING].kind == TYPE_IDLE && dl_pause_left[link] == 0
           && dl_pause_request[link] == 0) begin
      fifo_out[link] += WORDS;
      idles_dropped[link]++;
      position = int'(fifo_out[link] % FIFO_SIZE);
    end

    if (dl_pause_left[link] > 0) begin
      dl_pause_left[link]--;
      receive_word(link, 1'b0, 1'b0, 32'd0, -1, -1);
      return;
    end
    if (fifo_in[link] - fifo_out[link] <= dl_delay[link]) begin
      receive_word(link, 1'b0, 1'b0, 32'd0, -1, -1);
      return;
    end

    index = fifo_index[link][position];
    word_index = fifo_word[link][position];
    if (word_index == 0 && dl_pause_request[link] > 0) begin
      dl_pause_left[link] = dl_pause_request[link] - 1;
      dl_pause_request[link] = 0;
      receive_word(link, 1'b0, 1'b0, 32'd0, -1, -1);
      return;
    end
    fifo_out[link]++;
    if (word_index == 0 && index >= 0) begin
      plan_codeword(link, index);
    end

    if (index >= 0 && index == plan_index[link]) begin
      data = plan_data[link][word_index];
      start = plan_start[link][word_index];
      valid = plan_valid[link][word_index];
      if (word_index == plan_unlock_word[link]) begin
        dl_unlock_left[link] = plan_unlock_length[link];
      end
    end else begin
      data = fifo_data[link][position];
      start = fifo_start[link][position];
      valid = 1'b1;
    end
    if (dl_unlock_left[link] > 0) begin
      dl_unlock_left[link]--;
      valid = 1'b0;
    end
    if (dl_cut[link]) begin
      valid = 1'b0;
    end
    if (!valid) begin
      start = 1'b0;
    end
    receive_word(link, valid, start, data, index, word_index);
  endfunction

  function automatic void push_downlink(int link, logic [31:0] data, logic start);
    int position;
    position = int'(fifo_in[link] % FIFO_SIZE);
    fifo_data[link][position] = data;
    fifo_start[link][position] = start;
    fifo_index[link][position] = stored_now[link] ? sent_count[link] - 1 : -1;
    fifo_word[link][position] = stored_now[link] ? sent_word[link] - 1 : -1;
    fifo_in[link]++;
  endfunction

  function automatic void add_rule(int link, int match, int seq, int count, int action, int errors = 0,
                                   int position = 0, int length = 0, int value = 0, int skip = 0);
    rule_t rule;
    rule.match = match;
    rule.seq = seq;
    rule.count = count;
    rule.skip = skip;
    rule.action = action;
    rule.errors = errors;
    rule.position = position;
    rule.length = length;
    rule.value = value;
    rules[link].push_back(rule);
  endfunction

  // Uplink: the tracker's words, then a delay line with corruption
  typedef struct {
    longint due;
    logic [31:0] word;
  } uplink_t;
  uplink_t ul_queue [LINKS][$];
  int ul_delay [LINKS];
  bit ul_cut [LINKS];
  int ul_corrupt_percent [LINKS];
  int ul_drop_percent [LINKS];
  longint ul_last_cycle [LINKS];
  int ul_last_ack [LINKS];
  int ul_words [LINKS];
  longint last_request_cycle [LINKS];
  int requests_for [LINKS][256];
  int requests_named [LINKS][256];
  longint last_request_for [LINKS][256];
  int repeat_first [LINKS];
  int repeat_count [LINKS];
  longint repeat_cycle [LINKS];
  longint timeout_settled [LINKS];
  longint last_loss_cycle [LINKS];

  function automatic void reset_uplink_model(int link);
    ul_last_cycle[link] = -1;
    ul_last_ack[link] = -1;
    repeat_first[link] = -1;
    repeat_count[link] = 0;
    repeat_cycle[link] = -100000;
    for (int s = 0; s < 256; s++) begin
      requests_for[link][s] = 0;
      requests_named[link][s] = 0;
      last_request_for[link][s] = -1;
    end
  endfunction

  // Check each word that the tracker sends
  function automatic void watch_uplink(int link, logic [31:0] word);
    int ack;
    int first;
    int count;
    int interval;
    int flip;
    uplink_t item;

    ul_words[link]++;
    if (trace) begin
      note($sformatf("%s: uplink word ack %0d%s", link_text(link), word[7:0],
                     word[20] ? $sformatf(", request %0d count %0d", word[15:8], word[19:16] + 1) : ""));
    end
    if (word[23:21] != 3'b101 || word[31:24] != crc8(word[23:0])) begin
      report_error($sformatf("%s: uplink word 0x%08h has a wrong tag or check", link_text(link), word));
    end
    if (first_start[link] < 0 || cycle < first_start[link] + QUIET_CYCLES - 16) begin
      report_error($sformatf("%s: uplink word 0x%08h in the quiet time", link_text(link), word));
    end

    // One word every UL_GAP cycles
    if (ul_last_cycle[link] >= 0 && ul_last_cycle[link] >= gap_settled[link]) begin
      interval = int'(cycle - ul_last_cycle[link]);
      if (gap_either[link] && interval != gap_old[link] && interval != gap_new[link]) begin
        report_error($sformatf("%s: uplink words %0d cycles apart, UL_GAP gives %0d or %0d", link_text(link), interval,
                               gap_old[link], gap_new[link]));
      end else if (!gap_either[link] && interval != gap_new[link]) begin
        report_error($sformatf("%s: uplink words %0d cycles apart, UL_GAP gives %0d", link_text(link), interval,
                               gap_new[link]));
      end
    end
    ul_last_cycle[link] = cycle;

    // Cumulative acknowledge moves forward, never past what was sent
    ack = int'(word[7:0]);
    if (ul_last_ack[link] >= 0) begin
      if (ahead(ack, ul_last_ack[link]) > WINDOW) begin
        report_error($sformatf("%s: acknowledge moves back from %0d to %0d", link_text(link), ul_last_ack[link], ack));
      end else if (ahead(ack, ul_last_ack[link]) > ahead(gen_next[link], ul_last_ack[link])) begin
        report_error($sformatf("%s: acknowledge %0d passes the next number to send, %0d", link_text(link), ack,
                               gen_next[link]));
      end
    end
    ul_last_ack[link] = ack;

    // A request names numbers that were sent, except a timeout request for E
    if (word[20]) begin
      first = int'(word[15:8]);
      count = int'(word[19:16]) + 1;
      tally[link][CNT_REQUESTS]++;
      last_request_cycle[link] = cycle;
      requests_named[link][first]++;

      // Only a request made while the number is the next to release counts toward RETRY_LIMIT
      if (first == ack) begin
        requests_for[link][first]++;
        last_request_for[link][first] = cycle;
      end

      // The same request again comes only after the timeout
      if (first == repeat_first[link] && count == repeat_count[link] && cycle < repeat_cycle[link] + timeout_now(link) - gap_new[link]
          && repeat_cycle[link] > timeout_settled[link]) begin
        report_error($sformatf("%s: request for %0d count %0d repeated after %0d cycles, TIMEOUT is %0d", link_text(link),
                               first, count, cycle - repeat_cycle[link], timeout_now(link)));
      end
      repeat_first[link] = first;
      repeat_count[link] = count;
      repeat_cycle[link] = cycle;
      if (ahead(first, ack) >= WINDOW) begin
        report_error($sformatf("%s: request for %0d outside the window from %0d", link_text(link), first, ack));
      end else if (!(count == 1 && first == ack)
                   && ahead((first + count - 1) & 255, ack) >= ahead(gen_next[link], ack)) begin
        report_error($sformatf("%s: request for %0d to %0d, but only numbers before %0d were sent", link_text(link),
                               first, (first + count - 1) & 255, gen_next[link]));
      end
    end

    // Into the delay line, with the channel's damage
    if (ul_cut[link] || chance(ul_drop_percent[link])) begin
      return;
    end
    item.due = cycle + ul_delay[link];
    item.word = word;
    if (chance(ul_corrupt_percent[link])) begin
      flip = random_range(0, 23);
      item.word[flip] = ~item.word[flip];
    end
    ul_queue[link].push_back(item);
  endfunction

  function automatic int timeout_now(int link);
    return timeout_of(core_config[link][CFG_TIMEOUT]);
  endfunction

  // Generator's view of an uplink word it receives
  function automatic void generator_hears(int link, logic [31:0] word);
    int ack;
    int first;
    int count;
    int number;
    if (in_quiet(link, cycle) || word[23:21] != 3'b101 || word[31:24] != crc8(word[23:0])) begin
      return;
    end
    ack = int'(word[7:0]);
    if (ahead(ack, gen_ack[link]) <= ahead(gen_next[link], gen_ack[link])) begin
      if (gen_ack[link] != ack) begin
        ack_history[link][ack_history_count[link] % 16] = ack;
        ack_history_cycle[link][ack_history_count[link] % 16] = cycle;
        ack_history_count[link]++;
      end
      while (gen_ack[link] != ack) begin
        acked_at[link][gen_ack[link]] = cycle;
        gen_ack[link] = (gen_ack[link] + 1) & 255;
      end
    end
    if (word[20]) begin
      first = int'(word[15:8]);
      count = int'(word[19:16]) + 1;
      for (int i = 0; i < count; i++) begin
        number = (first + i) & 255;
        // Keep the time of the oldest mark that no replay has used yet
        if (ahead(number, gen_ack[link]) < ahead(gen_next[link], gen_ack[link])) begin
          mark_recent[link][number] = cycle;
          if (mark_set[link][number] <= mark_used[link][number] || mark_optional[link][number]) begin
            mark_set[link][number] = cycle;
          end
          mark_optional[link][number] = 1'b0;
        end
      end
    end
  endfunction

  // Send a word of the bench's own on the uplink after the usual delay
  function automatic void forge_uplink(int link, logic [31:0] word, int delay);
    uplink_t item;
    item.due = cycle + delay;
    item.word = word;
    ul_queue[link].push_back(item);
  endfunction

  function automatic void deliver_uplink(int link, output logic [31:0] word, output bit valid);
    word = 32'd0;
    valid = 1'b0;
    if (ul_queue[link].size() > 0 && ul_queue[link][0].due <= cycle) begin
      word = ul_queue[link][0].word;
      valid = 1'b1;
      void'(ul_queue[link].pop_front());
      generator_hears(link, word);
    end
  endfunction

  // Reference stream: the host side and the memory it should hold
  typedef struct {
    logic [127:0] data;
    bit last;
  } beat_t;
  beat_t ref_queue [$];
  int ref_gap_percent = 0;
  logic [127:0] ref_memory [1024];
  int ref_address = 0;
  bit ref_address_due = 1'b1;
  longint ref_first_cycle = -1;
  longint ref_last_cycle = -1;

  function automatic logic [127:0] ref_beat_of(int link, int line, int beat);
    logic [127:0] data;
    int seed;
    int step;
    seed = int'(core_config[link][CFG_PATTERN][7:0]);
    step = int'(core_config[link][CFG_PATTERN][15:8]);
    for (int i = 0; i < 16; i++) begin
      data[8*i +: 8] = 8'((seed + line * step + 16 * beat + i) & 255);
    end
    return data;
  endfunction

  function automatic int stride_of(logic [31:0] ref_config);
    return ref_config[13:10] > 4'd10 ? 10 : int'(ref_config[13:10]);
  endfunction

  function automatic int lines_log_of(logic [31:0] ref_config);
    return ref_config[17:14] > 4'd10 ? 10 : int'(ref_config[17:14]);
  endfunction

  function automatic int line_beat(logic [31:0] ref_config, int line);
    return (int'(ref_config[9:0]) + (line % (1 << lines_log_of(ref_config))) * (1 << stride_of(ref_config))) % 1024;
  endfunction

  // Queue one stream packet that writes count beats from a start beat
  function automatic void queue_reference(int start_beat, logic [127:0] beats [$]);
    beat_t beat;
    beat.data = 128'(start_beat);
    beat.last = beats.size() == 0;
    ref_queue.push_back(beat);
    foreach (beats[i]) begin
      beat.data = beats[i];
      beat.last = i == beats.size() - 1;
      ref_queue.push_back(beat);
    end
  endfunction

  // Zero every beat that no link's lines use, so that the memory image is known
  function automatic void queue_unused_references();
    bit used [1024];
    logic [127:0] beats [$];
    frame_config_t config_value;
    int first;
    for (int beat = 0; beat < 1024; beat++) begin
      used[beat] = 1'b0;
    end
    for (int link = 0; link < link_count; link++) begin
      config_value = frame_config_of(link);
      for (int line = 1; line <= config_value.lines && line <= (1 << lines_log_of(core_config[link][CFG_REF])); line++) begin
        for (int beat = 0; beat < (config_value.line_bytes + 15) / 16; beat++) begin
          used[(line_beat(core_config[link][CFG_REF], line) + beat) % 1024] = 1'b1;
        end
      end
    end
    first = -1;
    for (int beat = 0; beat <= 1024; beat++) begin
      if (beat < 1024 && !used[beat]) begin
        if (first < 0) begin
          first = beat;
        end
        beats.push_back(128'd0);
      end else if (first >= 0) begin
        queue_reference(first, beats);
        beats.delete();
        first = -1;
      end
    end
  endfunction

  // Queue the reference lines of a link for its configured frames
  function automatic void queue_link_references(int link);
    logic [127:0] beats [$];
    frame_config_t config_value;
    int slots;
    config_value = frame_config_of(link);
    slots = 1 << lines_log_of(core_config[link][CFG_REF]);
    for (int line = 1; line <= config_value.lines && line <= slots; line++) begin
      beats.delete();
      for (int beat = 0; beat < (config_value.line_bytes + 15) / 16; beat++) begin
        beats.push_back(ref_beat_of(link, line, beat));
      end
      queue_reference(line_beat(core_config[link][CFG_REF], line), beats);
    end
  endfunction

  function automatic void drive_reference(output logic [127:0] data, output bit valid, output bit last);
    data = ref_tdata;
    valid = ref_tvalid;
    last = ref_tlast;

    // Take an accepted beat into the memory image
    if (ref_tvalid && ref_tready) begin
      if (ref_address_due) begin
        ref_address = int'(ref_tdata[9:0]);
        ref_address_due = 1'b0;
      end else begin
        ref_memory[ref_address] = ref_tdata;
        ref_address = (ref_address + 1) % 1024;
        global_tally[GLOBAL_REF_BEATS]++;
      end
      if (ref_tlast) begin
        ref_address_due = 1'b1;
        global_tally[GLOBAL_REF_PACKETS]++;
      end
      ref_last_cycle = cycle;
      void'(ref_queue.pop_front());
      valid = 1'b0;
    end

    // A beat stays offered until it is taken
    if (!valid && ref_queue.size() > 0 && !chance(ref_gap_percent)) begin
      if (ref_first_cycle < 0) begin
        ref_first_cycle = cycle;
      end
      data = ref_queue[0].data;
      last = ref_queue[0].last;
      valid = 1'b1;
    end
  endfunction

  // Event stream: records and the lane model that predicts them
  typedef struct {
    int kind;
    int vc;
    int flags;
    int a;
    int b;
    int c;
    bit care_a;
    bit care_bc;
  } record_t;
  record_t expected_records [LINKS][$];

  typedef struct {
    bit placed;
    bit in_long;
    bit footer_due;
    int remaining;
    logic [15:0] crc;
    int wc;
    bit line_known;
    int line_number;
    bit long_has_line;
    int long_line;
    bit comparing;
    logic [31:0] ref_config;
    int byte_index;
    int differ;
    int frame_number;
    bit frame_known;
    int lines_recorded;
    int lines_bad;
  } lane_t;
  lane_t lane [LINKS][4];

  int evt_ready_percent = 100;
  bit drops_allowed = 1'b0;
  int records_dropped [LINKS];
  int uncounted_drops = 0;
  int burst_records_seen = 0;
  int records_seen [LINKS];
  int records_kind [LINKS][5];
  int lines_good [LINKS];
  int lines_uncompared [LINKS];
  logic [63:0] evt_held = 64'd0;
  bit evt_waiting = 1'b0;

  function automatic void reset_lane_model(int link);
    expected_records[link].delete();
    for (int vc = 0; vc < 4; vc++) begin
      lane[link][vc].placed = 1'b1;
      lane[link][vc].in_long = 1'b0;
      lane[link][vc].line_known = 1'b0;
      lane[link][vc].frame_known = 1'b0;
      lane[link][vc].lines_recorded = 0;
      lane[link][vc].lines_bad = 0;
    end
  endfunction

  function automatic void expect_record(int link, int kind, int vc, int flags, int a, int b, int c, bit care_a, bit care_bc);
    record_t record;
    record.kind = kind;
    record.vc = vc;
    record.flags = flags;
    record.a = a;
    record.b = b;
    record.c = c;
    record.care_a = care_a;
    record.care_bc = care_bc;
    expected_records[link].push_back(record);
  endfunction

  function automatic void lane_loses_place(int link, int vc);
    lane[link][vc].placed = 1'b0;
    lane[link][vc].in_long = 1'b0;
    lane[link][vc].line_known = 1'b0;
    lane[link][vc].frame_known = 1'b0;
  endfunction

  // Reference byte of a line as the memory image holds it now
  function automatic logic [7:0] reference_byte(logic [31:0] ref_config, int line, int index);
    int beat;
    beat = (line_beat(ref_config, line) + index / 16) % 1024;
    return ref_memory[beat][8 * (index % 16) +: 8];
  endfunction

  // Lane model: one released packet
  function automatic void lane_takes(int link, queued_t entry);
    int vc;
    int w;
    logic [31:0] word;
    logic [7:0] identifier;
    int data_type;
    int flags;
    lane_t context_value;

    vc = int'(entry.words[0][9:8]);
    context_value = lane[link][vc];
    w = 0;
    if (!context_value.placed) begin
      if (entry.words[0][23:16] == 8'hFF) begin
        return;
      end
      context_value.placed = 1'b1;
      context_value.in_long = 1'b0;
      w = int'(entry.words[0][23:16]);
    end

    while (w < PAYLOAD_WORDS) begin
      word = entry.words[w + 1];
      w++;

      // Payload and footer of a long packet
      if (context_value.in_long) begin
        if (!context_value.footer_due) begin
          for (int i = 0; i < 4; i++) begin
            context_value.crc = crc16_byte(context_value.crc, word[8*i +: 8]);
            if (context_value.comparing
                && word[8*i +: 8] != reference_byte(context_value.ref_config, context_value.long_line, context_value.byte_index)) begin
              context_value.differ++;
            end
            context_value.byte_index++;
          end
          context_value.remaining -= 4;
          context_value.footer_due = context_value.remaining <= 0;
        end else begin
          flags = (word[15:0] != context_value.crc ? 1 : 0) | (context_value.comparing ? 0 : 2);
          expect_record(link, KIND_LINE, vc, flags, context_value.long_has_line ? context_value.long_line : 0,
                        context_value.wc, context_value.comparing ? (context_value.differ > 65535 ? 65535 : context_value.differ) : 0,
                        context_value.long_has_line, 1'b1);
          context_value.lines_recorded++;
          if (flags[0] || (context_value.comparing && context_value.differ > 0)) begin
            context_value.lines_bad++;
          end
          context_value.in_long = 1'b0;
        end
        continue;
      end

      // Padding ends the packet
      identifier = word[7:0];
      if (identifier == 8'hFF) begin
        break;
      end

      // Header checks
      data_type = int'(identifier[5:0]);
      flags = 0;
      if (word[31:24] != csi_ecc(word[23:0])) begin
        flags |= 1;
      end
      if (csi_long(identifier) && (word[23:8] == 16'd0 || word[23:8] > 16'd4092 || word[9:8] != 2'd0)) begin
        flags |= 2;
      end
      if (int'(identifier[7:6]) != vc) begin
        flags |= 4;
      end
      if (flags != 0) begin
        expect_record(link, KIND_FORMAT, vc, flags, int'(word[23:8]), int'(identifier), 0, 1'b1, 1'b1);
        lane[link][vc] = context_value;
        lane_loses_place(link, vc);
        return;
      end

      if (csi_long(identifier)) begin
        context_value.in_long = 1'b1;
        context_value.wc = int'(word[23:8]);
        context_value.remaining = context_value.wc;
        context_value.footer_due = 1'b0;
        context_value.crc = 16'hFFFF;
        context_value.long_has_line = context_value.line_known;
        context_value.long_line = context_value.line_number;
        context_value.line_known = 1'b0;
        context_value.comparing = context_value.long_has_line && entry.check_enable;
        context_value.ref_config = entry.ref_config;
        context_value.byte_index = 0;
        context_value.differ = 0;
      end else if (data_type == 0) begin
        context_value.frame_number = int'(word[23:8]);
        context_value.frame_known = 1'b1;
        context_value.lines_recorded = 0;
        context_value.lines_bad = 0;
      end else if (data_type == 1) begin
        expect_record(link, KIND_FRAME, vc, 0, int'(word[23:8]), context_value.lines_bad, context_value.lines_recorded,
                      context_value.frame_known, context_value.frame_known);
      end else if (data_type == 2) begin
        context_value.line_known = 1'b1;
        context_value.line_number = int'(word[23:8]);
      end
    end
    lane[link][vc] = context_value;
  endfunction

  // Lane model: a packet given up
  function automatic void lane_loss(int link);
    for (int vc = 0; vc < 4; vc++) begin
      lane_loses_place(link, vc);
    end
  endfunction

  function automatic string record_text(int kind, int vc, int flags, int a, int b, int c);
    return $sformatf("kind %0d channel %0d flags 0x%02h a %0d b %0d c %0d", kind, vc, flags, a, b, c);
  endfunction

  function automatic bit record_matches(record_t expected, int kind, int vc, int flags, int a, int b, int c);
    return expected.kind == kind && expected.vc == vc && expected.flags == flags && (!expected.care_a || expected.a == a)
           && (!expected.care_bc || (expected.b == b && expected.c == c));
  endfunction

  // Release the next packet into the lane model
  function automatic bit lane_advance(int link);
    queued_t entry;
    if (lane_queue[link].size() == 0) begin
      return 1'b0;
    end
    entry = lane_queue[link].pop_front();
    lane_takes(link, entry);
    return 1'b1;
  endfunction

  // Compare one received record with the lane model
  function automatic void take_record(logic [63:0] data);
    int kind;
    int link;
    int vc;
    int flags;
    int a;
    int b;
    int c;
    int found;
    int seq;
    record_t expected;

    kind = int'(data[63:60]);
    link = int'(data[59:58]);
    vc = int'(data[57:56]);
    flags = int'(data[55:48]);
    a = int'(data[47:32]);
    b = int'(data[31:16]);
    c = int'(data[15:0]);
    if (link >= LINKS || kind < KIND_LINE || kind > KIND_FORMAT) begin
      report_error($sformatf("event record 0x%016h names link %0d, kind %0d", data, link, kind));
      return;
    end
    records_seen[link]++;
    records_kind[link][kind]++;
    if (vc == BURST_CHANNEL) begin
      burst_records_seen++;
    end
    case (kind)
      KIND_LINE: tally[link][CNT_LINES_CHECKED]++;
      KIND_FRAME: tally[link][CNT_FRAMES]++;
      KIND_FORMAT: tally[link][CNT_FORMAT_ERRORS]++;
      default: ;
    endcase
    if (kind == KIND_LINE && (flags[0] || c != 0)) begin
      tally[link][CNT_LINES_BAD]++;
    end
    if (kind == KIND_LINE && flags == 0 && c == 0) begin
      lines_good[link]++;
    end
    if (kind == KIND_LINE && flags == 2) begin
      lines_uncompared[link]++;
    end

    // A loss follows the packets released before it
    if (kind == KIND_LOSS) begin
      seq = a & 255;
      if (vc != 0 || flags != 0 || b != 0 || c != 0 || a > 255) begin
        report_error($sformatf("%s: loss record 0x%016h has fields that should be 0", link_text(link), data));
      end
      found = 0;
      foreach (lane_queue[link][i]) begin
        if (lane_queue[link][i].seq == seq) begin
          found = 1;
          break;
        end
      end
      if (!found) begin
        report_error($sformatf("%s: loss of number %0d, which is not waiting to be released", link_text(link), seq));
        return;
      end
      while (lane_queue[link][0].seq != seq) begin
        void'(lane_advance(link));
      end
      void'(lane_queue[link].pop_front());
      if (expected_records[link].size() > 0) begin
        if (drops_allowed) begin
          records_dropped[link] += expected_records[link].size();
          expected_records[link].delete();
        end else begin
          expected = expected_records[link][0];
          report_error($sformatf("%s: loss of %0d arrives before the record %s", link_text(link), seq,
                                 record_text(expected.kind, expected.vc, expected.flags, expected.a, expected.b, expected.c)));
          expected_records[link].delete();
        end
      end
      note($sformatf("%s: loss of number %0d", link_text(link), seq));
      last_loss_cycle[link] = cycle;
      lane_loss(link);
      tracker_gives_up(link, seq);
      return;
    end

    // Release packets until the model has a record to compare
    while (expected_records[link].size() == 0 && lane_advance(link)) begin
    end
    if (expected_records[link].size() == 0) begin
      report_error($sformatf("%s: record %s with no released packet to explain it", link_text(link),
                             record_text(kind, vc, flags, a, b, c)));
      return;
    end
    expected = expected_records[link][0];
    if (record_matches(expected, kind, vc, flags, a, b, c)) begin
      void'(expected_records[link].pop_front());
      return;
    end

    // With back-pressure a missing record may have been dropped
    if (drops_allowed) begin
      while (expected_records[link].size() < 160 && lane_advance(link)) begin
      end
      for (int i = 1; i < expected_records[link].size(); i++) begin
        if (record_matches(expected_records[link][i], kind, vc, flags, a, b, c)) begin
          records_dropped[link] += i;
          for (int j = 0; j <= i; j++) begin
            void'(expected_records[link].pop_front());
          end
          return;
        end
      end
    end
    report_error($sformatf("%s: record %s, expected %s", link_text(link), record_text(kind, vc, flags, a, b, c),
                           record_text(expected.kind, expected.vc, expected.flags, expected.a, expected.b, expected.c)));
    void'(expected_records[link].pop_front());
  endfunction

  function automatic void watch_events();
    if (evt_tvalid && evt_tready) begin
      if (!evt_tlast) begin
        report_error($sformatf("event record 0x%016h without evt_tlast", evt_tdata));
      end
      take_record(evt_tdata);
      evt_waiting = 1'b0;
    end else if (evt_waiting && core_rst_n && (!evt_tvalid || evt_tdata != evt_held)) begin
      report_error($sformatf("event record 0x%016h withdrawn before it was taken", evt_held));
      evt_waiting = 1'b0;
    end else if (evt_tvalid && !evt_tready) begin
      evt_waiting = 1'b1;
      evt_held = evt_tdata;
    end
    if (!core_rst_n) begin
      evt_waiting = 1'b0;
    end
  endfunction

  // Ports of a domain in reset take no transfer
  function automatic void check_reset_gating();
    if (ref_tready !== 1'b0 || evt_tvalid !== 1'b0 || phy_ul_tx_valid !== '0) begin
      report_error($sformatf("core_rst_n is low, but ref_tready %b, evt_tvalid %b, phy_ul_tx_valid %b", ref_tready,
                             evt_tvalid, phy_ul_tx_valid));
    end
    if (reset_edges >= 2 && phy_dl_tx_start !== '0) begin
      report_error("a downlink codeword starts while core_rst_n is low");
    end
  endfunction

  int reset_edges = 0;
  int apb_reset_edges = 0;

  // Activity since the last core reset, for the not-ready checks
  bit port_active = 1'b0;
  longint port_active_cycle = -1;

  // Everything that happens at a core_clk edge
  always @(posedge core_clk) begin : core_side
    logic [31:0] data;
    bit start;
    bit valid;
    logic [127:0] ref_data;
    bit ref_valid;
    bit ref_last;
    cycle <= cycle + 1;

    for (int link = 0; link < link_count; link++) begin
      if (core_rst_n) begin
        watch_downlink(link, phy_dl_tx_data[32*link +: 32], phy_dl_tx_start[link]);
      end else begin
        stored_now[link] = 1'b0;
      end
      push_downlink(link, phy_dl_tx_data[32*link +: 32], phy_dl_tx_start[link]);
      if (phy_ul_tx_valid[link] === 1'b1) begin
        watch_uplink(link, phy_ul_tx_data[32*link +: 32]);
      end
    end
    watch_events();
    if (core_rst_n && (ref_tready === 1'b1 || evt_tvalid === 1'b1 || phy_ul_tx_valid != '0 || phy_dl_tx_start != '0)
        && !port_active) begin
      port_active = 1'b1;
      port_active_cycle = cycle;
    end

    // Core reset clears every model of the core side
    if (!core_rst_n) begin
      check_reset_gating();
      reset_edges++;
      if (!core_was_reset) begin
        session++;
        note($sformatf("core reset, session %0d", session));
        for (int link = 0; link < link_count; link++) begin
          reset_generator_model(link);
          reset_channel_model(link);
          reset_uplink_model(link);
          reset_lane_model(link);
        end
        for (int i = 0; i < 3; i++) begin
          global_tally[i] = 0;
        end
        ref_queue.delete();
        ref_address_due = 1'b1;
      end
      core_was_reset = 1'b1;
      port_active = 1'b0;
    end else if (core_was_reset) begin
      reset_edges = 0;
      core_was_reset = 1'b0;
      core_reloads();
    end

    for (int link = 0; link < link_count; link++) begin
      deliver_downlink(link, data, start, valid);
      if (!core_rst_n) begin
        rx_count[link] = 0;
      end
      phy_dl_rx_data[32*link +: 32] <= data;
      phy_dl_rx_start[link] <= start;
      phy_dl_rx_valid[link] <= valid;
      deliver_uplink(link, data, valid);
      phy_ul_rx_data[32*link +: 32] <= data;
      phy_ul_rx_valid[link] <= valid;
    end

    drive_reference(ref_data, ref_valid, ref_last);
    if (!core_rst_n) begin
      ref_valid = 1'b0;
    end
    ref_tdata <= ref_data;
    ref_tvalid <= ref_valid;
    ref_tlast <= ref_last;
    evt_tready <= chance(evt_ready_percent);
  end

  // APB domain reset
  bit apb_was_reset = 1'b1;

  always @(posedge apb_clk) begin : apb_side
    if (!apb_rst_n) begin
      apb_reset_edges++;
      if (apb_reset_edges > 2 && apb_pready !== 1'b0) begin
        report_error("apb_pready is high while apb_rst_n is low");
      end
      for (int link = 0; link < link_count; link++) begin
        for (int index = 0; index < CONFIGS; index++) begin
          apb_config[link][index] = CFG_RESET[index];
        end
      end
      scratch_value = 32'd0;
      apb_was_reset = 1'b1;
    end else begin
      apb_was_reset = 1'b0;
      apb_reset_edges = 0;
    end
  end

  // APB requester: one process drives every transfer, so that its code is built once
  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] value;
    bit now;
  } apb_request_t;
  apb_request_t apb_requests [$];
  event apb_requested;
  event apb_completed;
  int apb_issued = 0;
  int apb_served = 0;
  logic [31:0] apb_data_of [16];
  bit apb_error_of [16];
  int apb_waits_of [16];
  bit apb_aborted_of [16];

  // The bench drops a transfer when the APB domain is reset under it
  bit abort_on_reset = 1'b0;
  bit aborted = 1'b0;

  initial begin : apb_requester
    apb_request_t request;
    int waits;
    bit dropped;
    forever begin
      while (apb_requests.size() == 0) begin
        @(apb_requested);
      end
      request = apb_requests.pop_front();
      if (!request.now) begin
        @(posedge apb_clk);
        #1.0;
      end
      dropped = 1'b0;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = request.write;
      apb_paddr = request.address;
      apb_pwdata = request.value;
      apb_pstrb = 4'(next_random());
      @(posedge apb_clk);
      #1.0;
      apb_penable = 1'b1;
      waits = 0;
      forever begin
        @(negedge apb_clk);
        #4.5;
        if (apb_pready === 1'b1) begin
          break;
        end
        if (!apb_rst_n && abort_on_reset) begin
          dropped = 1'b1;
          break;
        end
        waits++;
        if (waits > 5000) begin
          report_error($sformatf("APB transfer at 0x%03h never completes", request.address));
          break;
        end
      end
      apb_data_of[apb_served % 16] = apb_prdata;
      apb_error_of[apb_served % 16] = apb_pslverr;
      apb_waits_of[apb_served % 16] = waits;
      apb_aborted_of[apb_served % 16] = dropped;
      if (dropped) begin
        #1.0;
      end else begin
        @(posedge apb_clk);
        #1.0;
      end
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_served++;
      -> apb_completed;
    end
  end

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] value,
                              output logic [31:0] read_data, output bit error, output int waits, input bit now = 1'b0);
    apb_request_t request;
    int ticket;
    request.write = write;
    request.address = address;
    request.value = value;
    request.now = now;
    ticket = apb_issued;
    apb_issued++;
    apb_requests.push_back(request);
    -> apb_requested;
    while (apb_served <= ticket) begin
      @(apb_completed);
    end
    read_data = apb_data_of[ticket % 16];
    error = apb_error_of[ticket % 16];
    waits = apb_waits_of[ticket % 16];
    aborted = apb_aborted_of[ticket % 16];
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value, input bit expect_error = 1'b0);
    logic [31:0] read_data;
    bit error;
    int waits;
    apb_transfer(1'b1, address, value, read_data, error, waits);
    if (error !== expect_error) begin
      report_error($sformatf("APB write of 0x%08h to 0x%03h completes with apb_pslverr %b, expected %b", value, address,
                             error, expect_error));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value, input bit expect_error = 1'b0);
    bit error;
    int waits;
    apb_transfer(1'b0, address, 32'd0, value, error, waits);
    if (error !== expect_error) begin
      report_error($sformatf("APB read of 0x%03h completes with apb_pslverr %b, expected %b", address, error,
                             expect_error));
    end
    if (error && value !== 32'd0) begin
      report_error($sformatf("APB read of 0x%03h with apb_pslverr returns 0x%08h, expected 0", address, value));
    end
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    apb_read(address, value);
    if (value !== expected) begin
      report_error($sformatf("%s at 0x%03h reads 0x%08h, expected 0x%08h", what, address, value, expected));
    end
  endtask

  function automatic logic [11:0] link_address(int link, int offset);
    return 12'(256 * (link + 1) + offset);
  endfunction

  // Write a configuration register and follow it in the models
  task automatic write_config(int link, int index, logic [31:0] value);
    // The core may take a new UL_GAP or TIMEOUT as soon as the write is set up
    if (index == CFG_UPLINK) begin
      gap_settled[link] = cycle + 400;
    end
    if (index == CFG_TIMEOUT) begin
      timeout_settled[link] = cycle + 70000;
    end
    apb_write(link_address(link, 4 * index), value);
    apb_config[link][index] = value;
    if (core_rst_n && !core_was_reset) begin
      core_takes(link, index, value, 1'b0);
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_apb_cycles(int count);
    repeat (count) @(posedge apb_clk);
  endtask

  // Counter snapshots
  logic [31:0] counter_value [LINKS][COUNTERS];
  logic [31:0] last_cw_value [LINKS];
  logic [31:0] latency_value [LINKS];
  logic [31:0] global_value [3];
  longint expected_count [LINKS][COUNTERS];
  longint expected_global [3];
  bit expected_correctable [LINKS];
  logic [31:0] expected_header [LINKS];
  int expected_lost [LINKS];
  bit expected_lost_valid [LINKS];
  bit expected_decoded [LINKS];
  int expected_dropped [LINKS];
  int expected_uncounted = 0;
  longint snapshot_issue = 0;
  longint snapshot_done = 0;
  int worst_latency = 0;

  // Copy the tallies at the instant the write starts; clear them with the counters
  task automatic snapshot(bit clear, bit expect_error = 1'b0, bit now = 1'b0);
    logic [31:0] read_data;
    bit error;
    int waits;
    if (!now) begin
      @(posedge apb_clk);
      #1.0;
    end
    snapshot_issue = cycle;
    for (int link = 0; link < link_count; link++) begin
      for (int i = 0; i < counter_count; i++) begin
        expected_count[link][i] = tally[link][i];
        if (clear) begin
          tally[link][i] = 0;
        end
      end
      expected_correctable[link] = last_correctable[link];
      expected_header[link] = last_header[link];
      expected_lost[link] = last_lost[link];
      expected_lost_valid[link] = lost_since_clear[link];
      expected_decoded[link] = decoded_since_clear[link];
      expected_dropped[link] = records_dropped[link];
      if (clear) begin
        lost_since_clear[link] = 1'b0;
        decoded_since_clear[link] = 1'b0;
        last_correctable[link] = 1'b0;
        last_header[link] = 32'd0;
        records_dropped[link] = 0;
      end
    end
    for (int i = 0; i < 3; i++) begin
      expected_global[i] = global_tally[i];
      if (clear) begin
        global_tally[i] = 0;
      end
    end
    expected_uncounted = uncounted_drops;
    if (clear) begin
      uncounted_drops = 0;
    end
    apb_transfer(1'b1, ADDRESS_CTRL, clear ? 32'h3 : 32'h1, read_data, error, waits, 1'b1);
    snapshot_done = cycle;
    if (error !== expect_error) begin
      report_error($sformatf("CTRL write completes with apb_pslverr %b, expected %b", error, expect_error));
    end
  endtask

  task automatic read_counters();
    for (int link = 0; link < link_count; link++) begin
      for (int i = 0; i < counter_count; i++) begin
        apb_read(link_address(link, 'h40 + 4 * i), counter_value[link][i]);
      end
      apb_read(link_address(link, OFFSET_LAST_CW), last_cw_value[link]);
      apb_read(link_address(link, OFFSET_LATENCY), latency_value[link]);
    end
    apb_read(ADDRESS_EVT_DROPPED, global_value[GLOBAL_EVT_DROPPED]);
    apb_read(ADDRESS_REF_BEATS, global_value[GLOBAL_REF_BEATS]);
    apb_read(ADDRESS_REF_PACKETS, global_value[GLOBAL_REF_PACKETS]);
  endtask

  function automatic string counter_name(int index);
    case (index)
      CNT_CW_RECEIVED: return "CW_RECEIVED";
      CNT_CW_CORRECTED: return "CW_CORRECTED";
      CNT_SYMBOLS_CORRECTED: return "SYMBOLS_CORRECTED";
      CNT_CW_UNCORRECTABLE: return "CW_UNCORRECTABLE";
      CNT_FRAMING_ERRORS: return "FRAMING_ERRORS";
      CNT_HEADER_FAILS: return "HEADER_FAILS";
      CNT_RELEASED: return "RELEASED";
      CNT_LOST: return "LOST";
      CNT_REQUESTS: return "REQUESTS";
      CNT_REPLAYS_RECEIVED: return "REPLAYS_RECEIVED";
      CNT_DUPLICATES: return "DUPLICATES";
      CNT_REPLAYS_SENT: return "REPLAYS_SENT";
      CNT_LINES_CHECKED: return "LINES_CHECKED";
      CNT_LINES_BAD: return "LINES_BAD";
      CNT_FRAMES: return "FRAMES";
      default: return "FORMAT_ERRORS";
    endcase
  endfunction

  // Compare the registers read after a snapshot with the tallies of the bench
  task automatic check_counters(string label);
    bit near;
    longint record_sum;
    for (int link = 0; link < link_count; link++) begin
      for (int i = 0; i < counter_count; i++) begin
        near = 1'b0;
        if (i == CNT_REQUESTS) begin
          near = last_request_cycle[link] >= snapshot_issue - 40 && last_request_cycle[link] <= snapshot_done + 40;
        end
        if (i == CNT_REPLAYS_SENT) begin
          near = last_replay_cycle[link] >= snapshot_issue - 100 && last_replay_cycle[link] <= snapshot_done + 40;
        end
        if (drops_allowed && i >= CNT_LINES_CHECKED) begin
          near = 1'b1;
        end
        if (near) begin
          note($sformatf("%s %s: %s reads %0d, bench counts %0d (events at the snapshot, not compared)", label,
                         link_text(link), counter_name(i), counter_value[link][i], expected_count[link][i]));
        end else if (longint'(counter_value[link][i]) != expected_count[link][i]) begin
          report_error($sformatf("%s %s: %s reads %0d, expected %0d", label, link_text(link), counter_name(i),
                                 counter_value[link][i], expected_count[link][i]));
        end
      end
      note($sformatf("%s %s: received %0d, corrected %0d (%0d bytes), uncorrectable %0d, framing %0d, released %0d, lost %0d, requests %0d, replays %0d, lines %0d, frames %0d",
                     label, link_text(link), counter_value[link][CNT_CW_RECEIVED], counter_value[link][CNT_CW_CORRECTED],
                     counter_value[link][CNT_SYMBOLS_CORRECTED], counter_value[link][CNT_CW_UNCORRECTABLE],
                     counter_value[link][CNT_FRAMING_ERRORS], counter_value[link][CNT_RELEASED], counter_value[link][CNT_LOST],
                     counter_value[link][CNT_REQUESTS], counter_value[link][CNT_REPLAYS_SENT],
                     counter_value[link][CNT_LINES_CHECKED], counter_value[link][CNT_FRAMES]));

      // Records that the queue dropped are counted once
      if (drops_allowed) begin
        record_sum = longint'(counter_value[link][CNT_LINES_CHECKED]) + counter_value[link][CNT_FRAMES]
                     + counter_value[link][CNT_FORMAT_ERRORS] + counter_value[link][CNT_LOST];
        if (record_sum != expected_count[link][CNT_LINES_CHECKED] + expected_count[link][CNT_FRAMES]
                          + expected_count[link][CNT_FORMAT_ERRORS] + expected_count[link][CNT_LOST] + expected_dropped[link]) begin
          report_error($sformatf("%s %s: %0d records counted, %0d received and %0d dropped", label, link_text(link),
                                 record_sum, expected_count[link][CNT_LINES_CHECKED] + expected_count[link][CNT_FRAMES]
                                 + expected_count[link][CNT_FORMAT_ERRORS] + expected_count[link][CNT_LOST], expected_dropped[link]));
        end
      end

      // Last codeword report
      if (last_cw_value[link][12] !== expected_correctable[link]) begin
        report_error($sformatf("%s %s: LAST_CW 0x%08h, expected correctable %b", label, link_text(link),
                               last_cw_value[link], expected_correctable[link]));
      end else if (expected_correctable[link]
                   && (last_cw_value[link][11:0] !== expected_header[link][11:0]
                       || last_cw_value[link][13] !== header_valid(expected_header[link]))) begin
        report_error($sformatf("%s %s: LAST_CW 0x%08h, expected header 0x%08h", label, link_text(link),
                               last_cw_value[link], expected_header[link]));
      end
      // CLEAR restarts LAST_CW too, so its last number given up is 0 until the next loss
      if (expected_lost_valid[link] && int'(last_cw_value[link][23:16]) != expected_lost[link]) begin
        report_error($sformatf("%s %s: LAST_CW 0x%08h, expected %0d as the last number given up", label, link_text(link),
                               last_cw_value[link], expected_lost[link]));
      end else if (!expected_lost_valid[link] && last_cw_value[link][23:16] != 8'd0) begin
        report_error($sformatf("%s %s: LAST_CW 0x%08h gives a number up with no loss since the last clear", label,
                               link_text(link), last_cw_value[link]));
      end

      // Every codeword takes the same decoder latency
      if (expected_decoded[link]) begin
        if (latency_value[link][7:0] != 8'd25 || latency_value[link][15:8] != 8'd25) begin
          report_error($sformatf("%s %s: LATENCY 0x%08h, expected 25 cycles last and largest", label, link_text(link),
                                 latency_value[link]));
        end
        if (int'(latency_value[link][15:8]) > worst_latency) begin
          worst_latency = int'(latency_value[link][15:8]);
        end
      end else if (latency_value[link] != 32'd0) begin
        // CLEAR restarts LATENCY, and no codeword has been decoded since
        report_error($sformatf("%s %s: LATENCY 0x%08h with no codeword decoded since the last clear", label,
                               link_text(link), latency_value[link]));
      end
    end

    if (!drops_allowed && global_value[GLOBAL_EVT_DROPPED] != 0) begin
      report_error($sformatf("%s: EVT_DROPPED reads %0d without back-pressure", label, global_value[GLOBAL_EVT_DROPPED]));
    end
    // A burst of drops on both links leaves some uncounted, a known defect
    if (drops_allowed && longint'(global_value[GLOBAL_EVT_DROPPED]) != expected_dropped[0] + expected_dropped[1] - expected_uncounted) begin
      report_error($sformatf("%s: EVT_DROPPED reads %0d, the lane models miss %0d records, of which %0d go uncounted", label,
                             global_value[GLOBAL_EVT_DROPPED], expected_dropped[0] + expected_dropped[1], expected_uncounted));
    end
    if (expected_uncounted > 0) begin
      note($sformatf("%s: EVT_DROPPED reads %0d, a count of every dropped record gives %0d", label,
                     global_value[GLOBAL_EVT_DROPPED], expected_dropped[0] + expected_dropped[1]));
      $display("FIGURE evt_dropped_undercount %0d", expected_dropped[0] + expected_dropped[1] - longint'(global_value[GLOBAL_EVT_DROPPED]));
    end
    for (int i = GLOBAL_REF_BEATS; i <= GLOBAL_REF_PACKETS; i++) begin
      if (longint'(global_value[i]) != expected_global[i]) begin
        report_error($sformatf("%s: %s reads %0d, expected %0d", label, i == GLOBAL_REF_BEATS ? "REF_BEATS" : "REF_PACKETS",
                               global_value[i], expected_global[i]));
      end
    end
  endtask

  // Downlink vectors of the model, one 33-bit line per cycle
  logic [32:0] downlink_vector [LINKS][DOWNLINK_LINES];
  bit vector_active [LINKS];
  int vector_mismatches [LINKS];

  always @(posedge core_clk) begin : vector_compare
    longint line;
    for (int link = 0; link < link_count; link++) begin
      if (vector_active[link] && first_start[link] >= 0) begin
        line = cycle - first_start[link];
        if (line >= 0 && line < DOWNLINK_LINES) begin
          if ({phy_dl_tx_start[link], phy_dl_tx_data[32*link +: 32]} !== downlink_vector[link][line]) begin
            vector_mismatches[link]++;
            if (vector_mismatches[link] <= 4) begin
              report_error($sformatf("%s: downlink line %0d is %b/0x%08h, the model gives %b/0x%08h", link_text(link), line,
                                     phy_dl_tx_start[link], phy_dl_tx_data[32*link +: 32], downlink_vector[link][line][32],
                                     downlink_vector[link][line][31:0]));
            end
          end
        end else if (line >= DOWNLINK_LINES) begin
          vector_active[link] = 1'b0;
          note($sformatf("%s: %0d downlink lines compared with the model, %0d differ", link_text(link), DOWNLINK_LINES,
                         vector_mismatches[link]));
        end
      end
    end
  end

  // Watchdog
  longint cycle_limit = 200000;

  always @(posedge core_clk) begin : watchdog
    if (cycle > cycle_limit) begin
      report_error($sformatf("watchdog: the run did not finish within %0d cycles", cycle_limit));
      stopping = 1'b1;
    end
    if (errors >= 40) begin
      stopping = 1'b1;
    end
    if (stopping) begin
      $display("BENCH FAIL %0d errors in run %s", errors, test_name);
      $finish;
    end
  end

  // APB access from several processes, one at a time
  bit apb_owned = 1'b0;

  task automatic apb_claim();
    while (apb_owned) begin
      @(posedge apb_clk);
    end
    apb_owned = 1'b1;
  endtask

  task automatic apb_free();
    apb_owned = 1'b0;
  endtask

  // Models start from nothing, whatever the start state of the simulation
  initial begin : start_models
    for (int link = 0; link < link_count; link++) begin
      for (int index = 0; index < CONFIGS; index++) begin
        apb_config[link][index] = CFG_RESET[index];
        core_config[link][index] = CFG_RESET[index];
      end
      frame_history[link].delete();
      frame_history[link].push_back(frame_config_of(link));
      gap_old[link] = 64;
      gap_new[link] = 64;
      gap_settled[link] = 0;
      gap_either[link] = 1'b0;
      last_data_index[link] = -1;
      sent_count[link] = 0;
      fifo_in[link] = 0;
      fifo_out[link] = 0;
      dl_delay[link] = 150;
      dl_shrink[link] = 1'b1;
      dl_pause_request[link] = 0;
      dl_pause_left[link] = 0;
      dl_unlock_left[link] = 0;
      dl_cut[link] = 1'b0;
      random_percent[link] = 0;
      random_low[link] = 0;
      random_high[link] = 0;
      idles_dropped[link] = 0;
      plan_index[link] = -1;
      plan_vector[link] = -1;
      plan_forged[link] = 1'b0;
      plan_unlock_word[link] = -1;
      ul_delay[link] = 100;
      ul_cut[link] = 1'b0;
      ul_corrupt_percent[link] = 0;
      ul_drop_percent[link] = 0;
      ul_words[link] = 0;
      last_request_cycle[link] = -1000;
      timeout_settled[link] = 0;
      last_loss_cycle[link] = -1;
      last_replay_cycle[link] = -1000;
      last_data_cycle[link] = -1000;
      last_lost[link] = 0;
      losses[link] = 0;
      replays_sent[link] = 0;
      data_sent[link] = 0;
      frames_sent[link] = 0;
      records_dropped[link] = 0;
      records_seen[link] = 0;
      lines_good[link] = 0;
      lines_uncompared[link] = 0;
      for (int kind = 0; kind < 5; kind++) begin
        records_kind[link][kind] = 0;
      end
      vector_active[link] = 1'b0;
      vector_mismatches[link] = 0;
      rules[link].delete();
      ul_queue[link].delete();
      reset_generator_model(link);
      reset_channel_model(link);
      reset_uplink_model(link);
      reset_lane_model(link);
    end
    for (int i = 0; i < 3; i++) begin
      global_tally[i] = 0;
    end
    for (int beat = 0; beat < 1024; beat++) begin
      ref_memory[beat] = 128'd0;
    end
  end

  // Session start: both resets from time zero, the configuration written while the core is held
  task automatic power_up(real length = 60.0);
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #(length);
    apb_rst_n = 1'b1;
    wait_apb_cycles(4);
  endtask

  task automatic configure(int link, logic [31:0] control, logic [31:0] frame, logic [31:0] pattern,
                           logic [31:0] uplink = 32'h440, logic [31:0] timeout = 32'h400, logic [31:0] ref_config = 32'hD000);
    write_config(link, CFG_FRAME, frame);
    write_config(link, CFG_PATTERN, pattern);
    write_config(link, CFG_UPLINK, uplink);
    write_config(link, CFG_TIMEOUT, timeout);
    write_config(link, CFG_REF, ref_config);
    write_config(link, CFG_LINK_CTRL, control);
  endtask

  // Poll STATUS until the core has loaded its configuration
  task automatic wait_ready_body();
    logic [31:0] status;
    int polls;
    longint asked;
    polls = 0;
    do begin
      asked = cycle;
      apb_read(ADDRESS_STATUS, status);

      // STATUS follows the core through a synchronizer, a few APB cycles late
      if (!status[0] && port_active && port_active_cycle < asked - 40) begin
        report_error($sformatf("a core port was active at cycle %0d, but STATUS read from cycle %0d shows no CORE_READY",
                               port_active_cycle, asked));
        port_active = 1'b0;
      end
      polls++;
    end while (!status[0] && polls < 100);
    if (!status[0]) begin
      report_error("CORE_READY never rises after the core reset");
    end
  endtask

  task automatic release_core();
    @(posedge apb_clk);
    #3.3;
    core_rst_n = 1'b1;
    wait_ready();
  endtask

  // Load every link's reference lines and check the loading rate
  task automatic load_references_body();
    int beats;
    longint started;
    for (int link = 0; link < link_count; link++) begin
      queue_link_references(link);
    end
    queue_unused_references();
    beats = ref_queue.size();
    started = cycle;
    ref_first_cycle = -1;
    while (ref_queue.size() > 0 && cycle < started + 8 * beats + 100) begin
      @(posedge core_clk);
    end
    if (ref_queue.size() > 0) begin
      report_error($sformatf("the reference stream takes only %0d of %0d beats in %0d cycles", beats - ref_queue.size(),
                             beats, cycle - started));
      ref_queue.delete();
    end else if (ref_gap_percent == 0 && ref_last_cycle - ref_first_cycle + 1 > 2 * beats + 16) begin
      report_error($sformatf("the reference memory loads %0d beats in %0d cycles, under half a beat per cycle", beats,
                             ref_last_cycle - ref_first_cycle + 1));
    end else begin
      note($sformatf("%0d reference beats loaded in %0d cycles", beats, ref_last_cycle - ref_first_cycle + 1));
    end
  endtask

  task automatic wait_quiet_end();
    while (first_start[0] < 0 || first_start[1] < 0 || cycle < first_start[0] + QUIET_CYCLES + 300
           || cycle < first_start[1] + QUIET_CYCLES + 300) begin
      @(posedge core_clk);
    end
  endtask

  // Hold both downlinks between codewords, let the core drain, and compare every counter
  task automatic quiesce_body(string label, bit check, int clear);
    int saved_ready;
    longint paused;
    saved_ready = evt_ready_percent;
    for (int link = 0; link < link_count; link++) begin
      dl_pause_request[link] = 4000;
    end
    while (dl_pause_left[0] == 0 || dl_pause_left[1] == 0) begin
      @(posedge core_clk);
    end
    evt_ready_percent = 100;

    // The tracker may still release a backlog; its acknowledge shows when it is done
    paused = cycle;
    while ((ul_last_ack[0] != trk_expected[0] || ul_last_ack[1] != trk_expected[1]) && cycle < paused + 1500) begin
      @(posedge core_clk);
    end
    wait_cycles(150);

    // CLEAR alone restarts the counters without a copy
    if (clear == 2) begin
      for (int link = 0; link < link_count; link++) begin
        for (int i = 0; i < counter_count; i++) begin
          tally[link][i] = 0;
        end
      end
      for (int i = 0; i < 3; i++) begin
        global_tally[i] = 0;
      end
      apb_claim();
      apb_write(ADDRESS_CTRL, 32'h2);
      apb_free();
      evt_ready_percent = saved_ready;
      dl_pause_left[0] = 0;
      dl_pause_left[1] = 0;
      return;
    end
    apb_claim();
    snapshot(clear != 0);
    read_counters();
    apb_free();
    if (check) begin
      check_counters(label);
    end

    // Take a second snapshot while the links are still paused
    // Every counter, LAST_CW and LATENCY must then read 0 after the clear.
    if (clear != 0) begin
      apb_claim();
      snapshot(1'b0);
      read_counters();
      apb_free();
      if (check) begin
        check_counters({label, ", after the clear"});
      end
    end
    dl_pause_left[0] = 0;
    dl_pause_left[1] = 0;
    evt_ready_percent = saved_ready;
  endtask

  // Wait until every packet that was sent has been released or given up
  task automatic settle(int extra = 600, int limit = 20000);
    longint started;
    started = cycle;
    while (cycle < started + limit
           && (missing_count(0) > 0 || missing_count(1) > 0 || rules[0].size() > 0 || rules[1].size() > 0
               || cycle < last_request_cycle[0] + 1500 || cycle < last_request_cycle[1] + 1500)) begin
      @(posedge core_clk);
    end
    if (cycle >= started + limit) begin
      report_error($sformatf("traffic does not settle: missing %0d and %0d, rules %0d and %0d", missing_count(0),
                             missing_count(1), rules[0].size(), rules[1].size()));
    end
    wait_cycles(extra);
  endtask

  // Final checks of a run, after the last comparison of the counters
  task automatic final_notes();
    for (int link = 0; link < link_count; link++) begin
      note($sformatf("%s: %0d codewords sent, %0d data, %0d replays, %0d frames, %0d records (%0d good lines, %0d not compared, %0d losses), %0d idle codewords dropped by the channel",
                     link_text(link), sent_count[link], data_sent[link], replays_sent[link], frames_sent[link], records_seen[link],
                     lines_good[link], lines_uncompared[link], losses[link], idles_dropped[link]));
      if (records_kind[link][KIND_LINE] == 0) begin
        report_error($sformatf("%s: no line record in the whole run", link_text(link)));
      end
    end
  endtask

  // Find a sent data packet whose CSI-2 content has a note of a kind and value, at or after a codeword index
  function automatic int find_packet(int link, int from, int kind, int value, int kind2 = -1, int value2 = 0);
    int slot;
    bit first;
    bit second;
    for (int index = from; index < sent_count[link]; index++) begin
      slot = index % RING;
      if (sent[link][slot].complete && sent[link][slot].kind == TYPE_DATA) begin
        first = 1'b0;
        second = kind2 < 0;
        for (int n = 0; n < sent[link][slot].notes; n++) begin
          first |= sent[link][slot].note_kind[n] == kind && sent[link][slot].note_value[n] == value;
          second |= sent[link][slot].note_kind[n] == kind2 && sent[link][slot].note_value[n] == value2;
        end
        if (first && second) begin
          return index;
        end
      end
    end
    return -1;
  endfunction

  // Make every copy of a data packet unusable until the tracker gives it up
  task automatic give_up_packet(int link, int index, bit uncorrectable);
    int seq;
    int earlier;
    longint started;
    seq = sent[link][index % RING].seq;
    earlier = losses[link];
    note($sformatf("%s: every copy of number %0d will be lost", link_text(link), seq));
    if (uncorrectable) begin
      add_rule(link, MATCH_COPIES, seq, -1, ACTION_ERRORS, 12);
    end else begin
      add_rule(link, MATCH_COPIES, seq, -1, ACTION_DROP);
    end
    started = cycle;
    while (losses[link] == earlier && cycle < started + 30000) begin
      @(posedge core_clk);
    end
    foreach (rules[link][i]) begin
      if (rules[link][i].seq == seq && rules[link][i].count < 0) begin
        rules[link].delete(i);
        break;
      end
    end
    if (losses[link] == earlier) begin
      report_error($sformatf("%s: number %0d is never given up", link_text(link), seq));
    end else if (requests_for[link][seq] != retry_limit_of(core_config[link][CFG_UPLINK])) begin
      report_error($sformatf("%s: number %0d given up after %0d requests for it as the next number, RETRY_LIMIT gives %0d",
                             link_text(link), seq, requests_for[link][seq], retry_limit_of(core_config[link][CFG_UPLINK])));
    end else if (last_loss_cycle[link] < last_request_for[link][seq] + timeout_now(link) - gap_new[link]
                 || last_loss_cycle[link] > last_request_for[link][seq] + timeout_now(link) + gap_new[link] + 300) begin
      report_error($sformatf("%s: number %0d given up %0d cycles after its last request, TIMEOUT is %0d", link_text(link),
                             seq, last_loss_cycle[link] - last_request_for[link][seq], timeout_now(link)));
    end
  endtask

  // Wait until a data packet with a given content has been sent
  task automatic wait_packet(int link, int kind, int value, int kind2, int value2, output int index);
    int from;
    longint started;
    from = sent_count[link];
    started = cycle;
    index = -1;
    while (index < 0 && cycle < started + 40000) begin
      @(posedge core_clk);
      index = find_packet(link, from, kind, value, kind2, value2);
    end
    if (index < 0) begin
      report_error($sformatf("%s: no data packet holds the content asked for (kind %0d value %0d)", link_text(link), kind,
                             value));
    end
  endtask

  // Wait for the next data packet to leave
  task automatic wait_data_packet(int link, output int index);
    int earlier;
    earlier = data_sent[link];
    while (data_sent[link] == earlier) begin
      @(posedge core_clk);
    end
    index = last_data_index[link];
  endtask

  // Long procedures run in one process of their own, so that each is built once
  localparam int PROCEDURE_START = 1;
  localparam int PROCEDURE_SESSION = 2;
  localparam int PROCEDURE_QUIESCE = 3;
  localparam int PROCEDURE_WAIT = 4;
  localparam int PROCEDURE_FINISH = 5;
  localparam int PROCEDURE_NOTES = 6;
  localparam int PROCEDURE_LOAD = 7;
  localparam int PROCEDURE_READY = 8;
  localparam int PROCEDURE_CLEARED = 9;

  int procedure_code = 0;
  int procedure_next = 0;
  string procedure_label = "";
  bit procedure_check = 1'b0;
  int procedure_clear = 1;
  int procedure_cycles = 0;
  int procedure_asked = 0;
  int procedure_done = 0;
  event procedure_requested;
  event procedure_completed;
  logic [31:0] start_control [LINKS];
  logic [31:0] start_frame [LINKS];
  logic [31:0] start_pattern [LINKS];
  logic [31:0] start_uplink [LINKS];
  logic [31:0] start_ref [LINKS];

  initial begin : procedures
    int step;
    forever begin
      while (procedure_asked == procedure_done) begin
        @(procedure_requested);
      end
      step = procedure_code;
      procedure_next = 0;
      while (step != 0) begin
        case (step)
          PROCEDURE_START: begin
            power_up();
            for (int link = 0; link < link_count; link++) begin
              configure(link, start_control[link], start_frame[link], start_pattern[link], start_uplink[link], 32'h400,
                        start_ref[link]);
            end
            @(posedge apb_clk);
            #3.3;
            core_rst_n = 1'b1;
            procedure_cycles = 0;
            step = PROCEDURE_SESSION;
          end
          PROCEDURE_SESSION: begin
            wait_ready_body();
            load_references_body();
            wait_quiet_end();
            procedure_label = "session start";
            procedure_check = 1'b0;
            procedure_clear = 1;
            procedure_next = PROCEDURE_WAIT;
            step = PROCEDURE_QUIESCE;
          end
          PROCEDURE_QUIESCE: begin
            quiesce_body(procedure_label, procedure_check, procedure_clear);
            step = procedure_next;
            procedure_next = 0;
          end
          PROCEDURE_WAIT: begin
            wait_cycles(procedure_cycles);
            step = 0;
          end
          PROCEDURE_FINISH: begin
            random_percent[0] = 0;
            random_percent[1] = 0;
            settle();
            procedure_label = "final";
            procedure_check = 1'b1;
            procedure_clear = 1;
            procedure_next = PROCEDURE_CLEARED;
            step = PROCEDURE_QUIESCE;
          end
          PROCEDURE_CLEARED: begin
            wait_cycles(200);
            procedure_label = "after the final clear";
            procedure_next = PROCEDURE_NOTES;
            step = PROCEDURE_QUIESCE;
          end
          PROCEDURE_NOTES: begin
            final_notes();
            step = 0;
          end
          PROCEDURE_LOAD: begin
            load_references_body();
            step = 0;
          end
          PROCEDURE_READY: begin
            wait_ready_body();
            step = 0;
          end
          default: step = 0;
        endcase
      end
      procedure_done++;
      -> procedure_completed;
    end
  end

  task automatic run_procedure(int code);
    int ticket;
    procedure_code = code;
    ticket = procedure_asked;
    procedure_asked++;
    -> procedure_requested;
    while (procedure_done <= ticket) begin
      @(procedure_completed);
    end
  endtask

  task automatic wait_ready();
    run_procedure(PROCEDURE_READY);
  endtask

  task automatic load_references();
    run_procedure(PROCEDURE_LOAD);
  endtask

  task automatic quiesce(string label, bit check, int clear = 1);
    procedure_label = label;
    procedure_check = check;
    procedure_clear = clear;
    run_procedure(PROCEDURE_QUIESCE);
  endtask

  // A new session after a core reset: ready, references, quiet time, a clean start of the counters
  task automatic new_session(int run_cycles);
    procedure_cycles = run_cycles;
    run_procedure(PROCEDURE_SESSION);
  endtask

  // Standard start of a run: configuration written while the core is held in reset
  task automatic start_traffic(logic [31:0] control [LINKS], logic [31:0] frame [LINKS], logic [31:0] pattern [LINKS],
                               logic [31:0] uplink [LINKS], logic [31:0] ref_config [LINKS]);
    start_control = control;
    start_frame = frame;
    start_pattern = pattern;
    start_uplink = uplink;
    start_ref = ref_config;
    run_procedure(PROCEDURE_START);
  endtask

  task automatic finish_run();
    run_procedure(PROCEDURE_FINISH);
  endtask
  // Usual register values of the runs
  logic [31:0] plain_control [LINKS] = '{32'h0000_2A13, 32'h0000_2A13};
  logic [31:0] plain_frame [LINKS] = '{32'h0010_0100, 32'h0010_0100};
  logic [31:0] plain_pattern [LINKS] = '{32'h0000_2000, 32'h0000_2011};
  logic [31:0] plain_uplink [LINKS] = '{32'h0000_0440, 32'h0000_0440};
  logic [31:0] plain_ref [LINKS] = '{32'h0000_D000, 32'h0000_D200};

  // Released packets per 1000 cycles between two snapshots a whole number of codewords apart
  task automatic measure_throughput();
    real period;
    real span;
    real error;
    real best;
    int best_apb;
    realtime issue;
    longint first_cycle;
    longint second_cycle;
    logic [31:0] released [2][LINKS];
    real rate;
    real least;

    // Pick an APB interval that ends on the same core_clk phase
    period = 2.0 * $rtoi(core_period * 500.0 + 0.5) / 1000.0;
    best = 1.0e9;
    best_apb = 800;
    for (int count = 700; count <= 1400; count++) begin
      span = count * 10.0;
      error = span - $floor(span / (WORDS * period) + 0.5) * WORDS * period;
      if (error < 0.0) begin
        error = -error;
      end
      if (error < best) begin
        best = error;
        best_apb = count;
      end
    end

    apb_claim();
    @(posedge apb_clk);
    #1.0;
    issue = $realtime;
    first_cycle = cycle;
    snapshot(1'b0, 1'b0, 1'b1);
    for (int link = 0; link < link_count; link++) begin
      apb_read(link_address(link, 'h40 + 4 * CNT_RELEASED), released[0][link]);
    end
    apb_free();
    while ($realtime < issue + best_apb * 10.0 - 15.0) begin
      @(posedge apb_clk);
    end
    apb_claim();
    @(posedge apb_clk);
    #1.0;
    second_cycle = cycle;
    snapshot(1'b0, 1'b0, 1'b1);
    for (int link = 0; link < link_count; link++) begin
      apb_read(link_address(link, 'h40 + 4 * CNT_RELEASED), released[1][link]);
    end
    apb_free();

    least = 1.0e9;
    for (int link = 0; link < link_count; link++) begin
      rate = real'(released[1][link] - released[0][link]) * WORDS * 1000.0 / real'(second_cycle - first_cycle);
      note($sformatf("%s: %0d packets released in %0d cycles (%.1f ns apart), %.2f words per 1000 cycles", link_text(link),
                     released[1][link] - released[0][link], second_cycle - first_cycle, best_apb * 10.0, rate));
      if (rate < least) begin
        least = rate;
      end
    end
    $display("FIGURE link_words_per_kcycle %0d", $rtoi(least + 0.5));
  endtask

  // Run: sustained traffic on both links with correctable damage
  task automatic run_workload();
    logic [31:0] uplink [LINKS] = '{32'h0000_0480, 32'h0000_0440};
    cycle_limit = 40000;

    // Link 0 runs at the PHY latency and UL_GAP limits of the round-trip bound
    dl_delay[0] = 300;
    ul_delay[0] = 212;
    start_traffic(plain_control, plain_frame, plain_pattern, uplink, plain_ref);
    for (int link = 0; link < link_count; link++) begin
      random_percent[link] = 30;
      random_low[link] = 1;
      random_high[link] = 4;
    end
    wait_cycles(1500);
    measure_throughput();
    finish_run();
    $display("FIGURE decoder_latency_cycles %0d", worst_latency);
  endtask

  // Vectors of the model
  logic [32:0] downlink_file [DOWNLINK_LINES];

  task automatic read_downlink(int link, string name);
    for (int line = 0; line < DOWNLINK_LINES; line++) begin
      downlink_file[line] = 33'd0;
    end
    case (name)
      "one_channel": $readmemh("tests/cases/downlink_one_channel.hex", downlink_file);
      "two_channels": $readmemh("tests/cases/downlink_two_channels.hex", downlink_file);
      default: $readmemh("tests/cases/downlink_reset_values.hex", downlink_file);
    endcase
    for (int line = 0; line < DOWNLINK_LINES; line++) begin
      downlink_vector[link][line] = downlink_file[line];
    end
    vector_active[link] = 1'b1;
  endtask

  task automatic wait_vectors();
    while (vector_active[0] || vector_active[1]) begin
      @(posedge core_clk);
    end
  endtask

  // Run: symbol damage up to and beyond t, and the decoder cases of the model
  task automatic run_symbols();
    cycle_limit = 60000;
    $readmemh("tests/cases/rs_codewords.hex", rs_cases);
    power_up();
    configure(0, 32'h0000_2A13, 32'h0004_0040, 32'h0000_2000);
    configure(1, 32'h0000_2A33, 32'h0003_0064, 32'h0000_2007, 32'h440, 32'h400, 32'h0000_D200);
    read_downlink(0, "one_channel");
    read_downlink(1, "two_channels");

    // No uplink word reaches the generator while the vectors are compared
    ul_cut[0] = 1'b1;
    ul_cut[1] = 1'b1;
    release_core();
    load_references();
    wait_vectors();
    ul_cut[0] = 1'b0;
    ul_cut[1] = 1'b0;
    wait_cycles(800);
    quiesce("baseline", 1'b0);

    // Up to eight damaged bytes anywhere, and now and then nine to sixteen
    for (int link = 0; link < link_count; link++) begin
      random_percent[link] = 100;
      random_low[link] = 0;
      random_high[link] = 8;
      for (int n = 0; n < 16; n++) begin
        add_rule(link, MATCH_ANY, -1, 1, ACTION_ERRORS, random_range(9, 16), 0, 0, 0, random_range(4, 9));
      end
    end
    while (rules[0].size() > 0 || rules[1].size() > 0) begin
      wait_cycles(100);
    end

    // Decoder cases in place of data codewords
    for (int record = 0; record < RS_RECORDS; record++) begin
      add_rule(record % 2, MATCH_DATA, -1, 1, ACTION_VECTOR, 0, 0, 0, record, 2);
    end
    while (rules[0].size() > 0 || rules[1].size() > 0) begin
      wait_cycles(100);
    end
    finish_run();
  endtask

  // Run: loss of lock and misplaced starts
  task automatic lock_scenario(int link);
    int action;
    for (int n = 0; n < 14; n++) begin
      action = random_range(0, 6);
      case (action)
        0: add_rule(link, MATCH_ANY, -1, 1, ACTION_UNLOCK, 0, random_range(1, 59), random_range(1, 12), 0, random_range(1, 4));
        1: add_rule(link, MATCH_ANY, -1, 1, ACTION_UNLOCK, 0, random_range(0, 59), random_range(60, 200), 0, random_range(1, 4));
        2: add_rule(link, MATCH_ANY, -1, 1, ACTION_EXTRA_START, 0, random_range(1, 59), 0, 0, random_range(1, 4));
        3: add_rule(link, MATCH_ANY, -1, 1, ACTION_NO_START, 0, 0, 0, 0, random_range(1, 4));
        4: add_rule(link, MATCH_ANY, -1, 1, ACTION_SHIFT, 0, random_range(1, 59), 0, 0, random_range(1, 4));
        5: add_rule(link, MATCH_ANY, -1, 1, ACTION_DROP, 0, 0, 0, 0, random_range(1, 4));
        default: add_rule(link, MATCH_ANY, -1, 1, ACTION_UNLOCK, 0, 59, 1, 0, random_range(1, 4));
      endcase
      while (rules[link].size() > 0) begin
        @(posedge core_clk);
      end
      wait_cycles(random_range(100, 700));
    end

    // Long losses of lock, below and above the timeout
    dl_cut[link] = 1'b1;
    wait_cycles(link == 0 ? 700 : 2600);
    dl_cut[link] = 1'b0;
    wait_cycles(1500);
    dl_cut[link] = 1'b1;
    wait_cycles(link == 0 ? 2600 : 700);
    dl_cut[link] = 1'b0;
  endtask

  task automatic run_lock();
    cycle_limit = 60000;
    start_traffic(plain_control, plain_frame, plain_pattern, plain_uplink, plain_ref);
    fork
      lock_scenario(0);
      lock_scenario(1);
    join
    finish_run();
  endtask

  // Run: losses, retries, bursts, overlaps, uplink damage, give-ups and sequence wrap
  task automatic retry_scenario_link0();
    int seq;

    // Single losses
    for (int n = 0; n < 8; n++) begin
      add_rule(0, MATCH_DATA, -1, 1, ACTION_DROP, 0, 0, 0, 0, random_range(2, 8));
      while (rules[0].size() > 0) begin
        @(posedge core_clk);
      end
      wait_cycles(random_range(200, 900));
    end

    // Burst of four losses
    add_rule(0, MATCH_DATA, -1, 4, ACTION_DROP, 0, 0, 0, 0, 3);
    while (rules[0].size() > 0) begin
      @(posedge core_clk);
    end
    wait_cycles(2000);

    // Overlapping losses: the first replay of the first loss is lost as well
    seq = gen_next[0];
    add_rule(0, MATCH_DATA, (seq + 2) & 255, 1, ACTION_DROP);
    add_rule(0, MATCH_DATA, (seq + 5) & 255, 1, ACTION_DROP);
    add_rule(0, MATCH_REPLAY, (seq + 2) & 255, 1, ACTION_DROP);
    add_rule(0, MATCH_DATA, (seq + 9) & 255, 1, ACTION_ERRORS, 11);
    wait_cycles(3000);

    // Replays that arrive uncorrectable twice
    seq = gen_next[0];
    add_rule(0, MATCH_DATA, (seq + 3) & 255, 1, ACTION_ERRORS, 13);
    add_rule(0, MATCH_REPLAY, (seq + 3) & 255, 2, ACTION_ERRORS, 10);
    wait_cycles(4000);

    // A stretch where about one data codeword in four is lost, so that retries overlap and the reorder buffer fills
    for (int n = 0; n < 40; n++) begin
      add_rule(0, MATCH_DATA, -1, 1, ACTION_DROP, 0, 0, 0, 0, random_range(0, 5));
    end
    while (rules[0].size() > 0) begin
      wait_cycles(100);
    end
    wait_cycles(3000);

    // Run on past a wrap of the sequence numbers
    while (data_sent[0] < 300) begin
      wait_cycles(100);
    end
  endtask

  task automatic retry_scenario_link1();
    int index;
    int earlier;

    // Damaged and lost uplink words
    ul_corrupt_percent[1] = 25;
    ul_drop_percent[1] = 10;
    add_rule(1, MATCH_DATA, -1, 1, ACTION_DROP, 0, 0, 0, 0, 4);
    wait_cycles(3000);
    ul_corrupt_percent[1] = 0;
    ul_drop_percent[1] = 0;
    wait_cycles(1500);

    // Requests of the bench's own: a number already acknowledged, and one in the window
    earlier = replays_sent[1];
    forge_uplink(1, make_uplink(gen_ack[1], (gen_ack[1] - 3) & 255, 2, 1'b1), 1);
    wait_cycles(300);
    if (replays_sent[1] != earlier) begin
      report_error($sformatf("%s: a request for acknowledged numbers was replayed", link_text(1)));
    end
    forge_uplink(1, make_uplink(gen_ack[1], gen_ack[1], 2, 1'b1), 1);
    wait_cycles(1500);

    // Give up a packet lost outright, then one whose copies are all uncorrectable
    apb_claim();
    write_config(1, CFG_UPLINK, 32'h0000_0140);
    apb_free();
    wait_cycles(200);
    wait_data_packet(1, index);
    give_up_packet(1, index, 1'b0);
    wait_cycles(2000);
    wait_data_packet(1, index);
    give_up_packet(1, index, 1'b1);
    wait_cycles(2000);
    apb_claim();
    write_config(1, CFG_UPLINK, 32'h0000_0440);
    apb_free();
    while (data_sent[1] < 300) begin
      wait_cycles(100);
    end
  endtask

  task automatic run_retry();
    cycle_limit = 80000;
    start_traffic(plain_control, plain_frame, plain_pattern, plain_uplink, plain_ref);
    fork
      retry_scenario_link0();
      retry_scenario_link1();
    join
    finish_run();
    if (losses[0] != 0 || losses[1] != 2) begin
      report_error($sformatf("losses %0d and %0d, expected 0 and 2", losses[0], losses[1]));
    end
  endtask

  // Next data packet of a channel whose content has a note of a kind and value
  task automatic wait_channel_packet(int link, int vc, int kind, int value, int kind2, int value2, output int index);
    int from;
    longint started;
    from = sent_count[link];
    started = cycle;
    index = -1;
    while (cycle < started + 40000) begin
      @(posedge core_clk);
      index = find_packet(link, from, kind, value, kind2, value2);
      if (index >= 0 && sent[link][index % RING].vc == vc) begin
        return;
      end
      if (index >= 0) begin
        from = index + 1;
      end
      index = -1;
    end
    report_error($sformatf("%s: no packet of channel %0d holds the content asked for", link_text(link), vc));
  endtask

  // Protocol cases on link 0: one channel, lines longer than a packet
  task automatic protocol_link0();
    int seq;
    int index;
    int earlier;

    // Uncorrectable codewords whose headers alias a held number and the next expected one
    seq = gen_next[0];
    add_rule(0, MATCH_DATA, seq, 1, ACTION_DROP);
    add_rule(0, MATCH_DATA, (seq + 6) & 255, 1, ACTION_ALIAS, 9, 0, 0, (seq + 3) & 255);
    add_rule(0, MATCH_DATA, (seq + 7) & 255, 1, ACTION_ALIAS, 10, 0, 0, seq);
    add_rule(0, MATCH_REPLAY, seq, 1, ACTION_ALIAS, 9, 0, 0, (seq + 4) & 255);
    wait_cycles(3500);

    // Give up a packet holding a line start, then the one holding the end of line 7 and the start of line 8
    apb_claim();
    write_config(0, CFG_UPLINK, 32'h0000_0140);
    apb_free();
    wait_packet(0, 2, 5, -1, 0, index);
    give_up_packet(0, index, 1'b0);
    wait_cycles(1000);
    wait_packet(0, 4, 7, 2, 8, index);
    give_up_packet(0, index, 1'b1);
    wait_cycles(1000);

    // Largest UL_GAP, a loss whose first two replays are uncorrectable
    apb_claim();
    write_config(0, CFG_UPLINK, 32'h0000_04FF);
    apb_free();
    wait_cycles(1200);
    seq = gen_next[0];
    add_rule(0, MATCH_DATA, (seq + 2) & 255, 1, ACTION_DROP);
    add_rule(0, MATCH_REPLAY, (seq + 2) & 255, 2, ACTION_ERRORS, 12);
    wait_cycles(4500);
    if (requests_named[0][(seq + 2) & 255] < 3) begin
      report_error($sformatf("%s: number %0d requested %0d times with UL_GAP 255, expected at least 3", link_text(0),
                             (seq + 2) & 255, requests_named[0][(seq + 2) & 255]));
    end
  endtask

  // Protocol cases on link 1: two channels, blanking and a long loss of lock
  task automatic protocol_link1();
    int index;
    int earlier;
    longint window_start;
    int next;

    // Interleaved channels: lose the end of line 7 on channel 0, then the start of line 9 on channel 1
    apb_claim();
    write_config(1, CFG_UPLINK, 32'h0000_0140);
    apb_free();
    wait_channel_packet(1, 0, 4, 7, -1, 0, index);
    give_up_packet(1, index, 1'b0);
    wait_cycles(800);
    wait_channel_packet(1, 1, 2, 9, -1, 0, index);
    give_up_packet(1, index, 1'b1);
    wait_cycles(800);

    // Blanking: stop the frame source and let every packet be acknowledged
    apb_claim();
    write_config(1, CFG_LINK_CTRL, 32'h0000_2A32);
    apb_free();
    while (cycle < last_data_cycle[1] + 1500) begin
      @(posedge core_clk);
    end
    if (ul_last_ack[1] != gen_next[1]) begin
      report_error($sformatf("%s: acknowledge %0d after the frame source stopped at %0d", link_text(1), ul_last_ack[1],
                             gen_next[1]));
    end

    // Uncorrectable idle codewords start no request
    window_start = cycle;
    earlier = tally[1][CNT_REQUESTS];
    add_rule(1, MATCH_IDLE, -1, 3, ACTION_ERRORS, 12, 0, 0, 0, 2);
    wait_cycles(900);
    if (tally[1][CNT_REQUESTS] != earlier) begin
      report_error($sformatf("%s: uncorrectable idle codewords in blanking started a request", link_text(1)));
    end

    // Requests for numbers not yet sent, and an acknowledge of one, are ignored
    next = gen_next[1];
    earlier = replays_sent[1];
    forge_uplink(1, make_uplink(next, (next + 2) & 255, 3, 1'b1), 1);
    forge_uplink(1, make_uplink(next, next, 1, 1'b1), 30);
    forge_uplink(1, make_uplink((next + 5) & 255, 0, 1, 1'b0), 60);
    wait_cycles(600);
    if (replays_sent[1] != earlier) begin
      report_error($sformatf("%s: a request for a number not yet sent was replayed", link_text(1)));
    end

    // Lose lock in blanking for longer than the retries last; the next number must not be given up
    dl_cut[1] = 1'b1;
    wait_cycles(2 * 1024 + 900);
    dl_cut[1] = 1'b0;
    wait_cycles(600);
    apb_claim();
    write_config(1, CFG_LINK_CTRL, 32'h0000_2A33);
    apb_free();
    earlier = data_sent[1];
    wait_cycles(3000);
    if (losses[1] != 2) begin
      report_error($sformatf("%s: a number that was never sent was given up", link_text(1)));
    end
    if (data_sent[1] < earlier + 10) begin
      report_error($sformatf("%s: only %0d data packets after the frame source restarted", link_text(1), data_sent[1] - earlier));
    end
  endtask

  task automatic run_protocol();
    logic [31:0] control [LINKS] = '{32'h0000_2A13, 32'h0000_2A33};
    logic [31:0] frame [LINKS] = '{32'h0010_0100, 32'h000C_0100};
    cycle_limit = 90000;
    start_traffic(control, frame, plain_pattern, plain_uplink, plain_ref);
    fork
      protocol_link0();
      protocol_link1();
    join
    finish_run();
    if (losses[0] != 2 || losses[1] != 2) begin
      report_error($sformatf("losses %0d and %0d, expected 2 and 2", losses[0], losses[1]));
    end
  endtask

  // Run: channel changes, padding before them and formats that the lane must reject
  task automatic channels_link0();
    logic [31:0] frames [5] = '{32'h0002_00C4, 32'h0002_00C8, 32'h0002_00CC, 32'h0002_00D0, 32'h0002_00D4};
    logic [31:0] controls [5] = '{32'h0000_2A33, 32'h0000_2A63, 32'h0000_2AF3, 32'h0000_2A83, 32'h0000_2A53};
    int frames_before;
    for (int step = 0; step < 5; step++) begin
      apb_claim();
      write_config(0, CFG_FRAME, frames[step]);
      write_config(0, CFG_LINK_CTRL, controls[step]);
      apb_free();
      frames_before = frames_sent[0];
      while (frames_sent[0] < frames_before + 4) begin
        wait_cycles(50);
      end
    end
  endtask

  task automatic channels_link1();
    int index;
    wait_packet(1, 2, 3, -1, 0, index);
    add_rule(1, MATCH_DATA, sent[1][index % RING].seq, 1, ACTION_CSI_ECC);
    wait_cycles(1500);
    wait_packet(1, 3, 5, -1, 0, index);
    add_rule(1, MATCH_DATA, sent[1][index % RING].seq, 1, ACTION_CSI_COUNT);
    wait_cycles(1500);
    wait_packet(1, 2, 9, -1, 0, index);
    add_rule(1, MATCH_DATA, sent[1][index % RING].seq, 1, ACTION_CSI_CHANNEL);
    wait_cycles(1500);
    for (int n = 0; n < 3; n++) begin
      add_rule(1, MATCH_DATA, -1, 1, ACTION_BAD_CHECK, n, 0, 0, 0, 3);
      wait_cycles(1200);
    end
    if (records_kind[1][KIND_FORMAT] != 3) begin
      report_error($sformatf("%s: %0d format records, expected 3", link_text(1), records_kind[1][KIND_FORMAT]));
    end
  endtask

  task automatic run_channels();
    logic [31:0] control [LINKS] = '{32'h0000_2A33, 32'h0000_2A13};
    logic [31:0] frame [LINKS] = '{32'h0002_0100, 32'h0010_0100};
    logic [31:0] ref_config [LINKS] = '{32'h0000_9000, 32'h0000_D200};
    cycle_limit = 60000;
    start_traffic(control, frame, plain_pattern, plain_uplink, ref_config);
    fork
      channels_link0();
      channels_link1();
    join
    finish_run();
  endtask

  // Drop a record of both links in every cycle of a burst
  // EVT_DROPPED takes one dropped record a cycle and keeps the rest in a
  // backlog that stops at 15. With the queue full and the backlog empty, each
  // burst cycle after the 15th leaves one record out of the count.
  task automatic drop_burst();
    longint started;
    quiesce("before the burst", 1'b1);

    // Fit every line into one link packet, on two channels, so the forged packet takes only whole CSI-2 packets
    apb_claim();
    for (int link = 0; link < link_count; link++) begin
      write_config(link, CFG_FRAME, 32'h0004_00C8);
      write_config(link, CFG_LINK_CTRL, 32'h0000_2A33);
    end
    apb_free();
    wait_cycles(3000);
    evt_ready_percent = 0;
    wait_cycles(1500);

    // Forge the next data packet of both links, which must reach the receivers together
    for (int link = 0; link < link_count; link++) begin
      burst_cycle[link] = -1;
      add_rule(link, MATCH_DATA, -1, 1, ACTION_FRAME_ENDS);
    end
    started = cycle;
    while ((burst_cycle[0] < 0 || burst_cycle[1] < 0) && cycle < started + 2000) begin
      @(posedge core_clk);
    end
    if (burst_cycle[0] < 0 || burst_cycle[0] != burst_cycle[1]) begin
      report_error($sformatf("the forged packets start at cycles %0d and %0d, not together", burst_cycle[0], burst_cycle[1]));
    end
    uncounted_drops += PAYLOAD_WORDS - 15;
    wait_cycles(600);
    evt_ready_percent = 100;
    wait_cycles(600);
    if (burst_records_seen != 0) begin
      report_error($sformatf("%0d records of the burst found room in the queue, which should have been full", burst_records_seen));
    end
  endtask

  // Run: event back-pressure, first within the queue, then past it
  task automatic run_backpressure();
    int dropped_before_finish;
    cycle_limit = 40000;
    start_traffic(plain_control, plain_frame, plain_pattern, plain_uplink, plain_ref);
    drops_allowed = 1'b1;
    evt_ready_percent = 35;
    wait_cycles(4000);
    evt_ready_percent = 0;
    wait_cycles(2500);
    evt_ready_percent = 60;
    wait_cycles(2000);
    evt_ready_percent = 100;
    dropped_before_finish = records_dropped[0] + records_dropped[1];
    drop_burst();
    finish_run();
    if (dropped_before_finish == 0) begin
      report_error("no event record was dropped while evt_tready was held low");
    end
  endtask

  // Run: reference loads while the lanes compare
  task automatic run_refload();
    logic [127:0] beats [$];
    logic [127:0] changed;
    int index;
    int line;
    int beat;
    int bad_before;
    longint started;
    cycle_limit = 60000;
    ref_gap_percent = 30;
    start_traffic(plain_control, plain_frame, plain_pattern, plain_uplink, plain_ref);

    // Change the reference of a line four ahead of the one being sent, then put it back
    for (int n = 0; n < 6; n++) begin
      line = 2 + n % 3;
      wait_packet(0, 2, line, -1, 0, index);
      beat = line_beat(core_config[0][CFG_REF], line + 4) + n % 4;
      changed = ref_memory[beat];
      for (int i = 0; i < 16; i += 3) begin
        changed[8*i +: 8] = ~changed[8*i +: 8];
      end
      beats.delete();
      beats.push_back(changed);
      bad_before = tally[0][CNT_LINES_BAD];
      queue_reference(beat, beats);
      started = cycle;
      while (tally[0][CNT_LINES_BAD] == bad_before && cycle < started + 3000) begin
        @(posedge core_clk);
      end
      if (tally[0][CNT_LINES_BAD] == bad_before) begin
        report_error($sformatf("%s: no bad line after the reference of line %0d was changed", link_text(0), line + 4));
      end
      beats.delete();
      beats.push_back(ref_beat_of(0, line + 4, n % 4));
      queue_reference(beat, beats);
      wait_cycles(300);
    end

    // A long load beside the compare reads, at full rate
    ref_gap_percent = 0;
    beats.delete();
    for (int i = 0; i < 300; i++) begin
      beats.push_back({4{next_random()}});
    end
    ref_first_cycle = -1;
    queue_reference(200, beats);
    while (ref_queue.size() > 0) begin
      @(posedge core_clk);
    end
    if (ref_last_cycle - ref_first_cycle + 1 > 2 * 301 + 16) begin
      report_error($sformatf("301 reference beats take %0d cycles during the compare", ref_last_cycle - ref_first_cycle + 1));
    end

    // Stop link 1, turn its compare off, and start it again
    apb_claim();
    write_config(1, CFG_LINK_CTRL, 32'h0000_2A12);
    apb_free();
    while (cycle < last_data_cycle[1] + 1500) begin
      @(posedge core_clk);
    end
    apb_claim();
    write_config(1, CFG_LINK_CTRL, 32'h0000_2A11);
    apb_free();
    wait_cycles(4000);
    finish_run();
  endtask

  // Run: every register, its reset value, its access and the waits
  task automatic check_link_registers(int link, string label);
    for (int index = 0; index < CONFIGS; index++) begin
      apb_expect(link_address(link, 4 * index), apb_config[link][index], $sformatf("%s %s register %0d", label,
                 link_text(link), index));
    end
  endtask

  // A transfer that starts in the cycle after the previous one completes, unless it is the first
  task automatic transfer_waits(input bit write, input logic [11:0] address, input logic [31:0] value,
                                output int waits, output logic [31:0] read_data, input bit now = 1'b1);
    bit error;
    apb_transfer(write, address, value, read_data, error, waits, now);
    if (error) begin
      report_error($sformatf("APB %s at 0x%03h completes with apb_pslverr", write ? "write" : "read", address));
    end
  endtask

  // One apb_clk cycle of the pins, driven after an edge and sampled before the next
  task automatic pin_cycle(bit select, bit enable, bit write, logic [11:0] address, logic [31:0] value, output bit ready,
                           output logic [31:0] read_data, output bit error);
    apb_psel = select;
    apb_penable = enable;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = value;
    @(negedge apb_clk);
    #4.5;
    ready = apb_pready;
    read_data = apb_prdata;
    error = apb_pslverr;
    @(posedge apb_clk);
    #1.0;
  endtask

  // A transfer from the pins, with a setup phase of a given length; leaves PSEL high
  // The pattern has bit n set when apb_pready was high in setup cycle n.
  task automatic pin_transfer(bit write, logic [11:0] address, logic [31:0] value, int setup_cycles,
                              output logic [31:0] read_data, output int waits, output int pattern);
    bit ready;
    bit error;
    pattern = 0;
    for (int n = 0; n < setup_cycles; n++) begin
      pin_cycle(1'b1, 1'b0, write, address, value, ready, read_data, error);
      pattern |= int'(ready) << n;
    end
    waits = 0;
    forever begin
      pin_cycle(1'b1, 1'b1, write, address, value, ready, read_data, error);
      if (ready || waits >= 100) begin
        break;
      end
      waits++;
    end
    if (!ready || error) begin
      report_error($sformatf("pin-level APB %s at 0x%03h ends with apb_pready %b, apb_pslverr %b", write ? "write" : "read",
                             address, ready, error));
    end
  endtask

  // Check one pin-level transfer against its expected waits, setup pattern and read data
  task automatic pin_expect(string label, bit write, logic [11:0] address, logic [31:0] value, int setup_cycles,
                            int expected_waits, int expected_pattern, logic [31:0] expected_data = 32'd0);
    logic [31:0] read_data;
    int waits;
    int pattern;
    pin_transfer(write, address, value, setup_cycles, read_data, waits, pattern);
    if (expected_waits >= 0 && waits != expected_waits) begin
      report_error($sformatf("%s: %0d wait cycles, expected %0d", label, waits, expected_waits));
    end
    if (expected_waits < 0 && waits == 0) begin
      report_error($sformatf("%s: no wait cycle, expected the transfer to wait", label));
    end
    if (pattern != expected_pattern) begin
      report_error($sformatf("%s: apb_pready pattern 0x%0h in the setup cycles, expected 0x%0h", label, pattern,
                             expected_pattern));
    end
    if (!write && read_data !== expected_data) begin
      report_error($sformatf("%s: reads 0x%08h, expected 0x%08h", label, read_data, expected_data));
    end
    note($sformatf("%s: %0d wait cycles, apb_pready pattern 0x%0h in %0d setup cycles", label, waits, pattern, setup_cycles));
  endtask

  // APB requester corner cases, driven at the pins
  // The completer takes its phases from apb_psel and its own apb_pready, not
  // from apb_penable, so a setup phase longer than one cycle, which AMBA APB
  // does not allow, repeats the access.
  task automatic apb_corners();
    logic [31:0] pattern_value;
    logic [31:0] status;
    int waits;
    int pattern;
    bit ready;
    bit error;
    apb_claim();
    @(posedge apb_clk);
    #1.0;

    // Back-to-back transfers with apb_psel held high and no wait state
    pin_expect("back-to-back write", 1'b1, ADDRESS_SCRATCH, 32'h1357_9BDF, 1, 0, 0);
    pin_expect("back-to-back read after write", 1'b0, ADDRESS_SCRATCH, 32'd0, 1, 0, 0, 32'h1357_9BDF);
    pin_expect("back-to-back read", 1'b0, ADDRESS_ID, 32'd0, 1, 0, 0, 32'h5045_4301);
    pin_expect("back-to-back write after read", 1'b1, ADDRESS_SCRATCH, 32'h2468_ACE0, 1, 0, 0);
    pin_expect("back-to-back read of the new value", 1'b0, ADDRESS_SCRATCH, 32'd0, 1, 0, 0, 32'h2468_ACE0);

    // Wait states behind a configuration update, then back-to-back again
    pattern_value = 32'h0000_5A3C;
    pin_expect("configuration write", 1'b1, link_address(1, 4 * CFG_PATTERN), pattern_value, 1, 0, 0);
    apb_config[1][CFG_PATTERN] = pattern_value;
    core_takes(1, CFG_PATTERN, pattern_value, 1'b0);
    pin_expect("write during the update", 1'b1, ADDRESS_SCRATCH, 32'h0F1E_2D3C, 1, -1, 0);
    pin_expect("read right after the wait states", 1'b0, ADDRESS_SCRATCH, 32'd0, 1, 0, 0, 32'h0F1E_2D3C);
    pin_expect("configuration read back-to-back", 1'b0, link_address(1, 4 * CFG_PATTERN), 32'd0, 1, 0, 0, pattern_value);
    pin_expect("snapshot write", 1'b1, ADDRESS_CTRL, 32'h1, 1, -1, 0);
    pin_expect("STATUS right after the snapshot", 1'b0, ADDRESS_STATUS, 32'd0, 1, 0, 0, 32'h1);

    // Idle cycles carry no access, whatever the other pins hold
    pin_cycle(1'b0, 1'b0, 1'b1, ADDRESS_SCRATCH, 32'hDEAD_BEEF, ready, status, error);
    pin_cycle(1'b0, 1'b1, 1'b1, ADDRESS_SCRATCH, 32'hDEAD_BEEF, ready, status, error);
    pin_cycle(1'b0, 1'b0, 1'b1, ADDRESS_SCRATCH, 32'hDEAD_BEEF, ready, status, error);
    pin_expect("read after idle cycles", 1'b0, ADDRESS_SCRATCH, 32'd0, 1, 0, 0, 32'h0F1E_2D3C);
    scratch_value = 32'h0F1E_2D3C;

    // Setup phases of three and four cycles, outside the protocol: apb_pready rises in setup and the read repeats
    pin_expect("read with a three-cycle setup", 1'b0, ADDRESS_SCRATCH, 32'd0, 3, 0, 'b010, 32'h0F1E_2D3C);
    pin_expect("read with a four-cycle setup", 1'b0, ADDRESS_SCRATCH, 32'd0, 4, 1, 'b1010, 32'h0F1E_2D3C);

    // A configuration write with a two-cycle setup is taken twice and waits for its first update
    pin_expect("configuration write with a two-cycle setup", 1'b1, link_address(1, 4 * CFG_PATTERN), pattern_value, 2, -1,
               'b10);
    pin_transfer(1'b0, ADDRESS_STATUS, 32'd0, 1, status, waits, pattern);
    if (status[1] !== 1'b1) begin
      report_error($sformatf("STATUS reads 0x%08h after a configuration write with a long setup, expected BUSY from its second update",
                             status));
    end
    pin_cycle(1'b0, 1'b0, 1'b0, 12'd0, 32'd0, ready, status, error);
    apb_free();
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] written;
    int waits;
    logic [11:0] address;
    cycle_limit = 70000;
    power_up(40.0);

    // While the core is held: configuration is served, core state answers with an error
    apb_expect(ADDRESS_ID, 32'h5045_4301, "ID");
    apb_expect(ADDRESS_PARAMS, 32'h0000_0002, "PARAMS");
    apb_expect(ADDRESS_STATUS, 32'h0000_0000, "STATUS in core reset");
    apb_expect(ADDRESS_SCRATCH, 32'h0000_0000, "SCRATCH");
    apb_expect(ADDRESS_CTRL, 32'h0000_0000, "CTRL");
    apb_read(ADDRESS_EVT_DROPPED, value, 1'b1);
    apb_read(ADDRESS_REF_BEATS, value, 1'b1);
    for (int link = 0; link < link_count; link++) begin
      check_link_registers(link, "reset value of");
      for (int offset = 'h18; offset < 'h80; offset += 4) begin
        if (offset < 'h20 || offset >= 'h40) begin
          apb_read(link_address(link, offset), value, 1'b1);
        end
      end
    end
    apb_write(ADDRESS_CTRL, 32'h1, 1'b1);
    apb_write(ADDRESS_CTRL, 32'h2, 1'b1);

    // Reset values on link 0 against the model's downlink, bounds taken at their limits on link 1
    write_config(0, CFG_LINK_CTRL, 32'h0000_2A11);
    write_config(1, CFG_LINK_CTRL, 32'h0000_2A03);
    write_config(1, CFG_FRAME, 32'h0000_0002);
    write_config(1, CFG_PATTERN, 32'h0000_0977);
    write_config(1, CFG_UPLINK, 32'h0000_0005);
    write_config(1, CFG_TIMEOUT, 32'h0000_0010);
    write_config(1, CFG_REF, 32'h0000_0300);
    check_link_registers(1, "value as written of");
    read_downlink(0, "reset_values");
    ul_cut[0] = 1'b1;
    release_core();

    // Counters read 0 before the first snapshot
    for (int link = 0; link < link_count; link++) begin
      for (int offset = 'h18; offset < 'hC0; offset += 4) begin
        if (offset < 'h20 || offset >= 'h40) begin
          apb_expect(link_address(link, offset), 32'd0, $sformatf("%s offset 0x%02h before any snapshot", link_text(link), offset));
        end
      end
    end
    apb_expect(ADDRESS_EVT_DROPPED, 32'd0, "EVT_DROPPED before any snapshot");
    apb_expect(ADDRESS_REF_BEATS, 32'd0, "REF_BEATS before any snapshot");
    apb_expect(ADDRESS_REF_PACKETS, 32'd0, "REF_PACKETS before any snapshot");
    apb_expect(ADDRESS_STATUS, 32'h0000_0001, "STATUS when ready");
    load_references();
    wait_vectors();
    ul_cut[0] = 1'b0;
    wait_cycles(800);
    quiesce("baseline", 1'b0);
    wait_cycles(6000);

    // An update in progress: STATUS, configuration and counter reads do not wait, writes do
    for (int kind = 0; kind < 6; kind++) begin
      written = 32'h0000_0400 + 32'(kind);
      transfer_waits(1'b1, link_address(1, 4 * CFG_TIMEOUT), written, waits, value, 1'b0);
      apb_config[1][CFG_TIMEOUT] = written;
      core_takes(1, CFG_TIMEOUT, written, 1'b0);
      case (kind)
        0: begin
          transfer_waits(1'b1, ADDRESS_SCRATCH, 32'hA5A5_0F0F, waits, value);
          scratch_value = 32'hA5A5_0F0F;
          if (waits == 0) begin
            report_error("a SCRATCH write right after a configuration write does not wait for the update");
          end
        end
        1: begin
          transfer_waits(1'b0, ADDRESS_STATUS, 32'd0, waits, value);
          if (value[1] !== 1'b1 || waits != 0) begin
            report_error($sformatf("STATUS reads 0x%08h with %0d waits during an update, expected BUSY without a wait", value, waits));
          end
        end
        2: begin
          transfer_waits(1'b0, link_address(0, 4 * CFG_PATTERN), 32'd0, waits, value);
          if (waits != 0) begin
            report_error($sformatf("a configuration read waits %0d cycles during an update", waits));
          end
        end
        3: begin
          transfer_waits(1'b0, link_address(0, 'h40), 32'd0, waits, value);
          if (waits != 0) begin
            report_error($sformatf("a counter read waits %0d cycles during an update", waits));
          end
        end
        4: begin
          transfer_waits(1'b1, link_address(0, 4 * CFG_TIMEOUT), 32'h0000_0400, waits, value);
          apb_config[0][CFG_TIMEOUT] = 32'h0000_0400;
          core_takes(0, CFG_TIMEOUT, 32'h0000_0400, 1'b0);
          if (waits == 0) begin
            report_error("a configuration write right after another does not wait for the update");
          end
        end
        default: begin
          transfer_waits(1'b1, ADDRESS_CTRL, 32'h1, waits, value);
          if (waits == 0) begin
            report_error("a CTRL write right after a configuration write does not wait for the update");
          end
        end
      endcase
      wait_apb_cycles(12);
    end

    // The snapshot itself completes once the core has taken it
    transfer_waits(1'b1, ADDRESS_CTRL, 32'h1, waits, value, 1'b0);
    if (waits < 2) begin
      report_error($sformatf("a snapshot completes after %0d waits, before the core can have done it", waits));
    end
    apb_expect(ADDRESS_STATUS, 32'h0000_0001, "STATUS after the snapshot");
    apb_expect(ADDRESS_SCRATCH, 32'hA5A5_0F0F, "SCRATCH");

    // Stop both links and let everything drain
    for (int link = 0; link < link_count; link++) begin
      write_config(link, CFG_LINK_CTRL, apb_config[link][CFG_LINK_CTRL] & 32'hFFFF_FFFE);
    end
    while (cycle < last_data_cycle[0] + 2000 || cycle < last_data_cycle[1] + 2000) begin
      wait_cycles(100);
    end

    // Counter registers hold until the next snapshot; CLEAR alone copies nothing
    quiesce("stopped", 1'b1);
    apb_expect(link_address(0, 'h40), counter_value[0][CNT_CW_RECEIVED], "CW_RECEIVED held");
    quiesce("CLEAR alone", 1'b0, 2);
    for (int link = 0; link < link_count; link++) begin
      apb_expect(link_address(link, 'h40 + 4 * CNT_RELEASED), counter_value[link][CNT_RELEASED], "RELEASED after CLEAR alone");
      apb_expect(link_address(link, 'h40 + 4 * CNT_LINES_CHECKED), counter_value[link][CNT_LINES_CHECKED],
                 "LINES_CHECKED after CLEAR alone");
    end
    quiesce("after CLEAR", 1'b1);
    for (int link = 0; link < link_count; link++) begin
      if (counter_value[link][CNT_RELEASED] != 0 || counter_value[link][CNT_LINES_CHECKED] != 0) begin
        report_error($sformatf("%s: counters not cleared by CLEAR alone", link_text(link)));
      end
    end

    // Every configuration register: fields read back as written, other bits as 0
    for (int link = 0; link < link_count; link++) begin
      for (int index = 0; index < CONFIGS; index++) begin
        for (int pattern = 0; pattern < 4; pattern++) begin
          case (pattern)
            0: written = 32'hFFFF_FFFF;
            1: written = 32'h0000_0000;
            2: written = 32'hAAAA_AAAA;
            default: written = next_random();
          endcase
          if (index == CFG_LINK_CTRL) begin
            written[0] = 1'b0;
          end
          write_config(link, index, written);
          apb_expect(link_address(link, 4 * index), written & CFG_FIELDS[index], $sformatf("%s register %0d", link_text(link), index));
        end
      end
    end

    // Read-only and unlisted addresses
    apb_write(ADDRESS_ID, 32'h0);
    apb_write(ADDRESS_PARAMS, 32'hFFFF_FFFF);
    apb_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
    apb_expect(ADDRESS_ID, 32'h5045_4301, "ID after a write");
    apb_expect(ADDRESS_PARAMS, 32'h0000_0002, "PARAMS after a write");
    apb_expect(ADDRESS_CTRL, 32'h0000_0000, "CTRL");
    for (int offset = 'h20; offset < 'h100; offset += 4) begin
      apb_write(12'(offset), 32'hFFFF_FFFF);
      apb_expect(12'(offset), 32'd0, "unlisted address");
    end
    for (int link = 0; link < link_count; link++) begin
      for (int offset = 'h20; offset < 'h40; offset += 4) begin
        apb_write(link_address(link, offset), 32'hFFFF_FFFF);
        apb_expect(link_address(link, offset), 32'd0, "unlisted link address");
      end
      for (int offset = 'h80; offset < 'h100; offset += 4) begin
        apb_write(link_address(link, offset), 32'hFFFF_FFFF);
        apb_expect(link_address(link, offset), 32'd0, "reserved or unlisted link address");
      end
      apb_write(link_address(link, 'h40), 32'hFFFF_FFFF);
      apb_expect(link_address(link, 'h40), counter_value[link][CNT_CW_RECEIVED], "CW_RECEIVED after a write");
    end
    for (int offset = 'h300; offset < 'h1000; offset += 'h34) begin
      address = 12'(offset & 'hFFC);
      apb_write(address, 32'hFFFF_FFFF);
      apb_expect(address, 32'd0, "address beyond the links");
    end
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      apb_write(ADDRESS_SCRATCH, 32'h1 << bit_index);
      apb_expect(ADDRESS_SCRATCH, 32'h1 << bit_index, "SCRATCH");
    end

    apb_corners();

    // Traffic again on sane values, then the final comparison
    configure(0, plain_control[0], plain_frame[0], plain_pattern[0], plain_uplink[0], 32'h400, plain_ref[0]);
    configure(1, plain_control[1], plain_frame[1], plain_pattern[1], plain_uplink[1], 32'h400, plain_ref[1]);
    load_references();
    wait_cycles(6000);
    finish_run();
  endtask

  // Run: resets alone and together, at their minimum length, in every step of the crossings
  task automatic core_reset_pulse(real length, int first_access);
    logic [31:0] value;
    bit error;
    int waits;
    @(posedge apb_clk);
    #(1.3 + 0.37 * random_range(0, 20));
    core_rst_n = 1'b0;
    #(length);
    @(posedge apb_clk);
    #1.0;
    core_rst_n = 1'b1;

    // Access in the first cycle after the reset ends
    case (first_access)
      0: begin
        apb_transfer(1'b0, link_address(0, 'h40), 32'd0, value, error, waits, 1'b1);
        if (!error || value != 32'd0) begin
          report_error($sformatf("a counter read right after a core reset returns 0x%08h, apb_pslverr %b", value, error));
        end
      end
      1: begin
        apb_transfer(1'b0, link_address(1, 4 * CFG_PATTERN), 32'd0, value, error, waits, 1'b1);
        if (error || value != apb_config[1][CFG_PATTERN]) begin
          report_error($sformatf("a configuration read right after a core reset returns 0x%08h, apb_pslverr %b", value, error));
        end
      end
      2: begin
        apb_transfer(1'b1, ADDRESS_CTRL, 32'h1, value, error, waits, 1'b1);
        if (!error) begin
          report_error("a CTRL write right after a core reset completes without apb_pslverr");
        end
      end
      default: begin
        apb_transfer(1'b1, link_address(0, 4 * CFG_PATTERN), 32'h0000_2033, value, error, waits, 1'b1);
        if (error) begin
          report_error("a configuration write right after a core reset completes with apb_pslverr");
        end
        apb_config[0][CFG_PATTERN] = 32'h0000_2033;
        if (!core_was_reset) begin
          core_takes(0, CFG_PATTERN, 32'h0000_2033, 1'b0);
        end
      end
    endcase
  endtask

  task automatic apb_reset_pulse(real length, int first_access);
    logic [31:0] value;
    bit error;
    int waits;
    @(posedge apb_clk);
    #(1.3 + 0.37 * random_range(0, 20));
    apb_rst_n = 1'b0;
    #(length);
    @(posedge apb_clk);
    #1.0;
    apb_rst_n = 1'b1;
    if (first_access == 0) begin
      apb_transfer(1'b1, ADDRESS_SCRATCH, 32'h1234_5678, value, error, waits, 1'b1);
      scratch_value = 32'h1234_5678;
      apb_expect(ADDRESS_SCRATCH, 32'h1234_5678, "SCRATCH written right after an APB reset");
    end else begin
      apb_transfer(1'b0, ADDRESS_ID, 32'd0, value, error, waits, 1'b1);
      if (error || value != 32'h5045_4301) begin
        report_error($sformatf("ID read right after an APB reset returns 0x%08h, apb_pslverr %b", value, error));
      end
    end
  endtask

  // After an APB reset the registers read their reset values and nothing is in progress
  task automatic after_apb_reset(bit update_was_open);
    logic [31:0] value;
    apb_read(ADDRESS_STATUS, value);
    if (value[1]) begin
      wait_apb_cycles(20);
      apb_read(ADDRESS_STATUS, value);
      if (value[1]) begin
        report_error("STATUS shows BUSY after an APB reset");
      end
    end
    for (int link = 0; link < link_count; link++) begin
      check_link_registers(link, "after an APB reset,");
    end
    apb_expect(ADDRESS_SCRATCH, scratch_value, "SCRATCH after an APB reset");
  endtask

  // Bring APB and core together again: hold the core, write the values, and let it load them
  task automatic restore_configuration();
    @(posedge apb_clk);
    #4.1;
    core_rst_n = 1'b0;
    for (int link = 0; link < link_count; link++) begin
      configure(link, plain_control[link], plain_frame[link], plain_pattern[link], plain_uplink[link], 32'h400, plain_ref[link]);
    end
    @(posedge apb_clk);
    #3.3;
    core_rst_n = 1'b1;
    new_session(300);
  endtask

  task automatic run_resets();
    logic [31:0] value;
    logic [31:0] uplink_value;
    bit error;
    int waits;
    cycle_limit = 300000;
    abort_on_reset = 1'b1;

    // Both resets together at their minimum length, from the start state of the simulation
    power_up(40.0);
    for (int link = 0; link < link_count; link++) begin
      configure(link, plain_control[link], plain_frame[link], plain_pattern[link], plain_uplink[link], 32'h400, plain_ref[link]);
    end
    release_core();
    load_references();
    wait_quiet_end();
    quiesce("baseline", 1'b0);
    random_percent[0] = 20;
    random_low[0] = 1;
    random_high[0] = 8;
    wait_cycles(2000);
    quiesce("first session", 1'b1);

    // Core reset alone in mid-traffic, with each kind of first access
    for (int access = 0; access < 4; access++) begin
      wait_cycles(random_range(100, 900));
      core_reset_pulse(40.0, access);
      new_session(1500);
    end
    quiesce("after core resets", 1'b1);

    // APB reset alone in mid-traffic: the core keeps its configuration
    for (int access = 0; access < 2; access++) begin
      wait_cycles(random_range(100, 900));
      apb_reset_pulse(40.0, access);
      after_apb_reset(1'b0);
      wait_cycles(1500);
      restore_configuration();
    end

    // Both together in mid-traffic; the core loads the reset values
    wait_cycles(500);
    @(posedge apb_clk);
    #2.1;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #40.0;
    apb_rst_n = 1'b1;
    #3.7;
    core_rst_n = 1'b1;
    wait_ready();
    for (int link = 0; link < link_count; link++) begin
      check_link_registers(link, "after both resets,");
      configure(link, plain_control[link], plain_frame[link], plain_pattern[link], plain_uplink[link], 32'h400, plain_ref[link]);
    end
    new_session(1000);

    // Core reset at each step of a configuration update, after odd and even counts of writes
    for (int step = 0; step < 14; step++) begin
      uplink_value = 32'h0000_0400 | 32'(40 + 8 * step);
      apb_claim();
      for (int n = 0; n <= step % 2; n++) begin
        write_config(1, CFG_UPLINK, uplink_value + 32'(n));
      end
      apb_free();
      #(6.7 * step);
      core_rst_n = 1'b0;
      #40.0;
      core_rst_n = 1'b1;
      new_session(300);
    end

    // Core reset at each step of a snapshot
    for (int step = 0; step < 14; step++) begin
      fork
        begin
          apb_claim();
          @(posedge apb_clk);
          #1.0;
          apb_transfer(1'b1, ADDRESS_CTRL, 32'h1, value, error, waits, 1'b1);
          apb_free();
        end
        begin
          @(posedge apb_clk);
          #(1.5 + 6.7 * step);
          core_rst_n = 1'b0;
          #40.0;
          core_rst_n = 1'b1;
        end
      join
      new_session(200);
      apb_claim();
      snapshot(1'b0);
      read_counters();
      apb_free();
    end

    // APB reset at each step of a configuration update and of a snapshot
    for (int step = 0; step < 14; step++) begin
      fork
        begin
          apb_claim();
          @(posedge apb_clk);
          #1.0;
          if (step % 2 == 0) begin
            apb_transfer(1'b1, link_address(1, 4 * CFG_UPLINK), 32'h0000_0450, value, error, waits, 1'b1);
            // Even a write cut short by the reset may have reached the core
            gap_old[1] = gap_new[1];
            gap_new[1] = gap_of(32'h0000_0450);
            gap_either[1] = 1'b1;
          end else begin
            apb_transfer(1'b1, ADDRESS_CTRL, 32'h1, value, error, waits, 1'b1);
          end
          apb_free();
        end
        begin
          @(posedge apb_clk);
          #(1.5 + 6.7 * step);
          apb_rst_n = 1'b0;
          #40.0;
          apb_rst_n = 1'b1;
        end
      join
      wait_apb_cycles(3);
      apb_claim();
      after_apb_reset(step % 2 == 0);
      apb_free();
      wait_cycles(300);
      restore_configuration();
    end
    wait_cycles(1500);
    quiesce("after the crossing steps", 1'b1);

    // Old packets and acknowledges in flight over a slow PHY when the core is reset
    for (int link = 0; link < link_count; link++) begin
      dl_delay[link] = 300;
      ul_delay[link] = 300;
    end
    wait_cycles(2500);
    core_reset_pulse(40.0, 1);
    new_session(2000);
    for (int link = 0; link < link_count; link++) begin
      dl_delay[link] = 150;
      ul_delay[link] = 100;
    end

    // Reset while the downlinks are silent, so that the lanes and decoders wait behind closed gates
    dl_cut[0] = 1'b1;
    dl_cut[1] = 1'b1;
    wait_cycles(400);
    core_reset_pulse(40.0, 0);
    wait_cycles(100);
    dl_cut[0] = 1'b0;
    dl_cut[1] = 1'b0;
    new_session(1000);

    // Reset at several points of the clock period while a reference beat is offered
    for (int phase = 1; phase <= 5; phase++) begin
      ref_gap_percent = 0;
      queue_link_references(0);
      wait_cycles(20);
      @(posedge core_clk);
      #(core_period * phase / 6.0);
      core_rst_n = 1'b0;
      #40.0;
      core_rst_n = 1'b1;
      wait_ready();
    end
    new_session(2000);
    finish_run();
  endtask

  // Select a run
  initial begin : main
    int seed;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    trace = $test$plusargs("trace");
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = 32'(seed) * 32'h9E37_79B9 + 32'h1234_5677;
    end
    note($sformatf("run %s", test_name));
    case (test_name)
      "workload": run_workload();
      "symbols": run_symbols();
      "lock": run_lock();
      "retry": run_retry();
      "protocol": run_protocol();
      "channels": run_channels();
      "backpressure": run_backpressure();
      "refload": run_refload();
      "registers": run_registers();
      "resets": run_resets();
      default: report_error($sformatf("unknown run %s", test_name));
    endcase
    note($sformatf("run %s ends after %0d cycles with %0d errors", test_name, cycle, errors));
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in run %s", errors, test_name);
    end
    $finish;
  end

endmodule
