// ============================================================================
// result_stream.sv
// Result port registers with skid buffer
// ============================================================================

module result_stream (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_n,
  input  logic        test_mode,

  // Beats from scoring
  input  logic        beat_valid,
  output logic        beat_ready,
  input  logic [63:0] beat_data,
  input  logic        beat_last,

  // Result port
  output logic [63:0] res_tdata,
  output logic        res_tvalid,
  input  logic        res_tready,
  output logic        res_tlast,

  output logic        result_sent
);

  logic        port_valid;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_last;
  logic        take;
  logic        port_free;
  logic        skid_load;
  logic        skid_clk;
  logic        beat_reject;
  logic        skid_reject;

  // beat_ready comes from a register, so res_tready stops at this unit
  assign beat_ready = ~skid_valid & ~rst;
  assign take       = beat_valid & beat_ready;
  assign port_free  = ~port_valid | res_tready;
  assign skid_load  = take & ~port_free;

  // ----------------------------------------------------------------------------
  // Valid bits
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid  <= 1'b0;
      skid_valid  <= 1'b0;
      result_sent <= 1'b0;
    end else begin
      if (port_free) begin
        port_valid <= skid_valid | take;
      end

      if (skid_load) begin
        skid_valid <= 1'b1;
      end else if (port_free) begin
        skid_valid <= 1'b0;
      end

      result_sent <= port_valid & res_tready & res_tlast;
    end
  end

  // AXI4-Stream wants TVALID low from the assertion of ARESETn, which the
  // synchronized reset reaches only at the third clk edge. The raw pin
  // gates the registered valid for those cycles.
  assign res_tvalid = port_valid & rst_n;

  // ----------------------------------------------------------------------------
  // Port and skid registers
  // ----------------------------------------------------------------------------

  // A decision beat with SHORT (bit 62) set leaves as a reject. The mask
  // sits here so that the accept bit's comparison in scoring stays as it is.
  assign beat_reject = beat_last & beat_data[62];
  assign skid_reject = skid_last & skid_data[62];

  always_ff @(posedge clk) begin
    if (port_free) begin
      if (skid_valid) begin
        res_tdata <= {skid_data[63] & ~skid_reject, skid_data[62:0]};
        res_tlast <= skid_last;
      end else begin
        res_tdata <= {beat_data[63] & ~beat_reject, beat_data[62:0]};
        res_tlast <= beat_last & take;
      end
    end
  end

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load | rst),
    .test_enable (test_mode),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= beat_data;
    skid_last <= beat_last;
  end

endmodule
