--- a/tb/dei_pictures.sv
+++ b/tb/dei_pictures.sv
@@ -251,6 +251,30 @@
       return f;
     endfunction
 
+    // A field whose four fields come from their own scenes and field numbers, in the order
+    // F(n+1), F(n), F(n-1) and F(n-2), as the DMA reads them around a switch of the source.
+    // Framing and input histories follow F(n).
+    static function dei_field make_field_mixed(scene_t s [4], int n [4], bit [1:0] src, int id);
+      dei_field f;
+      bit bottom;
+      bottom = field_bottom(s[1], n[1]);
+      f = new(id, bottom, src);
+      for (int j = 0; j < dma_lines(s[1], n[1]); j++) begin
+        beat_t line [$];
+        int missing_y;
+        missing_y = frame_line(s[0], n[0], dma_field_line(bottom, s[1].lines, j, 1));
+        for (int p = 0; p < s[1].pairs; p++)
+          line.push_back({history(s[1], n[1], missing_y, 2*p + 1), history(s[1], n[1], missing_y, 2*p),
+                          field_pair(s[3], n[3], dma_field_line(bottom, s[1].lines, j, -2), p),
+                          field_pair(s[2], n[2], dma_field_line(bottom, s[1].lines, j, -1), p),
+                          field_pair(s[1], n[1], dma_field_line(bottom, s[1].lines, j, 0), p),
+                          field_pair(s[0], n[0], dma_field_line(bottom, s[1].lines, j, 1), p)});
+        f.add_line(line);
+      end
+      f.label = $sformatf("src%0d field %0d", src, n[1]);
+      return f;
+    endfunction
+
     // A field whose DMA lines have the given lengths.
     static function dei_field make_field_lengths(scene_t s, int n, bit [1:0] src, int id, int length [$]);
       dei_field f;
--- a/tb/dei_tb.sv
+++ b/tb/dei_tb.sv
@@ -125,6 +125,11 @@
     return low + int'(rand32() % (high - low + 1));
   endfunction
 
+  function automatic void reseed(int value);
+    random_state = 64'h9E37_79B9_7F4A_7C15 ^ {32'(value), 32'(value * 7919)};
+    void'(rand32());
+  endfunction
+
   // FAILURES
   int errors = 0;
 
@@ -2268,11 +2273,11 @@
     status_check("after the overlapping resets");
   endtask
 
-  // MULTIVIEW: FILM DETECTION TURNED OFF PER SOURCE (ECO 1, ID version 2)
+  // MULTIVIEW: FILM DETECTION TURNED OFF PER SOURCE (ECO 1)
   // Four 3:2 film sources, each with its own scene and cadence phase, their fields
   // interleaved. CTRL[4 + s] (film_disable) makes every pair of source s the motion-adaptive
   // result, as film_enable = 0 does, while its cadence state runs on.
-  localparam bit [31:0] ID_VERSION2 = {16'hDE10, 8'd2, 8'(DIRECTIONS)};  // DE100207 at 7 directions
+  localparam bit [31:0] ID_VERSION3 = {16'hDE10, 8'd3, 8'(DIRECTIONS)};  // DE100307 at 7 directions
   localparam bit [31:0] CTRL_FILM = 32'h0000_0001;
 
   scene_t mv_scene [4];
@@ -2499,7 +2504,7 @@
 
     // ID and CTRL after power-up, and CTRL's writable bits
     reg_read(REG_ID, value);
-    if (value !== ID_VERSION2) fail($sformatf("ID reads %08h, expected %08h", value, ID_VERSION2));
+    if (value !== ID_VERSION3) fail($sformatf("ID reads %08h, expected %08h", value, ID_VERSION3));
     reg_read(REG_CTRL, value);
     if (value !== 32'h0000_0001) fail($sformatf("CTRL reads %08h after power-up, expected 00000001", value));
     reg_write(REG_CTRL, 32'hFFFF_FFFF);
@@ -2669,7 +2674,7 @@
       reg_read(REG_CTRL, value);
       if (value !== 32'h0000_0001) fail($sformatf("CTRL reads %08h after a cfg_clk reset, expected 00000001", value));
       reg_read(REG_ID, value);
-      if (value !== ID_VERSION2) fail($sformatf("ID reads %08h after a cfg_clk reset", value));
+      if (value !== ID_VERSION3) fail($sformatf("ID reads %08h after a cfg_clk reset", value));
       reg_read(REG_COMMIT, value);
       if (value !== 32'h0) fail($sformatf("COMMIT reads %08h after a cfg_clk reset", value));
       multiview_round(2, start);
@@ -2716,13 +2721,434 @@
     status_check("multiview end");
   endtask
 
+  // CUT AND PADDED FIELDS TAKE THEIR SOURCE OUT OF FILM (ECO 2)
+  localparam bit [15:0] SOURCE_LEFT = 16'h0070;  // SOURCEn[15:0]: video, since 7, no locks
+
+  int field_time [int];              // field number in its source's sequence, by field id
+
+  // Next field of source s with one DMA line cut or padded, -1 for the last
+  function automatic dei_field field_broken(int s, bit cut, int line);
+    int length [$];
+    dei_field f;
+    for (int j = 0; j < dei_picture::dma_lines(mv_scene[s], mv_n[s]); j++) length.push_back(mv_scene[s].pairs);
+    if (line < 0) line = length.size() - 1;
+    length[line] += cut ? 5 : -7;
+    f = field_lengths(mv_scene[s], mv_n[s], s, length);
+    f.label = {f.label, cut ? " cut" : " padded"};
+    mv_n[s]++;
+    return f;
+  endfunction
+
+  function automatic dei_field field_next(int s);
+    mv_n[s]++;
+    return field_of(mv_scene[s], mv_n[s] - 1, s);
+  endfunction
+
+  // SOURCEn after a break, or still in film
+  task automatic source_read(int s, bit left, string where);
+    bit [31:0] value;
+    #(100.0);
+    reg_read(REG_SOURCE0 + s, value);
+    if (left && value[15:0] !== SOURCE_LEFT)
+      fail($sformatf("%s: SOURCE%0d reads %08h, expected video, since 7 and no locks", where, s, value));
+    if (!left && value[1:0] == 2'(MODE_VIDEO))
+      fail($sformatf("%s: SOURCE%0d reads %08h, the source has left film", where, s, value));
+  endtask
+
+  // The motion-adaptive result does not depend on the cadence state, so it tells a woven
+  // field from the output alone.
+  function automatic bit woven(field_record r, string where);
+    dei_result ma;
+    if (!r.done) begin
+      fail($sformatf("%s: %s was not output whole", where, r.f.label));
+      return 0;
+    end
+    ma = result_from(with_ctrl(mv_base, 32'h0), r.f, r.state_in);
+    if (r.got.size() != ma.pair.size()) fail($sformatf("%s: %s gave %0d pairs, expected %0d", where, r.f.label, r.got.size(), ma.pair.size()));
+    return pairs_apart(r.got, ma) != 0;
+  endfunction
+
+  // Recorded fields in output order. A source is never woven in the field after its break
+  // nor before `needed` regular fields, and must weave again later; with exact set, from
+  // then on. Sources that never broke weave throughout.
+  function automatic void judge_woven(int needed, bit exact, string where);
+    int regular [4] = '{1000, 1000, 1000, 1000};
+    int video [4] = '{0, 0, 0, 0};
+    int film [4] = '{0, 0, 0, 0};
+    bit back [4] = '{1, 1, 1, 1};
+    foreach (records[i]) begin
+      field_record r;
+      int s;
+      bit early;
+      bit got;
+      r = records[i];
+      s = r.f.src;
+      early = regular[s] == 0 || regular[s] < needed;
+      got = woven(r, where);
+      if (got && early)
+        fail($sformatf("%s: %s is woven after %0d regular fields since the break", where, r.f.label, regular[s]));
+      if (!got && !early && (exact || regular[s] == 1000))
+        fail($sformatf("%s: %s is not woven after %0d regular fields since the break", where, r.f.label, regular[s]));
+      if (got) begin
+        film[s]++;
+        back[s] = 1;
+      end else begin
+        video[s]++;
+      end
+      if (r.f.cut || r.f.padded) begin
+        regular[s] = 0;
+        back[s] = 0;
+      end else if (regular[s] < 1000) begin
+        regular[s]++;
+      end
+    end
+    for (int s = 0; s < 4; s++) if (!back[s]) fail($sformatf("%s: source %0d is not woven again after its break", where, s));
+    note($sformatf("%s: woven fields %0d %0d %0d %0d, motion-adaptive %0d %0d %0d %0d", where,
+                   film[0], film[1], film[2], film[3], video[0], video[1], video[2], video[3]));
+    records.delete();
+  endfunction
+
+  // Rounds until every source is in film over every region
+  task automatic film_rounds(int limit, string where);
+    int start [4] = '{0, 0, 0, 0};
+    for (int round = 0; round < limit; round++) begin
+      bit locked;
+      locked = 1;
+      for (int s = 0; s < 4; s++)
+        if (model.state[s].mode == MODE_VIDEO || model.state[s].flags != 32'hFFFF_FFFF) locked = 0;
+      if (locked) return;
+      multiview_round(0, start);
+      wait_idle(10);
+    end
+    fail($sformatf("%s: the sources are not all in film over every region after %0d rounds", where, limit));
+  endtask
+
+  // LEAVE
+  task automatic test_leave(int d);
+    int start [4] = '{0, 0, 0, 0};
+    int broken [2];
+    broken[0] = d;
+    broken[1] = (d + 2) % 4;
+    records.delete();
+    record_on = 1;
+    for (int s = 0; s < 4; s++) begin
+      if (s == broken[0]) send(field_broken(s, 0, -1));
+      else if (s == broken[1]) send(field_broken(s, 1, 1 + s % 3));
+      else send(field_next(s));
+    end
+    wait_idle(10);
+    for (int s = 0; s < 4; s++) source_read(s, s == broken[0] || s == broken[1], "after the broken fields");
+    status_check("after the broken fields");
+    for (int round = 0; round < 18; round++) multiview_round(round, start);
+    wait_idle(10);
+    record_on = 0;
+    judge_woven(2, 0, "leave");
+  endtask
+
+  // HANDOVER
+  // 2:2 sources, which lock again after exactly lock_threshold regular fields. The field
+  // behind each break belongs to another source and is offered 0 to 42 cycles after it, so
+  // its first transfer meets the walk at every step.
+  task automatic test_handover(int d);
+    int start [4] = '{0, 0, 0, 0};
+    dma_gap_mode = 4;
+    scl_mode = 1;
+    scl_ready_percent = 80;
+    records.delete();
+    record_on = 1;
+    for (int round = 0; round < 8; round++) begin
+      dei_field f;
+      int x;
+      string where;
+      x = (d + round) % 4;
+      where = $sformatf("handover %0d", round);
+      f = field_broken(x, round < 4, 1 + round % 3);
+      foreach (f.beat[i]) f.gap.push_back(0);
+      f.gap[f.beat.size() - 1] = 6 * round;
+      send(f);
+      for (int k = 1; k < 4; k++) send(field_next((x + k) % 4));
+      wait_idle(10);
+      source_read(x, 1, where);
+      source_read((x + 1) % 4, 0, where);
+      status_check(where);
+    end
+    dma_gap_mode = 0;
+    scl_mode = 0;
+    for (int round = 0; round < 3; round++) multiview_round(round, start);
+    wait_idle(10);
+    record_on = 0;
+    judge_woven(2, 1, "handover");
+  endtask
+
+  // LOCK_THRESHOLD 0
+  // Every regular walk gives film32. The video windows keep some region flags clear, so
+  // sources 2 and 3 read mixed before their break.
+  task automatic test_threshold0(int d);
+    int start [4] = '{0, 0, 0, 0};
+    records.delete();
+    record_on = 1;
+    for (int round = 0; round < 6; round++) begin
+      string where;
+      where = $sformatf("lock_threshold 0, round %0d", round);
+      if (round < 4) begin
+        bit [31:0] value;
+        int x;
+        x = (d + round) % 4;
+        reg_read(REG_SOURCE0 + x, value);
+        if (value[1:0] != 2'(MODE_FILM32) || (mv_scene[x].window && !value[3]))
+          fail($sformatf("%s: SOURCE%0d reads %08h before its padded field", where, x, value));
+        for (int s = 0; s < 4; s++) send((s == x) ? field_broken(s, round == 3, (round == 1) ? -1 : 1 + round) : field_next(s));
+        wait_idle(10);
+        source_read(x, 1, where);
+      end else begin
+        multiview_round(round, start);
+        wait_idle(10);
+      end
+      status_check(where);
+    end
+    record_on = 0;
+    judge_woven(0, 1, "lock_threshold 0");
+  endtask
+
+  // SWITCH OF A SOURCE AT A FIELD BOUNDARY
+  // Field n of a switched source shows the new scene from switch_at on, with lines of the same
+  // length. The field before the switch already reads the new scene as F(n+1), and the two
+  // after it still read the old one as F(n-1) or F(n-2).
+  scene_t switch_scene [4];
+  int switch_at [4] = '{32'h7FFF_FFFF, 32'h7FFF_FFFF, 32'h7FFF_FFFF, 32'h7FFF_FFFF};
+
+  function automatic scene_t scene_at(int s, int n);
+    return (n >= switch_at[s]) ? switch_scene[s] : mv_scene[s];
+  endfunction
+
+  // The new scene's pictures are numbered apart from the old one's
+  function automatic int picture_at(int s, int n);
+    return dei_picture::picture_of(scene_at(s, n), n) + ((n >= switch_at[s]) ? 1000 : 0);
+  endfunction
+
+  function automatic dei_field field_at(int s);
+    scene_t scene [4];
+    int number [4];
+    dei_field f;
+    for (int k = 0; k < 4; k++) begin
+      number[k] = mv_n[s] + 1 - k;
+      scene[k] = scene_at(s, number[k]);
+    end
+    field_count++;
+    f = dei_picture::make_field_mixed(scene, number, 2'(s), field_count);
+    if (mv_n[s] == switch_at[s] - 1) f.label = {f.label, " before the switch"};
+    if (mv_n[s] >= switch_at[s]) f.label = {f.label, " after the switch"};
+    field_time[f.id] = mv_n[s];
+    mv_n[s]++;
+    return f;
+  endfunction
+
+  task automatic switch_round();
+    for (int s = 0; s < 4; s++) send(field_at(s));
+    wait_idle(10);
+  endtask
+
+  // Source s switches to a 2:2 scene where the old cadence pairs its last field with the next
+  // one, which the DMA already reads from the new scene.
+  task automatic switch_source(int s, int part_seed);
+    for (int round = 0; round < 6 && model.state[s].since != 1 && model.state[s].since != 3; round++) switch_round();
+    if (model.state[s].mode != MODE_FILM32) fail($sformatf("switch: source %0d is not in film32 before its switch", s));
+    switch_scene[s] = dei_picture::make_scene(KIND_FILM22, part_seed + 100 + s, 4, 48, mv_scene[s].phase, 5);
+    switch_at[s] = mv_n[s] + 1;
+  endtask
+
+  // Source d switches alone. Source e switches with film_disable[e] set from the field
+  // before the switch, the first that reads the new scene, for 5 + lock_threshold of its
+  // fields. A field woven with a partner that shows another picture counts as wrong.
+  task automatic test_switch(int d, int part_seed);
+    int e;
+    int wrong [2] = '{0, 0};
+    int film [2] = '{0, 0};
+    int video [2] = '{0, 0};
+    e = (d + 2) % 4;
+    records.delete();
+    record_on = 1;
+    switch_source(d, part_seed);
+    switch_source(e, part_seed);
+    ctrl_commit(ctrl_disable(4'(1 << e)));
+    for (int round = 0; round < 7; round++) switch_round();
+    ctrl_commit(ctrl_disable(4'b0000));
+    for (int round = 0; round < 8; round++) switch_round();
+    record_on = 0;
+    status_check("after the switches");
+
+    foreach (records[i]) begin
+      field_record r;
+      int s;
+      int n;
+      int k;
+      bit got;
+      r = records[i];
+      s = r.f.src;
+      n = field_time[r.f.id];
+      got = woven(r, "switch");
+      k = (s == d) ? 0 : (s == e) ? 1 : -1;
+      if (k < 0 || n < switch_at[s] - 1) begin
+        if (!got) fail($sformatf("switch: %s is not woven", r.f.label));
+        continue;
+      end
+      if (got && picture_at(s, r.state_in.partner ? n + 1 : n - 1) != picture_at(s, n)) begin
+        wrong[k]++;
+        note($sformatf("switch: %s is woven with the %s field, which shows another picture", r.f.label,
+                       r.state_in.partner ? "next" : "previous"));
+      end
+      if (got) film[k]++;
+      else video[k]++;
+      if (s == e && got && n < switch_at[e] + 6) fail($sformatf("switch: %s is woven with film_disable set", r.f.label));
+    end
+    note($sformatf("switch without the procedure (source %0d): %0d fields woven, %0d of them with another picture, %0d motion-adaptive",
+                   d, film[0], wrong[0], video[0]));
+    note($sformatf("switch with the procedure (source %0d): %0d fields woven, %0d of them with another picture, %0d motion-adaptive",
+                   e, film[1], wrong[1], video[1]));
+    if (wrong[0] == 0) fail("switch: without the procedure no field is woven across the switch, so the case shows nothing");
+    if (wrong[1] != 0) fail("switch: with the procedure a field is woven with a partner of the old cadence");
+    if (film[1] == 0) fail("switch: with the procedure the source never weaves again");
+    records.delete();
+  endtask
+
+  // RESETS WITH A CUT FIELD PENDING
+  // cfg_rst_n alone leaves the cadence running, so the source still leaves film. vclk_rst_n
+  // alone returns every source to 0 wherever it falls, from the cut line to past the walk.
+  task automatic id_after(string where);
+    bit [31:0] value;
+    reg_read(REG_ID, value);
+    if (value !== ID_VERSION3) fail($sformatf("%s: ID reads %08h in the first cycle after the reset", where, value));
+  endtask
+
+  task automatic test_midreset(int d);
+    bit [31:0] value;
+    reset_tail = 1;
+    for (int k = 0; k < 14; k++) begin
+      dei_field f;
+      string where;
+      int x;
+      int offset;                    // vclk cycles after the field's last transfer, or -1 for mid-field
+      bit vclk_reset;
+      x = (d + k) % 4;
+      vclk_reset = k >= 3;
+      offset = (k < 3) ? 20 * k - 1 : (k < 5) ? -1 : 8 * (k - 5);
+      where = $sformatf("%s reset %s with a cut field pending", vclk_reset ? "vclk" : "cfg_clk",
+                        (offset < 0) ? "in mid-field" : $sformatf("%0d cycles after its last transfer", offset));
+      f = field_broken(x, 1, 1);
+      send(f);
+      for (int s = 1; s < 4; s++) send(field_next((x + s) % 4));
+      if (offset < 0) begin
+        while (!(dma_busy && dma_field == f && dma_index > f.line_first[2] + 15 * k)) @(posedge vclk);
+      end else begin
+        while (f.capture.size() < f.beat.size()) @(posedge vclk);
+        vclk_cycles(offset);
+      end
+      if (vclk_reset) begin
+        fork
+          vclk_reset_pulse(8);
+          begin
+            @(posedge vclk_rst_n);
+            id_after(where);
+          end
+        join
+      end else begin
+        cfg_reset_assert();
+        repeat (4) @(posedge cfg_clk);
+        fork
+          cfg_reset_release();
+          begin
+            @(posedge cfg_clk);
+            id_after(where);
+          end
+        join
+      end
+      status_race_read();
+      wait_idle();
+      judge_race_reads();
+      send(field_next((x + 1) % 4));
+      wait_idle();
+      status_check(where);
+      if (vclk_reset) begin
+        reg_read(REG_SOURCE0 + x, value);
+        if (value !== 32'h0) fail($sformatf("%s: SOURCE%0d reads %08h, expected the reset value 0", where, x, value));
+        reg_read(REG_FLAGS0 + x, value);
+        if (value !== 32'h0) fail($sformatf("%s: FLAGS%0d reads %08h, expected the reset value 0", where, x, value));
+      end else begin
+        source_read(x, 1, where);
+      end
+    end
+    reset_tail = 0;
+  endtask
+
+  // Four film sources, 3:2 at lock_threshold 2 unless the part says otherwise
+  task automatic test_eco2(string part, int part_seed);
+    bit [31:0] value;
+    int d;
+    int lock;
+    note($sformatf("ECO 2 part %s, seed %0d", part, part_seed));
+    reseed(part_seed);
+    d = part_seed % 4;
+    reg_read(REG_ID, value);
+    if (value !== ID_VERSION3) fail($sformatf("ID reads %08h, expected %08h", value, ID_VERSION3));
+    lock = (part == "threshold0") ? 0 : 2;
+    mv_base = dei_registers::change(dei_registers::reset_set(), REG_CAD_CTRL, {20'h0, 4'(lock), 8'h18});
+    mv_base = dei_registers::change(mv_base, REG_CAD_FD, 32'h0000_7530);
+    mv_base = dei_registers::change(mv_base, REG_COL_BOUND0, 32'h000C_0006);
+    mv_base = dei_registers::change(mv_base, REG_COL_BOUND0 + 1, 32'h0018_0012);
+    mv_base = dei_registers::change(mv_base, REG_COL_BOUND0 + 2, 32'h0024_001E);
+    mv_base = dei_registers::change(mv_base, REG_COL_BOUND0 + 3, 32'h0000_002A);
+    mv_base = dei_registers::change(mv_base, REG_ROW_BOUND0, 32'h0003_0001);
+    mv_base = dei_registers::change(mv_base, REG_ROW_BOUND0 + 1, 32'h0000_0005);
+    mv_base = dei_registers::change(mv_base, REG_CAD_REGION, 32'h0000_0002);
+    mv_base = with_ctrl(mv_base, CTRL_FILM);
+    for (int s = 0; s < 4; s++) begin
+      int kind;
+      kind = (part == "handover" || (part == "threshold0" && s % 2 == 1)) ? KIND_FILM22 : KIND_FILM32;
+      mv_scene[s] = dei_picture::make_scene(kind, part_seed + 20 * s, 4, 48, s % 2, 4 + s);
+      if (part == "threshold0" && s >= 2) begin
+        mv_scene[s].window = 1;
+        mv_scene[s].window_x0 = 0;
+        mv_scene[s].window_x1 = 24;
+        mv_scene[s].window_y0 = 2;
+        mv_scene[s].window_y1 = 6;
+      end
+      mv_n[s] = 2;
+    end
+    commit_set(mv_base);
+
+    case (part)
+      "handover": film_rounds(12, "lock");
+      "threshold0": begin
+        int start [4] = '{0, 0, 0, 0};
+        for (int round = 0; round < 3; round++) multiview_round(round, start);
+        wait_idle(10);
+      end
+      default: multiview_lock("lock");
+    endcase
+    status_check("locked");
+
+    case (part)
+      "leave": test_leave(d);
+      "handover": test_handover(d);
+      "threshold0": test_threshold0(d);
+      "switch": test_switch(d, part_seed);
+      default: test_midreset(d);
+    endcase
+    status_check(part);
+  endtask
+
   // MAIN
+  realtime watchdog_ns;              // end of the run's time allowance
+  string eco2_parts [$];             // ECO 2 parts run after the run's own test
+  int eco2_seeds [$];
+
   initial begin : watchdog
     real limit_us;
     limit_us = 150.0;
     void'($value$plusargs("watchdog_us=%f", limit_us));
-    #(limit_us * 1000.0);
-    $display("ERROR: watchdog after %0.1f us", limit_us);
+    watchdog_ns = limit_us * 1000.0;
+    while ($realtime < watchdog_ns) #(watchdog_ns - $realtime);
+    $display("ERROR: watchdog after %0.1f us", watchdog_ns / 1000.0);
     $display("BENCH FAIL: watchdog");
     $finish;
   end
@@ -2730,8 +3156,7 @@
   initial begin : sequencer
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
-    random_state = 64'h9E37_79B9_7F4A_7C15 ^ {32'(seed), 32'(seed * 7919)};
-    void'(rand32());
+    reseed(seed);
     regfile_reset();
     dei_picture::same_index = $test$plusargs("dma_same_index");
     scan_en = 0;
@@ -2752,9 +3177,17 @@
       "workload": test_workload();
       "ready": test_ready_random();
       "stalls": test_stalls();
-      "sources": test_sources();
+      "sources": begin
+        test_sources();
+        eco2_parts = '{"handover"};
+        eco2_seeds = '{14};
+      end
       "commit": test_commit();
-      "resets": test_resets();
+      "resets": begin
+        test_resets();
+        eco2_parts = '{"midreset"};
+        eco2_seeds = '{17};
+      end
       // The bench has twelve runs, so the multiview test follows the film test in one run,
       // after both resets, from the state of power-up. It has no case of its own: Verilator
       // inlines each call, and a second copy of the test tripled the bench's build time.
@@ -2763,14 +3196,37 @@
         both_resets_again();
         repeat (4) @(posedge cfg_clk);
         test_multiview();
+        eco2_parts = '{"leave", "switch"};
+        eco2_seeds = '{13, 16};
+      end
+      "edges": begin
+        test_edges();
+        eco2_parts = '{"threshold0"};
+        eco2_seeds = '{15};
       end
-      "edges": test_edges();
       "alignment": test_alignment();
       "pauses": test_pauses();
       "gaps": test_gaps();
       "crossings": test_crossings();
+      "leave", "handover", "threshold0", "switch", "midreset": begin
+        eco2_parts = '{test_name};
+        eco2_seeds = '{seed};
+      end
       default: fail($sformatf("unknown test %s", test_name));
     endcase
+
+    // ECO 2 PARTS
+    // A part after another test starts from both resets, with its own seed, so it runs as it
+    // does alone. The parts share this one call, since each call of a test adds a copy of it
+    // to the bench's build. Each part moves the watchdog on by 60 us, about twice the longest.
+    foreach (eco2_parts[i]) begin
+      if (eco2_parts[i] != test_name) begin
+        both_resets_again();
+        repeat (4) @(posedge cfg_clk);
+      end
+      watchdog_ns += 60_000.0;
+      test_eco2(eco2_parts[i], eco2_seeds[i]);
+    end
     wait_idle(40);
     judge_race_reads();
     if (pairs_checked == 0) fail("no output pair was checked");
