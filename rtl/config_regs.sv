// ============================================================================
// config_regs.sv
// Core-domain configuration and status registers
// ============================================================================

module config_regs (
  input  logic               clk,
  input  logic               rst,
  input  logic               test_mode,

  // Register access from the bridge
  input  logic               access_valid,
  input  logic               access_we,
  input  logic [11:0]        access_addr,
  input  logic [31:0]        access_wdata,
  output logic               access_ready,
  output logic [31:0]        access_rdata,

  // Configuration
  output logic [8:0]         feat_channels,
  output logic [6*3-1:0]     desc_context,
  output logic [6*6-1:0]     desc_tiles,
  output logic [6*5-1:0]     desc_shift,
  output logic [16*16-1:0]   thresholds,
  output logic [16*22-1:0]   norms,
  output logic [13:0]        min_frames,

  // Enrolled vector words
  output logic               enroll_wr_valid,
  input  logic               enroll_wr_ready,
  output logic [7:0]         enroll_wr_addr,
  output logic [63:0]        enroll_wr_data,

  // Status
  input  logic [4:0]         error_events,
  input  logic               busy,
  input  logic               result_sent
);

  localparam logic [31:0] BLOCK_ID = 32'h4D53_5645;

  localparam logic [8:0]   RESET_CHANNELS = 9'd80;
  localparam logic [17:0]  RESET_CONTEXT  = {3'd1, 3'd1, 3'd1, 3'd3, 3'd3, 3'd5};
  localparam logic [35:0]  RESET_TILES    = {6'd16, 6'd32, 6'd32, 6'd32, 6'd32, 6'd32};

  // ----------------------------------------------------------------------------
  // Address decode
  // ----------------------------------------------------------------------------

  logic       write;
  logic       low_page;
  logic [3:0] offset;
  logic       misc_write;
  logic       desc_write;
  logic       threshold_write;
  logic       norm_write;
  logic       enroll_write;

  assign write    = access_valid & access_we;
  assign low_page = access_addr[11:6] == 6'd0;
  assign offset   = access_addr[3:0];

  assign misc_write      = write & low_page & (access_addr[5:4] == 2'd0);
  assign desc_write      = write & low_page & (access_addr[5:4] == 2'd1);
  assign threshold_write = write & low_page & (access_addr[5:4] == 2'd2);
  assign norm_write      = write & low_page & (access_addr[5:4] == 2'd3);
  assign enroll_write    = write & (access_addr[11:9] == 3'b010);

  // ----------------------------------------------------------------------------
  // Frame width
  // ----------------------------------------------------------------------------

  logic channels_clk;

  clock_gate u_channels_gate (
    .clk         (clk),
    .enable      ((misc_write & (offset == 4'd4)) | rst),
    .test_enable (test_mode),
    .gated_clk   (channels_clk)
  );

  always_ff @(posedge channels_clk) begin
    feat_channels <= rst ? RESET_CHANNELS : access_wdata[8:0];
  end

  // ----------------------------------------------------------------------------
  // Minimum utterance length
  // ----------------------------------------------------------------------------

  logic min_frames_clk;

  clock_gate u_min_frames_gate (
    .clk         (clk),
    .enable      ((misc_write & (offset == 4'd5)) | rst),
    .test_enable (test_mode),
    .gated_clk   (min_frames_clk)
  );

  always_ff @(posedge min_frames_clk) begin
    min_frames <= rst ? 14'd0 : access_wdata[13:0];
  end

  // ----------------------------------------------------------------------------
  // Layer descriptors
  // ----------------------------------------------------------------------------

  for (genvar l = 0; l < 6; l++) begin : g_desc
    logic       desc_clk;
    logic [2:0] frames;
    logic [5:0] tiles;
    logic [4:0] shift;

    clock_gate u_desc_gate (
      .clk         (clk),
      .enable      ((desc_write & (offset == 4'(l))) | rst),
      .test_enable (test_mode),
      .gated_clk   (desc_clk)
    );

    always_ff @(posedge desc_clk) begin
      frames  <= rst ? RESET_CONTEXT[3*l +: 3] : access_wdata[2:0];
      tiles   <= rst ? RESET_TILES[6*l +: 6]   : access_wdata[13:8];
      shift   <= rst ? 5'd0                    : access_wdata[20:16];
    end

    assign desc_context[3*l +: 3] = frames;
    assign desc_tiles[6*l +: 6]   = tiles;
    assign desc_shift[5*l +: 5]   = shift;
  end

  // ----------------------------------------------------------------------------
  // Thresholds and norms
  // ----------------------------------------------------------------------------

  for (genvar s = 0; s < 16; s++) begin : g_speaker
    logic        threshold_clk;
    logic        norm_clk;
    logic [15:0] threshold;
    logic [21:0] norm;

    clock_gate u_threshold_gate (
      .clk         (clk),
      .enable      ((threshold_write & (offset == 4'(s))) | rst),
      .test_enable (test_mode),
      .gated_clk   (threshold_clk)
    );

    always_ff @(posedge threshold_clk) begin
      threshold <= rst ? 16'd0 : access_wdata[15:0];
    end

    assign thresholds[16*s +: 16] = threshold;

    clock_gate u_norm_gate (
      .clk         (clk),
      .enable      ((norm_write & (offset == 4'(s))) | rst),
      .test_enable (test_mode),
      .gated_clk   (norm_clk)
    );

    always_ff @(posedge norm_clk) begin
      norm <= rst ? 22'd0 : access_wdata[21:0];
    end

    assign norms[22*s +: 22] = norm;
  end

  // ----------------------------------------------------------------------------
  // Error bits and result counter
  // ----------------------------------------------------------------------------

  logic [4:0]  error_bits;
  logic [4:0]  error_clear;
  logic [15:0] results;

  assign error_clear = (misc_write & (offset == 4'd2)) ? access_wdata[4:0] : 5'd0;

  // A new event wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      error_bits <= 5'd0;
    end else begin
      error_bits <= error_events | (error_bits & ~error_clear);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      results <= 16'd0;
    end else if (result_sent) begin
      results <= results + 16'd1;
    end
  end

  // ----------------------------------------------------------------------------
  // Enrolled vector halves
  // ----------------------------------------------------------------------------

  logic        pending_valid;
  logic [7:0]  pending_word;
  logic        pending_high;
  logic [31:0] pending_data;
  logic        pair;
  logic        hold_half;
  logic        pending_clk;

  assign pair = pending_valid
              & (pending_word == access_addr[8:1])
              & (pending_high != access_addr[0]);

  assign hold_half = enroll_write & ~pair;

  // No word is written at the edge that enters the core reset, where the
  // bridge does not count the access as performed
  assign enroll_wr_valid = enroll_write & pair & ~rst;
  assign enroll_wr_addr  = access_addr[8:1];
  assign enroll_wr_data  = access_addr[0] ? {access_wdata, pending_data}
                                          : {pending_data, access_wdata};

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
    end else if (hold_half) begin
      pending_valid <= 1'b1;
    end else if (enroll_wr_valid & enroll_wr_ready) begin
      pending_valid <= 1'b0;
    end
  end

  clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (hold_half | rst),
    .test_enable (test_mode),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_word <= access_addr[8:1];
    pending_high <= access_addr[0];
    pending_data <= access_wdata;
  end

  // ----------------------------------------------------------------------------
  // Acknowledge
  // ----------------------------------------------------------------------------

  // A read is answered in its second cycle, once the selected group is
  // registered. A completing enrolled-vector write waits for the memory, and
  // every other write is answered in its first cycle.
  logic read_first;
  logic read_ready;

  assign read_first   = access_valid & ~access_we & ~read_ready;
  assign access_ready = access_we ? (~enroll_wr_valid | enroll_wr_ready) : read_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_ready <= 1'b0;
    end else begin
      read_ready <= read_first;
    end
  end

  // ----------------------------------------------------------------------------
  // Read data
  // ----------------------------------------------------------------------------

  logic [31:0] misc_data;
  logic [20:0] desc_data;
  logic [3:0]  read_select;
  logic [31:0] read_misc;
  logic [20:0] read_desc;
  logic [15:0] read_threshold;
  logic [21:0] read_norm;
  logic        read_min_frames;
  logic        read_clk;

  always_comb begin
    case (offset)
      4'd0:    misc_data = BLOCK_ID;
      4'd1:    misc_data = {31'd0, busy};
      4'd2:    misc_data = {27'd0, error_bits};
      4'd3:    misc_data = {16'd0, results};
      4'd4:    misc_data = {23'd0, feat_channels};
      default: misc_data = 32'd0;
    endcase
  end

  always_comb begin
    desc_data = 21'd0;
    for (int l = 0; l < 6; l++) begin
      if (offset == 4'(l)) begin
        desc_data = {desc_shift[5*l +: 5], 2'd0, desc_tiles[6*l +: 6], 5'd0, desc_context[3*l +: 3]};
      end
    end
  end

  // Select within each group, then between the groups
  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_first | rst),
    .test_enable (test_mode),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_select     <= low_page ? (4'd1 << access_addr[5:4]) : 4'd0;
    read_misc       <= misc_data;
    read_desc       <= desc_data;
    read_threshold  <= thresholds[16*offset +: 16];
    read_norm       <= norms[22*offset +: 22];
    read_min_frames <= access_addr == 12'h005;
  end

  // MIN_FRAMES is selected here rather than in misc_data: its read data
  // then joins the group select and leaves the misc read mux unchanged,
  // which keeps the layout ECO of this register small.
  assign access_rdata = ({32{read_select[0]}} & read_misc)
                      | ({32{read_select[1]}} & {11'd0, read_desc})
                      | ({32{read_select[2]}} & {16'd0, read_threshold})
                      | ({32{read_select[3]}} & {10'd0, read_norm})
                      | ({32{read_min_frames}} & {18'd0, min_frames});

endmodule
