--- a/rtl/csr.sv
+++ b/rtl/csr.sv
@@ -33,7 +33,7 @@
   input  logic        overlength_inc
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h474E5401;
+  localparam logic [31:0] ID_VALUE = 32'h474E5402;
   localparam logic [10:0] EXPRESS_RESERVE_DEFAULT = 11'd288;
 
   localparam logic [15:0] ADDR_ID = 16'h0000;
--- a/rtl/csr_drop_counter.sv
+++ b/rtl/csr_drop_counter.sv
@@ -1,4 +1,4 @@
-// Frame drop counter, cleared by a register write.
+// Saturating frame drop counter, cleared by a register write.
 module csr_drop_counter (
   input  logic        clk,
   input  logic        rst_n,
@@ -17,13 +17,14 @@
       increment_held <= increment;
   end
 
-  // A clear that meets an increment leaves a count of one, so no drop is lost.
+  // A clear that meets an increment leaves a count of one, so no drop is lost. The count stops at
+  // all ones, so that software never takes a wrap for a clear.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n)
       count <= '0;
     else if (clear)
       count <= {31'b0, increment_held};
-    else if (increment_held)
+    else if (increment_held && count != '1)
       count <= count + 32'd1;
   end
 
