// ============================================================================
// moira_sve.sv
// Speaker-verification embedding engine top level
// ============================================================================

module moira_sve #(
  parameter int FRAMES = 5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,

  input  logic [63:0] feat_tdata,
  input  logic [4:0]  feat_tuser,
  input  logic        feat_tlast,
  input  logic        feat_tvalid,
  output logic        feat_tready,

  input  logic [63:0] wgt_tdata,
  input  logic        wgt_tlast,
  input  logic        wgt_tvalid,
  output logic        wgt_tready,

  output logic [63:0] res_tdata,
  output logic        res_tlast,
  output logic        res_tvalid,
  input  logic        res_tready,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int GROUP_BITS = 13;

  // ----------------------------------------------------------------------------
  // Reset synchronizers
  // ----------------------------------------------------------------------------

  logic rst;
  logic cfg_rst;

  sync_2ff u_core_reset_sync (
    .clk (clk),
    .d   (~rst_n),
    .q   (rst)
  );

  sync_2ff u_cfg_reset_sync (
    .clk (cfg_clk),
    .d   (~cfg_rst_n),
    .q   (cfg_rst)
  );

  // Chains are stitched after synthesis
  assign scan_out = 8'd0;

  // ----------------------------------------------------------------------------
  // Register path
  // ----------------------------------------------------------------------------

  logic        cross_req;
  logic        cross_reset;
  logic        cross_we;
  logic [11:0] cross_addr;
  logic [31:0] cross_wdata;
  logic        cross_ack;
  logic [31:0] cross_rdata;
  logic        access_valid;
  logic        access_we;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_ready;
  logic [31:0] access_rdata;
  logic        enroll_wr_valid;

  reg_port u_reg_port (
    .clk         (cfg_clk),
    .rst         (cfg_rst),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .cross_req   (cross_req),
    .cross_reset (cross_reset),
    .cross_we    (cross_we),
    .cross_addr  (cross_addr),
    .cross_wdata (cross_wdata),
    .cross_ack   (cross_ack),
    .cross_rdata (cross_rdata)
  );

  reg_bridge u_reg_bridge (
    .clk           (clk),
    .rst           (rst),
    .test_mode     (test_mode),
    .cross_req     (cross_req),
    .cross_reset   (cross_reset),
    .cross_we      (cross_we),
    .cross_addr    (cross_addr),
    .cross_wdata   (cross_wdata),
    .cross_ack     (cross_ack),
    .cross_rdata   (cross_rdata),
    .access_valid  (access_valid),
    .access_we     (access_we),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .access_ready  (access_ready),
    .access_rdata  (access_rdata),
    .access_stored (enroll_wr_valid)
  );

  logic [8:0]        feat_channels;
  logic [6*3-1:0]    desc_context;
  logic [6*6-1:0]    desc_tiles;
  logic [6*5-1:0]    desc_shift;
  logic [16*16-1:0]  thresholds;
  logic [16*22-1:0]  norms;
  logic              enroll_wr_ready;
  logic [7:0]        enroll_wr_addr;
  logic [63:0]       enroll_wr_data;
  logic [4:0]        error_events;
  logic              busy;
  logic              result_sent;
  logic [13:0]       min_frames;

  config_regs u_config_regs (
    .clk             (clk),
    .rst             (rst),
    .test_mode       (test_mode),
    .access_valid    (access_valid),
    .access_we       (access_we),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .access_ready    (access_ready),
    .access_rdata    (access_rdata),
    .feat_channels   (feat_channels),
    .desc_context    (desc_context),
    .desc_tiles      (desc_tiles),
    .desc_shift      (desc_shift),
    .thresholds      (thresholds),
    .norms           (norms),
    .min_frames      (min_frames),
    .enroll_wr_valid (enroll_wr_valid),
    .enroll_wr_ready (enroll_wr_ready),
    .enroll_wr_addr  (enroll_wr_addr),
    .enroll_wr_data  (enroll_wr_data),
    .error_events    (error_events),
    .busy            (busy),
    .result_sent     (result_sent)
  );

  // ----------------------------------------------------------------------------
  // Feature ingest
  // ----------------------------------------------------------------------------

  logic         load_start;
  logic         utterance_start;
  logic [3:0]   speaker;
  logic         block_done;
  logic [4:0]   block_frames;
  logic         block_final;
  logic [13:0]  utterance_frames;
  logic [8:0]   utterance_channels;
  logic         utterance_short;
  logic         ingest_writing;
  logic         ingest_write;
  logic [7:0]   ingest_addr;
  logic [255:0] ingest_wdata;

  feature_ingest u_feature_ingest (
    .clk                (clk),
    .rst                (rst),
    .feat_tdata         (feat_tdata),
    .feat_tuser         (feat_tuser),
    .feat_tlast         (feat_tlast),
    .feat_tvalid        (feat_tvalid),
    .feat_tready        (feat_tready),
    .feat_channels      (feat_channels),
    .min_frames         (min_frames),
    .load_start         (load_start),
    .utterance_start    (utterance_start),
    .speaker            (speaker),
    .block_done         (block_done),
    .block_frames       (block_frames),
    .block_final        (block_final),
    .utterance_frames   (utterance_frames),
    .utterance_channels (utterance_channels),
    .utterance_short    (utterance_short),
    .writing            (ingest_writing),
    .abuf_write         (ingest_write),
    .abuf_addr          (ingest_addr),
    .abuf_wdata         (ingest_wdata),
    .error_events       (error_events[4:2])
  );

  // ----------------------------------------------------------------------------
  // Weight loader
  // ----------------------------------------------------------------------------

  logic [6*6-1:0]  layer_tiles;
  logic [6*13-1:0] layer_taps;
  logic            descriptors_ready;
  logic            final_block;
  logic [1:0]      tile_full;
  logic [1:0]      tile_release;
  logic            loader_write;
  logic            loader_select;
  logic [7:0]      loader_addr;
  logic [255:0]    loader_wdata;
  logic [8*32-1:0] bias0;
  logic [8*32-1:0] bias1;
  logic [8*16-1:0] scale0;
  logic [8*16-1:0] scale1;

  weight_loader u_weight_loader (
    .clk               (clk),
    .rst               (rst),
    .test_mode         (test_mode),
    .wgt_tdata         (wgt_tdata),
    .wgt_tlast         (wgt_tlast),
    .wgt_tvalid        (wgt_tvalid),
    .wgt_tready        (wgt_tready),
    .layer_tiles       (layer_tiles),
    .layer_taps        (layer_taps),
    .descriptors_ready (descriptors_ready),
    .final_block       (final_block),
    .tile_full         (tile_full),
    .tile_release      (tile_release),
    .wbuf_write        (loader_write),
    .wbuf_select       (loader_select),
    .wbuf_addr         (loader_addr),
    .wbuf_wdata        (loader_wdata),
    .bias0             (bias0),
    .bias1             (bias1),
    .scale0            (scale0),
    .scale1            (scale1),
    .error_events      (error_events[1:0])
  );

  // ----------------------------------------------------------------------------
  // Layer sequencer
  // ----------------------------------------------------------------------------

  logic [3:0]            input_buffer;
  logic                  block_first;
  logic [2:0]            context_frames;
  logic [4:0]            words;
  logic [7:0]            stash_base;
  logic                  cmd_valid;
  logic                  cmd_ready;
  logic                  cmd_stash;
  logic signed [6:0]     cmd_frame;
  logic [3:0]            cmd_word;
  logic [5:0]            cmd_length;
  logic                  cmd_first;
  logic                  cmd_last;
  logic                  cmd_tile_last;
  logic [GROUP_BITS-1:0] cmd_group;
  logic                  bank_valid;
  logic [5:0]            bank_length;
  logic                  bank_first;
  logic                  bank_last;
  logic                  bank_tile_last;
  logic [GROUP_BITS-1:0] bank_group;
  logic                  splicer_idle;
  logic                  issue_valid;
  logic                  issue_first;
  logic                  issue_last;
  logic                  issue_read;
  logic [1:0]            issue_tap;
  logic [7:0]            issue_addr;
  logic                  issue_buffer;
  logic                  take;
  logic [4:0]            take_byte;
  logic                  take_end;
  logic                  capture;
  logic [1:0]            capture_mode;
  logic [4:0]            capture_tile;
  logic [4:0]            capture_frame;
  logic [2:0]            capture_rows;
  logic                  capture_clear;
  logic                  capture_emb_last;
  logic                  capture_buffer;
  logic [4:0]            shift;
  logic                  requant_free;
  logic                  requant_idle;
  logic                  stats_enable;
  logic                  stats_done;
  logic                  stats_start;
  logic [13:0]           stats_frames;
  logic [5:0]            stats_tiles;

  layer_sequencer #(
    .FRAMES     (FRAMES),
    .GROUP_BITS (GROUP_BITS)
  ) u_layer_sequencer (
    .clk                (clk),
    .rst                (rst),
    .utterance_channels (utterance_channels),
    .desc_context       (desc_context),
    .desc_tiles         (desc_tiles),
    .desc_shift         (desc_shift),
    .utterance_start    (utterance_start),
    .load_start         (load_start),
    .block_done         (block_done),
    .block_frames       (block_frames),
    .block_final        (block_final),
    .utterance_frames   (utterance_frames),
    .layer_tiles        (layer_tiles),
    .layer_taps         (layer_taps),
    .descriptors_ready  (descriptors_ready),
    .final_block        (final_block),
    .tile_full          (tile_full),
    .tile_release       (tile_release),
    .input_buffer       (input_buffer),
    .block_first        (block_first),
    .context_frames     (context_frames),
    .words              (words),
    .stash_base         (stash_base),
    .cmd_valid          (cmd_valid),
    .cmd_ready          (cmd_ready),
    .cmd_stash          (cmd_stash),
    .cmd_frame          (cmd_frame),
    .cmd_word           (cmd_word),
    .cmd_length         (cmd_length),
    .cmd_first          (cmd_first),
    .cmd_last           (cmd_last),
    .cmd_tile_last      (cmd_tile_last),
    .cmd_group          (cmd_group),
    .bank_valid         (bank_valid),
    .bank_length        (bank_length),
    .bank_first         (bank_first),
    .bank_last          (bank_last),
    .bank_tile_last     (bank_tile_last),
    .bank_group         (bank_group),
    .splicer_idle       (splicer_idle),
    .issue_valid        (issue_valid),
    .issue_first        (issue_first),
    .issue_last         (issue_last),
    .issue_read         (issue_read),
    .issue_tap          (issue_tap),
    .issue_addr         (issue_addr),
    .issue_buffer       (issue_buffer),
    .take               (take),
    .take_byte          (take_byte),
    .take_end           (take_end),
    .capture            (capture),
    .capture_mode       (capture_mode),
    .capture_tile       (capture_tile),
    .capture_frame      (capture_frame),
    .capture_rows       (capture_rows),
    .capture_clear      (capture_clear),
    .capture_emb_last   (capture_emb_last),
    .capture_buffer     (capture_buffer),
    .shift              (shift),
    .requant_free       (requant_free),
    .requant_idle       (requant_idle),
    .stats_enable       (stats_enable),
    .stats_done         (stats_done),
    .stats_start        (stats_start),
    .stats_frames       (stats_frames),
    .stats_tiles        (stats_tiles),
    .result_sent        (result_sent),
    .busy               (busy)
  );

  // ----------------------------------------------------------------------------
  // Weight buffers
  // ----------------------------------------------------------------------------

  logic [255:0] wbuf0_rdata;
  logic [255:0] wbuf1_rdata;
  logic         wbuf0_write;
  logic         wbuf1_write;
  logic         wbuf0_read;
  logic         wbuf1_read;

  assign wbuf0_write = loader_write & ~loader_select;
  assign wbuf1_write = loader_write & loader_select;
  assign wbuf0_read  = issue_valid & issue_read & ~issue_buffer;
  assign wbuf1_read  = issue_valid & issue_read & issue_buffer;

  sram_256x256 u_wbuf0 (
    .clk   (clk),
    .ce    (wbuf0_write | wbuf0_read),
    .we    (wbuf0_write),
    .addr  (wbuf0_write ? loader_addr : issue_addr),
    .wdata (loader_wdata),
    .rdata (wbuf0_rdata)
  );

  sram_256x256 u_wbuf1 (
    .clk   (clk),
    .ce    (wbuf1_write | wbuf1_read),
    .we    (wbuf1_write),
    .addr  (wbuf1_write ? loader_addr : issue_addr),
    .wdata (loader_wdata),
    .rdata (wbuf1_rdata)
  );

  // ----------------------------------------------------------------------------
  // Context splicer and MAC array
  // ----------------------------------------------------------------------------

  logic                    splicer_ce;
  logic                    splicer_we;
  logic [7:0]              splicer_addr;
  logic [255:0]            splicer_wdata;
  logic [255:0]            splicer_rdata;
  logic [2*FRAMES*8-1:0]   row_activation;
  logic [8*FRAMES*32-1:0]  totals;

  context_splicer #(
    .FRAMES     (FRAMES),
    .GROUP_BITS (GROUP_BITS)
  ) u_context_splicer (
    .clk            (clk),
    .rst            (rst),
    .test_mode      (test_mode),
    .block_first    (block_first),
    .context_frames (context_frames),
    .words          (words),
    .stash_base     (stash_base),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_stash      (cmd_stash),
    .cmd_frame      (cmd_frame),
    .cmd_word       (cmd_word),
    .cmd_length     (cmd_length),
    .cmd_first      (cmd_first),
    .cmd_last       (cmd_last),
    .cmd_tile_last  (cmd_tile_last),
    .cmd_group      (cmd_group),
    .bank_valid     (bank_valid),
    .bank_length    (bank_length),
    .bank_first     (bank_first),
    .bank_last      (bank_last),
    .bank_tile_last (bank_tile_last),
    .bank_group     (bank_group),
    .take           (take),
    .take_byte      (take_byte),
    .take_end       (take_end),
    .row_activation (row_activation),
    .abuf_ce        (splicer_ce),
    .abuf_we        (splicer_we),
    .abuf_addr      (splicer_addr),
    .abuf_wdata     (splicer_wdata),
    .abuf_rdata     (splicer_rdata),
    .idle           (splicer_idle)
  );

  mac_array #(
    .FRAMES (FRAMES)
  ) u_mac_array (
    .clk            (clk),
    .rst            (rst),
    .test_mode      (test_mode),
    .issue_valid    (issue_valid),
    .issue_first    (issue_first),
    .issue_last     (issue_last),
    .issue_read     (issue_read),
    .issue_tap      (issue_tap),
    .issue_buffer   (issue_buffer),
    .wbuf0_rdata    (wbuf0_rdata),
    .wbuf1_rdata    (wbuf1_rdata),
    .bias0          (bias0),
    .bias1          (bias1),
    .row_activation (row_activation),
    .totals         (totals),
    .capture        (capture)
  );

  // ----------------------------------------------------------------------------
  // Requantizer
  // ----------------------------------------------------------------------------

  logic         requant_ce;
  logic         requant_we;
  logic [7:0]   requant_addr;
  logic [255:0] requant_wdata;
  logic [255:0] requant_rdata;
  logic         pool_valid;
  logic         pool_ready;
  logic [7:0]   pool_channel;
  logic [7:0]   pool_value;
  logic         pool_clear;
  logic         pool_last;
  logic         emb_valid;
  logic         emb_ready;
  logic [63:0]  emb_data;
  logic [3:0]   emb_index;
  logic         emb_last;
  logic         stats_valid;
  logic         stats_ready;
  logic [8:0]   stats_index;
  logic [7:0]   stats_value;
  logic         stats_last;

  requantizer #(
    .FRAMES (FRAMES)
  ) u_requantizer (
    .clk              (clk),
    .rst              (rst),
    .test_mode        (test_mode),
    .capture          (capture),
    .totals           (totals),
    .capture_mode     (capture_mode),
    .capture_tile     (capture_tile),
    .capture_frame    (capture_frame),
    .capture_rows     (capture_rows),
    .capture_clear    (capture_clear),
    .capture_emb_last (capture_emb_last),
    .capture_scales   (capture_buffer ? scale1 : scale0),
    .shift            (shift),
    .capture_free     (requant_free),
    .idle             (requant_idle),
    .abuf_ce          (requant_ce),
    .abuf_we          (requant_we),
    .abuf_addr        (requant_addr),
    .abuf_wdata       (requant_wdata),
    .abuf_rdata       (requant_rdata),
    .pool_valid       (pool_valid),
    .pool_ready       (pool_ready),
    .pool_channel     (pool_channel),
    .pool_value       (pool_value),
    .pool_clear       (pool_clear),
    .pool_last        (pool_last),
    .emb_valid        (emb_valid),
    .emb_ready        (emb_ready),
    .emb_data         (emb_data),
    .emb_index        (emb_index),
    .emb_last         (emb_last),
    .stats_enable     (stats_enable),
    .stats_valid      (stats_valid),
    .stats_ready      (stats_ready),
    .stats_index      (stats_index),
    .stats_value      (stats_value),
    .stats_last       (stats_last),
    .stats_done       (stats_done)
  );

  // ----------------------------------------------------------------------------
  // Activation buffers
  // ----------------------------------------------------------------------------

  // Ownership follows the layer parity, features load buffer 0
  logic         abuf0_ce;
  logic         abuf0_we;
  logic [7:0]   abuf0_addr;
  logic [255:0] abuf0_wdata;
  logic [255:0] abuf0_rdata;
  logic         abuf1_ce;
  logic         abuf1_we;
  logic [7:0]   abuf1_addr;
  logic [255:0] abuf1_wdata;
  logic [255:0] abuf1_rdata;

  always_comb begin
    if (ingest_writing) begin
      abuf0_ce    = ingest_write;
      abuf0_we    = ingest_write;
      abuf0_addr  = ingest_addr;
      abuf0_wdata = ingest_wdata;
    end else if (~input_buffer[0]) begin
      abuf0_ce    = splicer_ce;
      abuf0_we    = splicer_we;
      abuf0_addr  = splicer_addr;
      abuf0_wdata = splicer_wdata;
    end else begin
      abuf0_ce    = requant_ce;
      abuf0_we    = requant_we;
      abuf0_addr  = requant_addr;
      abuf0_wdata = requant_wdata;
    end

    if (input_buffer[1]) begin
      abuf1_ce    = splicer_ce;
      abuf1_we    = splicer_we;
      abuf1_addr  = splicer_addr;
      abuf1_wdata = splicer_wdata;
    end else begin
      abuf1_ce    = requant_ce;
      abuf1_we    = requant_we;
      abuf1_addr  = requant_addr;
      abuf1_wdata = requant_wdata;
    end
  end

  assign splicer_rdata = input_buffer[2] ? abuf1_rdata : abuf0_rdata;
  assign requant_rdata = input_buffer[3] ? abuf0_rdata : abuf1_rdata;

  sram_256x256 u_abuf0 (
    .clk   (clk),
    .ce    (abuf0_ce),
    .we    (abuf0_we),
    .addr  (abuf0_addr),
    .wdata (abuf0_wdata),
    .rdata (abuf0_rdata)
  );

  sram_256x256 u_abuf1 (
    .clk   (clk),
    .ce    (abuf1_ce),
    .we    (abuf1_we),
    .addr  (abuf1_addr),
    .wdata (abuf1_wdata),
    .rdata (abuf1_rdata)
  );

  // ----------------------------------------------------------------------------
  // Pooling
  // ----------------------------------------------------------------------------

  logic         pool_mem_ce;
  logic         pool_mem_we;
  logic [7:0]   pool_mem_addr;
  logic [127:0] pool_mem_wdata;
  logic [127:0] pool_mem_rdata;

  pooling_unit u_pooling_unit (
    .clk            (clk),
    .rst            (rst),
    .test_mode      (test_mode),
    .pool_valid     (pool_valid),
    .pool_ready     (pool_ready),
    .pool_channel   (pool_channel),
    .pool_value     (pool_value),
    .pool_clear     (pool_clear),
    .pool_last      (pool_last),
    .stats_start    (stats_start),
    .stats_frames   (stats_frames),
    .stats_tiles    (stats_tiles),
    .stats_valid    (stats_valid),
    .stats_ready    (stats_ready),
    .stats_index    (stats_index),
    .stats_value    (stats_value),
    .stats_last     (stats_last),
    .pool_mem_ce    (pool_mem_ce),
    .pool_mem_we    (pool_mem_we),
    .pool_mem_addr  (pool_mem_addr),
    .pool_mem_wdata (pool_mem_wdata),
    .pool_mem_rdata (pool_mem_rdata)
  );

  sram_256x128 u_pool_mem (
    .clk   (clk),
    .ce    (pool_mem_ce),
    .we    (pool_mem_we),
    .addr  (pool_mem_addr),
    .wdata (pool_mem_wdata),
    .rdata (pool_mem_rdata)
  );

  // ----------------------------------------------------------------------------
  // Scoring and results
  // ----------------------------------------------------------------------------

  logic        enroll_mem_ce;
  logic        enroll_mem_we;
  logic [7:0]  enroll_mem_addr;
  logic [63:0] enroll_mem_wdata;
  logic [63:0] enroll_mem_rdata;
  logic        beat_valid;
  logic        beat_ready;
  logic [63:0] beat_data;
  logic        beat_last;

  scoring_unit u_scoring_unit (
    .clk              (clk),
    .rst              (rst),
    .test_mode        (test_mode),
    .emb_valid        (emb_valid),
    .emb_ready        (emb_ready),
    .emb_data         (emb_data),
    .emb_index        (emb_index),
    .emb_last         (emb_last),
    .speaker          (speaker),
    .utterance_short  (utterance_short),
    .thresholds       (thresholds),
    .norms            (norms),
    .enroll_wr_valid  (enroll_wr_valid),
    .enroll_wr_ready  (enroll_wr_ready),
    .enroll_wr_addr   (enroll_wr_addr),
    .enroll_wr_data   (enroll_wr_data),
    .enroll_mem_ce    (enroll_mem_ce),
    .enroll_mem_we    (enroll_mem_we),
    .enroll_mem_addr  (enroll_mem_addr),
    .enroll_mem_wdata (enroll_mem_wdata),
    .enroll_mem_rdata (enroll_mem_rdata),
    .beat_valid       (beat_valid),
    .beat_ready       (beat_ready),
    .beat_data        (beat_data),
    .beat_last        (beat_last)
  );

  sram_256x64 u_enroll_mem (
    .clk   (clk),
    .ce    (enroll_mem_ce),
    .we    (enroll_mem_we),
    .addr  (enroll_mem_addr),
    .wdata (enroll_mem_wdata),
    .rdata (enroll_mem_rdata)
  );

  result_stream u_result_stream (
    .clk         (clk),
    .rst         (rst),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .beat_valid  (beat_valid),
    .beat_ready  (beat_ready),
    .beat_data   (beat_data),
    .beat_last   (beat_last),
    .res_tdata   (res_tdata),
    .res_tvalid  (res_tvalid),
    .res_tready  (res_tready),
    .res_tlast   (res_tlast),
    .result_sent (result_sent)
  );

endmodule
