`timescale 1ns/1ps

// ============================================================================
// moira_sve_tb.sv
// Self-checking top-level testbench of the engine
// ============================================================================

module moira_sve_tb;

  // --------------------------------------------------------------------------
  // Sizes and register map
  // --------------------------------------------------------------------------
  localparam int  META_DEPTH        = 1024;
  localparam int  REGS_DEPTH        = 1024;
  localparam int  FEATURE_DEPTH     = 32768;
  localparam int  WEIGHT_DEPTH      = 131072;
  localparam int  EXPECT_DEPTH      = 2048;
  localparam int  MAX_UTTERANCES    = 64;
  localparam int  MAX_TILES         = 256;
  localparam int  PACKET_BEATS      = 17;
  localparam int  SPEAKERS          = 16;
  localparam int  VECTOR_WORDS      = 16;
  localparam int  CORE_RESET_CYCLES = 32;
  localparam int  CFG_RESET_CYCLES  = 8;
  localparam int  IDLE_LIMIT        = 400000;
  localparam int  REG_WAIT_LIMIT    = 4000;
  localparam int  CFG_PERIOD_PS     = 5000;
  localparam int  CFG_PHASE_PS      = 1300;

  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_STATUS        = 12'h001;
  localparam logic [11:0] REG_ERROR         = 12'h002;
  localparam logic [11:0] REG_RESULTS       = 12'h003;
  localparam logic [11:0] REG_FEAT_CHANNELS = 12'h004;
  localparam logic [11:0] REG_MIN_FRAMES    = 12'h005;
  localparam logic [11:0] REG_LAYER_DESC    = 12'h010;
  localparam logic [11:0] REG_THRESHOLD     = 12'h020;
  localparam logic [11:0] REG_NORM          = 12'h030;
  localparam logic [11:0] REG_ENROLL        = 12'h400;

  localparam logic [31:0] ID_VALUE          = 32'h4D53_5645;
  localparam logic [31:0] WGT_HEADER        = 32'h01;
  localparam logic [31:0] WGT_LENGTH        = 32'h02;
  localparam logic [31:0] FEAT_DISCARD      = 32'h04;
  localparam logic [31:0] FEAT_FRAMING      = 32'h08;
  localparam logic [31:0] FEAT_OVERLONG     = 32'h10;
  localparam logic [31:0] ERROR_ALL         = 32'h1F;
  localparam logic [31:0] FEATURE_ERRORS    = 32'h1C;

  localparam logic [7:0]  NO_OWNER          = 8'hFF;

  // --------------------------------------------------------------------------
  // Run selection
  // --------------------------------------------------------------------------
  string  test_name   = "";
  string  case_name   = "";
  int     seed        = 1;
  bit     failed      = 1'b0;
  longint cycle       = 0;
  longint cfg_cycle   = 0;
  longint cycle_limit = 2000000;

  function automatic void fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s: %s (at %0.3f ns, clk cycle %0d)", test_name, message, $realtime, cycle);
    end
    $finish;
  endfunction

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  real  clk_period_ns = 0.889;
  int   clk_period_ps = 889;
  int   clk_low_ps    = 445;
  logic clk           = 1'b0;
  logic cfg_clk       = 1'b0;

  initial begin
    real high_ns;
    real low_ns;

    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 0.889;
    clk_period_ps = $rtoi(clk_period_ns * 1000.0 + 0.5);
    clk_low_ps    = clk_period_ps - clk_period_ps / 2;
    high_ns       = (clk_period_ps / 2) / 1000.0;
    low_ns        = clk_low_ps / 1000.0;

    forever begin
      #(low_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // The configuration clock starts out of phase with clk
  initial begin
    #(CFG_PHASE_PS / 1000.0);
    forever begin
      #(CFG_PERIOD_PS / 2000.0);
      cfg_clk = 1'b1;
      #(CFG_PERIOD_PS / 2000.0);
      cfg_clk = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------
  logic        rst_n     = 1'b0;
  logic        cfg_rst_n = 1'b0;

  logic [63:0] feat_tdata  = '0;
  logic [4:0]  feat_tuser  = '0;
  logic        feat_tlast  = 1'b0;
  logic        feat_valid  = 1'b0;
  // Stream partners share the core reset, so tvalid and tready fall with it
  wire         feat_tvalid = feat_valid & rst_n;
  wire         feat_tready;

  logic [63:0] wgt_tdata   = '0;
  logic        wgt_tlast   = 1'b0;
  logic        wgt_valid   = 1'b0;
  wire         wgt_tvalid  = wgt_valid & rst_n;
  wire         wgt_tready;

  wire  [63:0] res_tdata;
  wire         res_tlast;
  wire         res_tvalid;
  logic        res_ready   = 1'b0;
  wire         res_tready  = res_ready & rst_n;

  // The requester shares the configuration reset, unless request_kept
  // holds reg_req through it
  logic        reg_request  = 1'b0;
  bit          request_kept = 1'b0;
  wire         reg_req      = reg_request & (cfg_rst_n | request_kept);
  logic        reg_we       = 1'b0;
  logic [11:0] reg_addr     = '0;
  logic [31:0] reg_wdata    = '0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;

  wire  [7:0]  scan_out;

  moira_sve dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n),
    .feat_tdata  (feat_tdata),
    .feat_tuser  (feat_tuser),
    .feat_tlast  (feat_tlast),
    .feat_tvalid (feat_tvalid),
    .feat_tready (feat_tready),
    .wgt_tdata   (wgt_tdata),
    .wgt_tlast   (wgt_tlast),
    .wgt_tvalid  (wgt_tvalid),
    .wgt_tready  (wgt_tready),
    .res_tdata   (res_tdata),
    .res_tlast   (res_tlast),
    .res_tvalid  (res_tvalid),
    .res_tready  (res_tready),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (8'h00),
    .scan_out    (scan_out)
  );

  // --------------------------------------------------------------------------
  // Case files
  // --------------------------------------------------------------------------
  logic [31:0] meta_file    [META_DEPTH];
  logic [43:0] regs_file    [REGS_DEPTH];
  logic [71:0] feature_file [FEATURE_DEPTH];
  logic [67:0] weight_file  [WEIGHT_DEPTH];
  logic [67:0] expect_file  [EXPECT_DEPTH];

  int feature_count   = 0;
  int weight_count    = 0;
  int expect_count    = 0;
  int regs_count      = 0;
  int utterance_count = 0;

  int utterance_frames      [MAX_UTTERANCES];
  int utterance_first_beat  [MAX_UTTERANCES];
  int utterance_end_beat    [MAX_UTTERANCES];
  int utterance_first_result[MAX_UTTERANCES];
  int utterance_blocks      [MAX_UTTERANCES];

  logic [64:0] expect_beats [EXPECT_DEPTH];

  // MIN_FRAMES that each utterance copies at its first beat, for rescore
  int expect_min_frames [MAX_UTTERANCES];

  // Configuration written by regs.hex
  logic [31:0] case_feat_channels = 32'd80;
  logic [31:0] case_min_frames    = 32'd0;
  logic [31:0] case_descriptor [6];
  logic [31:0] case_threshold  [SPEAKERS];
  logic [31:0] case_norm       [SPEAKERS];
  logic [63:0] vector_word     [SPEAKERS][VECTOR_WORDS];
  bit          vector_written  [SPEAKERS][VECTOR_WORDS];
  int          beats_per_frame = 10;

  // Tile table of one block's sequence
  int tile_count = 0;
  int tile_start  [MAX_TILES];
  int tile_length [MAX_TILES];
  int tile_code   [MAX_TILES];
  int tile_of_beat[WEIGHT_DEPTH];

  task automatic load_case(input string name);
    string       folder;
    int          position;
    int          word;
    int          half;
    int          pending_word;
    int          pending_half;
    logic [31:0] pending_data;
    int          address;
    logic [31:0] data;
    int          speaker;

    // Sentinels show a missing or short file, which $readmemh only warns about
    folder = {"tests/cases/", name, "/"};
    foreach (meta_file[index])    meta_file[index]    = '1;
    foreach (regs_file[index])    regs_file[index]    = '1;
    foreach (feature_file[index]) feature_file[index] = '1;
    foreach (weight_file[index])  weight_file[index]  = '1;
    foreach (expect_file[index])  expect_file[index]  = '1;

    $readmemh({folder, "meta.hex"},     meta_file);
    $readmemh({folder, "regs.hex"},     regs_file);
    $readmemh({folder, "features.hex"}, feature_file);
    $readmemh({folder, "weights.hex"},  weight_file);
    $readmemh({folder, "expect.hex"},   expect_file);

    // Counts and their files
    feature_count   = int'(meta_file[0]);
    weight_count    = int'(meta_file[1]);
    expect_count    = int'(meta_file[2]);
    regs_count      = int'(meta_file[3]);
    utterance_count = int'(meta_file[4]);

    if (utterance_count < 1 || utterance_count > MAX_UTTERANCES)
      fail($sformatf("case %s: meta.hex missing or gives %0d utterances", name, utterance_count));
    if (feature_count < 1 || feature_count >= FEATURE_DEPTH || weight_count < 8 || weight_count >= WEIGHT_DEPTH ||
        expect_count != PACKET_BEATS * utterance_count || regs_count >= REGS_DEPTH)
      fail($sformatf("case %s: meta.hex counts %0d %0d %0d %0d out of range", name,
                     feature_count, weight_count, expect_count, regs_count));
    for (int index = 0; index < 5 + 4 * utterance_count; index++)
      if (meta_file[index] === '1)
        fail($sformatf("case %s: meta.hex missing or ends at line %0d", name, index));
    if (meta_file[5 + 4 * utterance_count] !== '1)
      fail($sformatf("case %s: meta.hex is longer than its counts", name));

    for (int index = 0; index < feature_count; index++)
      if (feature_file[index][71:70] !== 2'b00)
        fail($sformatf("case %s: features.hex line %0d missing or malformed", name, index));
    if (feature_file[feature_count] !== '1)
      fail($sformatf("case %s: features.hex is longer than %0d beats", name, feature_count));
    for (int index = 0; index < weight_count; index++)
      if (weight_file[index][67:65] !== 3'b000)
        fail($sformatf("case %s: weights.hex line %0d missing or malformed", name, index));
    if (weight_file[weight_count] !== '1)
      fail($sformatf("case %s: weights.hex is longer than %0d beats", name, weight_count));
    for (int index = 0; index < expect_count; index++)
      if (expect_file[index][67:65] !== 3'b000)
        fail($sformatf("case %s: expect.hex line %0d missing or malformed", name, index));
    if (expect_file[expect_count] !== '1)
      fail($sformatf("case %s: expect.hex is longer than %0d beats", name, expect_count));
    for (int index = 0; index < regs_count; index++)
      if (regs_file[index] === '1)
        fail($sformatf("case %s: regs.hex line %0d missing", name, index));
    if (regs_file[regs_count] !== '1)
      fail($sformatf("case %s: regs.hex is longer than %0d writes", name, regs_count));

    // Utterances
    for (int u = 0; u < utterance_count; u++) begin
      utterance_frames[u]       = int'(meta_file[5 + u]);
      utterance_first_beat[u]   = int'(meta_file[5 + utterance_count + u]);
      utterance_first_result[u] = int'(meta_file[5 + 2 * utterance_count + u]);
      utterance_blocks[u]       = int'(meta_file[5 + 3 * utterance_count + u]);
    end
    for (int u = 0; u < utterance_count; u++) begin
      utterance_end_beat[u] = (u + 1 < utterance_count) ? utterance_first_beat[u + 1] : feature_count;
      if (utterance_end_beat[u] <= utterance_first_beat[u] || feature_file[utterance_first_beat[u]][68] !== 1'b1)
        fail($sformatf("case %s: utterance %0d has no start beat", name, u));
      if (utterance_first_result[u] != PACKET_BEATS * u)
        fail($sformatf("case %s: utterance %0d results do not start at beat %0d", name, u, PACKET_BEATS * u));
    end
    for (int index = 0; index < expect_count; index++)
      expect_beats[index] = expect_file[index][64:0];

    // Register writes, applied as the engine applies them
    case_feat_channels = 32'd80;
    case_min_frames    = 32'd0;
    case_descriptor[0] = 32'h0000_2005;
    case_descriptor[1] = 32'h0000_2003;
    case_descriptor[2] = 32'h0000_2003;
    case_descriptor[3] = 32'h0000_2001;
    case_descriptor[4] = 32'h0000_2001;
    case_descriptor[5] = 32'h0000_1001;
    for (int s = 0; s < SPEAKERS; s++) begin
      case_threshold[s] = '0;
      case_norm[s]      = '0;
      for (int w = 0; w < VECTOR_WORDS; w++) begin
        vector_word[s][w]    = '0;
        vector_written[s][w] = 1'b0;
      end
    end
    pending_word = -1;
    pending_half = 0;
    pending_data = '0;
    for (int index = 0; index < regs_count; index++) begin
      address = int'(regs_file[index][43:32]);
      data    = regs_file[index][31:0];
      if (address == int'(REG_FEAT_CHANNELS))
        case_feat_channels = data & 32'h1FF;
      else if (address == int'(REG_MIN_FRAMES))
        case_min_frames = data & 32'h3FFF;
      else if (address >= int'(REG_LAYER_DESC) && address < int'(REG_LAYER_DESC) + 6)
        case_descriptor[address - int'(REG_LAYER_DESC)] = data & 32'h001F_3F07;
      else if (address >= int'(REG_THRESHOLD) && address < int'(REG_THRESHOLD) + SPEAKERS)
        case_threshold[address - int'(REG_THRESHOLD)] = data & 32'hFFFF;
      else if (address >= int'(REG_NORM) && address < int'(REG_NORM) + SPEAKERS)
        case_norm[address - int'(REG_NORM)] = data & 32'h3F_FFFF;
      else if (address >= int'(REG_ENROLL) && address < int'(REG_ENROLL) + 32 * SPEAKERS) begin
        word = (address - int'(REG_ENROLL)) >> 1;
        half = address % 2;
        if (pending_word == word && pending_half != half) begin
          vector_word[word / VECTOR_WORDS][word % VECTOR_WORDS] = (half == 1) ? {data, pending_data}
                                                                              : {pending_data, data};
          vector_written[word / VECTOR_WORDS][word % VECTOR_WORDS] = 1'b1;
          pending_word = -1;
        end else begin
          pending_word = word;
          pending_half = half;
          pending_data = data;
        end
      end
    end
    for (int u = 0; u < utterance_count; u++) begin
      speaker = int'(expect_file[PACKET_BEATS * u + 16][59:56]);
      for (int w = 0; w < VECTOR_WORDS; w++)
        if (!vector_written[speaker][w])
          fail($sformatf("case %s: utterance %0d scores against speaker %0d, whose word %0d is never written",
                         name, u, speaker, w));
    end
    if (case_feat_channels % 8 != 0 || case_feat_channels < 8 || case_feat_channels > 256)
      fail($sformatf("case %s: FEAT_CHANNELS %0d", name, case_feat_channels));

    // SHORT in expect.hex against the case's MIN_FRAMES
    for (int u = 0; u < utterance_count; u++) begin
      expect_min_frames[u] = int'(case_min_frames);
      if (expect_file[PACKET_BEATS * u + 16][62] !== (utterance_frames[u] < int'(case_min_frames)) ||
          expect_file[PACKET_BEATS * u + 16][63:62] === 2'b11)
        fail($sformatf("case %s: utterance %0d of %0d frames has decision bits %b with MIN_FRAMES %0d", name, u,
                       utterance_frames[u], expect_file[PACKET_BEATS * u + 16][63:62], case_min_frames));
    end
    beats_per_frame = int'(case_feat_channels) / 8;

    // Tile sequence, checked against the descriptors
    tile_count = 0;
    position   = 0;
    for (int layer = 0; layer < 6; layer++) begin
      int span;
      int inputs;
      int taps;
      span = (layer == 5) ? 1 : int'(case_descriptor[layer][2:0]);
      if (layer == 0)
        inputs = int'(case_feat_channels);
      else if (layer == 5)
        inputs = 16 * int'(case_descriptor[4][13:8]);
      else
        inputs = 8 * int'(case_descriptor[layer - 1][13:8]);
      taps = span * inputs;
      for (int tile = 0; tile < int'(case_descriptor[layer][13:8]); tile++) begin
        if (tile_count >= MAX_TILES || position + 7 + taps > weight_count)
          fail($sformatf("case %s: weights.hex too short for layer code %0d tile %0d", name, layer + 1, tile));
        if (weight_file[position][63:0] !== {32'h0, 16'(taps), 8'(tile), 8'(layer + 1)})
          fail($sformatf("case %s: weights.hex beat %0d is not the header of layer code %0d tile %0d",
                         name, position, layer + 1, tile));
        for (int beat = 0; beat < 7 + taps; beat++) begin
          if (weight_file[position + beat][64] !== (beat == 6 + taps))
            fail($sformatf("case %s: weights.hex beat %0d has a misplaced tlast", name, position + beat));
          tile_of_beat[position + beat] = tile_count;
        end
        tile_start[tile_count]  = position;
        tile_length[tile_count] = 7 + taps;
        tile_code[tile_count]   = layer + 1;
        tile_count++;
        position += 7 + taps;
      end
    end
    if (position != weight_count)
      fail($sformatf("case %s: weights.hex holds %0d beats after the P tiles", name, weight_count - position));

    $display("case %s: %0d utterances, %0d feature beats, %0d tiles of %0d beats, %0d register writes",
             name, utterance_count, feature_count, tile_count, weight_count, regs_count);
  endtask

  // --------------------------------------------------------------------------
  // Expected packets
  // --------------------------------------------------------------------------
  function automatic logic [7:0] embedding_value(input int u, input int index);
    logic [63:0] data;
    data = expect_file[PACKET_BEATS * u + index / 8][63:0];
    return data[8 * (index % 8) +: 8];
  endfunction

  function automatic logic signed [7:0] vector_value(input int speaker, input int index);
    logic [63:0] data;
    data = vector_word[speaker][index / 8];
    return data[8 * (index % 8) +: 8];
  endfunction

  // Rebuilds the packet of utterance u for a projection of projection_tiles
  // tiles, the bench's present vectors and thresholds and the utterance's
  // entry of expect_min_frames
  function automatic void rescore(input int u, input int projection_tiles);
    logic [63:0]  decision;
    int           speaker;
    longint       dot;
    longint       energy;
    logic [127:0] left;
    logic [127:0] right;
    logic         accept;
    logic         short;
    logic [63:0]  word;

    decision = expect_file[PACKET_BEATS * u + 16][63:0];
    speaker  = int'(decision[59:56]);
    dot      = 0;
    energy   = 0;
    for (int w = 0; w < VECTOR_WORDS; w++) begin
      word = '0;
      for (int k = 0; k < 8; k++)
        if (8 * w + k < 8 * projection_tiles) begin
          word[8 * k +: 8] = embedding_value(u, 8 * w + k);
          dot    += longint'(embedding_value(u, 8 * w + k)) * longint'(vector_value(speaker, 8 * w + k));
          energy += longint'(embedding_value(u, 8 * w + k)) * longint'(embedding_value(u, 8 * w + k));
        end
      expect_beats[PACKET_BEATS * u + w] = {1'b0, word};
    end

    left   = 128'(dot * dot) << 16;
    right  = 128'(case_threshold[speaker][15:0]) * 128'(energy) * 128'(case_norm[speaker][21:0]);
    accept = (dot > 0) && (left >= right);
    short  = utterance_frames[u] < expect_min_frames[u];
    expect_beats[PACKET_BEATS * u + 16] = {1'b1, accept & ~short, short, 2'b00, 4'(speaker), 2'b00, 22'(energy),
                                           32'(dot)};
  endfunction

  // --------------------------------------------------------------------------
  // Feature source
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic        start;
    logic [7:0]  owner;
    logic [71:0] beat;
  } feature_item_t;

  feature_item_t feature_queue[$];
  feature_item_t feature_current         = '0;
  bit            feature_loaded_in_reset = 1'b0;
  int            feature_gap_percent     = 0;
  int            features_accepted       = 0;
  int            utterance_starts [MAX_UTTERANCES];
  int            utterance_beats  [MAX_UTTERANCES];
  longint        utterance_cycle  [MAX_UTTERANCES];
  int            expect_queue[$];
  int            sink_beat               = 0;
  int            sink_utterance          = 0;
  int            next_utterance          = 0;

  always @(posedge clk) begin
    if (feat_tvalid && feat_tready) begin
      features_accepted++;
      if (feature_current.owner != NO_OWNER) begin
        if (feature_current.start) begin
          // The sink may already have taken a last beat of this edge
          if (expect_queue.size() != 0 || sink_beat != 0 || (res_tvalid && res_tready && res_tlast))
            fail($sformatf("start beat of utterance %0d accepted before the result packet of the previous utterance was sent",
                           feature_current.owner));
          utterance_starts[feature_current.owner]++;
          utterance_beats[feature_current.owner] = 0;
          utterance_cycle[feature_current.owner] = cycle;
          expect_queue.push_back(int'(feature_current.owner));
        end
        utterance_beats[feature_current.owner]++;
      end
      feature_current = '0;
    end

    // A reset source offers its first beat in the first cycle after the reset
    if (!rst_n) begin
      if (!feature_loaded_in_reset) begin
        if (feature_queue.size() != 0) begin
          feature_current         = feature_queue.pop_front();
          feature_loaded_in_reset = 1'b1;
          feat_valid <= 1'b1;
          feat_tdata <= feature_current.beat[63:0];
          feat_tuser <= feature_current.beat[68:64];
          feat_tlast <= feature_current.beat[69];
        end else begin
          feature_current = '0;
          feat_valid <= 1'b0;
        end
      end
    end else begin
      feature_loaded_in_reset = 1'b0;
      if ((feat_tvalid && feat_tready) || !feat_valid) begin
        if (feature_queue.size() != 0 && (feature_gap_percent == 0 || $urandom_range(99) >= feature_gap_percent)) begin
          feature_current = feature_queue.pop_front();
          feat_valid <= 1'b1;
          feat_tdata <= feature_current.beat[63:0];
          feat_tuser <= feature_current.beat[68:64];
          feat_tlast <= feature_current.beat[69];
        end else begin
          feat_valid <= 1'b0;
        end
      end
    end
  end

  function automatic void push_beat(input logic [71:0] beat, input logic start, input logic [7:0] owner);
    feature_item_t item;
    item.start = start;
    item.owner = owner;
    item.beat  = beat;
    feature_queue.push_back(item);
  endfunction

  function automatic void push_utterance(input int u);
    for (int index = utterance_first_beat[u]; index < utterance_end_beat[u]; index++)
      push_beat(feature_file[index], index == utterance_first_beat[u], 8'(u));
  endfunction

  // Utterance u with one beat changed: a start mark and another speaker, or tlast
  function automatic void push_utterance_edited(input int u, input int offset, input bit mark, input bit last);
    logic [71:0] beat;
    for (int index = utterance_first_beat[u]; index < utterance_end_beat[u]; index++) begin
      beat = feature_file[index];
      if (index == utterance_first_beat[u] + offset) begin
        if (mark)
          beat[68:64] = {1'b1, beat[67:64] ^ 4'h5};
        if (last)
          beat[69] = 1'b1;
      end
      push_beat(beat, index == utterance_first_beat[u], 8'(u));
    end
  endfunction

  // Beat n among the beats that carry no start mark, without tlast
  function automatic logic [71:0] ordinary_beat(input int n);
    int found;
    found = 0;
    for (int index = 0; index < feature_count; index++)
      if (!feature_file[index][68]) begin
        if (found == n)
          return feature_file[index] & ~(72'h1 << 69);
        found++;
      end
    fail("case has too few beats without a start mark");
    return '0;
  endfunction

  // Beats of a stream that resumes inside an utterance
  function automatic void push_resumed_beats(input int count);
    for (int beat = 0; beat < count; beat++)
      push_beat(ordinary_beat(beat), 1'b0, NO_OWNER);
  endfunction

  // --------------------------------------------------------------------------
  // Weight source
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [15:0] sequence_number;
    logic [15:0] tile;
    logic [64:0] beat;
  } weight_injection_t;

  weight_injection_t weight_injections[$];
  bit                weight_skip[int];
  bit                weight_enable           = 1'b0;
  bit                weight_loaded_in_reset  = 1'b0;
  bit                weight_current_injected = 1'b0;
  int                weight_gap_percent      = 0;
  int                weight_position         = 0;
  int                weight_sequence         = 0;
  int                weights_accepted        = 0;
  int                weight_injected_beats   = 0;
  bit                weight_hold_armed       = 1'b0;
  int                weight_hold_beat        = 0;
  bit                weight_held             = 1'b0;

  function automatic int skip_key(input int sequence_number, input int tile);
    return sequence_number * 1024 + tile;
  endfunction

  // Next beat of the source: injected beats come before the tile that they name
  function automatic logic [64:0] weight_next(output bit injected);
    weight_injection_t item;
    int                tile;
    for (int guard = 0; guard <= MAX_TILES; guard++) begin
      tile = tile_of_beat[weight_position];
      if (tile_start[tile] == weight_position && weight_injections.size() != 0 &&
          int'(weight_injections[0].sequence_number) == weight_sequence && int'(weight_injections[0].tile) == tile) begin
        item     = weight_injections.pop_front();
        injected = 1'b1;
        return item.beat;
      end
      if (tile_start[tile] == weight_position && weight_skip.exists(skip_key(weight_sequence, tile))) begin
        weight_position += tile_length[tile];
        if (weight_position >= weight_count) begin
          weight_position = 0;
          weight_sequence++;
        end
      end else begin
        injected = 1'b0;
        return weight_file[weight_position][64:0];
      end
    end
    fail("weight source skips every tile");
    injected = 1'b0;
    return '0;
  endfunction

  always @(posedge clk) begin
    logic [64:0] beat;
    bit          injected;

    if (wgt_tvalid && wgt_tready) begin
      weights_accepted++;
      if (weight_current_injected)
        weight_injected_beats++;
      else begin
        weight_position++;
        if (weight_position >= weight_count) begin
          weight_position = 0;
          weight_sequence++;
        end
      end
    end

    if (!rst_n) begin
      if (!weight_loaded_in_reset) begin
        weight_position = 0;
        weight_sequence = 0;
        if (weight_enable) begin
          beat                    = weight_next(injected);
          weight_current_injected = injected;
          weight_loaded_in_reset  = 1'b1;
          wgt_valid <= 1'b1;
          wgt_tdata <= beat[63:0];
          wgt_tlast <= beat[64];
        end else begin
          wgt_valid <= 1'b0;
        end
      end
    end else begin
      weight_loaded_in_reset = 1'b0;
      if ((wgt_tvalid && wgt_tready) || !wgt_valid) begin
        // A held beat lies inside a tile, where no injection or skip applies
        weight_held = weight_hold_armed && weight_position == weight_hold_beat;
        if (weight_enable && !weight_held && (weight_gap_percent == 0 || $urandom_range(99) >= weight_gap_percent)) begin
          beat                    = weight_next(injected);
          weight_current_injected = injected;
          wgt_valid <= 1'b1;
          wgt_tdata <= beat[63:0];
          wgt_tlast <= beat[64];
        end else begin
          wgt_valid <= 1'b0;
        end
      end
    end
  end

  typedef enum int {
    WRONG_INDEX,
    UPPER_WORD,
    WRONG_TAPS,
    EARLY_LAST,
    LAST_ON_HEADER,
    LATE_LAST
  } tile_fault_t;

  // A faulty copy of a tile, sent ahead of the tile itself
  function automatic void inject_tile(input int sequence_number, input int tile, input tile_fault_t fault);
    weight_injection_t item;
    logic [64:0]       beats[$];
    int                length;

    length = tile_length[tile];
    for (int index = 0; index < length; index++)
      beats.push_back(weight_file[tile_start[tile] + index][64:0]);

    case (fault)
      WRONG_INDEX:    beats[0][15:8]  = beats[0][15:8] + 8'd1;
      UPPER_WORD:     beats[0][47:32] = 16'h0001;
      WRONG_TAPS:     beats[0][31:16] = beats[0][31:16] + 16'd8;
      EARLY_LAST: begin
        void'(beats.pop_back());
        beats[length - 2][64] = 1'b1;
      end
      LAST_ON_HEADER: begin
        while (beats.size() > 1)
          void'(beats.pop_back());
        beats[0][64] = 1'b1;
      end
      LATE_LAST: begin
        beats[length - 1][64] = 1'b0;
        beats.push_back(beats[7]);
        beats.push_back(beats[8] | (65'h1 << 64));
      end
      default: ;
    endcase

    item.sequence_number = 16'(sequence_number);
    item.tile            = 16'(tile);
    foreach (beats[index]) begin
      item.beat = beats[index];
      weight_injections.push_back(item);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Result sink
  // --------------------------------------------------------------------------
  int          result_stall_percent = 0;
  int          packets_done         = 0;
  int          packets_since_reset  = 0;
  int          result_beats         = 0;
  longint      packet_end_cycle[$];
  int          packet_beats_seen    [MAX_UTTERANCES];
  int          packets_of_utterance [MAX_UTTERANCES];
  bit          result_hold          = 1'b0;
  logic [64:0] result_held          = '0;
  int          result_pause_left    = 0;
  event        packet_event;

  typedef struct packed {
    int packet;
    int beat;
    int cycles;
  } result_pause_t;

  result_pause_t result_pauses[$];

  // A pause starts once beat beat of packet packet is the next one due
  function automatic void pause_results(input int packet, input int beat, input int cycles);
    result_pause_t item;
    item.packet = packet;
    item.beat   = beat;
    item.cycles = cycles;
    result_pauses.push_back(item);
  endfunction

  always @(posedge clk) begin
    logic [64:0] expected;

    if (!rst_n) begin
      sink_beat           = 0;
      packets_since_reset = 0;
      result_hold         = 1'b0;
    end else begin
      // A beat offered stays until it is taken
      if (result_hold && (!res_tvalid || {res_tlast, res_tdata} !== result_held))
        fail($sformatf("result beat %0d of utterance %0d withdrawn or changed before res_tready", sink_beat, sink_utterance));
      result_hold = res_tvalid && !res_tready;
      result_held = {res_tlast, res_tdata};

      if (res_tvalid && res_tready) begin
        result_beats++;
        if (sink_beat == 0) begin
          if (expect_queue.size() == 0)
            fail($sformatf("result beat 0x%016h (tlast %0d) with no utterance outstanding", res_tdata, res_tlast));
          sink_utterance = expect_queue.pop_front();
          packet_beats_seen[sink_utterance] = 0;
        end
        expected = expect_beats[PACKET_BEATS * sink_utterance + sink_beat];
        if ({res_tlast, res_tdata} !== expected)
          fail($sformatf("utterance %0d result beat %0d: got tlast %0d data 0x%016h, expected tlast %0d data 0x%016h",
                         sink_utterance, sink_beat, res_tlast, res_tdata, expected[64], expected[63:0]));
        packet_beats_seen[sink_utterance]++;
        if (sink_beat == PACKET_BEATS - 1) begin
          sink_beat = 0;
          packets_done++;
          packets_since_reset++;
          packets_of_utterance[sink_utterance]++;
          packet_end_cycle.push_back(cycle);
          -> packet_event;
        end else begin
          sink_beat++;
        end
      end
    end
    // Pauses of res_tready at chosen beats, in packet order
    if (result_pauses.size() != 0 && packets_done == result_pauses[0].packet && sink_beat == result_pauses[0].beat) begin
      result_pause_left = result_pauses[0].cycles;
      void'(result_pauses.pop_front());
    end
    if (result_pause_left != 0) begin
      result_pause_left--;
      res_ready <= 1'b0;
    end else begin
      res_ready <= (result_stall_percent == 0 || $urandom_range(99) >= result_stall_percent);
    end
  end

  // --------------------------------------------------------------------------
  // Monitors and watchdog
  // --------------------------------------------------------------------------
  int     core_reset_edges = 0;
  int     core_exit_edges  = 0;
  bit     rst_n_rose       = 1'b0;
  longint rst_n_fall_ps    = 0;
  longint rst_n_rise_ps    = 0;
  longint core_entry_ps    = 0;
  longint core_entry_cycle = 0;
  longint core_exit_ps     = 0;
  int     cfg_reset_edges  = 0;
  bit     port_defined     = 1'b0;
  int     cfg_exit_edges   = 0;
  longint cfg_entry_ps     = 0;
  longint cfg_exit_ps      = 0;
  int     idle_cycles      = 0;
  bit     cfg_ack_before   = 1'b0;
  bit     cfg_req_before   = 1'b0;
  bit     request_lowered  = 1'b1;
  bit     request_raised   = 1'b0;
  longint ack_sampled_ps   = 0;

  // $realtime passes through a real variable, since the simulator rounds it
  // to the time unit inside an integer cast
  function automatic longint now_ps();
    real now_ns;
    now_ns = $realtime;
    return longint'(now_ns * 1000.0);
  endfunction

  always @(posedge cfg_clk)
    cfg_cycle++;

  always @(posedge rst_n) begin
    rst_n_rose    = 1'b1;
    rst_n_rise_ps = now_ps();
  end

  // res_tvalid falls with rst_n itself, ahead of the synchronized reset
  always @(negedge rst_n) begin
    rst_n_fall_ps = now_ps();
    if (rst_n_rose) begin
      #0.001;
      if (res_tvalid !== 1'b0)
        fail($sformatf("res_tvalid is %b 1 ps after rst_n fell", res_tvalid));
    end
  end

  // Stream outputs from the edge that enters the core reset to the edge
  // that leaves it, the third after each change of rst_n. The power-on
  // reset has no fall, so its first three edges are not judged.
  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      if (core_reset_edges >= 3 && (feat_tready !== 1'b0 || wgt_tready !== 1'b0))
        fail($sformatf("core reset edge %0d: feat_tready %b wgt_tready %b, expected 0",
                       core_reset_edges, feat_tready, wgt_tready));
      if ((core_reset_edges >= 3 || rst_n_rose) && res_tvalid !== 1'b0)
        fail($sformatf("core reset edge %0d: res_tvalid %b, expected 0", core_reset_edges, res_tvalid));
      if (core_reset_edges == 2) begin
        core_entry_ps    = now_ps();
        core_entry_cycle = cycle;
      end
      core_reset_edges++;
      core_exit_edges = 0;
    end else begin
      if (core_exit_edges < 2 && (feat_tready !== 1'b0 || wgt_tready !== 1'b0 || res_tvalid !== 1'b0))
        fail($sformatf("clk edge %0d after rst_n rose: feat_tready %b wgt_tready %b res_tvalid %b, expected 0",
                       core_exit_edges + 1, feat_tready, wgt_tready, res_tvalid));
      if (core_exit_edges == 2)
        core_exit_ps = now_ps();
      if (core_exit_edges < 3)
        core_exit_edges++;
      core_reset_edges = 0;
    end

    if ((feat_tvalid && feat_tready) || (wgt_tvalid && wgt_tready) || (res_tvalid && res_tready) || reg_ack)
      idle_cycles = 0;
    else
      idle_cycles++;
    if (idle_cycles > IDLE_LIMIT)
      fail($sformatf("watchdog: no transfer for %0d cycles (features %0d, weights %0d at sequence %0d beat %0d, packets %0d)",
                     IDLE_LIMIT, features_accepted, weights_accepted, weight_sequence, weight_position, packets_done));
    if (cycle > cycle_limit)
      fail($sformatf("watchdog: run exceeds %0d cycles (features %0d, weights %0d, packets %0d)",
                     cycle_limit, features_accepted, weights_accepted, packets_done));
  end

  // Four-phase handshake rules and reg_ack during the configuration reset.
  // An acknowledge answers a request raised after the last acknowledge. It
  // may follow the fall of reg_req by the reset of the requester, because
  // the port's reset takes effect only at the third edge.
  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      if (cfg_reset_edges >= 3 && reg_ack !== 1'b0)
        fail($sformatf("reg_ack is %b at configuration reset edge %0d", reg_ack, cfg_reset_edges));
      if (cfg_reset_edges >= 3)
        port_defined = 1'b1;
      if (cfg_reset_edges == 2)
        cfg_entry_ps = now_ps();
      cfg_reset_edges++;
      cfg_exit_edges = 0;
    end else begin
      if (cfg_reset_edges == 0) begin
        if (reg_ack && !cfg_ack_before && !cfg_req_before)
          fail("reg_ack rose with no request");
        if (!reg_ack && cfg_ack_before && cfg_req_before)
          fail("reg_ack fell while the request was held");
      end
      if (cfg_exit_edges == 2)
        cfg_exit_ps = now_ps();
      if (cfg_exit_edges < 3)
        cfg_exit_edges++;
      cfg_reset_edges = 0;
    end

    // The port's power-up state stands until its first reset takes effect,
    // so the netlist's random start may raise reg_ack before that
    if (port_defined && reg_ack === 1'b1 && cfg_ack_before !== 1'b1) begin
      if (!request_raised)
        fail("reg_ack rose with no request raised since the last acknowledge");
      request_lowered = 1'b0;
      request_raised  = 1'b0;
      ack_sampled_ps  = now_ps();
    end
    if (!reg_req)
      request_lowered = 1'b1;
    else if (request_lowered)
      request_raised = 1'b1;

    cfg_ack_before = reg_ack;
    cfg_req_before = reg_req;
  end

  // --------------------------------------------------------------------------
  // Register port
  // --------------------------------------------------------------------------
  bit reg_lock         = 1'b0;
  int reg_transfers    = 0;
  int reg_last_latency = 0;
  int reg_last_length  = 0;

  // Starts at a falling edge of cfg_clk with the port held. A transfer
  // raised during a core reset must not see reg_ack before the reset ends.
  task automatic reg_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input bit check_core_reset, output logic [31:0] read_data, output bit completed);
    int waited;

    completed   = 1'b0;
    read_data   = '0;
    reg_we      = write;
    reg_addr    = address;
    reg_wdata   = data;
    reg_request = 1'b1;
    waited      = 0;

    forever begin
      @(negedge cfg_clk);
      waited++;
      if (!cfg_rst_n) begin
        reg_request = 1'b0;
        return;
      end
      if (reg_ack)
        break;
      if (waited > REG_WAIT_LIMIT)
        fail($sformatf("register %s of 0x%03h: no reg_ack after %0d cfg_clk cycles", write ? "write" : "read",
                       address, REG_WAIT_LIMIT));
    end
    if (check_core_reset && !rst_n)
      fail($sformatf("register %s of 0x%03h acknowledged during the core reset", write ? "write" : "read", address));

    completed        = 1'b1;
    read_data        = reg_rdata;
    reg_last_latency = waited;
    reg_request      = 1'b0;
    reg_transfers++;

    forever begin
      @(negedge cfg_clk);
      waited++;
      if (!cfg_rst_n || !reg_ack)
        break;
      if (waited > 2 * REG_WAIT_LIMIT)
        fail($sformatf("register access to 0x%03h: reg_ack stays high after the request fell", address));
    end
    reg_last_length = waited;
  endtask

  task automatic reg_acquire();
    @(negedge cfg_clk);
    while (reg_lock)
      @(negedge cfg_clk);
    reg_lock = 1'b1;
  endtask

  task automatic reg_release();
    reg_lock = 1'b0;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit          completed;
    reg_acquire();
    reg_transfer(1'b1, address, data, 1'b0, unused, completed);
    reg_release();
    if (!completed)
      fail($sformatf("register write of 0x%03h lost", address));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit completed;
    reg_acquire();
    reg_transfer(1'b0, address, '0, 1'b0, data, completed);
    reg_release();
    if (!completed)
      fail($sformatf("register read of 0x%03h lost", address));
  endtask

  task automatic reg_check(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                           input string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                     what, address, data, expected, mask));
  endtask

  // All writes of regs.hex; the first is raised at once when the port is
  // held. keep_min_frames leaves out the MIN_FRAMES write, keep_vectors
  // the ENROLL writes.
  task automatic program_registers(input bit port_held, input bit keep_min_frames = 1'b0,
                                   input bit keep_vectors = 1'b0);
    logic [31:0] unused;
    logic [11:0] address;
    bit          completed;
    for (int index = 0; index < regs_count; index++) begin
      address = regs_file[index][43:32];
      if ((keep_min_frames && address == REG_MIN_FRAMES) ||
          (keep_vectors && address >= REG_ENROLL && address < REG_ENROLL + 12'(32 * SPEAKERS))) begin
        if (index == 0 && port_held)
          reg_release();
      end else if (index == 0 && port_held) begin
        reg_transfer(1'b1, regs_file[index][43:32], regs_file[index][31:0], 1'b0, unused, completed);
        reg_release();
        if (!completed)
          fail("first register write lost");
      end else begin
        reg_write(regs_file[index][43:32], regs_file[index][31:0]);
      end
    end
  endtask

  // Whole 64-bit words of one speaker, each pair under one hold of the port
  int enroll_latency_min = 1 << 30;
  int enroll_latency_max = 0;

  task automatic write_vector(input int speaker);
    logic [11:0] base;
    logic [31:0] unused;
    bit          completed;
    for (int w = 0; w < VECTOR_WORDS; w++) begin
      base = REG_ENROLL + 12'(32 * speaker + 2 * w);
      reg_acquire();
      reg_transfer(1'b1, base, vector_word[speaker][w][31:0], 1'b0, unused, completed);
      if (completed) begin
        @(negedge cfg_clk);
        reg_transfer(1'b1, base + 12'd1, vector_word[speaker][w][63:32], 1'b0, unused, completed);
      end
      reg_release();
      enroll_latency_min = (reg_last_latency < enroll_latency_min) ? reg_last_latency : enroll_latency_min;
      enroll_latency_max = (reg_last_latency > enroll_latency_max) ? reg_last_latency : enroll_latency_max;
      if (!completed)
        fail($sformatf("enrolled vector write of speaker %0d word %0d lost", speaker, w));
    end
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  int core_resets = 0;

  // Both domains from time zero at their minimum lengths, then the first
  // register request in the first cfg_clk cycle
  task automatic power_on_reset();
    reg_lock = 1'b1;
    fork
      core_reset_end();
      cfg_reset_end();
    join
  endtask

  // Called at a falling edge of clk. The partners reset with the core and
  // the feature source resumes inside an utterance, unless it was idle.
  task automatic core_reset_begin(input bit resume = 1'b1);
    rst_n = 1'b0;
    core_resets++;
    feature_queue.delete();
    expect_queue.delete();
    if (resume)
      push_resumed_beats(2);
  endtask

  task automatic core_reset_end();
    @(negedge clk);
    while (core_reset_edges < CORE_RESET_CYCLES)
      @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Ends at a falling edge of cfg_clk, where a request can be raised at once
  task automatic cfg_reset_end();
    @(negedge cfg_clk);
    while (cfg_reset_edges < CFG_RESET_CYCLES)
      @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Waits
  // --------------------------------------------------------------------------
  task automatic wait_packets(input int count);
    while (packets_done < count)
      @(packet_event);
    @(negedge clk);
  endtask

  task automatic wait_packets_since_reset(input int count);
    while (packets_since_reset < count)
      @(packet_event);
    @(negedge clk);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_utterance_beats(input int u, input int instance_count, input int beats);
    while (utterance_starts[u] < instance_count || utterance_beats[u] < beats)
      @(negedge clk);
  endtask

  task automatic wait_features_drained();
    while (feature_queue.size() != 0 || feat_valid)
      @(negedge clk);
  endtask

  task automatic wait_results_drained();
    while (expect_queue.size() != 0 || sink_beat != 0)
      @(negedge clk);
  endtask

  task automatic finish_run(input logic [31:0] error_expected, input int results_expected);
    wait_features_drained();
    wait_cycles(2000);
    if (expect_queue.size() != 0 || sink_beat != 0)
      fail($sformatf("%0d result packets missing at the end", expect_queue.size() + (sink_beat != 0)));
    if (result_pauses.size() != 0)
      fail($sformatf("%0d pauses of res_tready never started", result_pauses.size()));
    reg_check(REG_ERROR,   error_expected,            ERROR_ALL,     "final ERROR");
    reg_check(REG_RESULTS, 32'(results_expected),     32'h0000_FFFF, "final RESULTS");
    reg_check(REG_STATUS,  32'h0,                     32'h1,         "final STATUS");
    $display("%0d result packets checked, %0d feature beats, %0d weight beats, %0d register transfers, %0d core resets",
             packets_done, features_accepted, weights_accepted, reg_transfers, core_resets);
    $display("FIGURE cycles %0d", cycle);
  endtask

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------

  // Back-to-back utterances with the given gaps and stalls
  task automatic run_stream(input int feature_gaps, input int weight_gaps, input int result_stalls);
    feature_gap_percent  = feature_gaps;
    weight_gap_percent   = weight_gaps;
    result_stall_percent = result_stalls;
    power_on_reset();
    program_registers(1'b1);

    weight_enable = 1'b1;
    @(negedge clk);
    for (int u = 0; u < utterance_count; u++)
      push_utterance(u);
    wait_packets(utterance_count);
  endtask

  task automatic run_workload();
    longint span;
    run_stream(0, 0, 0);
    span = packet_end_cycle[1] - packet_end_cycle[0];
    $display("cycles between the last beats of packets 0 and 1: %0d", span);
    $display("FIGURE cycles_per_frame %0d", (span + 47) / 48);
    finish_run(32'h0, utterance_count);
  endtask

  // Longest utterance, then two pauses of the result port. A pause after
  // embedding beat b leaves beats b to b + 3 in the engine's output path
  // and P tiles b + 4 and b + 5 computed behind them, so the pause at beat 3
  // holds beat 6 while the last of the eight P tiles is finished. Utterance
  // 1 ends on the one-beat first frame of its second block, which is offered
  // while the first block is computed, and utterance 2 is offered right
  // behind it.
  localparam int LONG_PAUSE_CYCLES = 1000;

  task automatic run_long();
    if (utterance_count != 3 || utterance_frames[0] != 16383 || beats_per_frame != 1 ||
        utterance_frames[1] != 25 || int'(case_descriptor[5][13:8]) != 8)
      fail("long run: the case needs 16,383, 25 and more frames, one beat per frame and eight P tiles");

    pause_results(1, 1, LONG_PAUSE_CYCLES);
    pause_results(2, 3, LONG_PAUSE_CYCLES);
    run_stream(0, 0, 0);
    finish_run(32'h0, utterance_count);
  endtask

  // Header and length errors, then irregular feature traffic. Each check
  // window holds one cause per error bit, and every injected tile lies past
  // the first two tiles of its utterance, which the loader may fetch early.
  task automatic run_errors();
    int first_block[MAX_UTTERANCES];
    int block;

    block = 0;
    for (int u = 0; u < utterance_count; u++) begin
      first_block[u] = block;
      block += utterance_blocks[u];
    end
    if (utterance_count < 8 || utterance_blocks[1] < 2 || utterance_blocks[3] != 1 || tile_count < 10 ||
        utterance_frames[5] < 4 || utterance_frames[6] < 2 || beats_per_frame < 2)
      fail("case too small for the error run");

    inject_tile(first_block[1],     2,              WRONG_INDEX);
    inject_tile(first_block[1] + 1, 3,              UPPER_WORD);
    inject_tile(first_block[2],     5,              EARLY_LAST);
    inject_tile(first_block[3],     tile_count - 2, LATE_LAST);
    inject_tile(first_block[4],     6,              LAST_ON_HEADER);
    inject_tile(first_block[4],     8,              WRONG_TAPS);

    power_on_reset();
    program_registers(1'b1);
    weight_enable = 1'b1;
    @(negedge clk);

    push_utterance(0);
    wait_packets(1);
    reg_check(REG_ERROR, 32'h0, ERROR_ALL, "ERROR after a clean utterance");

    // Wrong tile index and nonzero upper header word
    push_utterance(1);
    wait_packets(2);
    reg_check(REG_ERROR, WGT_HEADER, ERROR_ALL, "ERROR after two wrong headers");
    reg_write(REG_ERROR, WGT_LENGTH);
    reg_check(REG_ERROR, WGT_HEADER, ERROR_ALL, "ERROR after clearing another bit");
    reg_write(REG_ERROR, WGT_HEADER);
    reg_check(REG_ERROR, 32'h0, ERROR_ALL, "ERROR after clearing WGT_HEADER");

    // tlast one beat early
    push_utterance(2);
    wait_packets(3);
    reg_check(REG_ERROR, WGT_LENGTH, ERROR_ALL, "ERROR after an early tlast");
    reg_write(REG_ERROR, WGT_LENGTH);
    reg_check(REG_ERROR, 32'h0, ERROR_ALL, "ERROR after clearing WGT_LENGTH");

    // tlast two beats late on the first projection tile
    push_utterance(3);
    wait_packets(4);
    reg_check(REG_ERROR, WGT_LENGTH, ERROR_ALL, "ERROR after a late tlast");
    reg_write(REG_ERROR, WGT_LENGTH);

    // tlast on a header, then a wrong tap count
    push_utterance(4);
    wait_packets(5);
    reg_check(REG_ERROR, WGT_HEADER | WGT_LENGTH, ERROR_ALL, "ERROR after a tlast on a header and a wrong tap count");
    reg_write(REG_ERROR, WGT_HEADER | WGT_LENGTH);
    reg_check(REG_ERROR, 32'h0, ERROR_ALL, "ERROR after clearing both weight bits");
    if (weight_injections.size() != 0)
      fail($sformatf("%0d injected weight beats never sent", weight_injections.size()));

    // Beats before a start mark, and a start mark inside the utterance
    push_beat(ordinary_beat(5), 1'b0, NO_OWNER);
    push_beat(ordinary_beat(6) | (72'h1 << 69), 1'b0, NO_OWNER);
    push_utterance_edited(5, 2 * beats_per_frame + 1, 1'b1, 1'b0);
    wait_packets(6);
    reg_check(REG_ERROR, FEAT_DISCARD | FEAT_FRAMING, ERROR_ALL, "ERROR after discarded beats and a start mark inside");
    reg_write(REG_ERROR, FEAT_DISCARD);
    reg_check(REG_ERROR, FEAT_FRAMING, ERROR_ALL, "ERROR after clearing FEAT_DISCARD");
    reg_write(REG_ERROR, FEAT_FRAMING);
    reg_check(REG_ERROR, 32'h0, ERROR_ALL, "ERROR after clearing FEAT_FRAMING");

    // tlast on the first beat of frame 1
    push_utterance_edited(6, beats_per_frame, 1'b0, 1'b1);
    wait_packets(7);
    reg_check(REG_ERROR, FEAT_FRAMING, ERROR_ALL, "ERROR after tlast off a frame boundary");
    reg_write(REG_ERROR, ERROR_ALL);

    for (int u = 7; u < utterance_count; u++)
      push_utterance(u);
    wait_packets(utterance_count);

    // A trailing beat with no utterance open
    push_beat(ordinary_beat(7), 1'b0, NO_OWNER);
    finish_run(FEAT_DISCARD, utterance_count);
  endtask

  // Registers: identity, reset values, W1C, RESULTS and concurrent writes
  bit enroll_stop = 1'b0;
  bit enroll_done = 1'b0;

  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] unused;
    bit          completed;
    int          first_block[MAX_UTTERANCES];
    int          block;
    int          projection_tiles;
    int          enroll_speaker;
    int          threshold_speaker;
    int          descriptor_utterance;
    int          counted;
    int          minimum;
    logic [11:0] unlisted[15];

    if (utterance_count < 8)
      fail("case too small for the register run");
    block = 0;
    for (int u = 0; u < utterance_count; u++) begin
      first_block[u] = block;
      block += utterance_blocks[u];
    end
    projection_tiles     = int'(case_descriptor[5][13:8]);
    descriptor_utterance = 4;
    threshold_speaker    = int'(expect_file[PACKET_BEATS * 5 + 16][59:56]);
    enroll_speaker       = int'(expect_file[PACKET_BEATS * 6 + 16][59:56]);
    for (int u = 0; u < 6; u++)
      if (int'(expect_file[PACKET_BEATS * u + 16][59:56]) == enroll_speaker)
        fail("register run: the speaker of utterance 6 occurs before it");
    if (projection_tiles < 2)
      fail("register run: the case needs two projection tiles");
    if (!(utterance_frames[4] <= utterance_frames[3] && utterance_frames[3] < int'(case_min_frames)))
      fail("register run: the case needs utterances 3 and 4 below MIN_FRAMES, with 4 no longer than 3");

    power_on_reset();

    // Identity and reset values; the first request is raised at once
    reg_transfer(1'b0, REG_ID, '0, 1'b0, data, completed);
    reg_release();
    if (!completed || data !== ID_VALUE)
      fail($sformatf("ID reads 0x%08h in the first access after reset", data));
    reg_check(REG_STATUS,        32'h0,      '1, "STATUS at reset");
    reg_check(REG_ERROR,         32'h0,      '1, "ERROR at reset");
    reg_check(REG_RESULTS,       32'h0,      '1, "RESULTS at reset");
    reg_check(REG_FEAT_CHANNELS, 32'd80,     '1, "FEAT_CHANNELS at reset");
    reg_check(REG_MIN_FRAMES,    32'h0,      '1, "MIN_FRAMES at reset");
    reg_check(REG_LAYER_DESC + 0, 32'h2005,  '1, "L1 descriptor at reset");
    reg_check(REG_LAYER_DESC + 1, 32'h2003,  '1, "L2 descriptor at reset");
    reg_check(REG_LAYER_DESC + 2, 32'h2003,  '1, "L3 descriptor at reset");
    reg_check(REG_LAYER_DESC + 3, 32'h2001,  '1, "L4 descriptor at reset");
    reg_check(REG_LAYER_DESC + 4, 32'h2001,  '1, "L5 descriptor at reset");
    reg_check(REG_LAYER_DESC + 5, 32'h1001,  '1, "P descriptor at reset");
    for (int s = 0; s < SPEAKERS; s++) begin
      reg_check(REG_THRESHOLD + 12'(s), 32'h0, '1, "THRESHOLD at reset");
      reg_check(REG_NORM + 12'(s),      32'h0, '1, "NORM at reset");
    end

    // MIN_FRAMES and FEAT_CHANNELS written in turn, so that a write enable
    // shared by the two shows
    reg_write(REG_MIN_FRAMES,    32'h0000_2AAA);
    reg_check(REG_FEAT_CHANNELS, 32'd80,        '1, "FEAT_CHANNELS after a MIN_FRAMES write");
    reg_write(REG_FEAT_CHANNELS, 32'h0000_0155);
    reg_check(REG_MIN_FRAMES,    32'h0000_2AAA, '1, "MIN_FRAMES after a FEAT_CHANNELS write");
    reg_write(REG_MIN_FRAMES,    32'h0000_1555);
    reg_check(REG_FEAT_CHANNELS, 32'h0000_0155, '1, "FEAT_CHANNELS after a second MIN_FRAMES write");
    reg_check(REG_MIN_FRAMES,    32'h0000_1555, '1, "MIN_FRAMES after a second write");

    // Unlisted addresses, the write-only region and unused bits. The free
    // indices one bit away from MIN_FRAMES come first.
    unlisted = '{12'h006, 12'h007, 12'h00D, 12'h045, 12'h085, 12'h105, 12'h205, 12'h805,
                 12'h00F, 12'h016, 12'h01F, 12'h040, 12'h3FF, 12'h600, 12'hFFF};
    foreach (unlisted[index]) begin
      reg_write(unlisted[index], 32'hFFFF_FFFF);
      reg_check(unlisted[index], 32'h0, '1, "unlisted address");
    end
    reg_check(REG_MIN_FRAMES,    32'h0000_1555, '1, "MIN_FRAMES after writes to unlisted addresses");
    reg_check(REG_FEAT_CHANNELS, 32'h0000_0155, '1, "FEAT_CHANNELS after writes to unlisted addresses");
    reg_check(REG_ENROLL,          32'h0, '1, "ENROLL region");
    reg_check(REG_ENROLL + 12'h1FF, 32'h0, '1, "ENROLL region");
    reg_write(REG_ID,      32'h0);
    reg_write(REG_STATUS,  32'hFFFF_FFFF);
    reg_write(REG_RESULTS, 32'hFFFF_FFFF);
    reg_check(REG_ID,      ID_VALUE, '1, "ID after a write");
    reg_check(REG_STATUS,  32'h0,    '1, "STATUS after a write");
    reg_check(REG_RESULTS, 32'h0,    '1, "RESULTS after a write");
    reg_write(REG_FEAT_CHANNELS,  32'hFFFF_FFFF);
    reg_write(REG_MIN_FRAMES,     32'hFFFF_FFFF);
    reg_write(REG_LAYER_DESC + 2, 32'hFFFF_FFFF);
    reg_write(REG_THRESHOLD + 3,  32'hFFFF_FFFF);
    reg_write(REG_NORM + 3,       32'hFFFF_FFFF);
    reg_check(REG_FEAT_CHANNELS,  32'h0000_01FF, '1, "FEAT_CHANNELS unused bits");
    reg_check(REG_MIN_FRAMES,     32'h0000_3FFF, '1, "MIN_FRAMES unused bits");
    reg_check(REG_LAYER_DESC + 2, 32'h001F_3F07, '1, "descriptor unused bits");
    reg_check(REG_THRESHOLD + 3,  32'h0000_FFFF, '1, "THRESHOLD unused bits");
    reg_check(REG_NORM + 3,       32'h003F_FFFF, '1, "NORM unused bits");
    reg_write(REG_LAYER_DESC + 2, 32'h2003);
    reg_write(REG_THRESHOLD + 3,  32'h0);
    reg_write(REG_NORM + 3,       32'h0);

    program_registers(1'b0);
    for (int index = 0; index < 6; index++)
      reg_check(REG_LAYER_DESC + 12'(index), case_descriptor[index], '1, "descriptor as written");
    reg_check(REG_FEAT_CHANNELS, case_feat_channels, '1, "FEAT_CHANNELS as written");
    reg_check(REG_MIN_FRAMES,    case_min_frames,    '1, "MIN_FRAMES as written");

    // W1C on a discarded beat
    @(negedge clk);
    push_beat(ordinary_beat(0), 1'b0, NO_OWNER);
    wait_features_drained();
    wait_cycles(100);
    reg_check(REG_ERROR, FEAT_DISCARD, '1, "ERROR after a beat with no utterance open");
    reg_write(REG_ERROR, 32'h0);
    reg_check(REG_ERROR, FEAT_DISCARD, '1, "ERROR after writing 0");
    reg_write(REG_ERROR, ERROR_ALL & ~FEAT_DISCARD);
    reg_check(REG_ERROR, FEAT_DISCARD, '1, "ERROR after clearing the other bits");
    reg_write(REG_ERROR, FEAT_DISCARD);
    reg_check(REG_ERROR, 32'h0, '1, "ERROR after clearing FEAT_DISCARD");

    // Projection of one tile for the descriptor utterance
    weight_skip[skip_key(first_block[descriptor_utterance], tile_count - 1)] = 1'b1;
    if (projection_tiles != 2 || utterance_blocks[descriptor_utterance] != 1)
      fail("register run: the descriptor test needs two P tiles and one block");
    expect_min_frames[descriptor_utterance] = utterance_frames[descriptor_utterance];
    rescore(descriptor_utterance, 1);

    weight_enable = 1'b1;
    @(negedge clk);
    push_utterance(0);
    push_utterance(1);
    push_utterance(2);

    fork
      // Rewrites another speaker's vector while utterances are scored
      begin
        wait_packets(1);
        while (packet_beats_seen[1] == 0 && packets_of_utterance[1] == 0)
          @(negedge clk);
        for (int w = 0; w < VECTOR_WORDS; w++)
          for (int k = 0; k < 8; k++)
            vector_word[enroll_speaker][w][8 * k +: 8] = -vector_word[enroll_speaker][w][8 * k +: 8];
        do
          write_vector(enroll_speaker);
        while (!enroll_stop);
        enroll_done = 1'b1;
      end

      begin
        counted = 1;
        wait_packets(1);
        reg_check(REG_RESULTS, 32'd1, '1, "RESULTS after one packet");

        wait_utterance_beats(2, 1, 10);
        reg_check(REG_STATUS, 32'h1, 32'h1, "STATUS inside an utterance");
        push_utterance(3);
        wait_packets(2);
        reg_check(REG_RESULTS, 32'd2, '1, "RESULTS after two packets");

        // Descriptor and MIN_FRAMES written inside utterance 3 apply to
        // utterance 4. MIN_FRAMES becomes utterance 4's length, so utterance
        // 3 stays SHORT and utterance 4 is not.
        wait_utterance_beats(3, 1, 1);
        reg_write(REG_LAYER_DESC + 5, (case_descriptor[5] & ~32'h3F00) | 32'h0100);
        reg_write(REG_MIN_FRAMES, 32'(utterance_frames[descriptor_utterance]));
        @(negedge clk);
        $display("P descriptor with one tile and MIN_FRAMES %0d acknowledged at cycle %0d, utterance 3 started at cycle %0d",
                 utterance_frames[descriptor_utterance], cycle, utterance_cycle[3]);
        if (utterance_starts[4] != 0)
          fail("register run: utterance 4 started before the descriptor write");
        push_utterance(4);

        // MIN_FRAMES 0 from utterance 5 on
        wait_utterance_beats(4, 1, 1);
        reg_write(REG_LAYER_DESC + 5, case_descriptor[5]);
        reg_write(REG_MIN_FRAMES, 32'h0);
        @(negedge clk);
        $display("P descriptor and MIN_FRAMES 0 written at cycle %0d, utterance 4 started at cycle %0d", cycle,
                 utterance_cycle[4]);
        if (utterance_starts[5] != 0)
          fail("register run: utterance 5 started before the MIN_FRAMES write");
        for (int u = 5; u < utterance_count; u++)
          expect_min_frames[u] = 0;

        // THRESHOLD written inside utterance 5 applies at its decision
        case_threshold[threshold_speaker] = case_threshold[threshold_speaker] + 32'd1;
        rescore(5, projection_tiles);
        push_utterance(5);
        wait_utterance_beats(5, 1, 1);
        reg_write(REG_THRESHOLD + 12'(threshold_speaker), case_threshold[threshold_speaker]);
        if (packet_beats_seen[5] != 0)
          fail("register run: the THRESHOLD write was acknowledged after the packet started");

        wait_packets(6);
        enroll_stop = 1'b1;
        while (!enroll_done)
          @(negedge clk);
        reg_check(REG_RESULTS, 32'd6, '1, "RESULTS after six packets");
      end
    join

    $display("ENROLL writes during scoring: reg_ack after %0d to %0d cfg_clk cycles", enroll_latency_min, enroll_latency_max);

    // Utterance 6 is scored against the rewritten vector
    for (int u = 6; u < utterance_count; u++)
      rescore(u, projection_tiles);
    @(negedge clk);
    for (int u = 6; u < utterance_count; u++)
      push_utterance(u);
    wait_packets(utterance_count);
    if (weight_sequence <= first_block[descriptor_utterance])
      fail("register run: the weight source never reached the shortened block");

    minimum = 0;
    run_enroll_collisions(projection_tiles, minimum);
    run_min_frames_collisions(projection_tiles, minimum);
    run_min_frames_sweep(projection_tiles, minimum);
    reg_check(REG_MIN_FRAMES, 32'(minimum), '1, "MIN_FRAMES after the sweep");
    finish_run(32'h0, packets_done);
  endtask

  // Number of the first clk rising edge after time_ps, as cycle counts the
  // edges, or 0 when an edge lies within margin_ps of that time
  function automatic longint clk_edge_after(input longint time_ps, input longint margin_ps = 100);
    longint phase;
    phase = (time_ps - longint'(clk_low_ps)) % longint'(clk_period_ps);
    if (phase < margin_ps || phase > longint'(clk_period_ps) - margin_ps)
      return 0;
    return (time_ps - longint'(clk_low_ps)) / longint'(clk_period_ps) + 2;
  endfunction

  // Time of rising edge n of cfg_clk, counted from 1 as cfg_cycle counts
  function automatic longint cfg_edge_ps(input longint n);
    return longint'(CFG_PHASE_PS + CFG_PERIOD_PS / 2) + (n - 1) * longint'(CFG_PERIOD_PS);
  endfunction

  // Dot product over one vector word
  function automatic longint word_dot(input int u, input int w, input logic [63:0] word);
    logic signed [7:0] value;
    longint            dot;
    dot = 0;
    for (int k = 0; k < 8; k++) begin
      value = word[8 * k +: 8];
      dot  += longint'(embedding_value(u, 8 * w + k)) * longint'(value);
    end
    return dot;
  endfunction

  // First cycle, at a falling edge, in which result beat index is offered
  task automatic wait_embedding_beat(input int index, output longint seen);
    while (!(res_tvalid && sink_beat == index))
      @(negedge clk);
    seen = cycle;
  endtask

  // A cfg_clk edge at least lead clk cycles ahead and away from any clk
  // edge, for a request, and the clk edge at which the core performs it
  function automatic void plan_request(input int lead, output longint request_edge, output longint access_edge);
    request_edge = cfg_cycle + 1 + longint'(lead * clk_period_ps / CFG_PERIOD_PS);
    access_edge  = 0;
    while (access_edge == 0) begin
      request_edge++;
      access_edge = clk_edge_after(cfg_edge_ps(request_edge));
    end

    // Two synchronizer flops and the access register put the access
    // at the fourth clk edge after the cfg_clk edge of the request
    access_edge += 3;
  endfunction

  // ENROLL words completed in the cycle of a scoring read. Holding the last
  // beat of the last P tile makes the vector read follow its release by a
  // fixed number of cycles, which the first carrier measures at the result
  // port. Each later carrier completes a word of the next carrier's speaker
  // at an offset around the predicted read, so the next packet shows a lost
  // write.
  localparam int COLLISION_ATTEMPTS = 5;

  task automatic run_enroll_collisions(input int projection_tiles, input int minimum);
    int          carrier[2];
    int          offsets[COLLISION_ATTEMPTS];
    int          u;
    int          next;
    int          speaker;
    int          word_index;
    int          base;
    int          latency;
    longint      release_cycle;
    longint      result_cycle;
    longint      request_edge;
    longint      access_edge;
    logic [63:0] word;
    logic [11:0] address;
    logic [31:0] unused;
    bit          completed;

    carrier = '{0, 6};
    offsets = '{0, -1, 1, -2, 2};
    if (utterance_count < 7 || utterance_blocks[carrier[0]] != 1 || utterance_blocks[carrier[1]] != 1 ||
        expect_file[PACKET_BEATS * carrier[0] + 16][59:56] === expect_file[PACKET_BEATS * carrier[1] + 16][59:56])
      fail("register run: the collision carriers need one block each and different speakers");

    base    = packets_done;
    latency = 0;
    for (int k = 0; k <= COLLISION_ATTEMPTS + 1; k++) begin
      u    = carrier[k % 2];
      next = carrier[(k + 1) % 2];
      expect_min_frames[u] = minimum;
      rescore(u, projection_tiles);
      if (k <= COLLISION_ATTEMPTS) begin
        weight_hold_beat  = tile_start[tile_count - 1] + tile_length[tile_count - 1] - 1;
        weight_hold_armed = 1'b1;
      end
      @(negedge clk);
      push_utterance(u);
      if (k > COLLISION_ATTEMPTS) begin
        wait_packets(base + k + 1);
        continue;
      end

      while (!weight_held || sink_beat != projection_tiles - 1)
        @(negedge clk);
      wait_cycles(100);

      if (k == 0) begin
        release_cycle     = cycle;
        weight_hold_armed = 1'b0;
        wait_embedding_beat(projection_tiles - 1, result_cycle);
        latency = int'(result_cycle - release_cycle);
      end else begin
        // First half now, second half timed onto the read
        speaker    = int'(expect_file[PACKET_BEATS * next + 16][59:56]);
        word_index = ((k - 1) / 2) % projection_tiles;
        word       = ~vector_word[speaker][word_index];
        if (word_dot(next, word_index, word) == word_dot(next, word_index, vector_word[speaker][word_index]))
          fail($sformatf("register run: word %0d of speaker %0d does not change the next dot product", word_index, speaker));
        vector_word[speaker][word_index] = word;
        address = REG_ENROLL + 12'(32 * speaker + 2 * word_index);
        reg_acquire();
        reg_transfer(1'b1, address, word[31:0], 1'b0, unused, completed);
        if (!completed)
          fail("register run: first ENROLL half lost");

        // Request edge far enough ahead for the release
        plan_request(latency + 40, request_edge, access_edge);
        release_cycle = access_edge + 1 - latency + offsets[k - 1];
        fork
          begin
            while (cycle < release_cycle)
              @(negedge clk);
            if (cycle != release_cycle)
              fail("register run: the weight beat release came too late");
            weight_hold_armed = 1'b0;
            wait_embedding_beat(projection_tiles - 1, result_cycle);
            if (result_cycle - release_cycle != longint'(latency))
              fail($sformatf("register run: embedding beat after %0d cycles, %0d when measured",
                             result_cycle - release_cycle, latency));
          end
          begin
            while (cfg_cycle < request_edge - 1)
              @(negedge cfg_clk);
            reg_transfer(1'b1, address + 12'd1, word[63:32], 1'b0, unused, completed);
            reg_release();
            if (!completed)
              fail("register run: ENROLL half timed onto a scoring read lost");
          end
        join
      end

      wait_packets(base + k + 1);
    end
    $display("ENROLL words completed at offsets -2 to 2 cycles from a scoring read, %0d cycles after the held weight beat",
             latency);
  endtask

  // MIN_FRAMES written in the cycle of a decision. The same carriers and
  // held weight beat time each write to land from 2 cycles before to 2
  // cycles after the clk edge that forms the decision beat. Each write
  // would flip that decision's SHORT bit, which must keep the value copied
  // at the first beat, and the next carrier must use the new value.
  task automatic run_min_frames_collisions(input int projection_tiles, inout int minimum);
    int          carrier[2];
    int          offsets[COLLISION_ATTEMPTS];
    int          u;
    int          base;
    int          latency;
    int          written;
    longint      release_cycle;
    longint      result_cycle;
    longint      request_edge;
    longint      access_edge;
    logic [31:0] unused;
    bit          completed;

    carrier = '{0, 6};
    offsets = '{0, -1, 1, -2, 2};
    base    = packets_done;
    latency = 0;
    for (int k = 0; k <= COLLISION_ATTEMPTS + 1; k++) begin
      u = carrier[k % 2];
      expect_min_frames[u] = minimum;
      rescore(u, projection_tiles);
      if (k <= COLLISION_ATTEMPTS) begin
        weight_hold_beat  = tile_start[tile_count - 1] + tile_length[tile_count - 1] - 1;
        weight_hold_armed = 1'b1;
      end
      @(negedge clk);
      push_utterance(u);
      if (k > COLLISION_ATTEMPTS) begin
        wait_packets(base + k + 1);
        continue;
      end

      while (!weight_held || sink_beat != projection_tiles - 1)
        @(negedge clk);
      wait_cycles(100);

      // Decision beat offered a fixed number of cycles after the release
      if (k == 0) begin
        release_cycle     = cycle;
        weight_hold_armed = 1'b0;
        wait_embedding_beat(PACKET_BEATS - 1, result_cycle);
        latency = int'(result_cycle - release_cycle);
      end else begin
        written = (utterance_frames[u] < minimum) ? utterance_frames[u] : utterance_frames[u] + 1;
        reg_acquire();
        plan_request(latency + 40, request_edge, access_edge);
        release_cycle = access_edge + 1 - latency + offsets[k - 1];
        fork
          begin
            while (cycle < release_cycle)
              @(negedge clk);
            if (cycle != release_cycle)
              fail("register run: the weight beat release came too late");
            weight_hold_armed = 1'b0;
            wait_embedding_beat(PACKET_BEATS - 1, result_cycle);
            if (result_cycle - release_cycle != longint'(latency))
              fail($sformatf("register run: decision beat after %0d cycles, %0d when measured",
                             result_cycle - release_cycle, latency));
          end
          begin
            while (cfg_cycle < request_edge - 1)
              @(negedge cfg_clk);
            reg_transfer(1'b1, REG_MIN_FRAMES, 32'(written), 1'b0, unused, completed);
            reg_release();
            if (!completed)
              fail("register run: MIN_FRAMES write timed onto a decision lost");
          end
        join
        minimum = written;
      end

      wait_packets(base + k + 1);
    end
    $display("MIN_FRAMES written at offsets -2 to 2 cycles from a decision, %0d cycles after the held weight beat",
             latency);
  endtask

  // MIN_FRAMES values that reach every bit of the length comparison. The
  // one-frame carrier is SHORT under 2^k + 1 for k = 1 to 13 and the
  // two-frame carrier under 3, so a lost bit of MIN_FRAMES shows. Each
  // carrier meets a MIN_FRAMES equal to its length, so an extra bit shows.
  localparam int SWEEP_STEPS = 16;

  task automatic run_min_frames_sweep(input int projection_tiles, inout int minimum);
    int carrier[SWEEP_STEPS];
    int value[SWEEP_STEPS];
    int base;

    if (utterance_frames[0] != 1 || utterance_frames[6] != 2)
      fail("register run: the sweep needs utterance 0 of one frame and utterance 6 of two");
    carrier = '{0, 6, 6, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    value   = '{1, 2, 3, 3, 5, 9, 17, 33, 65, 129, 257, 513, 1025, 2049, 4097, 8193};

    base = packets_done;
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      reg_write(REG_MIN_FRAMES, 32'(value[step]));
      expect_min_frames[carrier[step]] = value[step];
      rescore(carrier[step], projection_tiles);
      @(negedge clk);
      push_utterance(carrier[step]);
      wait_packets(base + step + 1);
    end
    minimum = value[SWEEP_STEPS - 1];
  endtask

  // Where the first rising cfg_clk edge that samples reg_ack at 1 lies
  // against the last core reset: after the edge that left it, after the
  // edge that entered it, less than one cfg_clk cycle before that edge, or
  // earlier
  typedef enum int {
    ACK_AFTER_RESET,
    ACK_IN_RESET,
    ACK_NEAR_ENTRY,
    ACK_BEFORE_ENTRY
  } ack_place_t;

  localparam int RACE_LEADS = 40;

  int race_leads_in_reset[$];

  function automatic ack_place_t ack_place(input longint ack_ps);
    if (ack_ps > core_exit_ps)
      return ACK_AFTER_RESET;
    if (ack_ps > core_entry_ps)
      return ACK_IN_RESET;
    if (core_entry_ps - ack_ps < longint'(CFG_PERIOD_PS))
      return ACK_NEAR_ENTRY;
    return ACK_BEFORE_ENTRY;
  endfunction

  // Starts at a falling edge of cfg_clk with the port held. rst_n falls
  // lead clk cycles after reg_req rises and stays low for the minimum length.
  task automatic access_across_core_reset(input bit write, input logic [11:0] address, input logic [31:0] data,
                                          input int lead, output logic [31:0] read_data, output longint ack_ps);
    bit completed;
    fork
      reg_transfer(write, address, data, 1'b0, read_data, completed);
      begin
        repeat (lead) @(negedge clk);
        core_reset_begin(1'b0);
        core_reset_end();
      end
    join
    while (core_exit_edges < 3)
      @(negedge clk);
    if (!completed)
      fail($sformatf("register access to 0x%03h across a core reset lost", address));
    ack_ps = ack_sampled_ps;
  endtask

  // THRESHOLD[0] written and then read, with rst_n falling 0 to 39 clk
  // cycles after reg_req rises. A write acknowledged after the core entered
  // its reset is performed again after it, one acknowledged a cfg_clk cycle
  // or more before that is cleared, and in between either is correct. A
  // read returns the value from before the reset or the reset value.
  task automatic run_register_races();
    logic [31:0] data;
    longint      ack_ps;
    ack_place_t  place;
    int          writes[4];
    int          kept;
    int          reads_before;
    int          reads_after;
    longint      kept_margin;
    longint      cleared_margin;

    writes         = '{0, 0, 0, 0};
    kept           = 0;
    reads_before   = 0;
    reads_after    = 0;
    kept_margin    = -1;
    cleared_margin = -1;
    race_leads_in_reset.delete();

    for (int lead = 0; lead < RACE_LEADS; lead++) begin
      reg_write(REG_THRESHOLD, 32'h0000_1111);
      repeat (4) @(negedge cfg_clk);
      reg_acquire();
      access_across_core_reset(1'b1, REG_THRESHOLD, 32'h0000_2066, lead, data, ack_ps);
      reg_release();
      place = ack_place(ack_ps);
      reg_read(REG_THRESHOLD, data);

      writes[place]++;
      if (place == ACK_IN_RESET)
        race_leads_in_reset.push_back(lead);
      if (place == ACK_NEAR_ENTRY && data === 32'h0000_2066) begin
        kept++;
        if (core_entry_ps - ack_ps > kept_margin)
          kept_margin = core_entry_ps - ack_ps;
      end
      if (place == ACK_BEFORE_ENTRY && (cleared_margin < 0 || core_entry_ps - ack_ps < cleared_margin))
        cleared_margin = core_entry_ps - ack_ps;
      if ((place == ACK_AFTER_RESET && data !== 32'h0000_2066) ||
          (place == ACK_IN_RESET && data !== 32'h0000_2066) ||
          (place == ACK_NEAR_ENTRY && data !== 32'h0000_2066 && data !== 32'h0) ||
          (place == ACK_BEFORE_ENTRY && data !== 32'h0))
        fail($sformatf("THRESHOLD[0] write, lead %0d: reg_ack sampled at %0d ps, core reset from %0d to %0d ps, reads 0x%08h",
                       lead, ack_ps, core_entry_ps, core_exit_ps, data));
    end

    for (int lead = 0; lead < RACE_LEADS; lead++) begin
      reg_write(REG_THRESHOLD, 32'h0000_1111);
      repeat (4) @(negedge cfg_clk);
      reg_acquire();
      access_across_core_reset(1'b0, REG_THRESHOLD, '0, lead, data, ack_ps);
      reg_release();
      place = ack_place(ack_ps);

      if (data === 32'h0000_1111)
        reads_before++;
      else if (data === 32'h0)
        reads_after++;
      if ((data !== 32'h0000_1111 && data !== 32'h0) ||
          (data !== 32'h0000_1111 && (place == ACK_NEAR_ENTRY || place == ACK_BEFORE_ENTRY)))
        fail($sformatf("THRESHOLD[0] read, lead %0d: reg_ack sampled at %0d ps, core reset from %0d to %0d ps, gives 0x%08h",
                       lead, ack_ps, core_entry_ps, core_exit_ps, data));
      reg_check(REG_THRESHOLD, 32'h0, '1, "THRESHOLD[0] after a read across a core reset");
    end

    $display("THRESHOLD[0] writes across a core reset, by the edge that samples reg_ack:");
    $display("  %0d after the reset, %0d inside it, %0d less than a cfg_clk cycle before it (%0d kept), %0d earlier",
             writes[ACK_AFTER_RESET], writes[ACK_IN_RESET], writes[ACK_NEAR_ENTRY], kept, writes[ACK_BEFORE_ENTRY]);
    if (kept != 0)
      $display("  the entry followed that edge by up to %0d ps in a kept write, and by %0d ps or more in a cleared one",
               kept_margin, cleared_margin);
    $display("THRESHOLD[0] reads across a core reset: %0d returned the value from before it, %0d the reset value",
             reads_before, reads_after);
    if (writes[ACK_AFTER_RESET] == 0 || writes[ACK_IN_RESET] == 0 || writes[ACK_BEFORE_ENTRY] == 0 ||
        reads_before == 0 || reads_after == 0)
      fail("core reset run: the register races miss a case");
  endtask

  // ENROLL low halves in the same race, on words 0 and 1 of the speakers of
  // three one-block utterances, whose dot products check them. Each low
  // half is followed by its high half and then by a low half of word 15,
  // which no dot product reads. A low half acknowledged after the core
  // entered its reset is pending again after it, so its word is written.
  // The races use the leads that put a THRESHOLD write inside the reset.
  localparam int ENROLL_RACES = 6;

  task automatic run_enroll_races(input int projection_tiles);
    int          carrier[3];
    int          places[4];
    int          u;
    int          speaker;
    int          word_index;
    int          lead;
    int          attempts;
    int          base;
    longint      change[2];
    logic [63:0] previous;
    logic [63:0] word;
    logic [11:0] address;
    logic [31:0] unused;
    longint      ack_ps;
    ack_place_t  place;

    carrier = '{0, 4, 6};
    places  = '{0, 0, 0, 0};
    if (projection_tiles != 2 || race_leads_in_reset.size() == 0)
      fail("core reset run: the ENROLL races need two P tiles and a lead that acknowledges inside the reset");

    for (int slot = 0; slot < ENROLL_RACES; slot++) begin
      u          = carrier[slot / 2];
      speaker    = int'(expect_file[PACKET_BEATS * u + 16][59:56]);
      word_index = slot % 2;
      previous   = vector_word[speaker][word_index];
      word       = ~previous;
      address    = REG_ENROLL + 12'(32 * speaker + 2 * word_index);

      // A lost word, or two, must move the dot product
      change[word_index] = word_dot(u, word_index, word) - word_dot(u, word_index, previous);
      if (change[word_index] == 0 || (word_index == 1 && (change[0] + change[1] == 0 || change[0] == change[1])))
        fail($sformatf("core reset run: word %0d of speaker %0d leaves the dot product of utterance %0d unchanged",
                       word_index, speaker, u));

      attempts = 0;
      do begin
        if (attempts == race_leads_in_reset.size())
          fail("core reset run: every ENROLL race was acknowledged less than a cfg_clk cycle ahead of the reset");
        lead = race_leads_in_reset[(slot + attempts) % race_leads_in_reset.size()];
        attempts++;
        reg_acquire();
        access_across_core_reset(1'b1, address, word[31:0], lead, unused, ack_ps);
        reg_release();
        place = ack_place(ack_ps);
        reg_write(address + 12'd1, word[63:32]);
        reg_write(REG_ENROLL + 12'(32 * speaker + 30), 32'h0);

        // Either outcome is correct here, so the old word is written back
        if (place == ACK_NEAR_ENTRY) begin
          reg_write(address,         previous[31:0]);
          reg_write(address + 12'd1, previous[63:32]);
        end
      end while (place == ACK_NEAR_ENTRY);

      places[place]++;
      if (place != ACK_BEFORE_ENTRY)
        vector_word[speaker][word_index] = word;
    end
    $display("ENROLL low halves across a core reset: %0d acknowledged after it, %0d inside it, %0d earlier",
             places[ACK_AFTER_RESET], places[ACK_IN_RESET], places[ACK_BEFORE_ENTRY]);
    if (places[ACK_IN_RESET] == 0)
      fail("core reset run: no ENROLL low half was acknowledged inside the reset");

    // The dot products of the three utterances
    program_registers(1'b0, 1'b0, 1'b1);
    foreach (carrier[index]) begin
      expect_min_frames[carrier[index]] = int'(case_min_frames);
      rescore(carrier[index], projection_tiles);
    end
    @(negedge clk);
    base = packets_since_reset;
    foreach (carrier[index])
      push_utterance(carrier[index]);
    wait_packets_since_reset(base + 3);
  endtask

  // As access_across_core_reset, with rst_n falling fall_ps after reg_req
  // rises. A fall within 20 ps of a rising clk edge is moved 40 ps later,
  // so that the edge that samples it is defined.
  task automatic access_across_timed_reset(input bit write, input logic [11:0] address, input logic [31:0] data,
                                           input longint fall_ps, output longint ack_ps);
    logic [31:0] unused;
    bit          completed;
    longint      delay_ps;

    delay_ps = (clk_edge_after(now_ps() + fall_ps, 20) == 0) ? fall_ps + 40 : fall_ps;
    fork
      reg_transfer(write, address, data, 1'b0, unused, completed);
      begin
        #(delay_ps / 1000.0);
        core_reset_begin(1'b0);
        core_reset_end();
      end
    join
    while (core_exit_edges < 3)
      @(negedge clk);
    if (!completed)
      fail($sformatf("register access to 0x%03h across a core reset lost", address));
    ack_ps = ack_sampled_ps;
  endtask

  // Frame width and layer descriptors of the case, which a core reset clears
  task automatic program_network();
    reg_write(REG_FEAT_CHANNELS, case_feat_channels);
    for (int index = 0; index < 6; index++)
      reg_write(REG_LAYER_DESC + 12'(index), case_descriptor[index]);
  endtask

  // ENROLL high halves that complete a word, in the same race. The low half
  // L of word w is pending when the high half H is raised, and rst_n falls
  // 2 to 7 2/3 clk cycles later, a third of a cycle more in each case.
  // Either H completed the word before the reset, which leaves (L, H) and
  // no half pending, or H is performed after the reset, which leaves the old
  // word and H pending. Once the carrier has shown the word, a low half L2
  // of word w and a high half of another speaker's word are written, and L2
  // completes word w only where H was pending. Words 0 and 1 take turns, so
  // that each packet shows one case after its reset and the case before it
  // after L2.
  localparam int COMPLETION_RACES      = 18;
  localparam int COMPLETION_FIRST_STEP = 6;

  task automatic run_completion_races(input int projection_tiles);
    int          u;
    int          speaker;
    int          other;
    int          word_index;
    int          earlier_index;
    int          attempts;
    int          base;
    int          completed_count;
    int          late_ack_count;
    int          pending_count;
    int          unplaced_count;
    int          by_edge[4];
    int          by_edge_completed[4];
    int          edge_class;
    int          fits;
    int          choice[2];
    int          candidates[2];
    bit          distinct;
    bit          earlier_completed;
    longint      fall_ps;
    longint      earlier_fall_ps;
    longint      ack_ps;
    longint      access_edge;
    longint      offset;
    longint      seen;
    longint      dot;
    longint      dots[4];
    logic [63:0] candidate[2][2];
    logic [63:0] old_word;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] second_low;
    logic [11:0] address;
    ack_place_t  place;

    u       = 0;
    speaker = int'(expect_file[PACKET_BEATS * u + 16][59:56]);
    other   = (speaker + 1) % SPEAKERS;
    if (projection_tiles != 2 || utterance_blocks[u] != 1)
      fail("core reset run: the completion races need two P tiles and a carrier of one block");

    // The core resets clear THRESHOLD, NORM and MIN_FRAMES
    for (int s = 0; s < SPEAKERS; s++) begin
      case_threshold[s] = '0;
      case_norm[s]      = '0;
    end
    expect_min_frames[u] = 0;

    completed_count   = 0;
    late_ack_count    = 0;
    pending_count     = 0;
    unplaced_count    = 0;
    by_edge           = '{0, 0, 0, 0};
    by_edge_completed = '{0, 0, 0, 0};
    edge_class        = 0;
    earlier_completed = 1'b0;
    earlier_fall_ps   = 0;
    fall_ps           = 0;
    place             = ACK_AFTER_RESET;
    old_word          = '0;
    low               = '0;
    high              = '0;
    second_low        = '0;
    address           = REG_ENROLL;
    for (int w = 0; w < 2; w++) begin
      candidate[w]  = '{vector_word[speaker][w], vector_word[speaker][w]};
      candidates[w] = 1;
    end

    for (int k = 0; k <= COMPLETION_RACES; k++) begin
      word_index    = k % 2;
      earlier_index = 1 - word_index;

      if (k < COMPLETION_RACES) begin
        // L and H such that the packet tells both outcomes of this case and
        // of the case before apart
        old_word = vector_word[speaker][word_index];
        address  = REG_ENROLL + 12'(32 * speaker + 2 * word_index);
        attempts = 0;
        do begin
          if (attempts == 64)
            fail("core reset run: no ENROLL word found that the carrier's dot product tells apart");
          attempts++;
          low  = $urandom();
          high = $urandom();
          candidate[word_index]  = '{{high, low}, old_word};
          candidates[word_index] = 2;
          for (int i = 0; i < 2; i++)
            for (int j = 0; j < 2; j++)
              dots[2 * i + j] = word_dot(u, word_index, candidate[word_index][i]) +
                                word_dot(u, earlier_index, candidate[earlier_index][j]);
          distinct = 1'b1;
          for (int a = 0; a < 4; a++)
            for (int b = a + 1; b < 4; b++)
              if (a % 2 < candidates[earlier_index] && b % 2 < candidates[earlier_index] && dots[a] == dots[b])
                distinct = 1'b0;
        end while (!distinct);

        reg_write(address, low);
        fall_ps = longint'(COMPLETION_FIRST_STEP + k) * longint'(clk_period_ps) / 3;
        reg_acquire();
        access_edge = clk_edge_after(cfg_edge_ps(cfg_cycle + 1), 1);
        access_across_timed_reset(1'b1, address + 12'd1, high, fall_ps, ack_ps);
        reg_release();
        place = ack_place(ack_ps);

        // The clk edge that performs H, placed as in plan_request, against
        // the edge that enters the reset
        offset = core_entry_cycle - (access_edge + 3);
        if (access_edge == 0)
          edge_class = -1;
        else if (offset >= 2)
          edge_class = 0;
        else if (offset == 1)
          edge_class = 1;
        else if (offset == 0)
          edge_class = 2;
        else
          edge_class = 3;
        program_network();
      end else begin
        candidate[word_index]  = '{vector_word[speaker][word_index], vector_word[speaker][word_index]};
        candidates[word_index] = 1;
      end

      // The decision beat's dot product picks one word of each pair
      rescore(u, projection_tiles);
      @(negedge clk);
      base = packets_done;
      push_utterance(u);
      wait_embedding_beat(PACKET_BEATS - 1, seen);
      dot  = longint'(signed'(res_tdata[31:0]));
      fits = 0;
      for (int i = 0; i < candidates[word_index]; i++)
        for (int j = 0; j < candidates[earlier_index]; j++)
          if (word_dot(u, word_index, candidate[word_index][i]) +
              word_dot(u, earlier_index, candidate[earlier_index][j]) == dot) begin
            choice[word_index]    = i;
            choice[earlier_index] = j;
            fits++;
          end
      if (fits != 1)
        fail($sformatf("utterance %0d after completion race %0d: dot product %0d fits no expected words of speaker %0d",
                       u, k, dot, speaker));
      if (k > 0 && choice[earlier_index] == 1) begin
        if (earlier_completed)
          fail($sformatf("ENROLL word %0d of speaker %0d became 0x%016h after its low half alone: %s (rst_n fell %0d ps after reg_req)",
                         earlier_index, speaker, candidate[earlier_index][1],
                         "the high half that completed it before the core reset was performed again after it",
                         earlier_fall_ps));
        else
          fail($sformatf("ENROLL word %0d of speaker %0d stayed 0x%016h: %s (rst_n fell %0d ps after reg_req)",
                         earlier_index, speaker, candidate[earlier_index][1],
                         "the low half did not complete it with the high half left pending by the core reset",
                         earlier_fall_ps));
      end
      for (int w = 0; w < 2; w++)
        vector_word[speaker][w] = candidate[w][choice[w]];
      rescore(u, projection_tiles);
      wait_packets(base + 1);
      if (k == COMPLETION_RACES)
        break;

      earlier_completed = choice[word_index] == 0;
      earlier_fall_ps   = fall_ps;
      if (earlier_completed) begin
        completed_count++;
        if (place == ACK_IN_RESET || place == ACK_AFTER_RESET)
          late_ack_count++;
      end else begin
        pending_count++;
      end
      if (edge_class < 0) begin
        unplaced_count++;
      end else begin
        by_edge[edge_class]++;
        if (earlier_completed)
          by_edge_completed[edge_class]++;
      end

      // L2 completes the word only with a pending H
      attempts = 0;
      do begin
        if (attempts == 64)
          fail("core reset run: no low half found that the carrier's dot product tells apart");
        attempts++;
        second_low = $urandom();
        if (earlier_completed)
          candidate[word_index] = '{{high, low}, {high, second_low}};
        else
          candidate[word_index] = '{{high, second_low}, old_word};
      end while (word_dot(u, word_index, candidate[word_index][0]) == word_dot(u, word_index, candidate[word_index][1]));
      reg_write(address, second_low);
      reg_write(REG_ENROLL + 12'(32 * other + 31), $urandom());
      vector_word[speaker][word_index] = candidate[word_index][0];
    end

    $display("ENROLL high halves completing a word across a core reset, %0d cases:", COMPLETION_RACES);
    $display("  %0d completed the word before the reset (%0d acknowledged after it took effect), %0d were performed after it",
             completed_count, late_ack_count, pending_count);
    $display("  by the clk edge of the access: %0d two or more before the edge that enters the reset (%0d completed before),",
             by_edge[0], by_edge_completed[0]);
    $display("  %0d one before (%0d), %0d at that edge (%0d), %0d later (%0d), %0d not placed (on a cfg_clk edge)",
             by_edge[1], by_edge_completed[1], by_edge[2], by_edge_completed[2], by_edge[3], by_edge_completed[3],
             unplaced_count);
    if (completed_count == 0 || late_ack_count == 0 || pending_count == 0 || by_edge[1] == 0 || by_edge[2] == 0)
      fail("core reset run: the completion races miss a case");
  endtask

  // Core resets in mid-traffic, with register accesses across them
  task automatic run_core_reset();
    logic [31:0] data;
    bit          completed;
    int          projection_tiles;

    if (utterance_count < 5 || utterance_frames[2] < 16)
      fail("case too small for the core reset run");
    if (case_min_frames == 0 || utterance_frames[3] >= int'(case_min_frames))
      fail("core reset run: the case needs MIN_FRAMES above the length of utterance 3");
    projection_tiles = int'(case_descriptor[5][13:8]);
    result_stall_percent = 30;
    power_on_reset();
    program_registers(1'b1);
    weight_enable = 1'b1;
    @(negedge clk);
    for (int u = 0; u < utterance_count; u++)
      push_utterance(u);

    // Reset 1 inside the features of utterance 2, with a write raised in it
    wait_utterance_beats(2, 1, 3 * beats_per_frame + 1);
    @(negedge clk);
    fork
      begin
        core_reset_begin();
        core_reset_end();
      end
      begin
        repeat (2) @(negedge cfg_clk);
        reg_acquire();
        reg_transfer(1'b1, REG_THRESHOLD + 12'd9, 32'h0000_5A3C, 1'b1, data, completed);
        reg_release();
        if (!completed)
          fail("write raised during the core reset lost");
      end
    join
    // The reset cleared MIN_FRAMES, and utterances 3 and 4 run with it at 0
    reg_check(REG_MIN_FRAMES, 32'h0, '1, "MIN_FRAMES after a core reset");
    program_registers(1'b0, 1'b1);
    reg_check(REG_THRESHOLD + 12'd9, 32'h0000_5A3C, '1, "write raised during the core reset");
    reg_check(REG_MIN_FRAMES,        32'h0,         '1, "MIN_FRAMES left at its reset value");
    for (int u = 3; u <= 4; u++) begin
      expect_min_frames[u] = 0;
      rescore(u, projection_tiles);
    end
    next_utterance = 3;
    recover_after_reset(2);

    // Reset 2 inside an L2 tile while utterance 4 is computed
    wait_utterance_beats(4, 1, 1);
    while (!(tile_code[tile_of_beat[weight_position]] == 2 &&
             weight_position - tile_start[tile_of_beat[weight_position]] >= 10))
      @(negedge clk);
    core_reset_begin();
    core_reset_end();
    program_registers(1'b0);
    for (int u = 3; u <= 4; u++) begin
      expect_min_frames[u] = int'(case_min_frames);
      rescore(u, projection_tiles);
    end
    recover_after_reset(2);

    // Reset 3 while a result beat waits on res_tready, inside its packet,
    // with a read raised one clk cycle before it. The monitors check
    // res_tvalid from 1 ps after the fall of rst_n.
    reg_acquire();
    while (sink_beat < 5)
      @(negedge clk);
    result_stall_percent = 100;
    while (!res_tvalid || res_ready)
      @(negedge clk);
    @(negedge cfg_clk);
    if (sink_beat == 0)
      fail("core reset run: the result packet ended before the reset");
    fork
      begin
        reg_transfer(1'b0, REG_FEAT_CHANNELS, '0, 1'b1, data, completed);
        reg_release();
      end
      begin
        @(negedge clk);
        if (res_tvalid !== 1'b1 || res_tready !== 1'b0)
          fail("core reset run: no result beat waits on res_tready at the reset");
        core_reset_begin();
        core_reset_end();
      end
    join
    result_stall_percent = 30;
    if (!completed || data !== 32'd80)
      fail($sformatf("read raised at the core reset returns 0x%08h, expected the reset value 80", data));
    program_registers(1'b0);
    recover_after_reset(2);

    // Reset 4 while the last utterance is computed, with a read of RESULTS in it
    while (feature_queue.size() != 0 || feat_valid)
      @(negedge clk);
    wait_cycles(300);
    fork
      begin
        core_reset_begin();
        core_reset_end();
      end
      begin
        @(negedge cfg_clk);
        reg_acquire();
        reg_transfer(1'b0, REG_RESULTS, '0, 1'b1, data, completed);
        reg_release();
        if (!completed || data !== 32'h0)
          fail($sformatf("RESULTS read during the core reset returns 0x%08h", data));
      end
    join
    program_registers(1'b0);
    recover_after_reset(3);
    wait_features_drained();
    wait_results_drained();

    // Register accesses across resets on an idle engine
    run_register_races();
    run_enroll_races(projection_tiles);
    run_completion_races(projection_tiles);

    wait_features_drained();
    wait_results_drained();
    finish_run(32'h0, packets_since_reset);
  endtask

  // Restarts the features at a new utterance after a reset, checks that
  // the resumed beats were discarded and clears ERROR
  function automatic void push_next();
    push_utterance(next_utterance);
    next_utterance = (next_utterance + 1) % utterance_count;
  endfunction

  task automatic recover_after_reset(input int count);
    int base;
    @(negedge clk);
    base = packets_since_reset;
    for (int index = 0; index < count; index++)
      push_next();
    wait_packets_since_reset(base + 1);
    reg_check(REG_ERROR, FEAT_DISCARD, FEATURE_ERRORS, "ERROR after a core reset and resumed beats");
    reg_write(REG_ERROR, ERROR_ALL);
    reg_check(REG_ERROR, 32'h0, ERROR_ALL, "ERROR cleared after a core reset");
  endtask

  // THRESHOLD[4] written with reg_req kept at 1 for 12 cfg_clk cycles after
  // the edge E that samples reg_ack, while the other pins carry a write of
  // NORM[3], and cfg_rst_n falling 0.1 to 8.5 ns after E for the minimum
  // length. The request was answered, so it must be neither performed
  // again nor acknowledged again, and the port takes no other request
  // until reg_req has been low.
  localparam int ANSWERED_STEPS = 8;

  task automatic run_answered_requests();
    int waited;

    for (int step = 0; step < ANSWERED_STEPS; step++) begin
      reg_write(REG_THRESHOLD + 12'd4, 32'h0000_1111);
      reg_write(REG_NORM + 12'd3,      32'h0000_2222);

      reg_acquire();
      reg_we       = 1'b1;
      reg_addr     = REG_THRESHOLD + 12'd4;
      reg_wdata    = 32'h0000_3333;
      reg_request  = 1'b1;
      request_kept = 1'b1;
      waited       = 0;
      while (!reg_ack) begin
        @(negedge cfg_clk);
        waited++;
        if (waited > REG_WAIT_LIMIT)
          fail("cfg_reset run: no reg_ack for the write of THRESHOLD[4]");
      end
      reg_addr  = REG_NORM + 12'd3;
      reg_wdata = 32'h0000_4444;

      @(posedge cfg_clk);
      fork
        begin
          #(0.1 + 1.2 * step);
          cfg_rst_n = 1'b0;
          cfg_reset_end();
        end
        begin
          repeat (12) @(posedge cfg_clk);
          @(negedge cfg_clk);
          reg_request  = 1'b0;
          request_kept = 1'b0;
        end
      join

      // A second acknowledge would come alone in these cycles
      repeat (12) @(negedge cfg_clk);
      reg_release();

      reg_check(REG_NORM + 12'd3,      32'h0000_2222, '1, "NORM[3] after a request kept through a configuration reset");
      reg_check(REG_THRESHOLD + 12'd4, 32'h0000_3333, '1, "THRESHOLD[4] after a request kept through a configuration reset");
    end
    $display("writes kept raised through a configuration reset at %0d offsets after reg_ack", ANSWERED_STEPS);
  endtask

  // Configuration reset swept over the cycles of a write and of a read
  task automatic run_cfg_reset();
    logic [31:0] data;
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] held;
    logic [31:0] written;
    bit          completed;
    int          length;

    result_stall_percent = 20;
    power_on_reset();
    program_registers(1'b1);
    weight_enable = 1'b1;
    @(negedge clk);
    for (int u = 0; u < utterance_count; u++)
      push_utterance(u);

    reg_write(REG_THRESHOLD + 12'd9, 32'h0000_0123);
    length = reg_last_length;
    held   = 32'h0000_0123;
    $display("register transfer: reg_ack after %0d cfg_clk cycles, complete after %0d", reg_last_latency, length);

    for (int pass = 0; pass < 2; pass++) begin
      for (int offset = 0; offset <= length + 1; offset++) begin
        written = 32'h0000_1000 + 32'(16 * pass + offset);
        reg_acquire();
        fork
          reg_transfer(pass == 0, REG_THRESHOLD + 12'd9, written, 1'b0, data, completed);
          begin
            repeat (offset) @(negedge cfg_clk);
            cfg_rst_n = 1'b0;
          end
        join
        if (pass == 1 && completed && data !== held)
          fail($sformatf("read completed before the configuration reset returns 0x%08h, expected 0x%08h", data, held));
        cfg_reset_end();

        // First request in the first cycle after the reset
        reg_transfer(1'b0, REG_THRESHOLD + 12'd9, '0, 1'b0, first, completed);
        if (!completed)
          fail("read in the first cycle after the configuration reset lost");
        @(negedge cfg_clk);
        reg_transfer(1'b0, REG_THRESHOLD + 12'd9, '0, 1'b0, second, completed);
        reg_release();
        if (pass == 0 && first !== held && first !== written)
          fail($sformatf("%s at offset %0d: THRESHOLD reads 0x%08h, neither old 0x%08h nor new 0x%08h",
                         "write with a configuration reset", offset, first, held, written));
        if (pass == 1 && first !== held)
          fail($sformatf("read with a configuration reset at offset %0d: THRESHOLD changed to 0x%08h from 0x%08h",
                         offset, first, held));
        if (!completed || second !== first)
          fail($sformatf("second read after the configuration reset at offset %0d returns 0x%08h, first 0x%08h",
                         offset, second, first));
        held = first;
      end
    end

    wait_packets(utterance_count);
    reg_check(REG_FEAT_CHANNELS, case_feat_channels, '1, "FEAT_CHANNELS kept through configuration resets");
    reg_check(REG_MIN_FRAMES,    case_min_frames,    '1, "MIN_FRAMES kept through configuration resets");
    for (int index = 0; index < 6; index++)
      reg_check(REG_LAYER_DESC + 12'(index), case_descriptor[index], '1, "descriptor kept through configuration resets");
    for (int s = 0; s < SPEAKERS; s++)
      if (s != 9) begin
        reg_check(REG_THRESHOLD + 12'(s), case_threshold[s], '1, "THRESHOLD kept through configuration resets");
        reg_check(REG_NORM + 12'(s),      case_norm[s],      '1, "NORM kept through configuration resets");
      end

    run_answered_requests();
    finish_run(32'h0, utterance_count);
  endtask

  // A THRESHOLD[0] write whose reg_ack rises just before the core reset, so
  // that it is sampled inside it, with cfg_rst_n falling 0.5 to 33.5 ns
  // after rst_n. The write must not be performed again where the
  // configuration reset is in effect during the core reset, and must be
  // where cfg_rst_n falls after rst_n has risen. Where only the pins
  // overlap, both outcomes are counted.
  localparam int OVERLAP_STEPS = 34;

  task automatic run_overlapping_resets();
    logic [31:0] data;
    logic [31:0] unused;
    bit          completed;
    longint      cfg_fall_ps;
    longint      ack_ps;
    int          overlapping;
    int          separate;
    int          pins_only;
    int          pins_only_kept;
    string       pins_only_case;

    overlapping    = 0;
    separate       = 0;
    pins_only      = 0;
    pins_only_kept = 0;
    for (int step = 0; step < OVERLAP_STEPS; step++) begin
      reg_write(REG_THRESHOLD, 32'h0000_1111);
      repeat (4) @(negedge cfg_clk);
      reg_acquire();
      fork
        reg_transfer(1'b1, REG_THRESHOLD, 32'h0000_2066, 1'b0, unused, completed);
        begin
          @(posedge reg_ack);
          @(negedge clk);
          core_reset_begin(1'b0);
          fork
            core_reset_end();
            begin
              #(0.5 + 1.0 * step);
              cfg_rst_n   = 1'b0;
              cfg_fall_ps = now_ps();
              cfg_reset_end();
            end
          join
        end
      join
      reg_release();
      while (core_exit_edges < 3 || cfg_exit_edges < 3)
        @(negedge cfg_clk);
      ack_ps = ack_sampled_ps;
      if (ack_ps <= core_entry_ps)
        fail("both_resets run: reg_ack of the write was sampled before the core reset");
      reg_read(REG_THRESHOLD, data);

      if (cfg_entry_ps < core_exit_ps) begin
        overlapping++;
        if (data !== 32'h0)
          fail($sformatf("THRESHOLD[0] write performed again: reads 0x%08h, core reset from %0d to %0d ps, %s %0d to %0d ps",
                         data, core_entry_ps, core_exit_ps, "configuration reset from", cfg_entry_ps, cfg_exit_ps));
      end else if (cfg_fall_ps > rst_n_rise_ps) begin
        separate++;
        if (data !== 32'h0000_2066)
          fail($sformatf("THRESHOLD[0] write lost: 0x%08h, reg_ack sampled at %0d ps, core reset from %0d to %0d ps, %s",
                         data, ack_ps, core_entry_ps, core_exit_ps, $sformatf("cfg_rst_n falling at %0d ps", cfg_fall_ps)));
      end else begin
        pins_only++;
        if (pins_only == 1)
          pins_only_case = $sformatf("rst_n low %0d to %0d ps, core reset left at %0d ps, cfg_rst_n low from %0d ps, %s",
                                     rst_n_fall_ps, rst_n_rise_ps, core_exit_ps, cfg_fall_ps,
                                     $sformatf("in effect from %0d ps", cfg_entry_ps));
        if (data === 32'h0000_2066)
          pins_only_kept++;
        else if (data !== 32'h0)
          fail($sformatf("THRESHOLD[0] reads 0x%08h after a write across both resets", data));
      end
    end
    $display("write across a core reset with cfg_rst_n falling after rst_n: %0d with the resets in effect together,",
             overlapping);
    $display("  %0d with cfg_rst_n falling after rst_n rose, %0d overlapping at the pins only (%0d kept the write)",
             separate, pins_only, pins_only_kept);
    if (pins_only != 0)
      $display("  first at the pins only: %s", pins_only_case);
    if (overlapping == 0 || separate == 0)
      fail("both_resets run: the overlap sweep misses a case");
  endtask

  // Both resets together from random traffic, with background reads
  bit background_pause = 1'b0;
  bit background_stop  = 1'b0;

  task automatic run_both_resets();
    logic [31:0] data;
    logic [11:0] address;
    bit          completed;

    feature_gap_percent  = 20;
    weight_gap_percent   = 20;
    result_stall_percent = 30;
    power_on_reset();
    program_registers(1'b1);
    weight_enable = 1'b1;
    @(negedge clk);
    next_utterance = 0;
    for (int index = 0; index < 3; index++)
      push_next();

    fork
      begin
        while (!background_stop) begin
          if (background_pause) begin
            @(negedge cfg_clk);
          end else begin
            address = ($urandom_range(1) == 0) ? REG_ID : REG_STATUS;
            reg_acquire();
            reg_transfer(1'b0, address, '0, 1'b0, data, completed);
            reg_release();
            if (completed && address == REG_ID && data !== ID_VALUE)
              fail($sformatf("ID reads 0x%08h", data));
            repeat ($urandom_range(8)) @(negedge cfg_clk);
          end
        end
      end

      begin
        for (int round = 0; round < 3; round++) begin
          wait_cycles(2000 + $urandom_range(12000));
          background_pause = 1'b1;
          @(negedge clk);
          cfg_rst_n = 1'b0;
          core_reset_begin();
          fork
            core_reset_end();
            begin
              reg_acquire();
              cfg_reset_end();
              program_registers(1'b1);
            end
          join
          background_pause = 1'b0;
          recover_after_reset(2 + $urandom_range(1));
        end
        wait_features_drained();
        wait_results_drained();
        background_stop = 1'b1;
      end
    join

    run_overlapping_resets();
    finish_run(32'h0, packets_since_reset);
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------
  initial begin
    for (int u = 0; u < MAX_UTTERANCES; u++) begin
      utterance_starts[u]     = 0;
      utterance_beats[u]      = 0;
      utterance_cycle[u]      = 0;
      packet_beats_seen[u]    = 0;
      packets_of_utterance[u] = 0;
    end

    if (!$value$plusargs("test=%s", test_name))
      fail("no +test= given");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    case (test_name)
      "workload":    case_name = "workload";
      "long":        case_name = "long";
      "overlong":    case_name = "overlong";
      default:       case_name = "short";
    endcase
    load_case(case_name);
    $display("run %s on case %s, seed %0d, clk period %0.3f ns", test_name, case_name, seed, clk_period_ns);

    case (test_name)
      "workload": begin
        cycle_limit = 8000000;
        run_workload();
      end
      "short": begin
        run_stream(0, 0, 0);
        finish_run(32'h0, utterance_count);
      end
      "long": begin
        cycle_limit = 8000000;
        run_long();
      end
      "overlong": begin
        cycle_limit = 8000000;
        run_stream(0, 0, 0);
        reg_check(REG_ERROR, FEAT_OVERLONG, ERROR_ALL, "ERROR after an utterance over 16,383 frames");
        reg_write(REG_ERROR, FEAT_OVERLONG);
        finish_run(32'h0, utterance_count);
      end
      "errors":      run_errors();
      "stalls": begin
        int feature_gaps;
        int weight_gaps;
        int result_stalls;
        feature_gaps  = 20 + $urandom_range(40);
        weight_gaps   = 20 + $urandom_range(40);
        result_stalls = 30 + $urandom_range(50);
        $display("gaps: features %0d%%, weights %0d%%, res_tready low %0d%%", feature_gaps, weight_gaps, result_stalls);

        // The decision beat waits behind a full skid buffer. Then the
        // decision beats of utterances 5 (accept) and 6 (SHORT, accept
        // masked) pass through the skid buffer.
        if (utterance_count < 7 || expect_file[PACKET_BEATS * 5 + 16][63:62] !== 2'b10 ||
            expect_file[PACKET_BEATS * 6 + 16][62] !== 1'b1)
          fail("stalls run: the case needs utterance 5 accepted and utterance 6 SHORT");
        pause_results(2, 14, 400);
        pause_results(5, 15, 300);
        pause_results(6, 15, 300);
        run_stream(feature_gaps, weight_gaps, result_stalls);
        finish_run(32'h0, utterance_count);
      end
      "registers":   run_registers();
      "core_reset":  run_core_reset();
      "cfg_reset":   run_cfg_reset();
      "both_resets": run_both_resets();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase

    $display("BENCH PASS");
    $finish;
  end

endmodule
