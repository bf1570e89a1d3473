--- a/rtl/vfe_command.sv
+++ b/rtl/vfe_command.sv
@@ -188,22 +188,24 @@
   // status register
   logic        row_length_flag;
   logic        frame_flag;
+  logic        overflow_flag;
   logic        status_write;
   logic [31:0] status_value;
 
   assign status_write = register_write & (command_address == ADDRESS_STATUS);
 
-  // bit 2 reserved, reads 0
-  assign status_value = {29'd0, 1'b0, frame_flag, row_length_flag};
+  assign status_value = {29'd0, overflow_flag, frame_flag, row_length_flag};
 
   // an event in the cycle of a clear wins
   always_ff @(posedge clk) begin
     if (reset) begin
       row_length_flag <= 1'b0;
       frame_flag <= 1'b0;
+      overflow_flag <= 1'b0;
     end else begin
       row_length_flag <= row_length_error | (row_length_flag & ~(status_write & command_value[0]));
       frame_flag <= frame_error | (frame_flag & ~(status_write & command_value[1]));
+      overflow_flag <= keypoint_dropped | (overflow_flag & ~(status_write & command_value[2]));
     end
   end
 
--- a/rtl/vfe_score_compare.sv
+++ b/rtl/vfe_score_compare.sv
@@ -1,16 +1,23 @@
 (* keep_hierarchy *)
-module vfe_score_compare (
+module vfe_score_compare #(
+  parameter bit OR_EQUAL = 1'b0
+) (
   input  logic [7:0] centre,
   input  logic [7:0] neighbour,
   output logic       greater
 );
 
-  // Kept as its own net because greater-or-equal differs only here
-  // (centre[0] | ~neighbour[0]), so that change stays a single small cone.
+  // Kept as its own net because greater-or-equal differs from greater only
+  // here, so the stepping B change rewires the driver of this net alone.
   (* keep *) logic least_term;
   logic [7:0] chain;
 
-  assign least_term = centre[0] & ~neighbour[0];
+  if (OR_EQUAL) begin : g_or_equal
+    assign least_term = centre[0] | ~neighbour[0];
+  end else begin : g_strict
+    assign least_term = centre[0] & ~neighbour[0];
+  end
+
   assign chain[0] = least_term;
 
   // most significant bit decides first
--- a/rtl/vfe_suppress.sv
+++ b/rtl/vfe_suppress.sv
@@ -131,6 +131,7 @@
   end
 
   // comparisons against the eight neighbours
+  // a tie goes to the earlier position in raster order, so the four later neighbours compare greater-or-equal
   logic greater_north_west;
   logic greater_north;
   logic greater_north_east;
@@ -165,25 +166,33 @@
     .greater   (greater_west)
   );
 
-  vfe_score_compare u_compare_east (
+  vfe_score_compare #(
+    .OR_EQUAL (1'b1)
+  ) u_compare_east (
     .centre    (centre),
     .neighbour (east),
     .greater   (greater_east)
   );
 
-  vfe_score_compare u_compare_south_west (
+  vfe_score_compare #(
+    .OR_EQUAL (1'b1)
+  ) u_compare_south_west (
     .centre    (centre),
     .neighbour (south_west),
     .greater   (greater_south_west)
   );
 
-  vfe_score_compare u_compare_south (
+  vfe_score_compare #(
+    .OR_EQUAL (1'b1)
+  ) u_compare_south (
     .centre    (centre),
     .neighbour (south),
     .greater   (greater_south)
   );
 
-  vfe_score_compare u_compare_south_east (
+  vfe_score_compare #(
+    .OR_EQUAL (1'b1)
+  ) u_compare_south_east (
     .centre    (centre),
     .neighbour (south_east),
     .greater   (greater_south_east)
