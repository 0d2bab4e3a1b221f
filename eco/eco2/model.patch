--- a/tb/dei_model.sv
+++ b/tb/dei_model.sv
@@ -45,8 +45,9 @@
   localparam int REG_FLAGS0 = 'h028;
   localparam int STATUS_WORDS = 12;
 
-  // Version 2 adds the per-source film_disable bits of CTRL (ECO 1).
-  localparam bit [31:0] ID_VALUE = {16'hDE10, 8'd2, 8'(DIRECTIONS)};
+  // Version 2 adds the per-source film_disable bits of CTRL (ECO 1), version 3 takes a source
+  // out of film at a cut or padded field (ECO 2).
+  localparam bit [31:0] ID_VALUE = {16'hDE10, 8'd3, 8'(DIRECTIONS)};
 
   localparam int MODE_VIDEO = 0;
   localparam int MODE_FILM32 = 1;
@@ -689,7 +690,14 @@
       s.lock22 = (distinct && pb != s.pb_last) ? smaller(s.lock22 + 1, 15) : 0;
       s.pb_last = pb;
 
-      if (s.lock32 >= c.lock_threshold) s.mode = MODE_FILM32;
+      // A cut or padded field takes its source out of film at once, even with lock_threshold
+      // at 0, and the source then locks again from scratch.
+      if (r.cut || r.padded) begin
+        s.lock32 = 0;
+        s.lock22 = 0;
+        s.since = 7;
+        s.mode = MODE_VIDEO;
+      end else if (s.lock32 >= c.lock_threshold) s.mode = MODE_FILM32;
       else if (s.lock22 >= c.lock_threshold) s.mode = MODE_FILM22;
       else s.mode = MODE_VIDEO;
 
