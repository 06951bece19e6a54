Mask-spread change (release 1.1) to the release 1.0 RTL, model, bench and cases, applied by scripts/spread_source.sh

diff --git a/model/shaoxing_bft.py b/model/shaoxing_bft.py
index 66d07ae..e51bed1 100644
--- a/model/shaoxing_bft.py
+++ b/model/shaoxing_bft.py
@@ -1,6 +1,6 @@
 # Shaoxing-BFT reference model
 
-from dataclasses import dataclass, field
+from dataclasses import dataclass, field, replace
 
 import numpy as np
 
@@ -15,6 +15,8 @@ SLOTS = 4
 SLOT_BUSY_EDGES = 64
 OLD_BLOCKS = 4
 FIFO_DEPTH = 4
+MAP_VERSION = 2
+ID_PREFIX = 0x424654
 COUNTER_MASK = 0xFFFF
 NOISE_MASK = (1 << 29) - 1
 
@@ -24,6 +26,7 @@ WORD_EDGE = 74
 
 QUARTER_TABLE = (1, 2, 4, 5, 6, 8, 9, 10, 11, 12, 13, 14, 14, 15, 15, 15)
 
+ADDRESS_ID = 0x0000
 ADDRESS_CONTROL = 0x0010
 ADDRESS_REQUANT = 0x0011
 ADDRESS_THRESHOLD = 0x0020
@@ -48,6 +51,17 @@ def check_beams(beams):
         raise ValueError(f"BEAMS = {beams} is outside {MIN_BEAMS} to {MAX_BEAMS}")
 
 
+def check_version(version):
+    if version not in (1, 2):
+        raise ValueError(f"map version {version} is neither 1 nor 2")
+
+
+def identity(beams=BEAMS, version=MAP_VERSION):
+    check_beams(beams)
+    check_version(version)
+    return ID_PREFIX << 8 | version << 4 | beams
+
+
 @dataclass(frozen=True)
 class Setting:
     beams: int = BEAMS
@@ -55,6 +69,7 @@ class Setting:
     noise_shift: int = 0
     median_step: int = 0
     mask_multiple: int = 0
+    mask_spread: int = 0
     shifts: tuple = (0,) * ANTENNAS
     thresholds: tuple = None
     starts: tuple = None
@@ -80,6 +95,7 @@ class Setting:
     def control(self):
         return ((self.enable & ((1 << self.beams) - 1))
                 | (self.noise_shift & 0xF) << 8
+                | (self.mask_spread & 1) << 12
                 | (self.median_step & 0xFF) << 16
                 | (self.mask_multiple & 0xFF) << 24)
 
@@ -100,7 +116,8 @@ class Setting:
         return registers
 
     @classmethod
-    def from_writes(cls, writes, beams=BEAMS):
+    def from_writes(cls, writes, beams=BEAMS, version=MAP_VERSION):
+        check_version(version)
         values = {address: data for address, data in writes}
         control = values.get(ADDRESS_CONTROL, 0)
         requant = values.get(ADDRESS_REQUANT, 0)
@@ -111,6 +128,7 @@ class Setting:
             noise_shift=(control >> 8) & 0xF,
             median_step=(control >> 16) & 0xFF,
             mask_multiple=(control >> 24) & 0xFF,
+            mask_spread=(control >> 12) & 1 if version >= 2 else 0,
             shifts=tuple((requant >> (4 * a)) & 0xF for a in range(ANTENNAS)),
             thresholds=tuple(values.get(ADDRESS_THRESHOLD + b, 0) & 0xFF for b in range(beams)),
             starts=tuple(tuple(p & 0xFFF for p in row) for row in phases),
@@ -119,7 +137,7 @@ class Setting:
 
     def restart_fields(self):
         return (self.shifts, self.starts, self.increments, self.thresholds,
-                self.noise_shift, self.mask_multiple)
+                self.noise_shift, self.mask_multiple, self.mask_spread)
 
 
 # Requantizer
@@ -178,6 +196,16 @@ def bin_mask(medians, multiple):
     return 256 * medians > multiple * int(medians.sum())
 
 
+def excluded_bins(mask, spread):
+    """Bins left out of E: the masked bins and, with mask_spread, their neighbours."""
+    excluded = np.array(mask, dtype=bool)
+    if spread:
+        # neighbours within the block only, no wrap from bin 63 to bin 0
+        excluded[1:] |= mask[:-1]
+        excluded[:-1] |= mask[1:]
+    return excluded
+
+
 # Block result
 
 @dataclass
@@ -195,6 +223,7 @@ class BlockResult:
     antenna_power: np.ndarray = None
     medians: np.ndarray = None
     mask: np.ndarray = None
+    excluded: np.ndarray = None
     noise: list = None
 
     @property
@@ -229,10 +258,12 @@ def word_fields(word):
 class Processor:
     """Arithmetic of complete blocks, with the state that spans blocks."""
 
-    def __init__(self, beams=BEAMS, restart_on_change=True):
+    def __init__(self, beams=BEAMS, restart_on_change=True, version=MAP_VERSION):
         check_beams(beams)
+        check_version(version)
         self.beams = beams
         self.restart_on_change = restart_on_change
+        self.version = version
         self.reset()
 
     def reset(self):
@@ -245,6 +276,10 @@ class Processor:
     def activate(self, setting):
         if setting.beams != self.beams:
             raise ValueError(f"setting for {setting.beams} beams on a {self.beams}-beam build")
+
+        # drop mask_spread in map version 1, where CONTROL bit 12 is not stored
+        if self.version < 2:
+            setting = replace(setting, mask_spread=0)
         changed = setting.restart_fields() != self.active.restart_fields()
         if changed and self.restart_on_change:
             self.restart_pending = True
@@ -296,15 +331,16 @@ class Processor:
         summed = (sample_real ** 2 + sample_imag ** 2).sum(axis=0)
         self.medians = median_update(previous, summed, setting.median_step)
 
-        # accumulate unmasked power
-        energies = [int(e) for e in (powers * ~mask[None, :]).sum(axis=1)]
+        # accumulate the power of the bins left in
+        excluded = excluded_bins(mask, setting.mask_spread)
+        energies = [int(e) for e in (powers * ~excluded[None, :]).sum(axis=1)]
 
         # compare and track noise
         crossing, strongest, restart = self.compare(energies, setting)
         return BlockResult(
             block=block & 0xFFFF,
             energies=energies,
-            masked=int(mask.sum()),
+            masked=int(excluded.sum()),
             crossing=crossing,
             strongest=strongest,
             restart=restart,
@@ -314,6 +350,7 @@ class Processor:
             antenna_power=summed,
             medians=self.medians,
             mask=mask,
+            excluded=excluded,
             noise=list(self.noise),
         )
 
@@ -501,7 +538,7 @@ def beat_edges(beats):
     return edges
 
 
-def run_stream(beats, schedule, ready=None, restart_on_change=True):
+def run_stream(beats, schedule, ready=None, restart_on_change=True, version=MAP_VERSION):
     """Run a beat stream after a core reset.
 
     schedule maps a completed-block index to the setting that is active from
@@ -511,7 +548,7 @@ def run_stream(beats, schedule, ready=None, restart_on_change=True):
     if len(beams) != 1:
         raise ValueError(f"schedule mixes beam counts {sorted(beams)}")
     tracker = BlockTracker()
-    processor = Processor(beams=beams.pop(), restart_on_change=restart_on_change)
+    processor = Processor(beams=beams.pop(), restart_on_change=restart_on_change, version=version)
     results = []
     outcomes = []
     for edge, beat in zip(beat_edges(beats), beats):
diff --git a/rtl/config_registers.sv b/rtl/config_registers.sv
index 88becf0..80f71ac 100644
--- a/rtl/config_registers.sv
+++ b/rtl/config_registers.sv
@@ -10,6 +10,7 @@ module config_registers #(
   input  logic [3:0]           prog_noise_shift,
   input  logic [7:0]           prog_median_step,
   input  logic [7:0]           prog_mask_multiple,
+  input  logic                 prog_mask_spread,
   input  logic [31:0]          prog_requant_shift,
   input  logic [8*BEAMS-1:0]   prog_threshold,
   input  logic [96*BEAMS-1:0]  prog_phase_start,
@@ -25,6 +26,7 @@ module config_registers #(
   output logic [3:0]           cfg_noise_shift,
   output logic [7:0]           cfg_median_step,
   output logic [7:0]           cfg_mask_multiple,
+  output logic                 cfg_mask_spread,
   output logic [31:0]          cfg_requant_shift,
   output logic [8*BEAMS-1:0]   cfg_threshold,
   output logic [96*BEAMS-1:0]  cfg_phase_start,
@@ -147,6 +149,7 @@ module config_registers #(
   logic [3:0] staged_noise_shift;
   logic [7:0] staged_median_step;
   logic [7:0] staged_mask_multiple;
+  logic staged_mask_spread;
   logic [31:0] staged_requant_shift;
   logic [8*BEAMS-1:0] staged_threshold;
   logic [96*BEAMS-1:0] staged_phase_start;
@@ -165,6 +168,7 @@ module config_registers #(
       staged_noise_shift <= 4'd0;
       staged_median_step <= 8'd0;
       staged_mask_multiple <= 8'd0;
+      staged_mask_spread <= 1'b0;
       staged_requant_shift <= 32'd0;
       staged_threshold <= '0;
       staged_phase_start <= '0;
@@ -174,6 +178,7 @@ module config_registers #(
       staged_noise_shift <= prog_noise_shift;
       staged_median_step <= prog_median_step;
       staged_mask_multiple <= prog_mask_multiple;
+      staged_mask_spread <= prog_mask_spread;
       staged_requant_shift <= prog_requant_shift;
       staged_threshold <= prog_threshold;
       staged_phase_start <= prog_phase_start;
@@ -197,6 +202,7 @@ module config_registers #(
       cfg_noise_shift <= 4'd0;
       cfg_median_step <= 8'd0;
       cfg_mask_multiple <= 8'd0;
+      cfg_mask_spread <= 1'b0;
       cfg_requant_shift <= 32'd0;
       cfg_threshold <= '0;
       cfg_phase_start <= '0;
@@ -206,6 +212,7 @@ module config_registers #(
       cfg_noise_shift <= staged_noise_shift;
       cfg_median_step <= staged_median_step;
       cfg_mask_multiple <= staged_mask_multiple;
+      cfg_mask_spread <= staged_mask_spread;
       cfg_requant_shift <= staged_requant_shift;
       cfg_threshold <= staged_threshold;
       cfg_phase_start <= staged_phase_start;
@@ -221,7 +228,8 @@ module config_registers #(
                                  || staged_phase_increment != cfg_phase_increment
                                  || staged_threshold != cfg_threshold
                                  || staged_noise_shift != cfg_noise_shift
-                                 || staged_mask_multiple != cfg_mask_multiple;
+                                 || staged_mask_multiple != cfg_mask_multiple
+                                 || staged_mask_spread != cfg_mask_spread;
 
   // Let a new setting win over a take at the same edge, because that take belongs to an older block
   always_ff @(posedge clk or negedge rst_n) begin
diff --git a/rtl/rfi_mask.sv b/rtl/rfi_mask.sv
index 6882214..4ca252b 100644
--- a/rtl/rfi_mask.sv
+++ b/rtl/rfi_mask.sv
@@ -11,6 +11,7 @@ module rfi_mask (
   input  logic        sample_last,
   input  logic [7:0]  median_step,
   input  logic [7:0]  mask_multiple,
+  input  logic        mask_spread,
   output logic        mask,
   output logic        mask_first,
   output logic        mask_last
@@ -159,17 +160,29 @@ module rfi_mask (
     .gated_clk(scale_clk)
   );
 
+  logic spread;
+
   always_ff @(posedge scale_clk) begin
     sum_scaled <= 28'(mask_multiple) * 28'(sum_seen);
     last_scaled <= 22'(mask_multiple) * 22'(median_last);
+    spread <= mask_spread;
   end
 
   // Compare each old median with the scaled mean
   logic [13:0] median_compare;
+  logic own_mask;
+  logic next_mask;
+  logic previous_mask;
+
+  // The store already holds the next bin's old median while this bin is compared.
+  // It is read through the cleared gate, because the store has no reset.
+  assign own_mask = 28'({median_compare, 8'd0}) > sum_scaled + 28'(last_scaled);
+  assign next_mask = !compare_last && 28'({median_old, 8'd0}) > sum_scaled + 28'(last_scaled);
 
   always_ff @(posedge clk) begin
     median_compare <= median_old;
-    mask <= 28'({median_compare, 8'd0}) > sum_scaled + 28'(last_scaled);
+    previous_mask <= own_mask;
+    mask <= own_mask || (spread && ((previous_mask && !compare_first) || next_mask));
   end
 
 endmodule
diff --git a/rtl/ring_node.sv b/rtl/ring_node.sv
index 792b652..b36a041 100644
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -14,6 +14,7 @@ module ring_node #(
   output logic [3:0]           prog_noise_shift,
   output logic [7:0]           prog_median_step,
   output logic [7:0]           prog_mask_multiple,
+  output logic                 prog_mask_spread,
   output logic [31:0]          prog_requant_shift,
   output logic [8*BEAMS-1:0]   prog_threshold,
   output logic [96*BEAMS-1:0]  prog_phase_start,
@@ -30,7 +31,7 @@ module ring_node #(
   localparam int PHASES = 8 * BEAMS;
   localparam logic [3:0] FRAME_LENGTH = 4'd8;
   localparam logic [3:0] OVERLONG = 4'd9;
-  localparam logic [31:0] IDENTITY = {24'h424654, 4'd1, 4'(BEAMS)};
+  localparam logic [31:0] IDENTITY = {24'h424654, 4'd2, 4'(BEAMS)};
 
   // Track runs
   logic [3:0] run_length;
@@ -163,7 +164,7 @@ module ring_node #(
   logic [31:0] read_value;
 
   assign status_value = {discarded_runs, 13'd0, core_reset_seen, snapshot_open, commit_open};
-  assign control_value = {prog_mask_multiple, prog_median_step, 4'd0, prog_noise_shift, 8'(prog_enable)};
+  assign control_value = {prog_mask_multiple, prog_median_step, 3'd0, prog_mask_spread, prog_noise_shift, 8'(prog_enable)};
   assign threshold_value = {24'd0, prog_threshold[8*address[2:0] +: 8]};
   assign phase_value = {4'd0, prog_phase_increment[12*address[5:0] +: 12], 4'd0,
                         prog_phase_start[12*address[5:0] +: 12]};
@@ -293,11 +294,13 @@ module ring_node #(
       prog_noise_shift <= 4'd0;
       prog_median_step <= 8'd0;
       prog_mask_multiple <= 8'd0;
+      prog_mask_spread <= 1'b0;
     end else begin
       prog_enable <= write_data[BEAMS-1:0];
       prog_noise_shift <= write_data[11:8];
       prog_median_step <= write_data[23:16];
       prog_mask_multiple <= write_data[31:24];
+      prog_mask_spread <= write_data[12];
     end
   end
 
diff --git a/rtl/shaoxing_bft.sv b/rtl/shaoxing_bft.sv
index 38e0906..1e08905 100644
--- a/rtl/shaoxing_bft.sv
+++ b/rtl/shaoxing_bft.sv
@@ -51,6 +51,7 @@ module shaoxing_bft #(
   logic [3:0] prog_noise_shift;
   logic [7:0] prog_median_step;
   logic [7:0] prog_mask_multiple;
+  logic prog_mask_spread;
   logic [31:0] prog_requant_shift;
   logic [8*BEAMS-1:0] prog_threshold;
   logic [96*BEAMS-1:0] prog_phase_start;
@@ -67,6 +68,7 @@ module shaoxing_bft #(
   logic [3:0] cfg_noise_shift;
   logic [7:0] cfg_median_step;
   logic [7:0] cfg_mask_multiple;
+  logic cfg_mask_spread;
   logic [31:0] cfg_requant_shift;
   logic [8*BEAMS-1:0] cfg_threshold;
   logic [96*BEAMS-1:0] cfg_phase_start;
@@ -98,6 +100,7 @@ module shaoxing_bft #(
     .prog_noise_shift(prog_noise_shift),
     .prog_median_step(prog_median_step),
     .prog_mask_multiple(prog_mask_multiple),
+    .prog_mask_spread(prog_mask_spread),
     .prog_requant_shift(prog_requant_shift),
     .prog_threshold(prog_threshold),
     .prog_phase_start(prog_phase_start),
@@ -121,6 +124,7 @@ module shaoxing_bft #(
     .prog_noise_shift(prog_noise_shift),
     .prog_median_step(prog_median_step),
     .prog_mask_multiple(prog_mask_multiple),
+    .prog_mask_spread(prog_mask_spread),
     .prog_requant_shift(prog_requant_shift),
     .prog_threshold(prog_threshold),
     .prog_phase_start(prog_phase_start),
@@ -136,6 +140,7 @@ module shaoxing_bft #(
     .cfg_noise_shift(cfg_noise_shift),
     .cfg_median_step(cfg_median_step),
     .cfg_mask_multiple(cfg_mask_multiple),
+    .cfg_mask_spread(cfg_mask_spread),
     .cfg_requant_shift(cfg_requant_shift),
     .cfg_threshold(cfg_threshold),
     .cfg_phase_start(cfg_phase_start),
@@ -306,6 +311,7 @@ module shaoxing_bft #(
     .sample_last(sample_last),
     .median_step(cfg_median_step),
     .mask_multiple(cfg_mask_multiple),
+    .mask_spread(cfg_mask_spread),
     .mask(mask),
     .mask_first(mask_first),
     .mask_last(mask_last)
