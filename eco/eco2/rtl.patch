diff -ru a/rtl/dei_cadence.sv b/rtl/dei_cadence.sv
--- a/rtl/dei_cadence.sv
+++ b/rtl/dei_cadence.sv
@@ -459,6 +459,27 @@
     new_state.mixed = (new_state.mode != MODE_VIDEO) & ~&walk_flags;
   end
 
+  // A FIELD WHOSE LINES WERE CUT OR PADDED
+  // Its source was switched or lost its timing within the field, so the source leaves film at
+  // once, whatever lock_threshold holds: the locks clear, since goes to 7, and mode, partner and
+  // mixed take their video values. pb_last and the region flags follow the walk as for any
+  // field. The select is the input unit's own field_cut and field_padded, which hold until the
+  // walk of their field is done. The override follows the next state above, which keeps its
+  // name and value, and comes ahead of the registers' reset gating.
+  source_state_t next_state;
+
+  always_comb begin
+    next_state = new_state;
+    if (field_cut | field_padded) begin
+      next_state.lock32  = 4'd0;
+      next_state.lock22  = 4'd0;
+      next_state.since   = 3'd7;
+      next_state.mode    = MODE_VIDEO;
+      next_state.partner = PARTNER_PREV;
+      next_state.mixed   = 1'b0;
+    end
+  end
+
   for (genvar source = 0; source < 4; source++) begin : gen_source
     logic source_clock;
 
@@ -472,7 +493,7 @@
     source_state_t value;
 
     always_ff @(posedge source_clock) begin
-      value <= rst ? '0 : new_state;
+      value <= rst ? '0 : next_state;
     end
 
     assign state[source] = value;
diff -ru a/rtl/dei_regs.sv b/rtl/dei_regs.sv
--- a/rtl/dei_regs.sv
+++ b/rtl/dei_regs.sv
@@ -41,7 +41,7 @@
   localparam logic [9:0] ADDRESS_SOURCE       = 10'h024;
   localparam logic [9:0] ADDRESS_FLAGS        = 10'h028;
 
-  localparam logic [31:0] ID_VALUE = {16'hDE10, 8'd2, 8'(DIRECTIONS)};
+  localparam logic [31:0] ID_VALUE = {16'hDE10, 8'd3, 8'(DIRECTIONS)};
 
   // RESET VALUES OF THE SET
   localparam config_t SET_RESET = '{
