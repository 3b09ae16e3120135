--- a/rtl/csr.sv
+++ b/rtl/csr.sv
@@ -67,6 +67,7 @@
   logic answer_rst_n;
   logic engaged_seen;
   logic done_seen;
+  logic done_accept_seen;
   logic accept;
   logic answer;
   logic retry;
@@ -91,7 +92,16 @@
     .q     (done_seen)
   );
 
-  assign accept = csr_req && !active && !engaged_seen && !done_seen;
+  // Acceptance reads a done synchronizer of its own, which only reg_rst_n clears. A core reset then
+  // reaches the load enable of the held fields only through a reg_clk edge.
+  sync_bit #(.RESET_VALUE(1'b0)) u_done_accept_sync (
+    .clk   (reg_clk),
+    .rst_n (reg_rst_n),
+    .d     (done),
+    .q     (done_accept_seen)
+  );
+
+  assign accept = csr_req && !active && !engaged_seen && !done_accept_seen;
   assign answer = request && done_seen;
 
   // An access whose acknowledge a core reset withdrew is requested again, with the same held fields.
