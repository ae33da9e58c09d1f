// ============================================================================
// reg_bridge.sv
// Core-side half of the register handshake
// ============================================================================

module reg_bridge (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,

  // Crossing from the configuration domain
  input  logic        cross_req,
  input  logic        cross_reset,
  input  logic        cross_we,
  input  logic [11:0] cross_addr,
  input  logic [31:0] cross_wdata,
  output logic        cross_ack,
  output logic [31:0] cross_rdata,

  // Register access
  output logic        access_valid,
  output logic        access_we,
  output logic [11:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_ready,
  input  logic [31:0] access_rdata,
  input  logic        access_stored
);

  // ----------------------------------------------------------------------------
  // Request synchronizer
  // ----------------------------------------------------------------------------

  logic req_sync;

  sync_2ff u_req_sync (
    .clk (clk),
    .d   (cross_req),
    .q   (req_sync)
  );

  // ----------------------------------------------------------------------------
  // Configuration reset synchronizer
  // ----------------------------------------------------------------------------

  logic port_reset;

  sync_2ff u_port_reset_sync (
    .clk (clk),
    .d   (cross_reset),
    .q   (port_reset)
  );

  // ----------------------------------------------------------------------------
  // Access state
  // ----------------------------------------------------------------------------

  // access_valid and cross_ack are the handshake state. An access that is
  // in progress at the edge that enters the core reset is not performed
  // there, and a request still raised after the reset is taken again on the
  // reset values. An access performed before that edge keeps its acknowledge
  // through the reset, so the port sees it and the access is not taken
  // again: cross_ack and stored_write are defined by the configuration reset
  // only, and cross_ack falls with the request also during a core reset.
  logic repeat_write;
  logic start;
  logic repeat_start;
  logic done;
  logic [5:0] ack_trail;
  logic       stored_write;

  assign start        = req_sync & ~access_valid & ~cross_ack & ~repeat_write;
  assign repeat_start = repeat_write & ~access_valid;
  assign done         = access_valid & access_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_valid <= 1'b0;
      ack_trail    <= 6'd0;
    end else begin
      if (start | repeat_start) begin
        access_valid <= 1'b1;
      end else if (done) begin
        access_valid <= 1'b0;
      end

      ack_trail <= {ack_trail[4:0], cross_ack};
    end
  end

  always_ff @(posedge clk) begin
    if (rst & port_reset) begin
      cross_ack    <= 1'b0;
      stored_write <= 1'b0;
    end else begin
      if (done & ~rst & ~repeat_write) begin
        cross_ack <= 1'b1;
      end else if (~req_sync) begin
        cross_ack <= 1'b0;
      end

      if (done & ~rst) begin
        stored_write <= access_stored;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Repeat of a write across a core reset
  // ----------------------------------------------------------------------------

  // The requester samples reg_ack up to one cfg_clk cycle after the port
  // has seen cross_ack, and a core reset in that time clears what the write
  // set. A write acknowledged within 6 clk cycles of the reset is therefore
  // performed again after it from the held fields, without a second
  // acknowledge. A write that completed an enrolled word is left out, since
  // the word is in the memory and a repeat would leave its half pending.
  // The flag survives the core reset; a configuration reset clears it,
  // which also gives it a value at power-up.
  logic acknowledged_write;

  assign acknowledged_write = access_we & ~stored_write & (cross_ack | (|ack_trail));

  always_ff @(posedge clk) begin
    if (rst) begin
      if (port_reset) begin
        repeat_write <= 1'b0;
      end else if (acknowledged_write) begin
        repeat_write <= 1'b1;
      end
    end else if (done) begin
      repeat_write <= 1'b0;
    end
  end

  // ----------------------------------------------------------------------------
  // Held request and read data
  // ----------------------------------------------------------------------------

  // The held fields keep their value through a core reset for the repeat,
  // and load during a configuration reset only, to start defined.
  logic request_clk;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (start | (rst & port_reset)),
    .test_enable (test_mode),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    access_we    <= cross_we;
    access_addr  <= cross_addr;
    access_wdata <= cross_wdata;
  end

  // The read data follows the register map while a read is in progress and
  // holds from its last cycle on, which keeps the handshake of writes out of
  // the enable of the 32 data registers. Not gated, so a core reset cannot
  // disturb read data that the configuration side may still be sampling
  // after a short acknowledge.
  logic reading;

  assign reading = access_valid & ~access_we;

  always_ff @(posedge clk) begin
    if (reading) begin
      cross_rdata <= access_rdata;
    end
  end

endmodule
