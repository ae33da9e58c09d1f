// ============================================================================
// reg_port.sv
// Register port handshake on the configuration clock
// ============================================================================

module reg_port (
  input  logic        clk,
  input  logic        rst,

  // Register port pins
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Crossing to the core domain
  output logic        cross_req,
  output logic        cross_reset,
  output logic        cross_we,
  output logic [11:0] cross_addr,
  output logic [31:0] cross_wdata,
  input  logic        cross_ack,
  input  logic [31:0] cross_rdata
);

  // ----------------------------------------------------------------------------
  // Acknowledge synchronizer
  // ----------------------------------------------------------------------------

  logic ack_sync;

  sync_2ff u_ack_sync (
    .clk (clk),
    .d   (cross_ack),
    .q   (ack_sync)
  );

  // ----------------------------------------------------------------------------
  // Handshake state
  // ----------------------------------------------------------------------------

  // cross_req and reg_ack are the handshake state: idle (0, 0), request
  // (1, 0) and acknowledge (0, 1). The core's acknowledge must be low before
  // a new request starts, which also covers a request cut short by a reset
  // here.
  logic idle;
  logic start;
  logic done;
  logic answered;

  assign idle  = ~cross_req & ~reg_ack;
  assign start = idle & reg_req & ~ack_sync & ~answered;
  assign done  = cross_req & ack_sync;

  always_ff @(posedge clk) begin
    if (rst) begin
      cross_req <= 1'b0;
      reg_ack   <= 1'b0;
    end else begin
      if (start) begin
        cross_req <= 1'b1;
      end else if (done) begin
        cross_req <= 1'b0;
      end

      if (done) begin
        reg_ack <= 1'b1;
      end else if (~reg_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // A request stays answered until reg_req is seen low. The flag is kept
  // through a configuration reset, so a request that was acknowledged before
  // the reset and is still raised after it is not taken as a new one.
  always_ff @(posedge clk) begin
    if (done & ~rst) begin
      answered <= 1'b1;
    end else if (~reg_req) begin
      answered <= 1'b0;
    end
  end

  // The core repeats no write across its own reset while this half is in
  // reset
  assign cross_reset = rst;

  // ----------------------------------------------------------------------------
  // Request and read data registers
  // ----------------------------------------------------------------------------

  // The request fields follow the pins while idle and hold from the edge
  // that raises cross_req until the core has answered.
  always_ff @(posedge clk) begin
    if (idle) begin
      cross_we    <= reg_we;
      cross_addr  <= reg_addr;
      cross_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (done) begin
      reg_rdata <= cross_rdata;
    end
  end

endmodule
