diff --git a/rtl/vrc_apb_regs.sv b/rtl/vrc_apb_regs.sv
index 0825896..01f944f 100644
--- a/rtl/vrc_apb_regs.sv
+++ b/rtl/vrc_apb_regs.sv
@@ -22,6 +22,7 @@ module vrc_apb_regs #(
   output logic [7:0]  cfg_density_hi,
   output logic [8:0]  cfg_step_limit,
   output logic [23:0] cfg_t_far,
+  output logic        cfg_hit_wins_tie,
   input  logic        tile_in_progress,
   input  logic [15:0] tile_count,
   input  logic [31:0] tile_samples,
@@ -46,6 +47,7 @@ module vrc_apb_regs #(
   localparam logic [9:0] WORD_TILE_LOOKUPS = 10'h00A;
   localparam logic [9:0] WORD_TILE_REPLAYS = 10'h00B;
   localparam logic [9:0] WORD_TILE_CYCLES = 10'h00C;
+  localparam logic [9:0] WORD_MERGE = 10'h00D;
 
   localparam logic [31:0] ID_VALUE = {16'h5643, 8'h01, 4'd4, 4'(NUM_LANES)};
 
@@ -78,6 +80,7 @@ module vrc_apb_regs #(
   logic [7:0]  density_hi;
   logic [8:0]  step_limit;
   logic [23:0] t_far;
+  logic        hit_wins_tie;
   logic        cfg_dirty;
 
   logic [9:0]  word;
@@ -100,7 +103,7 @@ module vrc_apb_regs #(
   logic        cfg_wait;
   logic        cfg_carried;
   logic        cfg_take;
-  logic [48:0] cfg_word;
+  logic [49:0] cfg_word;
 
   logic        status_idle;
   logic        status_start;
@@ -191,6 +194,7 @@ module vrc_apb_regs #(
         snap_select = SNAP_CYCLES;
         decode_error = write_q;
       end
+      WORD_MERGE:        local_rdata = {31'd0, hit_wins_tie};
       default:           decode_error = 1'b1;
     endcase
     if (!aligned) begin
@@ -212,7 +216,7 @@ module vrc_apb_regs #(
   // Clear only through an enabled byte lane
   assign irq_clear = (do_write & strb_q[0] & (word == WORD_IRQ_STATUS)) ? wdata_q[1:0] : 2'b00;
   assign error_clear = (do_write & strb_q[0] & (word == WORD_ERROR)) ? wdata_q[4:0] : 5'b00000;
-  assign cfg_write = do_write & ((word == WORD_DENSITY) | (word == WORD_STEP_LIMIT) | (word == WORD_T_FAR));
+  assign cfg_write = do_write & ((word == WORD_DENSITY) | (word == WORD_STEP_LIMIT) | (word == WORD_T_FAR) | (word == WORD_MERGE));
 
   // The transfer ends in the cycle the master sees pready
   assign complete = pready_q & core_ready;
@@ -263,6 +267,7 @@ module vrc_apb_regs #(
       density_hi <= 8'hFF;
       step_limit <= 9'd0;
       t_far <= 24'hFFFFFF;
+      hit_wins_tie <= 1'b0;
     end else if (do_write) begin
       case (word)
         WORD_CONTROL: begin
@@ -297,6 +302,11 @@ module vrc_apb_regs #(
             t_far[23:16] <= wdata_q[23:16];
           end
         end
+        WORD_MERGE: begin
+          if (strb_q[0]) begin
+            hit_wins_tie <= wdata_q[0];
+          end
+        end
         default: begin
         end
       endcase
@@ -355,14 +365,14 @@ module vrc_apb_regs #(
   end
 
   vrc_cdc_handshake #(
-    .FWD_WIDTH (49),
+    .FWD_WIDTH (50),
     .BWD_WIDTH (1)
   ) u_cfg_handshake (
     .src_clk      (pclk),
     .src_rst_n    (apb_rst_n),
     .src_start    (cfg_start),
     .src_abort    (!core_ready),
-    .src_fwd_data ({t_far, step_limit, density_hi, density_lo}),
+    .src_fwd_data ({hit_wins_tie, t_far, step_limit, density_hi, density_lo}),
     .src_idle     (cfg_idle),
     .src_done     (cfg_done),
     .src_bwd_data (),
@@ -378,6 +388,7 @@ module vrc_apb_regs #(
   assign cfg_density_hi = cfg_word[15:8];
   assign cfg_step_limit = cfg_word[24:16];
   assign cfg_t_far = cfg_word[48:25];
+  assign cfg_hit_wins_tie = cfg_word[49];
 
   always_ff @(posedge clk) begin
     if (!core_rst_n) begin
diff --git a/rtl/vrc_merge.sv b/rtl/vrc_merge.sv
index 96af09f..1ed3c90 100644
--- a/rtl/vrc_merge.sv
+++ b/rtl/vrc_merge.sv
@@ -8,6 +8,7 @@ module vrc_merge (
   output logic [3:0]       arrive_valid,
   output logic [3:0][95:0] arrive_data,
   input  logic             merge_enable,
+  input  logic             hit_wins_tie,
   input  logic [7:0]       written_beats,
   output logic             read_valid,
   output logic [1:0]       read_macro,
@@ -192,12 +193,13 @@ module vrc_merge (
   assign read_macro = s1_entry[1:0];
   assign read_addr = s1_entry[9:2];
 
-  // Nearer wins; on equal t a voxel hit gives way to opaque depth and otherwise the smaller record wins
+  // Nearer wins. On equal t the smaller record wins between two hits, and the opaque depth (record
+  // bit 31 low) keeps the pixel unless hit_wins_tie is set.
   assign s3_new_record = {1'b1, 5'd0, s3_entry[60:35]};
   assign s3_nearer = (s3_entry[34:11] < s3_depth);
   assign s3_tie = (s3_entry[34:11] == s3_depth);
   assign s3_record_less = (s3_new_record < s3_record);
-  assign s3_replace = s3_hit & (s3_nearer | (s3_tie & s3_record[31] & s3_record_less));
+  assign s3_replace = s3_hit & (s3_nearer | (s3_tie & ((s3_record[31] & s3_record_less) | (!s3_record[31] & hit_wins_tie))));
 
   assign write_valid = s4_valid & s4_replace;
   assign write_macro = s4_entry[1:0];
diff --git a/rtl/vrc_tile_ctrl.sv b/rtl/vrc_tile_ctrl.sv
index a6d59e6..72a14a1 100644
--- a/rtl/vrc_tile_ctrl.sv
+++ b/rtl/vrc_tile_ctrl.sv
@@ -7,10 +7,12 @@ module vrc_tile_ctrl (
   input  logic [7:0]       cfg_density_hi,
   input  logic [8:0]       cfg_step_limit,
   input  logic [23:0]      cfg_t_far,
+  input  logic             cfg_hit_wins_tie,
   output logic [7:0]       work_density_lo,
   output logic [7:0]       work_density_hi,
   output logic [8:0]       work_step_limit,
   output logic [23:0]      work_t_far,
+  output logic             work_hit_wins_tie,
   input  logic             bist_hold,
   output logic             port_enable,
   output logic             fill_reopen,
@@ -167,6 +169,7 @@ module vrc_tile_ctrl (
       work_density_hi <= cfg_density_hi;
       work_step_limit <= cfg_step_limit;
       work_t_far <= cfg_t_far;
+      work_hit_wins_tie <= cfg_hit_wins_tie;
     end
   end
 
diff --git a/rtl/vrc_top.sv b/rtl/vrc_top.sv
index 34195ba..2388a2b 100644
--- a/rtl/vrc_top.sv
+++ b/rtl/vrc_top.sv
@@ -58,10 +58,12 @@ module vrc_top (
   logic [7:0]  cfg_density_hi;
   logic [8:0]  cfg_step_limit;
   logic [23:0] cfg_t_far;
+  logic        cfg_hit_wins_tie;
   logic [7:0]  work_density_lo;
   logic [7:0]  work_density_hi;
   logic [8:0]  work_step_limit;
   logic [23:0] work_t_far;
+  logic        work_hit_wins_tie;
   logic        tile_in_progress;
   logic [15:0] tile_count;
   logic [31:0] tile_samples;
@@ -226,6 +228,7 @@ module vrc_top (
     .cfg_density_hi   (cfg_density_hi),
     .cfg_step_limit   (cfg_step_limit),
     .cfg_t_far        (cfg_t_far),
+    .cfg_hit_wins_tie (cfg_hit_wins_tie),
     .tile_in_progress (tile_in_progress),
     .tile_count       (tile_count),
     .tile_samples     (tile_samples),
@@ -246,10 +249,12 @@ module vrc_top (
     .cfg_density_hi    (cfg_density_hi),
     .cfg_step_limit    (cfg_step_limit),
     .cfg_t_far         (cfg_t_far),
+    .cfg_hit_wins_tie  (cfg_hit_wins_tie),
     .work_density_lo   (work_density_lo),
     .work_density_hi   (work_density_hi),
     .work_step_limit   (work_step_limit),
     .work_t_far        (work_t_far),
+    .work_hit_wins_tie (work_hit_wins_tie),
     .bist_hold         (bist_run_core),
     .port_enable       (port_enable),
     .fill_reopen       (fill_reopen),
@@ -359,6 +364,7 @@ module vrc_top (
     .arrive_valid  (arrive_valid),
     .arrive_data   (arrive_data),
     .merge_enable  (merge_enable),
+    .hit_wins_tie  (work_hit_wins_tie),
     .written_beats (written_beats),
     .read_valid    (merge_read_valid),
     .read_macro    (merge_read_macro),
