--- a/tb/dei_tb.sv
+++ b/tb/dei_tb.sv
@@ -206,6 +206,18 @@
   int mixed_seen = 0;
   int history_fed_seen = 0;
 
+  // Output pairs of each field as received, kept while record_on is set (multiview test).
+  class field_record;
+    dei_field f;
+    out_t got [$];
+    source_t state_in;
+    bit done;
+  endclass
+
+  bit record_on = 0;
+  field_record records [$];
+  field_record record_now = null;
+
   function automatic void log_commit(set_t s, realtime issue, realtime confirm);
     log_set.push_back(s);
     log_issue.push_back(issue);
@@ -240,6 +252,13 @@
     out_field = f;
     out_active = 1;
     out_index = 0;
+    record_now = null;
+    if (record_on) begin
+      record_now = new;
+      record_now.f = f;
+      record_now.done = 0;
+      records.push_back(record_now);
+    end
   endfunction
 
   function automatic string pair_text(out_t d, bit sof, bit eol, bit eof, bit [1:0] src);
@@ -254,6 +273,11 @@
     foreach (candidate_alive[i]) if (candidate_alive[i] && k < 0) k = i;
     if (k < 0) k = 0;
     if (candidate_set[k] > resolved_floor) resolved_floor = candidate_set[k];
+    if (record_now != null) begin
+      record_now.state_in = candidate[k].state_in;
+      record_now.done = 1;
+      record_now = null;
+    end
     w = model.commit_result(candidate[k]);
     snapshot_value.push_back(w);
     snapshot_capture.push_back(out_field.last_capture_time);
@@ -323,6 +347,7 @@
       candidate_alive[first] = 1;
     end
     if (out_field.frame.size() > 0) frame_check(d);
+    if (record_now != null) record_now.got.push_back(d);
     pairs_checked++;
 
     // latency at full rate, away from the line start
@@ -351,6 +376,7 @@
   function automatic void expectation_reset();
     pending_fields.delete();
     out_active = 0;
+    record_now = null;
     candidate.delete();
     candidate_set.delete();
     candidate_alive.delete();
@@ -2242,6 +2268,454 @@
     status_check("after the overlapping resets");
   endtask
 
+  // MULTIVIEW: FILM DETECTION TURNED OFF PER SOURCE (ECO 1, ID version 2)
+  // Four 3:2 film sources, each with its own scene and cadence phase, their fields
+  // interleaved. CTRL[4 + s] (film_disable) makes every pair of source s the motion-adaptive
+  // result, as film_enable = 0 does, while its cadence state runs on.
+  localparam bit [31:0] ID_VERSION2 = {16'hDE10, 8'd2, 8'(DIRECTIONS)};  // DE100207 at 7 directions
+  localparam bit [31:0] CTRL_FILM = 32'h0000_0001;
+
+  scene_t mv_scene [4];
+  int mv_n [4];                      // next field number of each source
+  set_t mv_base;                     // the set in use, apart from CTRL
+
+  function automatic set_t with_ctrl(set_t s, bit [31:0] ctrl);
+    return dei_registers::change(s, REG_CTRL, ctrl);
+  endfunction
+
+  function automatic bit [31:0] ctrl_disable(bit [3:0] sources, bit film = 1);
+    return {24'h0, sources, 3'b000, film};
+  endfunction
+
+  // The model's pairs for a field run on set s from the given source state, leaving the
+  // model's state as it was.
+  function automatic dei_result result_from(set_t s, dei_field f, source_t st);
+    source_t kept;
+    dei_result r;
+    kept = model.state[f.src];
+    model.state[f.src] = st;
+    r = model.process(dei_registers::decode(s), f);
+    model.state[f.src] = kept;
+    return r;
+  endfunction
+
+  function automatic int pairs_apart(out_t got [$], dei_result r);
+    int n;
+    n = 0;
+    foreach (got[i]) if (i >= r.pair.size() || got[i] != r.pair[i].data) n++;
+    return n;
+  endfunction
+
+  // Every recorded field against the motion-adaptive result (film_enable = 0) and the film
+  // result (film_enable = 1, no source disabled), from the state its source held. A disabled
+  // source must give the first in every pair; the others must give the second and be woven
+  // somewhere, and the disabled one must have been woven had its bit been clear.
+  function automatic void judge_records(bit [3:0] disabled, string where);
+    int woven [4];
+    int apart [4];
+    int fields [4];
+    for (int s = 0; s < 4; s++) begin
+      woven[s] = 0;
+      apart[s] = 0;
+      fields[s] = 0;
+    end
+    foreach (records[i]) begin
+      field_record r;
+      dei_result ma;
+      dei_result film;
+      int src;
+      int not_ma;
+      int not_film;
+      r = records[i];
+      src = r.f.src;
+      if (!r.done) begin
+        fail($sformatf("%s: %s was not output whole", where, r.f.label));
+        continue;
+      end
+      ma = result_from(with_ctrl(mv_base, 32'h0), r.f, r.state_in);
+      film = result_from(with_ctrl(mv_base, CTRL_FILM), r.f, r.state_in);
+      if (r.got.size() != ma.pair.size()) begin
+        fail($sformatf("%s: %s gave %0d pairs, expected %0d", where, r.f.label, r.got.size(), ma.pair.size()));
+        continue;
+      end
+      if (r.state_in.mode != MODE_FILM32)
+        fail($sformatf("%s: %s started in mode %s, not film32", where, r.f.label, dei_registers::mode_name(r.state_in.mode)));
+      not_ma = pairs_apart(r.got, ma);
+      not_film = pairs_apart(r.got, film);
+      if (disabled[src]) begin
+        if (not_ma != 0)
+          fail($sformatf("%s: %s has %0d of %0d pairs that are not the motion-adaptive result, with film_disable[%0d] set",
+                         where, r.f.label, not_ma, r.got.size(), src));
+        apart[src] += not_film;
+      end else begin
+        if (not_film != 0)
+          fail($sformatf("%s: %s has %0d of %0d pairs that are not the film result, with film_disable[%0d] clear",
+                         where, r.f.label, not_film, r.got.size(), src));
+        woven[src] += not_ma;
+      end
+      fields[src]++;
+    end
+    for (int s = 0; s < 4; s++) begin
+      if (fields[s] == 0) continue;
+      if (disabled[s] && apart[s] == 0)
+        fail($sformatf("%s: source %0d would give the motion-adaptive result even with film on, so its bit is not tested", where, s));
+      if (!disabled[s] && woven[s] == 0)
+        fail($sformatf("%s: source %0d is enabled and locked but no pair of its %0d fields is woven", where, s, fields[s]));
+    end
+    note($sformatf("%s: film_disable %b, woven pairs %0d %0d %0d %0d, disabled pairs that film would change %0d %0d %0d %0d",
+                   where, disabled, woven[0], woven[1], woven[2], woven[3], apart[0], apart[1], apart[2], apart[3]));
+    records.delete();
+  endfunction
+
+  // A recorded field of source src is wholly the motion-adaptive result (0) or wholly the
+  // film result (1); anything else is a mix and fails (-1).
+  function automatic int whole_field(field_record r, string where);
+    dei_result ma;
+    dei_result film;
+    int not_ma;
+    int not_film;
+    if (!r.done) begin
+      fail($sformatf("%s: %s was not output whole", where, r.f.label));
+      return -1;
+    end
+    ma = result_from(with_ctrl(mv_base, 32'h0), r.f, r.state_in);
+    film = result_from(with_ctrl(mv_base, CTRL_FILM), r.f, r.state_in);
+    not_ma = pairs_apart(r.got, ma);
+    not_film = pairs_apart(r.got, film);
+    if (r.got.size() != ma.pair.size()) fail($sformatf("%s: %s gave %0d pairs", where, r.f.label, r.got.size()));
+    if (not_ma == 0 && not_film == 0)
+      fail($sformatf("%s: %s is the same with and without film, so it tells nothing", where, r.f.label));
+    if (not_ma == 0) return 0;
+    if (not_film == 0) return 1;
+    fail($sformatf("%s: %s mixes the two: %0d pairs not motion-adaptive, %0d not film", where, r.f.label, not_ma, not_film));
+    return -1;
+  endfunction
+
+  // One field of each source whose turn has come, in source order, interleaved.
+  task automatic multiview_round(int round, int start [4]);
+    for (int s = 0; s < 4; s++) begin
+      if (round >= start[s]) begin
+        send(field_of(mv_scene[s], mv_n[s], s));
+        mv_n[s]++;
+      end
+    end
+  endtask
+
+  // From cadence state reset: each source starts at the phase whose first repeat comes
+  // after four other fields, one round after the source before it, so the four cadences
+  // are in different phases. lock_threshold 2 needs two repeats, ten fields, and 3 (the
+  // reset set's) three repeats, fifteen fields.
+  task automatic multiview_lock(string where, int fields = 10);
+    int start [4];
+    bit [31:0] value;
+    for (int s = 0; s < 4; s++) begin
+      start[s] = s;
+      while (mv_n[s] % 5 != 2) mv_n[s]++;
+    end
+    for (int round = 0; round < fields + 3; round++) multiview_round(round, start);
+    wait_idle(10);
+    // Fields left over from a round cut by a vclk reset move the phase on, so a source may
+    // need one more repeat: at most five more fields.
+    for (int extra = 0; extra < 6; extra++) begin
+      bit all_locked;
+      all_locked = 1;
+      for (int s = 0; s < 4; s++) begin
+        if (model.state[s].mode != MODE_FILM32 || model.state[s].flags != 32'hFFFF_FFFF) begin
+          all_locked = 0;
+          send(field_of(mv_scene[s], mv_n[s], s));
+          mv_n[s]++;
+        end
+      end
+      if (all_locked) break;
+      wait_idle(10);
+    end
+    for (int s = 0; s < 4; s++) begin
+      reg_read(REG_SOURCE0 + s, value);
+      if (value[1:0] != 2'(MODE_FILM32) || value[3])
+        fail($sformatf("%s: SOURCE%0d reads %08h, not film32 over every region", where, s, value));
+    end
+  endtask
+
+  // Rounds of every source with the output recorded and judged.
+  task automatic multiview_judged(int rounds, bit [3:0] disabled, string where);
+    int start [4] = '{0, 0, 0, 0};
+    records.delete();
+    record_on = 1;
+    for (int round = 0; round < rounds; round++) multiview_round(round, start);
+    wait_idle(10);
+    record_on = 0;
+    judge_records(disabled, where);
+  endtask
+
+  task automatic ctrl_commit(bit [31:0] ctrl);
+    bit [31:0] value;
+    commit_set(with_ctrl(mv_base, ctrl));
+    reg_read(REG_CTRL, value);
+    if (value !== (ctrl & 32'h0000_00F1)) fail($sformatf("CTRL reads %08h after writing %08h", value, ctrl));
+  endtask
+
+  task automatic source_reads(bit [3:0] film32, string where);
+    bit [31:0] value;
+    for (int s = 0; s < 4; s++) begin
+      if (!film32[s]) continue;
+      reg_read(REG_SOURCE0 + s, value);
+      if (value[1:0] != 2'(MODE_FILM32) || value[11:8] < 2)
+        fail($sformatf("%s: SOURCE%0d reads %08h; the source's cadence should still show film32", where, s, value));
+    end
+  endtask
+
+  // Both resets together for 6 cfg_clk cycles, as at power-up, once the output is idle.
+  task automatic both_resets_again();
+    wait_idle(10);
+    cfg_reset_assert();
+    vclk_rst_n = 0;
+    repeat (6) @(posedge cfg_clk);
+    @(posedge vclk);
+    #(vclk_period_ns / 4.0);
+    vclk_rst_n = 1;
+    cfg_reset_release();
+    if (log_set[log_set.size() - 1] != dei_registers::reset_set()) fail("both resets did not overlap for 4 cfg_clk cycles");
+  endtask
+
+  task automatic test_multiview();
+    bit [31:0] value;
+    int d;
+    int seen [2];
+    d = seed % 4;
+    mv_base = dei_registers::change(dei_registers::reset_set(), REG_CAD_CTRL, 32'h0000_0218);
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
+      mv_scene[s] = dei_picture::make_scene(KIND_FILM32, seed + 20 * s, 4, 48, s % 2, 4 + s);
+      mv_n[s] = 2;
+    end
+
+    // ID and CTRL after power-up, and CTRL's writable bits
+    reg_read(REG_ID, value);
+    if (value !== ID_VERSION2) fail($sformatf("ID reads %08h, expected %08h", value, ID_VERSION2));
+    reg_read(REG_CTRL, value);
+    if (value !== 32'h0000_0001) fail($sformatf("CTRL reads %08h after power-up, expected 00000001", value));
+    reg_write(REG_CTRL, 32'hFFFF_FFFF);
+    reg_read(REG_CTRL, value);
+    if (value !== 32'h0000_00F1) fail($sformatf("CTRL reads %08h after writing all ones, expected 000000F1", value));
+    reg_write(REG_CTRL, 32'hFFFF_FF0E);
+    reg_read(REG_CTRL, value);
+    if (value !== 32'h0000_0000) fail($sformatf("CTRL reads %08h after writing FFFFFF0E, expected 00000000", value));
+    commit_set(mv_base);
+
+    // all four sources lock to film32 and weave
+    multiview_lock("lock");
+    status_check("multiview locked");
+    multiview_judged(1, 4'b0000, "no source disabled");
+
+    // each source alone disabled, then two, then all, then film_enable = 0 with bits set; one
+    // loop keeps the simulator's build of this test small
+    for (int k = 0; k < 8; k++) begin
+      bit [3:0] bits;
+      bit film;
+      string where;
+      film = 1;
+      case (k)
+        0, 1, 2, 3: begin
+          bits = 4'(1 << ((d + 1 + k) % 4));
+          where = $sformatf("source %0d disabled", (d + 1 + k) % 4);
+        end
+        4: begin bits = 4'b1010; where = "sources 1 and 3 disabled"; end
+        5: begin bits = 4'b0101; where = "sources 0 and 2 disabled"; end
+        6: begin bits = 4'b1111; where = "all sources disabled"; end
+        default: begin bits = 4'(1 << d); film = 0; where = "film_enable 0"; end
+      endcase
+      ctrl_commit(ctrl_disable(bits, film));
+      multiview_judged(1, film ? bits : 4'b1111, where);
+      source_reads(4'b1111, where);
+    end
+    status_check("multiview after the bits");
+
+    // the bit cleared and set across commits racing the field start of its source
+    ctrl_commit(ctrl_disable(4'(1 << d)));
+    seen = '{0, 0};
+    for (int step = 0; step < 14; step++) begin
+      int offset;
+      int first;
+      dei_field f;
+      bit [31:0] old_ctrl;
+      bit [31:0] new_ctrl;
+      string where;
+      offset = 2 * step - 8;         // field offer after the commit request, in vclk cycles
+      old_ctrl = regfile[REG_CTRL];
+      new_ctrl = old_ctrl ^ ctrl_disable(4'(1 << d), 0);
+      where = $sformatf("commit against the field start, offset %0d", offset);
+      reg_write(REG_CTRL, new_ctrl);
+      records.delete();
+      record_on = 1;
+      f = field_of(mv_scene[d], mv_n[d], d);
+      mv_n[d]++;
+      @(posedge cfg_clk);
+      fork
+        begin
+          if (offset < 0) vclk_cycles(-offset);
+          reg_write(REG_COMMIT, 1);
+        end
+        begin
+          if (offset > 0) vclk_cycles(offset);
+          send(f);
+        end
+      join
+      commit_wait();
+      wait_idle(10);
+      // offered after COMMIT[0] read 0, so it must use the new set
+      send(field_of(mv_scene[d], mv_n[d], d));
+      mv_n[d]++;
+      wait_idle(10);
+      record_on = 0;
+      if (records.size() != 2) begin
+        fail($sformatf("%s: %0d fields recorded", where, records.size()));
+        continue;
+      end
+      first = whole_field(records[0], where);
+      if (first >= 0) begin
+        seen[(first == (old_ctrl[4 + d] ? 0 : 1)) ? 0 : 1]++;
+      end
+      if (whole_field(records[1], where) != (new_ctrl[4 + d] ? 0 : 1))
+        fail($sformatf("%s: the field offered after the commit completed did not take film_disable = %0d", where, new_ctrl[4 + d]));
+      records.delete();
+    end
+    note($sformatf("fields racing a commit: %0d took the old film_disable, %0d the new", seen[0], seen[1]));
+    if (seen[0] == 0 || seen[1] == 0) fail("the commits did not straddle the field start");
+
+    // a commit completed in mid-field applies from the next field start only
+    scl_mode = 1;
+    scl_ready_percent = 60;
+    for (int k = 0; k < 2; k++) begin
+      dei_field f;
+      bit [31:0] old_ctrl;
+      bit [31:0] new_ctrl;
+      string where;
+      old_ctrl = regfile[REG_CTRL];
+      new_ctrl = old_ctrl ^ ctrl_disable(4'(1 << d), 0);
+      where = $sformatf("commit in mid-field, film_disable %0d to %0d", old_ctrl[4 + d], new_ctrl[4 + d]);
+      reg_write(REG_CTRL, new_ctrl);
+      records.delete();
+      record_on = 1;
+      f = field_of(mv_scene[d], mv_n[d], d);
+      mv_n[d]++;
+      send(f);
+      while (!(dma_busy && dma_field == f && dma_index > f.line_length[0])) @(posedge vclk);
+      reg_write(REG_COMMIT, 1);
+      commit_wait();
+      if (!(dma_busy && dma_field == f)) fail($sformatf("%s: the commit completed after the field's last transfer", where));
+      wait_idle(10);
+      send(field_of(mv_scene[d], mv_n[d], d));
+      mv_n[d]++;
+      wait_idle(10);
+      record_on = 0;
+      if (records.size() != 2) begin
+        fail($sformatf("%s: %0d fields recorded", where, records.size()));
+        continue;
+      end
+      if (whole_field(records[0], where) != (old_ctrl[4 + d] ? 0 : 1))
+        fail($sformatf("%s: the field running at the commit did not keep film_disable = %0d", where, old_ctrl[4 + d]));
+      if (whole_field(records[1], where) != (new_ctrl[4 + d] ? 0 : 1))
+        fail($sformatf("%s: the next field did not take film_disable = %0d", where, new_ctrl[4 + d]));
+      records.delete();
+    end
+    scl_mode = 0;
+    ctrl_commit(ctrl_disable(4'(1 << d)));
+    multiview_judged(1, 4'(1 << d), "after the races");
+
+    // a CTRL write while a commit is pending is refused and not stored
+    vclk_cycles(4);
+    vclk_run = 0;
+    #(5.0);
+    reg_write(REG_COMMIT, 1);
+    reg_read(REG_COMMIT, value);
+    if (value !== 32'h1) fail($sformatf("COMMIT reads %08h with vclk stopped, expected 00000001", value));
+    reg_write(REG_CTRL, ctrl_disable(~4'(1 << d)));
+    reg_read(REG_STATUS, value);
+    if (value !== 32'h1) fail($sformatf("STATUS reads %08h after a CTRL write during a commit, expected 00000001", value));
+    reg_read(REG_CTRL, value);
+    if (value !== ctrl_disable(4'(1 << d))) fail($sformatf("CTRL reads %08h after a refused write, expected %08h", value, ctrl_disable(4'(1 << d))));
+    vclk_run = 1;
+    if (commit_state == COMMIT_PENDING) commit_state = COMMIT_UNKNOWN;
+    commit_wait();
+    reg_read(REG_CTRL, value);
+    if (value !== ctrl_disable(4'(1 << d))) fail($sformatf("CTRL reads %08h after the commit, expected %08h", value, ctrl_disable(4'(1 << d))));
+    reg_read(REG_STATUS, value);
+    if (value !== 32'h1) fail($sformatf("STATUS reads %08h, write_refused should be sticky", value));
+    reg_write(REG_STATUS, 1);
+    reg_read(REG_STATUS, value);
+    if (value !== 32'h0) fail($sformatf("STATUS reads %08h after clearing", value));
+    multiview_judged(1, 4'(1 << d), "after a refused CTRL write");
+
+    // cfg_rst_n alone in mid-traffic: the register file returns to reset values, vclk runs on
+    // with its active set, so the source stays disabled until the next commit
+    begin
+      int start [4] = '{0, 0, 0, 0};
+      records.delete();
+      record_on = 1;
+      multiview_round(0, start);
+      multiview_round(1, start);
+      vclk_cycles(400);
+      cfg_reset_assert();
+      repeat (4) @(posedge cfg_clk);
+      cfg_reset_release();
+      reg_read(REG_CTRL, value);
+      if (value !== 32'h0000_0001) fail($sformatf("CTRL reads %08h after a cfg_clk reset, expected 00000001", value));
+      reg_read(REG_ID, value);
+      if (value !== ID_VERSION2) fail($sformatf("ID reads %08h after a cfg_clk reset", value));
+      reg_read(REG_COMMIT, value);
+      if (value !== 32'h0) fail($sformatf("COMMIT reads %08h after a cfg_clk reset", value));
+      multiview_round(2, start);
+      wait_idle(10);
+      record_on = 0;
+      judge_records(4'(1 << d), "cfg_clk reset with the bit set");
+    end
+    status_check("after the cfg_clk reset");
+    ctrl_commit(ctrl_disable(4'b0000));
+    multiview_judged(1, 4'b0000, "bit cleared after the cfg_clk reset");
+    ctrl_commit(ctrl_disable(4'(1 << d)));
+    multiview_judged(1, 4'(1 << d), "bit set again");
+
+    // vclk_rst_n alone in mid-field: the cadence starts over, vclk keeps its sets and the
+    // register file its contents, so once film locks again the source is still disabled
+    begin
+      int start [4] = '{0, 0, 0, 0};
+      reset_tail = 1;
+      multiview_round(0, start);
+      vclk_cycles(500);
+      if (!dma_busy || dma_index == 0) fail("the vclk reset does not fall in mid-field");
+      vclk_reset_pulse(10);
+      wait_idle(10);
+      reset_tail = 0;
+    end
+    reg_read(REG_CTRL, value);
+    if (value !== ctrl_disable(4'(1 << d))) fail($sformatf("CTRL reads %08h after a vclk reset, expected %08h", value, ctrl_disable(4'(1 << d))));
+    reg_read(REG_COMMIT, value);
+    if (value !== 32'h0) fail($sformatf("COMMIT reads %08h after a vclk reset", value));
+    multiview_lock("lock after the vclk reset");
+    multiview_judged(1, 4'(1 << d), "vclk reset with the bit set");
+    status_check("after the vclk reset");
+
+    // both resets together with the bit set, as at power-up: vclk takes the reset set, whose
+    // film_disable is 0. No commit follows, since one would carry 0 from the register file
+    // anyway; the sources lock under the reset set and every one of them weaves.
+    both_resets_again();
+    reg_read(REG_CTRL, value);
+    if (value !== 32'h0000_0001) fail($sformatf("CTRL reads %08h after both resets, expected 00000001", value));
+    mv_base = dei_registers::reset_set();
+    multiview_lock("lock after both resets", 15);
+    multiview_judged(1, 4'b0000, "both resets with the bit set");
+    if (log_set[resolved_floor] != dei_registers::reset_set()) fail("the fields after both resets did not use the reset set");
+    status_check("multiview end");
+  endtask
+
   // MAIN
   initial begin : watchdog
     real limit_us;
@@ -2281,7 +2755,15 @@
       "sources": test_sources();
       "commit": test_commit();
       "resets": test_resets();
-      "film": test_film();
+      // The bench has twelve runs, so the multiview test follows the film test in one run,
+      // after both resets, from the state of power-up. It has no case of its own: Verilator
+      // inlines each call, and a second copy of the test tripled the bench's build time.
+      "film": begin
+        test_film();
+        both_resets_again();
+        repeat (4) @(posedge cfg_clk);
+        test_multiview();
+      end
       "edges": test_edges();
       "alignment": test_alignment();
       "pauses": test_pauses();
