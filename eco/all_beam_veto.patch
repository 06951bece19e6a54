All-beam veto change (release 1.3) on top of eco/mask_spread.patch: RTL, model, bench and cases, applied by scripts/patched_source.sh

diff --git a/rtl/beam_power.sv b/rtl/beam_power.sv
index d225876..45aee47 100644
--- a/rtl/beam_power.sv
+++ b/rtl/beam_power.sv
@@ -15,6 +15,7 @@ module beam_power #(
   input  logic [3:0]           cfg_noise_shift,
   input  logic [8*BEAMS-1:0]   cfg_threshold,
   input  logic                 cfg_restart,
+  input  logic                 cfg_all_beam_veto,
   output logic                 restart_taken,
   output logic                 block_decided,
   output logic [29*BEAMS-1:0]  noise_level,
@@ -57,6 +58,7 @@ module beam_power #(
   logic [3:0] shift;
   logic [8*BEAMS-1:0] threshold;
   logic restart;
+  logic all_beam_veto;
 
   assign restart_taken = mask_first;
 
@@ -74,6 +76,14 @@ module beam_power #(
     restart <= cfg_restart;
   end
 
+  // Reset the veto copy, unlike the fields above, because the layout builds it from a spare reset flop
+  always_ff @(posedge context_clk or negedge rst_n) begin
+    if (!rst_n)
+      all_beam_veto <= 1'b0;
+    else
+      all_beam_veto <= cfg_all_beam_veto;
+  end
+
   // Precompute h * N one beam per cycle, so that one multiplier serves every beam
   // The first product is taken the cycle after the previous block's noise update, which is the latest N can change.
   logic [28:0] noise [BEAMS];
@@ -180,11 +190,24 @@ module beam_power #(
     end
   end
 
+  // Veto a block in which three or more enabled beams all cross
+  logic [2:0] enabled_beams;
+  logic veto_hit;
+
+  always_comb begin
+    enabled_beams = 3'd0;
+    for (int beam = 0; beam < BEAMS; beam++) begin
+      enabled_beams = enabled_beams + 3'(enable[beam]);
+    end
+  end
+
+  assign veto_hit = all_beam_veto && enabled_beams >= 3'd3 && crossing == enable;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n)
       trigger_valid <= 1'b0;
     else
-      trigger_valid <= block_decided && crossing != '0;
+      trigger_valid <= block_decided && crossing != '0 && !veto_hit;
   end
 
   always_ff @(posedge clk) begin
diff --git a/rtl/config_registers.sv b/rtl/config_registers.sv
index 80f71ac..42356b6 100644
--- a/rtl/config_registers.sv
+++ b/rtl/config_registers.sv
@@ -11,6 +11,7 @@ module config_registers #(
   input  logic [7:0]           prog_median_step,
   input  logic [7:0]           prog_mask_multiple,
   input  logic                 prog_mask_spread,
+  input  logic                 prog_all_beam_veto,
   input  logic [31:0]          prog_requant_shift,
   input  logic [8*BEAMS-1:0]   prog_threshold,
   input  logic [96*BEAMS-1:0]  prog_phase_start,
@@ -27,6 +28,7 @@ module config_registers #(
   output logic [7:0]           cfg_median_step,
   output logic [7:0]           cfg_mask_multiple,
   output logic                 cfg_mask_spread,
+  output logic                 cfg_all_beam_veto,
   output logic [31:0]          cfg_requant_shift,
   output logic [8*BEAMS-1:0]   cfg_threshold,
   output logic [96*BEAMS-1:0]  cfg_phase_start,
@@ -150,6 +152,7 @@ module config_registers #(
   logic [7:0] staged_median_step;
   logic [7:0] staged_mask_multiple;
   logic staged_mask_spread;
+  logic staged_all_beam_veto;
   logic [31:0] staged_requant_shift;
   logic [8*BEAMS-1:0] staged_threshold;
   logic [96*BEAMS-1:0] staged_phase_start;
@@ -169,6 +172,7 @@ module config_registers #(
       staged_median_step <= 8'd0;
       staged_mask_multiple <= 8'd0;
       staged_mask_spread <= 1'b0;
+      staged_all_beam_veto <= 1'b0;
       staged_requant_shift <= 32'd0;
       staged_threshold <= '0;
       staged_phase_start <= '0;
@@ -179,6 +183,7 @@ module config_registers #(
       staged_median_step <= prog_median_step;
       staged_mask_multiple <= prog_mask_multiple;
       staged_mask_spread <= prog_mask_spread;
+      staged_all_beam_veto <= prog_all_beam_veto;
       staged_requant_shift <= prog_requant_shift;
       staged_threshold <= prog_threshold;
       staged_phase_start <= prog_phase_start;
@@ -203,6 +208,7 @@ module config_registers #(
       cfg_median_step <= 8'd0;
       cfg_mask_multiple <= 8'd0;
       cfg_mask_spread <= 1'b0;
+      cfg_all_beam_veto <= 1'b0;
       cfg_requant_shift <= 32'd0;
       cfg_threshold <= '0;
       cfg_phase_start <= '0;
@@ -213,6 +219,7 @@ module config_registers #(
       cfg_median_step <= staged_median_step;
       cfg_mask_multiple <= staged_mask_multiple;
       cfg_mask_spread <= staged_mask_spread;
+      cfg_all_beam_veto <= staged_all_beam_veto;
       cfg_requant_shift <= staged_requant_shift;
       cfg_threshold <= staged_threshold;
       cfg_phase_start <= staged_phase_start;
diff --git a/rtl/ring_node.sv b/rtl/ring_node.sv
index b36a041..8030085 100644
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -15,6 +15,7 @@ module ring_node #(
   output logic [7:0]           prog_median_step,
   output logic [7:0]           prog_mask_multiple,
   output logic                 prog_mask_spread,
+  output logic                 prog_all_beam_veto,
   output logic [31:0]          prog_requant_shift,
   output logic [8*BEAMS-1:0]   prog_threshold,
   output logic [96*BEAMS-1:0]  prog_phase_start,
@@ -31,7 +32,7 @@ module ring_node #(
   localparam int PHASES = 8 * BEAMS;
   localparam logic [3:0] FRAME_LENGTH = 4'd8;
   localparam logic [3:0] OVERLONG = 4'd9;
-  localparam logic [31:0] IDENTITY = {24'h424654, 4'd2, 4'(BEAMS)};
+  localparam logic [31:0] IDENTITY = {24'h424654, 4'd3, 4'(BEAMS)};
 
   // Track runs
   logic [3:0] run_length;
@@ -164,7 +165,7 @@ module ring_node #(
   logic [31:0] read_value;
 
   assign status_value = {discarded_runs, 13'd0, core_reset_seen, snapshot_open, commit_open};
-  assign control_value = {prog_mask_multiple, prog_median_step, 3'd0, prog_mask_spread, prog_noise_shift, 8'(prog_enable)};
+  assign control_value = {prog_mask_multiple, prog_median_step, 2'd0, prog_all_beam_veto, prog_mask_spread, prog_noise_shift, 8'(prog_enable)};
   assign threshold_value = {24'd0, prog_threshold[8*address[2:0] +: 8]};
   assign phase_value = {4'd0, prog_phase_increment[12*address[5:0] +: 12], 4'd0,
                         prog_phase_start[12*address[5:0] +: 12]};
@@ -295,12 +296,14 @@ module ring_node #(
       prog_median_step <= 8'd0;
       prog_mask_multiple <= 8'd0;
       prog_mask_spread <= 1'b0;
+      prog_all_beam_veto <= 1'b0;
     end else begin
       prog_enable <= write_data[BEAMS-1:0];
       prog_noise_shift <= write_data[11:8];
       prog_median_step <= write_data[23:16];
       prog_mask_multiple <= write_data[31:24];
       prog_mask_spread <= write_data[12];
+      prog_all_beam_veto <= write_data[13];
     end
   end
 
diff --git a/rtl/shaoxing_bft.sv b/rtl/shaoxing_bft.sv
index 1e08905..faf2d7c 100644
--- a/rtl/shaoxing_bft.sv
+++ b/rtl/shaoxing_bft.sv
@@ -52,6 +52,7 @@ module shaoxing_bft #(
   logic [7:0] prog_median_step;
   logic [7:0] prog_mask_multiple;
   logic prog_mask_spread;
+  logic prog_all_beam_veto;
   logic [31:0] prog_requant_shift;
   logic [8*BEAMS-1:0] prog_threshold;
   logic [96*BEAMS-1:0] prog_phase_start;
@@ -69,6 +70,7 @@ module shaoxing_bft #(
   logic [7:0] cfg_median_step;
   logic [7:0] cfg_mask_multiple;
   logic cfg_mask_spread;
+  logic cfg_all_beam_veto;
   logic [31:0] cfg_requant_shift;
   logic [8*BEAMS-1:0] cfg_threshold;
   logic [96*BEAMS-1:0] cfg_phase_start;
@@ -101,6 +103,7 @@ module shaoxing_bft #(
     .prog_median_step(prog_median_step),
     .prog_mask_multiple(prog_mask_multiple),
     .prog_mask_spread(prog_mask_spread),
+    .prog_all_beam_veto(prog_all_beam_veto),
     .prog_requant_shift(prog_requant_shift),
     .prog_threshold(prog_threshold),
     .prog_phase_start(prog_phase_start),
@@ -125,6 +128,7 @@ module shaoxing_bft #(
     .prog_median_step(prog_median_step),
     .prog_mask_multiple(prog_mask_multiple),
     .prog_mask_spread(prog_mask_spread),
+    .prog_all_beam_veto(prog_all_beam_veto),
     .prog_requant_shift(prog_requant_shift),
     .prog_threshold(prog_threshold),
     .prog_phase_start(prog_phase_start),
@@ -141,6 +145,7 @@ module shaoxing_bft #(
     .cfg_median_step(cfg_median_step),
     .cfg_mask_multiple(cfg_mask_multiple),
     .cfg_mask_spread(cfg_mask_spread),
+    .cfg_all_beam_veto(cfg_all_beam_veto),
     .cfg_requant_shift(cfg_requant_shift),
     .cfg_threshold(cfg_threshold),
     .cfg_phase_start(cfg_phase_start),
@@ -336,6 +341,7 @@ module shaoxing_bft #(
     .cfg_noise_shift(cfg_noise_shift),
     .cfg_threshold(cfg_threshold),
     .cfg_restart(cfg_restart),
+    .cfg_all_beam_veto(cfg_all_beam_veto),
     .restart_taken(restart_taken),
     .block_decided(block_decided),
     .noise_level(noise_level),
