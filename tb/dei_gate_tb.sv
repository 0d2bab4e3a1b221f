`timescale 1ns/1ps

package dei_gate_probe_pkg;
  int root_gates = 0;
  logic root_enable = 1'bx;
  longint root_edges = 0;
endpackage

// The sign-off command's flattened netlists drop the clock gate module around the root gate
// but keep its cell and the cell's instance path, so the gate is found by that path.
module dei_gate_probe (
  input logic enable,
  input logic gated_clk
);
  bit root = 0;

  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 11 <= path.len(); i++) if (path.substr(i, i + 10) == "u_root_gate") root = 1;
    if (root) dei_gate_probe_pkg::root_gates++;
  end

  always @(enable) if (root) dei_gate_probe_pkg::root_enable = enable;
  always @(posedge gated_clk) if (root) dei_gate_probe_pkg::root_edges++;
endmodule

module dei_gate_tb;
  import dei_model_pkg::*;
  import dei_pictures_pkg::*;

  // CLOCKS AND RESETS
  real vclk_period_ns = 0.909;
  real fclk_period_ns = 1.0;
  real cfg_period_ns = 5.0;
  logic vclk = 0;
  logic fclk = 0;
  logic cfg_clk = 0;
  logic vclk_rst_n = 0;
  logic cfg_rst_n = 0;

  // PORTS
  logic dma_valid = 0;
  wire dma_ready;
  logic [171:0] dma_data = '0;
  logic dma_sof = 0;
  logic dma_eol = 0;
  logic dma_eof = 0;
  logic [1:0] dma_src = '0;
  logic dma_bottom = 0;
  wire scl_valid;
  logic scl_ready = 1;
  wire [91:0] scl_data;
  wire scl_sof;
  wire scl_eol;
  wire scl_eof;
  wire [1:0] scl_src;
  logic [287:0] pt_in_data = '0;
  wire [287:0] pt_out_data;
  logic reg_req = 0;
  logic reg_we = 0;
  logic [9:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic scan_en = 0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  dei_top dut (
    .vclk        (vclk),
    .fclk        (fclk),
    .cfg_clk     (cfg_clk),
    .vclk_rst_n  (vclk_rst_n),
    .cfg_rst_n   (cfg_rst_n),
    .dma_valid   (dma_valid),
    .dma_ready   (dma_ready),
    .dma_data    (dma_data),
    .dma_sof     (dma_sof),
    .dma_eol     (dma_eol),
    .dma_eof     (dma_eof),
    .dma_src     (dma_src),
    .dma_bottom  (dma_bottom),
    .scl_valid   (scl_valid),
    .scl_ready   (scl_ready),
    .scl_data    (scl_data),
    .scl_sof     (scl_sof),
    .scl_eol     (scl_eol),
    .scl_eof     (scl_eof),
    .scl_src     (scl_src),
    .pt_in_data  (pt_in_data),
    .pt_out_data (pt_out_data),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  initial begin : vclk_source
    int high_ps;
    int low_ps;
    void'($value$plusargs("period_ns=%f", vclk_period_ns));
    high_ps = int'(vclk_period_ns * 500.0);
    low_ps = int'(vclk_period_ns * 1000.0) - high_ps;
    forever begin
      #(low_ps * 0.001);
      vclk = 1;
      #(high_ps * 0.001);
      vclk = 0;
    end
  end

  initial begin : fclk_source
    #0.317;
    forever begin
      #(fclk_period_ns / 2.0);
      fclk = ~fclk;
    end
  end

  initial begin : cfg_clk_source
    #1.129;
    forever begin
      #(cfg_period_ns / 2.0);
      cfg_clk = ~cfg_clk;
    end
  end

  // FAILURES
  string test_name = "gate";
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors >= 8) begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  // ROOT CLOCK GATE
  bind ICGx2_ASAP7_75t_R dei_gate_probe gate_probe (.enable(ENA), .gated_clk(GCLK));

  logic root_enable;
  longint root_edges;

  always @* root_enable = dei_gate_probe_pkg::root_enable;
  always @* root_edges = dei_gate_probe_pkg::root_edges;

  // Stage of the window center. A pair reaches it with the beat of the transfer CENTER - 1
  // places behind it, and the back end takes it in the next cycle.
  localparam int CENTER = 2 + W;

  // The cadence unit counts a field's last pair before the pair reaches the output register,
  // and the walk takes 16 cycles for the 32 regions plus the state update and the status
  // handover. 40 cycles after the last output pair leave room for all of it.
  localparam int IDLE_CYCLES = 40;

  // The port registers reset at the third edge of the reset: two for the synchronizer and
  // one for the synchronous reset itself.
  localparam int RESET_EDGES = 3;

  // EDGE BOOKKEEPING
  longint vclk_edges = 0;
  int vclk_reset_edges = 0;
  bit vclk_acted = 0;

  always @(posedge vclk) begin
    vclk_edges <= vclk_edges + 1;
    vclk_reset_edges <= vclk_rst_n ? 0 : vclk_reset_edges + 1;
  end

  // MODEL AND SCOREBOARD
  dei_model model = new;
  config_t config_used;
  dei_field offered [$];
  dei_field out_field;
  dei_result expected;
  bit out_active = 0;
  int out_index = 0;
  int pairs_checked = 0;
  status_t status_expected = '0;
  longint cp_seen = 0;

  function automatic string pair_text(out_t d, bit sof, bit eol, bit eof, bit [1:0] src);
    return $sformatf("data %023h sof %0d eol %0d eof %0d src %0d", d, sof, eol, eof, src);
  endfunction

  function automatic void check_output(out_t d, bit sof, bit eol, bit eof, bit [1:0] src);
    pair_t e;
    if (!out_active) begin
      if (offered.size() == 0) begin
        fail($sformatf("output pair with none expected: %s", pair_text(d, sof, eol, eof, src)));
        return;
      end
      out_field = offered.pop_front();
      out_field.regularize();
      expected = model.process(config_used, out_field);
      out_active = 1;
      out_index = 0;
    end
    e = expected.pair[out_index];
    if (e.data != d || e.sof != sof || e.eol != eol || e.eof != eof || e.src != src)
      fail($sformatf("%s output line %0d pair %0d\n  got      %s\n  expected %s", out_field.label,
                     out_index / out_field.pairs, out_index % out_field.pairs,
                     pair_text(d, sof, eol, eof, src), pair_text(e.data, e.sof, e.eol, e.eof, e.src)));
    pairs_checked++;
    out_index++;
    if (out_index == expected.pair.size()) begin
      status_expected = model.commit_result(expected);
      cp_seen = expected.cp_sum;
      out_active = 0;
      field_delivered();
    end
  endfunction

  // GATE RULES
  // Pairs that have entered the back end (or whose line's dma_eol was taken, so that the
  // flush beats will move them there) stay there until the scaler takes them.
  longint deep_pairs = 0;            // over all output lines since the last vclk reset
  longint deep_seen = 0;             // the same one cycle earlier, after the beat that moves them
  longint delivered_pairs = 0;
  int line_taken = 0;
  int line_deep = 0;
  int fields_ended = 0;              // fields whose dma_eof was taken
  int fields_delivered = 0;
  bit last_taken_eof = 0;

  bit idle_armed = 0;
  int idle_age = 0;
  int idle_open = 0;                 // last cycle of the idle gap with the gate open
  int idle_open_max = 0;
  int idle_gaps = 0;
  int closed_cycles = 0;

  typedef struct {
    int field;
    int beat;
    int min_edges;
    int max_edges;
    string label;
  } probe_t;

  // A probe counts the gated edges in the pause after one transfer.
  localparam int PROBE_CYCLES = 30;
  probe_t probes [$];
  probe_t probe_now;
  bit probe_armed = 0;
  int probe_age = 0;
  longint probe_start = 0;
  int probes_judged = 0;

  function automatic void gate_reset();
    deep_pairs = 0;
    deep_seen = 0;
    delivered_pairs = 0;
    line_taken = 0;
    line_deep = 0;
    fields_ended = 0;
    fields_delivered = 0;
    last_taken_eof = 0;
    idle_armed = 0;
    if (probe_armed) fail($sformatf("%s: vclk reset inside the probe", probe_now.label));
    probe_armed = 0;
  endfunction

  function automatic void transfer_taken(dei_field f, int i);
    bit output_line;
    int deep;
    output_line = f.bottom || f.beat_line[i] > 0;
    if (f.beat_line_start[i]) begin
      line_taken = 0;
      line_deep = 0;
    end
    line_taken++;
    if (output_line) begin
      deep = f.beat_eol[i] ? line_taken : (line_taken >= CENTER ? line_taken - CENTER + 1 : 0);
      deep_pairs += deep - line_deep;
      line_deep = deep;
    end
    if (i == f.beat.size() - 1) fields_ended++;
    last_taken_eof = (i == f.beat.size() - 1);
    idle_armed = 0;

    if (probe_armed) fail($sformatf("%s: a transfer was taken inside the probe", probe_now.label));
    foreach (probes[k]) begin
      if (probes[k].field == f.id && probes[k].beat == i) begin
        probe_now = probes[k];
        probes.delete(k);
        probe_armed = 1;
        probe_age = 0;
        probe_start = root_edges;
        break;
      end
    end
  endfunction

  function automatic void field_delivered();
    fields_delivered++;
    if (fields_delivered == fields_ended && last_taken_eof) begin
      idle_armed = 1;
      idle_age = 0;
      idle_open = 0;
      idle_gaps++;
    end
  endfunction

  function automatic void gate_check();
    if (vclk_reset_edges >= RESET_EDGES) begin
      if (root_enable !== 1'b1) fail("root gate closed in the vclk reset");
      return;
    end
    if (root_enable !== 1'b0 && root_enable !== 1'b1) fail("root gate enable unknown");
    if (scl_valid === 1'b1 && root_enable !== 1'b1) fail("root gate closed while scl_valid is 1");
    if (deep_seen > delivered_pairs && root_enable !== 1'b1)
      fail($sformatf("root gate closed with %0d pairs in the back end", deep_seen - delivered_pairs));
    if (root_enable === 1'b0) closed_cycles++;

    if (idle_armed) begin
      idle_age++;
      if (root_enable !== 1'b0) idle_open = idle_age;
      if (idle_open > idle_open_max) idle_open_max = idle_open;
      if (idle_age > IDLE_CYCLES && root_enable !== 1'b0) begin
        fail($sformatf("root gate open %0d cycles after the field's last output pair, with no transfer since", idle_age));
        idle_armed = 0;
      end
    end

    if (probe_armed) begin
      probe_age++;
      if (probe_age == PROBE_CYCLES) begin
        longint edges;
        edges = root_edges - probe_start;
        note($sformatf("%s: %0d gated edges in the pause", probe_now.label, edges));
        if (edges < probe_now.min_edges || edges > probe_now.max_edges)
          fail($sformatf("%s: %0d gated edges in the pause, expected %0d to %0d", probe_now.label, edges,
                         probe_now.min_edges, probe_now.max_edges));
        probe_armed = 0;
        probes_judged++;
      end
    end
  endfunction

  // DMA DRIVER
  dei_field dma_queue [$];
  dei_field dma_field;
  bit dma_busy = 0;
  int dma_index = 0;
  int dma_gap = 0;

  function automatic void dma_offer();
    if (!dma_busy && dma_queue.size() > 0 && vclk_rst_n) begin
      dma_field = dma_queue.pop_front();
      dma_busy = 1;
      dma_index = 0;
      offered.push_back(dma_field);
    end
    if (dma_busy && dma_gap == 0 && vclk_rst_n) begin
      dma_valid = 1;
      dma_data = dma_field.beat[dma_index];
      dma_sof = (dma_index == 0);
      dma_eol = dma_field.beat_eol[dma_index];
      dma_eof = (dma_index == dma_field.beat.size() - 1);
      dma_src = dma_field.src;
      dma_bottom = dma_field.bottom;
    end else begin
      if (dma_gap > 0) dma_gap--;
      dma_valid = 0;
      dma_sof = 0;
      dma_eol = 0;
      dma_eof = 0;
    end
  endfunction

  function automatic void dma_take();
    transfer_taken(dma_field, dma_index);
    if (dma_index < dma_field.gap.size()) dma_gap = dma_field.gap[dma_index];
    dma_index++;
    if (dma_index == dma_field.beat.size()) dma_busy = 0;
  endfunction

  // SCALER
  int scl_hold = 0;                  // cycles of scl_ready low still to come
  int scl_hold_at_pair = -1;         // delivered pairs at which the next stall starts
  int scl_hold_length = 0;

  function automatic void scl_step();
    if (scl_hold_at_pair >= 0 && delivered_pairs == scl_hold_at_pair) begin
      scl_hold = scl_hold_length;
      scl_hold_at_pair = -1;
    end
    if (scl_hold > 0) begin
      scl_hold--;
      scl_ready = 0;
    end else begin
      scl_ready = 1;
    end
  endfunction

  // VCLK MONITOR
  bit dma_ready_seen = 0;
  bit scl_valid_seen = 0;
  out_t scl_data_seen = '0;
  bit [4:0] scl_frame_seen = '0;

  always @(negedge vclk) begin : vclk_monitor
    bit dma_taken;
    bit scl_taken;

    if (vclk_reset_edges >= RESET_EDGES) vclk_acted = 1;
    dma_taken = vclk_acted && dma_valid && dma_ready_seen && vclk_reset_edges == 0;
    scl_taken = vclk_acted && scl_valid_seen && scl_ready && vclk_reset_edges < RESET_EDGES;

    // reset
    if (vclk_rst_n === 1'b0) idle_armed = 0;
    if (vclk_reset_edges == RESET_EDGES) begin
      offered.delete();
      out_active = 0;
      model.reset();
      gate_reset();
      dma_busy = 0;
      dma_gap = 0;
    end
    if (vclk_acted && vclk_reset_edges >= RESET_EDGES) begin
      if (dma_ready !== 1'b0) fail("dma_ready is not 0 in the vclk reset");
      if (scl_valid !== 1'b0) fail("scl_valid is not 0 in the vclk reset");
    end

    // output transfer at the last edge
    if (scl_taken) begin
      delivered_pairs++;
      check_output(scl_data_seen, scl_frame_seen[0], scl_frame_seen[1], scl_frame_seen[2], scl_frame_seen[4:3]);
    end

    // input transfer at the last edge
    if (dma_taken && dma_busy) dma_take();

    if (vclk_acted) gate_check();
    deep_seen = deep_pairs;

    // drive
    if (vclk_acted && (!dma_valid || dma_taken || !vclk_rst_n)) dma_offer();
    scl_step();

    dma_ready_seen = (dma_ready === 1'b1);
    scl_valid_seen = (scl_valid === 1'b1);
    scl_data_seen = scl_data;
    scl_frame_seen = {scl_src, scl_eof, scl_eol, scl_sof};
  end

  // REGISTER PORT
  task automatic reg_read(int addr, output bit [31:0] value);
    int waited;
    @(negedge cfg_clk);
    reg_we = 0;
    reg_addr = 10'(addr);
    reg_req = 1;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 10);
    if (reg_ack !== 1'b1) fail($sformatf("no reg_ack for register %03h", addr));
    value = reg_rdata;
    reg_req = 0;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < 10);
  endtask

  task automatic status_check(string where);
    bit [31:0] value;
    #(100.0);
    for (int i = 0; i < STATUS_WORDS; i++) begin
      reg_read(REG_FIELD + i, value);
      if (value !== status_expected[i*32 +: 32])
        fail($sformatf("%s: status register %03h reads %08h, expected %08h", where, REG_FIELD + i, value,
                       status_expected[i*32 +: 32]));
    end
  endtask

  // SEQUENCER HELPERS
  int field_count = 0;

  function automatic dei_field field_of(scene_t s, int n, int src);
    dei_field f;
    field_count++;
    f = dei_picture::make_field(s, n, 2'(src), field_count);
    f.label = $sformatf("%s (%s)", f.label, f.bottom ? "bottom" : "top");
    foreach (f.beat[i]) f.gap.push_back(0);
    return f;
  endfunction

  function automatic void probe(dei_field f, int beat, int min_edges, int max_edges, string label);
    probe_t p;
    p.field = f.id;
    p.beat = beat;
    p.min_edges = min_edges;
    p.max_edges = max_edges;
    p.label = label;
    probes.push_back(p);
  endfunction

  task automatic send(dei_field f);
    dma_queue.push_back(f);
  endtask

  task automatic wait_idle(int settle = 80);
    int waited;
    waited = 0;
    while (dma_queue.size() > 0 || dma_busy || out_active || offered.size() > 0) begin
      @(posedge vclk);
      waited++;
      if (waited > 2000000) begin
        $display("BENCH FAIL: fields never completed");
        $finish;
      end
    end
    repeat (settle) @(posedge vclk);
  endtask

  // vclk_rst_n for 8 cycles, the first field offered in the first cycle after it.
  task automatic vclk_reset_offer(dei_field first);
    @(posedge vclk);
    #(vclk_period_ns / 4.0);
    vclk_rst_n = 0;
    repeat (8) @(posedge vclk);
    if (first != null) send(first);
    #(vclk_period_ns / 4.0);
    vclk_rst_n = 1;
    dma_offer();
  endtask

  // TESTS
  int pause_positions [9] = '{0, 1, 2, 3, 5, 6, 7, 8, 20};

  task automatic test_gate();
    scene_t video;
    video = dei_picture::make_scene(KIND_VIDEO, 3, 4, 40, 1, 4);

    // full rate, idle gaps between fields
    for (int n = 2; n < 6; n++) begin
      send(field_of(video, n, 0));
      wait_idle();
    end

    // pauses of 40 cycles at the line start, in mid-line and after dma_eol
    foreach (pause_positions[k]) begin
      dei_field f;
      f = field_of(video, 6 + k, 1);
      foreach (f.line_first[j]) begin
        f.gap[f.line_first[j] + pause_positions[k]] = 40;
        f.gap[f.line_first[j] + f.line_length[j] - 1] = 40;
      end
      send(f);
      wait_idle();
    end

    // scaler stalls in mid-line and after the field's last transfer
    begin
      dei_field f;
      f = field_of(video, 20, 2);
      scl_hold_at_pair = delivered_pairs + 50;
      scl_hold_length = 60;
      send(f);
      wait_idle(0);
      f = field_of(video, 21, 2);
      send(f);
      while (dma_busy || dma_queue.size() > 0) @(posedge vclk);
      scl_hold = 120;
      wait_idle();
    end

    // A line that follows a drained line, paused once its first pair is at the window head.
    // The gated clock must tick for the beat, the history read and the read data register,
    // and nothing more.
    for (int k = 0; k < 2; k++) begin
      dei_field f;
      int first_line;
      f = field_of(video, 30 + k, 3);
      first_line = f.bottom ? 1 : 2;
      foreach (f.line_first[j]) begin
        f.gap[f.line_first[j] + f.line_length[j] - 1] = 80;
        if (j >= first_line) begin
          int beat;
          beat = f.line_first[j] + 1;
          f.gap[beat] = 40;
          probe(f, beat, 3, 3, $sformatf("%s line %0d, pause after pair 1", f.label, j));
        end
      end
      send(f);
      wait_idle();
    end

    // The first line after a vclk reset, paused before its first pair reaches the back end
    // (bottom field) or in the priming line (top field). Only the beat itself and a history
    // read with its register may tick the gated clock.
    for (int k = 1; k <= CENTER + 2; k++) begin
      for (int n = 40; n < 42; n++) begin
        dei_field f;
        f = field_of(video, n, 0);
        if (f.bottom && k >= CENTER) continue;
        f.gap[k - 1] = 40;
        probe(f, k - 1, 1, 3, $sformatf("%s after a vclk reset, pause after %0d transfers", f.label, k));
        vclk_reset_offer(f);
        wait_idle();
      end
    end

    // a vclk reset in mid-line
    send(field_of(video, 50, 1));
    repeat (90) @(posedge vclk);
    vclk_reset_offer(field_of(video, 51, 1));
    wait_idle();
    status_check("gate");

    if (probes.size() > 0 || probes_judged == 0) fail("not every probe was reached");
    note($sformatf("%0d idle gaps, gate open for at most %0d cycles after a field's last pair, closed for %0d cycles in all",
                   idle_gaps, idle_open_max, closed_cycles));
    if (idle_gaps < 10) fail("too few idle gaps after a field");
  endtask

  // Field 2 of this scene has F(n) white and F(n-1) black, so every sample combs against the
  // previous field. 560 lines of 1,920 pixels give 1,075,200 samples, above 2^20.
  task automatic test_comb();
    scene_t flash;
    bit [31:0] value;
    flash = dei_picture::make_scene(KIND_FLASH, 1, 560, 960, 1, 0);
    send(field_of(flash, 2, 1));
    wait_idle();
    status_check("comb");
    reg_read(REG_FIELD_CP, value);
    note($sformatf("FIELD_CP reads %0d, model %0d", value, cp_seen));
    if (cp_seen < (1 << 20) || value[20] !== 1'b1) fail("the field's comb count does not reach bit 20");
  endtask

  // MAIN
  initial begin : watchdog
    real limit_us;
    limit_us = 1000.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    $display("ERROR: watchdog after %0.1f us", limit_us);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  initial begin : sequencer
    void'($value$plusargs("test=%s", test_name));
    config_used = dei_registers::decode(dei_registers::reset_set());

    // both resets for 6 cfg_clk cycles load the reset set
    vclk_rst_n = 0;
    cfg_rst_n = 0;
    repeat (6) @(posedge cfg_clk);
    @(posedge vclk);
    #(vclk_period_ns / 4.0);
    vclk_rst_n = 1;
    @(posedge cfg_clk);
    #(cfg_period_ns / 4.0);
    cfg_rst_n = 1;
    repeat (4) @(posedge cfg_clk);

    note($sformatf("test %s, vclk %0.3f ns", test_name, vclk_period_ns));
    if (dei_gate_probe_pkg::root_gates != 1) begin
      $display("BENCH FAIL: %0d root clock gate cells found", dei_gate_probe_pkg::root_gates);
      $finish;
    end
    case (test_name)
      "gate": test_gate();
      "comb": test_comb();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_idle(40);
    if (pairs_checked == 0) fail("no output pair was checked");
    note($sformatf("%0d pairs checked, %0d vclk cycles", pairs_checked, vclk_edges));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
