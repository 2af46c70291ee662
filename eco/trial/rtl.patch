--- a/rtl/wae.v
+++ b/rtl/wae.v
@@ -48,6 +48,7 @@
     wire [15:0]      live_mesh;
     wire [15:0]      live_du;
     wire [15:0]      live_dv;
+    wire             live_cull;
 
     // field and line control
     wire        tile_swap;
@@ -164,6 +165,7 @@
         .live_mesh     (live_mesh),
         .live_du       (live_du),
         .live_dv       (live_dv),
+        .live_cull     (live_cull),
         .tile_swap     (tile_swap),
         .back_complete (back_complete),
         .mesh_cut      (mesh_cut),
@@ -293,6 +295,7 @@
                 .line_start      (line_start),
                 .line_ys         (line_ys),
                 .line_width      (line_width),
+                .cull            (live_cull),
                 .tri_valid       (tri_valid[lane]),
                 .tri_ready       (tri_ready[lane]),
                 .tri_p0          (tri_p0),
--- a/rtl/wae_ctrl.v
+++ b/rtl/wae_ctrl.v
@@ -23,6 +23,7 @@
     output wire [15:0]      live_mesh,
     output wire [15:0]      live_du,
     output wire [15:0]      live_dv,
+    output wire             live_cull,
 
     output wire             tile_swap,
     input  wire             back_complete,
@@ -134,6 +135,7 @@
     reg [15:0] y0;
     reg [15:0] dy;
     reg [9:0]  quads;
+    reg        cull;
 
     // Status
     reg        overrun;
@@ -330,6 +332,7 @@
             y0 <= 16'd0;
             dy <= 16'h0010;
             quads <= 10'd480;
+            cull <= 1'b0;
         end else begin
             mesh <= {stage_data[16*8'h18+8 +: 4], stage_data[16*8'h18 +: 5]};
             du <= stage_data[16*8'h19 +: 16];
@@ -337,12 +340,14 @@
             y0 <= stage_data[16*8'h1B +: 16];
             dy <= stage_data[16*8'h1C +: 16];
             quads <= stage_data[16*8'h1D+2 +: 10];
+            cull <= stage_data[16*8'h1D+15];
         end
     end
 
     assign live_mesh = {4'd0, mesh[8:5], 3'd0, mesh[4:0]};
     assign live_du = du;
     assign live_dv = dv;
+    assign live_cull = cull;
 
     // A width of 0 means 512 quads
     assign line_width = {(quads == 10'd0) ? 10'd512 : quads, 2'b00};
--- a/rtl/wae_lane.v
+++ b/rtl/wae_lane.v
@@ -10,6 +10,7 @@
     input  wire                 line_start,
     input  wire [20:0]          line_ys,
     input  wire [11:0]          line_width,
+    input  wire                 cull,
     input  wire                 tri_valid,
     output wire                 tri_ready,
     input  wire [113:0]         tri_p0,
@@ -971,13 +972,15 @@
         ready_seq <= setup_seq;
     end
 
+    // A back-facing span is dropped at its capture while culling is on. It then
+    // never steps, and the order interlock stops counting it once setup ends.
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n)
             ready_valid <= 1'b0;
         else if (line_start)
             ready_valid <= 1'b0;
         else if (capture)
-            ready_valid <= 1'b1;
+            ready_valid <= ~(cull & back);
         else if (move)
             ready_valid <= 1'b0;
     end
--- a/rtl/wae_ring.v
+++ b/rtl/wae_ring.v
@@ -125,7 +125,7 @@
         for (register = 0; register < 30; register = register + 1) begin : stage
             localparam [15:0] MASK = (register < 24) ? ((register % 2 == 1) ? 16'h00FF : 16'hFFFF)
                                    : (register == 24) ? 16'h0F1F
-                                   : (register == 29) ? 16'h0FFC
+                                   : (register == 29) ? 16'h8FFC
                                    : 16'hFFFF;
             reg [15:0] value;
             wire       stage_clock;
