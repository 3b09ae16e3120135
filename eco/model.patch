diff --git a/model/gnateater_model_pkg.sv b/model/gnateater_model_pkg.sv
index 1e42067..5863a2f 100644
--- a/model/gnateater_model_pkg.sv
+++ b/model/gnateater_model_pkg.sv
@@ -29,9 +29,18 @@ package gnateater_model_pkg;
   localparam int REG_QUEUE_LIMIT     = 'h1002;
   localparam int REG_QUEUE_LENGTH    = 'h1003;
 
-  localparam bit [31:0] ID_VALUE     = 32'h474E5401;
+  localparam bit [31:0] ID_VALUE     = 32'h474E5402;
   localparam bit [31:0] IDCODE_VALUE = 32'h10A7E001;
 
+  // DROP COUNTERS
+  // A drop counter stops at all ones and holds there until a write clears it
+  localparam bit [31:0] DROP_COUNT_MAX = 32'hFFFFFFFF;
+
+  function automatic bit [31:0] drop_count(bit [31:0] start, int drops);
+    longint total = longint'(start) + longint'(drops);
+    return total > longint'(DROP_COUNT_MAX) ? DROP_COUNT_MAX : total[31:0];
+  endfunction
+
   // TUSER FIELDS ON EGRESS
   localparam int KIND_EXPRESS      = 0;
   localparam int KIND_START        = 1;
