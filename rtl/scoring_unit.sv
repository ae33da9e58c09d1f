// ============================================================================
// scoring_unit.sv
// Embedding dot product, norm and accept decision
// ============================================================================

module scoring_unit (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_mode,

  // Embedding beats from the projection
  input  logic             emb_valid,
  output logic             emb_ready,
  input  logic [63:0]      emb_data,
  input  logic [3:0]       emb_index,
  input  logic             emb_last,
  input  logic [3:0]       speaker,
  input  logic             utterance_short,

  // Speaker parameters
  input  logic [16*16-1:0] thresholds,
  input  logic [16*22-1:0] norms,

  // Enrolled vector writes
  input  logic             enroll_wr_valid,
  output logic             enroll_wr_ready,
  input  logic [7:0]       enroll_wr_addr,
  input  logic [63:0]      enroll_wr_data,

  // Enrolled vector memory
  output logic             enroll_mem_ce,
  output logic             enroll_mem_we,
  output logic [7:0]       enroll_mem_addr,
  output logic [63:0]      enroll_mem_wdata,
  input  logic [63:0]      enroll_mem_rdata,

  // Result beats
  output logic             beat_valid,
  input  logic             beat_ready,
  output logic [63:0]      beat_data,
  output logic             beat_last
);

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    MAC,
    DRAIN,
    TAIL,
    DECIDED
  } score_state_t;

  score_state_t state;

  // ----------------------------------------------------------------------------
  // Beat control
  // ----------------------------------------------------------------------------

  logic       accept;
  logic       utterance_end;
  logic [3:0] beat_index;
  logic [2:0] byte_count;
  logic       product_valid;
  logic       product_first;
  logic       mac_first;
  logic       zero_beat;
  logic       decision_beat;
  logic       multiply_done;

  assign emb_ready = (state == IDLE) & ~beat_valid & ~rst;
  assign accept    = emb_valid & emb_ready;

  assign zero_beat     = (state == TAIL) & ~beat_valid & (beat_index != 4'd15);
  assign decision_beat = (state == TAIL) & ~beat_valid & (beat_index == 4'd15) & multiply_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= IDLE;
      beat_valid    <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          state <= MAC;
        end
        MAC: begin
          if (byte_count == 3'd7) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (utterance_end) begin
            state <= TAIL;
          end else begin
            state <= IDLE;
          end
        end
        TAIL: begin
          if (decision_beat) begin
            state <= DECIDED;
          end
        end
        default: begin
          if (beat_valid & beat_ready) begin
            state <= IDLE;
          end
        end
      endcase

      if (accept | zero_beat | decision_beat) begin
        beat_valid <= 1'b1;
      end else if (beat_ready) begin
        beat_valid <= 1'b0;
      end

      product_valid <= state == MAC;
    end
  end

  always_ff @(posedge clk) begin
    if (state == LOAD) begin
      byte_count <= 3'd0;
    end else if (state == MAC) begin
      byte_count <= byte_count + 3'd1;
    end
  end

  // ----------------------------------------------------------------------------
  // Result beat register
  // ----------------------------------------------------------------------------

  logic [23:0] dot;
  logic [21:0] norm_e;
  logic        accepted;
  logic        beat_clk;

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (accept | zero_beat | decision_beat | rst),
    .test_enable (test_mode),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (accept) begin
      beat_data     <= emb_data;
      beat_last     <= 1'b0;
      beat_index    <= emb_index;
      utterance_end <= emb_last;
      mac_first     <= emb_index == 4'd0;
    end else if (zero_beat) begin
      beat_data     <= 64'd0;
      beat_last     <= 1'b0;
      beat_index    <= beat_index + 4'd1;
    end else begin
      beat_data     <= {accepted, utterance_short, 2'd0, speaker, 2'd0, norm_e, {8{dot[23]}}, dot};
      beat_last     <= 1'b1;
    end
  end

  // ----------------------------------------------------------------------------
  // Enrolled memory port
  // ----------------------------------------------------------------------------

  // A scoring read takes the memory in the cycle of its beat, and a register
  // write waits for the next free cycle.
  assign enroll_wr_ready = ~accept;

  assign enroll_mem_ce    = accept | enroll_wr_valid;
  assign enroll_mem_we    = ~accept;
  assign enroll_mem_addr  = accept ? {speaker, emb_index} : enroll_wr_addr;
  assign enroll_mem_wdata = enroll_wr_data;

  // ----------------------------------------------------------------------------
  // Byte-serial dot product
  // ----------------------------------------------------------------------------

  logic [63:0]        vector;
  logic signed [7:0]  e_byte;
  logic signed [7:0]  v_byte;
  logic signed [15:0] product;
  logic [15:0]        e_square;
  logic               vector_clk;
  logic               mac_clk;
  logic               total_clk;

  assign e_byte = beat_data[8*byte_count +: 8];
  assign v_byte = vector[8*byte_count +: 8];

  clock_gate u_vector_gate (
    .clk         (clk),
    .enable      ((state == LOAD) | rst),
    .test_enable (test_mode),
    .gated_clk   (vector_clk)
  );

  always_ff @(posedge vector_clk) begin
    vector <= enroll_mem_rdata;
  end

  clock_gate u_mac_gate (
    .clk         (clk),
    .enable      ((state == MAC) | rst),
    .test_enable (test_mode),
    .gated_clk   (mac_clk)
  );

  always_ff @(posedge mac_clk) begin
    product       <= e_byte * v_byte;
    e_square      <= e_byte * e_byte;
    product_first <= mac_first & (byte_count == 3'd0);
  end

  clock_gate u_total_gate (
    .clk         (clk),
    .enable      (product_valid | rst),
    .test_enable (test_mode),
    .gated_clk   (total_clk)
  );

  always_ff @(posedge total_clk) begin
    dot    <= (product_first ? 24'sd0 : $signed(dot)) + 24'(product);
    norm_e <= (product_first ? 22'd0 : norm_e) + 22'(e_square);
  end

  // ----------------------------------------------------------------------------
  // Decision
  // ----------------------------------------------------------------------------

  // Three shift-and-add products, one multiplier bit per cycle:
  // dot^2, then theta x |e|^2, then that times |v|^2.
  logic [1:0]  phase;
  logic [4:0]  step;
  logic        multiply_active;
  logic [59:0] multiplicand;
  logic [21:0] multiplier;
  logic [59:0] product_sum;
  logic [42:0] dot_square;
  logic [21:0] dot_magnitude;
  logic        multiply_clk;

  assign multiply_active = (state == TAIL) & ~multiply_done;
  assign multiply_done   = phase == 2'd3;
  assign dot_magnitude   = dot[23] ? 22'(-dot) : dot[21:0];

  always_ff @(posedge clk) begin
    if (state != TAIL) begin
      phase <= 2'd0;
      step  <= 5'd0;
    end else if (~multiply_done) begin
      if (step == 5'd22) begin
        phase <= phase + 2'd1;
        step  <= 5'd0;
      end else begin
        step <= step + 5'd1;
      end
    end
  end

  clock_gate u_multiply_gate (
    .clk         (clk),
    .enable      (multiply_active | rst),
    .test_enable (test_mode),
    .gated_clk   (multiply_clk)
  );

  always_ff @(posedge multiply_clk) begin
    if (step == 5'd0) begin
      case (phase)
        2'd0: begin
          multiplicand <= 60'(dot_magnitude);
          multiplier   <= dot_magnitude;
          product_sum  <= 60'd0;
        end
        2'd1: begin
          dot_square   <= product_sum[42:0];
          multiplicand <= 60'(thresholds[16*speaker +: 16]);
          multiplier   <= norm_e;
          product_sum  <= 60'd0;
        end
        default: begin
          multiplicand <= product_sum;
          multiplier   <= norms[22*speaker +: 22];
          product_sum  <= 60'd0;
        end
      endcase
    end else begin
      if (multiplier[0]) begin
        product_sum <= product_sum + multiplicand;
      end
      multiplicand <= {multiplicand[58:0], 1'b0};
      multiplier   <= {1'b0, multiplier[21:1]};
    end
  end

  assign accepted = ~dot[23] & (dot != 24'd0) & ({1'b0, dot_square, 16'd0} >= product_sum);

endmodule
