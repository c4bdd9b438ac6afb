--- a/rtl/vsc_regs.sv
+++ b/rtl/vsc_regs.sv
@@ -28,7 +28,7 @@
   input  logic [2*PARTITIONS-1:0]   voxel_count
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h5653_4301;
+  localparam logic [31:0] BLOCK_ID = 32'h5653_4302;
 
   localparam int SEL_ID = 0;
   localparam int SEL_CTRL = 1;
@@ -72,6 +72,7 @@
   logic [3:0]       voxel_add;
   logic [5:0]       address_select;
   logic [31:0]      register_value [6];
+  logic             clear_access;
 
   // Register side handshake
   assign reg_ack = ack_q && reg_rst_n;
@@ -213,15 +214,19 @@
     end
   end
 
+  // A write clears a counter. The count of that same cycle is kept, so that
+  // no event is lost or counted twice across the clear.
+  assign clear_access = state == ACCESS && write;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       bricks_in <= 32'd0;
       bricks_done <= 32'd0;
       voxels_out <= 32'd0;
     end else begin
-      bricks_in <= bricks_in + 32'(brick_in);
-      bricks_done <= bricks_done + 32'(done_sum);
-      voxels_out <= voxels_out + 32'(voxel_sum);
+      bricks_in <= (clear_access && select[SEL_BRICKS_IN] ? 32'd0 : bricks_in) + 32'(brick_in);
+      bricks_done <= (clear_access && select[SEL_BRICKS_DONE] ? 32'd0 : bricks_done) + 32'(done_sum);
+      voxels_out <= (clear_access && select[SEL_VOXELS_OUT] ? 32'd0 : voxels_out) + 32'(voxel_sum);
     end
   end
 
