diff --git a/rtl/dei_cadence.sv b/rtl/dei_cadence.sv
index 7b81f31..ea6a89b 100644
--- a/rtl/dei_cadence.sv
+++ b/rtl/dei_cadence.sv
@@ -173,7 +173,7 @@ module dei_cadence
     comb_previous7 <= {1'b0, comb_previous6[0]} + {1'b0, comb_previous6[1]};
     comb_next7     <= {1'b0, comb_next6[0]} + {1'b0, comb_next6[1]};
     region7        <= region6;
-    film7          <= cfg.film_enable & (field_mode != MODE_VIDEO) & field_flags[region6];
+    film7          <= cfg.film_enable & ~cfg.film_disable[walk_source] & (field_mode != MODE_VIDEO) & field_flags[region6];
   end
 
   assign film[STAGE_CENTER + 2] = film7;
diff --git a/rtl/dei_pkg.sv b/rtl/dei_pkg.sv
index 6d3c40a..b7de9d1 100644
--- a/rtl/dei_pkg.sv
+++ b/rtl/dei_pkg.sv
@@ -32,7 +32,9 @@ package dei_pkg;
   parameter logic [1:0] MODE_FILM22 = 2'd2;
 
   // CONFIGURATION SET
+  // New fields go ahead of film_enable, so the bits of the others keep their positions.
   typedef struct packed {
+    logic [3:0]  film_disable;                // by source
     logic        film_enable;
     logic [7:0]  texture_threshold;
     logic [5:0]  history_threshold;
diff --git a/rtl/dei_regs.sv b/rtl/dei_regs.sv
index c79f78a..06d25c1 100644
--- a/rtl/dei_regs.sv
+++ b/rtl/dei_regs.sv
@@ -41,10 +41,11 @@ module dei_regs
   localparam logic [9:0] ADDRESS_SOURCE       = 10'h024;
   localparam logic [9:0] ADDRESS_FLAGS        = 10'h028;
 
-  localparam logic [31:0] ID_VALUE = {16'hDE10, 8'd1, 8'(DIRECTIONS)};
+  localparam logic [31:0] ID_VALUE = {16'hDE10, 8'd2, 8'(DIRECTIONS)};
 
   // RESET VALUES OF THE SET
   localparam config_t SET_RESET = '{
+    film_disable:          4'h0,
     film_enable:           1'b1,
     texture_threshold:     8'h10,
     history_threshold:     6'h20,
@@ -158,7 +159,8 @@ module dei_regs
     set_next = set_q;
     unique case (address)
       ADDRESS_CTRL: begin
-        set_next.film_enable = write_data[0];
+        set_next.film_enable  = write_data[0];
+        set_next.film_disable = write_data[7:4];
       end
       ADDRESS_MOTION: begin
         set_next.texture_threshold = write_data[7:0];
@@ -412,7 +414,8 @@ module dei_regs
         register_value = ID_VALUE;
       end
       ADDRESS_CTRL: begin
-        register_value[0] = set_q.film_enable;
+        register_value[0]   = set_q.film_enable;
+        register_value[7:4] = set_q.film_disable;
       end
       ADDRESS_COMMIT: begin
         register_value[0] = pending;
