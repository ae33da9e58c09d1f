// ============================================================================
// feature_ingest.sv
// Feature port, utterance framing and block loading
// ============================================================================

module feature_ingest (
  input  logic              clk,
  input  logic              rst,

  // Feature stream
  input  logic [63:0]       feat_tdata,
  input  logic [4:0]        feat_tuser,
  input  logic              feat_tlast,
  input  logic              feat_tvalid,
  output logic              feat_tready,

  input  logic [8:0]        feat_channels,
  input  logic [13:0]       min_frames,

  // Block handshake with the sequencer
  input  logic              load_start,
  output logic              utterance_start,
  output logic [3:0]        speaker,
  output logic              block_done,
  output logic [4:0]        block_frames,
  output logic              block_final,
  output logic [13:0]       utterance_frames,
  output logic [8:0]        utterance_channels,
  output logic              utterance_short,

  // Activation buffer 0 write port
  output logic              writing,
  output logic              abuf_write,
  output logic [7:0]        abuf_addr,
  output logic [255:0]      abuf_wdata,

  // FEAT_DISCARD, FEAT_FRAMING, FEAT_OVERLONG
  output logic [2:0]        error_events
);

  // ----------------------------------------------------------------------------
  // Port register
  // ----------------------------------------------------------------------------

  logic        port_valid;
  logic [63:0] port_data;
  logic [4:0]  port_user;
  logic        port_last;
  logic        push;
  logic        port_load;
  logic        last_held;
  logic        taking;
  logic        accept;
  logic        taking_next;

  // feat_tready is the registered take condition of framing, so a beat only
  // arrives while the port register is empty or being taken. The register
  // then holds the one beat accepted in the cycle where framing stops.
  assign push      = feat_tvalid & feat_tready;
  assign port_load = ~port_valid | taking;
  assign last_held = port_valid & port_last & ~accept;

  // feat_tready is held low while a beat with feat_tlast waits, so that no
  // beat after the end of an utterance is accepted before framing has seen it
  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid  <= 1'b0;
      feat_tready <= 1'b0;
    end else begin
      port_valid  <= push | (port_valid & ~accept);
      feat_tready <= taking_next & ~(push & feat_tlast) & ~last_held;
    end
  end

  // The data loads whenever the register is free, which keeps the load on
  // feat_tready small
  always_ff @(posedge clk) begin
    if (port_load) begin
      port_data <= feat_tdata;
      port_user <= feat_tuser;
      port_last <= feat_tlast;
    end
  end

  // ----------------------------------------------------------------------------
  // Framing
  // ----------------------------------------------------------------------------

  // Beats are classified as they leave the port register, so feat_tready
  // falls one cycle after the last beat of a block has been taken
  typedef enum logic [1:0] {
    F_CLOSED,
    F_OPEN,
    F_DRAIN
  } state_t;

  state_t      state;
  logic        loading;
  logic [5:0]  channel_beats;
  logic [4:0]  beat_index;
  logic [4:0]  frame_index;
  logic        opening;
  logic        data_beat;
  logic [4:0]  frame_beats;
  logic        frame_end;
  logic        overlong;
  logic        utterance_end;
  logic        block_end;
  logic        loading_next;
  state_t      state_next;

  assign taking        = loading | (state == F_DRAIN);
  assign accept        = port_valid & taking;
  assign opening       = accept & (state == F_CLOSED) & port_user[4];
  assign data_beat     = opening | (accept & (state == F_OPEN));
  assign frame_beats   = opening ? 5'(feat_channels[8:3] - 6'd1) : 5'(channel_beats - 6'd1);
  assign frame_end     = data_beat & (beat_index == frame_beats);
  assign utterance_end = frame_end & port_last;
  assign overlong      = frame_end & ~port_last & ~opening & (utterance_frames == 14'd16382);
  assign block_end     = frame_end & (port_last | overlong | (frame_index == 5'd23));
  assign loading_next  = (loading | load_start) & ~block_end;
  assign taking_next   = loading_next | (state_next == F_DRAIN);

  always_comb begin
    state_next = state;
    if (opening) begin
      state_next = F_OPEN;
    end
    if (utterance_end) begin
      state_next = F_CLOSED;
    end else if (overlong) begin
      state_next = F_DRAIN;
    end else if (accept & (state == F_DRAIN) & port_last) begin
      state_next = F_CLOSED;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state            <= F_CLOSED;
      loading          <= 1'b0;
      beat_index       <= 5'd0;
      frame_index      <= 5'd0;
      utterance_frames <= 14'd0;
    end else begin
      state   <= state_next;
      loading <= loading_next;

      if (opening) begin
        utterance_frames <= 14'd0;
      end

      if (data_beat) begin
        if (~frame_end) begin
          beat_index <= beat_index + 5'd1;
        end else begin
          beat_index       <= 5'd0;
          frame_index      <= block_end ? 5'd0 : frame_index + 5'd1;
          utterance_frames <= opening ? 14'd1 : utterance_frames + 14'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (opening) begin
      channel_beats <= feat_channels[8:3];
      speaker       <= port_user[3:0];
    end
  end

  assign utterance_channels = {channel_beats, 3'b000};

  // ----------------------------------------------------------------------------
  // Minimum length
  // ----------------------------------------------------------------------------

  logic [13:0] utterance_min_frames;

  always_ff @(posedge clk) begin
    if (opening) begin
      utterance_min_frames <= min_frames;
    end
  end

  // Settled long before the decision, which follows the statistics pass
  always_ff @(posedge clk) begin
    utterance_short <= utterance_frames < utterance_min_frames;
  end

  // ----------------------------------------------------------------------------
  // Beat registers and block events
  // ----------------------------------------------------------------------------

  logic        beat_write;
  logic        beat_data_valid;
  logic [63:0] beat_data;
  logic [1:0]  beat_lane;
  logic        beat_block_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_data_valid <= 1'b0;
      beat_write      <= 1'b0;
      beat_block_end  <= 1'b0;
      utterance_start <= 1'b0;
      block_done      <= 1'b0;
      error_events    <= 3'b000;
    end else begin
      beat_data_valid <= data_beat;
      beat_write      <= data_beat & ((beat_index[1:0] == 2'd3) | frame_end);
      beat_block_end  <= block_end;
      utterance_start <= opening;
      block_done      <= beat_block_end;
      error_events[0] <= accept & (state == F_CLOSED) & ~port_user[4];
      error_events[1] <= (accept & (state == F_OPEN) & port_user[4]) | (data_beat & ~frame_end & port_last);
      error_events[2] <= overlong;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      beat_data <= port_data;
    end
    if (data_beat) begin
      beat_lane <= beat_index[1:0];
      abuf_addr <= {frame_index, beat_index[4:2]};
    end
    if (block_end) begin
      block_frames <= frame_index + 5'd1;
      block_final  <= port_last | overlong;
    end
  end

  // ----------------------------------------------------------------------------
  // Word assembly
  // ----------------------------------------------------------------------------

  logic [63:0] hold [3];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 3; lane++) begin
      if (beat_data_valid & (beat_lane == 2'(lane))) begin
        hold[lane] <= beat_data;
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 3; lane++) begin
      abuf_wdata[64*lane +: 64] = (beat_lane == 2'(lane)) ? beat_data : hold[lane];
    end
    abuf_wdata[255:192] = beat_data;
  end

  // The last write of a block lands two cycles after its beat
  assign writing    = loading | beat_data_valid | beat_block_end;
  assign abuf_write = beat_write;

endmodule
