diff -ruN a/rtl/wds.sv b/rtl/wds.sv
--- a/rtl/wds.sv	2026-12-24 15:15:59.000000000 +0000
+++ b/rtl/wds.sv	2026-12-24 15:23:53.953120491 +0000
@@ -95,19 +95,22 @@
   // Ingress
   // ===========================================================================
 
-  logic                 credit_enable;
-  logic                 beat_valid;
-  logic [BEAT_BITS-1:0] beat_data;
-  logic                 beat_sot;
-  logic                 beat_eot;
-  logic                 beat_last;
-  logic                 beat_ready;
-  logic                 ingress_idle;
+  logic [CONTROL_BITS-1:0] control;
+  logic                    credit_enable;
+  logic                    beat_valid;
+  logic [BEAT_BITS-1:0]    beat_data;
+  logic                    beat_sot;
+  logic                    beat_eot;
+  logic                    beat_last;
+  logic                    beat_int4;
+  logic                    beat_ready;
+  logic                    ingress_idle;
 
   wds_ingress ingress (
     .clk           (core_clk),
     .reset         (core_reset),
     .credit_enable (credit_enable),
+    .int4_enable   (control[1]),
     .dma_valid     (dma_valid),
     .dma_sot       (dma_sot),
     .dma_eot       (dma_eot),
@@ -119,6 +122,7 @@
     .beat_sot      (beat_sot),
     .beat_eot      (beat_eot),
     .beat_last     (beat_last),
+    .beat_int4     (beat_int4),
     .beat_ready    (beat_ready),
     .idle          (ingress_idle)
   );
@@ -138,6 +142,7 @@
   logic [1:0]            slot_complete;
   logic [1:0]            slot_ended;
   logic [1:0]            slot_last;
+  logic [1:0]            slot_int4;
   logic [1:0][5:0]       slot_beats;
   logic                  tile_done;
   logic [ERROR_BITS-1:0] header_error;
@@ -152,6 +157,7 @@
     .beat_sot         (beat_sot),
     .beat_eot         (beat_eot),
     .beat_last        (beat_last),
+    .beat_int4        (beat_int4),
     .beat_ready       (beat_ready),
     .payload_ready    (payload_ready),
     .payload_push     (payload_push),
@@ -164,6 +170,7 @@
     .slot_complete    (slot_complete),
     .slot_ended       (slot_ended),
     .slot_last        (slot_last),
+    .slot_int4        (slot_int4),
     .slot_beats       (slot_beats),
     .tile_done        (tile_done),
     .err_event        (header_error),
@@ -174,7 +181,6 @@
   // Aligner
   // ===========================================================================
 
-  logic [CONTROL_BITS-1:0]       control;
   logic [HALVES-1:0]             half_released;
   logic [5*BEAT_BITS-1:0]        ring_data;
   logic [127:0]                  issue_palette;
@@ -185,6 +191,7 @@
   logic [LANES-1:0][5:0]         issue_block;
   logic [LANES-1:0][3:0]         issue_slot;
   logic [LANES-1:0]              issue_half;
+  logic [LANES-1:0]              issue_int4;
   logic [LANES-1:0]              issue_bad;
   logic [LANES-1:0]              issue_zero;
   logic [LANES-1:0]              issue_half_end;
@@ -212,6 +219,7 @@
     .slot_complete    (slot_complete),
     .slot_ended       (slot_ended),
     .slot_last        (slot_last),
+    .slot_int4        (slot_int4),
     .slot_beats       (slot_beats),
     .tile_done        (tile_done),
     .ring_data        (ring_data),
@@ -223,6 +231,7 @@
     .issue_block      (issue_block),
     .issue_slot       (issue_slot),
     .issue_half       (issue_half),
+    .issue_int4       (issue_int4),
     .issue_bad        (issue_bad),
     .issue_zero       (issue_zero),
     .issue_half_end   (issue_half_end),
@@ -256,6 +265,7 @@
     logic [5:0]      extract_block;
     logic [3:0]      extract_slot;
     logic            extract_half;
+    logic            extract_int4;
     logic            extract_bad;
     logic            extract_zero;
     logic            extract_half_end;
@@ -275,6 +285,7 @@
       .issue_block      (issue_block[c]),
       .issue_slot       (issue_slot[c]),
       .issue_half       (issue_half[c]),
+      .issue_int4       (issue_int4[c]),
       .issue_bad        (issue_bad[c]),
       .issue_zero       (issue_zero[c]),
       .issue_half_end   (issue_half_end[c]),
@@ -286,6 +297,7 @@
       .extract_block    (extract_block),
       .extract_slot     (extract_slot),
       .extract_half     (extract_half),
+      .extract_int4     (extract_int4),
       .extract_bad      (extract_bad),
       .extract_zero     (extract_zero),
       .extract_half_end (extract_half_end),
@@ -307,6 +319,7 @@
       .extract_block    (extract_block),
       .extract_slot     (extract_slot),
       .extract_half     (extract_half),
+      .extract_int4     (extract_int4),
       .extract_bad      (extract_bad),
       .extract_zero     (extract_zero),
       .extract_half_end (extract_half_end),
diff -ruN a/rtl/wds_aligner.sv b/rtl/wds_aligner.sv
--- a/rtl/wds_aligner.sv	2026-12-24 15:15:59.000000000 +0000
+++ b/rtl/wds_aligner.sv	2026-12-24 15:22:54.056427660 +0000
@@ -24,6 +24,7 @@
   input  logic [1:0]             slot_complete,
   input  logic [1:0]             slot_ended,
   input  logic [1:0]             slot_last,
+  input  logic [1:0]             slot_int4,
   input  logic [1:0][5:0]        slot_beats,
   output logic                   tile_done,
 
@@ -36,6 +37,7 @@
   output logic [LANES-1:0][5:0]  issue_block,
   output logic [LANES-1:0][3:0]  issue_slot,
   output logic [LANES-1:0]       issue_half,
+  output logic [LANES-1:0]       issue_int4,
   output logic [LANES-1:0]       issue_bad,
   output logic [LANES-1:0]       issue_zero,
   output logic [LANES-1:0]       issue_half_end,
@@ -757,15 +759,21 @@
 
   logic [LANES-1:0] reserved;
   logic [LANES-1:0] mismatch;
+  logic             tile_int4;
 
+  assign tile_int4 = slot_int4[current_slot];
+
+  // Code 4 is INT4 only in a tile sampled with int4_enable set
   for (genvar j = 0; j < LANES; j++) begin : g_check
     logic [2:0] mode;
     logic [6:0] length;
+    logic       int4_block;
 
     assign mode        = descriptor[j][2:0];
     assign length      = descriptor[j][9:3];
-    assign reserved[j] = mode[2];
-    assign mismatch[j] = ((mode == 3'd0) & (length != 7'd127)) | ((mode == 3'd3) & (length != 7'd63));
+    assign int4_block  = tile_int4 & (mode == 3'd4);
+    assign reserved[j] = mode[2] & ~int4_block;
+    assign mismatch[j] = ((mode == 3'd0) & (length != 7'd127)) | ((mode == 3'd3) & (length != 7'd63)) | (int4_block & (length != 7'd73));
   end
 
   // Lane (b + j) mod LANES takes position j; lane_select marks the lane of
@@ -804,6 +812,7 @@
       issue_block[c]    <= routed_block[c];
       issue_slot[c]     <= tile_number;
       issue_half[c]     <= half;
+      issue_int4[c]     <= tile_int4;
       issue_bad[c]      <= ~zero_mode & routed_bad[c];
       issue_zero[c]     <= zero_mode;
       issue_tile_end[c] <= routed_last[c];
diff -ruN a/rtl/wds_extract.sv b/rtl/wds_extract.sv
--- a/rtl/wds_extract.sv	2026-12-24 15:15:59.000000000 +0000
+++ b/rtl/wds_extract.sv	2026-12-24 15:22:54.057091699 +0000
@@ -15,6 +15,7 @@
   input  logic [5:0]    issue_block,
   input  logic [3:0]    issue_slot,
   input  logic          issue_half,
+  input  logic          issue_int4,
   input  logic          issue_bad,
   input  logic          issue_zero,
   input  logic          issue_half_end,
@@ -27,6 +28,7 @@
   output logic [5:0]    extract_block,
   output logic [3:0]    extract_slot,
   output logic          extract_half,
+  output logic          extract_int4,
   output logic          extract_bad,
   output logic          extract_zero,
   output logic          extract_half_end,
@@ -93,6 +95,7 @@
   logic [5:0]   coarse_block;
   logic [3:0]   coarse_slot;
   logic         coarse_half;
+  logic         coarse_int4;
   logic         coarse_bad;
   logic         coarse_zero;
   logic         coarse_half_end;
@@ -121,6 +124,7 @@
     coarse_block    <= issue_block;
     coarse_slot     <= issue_slot;
     coarse_half     <= issue_half;
+    coarse_int4     <= issue_int4;
     coarse_bad      <= issue_bad;
     coarse_zero     <= issue_zero;
     coarse_half_end <= issue_half_end;
@@ -180,6 +184,7 @@
     extract_block    <= coarse_block;
     extract_slot     <= coarse_slot;
     extract_half     <= coarse_half;
+    extract_int4     <= coarse_int4;
     extract_bad      <= coarse_bad;
     extract_zero     <= coarse_zero;
     extract_half_end <= coarse_half_end;
diff -ruN a/rtl/wds_header.sv b/rtl/wds_header.sv
--- a/rtl/wds_header.sv	2026-12-24 15:15:59.000000000 +0000
+++ b/rtl/wds_header.sv	2026-12-24 15:22:34.153861668 +0000
@@ -12,6 +12,7 @@
   input  logic            beat_sot,
   input  logic            beat_eot,
   input  logic            beat_last,
+  input  logic            beat_int4,
   output logic            beat_ready,
 
   input  logic            payload_ready,
@@ -26,6 +27,7 @@
   output logic [1:0]      slot_complete,
   output logic [1:0]      slot_ended,
   output logic [1:0]      slot_last,
+  output logic [1:0]      slot_int4,
   output logic [1:0][5:0] slot_beats,
   input  logic            tile_done,
 
@@ -221,6 +223,7 @@
       slot_complete <= '0;
       slot_ended    <= '0;
       slot_last     <= '0;
+      slot_int4     <= '0;
       slot_beats    <= '0;
     end else begin
       for (int s = 0; s < 2; s++) begin
@@ -235,6 +238,7 @@
           slot_complete[s] <= beat_eot;
           slot_ended[s]    <= beat_eot;
           slot_last[s]     <= beat_eot & beat_last;
+          slot_int4[s]     <= beat_int4;
           slot_beats[s]    <= '0;
         end
 
diff -ruN a/rtl/wds_ingress.sv b/rtl/wds_ingress.sv
--- a/rtl/wds_ingress.sv	2026-12-24 15:15:59.000000000 +0000
+++ b/rtl/wds_ingress.sv	2026-12-24 15:22:34.153416357 +0000
@@ -8,6 +8,7 @@
   input  logic                 clk,
   input  logic                 reset,
   input  logic                 credit_enable,
+  input  logic                 int4_enable,
 
   input  logic                 dma_valid,
   input  logic                 dma_sot,
@@ -21,13 +22,14 @@
   output logic                 beat_sot,
   output logic                 beat_eot,
   output logic                 beat_last,
+  output logic                 beat_int4,
   input  logic                 beat_ready,
 
   output logic                 idle
 );
 
-  // Markers are kept as {last, eot, sot}
-  localparam int MARKER_BITS = 3;
+  // Markers are kept as {int4, last, eot, sot}
+  localparam int MARKER_BITS = 4;
 
   // ===========================================================================
   // Port register
@@ -45,8 +47,10 @@
     end
   end
 
+  // The core's int4_enable is sampled with every beat. The header parser
+  // keeps the sample of the beat that starts a tile, for the whole tile.
   always_ff @(posedge clk) begin
-    port_marker <= {dma_last, dma_eot, dma_sot};
+    port_marker <= {int4_enable, dma_last, dma_eot, dma_sot};
     port_data   <= dma_data;
   end
 
@@ -173,6 +177,7 @@
   assign beat_sot  = beat_marker[0];
   assign beat_eot  = beat_marker[1];
   assign beat_last = beat_marker[2];
+  assign beat_int4 = beat_marker[3];
 
   // ===========================================================================
   // Credits
diff -ruN a/rtl/wds_lane.sv b/rtl/wds_lane.sv
--- a/rtl/wds_lane.sv	2026-12-24 15:15:59.000000000 +0000
+++ b/rtl/wds_lane.sv	2026-12-24 15:39:10.866416384 +0000
@@ -1,5 +1,5 @@
 // =============================================================================
-// wds_lane.sv  Block expansion and palette lookup for one lane
+// wds_lane.sv  Block expansion, palette lookup and INT4 for one lane
 // =============================================================================
 
 module wds_lane #(
@@ -17,6 +17,7 @@
   input  logic [5:0]   extract_block,
   input  logic [3:0]   extract_slot,
   input  logic         extract_half,
+  input  logic         extract_int4,
   input  logic         extract_bad,
   input  logic         extract_zero,
   input  logic         extract_half_end,
@@ -171,6 +172,7 @@
   logic [MAX_PAIRS-1:0] select_active;
   logic                 select_run;
   logic                 select_palette;
+  logic                 select_int4;
   logic [5:0]           select_block;
   logic [3:0]           select_slot;
   logic                 select_half;
@@ -212,6 +214,7 @@
     select_active   <= pair_active;
     select_run      <= extract_mode == 3'd1;
     select_palette  <= extract_mode == 3'd3;
+    select_int4     <= extract_int4 & (extract_mode == 3'd4);
     select_block    <= extract_block;
     select_slot     <= extract_slot;
     select_half     <= extract_half;
@@ -249,6 +252,18 @@
     end
   end
 
+  // INT4 difference code - zero_point, saturated at 127. It is at least -127,
+  // and any larger one saturates after the shift as well, so that 8 bits
+  // carry it to the INT4 stage.
+  function automatic logic [7:0] int4_difference(input logic [3:0] code, input logic [7:0] zero_point);
+    logic [8:0] difference;
+    difference      = {5'b00000, code} - {zero_point[7], zero_point};
+    int4_difference = difference[7:0];
+    if (~difference[8] & difference[7]) begin
+      int4_difference = 8'h7F;
+    end
+  endfunction
+
   // Pair p lands on weight reach[p] - 1, and never below weight p
   logic [127:0] expanded;
 
@@ -256,6 +271,7 @@
     logic [7:0] run_field;
     logic [7:0] byte_field;
     logic [7:0] lookup;
+    logic [7:0] int4_field;
 
     always_comb begin
       run_field = '0;
@@ -275,7 +291,8 @@
       end
     end
 
-    assign lookup = palette_copy[8*select_bits[4*w +: 4] +: 8];
+    assign lookup     = palette_copy[8*select_bits[4*w +: 4] +: 8];
+    assign int4_field = int4_difference(select_bits[10+4*w +: 4], select_bits[7:0]);
 
     always_comb begin
       expanded[8*w +: 8] = byte_field;
@@ -283,11 +300,81 @@
         expanded[8*w +: 8] = lookup;
       end else if (select_run) begin
         expanded[8*w +: 8] = run_field;
+      end else if (select_int4) begin
+        expanded[8*w +: 8] = int4_field;
       end
     end
   end
 
   // ===========================================================================
+  // Expansion register
+  // ===========================================================================
+
+  logic         expand_valid;
+  logic         expand_clk;
+  logic [127:0] expand_data;
+  logic         expand_int4;
+  logic [1:0]   expand_exponent;
+  logic [5:0]   expand_block;
+  logic [3:0]   expand_slot;
+  logic         expand_half;
+  logic         expand_bad;
+  logic         expand_zero;
+  logic         expand_half_end;
+  logic         expand_tile_end;
+
+  wds_clock_gate u_expand_gate (
+    .clk         (clk),
+    .enable      (select_valid | reset),
+    .test_enable (test_mode),
+    .gated_clk   (expand_clk)
+  );
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      expand_valid <= 1'b0;
+    end else begin
+      expand_valid <= select_valid;
+    end
+  end
+
+  always_ff @(posedge expand_clk) begin
+    expand_data     <= expanded;
+    expand_int4     <= select_int4;
+    expand_exponent <= select_bits[9:8];
+    expand_block    <= select_block;
+    expand_slot     <= select_slot;
+    expand_half     <= select_half;
+    expand_bad      <= select_bad | (~select_zero & run_overflow);
+    expand_zero     <= select_zero;
+    expand_half_end <= select_half_end;
+    expand_tile_end <= select_tile_end;
+  end
+
+  // ===========================================================================
+  // INT4 stage
+  // ===========================================================================
+
+  // Shift by the exponent, saturated to INT8 where bits 10:7 of the shifted
+  // difference are not all equal.
+  function automatic logic [7:0] int4_weight(input logic [7:0] difference, input logic [1:0] exponent);
+    logic [10:0] scaled;
+    scaled      = {{3{difference[7]}}, difference} << exponent;
+    int4_weight = scaled[7:0];
+    if (~scaled[10] & (scaled[9:7] != 3'b000)) begin
+      int4_weight = 8'h7F;
+    end else if (scaled[10] & (scaled[9:7] != 3'b111)) begin
+      int4_weight = 8'h80;
+    end
+  endfunction
+
+  logic [127:0] int4_data;
+
+  for (genvar w = 0; w < 16; w++) begin : g_int4
+    assign int4_data[8*w +: 8] = int4_weight(expand_data[8*w +: 8], expand_exponent);
+  end
+
+  // ===========================================================================
   // Output register
   // ===========================================================================
 
@@ -295,7 +382,7 @@
 
   wds_clock_gate u_output_gate (
     .clk         (clk),
-    .enable      (select_valid | reset),
+    .enable      (expand_valid | reset),
     .test_enable (test_mode),
     .gated_clk   (output_clk)
   );
@@ -304,21 +391,21 @@
     if (reset) begin
       lane_valid <= 1'b0;
     end else begin
-      lane_valid <= select_valid;
+      lane_valid <= expand_valid;
     end
   end
 
   always_ff @(posedge output_clk) begin
-    lane_data     <= expanded;
-    lane_block    <= select_block;
-    lane_slot     <= select_slot;
-    lane_half     <= select_half;
-    lane_bad      <= select_bad | (~select_zero & run_overflow);
-    lane_zero     <= select_zero;
-    lane_half_end <= select_half_end;
-    lane_tile_end <= select_tile_end;
+    lane_data     <= expand_int4 ? int4_data : expand_data;
+    lane_block    <= expand_block;
+    lane_slot     <= expand_slot;
+    lane_half     <= expand_half;
+    lane_bad      <= expand_bad;
+    lane_zero     <= expand_zero;
+    lane_half_end <= expand_half_end;
+    lane_tile_end <= expand_tile_end;
   end
 
-  assign idle = ~select_valid & ~lane_valid;
+  assign idle = ~select_valid & ~expand_valid & ~lane_valid;
 
 endmodule
diff -ruN a/rtl/wds_pkg.sv b/rtl/wds_pkg.sv
--- a/rtl/wds_pkg.sv	2026-12-24 15:15:59.000000000 +0000
+++ b/rtl/wds_pkg.sv	2026-12-24 15:21:55.862436733 +0000
@@ -32,7 +32,7 @@
 
   localparam int CTRL_ADDR_BITS  = 12;
   localparam int CTRL_DATA_BITS  = 32;
-  localparam int CONTROL_BITS    = 1;
+  localparam int CONTROL_BITS    = 2;
   localparam int ERROR_BITS      = 7;
   localparam int TILE_COUNT_BITS = 32;
   localparam int SCAN_CHAINS     = 16;
@@ -43,7 +43,7 @@
   localparam logic [CTRL_ADDR_BITS-1:0] ADDR_ERROR  = 12'h00C;
   localparam logic [CTRL_ADDR_BITS-1:0] ADDR_TILES  = 12'h010;
 
-  localparam logic [CTRL_DATA_BITS-1:0] ID_VALUE    = 32'h5744_5300;
-  localparam logic [CONTROL_BITS-1:0]   CTRL_RESET  = 1'b1;
+  localparam logic [CTRL_DATA_BITS-1:0] ID_VALUE    = 32'h5744_5301;
+  localparam logic [CONTROL_BITS-1:0]   CTRL_RESET  = 2'b01;
 
 endpackage
