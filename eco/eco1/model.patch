--- a/tb/dei_model.sv
+++ b/tb/dei_model.sv
@@ -45,7 +45,8 @@
   localparam int REG_FLAGS0 = 'h028;
   localparam int STATUS_WORDS = 12;
 
-  localparam bit [31:0] ID_VALUE = {16'hDE10, 8'd1, 8'(DIRECTIONS)};
+  // Version 2 adds the per-source film_disable bits of CTRL (ECO 1).
+  localparam bit [31:0] ID_VALUE = {16'hDE10, 8'd2, 8'(DIRECTIONS)};
 
   localparam int MODE_VIDEO = 0;
   localparam int MODE_FILM32 = 1;
@@ -53,6 +54,7 @@
 
   typedef struct {
     bit film_enable;
+    bit [3:0] film_disable;          // bit s: no film blend for source s
     int texture_threshold;
     int history_threshold;
     int history_decay;
@@ -116,7 +118,7 @@
 
     static function bit [31:0] mask(int addr);
       case (addr)
-        REG_CTRL: return 32'h0000_0001;
+        REG_CTRL: return 32'h0000_00F1;
         REG_MOTION: return 32'h3F3F_3FFF;
         'h008, 'h009, 'h00A, 'h00B: return 32'hFFFF_FFFF;
         'h00C, 'h00D, 'h00E, 'h00F: return 32'h1F1F_1F1F;
@@ -182,6 +184,7 @@
       config_t c;
       bit [31:0] w;
       c.film_enable = word(s, REG_CTRL)[0];
+      c.film_disable = word(s, REG_CTRL)[7:4];
       w = word(s, REG_MOTION);
       c.texture_threshold = int'(w[7:0]);
       c.history_threshold = int'(w[13:8]);
@@ -412,7 +415,7 @@
     endfunction
 
     // Pixel processing of one sample, steps 1 to 8 and 10 to 14.
-    function void luma_sample(config_t c, source_t st, int x, bit first_out, bit region_flag);
+    function void luma_sample(config_t c, source_t st, bit [1:0] src, int x, bit first_out, bit region_flag);
       int lc;
       int t;
       int dt;
@@ -490,7 +493,9 @@
       vma = stat[x] ? vs : vmov;
 
       wv = st.partner ? ybw[x] : yfw[x];
-      film_on = c.film_enable && (st.mode != MODE_VIDEO) && region_flag;
+      // A source whose film_disable bit is set takes the motion-adaptive result, as with
+      // film_enable = 0; its cadence statistics and state run on unchanged.
+      film_on = c.film_enable && !c.film_disable[src] && (st.mode != MODE_VIDEO) && region_flag;
       dc = magnitude(wv - lc);
       alpha[x] = film_on ? smaller(c.film_blend[smaller(dc >> 3, 15)], 16) : 0;
       yout[x] = ((16 - alpha[x]) * vma + alpha[x] * wv + 8) >> 4;
@@ -591,7 +596,7 @@
         for (int x = 0; x < samples; x++) begin
           int g;
           g = region_of(c, x / 2, out_line);
-          luma_sample(c, st, x, first_out, st.flags[g]);
+          luma_sample(c, st, f.src, x, first_out, st.flags[g]);
         end
         for (int x = 0; x < samples; x++) begin
           int left;
