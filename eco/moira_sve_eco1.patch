diff --git a/rtl/config_regs.sv b/rtl/config_regs.sv
index cf08e86..2d00e0e 100644
--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -23,6 +23,7 @@ module config_regs (
   output logic [6*5-1:0]     desc_shift,
   output logic [16*16-1:0]   thresholds,
   output logic [16*22-1:0]   norms,
+  output logic [13:0]        min_frames,
 
   // Enrolled vector words
   output logic               enroll_wr_valid,
@@ -82,6 +83,23 @@ module config_regs (
     feat_channels <= rst ? RESET_CHANNELS : access_wdata[8:0];
   end
 
+  // ----------------------------------------------------------------------------
+  // Minimum utterance length
+  // ----------------------------------------------------------------------------
+
+  logic min_frames_clk;
+
+  clock_gate u_min_frames_gate (
+    .clk         (clk),
+    .enable      ((misc_write & (offset == 4'd5)) | rst),
+    .test_enable (test_mode),
+    .gated_clk   (min_frames_clk)
+  );
+
+  always_ff @(posedge min_frames_clk) begin
+    min_frames <= rst ? 14'd0 : access_wdata[13:0];
+  end
+
   // ----------------------------------------------------------------------------
   // Layer descriptors
   // ----------------------------------------------------------------------------
@@ -252,6 +270,7 @@ module config_regs (
   logic [20:0] read_desc;
   logic [15:0] read_threshold;
   logic [21:0] read_norm;
+  logic        read_min_frames;
   logic        read_clk;
 
   always_comb begin
@@ -283,16 +302,21 @@ module config_regs (
   );
 
   always_ff @(posedge read_clk) begin
-    read_select    <= low_page ? (4'd1 << access_addr[5:4]) : 4'd0;
-    read_misc      <= misc_data;
-    read_desc      <= desc_data;
-    read_threshold <= thresholds[16*offset +: 16];
-    read_norm      <= norms[22*offset +: 22];
+    read_select     <= low_page ? (4'd1 << access_addr[5:4]) : 4'd0;
+    read_misc       <= misc_data;
+    read_desc       <= desc_data;
+    read_threshold  <= thresholds[16*offset +: 16];
+    read_norm       <= norms[22*offset +: 22];
+    read_min_frames <= access_addr == 12'h005;
   end
 
+  // MIN_FRAMES is selected here rather than in misc_data: its read data
+  // then joins the group select and leaves the misc read mux unchanged,
+  // which keeps the layout ECO of this register small.
   assign access_rdata = ({32{read_select[0]}} & read_misc)
                       | ({32{read_select[1]}} & {11'd0, read_desc})
                       | ({32{read_select[2]}} & {16'd0, read_threshold})
-                      | ({32{read_select[3]}} & {10'd0, read_norm});
+                      | ({32{read_select[3]}} & {10'd0, read_norm})
+                      | ({32{read_min_frames}} & {18'd0, min_frames});
 
 endmodule
diff --git a/rtl/feature_ingest.sv b/rtl/feature_ingest.sv
index 83e7d4a..7cfc1f4 100644
--- a/rtl/feature_ingest.sv
+++ b/rtl/feature_ingest.sv
@@ -15,6 +15,7 @@ module feature_ingest (
   output logic              feat_tready,
 
   input  logic [8:0]        feat_channels,
+  input  logic [13:0]       min_frames,
 
   // Block handshake with the sequencer
   input  logic              load_start,
@@ -25,6 +26,7 @@ module feature_ingest (
   output logic              block_final,
   output logic [13:0]       utterance_frames,
   output logic [8:0]        utterance_channels,
+  output logic              utterance_short,
 
   // Activation buffer 0 write port
   output logic              writing,
@@ -169,6 +171,23 @@ module feature_ingest (
 
   assign utterance_channels = {channel_beats, 3'b000};
 
+  // ----------------------------------------------------------------------------
+  // Minimum length
+  // ----------------------------------------------------------------------------
+
+  logic [13:0] utterance_min_frames;
+
+  always_ff @(posedge clk) begin
+    if (opening) begin
+      utterance_min_frames <= min_frames;
+    end
+  end
+
+  // Settled long before the decision, which follows the statistics pass
+  always_ff @(posedge clk) begin
+    utterance_short <= utterance_frames < utterance_min_frames;
+  end
+
   // ----------------------------------------------------------------------------
   // Beat registers and block events
   // ----------------------------------------------------------------------------
diff --git a/rtl/moira_sve.sv b/rtl/moira_sve.sv
index 290dad2..2ba0e78 100644
--- a/rtl/moira_sve.sv
+++ b/rtl/moira_sve.sv
@@ -129,6 +129,7 @@ module moira_sve #(
   logic [4:0]        error_events;
   logic              busy;
   logic              result_sent;
+  logic [13:0]       min_frames;
 
   config_regs u_config_regs (
     .clk             (clk),
@@ -146,6 +147,7 @@ module moira_sve #(
     .desc_shift      (desc_shift),
     .thresholds      (thresholds),
     .norms           (norms),
+    .min_frames      (min_frames),
     .enroll_wr_valid (enroll_wr_valid),
     .enroll_wr_ready (enroll_wr_ready),
     .enroll_wr_addr  (enroll_wr_addr),
@@ -167,6 +169,7 @@ module moira_sve #(
   logic         block_final;
   logic [13:0]  utterance_frames;
   logic [8:0]   utterance_channels;
+  logic         utterance_short;
   logic         ingest_writing;
   logic         ingest_write;
   logic [7:0]   ingest_addr;
@@ -181,6 +184,7 @@ module moira_sve #(
     .feat_tvalid        (feat_tvalid),
     .feat_tready        (feat_tready),
     .feat_channels      (feat_channels),
+    .min_frames         (min_frames),
     .load_start         (load_start),
     .utterance_start    (utterance_start),
     .speaker            (speaker),
@@ -189,6 +193,7 @@ module moira_sve #(
     .block_final        (block_final),
     .utterance_frames   (utterance_frames),
     .utterance_channels (utterance_channels),
+    .utterance_short    (utterance_short),
     .writing            (ingest_writing),
     .abuf_write         (ingest_write),
     .abuf_addr          (ingest_addr),
@@ -678,6 +683,7 @@ module moira_sve #(
     .emb_index        (emb_index),
     .emb_last         (emb_last),
     .speaker          (speaker),
+    .utterance_short  (utterance_short),
     .thresholds       (thresholds),
     .norms            (norms),
     .enroll_wr_valid  (enroll_wr_valid),
diff --git a/rtl/result_stream.sv b/rtl/result_stream.sv
index 10a7331..e56a86d 100644
--- a/rtl/result_stream.sv
+++ b/rtl/result_stream.sv
@@ -30,6 +30,8 @@ module result_stream (
   logic        port_free;
   logic        skid_load;
   logic        skid_clk;
+  logic        beat_reject;
+  logic        skid_reject;
 
   // beat_ready comes from a register, so res_tready stops at this unit
   assign beat_ready = ~skid_valid & ~rst;
@@ -65,13 +67,18 @@ module result_stream (
   // Port and skid registers
   // ----------------------------------------------------------------------------
 
+  // A decision beat with SHORT (bit 62) set leaves as a reject. The mask
+  // sits here so that the accept bit's comparison in scoring stays as it is.
+  assign beat_reject = beat_last & beat_data[62];
+  assign skid_reject = skid_last & skid_data[62];
+
   always_ff @(posedge clk) begin
     if (port_free) begin
       if (skid_valid) begin
-        res_tdata <= skid_data;
+        res_tdata <= {skid_data[63] & ~skid_reject, skid_data[62:0]};
         res_tlast <= skid_last;
       end else begin
-        res_tdata <= beat_data;
+        res_tdata <= {beat_data[63] & ~beat_reject, beat_data[62:0]};
         res_tlast <= beat_last & take;
       end
     end
diff --git a/rtl/scoring_unit.sv b/rtl/scoring_unit.sv
index eb48ace..ac5d367 100644
--- a/rtl/scoring_unit.sv
+++ b/rtl/scoring_unit.sv
@@ -15,6 +15,7 @@ module scoring_unit (
   input  logic [3:0]       emb_index,
   input  logic             emb_last,
   input  logic [3:0]       speaker,
+  input  logic             utterance_short,
 
   // Speaker parameters
   input  logic [16*16-1:0] thresholds,
@@ -157,7 +158,7 @@ module scoring_unit (
       beat_last     <= 1'b0;
       beat_index    <= beat_index + 4'd1;
     end else begin
-      beat_data     <= {accepted, 3'd0, speaker, 2'd0, norm_e, {8{dot[23]}}, dot};
+      beat_data     <= {accepted, utterance_short, 2'd0, speaker, 2'd0, norm_e, {8{dot[23]}}, dot};
       beat_last     <= 1'b1;
     end
   end
