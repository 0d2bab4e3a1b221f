`timescale 1ns/1ps

module dei_tb;
  import dei_model_pkg::*;
  import dei_pictures_pkg::*;

  // CLOCKS AND RESETS
  real vclk_period_ns = 0.909;
  real fclk_period_ns = 1.0;
  real cfg_period_ns = 5.0;
  bit vclk_run = 1;
  bit cfg_clk_run = 1;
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
  logic scl_ready = 0;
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

  // The vclk period comes from +period_ns, split into whole picoseconds.
  initial begin : vclk_source
    int high_ps;
    int low_ps;
    void'($value$plusargs("period_ns=%f", vclk_period_ns));
    high_ps = int'(vclk_period_ns * 500.0);
    low_ps = int'(vclk_period_ns * 1000.0) - high_ps;
    forever begin
      #(low_ps * 0.001);
      if (vclk_run) vclk = 1;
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
      if (cfg_clk_run || cfg_clk) cfg_clk = ~cfg_clk;
    end
  end

  // TEST SELECTION AND RANDOM NUMBERS
  string test_name = "workload";
  int seed = 1;
  bit [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned rand32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'(rand32() % (high - low + 1));
  endfunction

  // FAILURES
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

  // RESET AND EDGE BOOKKEEPING
  // The port registers reset at the third edge of the reset: two for the synchronizer
  // and one for the synchronous reset itself.
  localparam int RESET_EDGES = 3;

  longint vclk_edges = 0;            // vclk rising edges so far
  int vclk_reset_edges = 0;          // rising edges in the present vclk reset
  bit vclk_acted = 0;
  int cfg_reset_edges = 0;
  int cfg_run_edges = 0;             // rising edges since the cfg_clk reset, up to 2
  bit cfg_acted = 0;
  realtime cfg_release_time = -1.0;
  realtime vclk_assert_time = 0;
  int both_reset_edges = 0;          // cfg_clk edges with both resets asserted

  always @(posedge vclk) begin
    vclk_edges <= vclk_edges + 1;
    vclk_reset_edges <= vclk_rst_n ? 0 : vclk_reset_edges + 1;
  end

  always @(posedge cfg_clk) begin
    cfg_reset_edges <= cfg_rst_n ? 0 : cfg_reset_edges + 1;
    cfg_run_edges <= !cfg_rst_n ? 0 : (cfg_run_edges < 2) ? cfg_run_edges + 1 : 2;
  end

  always @(negedge vclk_rst_n) vclk_assert_time = $realtime;

  // MODEL AND SCOREBOARD STATE
  dei_model model = new;
  int field_count = 0;

  // configuration sets that vclk may hold, in the order they were issued
  set_t log_set [$];
  realtime log_issue [$];
  realtime log_confirm [$];          // negative until COMMIT[0] has read 0
  int resolved_floor = 0;

  dei_field pending_fields [$];      // offered, not yet output
  dei_field out_field;               // field being output
  bit out_active = 0;
  dei_result candidate [$];
  int candidate_set [$];
  bit candidate_alive [$];
  int out_index = 0;

  status_t snapshot_value [$];
  realtime snapshot_capture [$];
  realtime snapshot_output [$];

  // figures
  bit measure_rate = 0;
  longint line_start_edge = -1;
  int line_start_field = -1;
  int line_start_index = 0;
  int line_cycles_max = 0;
  int latency_min [2] = '{1000, 1000};
  int latency_max [2] = '{0, 0};
  int latency_count [2] = '{0, 0};
  longint scl_load_edge = 0;
  int pairs_checked = 0;
  int film_pairs_seen = 0;
  int mode_seen [3] = '{0, 0, 0};
  int mixed_seen = 0;
  int history_fed_seen = 0;

  function automatic void log_commit(set_t s, realtime issue, realtime confirm);
    log_set.push_back(s);
    log_issue.push_back(issue);
    log_confirm.push_back(confirm);
  endfunction

  // Candidates run from the newest set confirmed before the field was offered up to every
  // set issued since, because a commit may meet the field start.
  function automatic void expand_field(dei_field f);
    int low;
    f.regularize();
    low = resolved_floor;
    for (int e = log_set.size() - 1; e >= 0; e--) begin
      if (log_confirm[e] >= 0 && log_confirm[e] <= f.offer_time) begin
        if (e > low) low = e;
        break;
      end
    end
    candidate.delete();
    candidate_set.delete();
    candidate_alive.delete();
    for (int e = low; e < log_set.size(); e++) begin
      bit seen;
      if (log_issue[e] > $realtime - LATENCY * vclk_period_ns) continue;
      seen = 0;
      foreach (candidate_set[k]) if (log_set[candidate_set[k]] == log_set[e]) seen = 1;
      if (seen) continue;
      candidate.push_back(model.process(dei_registers::decode(log_set[e]), f));
      candidate_set.push_back(e);
      candidate_alive.push_back(1);
    end
    out_field = f;
    out_active = 1;
    out_index = 0;
  endfunction

  function automatic string pair_text(out_t d, bit sof, bit eol, bit eof, bit [1:0] src);
    return $sformatf("data %023h sof %0d eol %0d eof %0d src %0d", d, sof, eol, eof, src);
  endfunction

  function automatic void resolve_field();
    int k;
    status_t w;
    string parity;
    k = -1;
    foreach (candidate_alive[i]) if (candidate_alive[i] && k < 0) k = i;
    if (k < 0) k = 0;
    if (candidate_set[k] > resolved_floor) resolved_floor = candidate_set[k];
    w = model.commit_result(candidate[k]);
    snapshot_value.push_back(w);
    snapshot_capture.push_back(out_field.last_capture_time);
    snapshot_output.push_back($realtime);
    mode_seen[candidate[k].state_in.mode]++;
    if (candidate[k].state_in.mode != MODE_VIDEO && candidate[k].state_in.flags != 32'hFFFF_FFFF) mixed_seen++;
    film_pairs_seen += candidate[k].film_pairs;
    history_fed_seen += candidate[k].history_fed;
    if (out_field.frame.size() > 0 && out_index != out_field.frame.size() / 2)
      fail($sformatf("%s gave %0d frame lines, the picture has %0d", out_field.label,
                     2 * out_index / out_field.pairs, out_field.frame.size() / out_field.pairs));
    parity = out_field.bottom ? "bottom" : "top";
    note($sformatf("%s (%s, %0d pairs x %0d lines, set %0d of %0d) done: mode %s partner %0d, next %s%s%s",
                   out_field.label, parity, out_field.pairs, out_field.outputs(),
                   candidate_set[k], log_set.size() - 1, dei_registers::mode_name(candidate[k].state_in.mode), candidate[k].state_in.partner,
                   dei_registers::mode_name(candidate[k].state_out.mode), (candidate.size() > 1) ? $sformatf(", %0d sets possible", candidate.size()) : "",
                   (candidate[k].state_in.mode != MODE_VIDEO) ? $sformatf(", flags %08h", candidate[k].state_in.flags) : ""));
    out_active = 0;
  endfunction

  function automatic void check_output(out_t d, bit sof, bit eol, bit eof, bit [1:0] src);
    if (!out_active && pending_fields.size() == 0) fail($sformatf("output pair with none expected: %s", pair_text(d, sof, eol, eof, src)));
    else compare_output(d, sof, eol, eof, src);
  endfunction

  // Both frame lines of the pair against the picture itself, independent of the model.
  function automatic void frame_check(out_t d);
    int line;
    int p;
    bit [39:0] even;
    bit [39:0] odd;
    line = out_index / out_field.pairs;
    p = out_index % out_field.pairs;
    if ((2 * line + 2) * out_field.pairs > out_field.frame.size()) begin
      fail($sformatf("%s output line %0d is beyond the picture", out_field.label, line));
      return;
    end
    even = out_field.frame[2 * line * out_field.pairs + p];
    odd = out_field.frame[(2 * line + 1) * out_field.pairs + p];
    if (d[39:0] != even || d[79:40] != odd || d[91:80] != 0)
      fail($sformatf("%s frame lines %0d and %0d pair %0d\n  got     %03h %010h %010h\n  picture 000 %010h %010h",
                     out_field.label, 2 * line, 2 * line + 1, p, d[91:80], d[79:40], d[39:0], odd, even));
  endfunction

  function automatic void compare_output(out_t d, bit sof, bit eol, bit eof, bit [1:0] src);
    int alive;
    int first;
    if (!out_active) expand_field(pending_fields.pop_front());
    alive = 0;
    first = -1;
    foreach (candidate[k]) begin
      pair_t e;
      if (!candidate_alive[k]) continue;
      if (first < 0) first = k;
      e = candidate[k].pair[out_index];
      if (e.data == d && e.sof == sof && e.eol == eol && e.eof == eof && e.src == src) alive++;
      else candidate_alive[k] = 0;
    end
    if (alive == 0) begin
      pair_t e;
      int line;
      e = candidate[first].pair[out_index];
      line = out_index / out_field.pairs;
      fail($sformatf("%s output line %0d pair %0d\n  got      %s\n  expected %s",
                     out_field.label, line, out_index % out_field.pairs,
                     pair_text(d, sof, eol, eof, src), pair_text(e.data, e.sof, e.eol, e.eof, e.src)));
      candidate_alive[first] = 1;
    end
    if (out_field.frame.size() > 0) frame_check(d);
    pairs_checked++;

    // latency at full rate, away from the line start
    if (measure_rate) begin
      pair_t e;
      e = candidate[first].pair[out_index];
      if (e.beat >= 0 && out_field.beat_position[e.beat] >= 2) begin
        int mode;
        int latency;
        mode = (candidate[first].state_in.mode != MODE_VIDEO && candidate[first].film_pairs > 0) ? 1 : 0;
        latency = int'(scl_load_edge - out_field.capture[e.beat]);
        if (latency < latency_min[mode]) latency_min[mode] = latency;
        if (latency > latency_max[mode]) latency_max[mode] = latency;
        latency_count[mode]++;
        if (latency != LATENCY)
          fail($sformatf("%s pair %0d: latency %0d cycles at full rate, expected %0d", out_field.label, out_index, latency, LATENCY));
      end
    end

    out_index++;
    if (out_index == candidate[first].pair.size()) resolve_field();
  endfunction

  // vclk keeps its configuration sets through its own reset, so only the pipeline and
  // the cadence state start over.
  function automatic void expectation_reset();
    pending_fields.delete();
    out_active = 0;
    candidate.delete();
    candidate_set.delete();
    candidate_alive.delete();
    model.reset();
  endfunction

  // Both resets together, as at power-up, drop a commit that is not yet answered and return
  // vclk to the reset set.
  int power_ups = 0;
  int both_reset_count = 0;          // power_ups at the last check
  int commit_steps = 0;              // commits written since both resets

  function automatic void power_up_reset();
    while (log_confirm.size() > 0 && log_confirm[log_confirm.size() - 1] < 0) begin
      void'(log_set.pop_back());
      void'(log_issue.pop_back());
      void'(log_confirm.pop_back());
    end
    log_commit(dei_registers::reset_set(), $realtime, $realtime);
    resolved_floor = log_set.size() - 1;
    power_ups++;
    commit_steps = 0;
  endfunction

  function automatic bit nothing_due();
    return !out_active && pending_fields.size() == 0;
  endfunction

  // SCALER DRIVER
  int scl_mode = 0;                  // 0 always ready, 1 random, 2 planned by line phase
  int scl_ready_percent = 50;
  int scl_hold = 0;
  int stall_phase = 0;
  int stall_length = 1;
  int line_phase = 0;
  bit stall_armed = 0;
  int long_stall_at_eof = 0;
  int eof_countdown = -1;
  localparam int STALL_PHASES = 52;  // a 40-pair line with its flush and holding cycles, and more
  bit [STALL_PHASES-1:0] stall_phases_hit = '0;

  // DMA DRIVER
  dei_field dma_queue [$];
  dei_field dma_field;
  bit dma_busy = 0;                  // dma_field holds a field being offered
  int dma_index = 0;
  int dma_gap = 0;
  int dma_gap_mode = 0;              // 0 none, 1 random, 2 planned by line phase, 3 long, 4 planned per beat
  int pairs_due = 0;                 // output pairs of every complete DMA line taken
  int gap_phase = 0;
  int gap_length = 1;
  int gap_line = -1;                 // DMA line that took the last planned gap
  int long_gap_position = 5;
  bit gap_after_eol = 0;
  bit [63:0] gap_positions_hit = '0;
  bit [63:0] short_gaps_hit = '0;    // by length 1 to 8 and position mod 8
  bit [7:0] long_gaps_hit = '0;      // 20 to 60 cycles, by position mod 8
  bit reset_tail = 0;                // offer the rest of a field cut by a vclk reset
  bit reset_garbage = 0;             // offer garbage while the vclk reset holds dma_ready low

  // The wait for the walk falls in the line after a field end, whose first transfer
  // is held while the walk runs, so only later lines are held to N + W + 2.
  function automatic void dma_line_started(dei_field f, int index);
    int cycles;
    int pairs;
    if (measure_rate && line_start_edge >= 0) begin
      cycles = int'(vclk_edges - line_start_edge);
      if (cycles > line_cycles_max) line_cycles_max = cycles;
      pairs = f.line_length[0];
      if (line_start_field == f.id && line_start_index > 0 && cycles != pairs + W + 2)
        fail($sformatf("%s: a line took %0d cycles at full rate, not N + W + 2 = %0d", f.label, cycles, pairs + W + 2));
    end
    line_start_edge = vclk_edges;
    line_start_field = f.id;
    line_start_index = index;
  endfunction

  function automatic void dma_step(bit taken);
    if (taken && dma_busy) begin
      dma_field.capture.push_back(vclk_edges);
      dma_field.last_capture_time = $realtime;
      if (dma_field.beat_line_start[dma_index] && !dma_field.junk) begin
        dma_line_started(dma_field, dma_index);
        line_phase_start();
      end
      if (dma_field.beat_eol[dma_index] && !dma_field.junk && (dma_field.bottom || dma_field.beat_line[dma_index] > 0))
        pairs_due += regular_pairs(dma_field.line_length[0]);
      if (dma_gap_mode == 3) dma_gap = dma_field.beat_eol[dma_index] ? 60 : (dma_field.beat_position[dma_index] == long_gap_position ? 40 : 0);
      gap_after_eol = dma_field.beat_eol[dma_index];
      if (dma_gap_mode == 3 && dma_field.beat_eol[dma_index]) long_gap_position = (long_gap_position + 11) % dma_field.line_length[0];
      if (dma_gap_mode == 4 && dma_index < dma_field.gap.size()) begin
        dma_gap = dma_field.gap[dma_index];
        gap_taken(dma_field.beat_position[dma_index], dma_gap);
      end
      dma_index++;
      if (dma_index == dma_field.beat.size()) begin
        dma_busy = 0;
        if (long_stall_at_eof > 0) eof_countdown = 12;
      end
      if (dma_gap_mode == 1 && rand_range(0, 3) == 0) dma_gap = rand_range(1, 8);
    end
    if (!dma_valid || taken || !vclk_rst_n) dma_offer();
  endfunction

  function automatic void gap_taken(int position, int cycles);
    if (cycles >= 1 && cycles <= 8) short_gaps_hit[8 * (cycles - 1) + position % 8] = 1;
    if (cycles >= 20 && cycles <= 60) long_gaps_hit[position % 8] = 1;
  endfunction

  function automatic int regular_pairs(int first_line);
    return (first_line < MIN_PAIRS) ? MIN_PAIRS : (first_line > MAX_PAIRS) ? MAX_PAIRS : first_line;
  endfunction

  // After a long gap every line that was taken in full has left the block, because
  // the flush beats push the last pairs through without waiting for the next line.
  function automatic void dma_offer();
    if (dma_gap_mode == 3 && gap_after_eol && dma_gap == 1 && pairs_checked != pairs_due)
      fail($sformatf("%0d pairs of complete lines still inside after a long input gap", pairs_due - pairs_checked));
    if (!dma_busy && dma_queue.size() > 0 && vclk_rst_n) begin
      dma_field = dma_queue.pop_front();
      dma_busy = 1;
      dma_index = 0;
      if (!dma_field.junk) pending_fields.push_back(dma_field);
    end
    if (dma_busy && dma_gap_mode == 2 && dma_gap == 0) begin
      int line;
      line = dma_field.id * 4096 + dma_index - dma_field.beat_position[dma_index];
      if (line != gap_line && dma_field.beat_position[dma_index] == gap_phase % dma_field.line_length[0]) begin
        dma_gap = gap_length;
        gap_positions_hit[dma_field.beat_position[dma_index]] = 1;
        gap_line = line;
        gap_phase = gap_phase + 7;
        gap_length = gap_length % 8 + 1;
      end
    end

    if (dma_busy && dma_gap == 0 && vclk_rst_n) begin
      if (dma_index == 0) dma_field.offer_time = $realtime;
      dma_valid = 1;
      dma_data = dma_field.beat[dma_index];
      dma_sof = (dma_index == 0) && !dma_field.junk;
      dma_eol = dma_field.beat_eol[dma_index];
      dma_eof = (dma_index == dma_field.beat.size() - 1);
      dma_src = dma_field.src;
      dma_bottom = dma_field.bottom;
    end else begin
      if (dma_gap > 0) dma_gap--;
      dma_valid = reset_garbage && !vclk_rst_n && vclk_reset_edges >= RESET_EDGES;
      dma_data = 172'({rand32(), rand32(), rand32(), rand32(), rand32(), rand32()});
      dma_sof = rand32() % 2 == 1;
      dma_eol = rand32() % 2 == 1;
      dma_eof = rand32() % 2 == 1;
      if (!dma_busy || dma_valid) begin
        dma_src = 2'(rand32());
        dma_bottom = rand32() % 2 == 1;
      end
    end
  endfunction

  // SCALER READY PATTERN
  function automatic void line_phase_start();
    line_phase = 0;
    stall_armed = 1;
  endfunction

  function automatic void scl_step();
    if (scl_mode == 2 && stall_armed && line_phase == stall_phase) begin
      scl_hold = stall_length;
      stall_phases_hit[stall_phase] = 1;
      stall_armed = 0;
      stall_phase = (stall_phase + 5) % STALL_PHASES;
      stall_length = stall_length % 20 + 1;
    end
    if (eof_countdown > 0) begin
      eof_countdown--;
      if (eof_countdown == 0) begin
        note($sformatf("scaler stalls for %0d cycles from 12 cycles after dma_eof", long_stall_at_eof));
        scl_hold = long_stall_at_eof;
        eof_countdown = -1;
      end
    end
    line_phase++;
    if (scl_hold > 0) begin
      scl_hold--;
      scl_ready = 0;
    end else if (scl_mode == 1) begin
      scl_ready = (rand_range(0, 99) < scl_ready_percent);
    end else begin
      scl_ready = 1;
    end
  endfunction

  // VCLK PORT MONITOR
  bit dma_ready_seen = 0;
  bit scl_valid_seen = 0;
  out_t scl_data_seen = '0;
  bit [4:0] scl_frame_seen = '0;
  bit scl_zero_expected = 0;
  int stalled_cycles = 0;
  int dma_idle_cycles = 0;
  int scl_ready_cycles = 0;

  // A complete line owes at most 31 padding beats, W + 2 flush beats and the latency, and
  // may wait for the line ahead of it, so 200 cycles leave a wide margin.
  localparam int DRAIN_CYCLES = 200;


  always @(negedge vclk) begin : vclk_monitor
    bit dma_taken;
    bit scl_taken;
    bit [4:0] frame;

    if (vclk_reset_edges >= RESET_EDGES) vclk_acted = 1;
    frame = {scl_src, scl_eof, scl_eol, scl_sof};
    dma_taken = vclk_acted && dma_valid && dma_ready_seen && vclk_reset_edges == 0;
    scl_taken = vclk_acted && scl_valid_seen && scl_ready && vclk_reset_edges < RESET_EDGES;

    // reset
    if (vclk_reset_edges == RESET_EDGES) begin
      expectation_reset();
      if (dma_busy && reset_tail && dma_index > 0) begin
        dei_field tail;
        tail = new(-1, dma_field.bottom, dma_field.src);
        tail.junk = 1;
        for (int i = dma_index; i < dma_field.beat.size(); i++) begin
          tail.beat.push_back(dma_field.beat[i]);
          tail.beat_eol.push_back(dma_field.beat_eol[i]);
          tail.beat_line_start.push_back(dma_field.beat_line_start[i]);
          tail.beat_position.push_back(dma_field.beat_position[i]);
          tail.beat_line.push_back(dma_field.beat_line[i]);
        end
        tail.line_length.push_back(dma_field.line_length[0]);
        dma_queue.push_front(tail);
      end
      dma_busy = 0;
      dma_gap = 0;
      line_start_edge = -1;
      pairs_due = pairs_checked;
    end
    if (vclk_acted && vclk_reset_edges >= RESET_EDGES) begin
      if (dma_ready !== 1'b0) fail("dma_ready is not 0 in the vclk reset");
      if (scl_valid !== 1'b0) fail("scl_valid is not 0 in the vclk reset");
    end
    if (vclk_reset_edges >= 6) scl_zero_expected = 1;

    // output transfer at the last edge
    if (scl_taken) begin
      check_output(scl_data_seen, scl_frame_seen[0], scl_frame_seen[1], scl_frame_seen[2], scl_frame_seen[4:3]);
      stalled_cycles = 0;
    end

    // output rules
    if (vclk_acted && vclk_reset_edges == 0) begin
      if ($isunknown({dma_ready, scl_valid})) fail("dma_ready or scl_valid unknown");
      if (scl_valid === 1'b1 && $isunknown({scl_data, frame})) fail("scl_data or framing unknown while scl_valid is 1");
      if (scl_valid_seen && !scl_ready && !scl_taken) begin
        if (scl_valid !== 1'b1) fail("scl_valid fell while the pair was refused");
        else if (scl_data !== scl_data_seen || frame !== scl_frame_seen) fail("refused pair changed on the port");
      end
      if (scl_valid === 1'b0 && !scl_zero_expected && (scl_data !== scl_data_seen || frame !== scl_frame_seen))
        fail($sformatf("scl_data or framing changed while scl_valid is 0: %s", pair_text(scl_data, frame[0], frame[1], frame[2], frame[4:3])));
      if (scl_valid === 1'b0 && scl_zero_expected && (scl_data !== '0 || frame !== '0))
        fail("scl_data or framing not 0 after the vclk reset");
      if (scl_valid === 1'b1) scl_zero_expected = 0;
      if (scl_valid === 1'b1 && (!scl_valid_seen || scl_taken)) scl_load_edge = vclk_edges;
    end

    // progress
    if (!nothing_due()) begin
      stalled_cycles++;
      if (stalled_cycles == 4000) fail("no output pair for 4,000 cycles while pairs are due");
    end else begin
      stalled_cycles = 0;
    end

    // complete lines drain while the DMA pauses
    dma_idle_cycles = (vclk_acted && vclk_reset_edges == 0 && !dma_valid) ? dma_idle_cycles + 1 : 0;
    scl_ready_cycles = scl_ready ? scl_ready_cycles + 1 : 0;
    if (dma_idle_cycles == DRAIN_CYCLES && scl_ready_cycles >= DRAIN_CYCLES && pairs_checked < pairs_due)
      fail($sformatf("%0d pairs of complete lines still inside after %0d cycles without input", pairs_due - pairs_checked, DRAIN_CYCLES));

    // drive
    if (vclk_acted) dma_step(dma_taken);
    scl_step();

    dma_ready_seen = (dma_ready === 1'b1);
    scl_valid_seen = (scl_valid === 1'b1);
    scl_data_seen = scl_data;
    scl_frame_seen = frame;
  end

  // PASS-THROUGH
  bit [287:0] pt_history [2];
  int pt_edges = 0;
  bit [31:0] pt_random_state = 32'h1234_5677;

  function automatic bit [31:0] pt_rand();
    pt_random_state = pt_random_state ^ (pt_random_state << 13);
    pt_random_state = pt_random_state ^ (pt_random_state >> 17);
    pt_random_state = pt_random_state ^ (pt_random_state << 5);
    return pt_random_state;
  endfunction

  always @(negedge fclk) begin : pt_monitor
    if (pt_edges >= 2 && pt_out_data !== pt_history[1])
      fail($sformatf("pt_out_data %072h, expected %072h", pt_out_data, pt_history[1]));
    pt_history[1] = pt_history[0];
    for (int i = 0; i < 9; i++) pt_history[0][32*i +: 32] = pt_rand();
    pt_in_data = pt_history[0];
    if (pt_edges < 2) pt_edges++;
  end

  // REGISTER PORT
  // The master changes reg_req after a falling edge, and reg_ack follows at the second
  // rising edge after it, both ways. A request raised in the first two cycles after a
  // cfg_clk reset also waits for the reset synchronizer.
  localparam int ACK_EDGES = 2;

  typedef struct {
    bit we;
    int addr;
    bit [31:0] data;
  } reg_op_t;

  localparam int COMMIT_IDLE = 0;
  localparam int COMMIT_PENDING = 1;
  localparam int COMMIT_UNKNOWN = 2;

  reg_op_t reg_queue [$];
  reg_op_t reg_now;
  int reg_phase = 0;
  int reg_edges = 0;
  int reg_done = 0;
  bit [31:0] reg_result = '0;
  int reg_sync_wait = 0;
  realtime reg_start_time = 0;
  bit [31:0] regfile [32];
  bit write_refused = 0;
  int commit_state = COMMIT_IDLE;

  function automatic void regfile_reset();
    for (int a = 0; a < 32; a++) regfile[a] = dei_registers::reset_value(a) & dei_registers::mask(a);
    write_refused = 0;
    commit_state = COMMIT_IDLE;
  endfunction

  function automatic set_t regfile_set();
    set_t s;
    s = '0;
    for (int a = 0; a < 32; a++) s[a*32 +: 32] = regfile[a];
    return s;
  endfunction

  // Effect of an access that has just been acknowledged, and the check of its read data.
  function automatic void reg_complete(reg_op_t op, bit [31:0] value);
    if (op.we) begin
      if (dei_registers::is_set(op.addr)) begin
        if (commit_state == COMMIT_IDLE) regfile[op.addr] = op.data & dei_registers::mask(op.addr);
        else if (commit_state == COMMIT_PENDING) write_refused = 1;
        else fail($sformatf("testbench wrote register %03h while a commit may be pending", op.addr));
      end else if (op.addr == REG_COMMIT && op.data[0]) begin
        if (commit_state == COMMIT_IDLE) begin
          log_commit(regfile_set(), reg_start_time, -1.0);
          commit_steps++;
          commit_state = (vclk_run && !(vclk_rst_n === 1'b0 && reg_start_time > vclk_assert_time)) ? COMMIT_UNKNOWN : COMMIT_PENDING;
        end else if (commit_state == COMMIT_PENDING) begin
          write_refused = 1;
        end else begin
          fail("testbench committed while a commit may be pending");
        end
      end else if (op.addr == REG_STATUS && op.data[0]) begin
        write_refused = 0;
      end
    end else begin
      reg_read_check(op, value);
    end
  endfunction

  function automatic void reg_read_check(reg_op_t op, bit [31:0] value);
    bit [31:0] expected;
    bit check;
    check = 1;
    expected = 0;
    if (op.addr == REG_ID) expected = ID_VALUE;
    else if (dei_registers::is_set(op.addr)) expected = regfile[op.addr];
    else if (op.addr == REG_STATUS) expected = {31'h0, write_refused};
    else if (op.addr == REG_COMMIT) begin
      check = 0;
      if (value[31:1] != 0) fail($sformatf("COMMIT reads %08h", value));
      if (commit_state == COMMIT_IDLE && value[0]) fail("COMMIT[0] reads 1 with no commit pending");
      if (commit_state == COMMIT_PENDING && !value[0]) fail("COMMIT[0] reads 0 while vclk cannot have answered");
      if (commit_state == COMMIT_UNKNOWN && !value[0]) begin
        commit_state = COMMIT_IDLE;
        foreach (log_confirm[e]) if (log_confirm[e] < 0) log_confirm[e] = $realtime;
      end
    end else if (op.addr >= REG_FIELD && op.addr < REG_FIELD + STATUS_WORDS) check = 0;
    if (check && value !== expected)
      fail($sformatf("register %03h reads %08h, expected %08h", op.addr, value, expected));
  endfunction

  // A commit requested in a vclk reset waits for its end, and one made before it
  // may still be answered or not.
  always @(posedge vclk_rst_n) if (commit_state == COMMIT_PENDING && vclk_run) commit_state = COMMIT_UNKNOWN;

  always @(negedge cfg_clk) begin : cfg_monitor
    if (cfg_reset_edges >= RESET_EDGES) cfg_acted = 1;
    both_reset_edges = (cfg_rst_n === 1'b0 && vclk_rst_n === 1'b0) ? both_reset_edges + 1 : 0;
    if (both_reset_edges == 4) begin
      power_up_reset();
      commit_state = COMMIT_IDLE;
    end

    if (cfg_acted && cfg_reset_edges >= RESET_EDGES) begin
      if (reg_ack !== 1'b0 || reg_rdata !== '0) fail("reg_ack or reg_rdata not 0 in the cfg_clk reset");
    end else if (cfg_acted) begin
      if ($isunknown(reg_ack)) fail("reg_ack unknown");
      if (reg_ack !== 1'b1 && reg_rdata !== '0) fail($sformatf("reg_rdata %08h while reg_ack is 0", reg_rdata));
    end

    case (reg_phase)
      1: begin
        reg_edges++;
        if (reg_ack === 1'b1) begin
          if (reg_edges != ACK_EDGES + reg_sync_wait)
            fail($sformatf("reg_ack after %0d edges with reg_req high, expected %0d", reg_edges, ACK_EDGES + reg_sync_wait));
          reg_result = reg_rdata;
          reg_complete(reg_now, reg_rdata);
          reg_req = 0;
          reg_phase = 2;
          reg_edges = 0;
        end else if (reg_edges == ACK_EDGES + 8) begin
          fail($sformatf("no reg_ack for register %03h", reg_now.addr));
        end
      end
      2: begin
        reg_edges++;
        if (reg_ack === 1'b0) begin
          if (reg_edges != ACK_EDGES) fail($sformatf("reg_ack fell %0d edges after reg_req, expected %0d", reg_edges, ACK_EDGES));
          reg_phase = 0;
          reg_done++;
        end else if (reg_edges == ACK_EDGES + 4) begin
          fail("reg_ack did not fall after reg_req fell");
        end
      end
      default: begin
        if (cfg_acted && cfg_reset_edges == 0 && reg_ack === 1'b1) fail("reg_ack without a request");
      end
    endcase

    if (reg_phase == 0) begin
      if (reg_queue.size() > 0 && cfg_rst_n === 1'b1 && cfg_acted) begin
        reg_now = reg_queue.pop_front();
        reg_req = 1;
        reg_we = reg_now.we;
        reg_addr = 10'(reg_now.addr);
        reg_wdata = reg_now.we ? reg_now.data : rand32();
        reg_phase = 1;
        reg_edges = 0;
        reg_sync_wait = 2 - cfg_run_edges;
        reg_start_time = $realtime;
      end else begin
        reg_req = 0;
        reg_we = rand32() % 2 == 1;
        reg_addr = 10'(rand32());
        reg_wdata = rand32();
      end
    end
  end

  // SEQUENCER HELPERS
  task automatic vclk_cycles(int n);
    repeat (n) @(posedge vclk);
  endtask

  task automatic reg_access(bit we, int addr, bit [31:0] data, output bit [31:0] value);
    reg_op_t op;
    int ticket;
    int waited;
    op.we = we;
    op.addr = addr;
    op.data = data;
    ticket = reg_done + reg_queue.size() + ((reg_phase != 0) ? 1 : 0) + 1;
    reg_queue.push_back(op);
    waited = 0;
    while (reg_done < ticket) begin
      @(posedge cfg_clk);
      waited++;
      if (waited > 200) begin
        fail($sformatf("register access %03h never completed", addr));
        $display("BENCH FAIL: register port hung");
        $finish;
      end
    end
    value = reg_result;
  endtask

  task automatic reg_write(int addr, bit [31:0] data);
    bit [31:0] unused;
    reg_access(1, addr, data, unused);
  endtask

  task automatic reg_read(int addr, output bit [31:0] value);
    reg_access(0, addr, 0, value);
  endtask

  task automatic reg_check(int addr);
    bit [31:0] unused;
    reg_access(0, addr, 0, unused);
  endtask

  task automatic commit_wait();
    bit [31:0] value;
    int polls;
    polls = 0;
    do begin
      reg_read(REG_COMMIT, value);
      polls++;
      if (polls > 40) begin
        fail("COMMIT[0] stays 1");
        break;
      end
    end while (value[0]);
  endtask

  // Writes the registers of the set that differ from the register file.
  task automatic set_write(set_t s);
    for (int a = 0; a < 32; a++) begin
      if (dei_registers::is_set(a) && (s[a*32 +: 32] & dei_registers::mask(a)) != regfile[a]) reg_write(a, s[a*32 +: 32]);
    end
  endtask

  task automatic commit_set(set_t s);
    set_write(s);
    reg_write(REG_COMMIT, 1);
    commit_wait();
  endtask

  task automatic send(dei_field f);
    dma_queue.push_back(f);
  endtask

  task automatic wait_idle(int settle = 80);
    int waited;
    waited = 0;
    while (dma_queue.size() > 0 || dma_busy || !nothing_due()) begin
      @(posedge vclk);
      waited++;
      if (waited > 60000) begin
        fail("fields never completed");
        $display("BENCH FAIL: hung");
        $finish;
      end
    end
    vclk_cycles(settle);
  endtask

  task automatic vclk_reset_pulse(int cycles);
    @(posedge vclk);
    #(vclk_period_ns / 4.0);
    vclk_rst_n = 0;
    vclk_cycles(cycles);
    #(vclk_period_ns / 4.0);
    vclk_rst_n = 1;
  endtask

  // The DMA offers garbage while dma_ready is held low, and the driver's own offer, if
  // any, replaces it when the reset ends.
  task automatic vclk_reset_garbage(int cycles, dei_field first [$]);
    reset_garbage = 1;
    @(posedge vclk);
    #(vclk_period_ns / 4.0);
    vclk_rst_n = 0;
    vclk_cycles(cycles);
    foreach (first[i]) send(first[i]);
    #(vclk_period_ns / 4.0);
    vclk_rst_n = 1;
    dma_offer();
    reset_garbage = 0;
  endtask

  task automatic cfg_reset_assert();
    @(posedge cfg_clk);
    #(cfg_period_ns / 4.0);
    cfg_rst_n = 0;
  endtask

  task automatic cfg_reset_release();
    @(posedge cfg_clk);
    #(cfg_period_ns / 4.0);
    if (commit_state == COMMIT_PENDING) begin
      void'(log_set.pop_back());
      void'(log_issue.pop_back());
      void'(log_confirm.pop_back());
      commit_steps--;
    end
    regfile_reset();
    cfg_rst_n = 1;
    cfg_release_time = $realtime;
  endtask

  function automatic dei_field field_of(scene_t s, int n, int src);
    field_count++;
    return dei_picture::make_field(s, n, 2'(src), field_count);
  endfunction

  // Transfers without dma_sof and with random framing, to be dropped.
  function automatic dei_field junk_field(int lines);
    dei_field f;
    f = new(-1, rand32() % 2 == 1, 2'(rand32()));
    f.junk = 1;
    for (int j = 0; j < lines; j++) begin
      beat_t line [$];
      for (int p = rand_range(1, 3); p > 0; p--) line.push_back(beat_t'({rand32(), rand32(), rand32(), rand32(), rand32(), rand32()}));
      f.add_line(line);
    end
    f.label = "junk";
    return f;
  endfunction

  function automatic dei_field field_lengths(scene_t s, int n, int src, int length [$]);
    field_count++;
    return dei_picture::make_field_lengths(s, n, 2'(src), field_count, length);
  endfunction

  // PLANNED GAPS
  localparam int DRAIN_GAP = 70;     // empties the back end behind a padded line
  localparam int LONG_GAP = 250;     // longer than the drain check

  function automatic void plan_gap(dei_field f, int beat, int cycles);
    if (beat >= 0 && f.gap[beat] < cycles) f.gap[beat] = cycles;
  endfunction

  // Line j is drained before its transfer at position[j] and paused for pause[j] cycles
  // after it. Where that transfer is the last of the line, the pause is long enough for
  // the drain check, and so is the gap after the field.
  function automatic dei_field field_drained(scene_t s, int n, int src, int length [$], int position [$], int pause [$]);
    dei_field f;
    f = field_lengths(s, n, src, length);
    foreach (f.beat[i]) f.gap.push_back(0);
    foreach (length[j]) begin
      int first;
      int last;
      first = f.line_first[j];
      last = first + length[j] - 1;
      plan_gap(f, first + position[j] - 1, DRAIN_GAP);
      plan_gap(f, first + position[j], (first + position[j] == last) ? LONG_GAP : pause[j]);
      plan_gap(f, last, pause[j]);
    end
    plan_gap(f, f.beat.size() - 1, LONG_GAP);
    return f;
  endfunction

  // STATUS CHECKS
  // A quiet check expects the newest status, or reset values after a cfg_clk reset.
  function automatic status_t newest_status();
    if (snapshot_value.size() > 0 && snapshot_output[snapshot_value.size() - 1] > cfg_release_time)
      return snapshot_value[snapshot_value.size() - 1];
    return '0;
  endfunction

  task automatic status_check(string where);
    status_t expected;
    bit [31:0] value;
    #(100.0);
    expected = newest_status();
    for (int i = 0; i < STATUS_WORDS; i++) begin
      reg_read(REG_FIELD + i, value);
      if (value !== expected[i*32 +: 32])
        fail($sformatf("%s: status register %03h reads %08h, expected %08h", where, REG_FIELD + i, value, expected[i*32 +: 32]));
    end
  endtask

  // Every address of the port, with the status quiet.
  task automatic register_map_check(string where);
    status_t expected;
    bit [31:0] value;
    #(100.0);
    expected = newest_status();
    for (int addr = 0; addr < 1024; addr++) begin
      if (addr >= REG_FIELD && addr < REG_FIELD + STATUS_WORDS) begin
        reg_read(addr, value);
        if (value !== expected[(addr - REG_FIELD)*32 +: 32])
          fail($sformatf("%s: status register %03h reads %08h, expected %08h", where, addr, value, expected[(addr - REG_FIELD)*32 +: 32]));
      end else begin
        reg_check(addr);
      end
    end
  endtask

  // Reads racing field ends are kept and judged once the fields are done.
  bit [31:0] race_value [$];
  int race_group [$];
  realtime group_start [$];
  realtime group_end [$];

  task automatic status_race_read();
    bit [31:0] value;
    int g;
    g = group_start.size();
    group_start.push_back($realtime);
    for (int i = 0; i <= STATUS_WORDS; i++) begin
      reg_read(REG_FIELD + (i % STATUS_WORDS), value);
      race_value.push_back(value);
      race_group.push_back(g);
    end
    group_end.push_back($realtime);
  endtask

  function automatic void judge_race_reads();
    realtime margin;
    margin = 300.0;
    for (int g = 0; g < group_start.size(); g++) begin
      status_t options [$];
      bit [31:0] value [STATUS_WORDS + 1];
      int low;
      int n;
      bit match;
      n = 0;
      foreach (race_group[i]) if (race_group[i] == g) begin
        value[n] = race_value[i];
        n++;
      end
      low = -1;
      foreach (snapshot_value[s]) if (snapshot_output[s] + margin <= group_start[g]) low = s;
      if (low < 0 || cfg_release_time >= snapshot_output[low]) options.push_back('0);
      foreach (snapshot_value[s]) if (s >= low && s >= 0 && snapshot_capture[s] <= group_end[g]) options.push_back(snapshot_value[s]);
      for (int i = 0; i <= STATUS_WORDS; i++) begin
        bit found;
        found = 0;
        foreach (options[o]) if (options[o][(i % STATUS_WORDS)*32 +: 32] == value[i]) found = 1;
        if (!found) fail($sformatf("status read %03h = %08h matches no field that could have ended", REG_FIELD + i % STATUS_WORDS, value[i]));
      end
      if (value[0] == value[STATUS_WORDS]) begin
        match = 0;
        foreach (options[o]) begin
          bit same;
          same = 1;
          for (int i = 0; i < STATUS_WORDS; i++) if (options[o][i*32 +: 32] != value[i]) same = 0;
          if (same) match = 1;
        end
        if (!match) fail($sformatf("status read group %0d mixes two fields", g));
      end
    end
    group_start.delete();
    group_end.delete();
    race_value.delete();
    race_group.delete();
  endfunction

  // CONFIGURATION SETS
  // Two sets that differ in every table that the pixel path reads, and in nothing
  // that the cadence unit reads.
  function automatic set_t set_alternative(set_t s);
    s = dei_registers::change(s, REG_MOTION, 32'h0C04_1818);
    s = dei_registers::change(s, REG_LUMA_THR0, 32'h6060_6060);
    s = dei_registers::change(s, REG_LUMA_THR0 + 1, 32'h5058_6068);
    s = dei_registers::change(s, REG_LUMA_THR0 + 2, 32'h3038_4048);
    s = dei_registers::change(s, REG_LUMA_THR0 + 3, 32'h2028_3038);
    s = dei_registers::change(s, REG_MA_COEF0, 32'h0C08_0400);
    s = dei_registers::change(s, REG_MA_COEF0 + 1, 32'h1010_100F);
    s = dei_registers::change(s, REG_MA_COEF0 + 2, 32'h1F1F_1010);
    s = dei_registers::change(s, REG_MA_COEF0 + 3, 32'h1111_1111);
    s = dei_registers::change(s, REG_FILM_BLEND0, 32'h0810_1F10);
    s = dei_registers::change(s, REG_FILM_BLEND0 + 1, 32'h0002_0406);
    return s;
  endfunction

  // A third set, apart from the reset set and the alternative in every table it changes.
  function automatic set_t set_third(set_t s);
    s = dei_registers::change(s, REG_MOTION, 32'h0806_3008);
    s = dei_registers::change(s, REG_LUMA_THR0, 32'h5850_4840);
    s = dei_registers::change(s, REG_LUMA_THR0 + 1, 32'h4038_3028);
    s = dei_registers::change(s, REG_LUMA_THR0 + 2, 32'h2830_3840);
    s = dei_registers::change(s, REG_LUMA_THR0 + 3, 32'h4850_5860);
    s = dei_registers::change(s, REG_MA_COEF0, 32'h0302_0100);
    s = dei_registers::change(s, REG_MA_COEF0 + 1, 32'h0706_0504);
    s = dei_registers::change(s, REG_MA_COEF0 + 2, 32'h0B0A_0908);
    s = dei_registers::change(s, REG_MA_COEF0 + 3, 32'h0F0E_0D0C);
    return s;
  endfunction

  // TESTS
  task automatic test_workload();
    scene_t video;
    scene_t film;
    set_t s;
    s = dei_registers::change(dei_registers::reset_set(), REG_CAD_CTRL, 32'h0000_0118);
    commit_set(s);
    video = dei_picture::make_scene(KIND_VIDEO, seed, 3, 960, 0, 5);
    film = dei_picture::make_scene(KIND_FILM22, seed + 1, 3, 960, 1, 7);
    measure_rate = 1;
    send(field_of(video, 4, 0));
    send(field_of(video, 5, 0));
    send(field_of(film, 4, 1));
    send(field_of(film, 5, 1));
    send(field_of(film, 6, 1));
    send(field_of(film, 7, 1));
    wait_idle();
    measure_rate = 0;
    if (latency_count[0] == 0 || latency_count[1] == 0) fail("latency not measured in both video and film");
    note($sformatf("latency at full rate: video %0d to %0d cycles over %0d pairs, film %0d to %0d over %0d pairs",
                   latency_min[0], latency_max[0], latency_count[0], latency_min[1], latency_max[1], latency_count[1]));
    $display("FIGURE line_cycles %0d", line_cycles_max);
    $display("FIGURE latency_cycles %0d", (latency_max[0] > latency_max[1]) ? latency_max[0] : latency_max[1]);
    if (line_cycles_max > 1024) fail($sformatf("line_cycles %0d over 1,024", line_cycles_max));
    status_check("workload");
  endtask

  int scl_ready_percent_list [4] = '{50, 85, 20, 50};

  task automatic test_ready_random();
    scene_t video;
    scene_t noise;
    scene_t film;
    set_t s;
    s = dei_registers::change(dei_registers::reset_set(), REG_CAD_CTRL, 32'h0000_0118);
    commit_set(s);
    video = dei_picture::make_scene(KIND_VIDEO, seed, 4, 100, 0, 3);
    noise = dei_picture::make_scene(KIND_NOISE, seed + 1, 4, 64, 1, 0);
    film = dei_picture::make_scene(KIND_FILM22, seed + 2, 4, 72, 0, 6);
    scl_mode = 1;
    foreach (scl_ready_percent_list[i]) begin
      scl_ready_percent = scl_ready_percent_list[i];
      send(field_of(video, 2 + i, 0));
      send(field_of(noise, 2 + i, 1));
      send(field_of(film, 2 + i, 2));
    end
    wait_idle();
    scl_mode = 0;
    status_check("random ready");
  endtask

  task automatic test_stalls();
    scene_t video;
    scene_t film;
    video = dei_picture::make_scene(KIND_VIDEO, seed, 4, 40, 0, 4);
    film = dei_picture::make_scene(KIND_FILM22, seed + 3, 3, 40, 1, 5);

    // scaler stalls of 1 to 20 cycles stepped across the line, flush and field end
    scl_mode = 2;
    for (int n = 2; n < 12; n++) begin
      send(field_of(video, n, 0));
      send(field_of(film, n, 1));
    end
    wait_idle();
    scl_mode = 0;
    status_check("scaler stalls");

    // DMA gaps of 1 to 8 cycles stepped across the line
    dma_gap_mode = 2;
    for (int n = 12; n < 18; n++) begin
      send(field_of(video, n, 0));
      send(field_of(film, n, 1));
    end
    wait_idle();

    // both together, at random
    dma_gap_mode = 1;
    scl_mode = 1;
    scl_ready_percent = 70;
    for (int n = 18; n < 21; n++) begin
      send(field_of(video, n, 0));
      send(field_of(film, n, 1));
    end
    wait_idle();
    dma_gap_mode = 0;
    scl_mode = 0;
    if (stall_phases_hit != '1 || gap_positions_hit[39:0] != '1)
      fail($sformatf("stall phases %b or gap positions %b not all reached", stall_phases_hit, gap_positions_hit[39:0]));

    // input gaps of 60 cycles after every dma_eol and of 40 cycles in mid-line
    dma_gap_mode = 3;
    for (int n = 21; n < 23; n++) begin
      send(field_of(video, n, 0));
      send(field_of(film, n, 1));
    end
    wait_idle();
    dma_gap_mode = 0;

    // a long scaler stall from 12 cycles after each dma_eof
    long_stall_at_eof = 290;
    for (int n = 23; n < 25; n++) send(field_of(video, n, 0));
    wait_idle();
    long_stall_at_eof = 0;
    status_check("long stall");

    // short and padded lines, drained before each transfer in turn and paused after it
    short_line_gaps();
    status_check("short lines with gaps");
  endtask

  int short_lengths [13] = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 12, 31, 32, 33};

  task automatic short_line_gaps();
    scene_t scene;
    int n;
    int pauses;
    scene = dei_picture::make_scene(KIND_VIDEO, seed + 9, 4, 32, 0, 3);
    n = 2;
    pauses = 0;
    dma_gap_mode = 4;
    foreach (short_lengths[k]) begin
      int pairs;
      int spots [$];
      pairs = short_lengths[k];
      for (int q = 0; q < pairs; q++) if (pairs <= 12 || q < 6 || q >= pairs - 6) spots.push_back(q);
      while (spots.size() > 0) begin
        int length [$];
        int position [$];
        int pause [$];

        // the first line sets the field's length, 32 pairs or padded to 32
        length.push_back((n % 2 == 0) ? 32 : pairs);
        position.push_back(spots[0] % length[0]);
        while (length.size() < 5 && spots.size() > 0) begin
          length.push_back(pairs);
          position.push_back(spots.pop_front());
        end
        foreach (length[j]) begin
          pause.push_back(1 + pauses % 5);
          pauses++;
        end
        send(field_drained(scene, n, n % 4, length, position, pause));
        n++;
      end
    end
    wait_idle();
    dma_gap_mode = 0;
  endtask

  task automatic test_sources();
    scene_t scene [4];
    set_t s;
    s = dei_registers::change(dei_registers::reset_set(), REG_CAD_CTRL, 32'h0000_0218);
    s = dei_registers::change(s, REG_COL_BOUND0, 32'h000C_0006);
    s = dei_registers::change(s, REG_COL_BOUND0 + 1, 32'h0018_0012);
    s = dei_registers::change(s, REG_COL_BOUND0 + 2, 32'h0024_001E);
    s = dei_registers::change(s, REG_COL_BOUND0 + 3, 32'h0000_002A);
    s = dei_registers::change(s, REG_ROW_BOUND0, 32'h0002_0001);
    s = dei_registers::change(s, REG_ROW_BOUND0 + 1, 32'h0000_0003);
    commit_set(s);
    scene[0] = dei_picture::make_scene(KIND_VIDEO, seed, 4, 48, 1, 3);
    scene[1] = dei_picture::make_scene(KIND_FILM32, seed + 1, 4, 48, 0, 6);
    scene[2] = dei_picture::make_scene(KIND_FILM22, seed + 2, 4, 48, 1, 5);
    scene[3] = dei_picture::make_scene(KIND_NOISE, seed + 3, 4, 48, 0, 0);
    for (int round = 0; round < 3; round++) begin
      for (int n = 2 + 3 * round; n < 5 + 3 * round; n++)
        for (int src = 0; src < 4; src++) send(field_of(scene[src], n, src));
      while (dma_queue.size() > 0 || dma_busy) status_race_read();
      wait_idle();
      status_check($sformatf("sources round %0d", round));
    end
    judge_race_reads();

    // with the status filled, its addresses with any bit above the map set read 0
    for (int i = 0; i < STATUS_WORDS; i++)
      for (int b = 6; b < 10; b++) reg_check((REG_FIELD + i) ^ (1 << b));
    register_map_check("register map");
  endtask

  task automatic test_commit();
    bit [31:0] value;
    set_t a;
    set_t b;
    scene_t video;
    scene_t film;

    // reset values and access rules
    for (int addr = 0; addr < 'h30; addr++) reg_check(addr);
    reg_check('h0FF);
    reg_check('h3FF);
    for (int addr = 0; addr < 'h30; addr++) begin
      if (addr != REG_COMMIT && addr != REG_STATUS) reg_write(addr, rand32());
    end
    reg_write('h155, 32'hFFFF_FFFF);
    for (int addr = 0; addr < 'h30; addr++) reg_check(addr);
    reg_check('h155);
    for (int addr = 0; addr < 32; addr++) if (dei_registers::is_set(addr)) reg_write(addr, dei_registers::reset_value(addr));

    // a commit that vclk cannot answer refuses writes to the set
    vclk_cycles(4);
    vclk_run = 0;
    #(5.0);
    reg_write(REG_COMMIT, 1);
    reg_check(REG_COMMIT);
    reg_write(REG_MOTION, 32'h0102_0304);
    reg_write(REG_COMMIT, 1);
    reg_check(REG_MOTION);
    reg_check(REG_STATUS);
    vclk_run = 1;
    if (commit_state == COMMIT_PENDING) commit_state = COMMIT_UNKNOWN;
    commit_wait();
    reg_write(REG_STATUS, 1);
    reg_check(REG_STATUS);

    // commits racing dma_sof at offsets across the field start
    video = dei_picture::make_scene(KIND_VIDEO, seed, 2, 32, 0, 4);
    a = regfile_set();
    b = set_alternative(a);
    for (int step = 0; step < 48; step++) begin
      set_t next;
      int offset;
      offset = step - 16;            // field offer after the commit request, in vclk cycles
      next = (step % 2 == 1) ? a : b;
      set_write(next);
      @(posedge cfg_clk);
      fork
        begin
          if (offset < 0) vclk_cycles(-offset);
          reg_write(REG_COMMIT, 1);
        end
        begin
          if (offset > 0) vclk_cycles(offset);
          send(field_of(video, 2 + step, 0));
        end
      join
      commit_wait();
      wait_idle(10);
      // offered after COMMIT[0] read 0, so it has to use the new set
      send(field_of(video, 30 + step, 1));
      wait_idle(10);
      if (resolved_floor != log_set.size() - 1) fail("field offered after the commit completed did not use the new set");
    end
    status_check("commit race");

    // a field with cfg_rst_n held, run on the committed set
    film = dei_picture::make_scene(KIND_FILM22, seed + 5, 3, 40, 1, 5);
    cfg_reset_assert();
    send(field_of(film, 2, 2));
    wait_idle();
    cfg_reset_release();
    reg_read(REG_ID, value);
    for (int addr = 0; addr < 'h30; addr++) reg_check(addr);
    status_check("after a field in cfg_clk reset");
    send(field_of(film, 3, 2));
    wait_idle();
    status_check("after cfg_clk reset");

    // a field with cfg_clk stopped
    commit_set(b);
    @(posedge cfg_clk);
    #(1.0);
    cfg_clk_run = 0;
    send(field_of(film, 4, 2));
    send(field_of(video, 60, 0));
    wait_idle();
    cfg_clk_run = 1;
    @(posedge cfg_clk);
    status_check("after cfg_clk stopped");

    // a commit in each of the first cycles after a cfg_clk reset carries the reset set
    for (int delay = 0; delay < 5; delay++) begin
      commit_set(b);
      send(field_of(video, 70 + 2 * delay, 0));
      wait_idle(10);
      cfg_reset_assert();
      repeat (4) @(posedge cfg_clk);
      cfg_reset_release();
      repeat (delay) @(posedge cfg_clk);
      reg_write(REG_COMMIT, 1);
      commit_wait();
      send(field_of(video, 71 + 2 * delay, 0));
      wait_idle(10);
    end
    status_check("after commits that follow cfg_clk resets");

    // address bits above the map select nothing, for reads and writes
    for (int addr = 0; addr < 'h30; addr++)
      for (int b = 6; b < 10; b++) reg_check(addr ^ (1 << b));
    for (int addr = 0; addr < 'h20; addr++)
      if (dei_registers::is_set(addr)) reg_write(addr | 'h200, ~regfile[addr]);
    for (int addr = 0; addr < 'h30; addr++) reg_check(addr);
  endtask

  task automatic test_resets();
    scene_t video;
    scene_t film;
    set_t b;
    bit [31:0] value;
    video = dei_picture::make_scene(KIND_VIDEO, seed, 4, 48, 0, 4);
    film = dei_picture::make_scene(KIND_FILM22, seed + 7, 4, 40, 1, 5);
    b = set_alternative(dei_registers::change(dei_registers::reset_set(), REG_CAD_CTRL, 32'h0000_0118));
    commit_set(b);
    send(field_of(film, 2, 1));
    send(field_of(film, 3, 1));
    send(field_of(video, 2, 0));
    wait_idle();

    // vclk reset in mid-line, with the rest of the field offered at once and dropped
    reset_tail = 1;
    send(field_of(video, 3, 0));
    vclk_cycles(100);
    vclk_reset_pulse(10);
    send(field_of(video, 4, 0));
    fork
      reg_check(REG_MOTION);
    join_none
    wait_idle();
    reset_tail = 0;
    status_check("after vclk reset in mid-line");

    // vclk kept set b through its reset
    send(field_of(film, 4, 1));
    wait_idle();
    send(field_of(film, 5, 1));
    wait_idle();

    // vclk reset between fields, a field offered in the first cycle after it
    vclk_reset_pulse(8);
    send(field_of(video, 5, 0));
    wait_idle();

    // vclk reset while the next field's first transfer waits in the holding register
    begin
      dei_field second;
      send(field_of(video, 15, 0));
      second = field_of(video, 16, 0);
      send(second);
      while (!(dma_busy && dma_field == second && dma_index > 0)) @(posedge vclk);
      vclk_cycles(3);
      vclk_reset_pulse(8);
      send(field_of(video, 17, 0));
      wait_idle();
    end

    // vclk reset during a scaler stall
    send(field_of(video, 6, 0));
    vclk_cycles(70);
    scl_hold = 200;
    vclk_cycles(40);
    vclk_reset_pulse(12);
    scl_hold = 0;
    send(field_of(video, 7, 0));
    wait_idle();

    // a commit written in a vclk reset is loaded when the reset ends
    commit_set(b);
    @(posedge vclk);
    #(0.2);
    vclk_rst_n = 0;
    vclk_cycles(8);
    reg_write(REG_COMMIT, 1);
    reg_check(REG_COMMIT);
    vclk_rst_n = 1;
    commit_wait();
    send(field_of(film, 6, 1));
    wait_idle();

    // cfg_clk reset in mid-traffic, a register read in the first cycle after it
    reg_write(REG_COMMIT, 1);
    commit_wait();
    send(field_of(video, 8, 0));
    send(field_of(film, 7, 1));
    vclk_cycles(150);
    cfg_reset_assert();
    repeat (5) @(posedge cfg_clk);
    fork
      cfg_reset_release();
      begin
        @(posedge cfg_clk);
        reg_read(REG_ID, value);
      end
    join
    wait_idle();
    status_check("after cfg_clk reset in mid-traffic");

    // A commit in flight when cfg_clk is reset is dropped. vclk is stopped so that the
    // commit cannot have reached it.
    reg_write(REG_COMMIT, 1);
    commit_wait();
    send(field_of(film, 8, 1));
    wait_idle();
    set_write(b);
    @(posedge vclk);
    vclk_run = 0;
    reg_write(REG_COMMIT, 1);
    cfg_reset_assert();
    repeat (4) @(posedge cfg_clk);
    cfg_reset_release();
    vclk_run = 1;
    reg_check(REG_COMMIT);
    reg_check(REG_MOTION);
    send(field_of(film, 9, 1));
    wait_idle();
    reg_write(REG_COMMIT, 1);
    commit_wait();
    send(field_of(film, 10, 1));
    wait_idle();

    // A commit waits for a stopped vclk, which restarts at swept points across a cfg_clk
    // reset. The next field runs the old set or the new one, never a mix with the reset
    // values, and the old one where vclk restarts after the reset.
    for (int offset = 0; offset < 28; offset++) begin
      set_t c;
      c = set_third(regfile_set());
      commit_set(b);
      set_write(c);
      @(posedge vclk);
      vclk_run = 0;
      reg_write(REG_COMMIT, 1);
      fork
        begin
          #(1.1 * offset);
          vclk_run = 1;
          if (commit_state == COMMIT_PENDING) commit_state = COMMIT_UNKNOWN;
        end
        begin
          cfg_reset_assert();
          repeat (4) @(posedge cfg_clk);
          cfg_reset_release();
        end
      join
      send(field_of(video, 90 + offset, 0));
      wait_idle(10);
    end
    status_check("after cfg_clk resets against commits");

    // vclk reset while a status transfer is in flight
    send(field_of(video, 11, 0));
    while (dma_busy || dma_queue.size() > 0) @(posedge vclk);
    while (!nothing_due()) @(posedge vclk);
    vclk_reset_pulse(8);
    status_race_read();
    send(field_of(video, 12, 0));
    wait_idle();
    judge_race_reads();
    status_check("after vclk reset against a field end");

    // cfg_clk reset while a status transfer is in flight
    send(field_of(video, 14, 0));
    while (dma_busy || dma_queue.size() > 0) @(posedge vclk);
    while (!nothing_due()) @(posedge vclk);
    cfg_reset_assert();
    repeat (4) @(posedge cfg_clk);
    cfg_reset_release();
    status_race_read();
    wait_idle();
    judge_race_reads();
    send(field_of(video, 13, 0));
    wait_idle();
    status_check("after cfg_clk reset against a field end");

    // commits requested from before to after the end of a vclk reset
    commit_set(b);
    for (int offset = -20; offset <= 12; offset++) begin
      fork
        vclk_reset_pulse(20);
        begin
          vclk_cycles(21 + offset);
          reg_write(REG_COMMIT, 1);
        end
      join
      commit_wait();
      send(field_of(video, 50 + offset, 0));
      wait_idle(10);
    end
    status_check("after commits against vclk resets");

    // vclk and cfg_clk resets at points across a field's walk and status transfer
    for (int offset = 0; offset < 32; offset += 2) begin
      send(field_of(video, 120 + offset, 0));
      while (dma_busy || dma_queue.size() > 0 || !nothing_due()) @(posedge vclk);
      vclk_cycles(offset);
      if (offset % 4 == 0) begin
        vclk_reset_pulse(8);
      end else begin
        cfg_reset_assert();
        repeat (4) @(posedge cfg_clk);
        cfg_reset_release();
      end
      status_race_read();
      send(field_of(video, 121 + offset, 0));
      wait_idle();
      judge_race_reads();
    end
    status_check("after resets across the walk");

    // vclk resets with garbage on the DMA port, followed by a field, by junk or by nothing
    for (int k = 0; k < 6; k++) begin
      dei_field first [$];
      if (k % 3 == 1) first.push_back(junk_field(2));
      if (k % 3 != 2) first.push_back(field_of(video, 20 + k, 0));
      vclk_reset_garbage(8 + k, first);
      if (k % 3 == 2) begin
        vclk_cycles(k);
        send(field_of(video, 20 + k, 0));
      end
      wait_idle();
      status_check($sformatf("after vclk reset with garbage, case %0d", k));
    end

    // the same in mid-line and with the next field's first transfer held
    begin
      dei_field none [$];
      dei_field second;
      send(field_of(film, 11, 1));
      vclk_cycles(70);
      vclk_reset_garbage(9, none);
      send(field_of(film, 12, 1));
      wait_idle();
      send(field_of(video, 26, 0));
      second = field_of(video, 27, 0);
      send(second);
      while (!(dma_busy && dma_field == second && dma_index > 0)) @(posedge vclk);
      vclk_cycles(2);
      vclk_reset_garbage(8, none);
      send(field_of(video, 28, 0));
      wait_idle();
      status_check("after vclk reset with garbage against a field start");
    end
  endtask

  task automatic test_film();
    scene_t pulldown32;
    scene_t pulldown22;
    scene_t mixed;
    set_t s;
    s = dei_registers::change(dei_registers::reset_set(), REG_CAD_CTRL, 32'h0000_0218);
    s = dei_registers::change(s, REG_CAD_FD, 32'h0000_7530);
    s = dei_registers::change(s, REG_COL_BOUND0, 32'h000C_0006);
    s = dei_registers::change(s, REG_COL_BOUND0 + 1, 32'h0018_0012);
    s = dei_registers::change(s, REG_COL_BOUND0 + 2, 32'h0024_001E);
    s = dei_registers::change(s, REG_COL_BOUND0 + 3, 32'h0000_002A);
    s = dei_registers::change(s, REG_ROW_BOUND0, 32'h0003_0001);
    s = dei_registers::change(s, REG_ROW_BOUND0 + 1, 32'h0000_0005);
    s = dei_registers::change(s, REG_CAD_REGION, 32'h0000_0002);
    commit_set(s);
    pulldown32 = dei_picture::make_scene(KIND_FILM32, seed, 4, 48, 0, 6);
    pulldown22 = dei_picture::make_scene(KIND_FILM22, seed + 1, 4, 48, 1, 5);
    mixed = dei_picture::make_scene(KIND_FILM32, seed + 2, 6, 48, 1, 6);
    mixed.window = 1;
    mixed.window_x0 = 0;
    mixed.window_x1 = 24;
    mixed.window_y0 = 8;
    mixed.window_y1 = 12;
    for (int n = 2; n < 19; n++) begin
      send(field_of(pulldown32, n, 0));
      send(field_of(pulldown22, n, 1));
      send(field_of(mixed, n, 2));
      wait_idle(20);
      status_check($sformatf("film round %0d", n));
    end

    // lock22 saturates at 15
    for (int n = 19; n < 23; n++) begin
      send(field_of(pulldown22, n, 1));
      wait_idle(20);
      status_check($sformatf("2:2 field %0d", n));
    end
    if (mode_seen[MODE_FILM32] == 0 || mode_seen[MODE_FILM22] == 0 || mixed_seen == 0 || film_pairs_seen == 0)
      fail($sformatf("film cases not reached: film32 %0d, film22 %0d, mixed %0d fields, %0d blended pairs",
                     mode_seen[MODE_FILM32], mode_seen[MODE_FILM22], mixed_seen, film_pairs_seen));
  endtask

  task automatic test_edges();
    set_t s;
    scene_t narrow;
    scene_t wide;
    scene_t contrast;
    int length [$];
    narrow = dei_picture::make_scene(KIND_VIDEO, seed, 3, 32, 0, 3);
    wide = dei_picture::make_scene(KIND_NOISE, seed + 1, 2, 1024, 0, 0);
    contrast = dei_picture::make_scene(KIND_CONTRAST, seed + 2, 3, 40, 1, 0);

    // shortest and longest lines, both parities
    for (int n = 2; n < 4; n++) begin
      send(field_of(narrow, n, 0));
      wait_idle(20);
      status_check("64-pixel lines");
    end
    for (int n = 2; n < 4; n++) begin
      send(field_of(wide, n, 1));
      wait_idle(20);
      status_check("2,048-pixel lines");
    end

    // strong neighbours at both ends of the line, both parities
    for (int n = 2; n < 4; n++) begin
      send(field_of(contrast, n, 2));
      wait_idle(20);
    end

    // lines beyond both limits
    length = '{20, 20, 17, 25};
    send(field_lengths(narrow, 5, 0, length));
    wait_idle(20);
    status_check("first line below 32 pairs");
    length = '{1030, 1024, 1100};
    send(field_lengths(dei_picture::make_scene(KIND_VIDEO, seed + 3, 2, 1024, 1, 3), 3, 3, length));
    wait_idle(20);
    status_check("first line above 1,024 pairs");
    length = '{40, 30, 50, 40};
    send(field_lengths(dei_picture::make_scene(KIND_CONTRAST, seed + 4, 3, 40, 0, 0), 2, 1, length));
    wait_idle(20);
    status_check("short and long lines");
    length = '{40, 41, 40, 39};
    send(field_lengths(dei_picture::make_scene(KIND_VIDEO, seed + 5, 3, 40, 0, 2), 4, 1, length));
    wait_idle(20);
    status_check("lines one pair off");

    // F(n+1) and F(n-1) at opposite ends of the range over a whole region saturate its fd
    s = dei_registers::reset_set();
    for (int i = 0; i < 4; i++) s = dei_registers::change(s, REG_COL_BOUND0 + i, 32'h03FF_03FF);
    commit_set(s);
    send(field_of(dei_picture::make_scene(KIND_FLASH, seed + 6, 9, 1024, 1, 0), 5, 2));
    wait_idle(20);
    status_check("saturated field difference");
  endtask

  task automatic test_alignment();
    scene_t picture [5];
    int pairs [5] = '{32, 48, 40, 100, 960};
    int lines [5] = '{3, 4, 1, 5, 2};

    // Every pixel of a static progressive picture is static with the picture's value,
    // and the mode stays video, so each field must give back the whole picture.
    foreach (picture[i]) picture[i] = dei_picture::make_scene(KIND_PROGRESSIVE, seed + i, lines[i], pairs[i], i % 2, 0);
    for (int n = 2; n < 6; n++) begin
      foreach (picture[i]) send(picture_field(picture[i], n, i % 4));
      wait_idle(20);
      status_check($sformatf("progressive pictures, field %0d", n));
    end

    // the same under random scaler stalls and DMA gaps
    scl_mode = 1;
    scl_ready_percent = 60;
    dma_gap_mode = 1;
    for (int n = 6; n < 8; n++) foreach (picture[i]) if (pairs[i] < 960) send(picture_field(picture[i], n, i % 4));
    wait_idle();
    scl_mode = 0;
    dma_gap_mode = 0;
    if (dei_picture::same_index) note("DMA fetches the same line of every field");
  endtask

  function automatic dei_field picture_field(scene_t s, int n, int src);
    dei_field f;
    f = field_of(s, n, src);
    dei_picture::add_frame(s, n, f);
    return f;
  endfunction

  // PAUSES OF THE DMA
  // Pauses after the dma_sof transfer, after beat 300 of the first line (the priming
  // line of a top field), after the dma_eol of the first two lines and after beat 300
  // of later lines. The back end drains and the root gate closes in each of them.
  function automatic dei_field field_paused(scene_t s, int n, int src, int cycles);
    dei_field f;
    f = field_of(s, n, src);
    foreach (f.beat[i]) f.gap.push_back(0);
    f.gap[0] = cycles;
    foreach (f.line_first[j]) begin
      if (f.line_length[j] > 300) f.gap[f.line_first[j] + 300] = cycles;
      if (j < 2) f.gap[f.line_first[j] + f.line_length[j] - 1] = cycles;
    end
    return f;
  endfunction

  int pause_cycles [3] = '{40, 100, 300};

  task automatic test_pauses();
    scene_t video;
    scene_t film;
    video = dei_picture::make_scene(KIND_VIDEO, seed, 3, 960, 0, 5);
    film = dei_picture::make_scene(KIND_FILM22, seed + 1, 3, 960, 1, 7);
    dma_gap_mode = 4;

    // fields that follow a field of the same source
    send(field_of(video, 2, 0));
    foreach (pause_cycles[i]) begin
      send(field_paused(video, 3 + 2 * i, 0, pause_cycles[i]));
      send(field_paused(video, 4 + 2 * i, 0, pause_cycles[i]));
    end
    send(field_of(film, 2, 1));
    send(field_paused(film, 3, 1, 100));
    send(field_paused(film, 4, 1, 300));
    wait_idle();
    status_check("pauses after a field of the same source");

    // the first field after a vclk reset, offered in the first cycle after it
    foreach (pause_cycles[i]) begin
      for (int k = 0; k < 2; k++) begin
        vclk_reset_pulse(8);
        send(field_paused(video, 10 + 2 * i + k, 1, pause_cycles[i]));
        wait_idle();
      end
    end
    dma_gap_mode = 0;
    status_check("pauses after vclk resets");
  endtask

  // HISTORY STORE AGAINST DMA GAPS
  int short_gap_next = 0;
  int long_gap_next = 0;

  // Gaps after positions of every phase modulo 8, each phase with lengths 1 to 8 in
  // turn, three beats apart, and every ninth gap a long one of 20 to 60 cycles.
  function automatic dei_field field_phase_gaps(scene_t s, int n, int src);
    dei_field f;
    int count;
    f = field_of(s, n, src);
    foreach (f.beat[i]) f.gap.push_back(0);
    count = 0;
    foreach (f.line_length[j]) begin
      int position;
      position = 0;
      forever begin
        bit long_gap;
        int phase;
        long_gap = (count % 9 == 8);
        phase = long_gap ? (5 * long_gap_next) % 8 : (3 * short_gap_next) % 8;
        while (position % 8 != phase) position++;
        if (position >= f.line_length[j]) break;
        if (long_gap) begin
          f.gap[f.line_first[j] + position] = 20 + (23 * long_gap_next) % 41;
          long_gap_next++;
        end else begin
          f.gap[f.line_first[j] + position] = 1 + (short_gap_next / 8) % 8;
          short_gap_next++;
        end
        count++;
        position += 3;
      end
    end
    return f;
  endfunction

  task automatic test_gaps();
    scene_t flicker [2];
    flicker[0] = dei_picture::make_scene(KIND_FLICKER, seed, 8, 64, 0, 0);
    flicker[1] = dei_picture::make_scene(KIND_FLICKER, seed + 1, 7, 67, 1, 0);
    dma_gap_mode = 4;
    scl_mode = 1;
    scl_ready_percent = 65;
    for (int n = 2; n < 6; n++) begin
      send(field_phase_gaps(flicker[0], n, 0));
      send(field_phase_gaps(flicker[1], n, 1));
    end
    wait_idle();

    // again with a narrower spread, under which the line above weighs more
    commit_set(set_third(dei_registers::reset_set()));
    for (int n = 6; n < 10; n++) begin
      send(field_phase_gaps(flicker[0], n, 0));
      send(field_phase_gaps(flicker[1], n, 1));
    end
    wait_idle();
    dma_gap_mode = 0;
    scl_mode = 0;
    note($sformatf("%0d still samples took their prior history from the line above", history_fed_seen));
    if (short_gaps_hit != '1 || long_gaps_hit != '1)
      fail($sformatf("gap phases not all reached: short %h, long %b", short_gaps_hit, long_gaps_hit));
    if (history_fed_seen < 1000) fail($sformatf("only %0d samples depend on the history of the line above", history_fed_seen));
    status_check("gaps");
  endtask

  // RESETS AGAINST THE REGISTER CROSSINGS
  task automatic cfg_release_read();
    fork
      cfg_reset_release();
      begin
        @(posedge cfg_clk);
        reg_check(REG_COMMIT);
      end
    join
  endtask

  // cfg_rst_n for exactly 4 cycles, with COMMIT read in the first cycle after it.
  task automatic cfg_reset_short();
    cfg_reset_assert();
    repeat (3) @(posedge cfg_clk);
    cfg_release_read();
  endtask

  // The field's first transfer is offered in the first cycle after the release.
  task automatic vclk_release_offer(dei_field first);
    send(first);
    @(posedge vclk);
    #(vclk_period_ns / 4.0);
    vclk_rst_n = 1;
    dma_offer();
  endtask

  // Releases both resets in either order, with a register access in the first cfg_clk cycle
  // after each release that leaves cfg_clk running. Where cfg_clk comes out first, a write
  // to the set must be taken while vclk is still in reset, because nothing is pending.
  task automatic both_resets_release(bit vclk_first, dei_field first, string where);
    if (vclk_first) begin
      vclk_release_offer(first);
      repeat (2) @(posedge cfg_clk);
      cfg_release_read();
      for (int addr = 0; addr < 'h30; addr++) reg_check(addr);
    end else begin
      cfg_release_read();
      for (int addr = 0; addr < 'h30; addr++) reg_check(addr);
      reg_write(REG_MOTION, ~regfile[REG_MOTION]);
      reg_check(REG_MOTION);
      reg_check(REG_STATUS);
      if (vclk_rst_n !== 1'b0) fail($sformatf("%s: vclk_rst_n ended before the register checks", where));
      fork
        vclk_release_offer(first);
        begin
          @(posedge vclk_rst_n);
          reg_check(REG_COMMIT);
        end
      join
    end
    if (power_ups != both_reset_count + 1) fail($sformatf("%s: the resets did not overlap for 4 cfg_clk cycles", where));
    both_reset_count = power_ups;
  endtask

  // The field's pairs differ between the reset set and each of the two sets, so a field run
  // on the wrong one cannot pass.
  function automatic void sets_apart(dei_field f, set_t sets [2], string where);
    dei_result expected;
    f.regularize();
    expected = model.process(dei_registers::decode(dei_registers::reset_set()), f);
    foreach (sets[i]) begin
      dei_result other;
      bit differ;
      other = model.process(dei_registers::decode(sets[i]), f);
      differ = 0;
      foreach (expected.pair[p]) if (expected.pair[p].data != other.pair[p].data) differ = 1;
      if (!differ) fail($sformatf("%s: %s gives the same pairs with the reset set and set %0d", where, f.label, i));
    end
  endfunction

  // Commits the two sets in turn until the commits since both resets stand at the given
  // step of the request phase (00, 01, 11, 10). active is the index of the set in use, or
  // -1 for the reset set.
  task automatic commit_to_step(int step, set_t sets [2], inout int active);
    while (commit_steps % 4 != step) begin
      active = (active + 1) % 2;
      commit_set(sets[active]);
    end
  endtask

  function automatic string first_released(bit vclk_first);
    return vclk_first ? "vclk" : "cfg_clk";
  endfunction

  task automatic check_reset_set_used(string where);
    if (log_set[resolved_floor] != dei_registers::reset_set()) fail($sformatf("%s: the fields did not use the reset set", where));
  endtask

  // vclk_rst_n for 8 cycles, with a status read in the first cfg_clk cycle after it.
  task automatic vclk_reset_read(string where);
    bit [31:0] value;
    fork
      vclk_reset_pulse(8);
      begin
        @(posedge vclk_rst_n);
        reg_read(REG_FIELD, value);
      end
    join
    if (value !== newest_status()[31:0]) fail($sformatf("%s: FIELD reads %08h, expected %08h", where, value, newest_status()[31:0]));
  endtask

  // Reads the status while the next field is still coming in, so it has to be the last one.
  task automatic status_steady(string where, dei_field next);
    status_t expected;
    bit [31:0] value;
    expected = newest_status();
    for (int i = 0; i < STATUS_WORDS; i++) begin
      reg_read(REG_FIELD + i, value);
      if (value !== expected[i*32 +: 32])
        fail($sformatf("%s: status register %03h reads %08h, expected %08h", where, REG_FIELD + i, value, expected[i*32 +: 32]));
    end
    if (next.capture.size() >= next.beat.size()) fail($sformatf("%s: the next field ended before the status was read", where));
  endtask

  task automatic check_set_used(string where);
    if (resolved_floor != log_set.size() - 1) fail($sformatf("%s: the field did not use the last committed set", where));
  endtask

  task automatic test_crossings();
    scene_t video;
    scene_t longer;
    set_t sets [2];
    int active;
    video = dei_picture::make_scene(KIND_VIDEO, seed, 3, 48, 0, 4);
    longer = dei_picture::make_scene(KIND_VIDEO, seed + 1, 4, 240, 1, 3);
    sets[0] = set_alternative(dei_registers::reset_set());
    sets[1] = set_third(dei_registers::reset_set());

    // vclk resets between fields after 1 to 4 status transfers create none
    send(field_of(longer, 2, 0));
    wait_idle();
    for (int k = 1; k <= 4; k++) begin
      dei_field next;
      string where;
      where = $sformatf("vclk reset after status transfer %0d", k);
      status_check(where);
      vclk_reset_read(where);
      #(200.0);
      status_check(where);
      next = field_of(longer, 2 + k, k % 4);
      send(next);
      status_steady(where, next);
      wait_idle();
    end
    status_check("status after the vclk resets");

    // cfg_clk resets after 1 to 4 commits, in mid-field, and after 5 to 8 commits with
    // the set still pending on vclk
    for (int k = 1; k <= 8; k++) begin
      dei_field f;
      string where;
      where = $sformatf("cfg_clk reset after commit %0d", k);
      commit_set(sets[k % 2]);
      f = field_of(longer, 10 + k, 0);
      if (k <= 4) begin
        send(f);
        while (!(dma_busy && dma_field == f && dma_index >= f.beat.size() / 2)) @(posedge vclk);
      end
      cfg_reset_short();
      for (int addr = 0; addr < 'h20; addr++) if (dei_registers::is_set(addr)) reg_check(addr);
      reg_check(REG_COMMIT);
      if (k > 4) send(f);
      send(field_of(video, 10 + k, 1));
      wait_idle();
      check_set_used(where);
      status_check(where);
    end

    // commits written in a vclk reset stay pending and refuse writes until it ends
    for (int k = 0; k < 4; k++) begin
      string where;
      where = $sformatf("commit %0d in a vclk reset", k);
      @(posedge vclk);
      #(vclk_period_ns / 4.0);
      vclk_rst_n = 0;
      vclk_cycles(8);
      set_write(sets[(k + 1) % 2]);
      reg_write(REG_COMMIT, 1);
      reg_check(REG_COMMIT);
      if (k < 2) begin
        reg_write(REG_MOTION, ~regfile[REG_MOTION]);
        reg_write(REG_LUMA_THR0 + k, ~regfile[REG_LUMA_THR0 + k]);
        reg_write(REG_COMMIT, 1);
        reg_check(REG_MOTION);
        reg_check(REG_LUMA_THR0 + k);
        reg_check(REG_STATUS);
        reg_write(REG_STATUS, 1);
        reg_check(REG_STATUS);
        reg_check(REG_COMMIT);
      end
      @(posedge vclk);
      #(vclk_period_ns / 4.0);
      vclk_rst_n = 1;
      commit_wait();
      send(field_of(video, 30 + 2 * k, k % 4));
      send(field_of(video, 31 + 2 * k, (k + 1) % 4));
      wait_idle();
      check_set_used(where);
    end

    // vclk resets from 0 to 30 cycles after the acknowledge of a COMMIT write
    for (int offset = 0; offset <= 30; offset++) begin
      set_write(sets[(offset + 1) % 2]);
      fork
        reg_write(REG_COMMIT, 1);
        begin
          @(posedge reg_ack);
          vclk_cycles(offset);
          vclk_reset_pulse(8);
        end
      join
      commit_wait();
      send(field_of(video, 40 + offset, offset % 4));
      wait_idle(10);
      check_set_used($sformatf("vclk reset %0d cycles after a commit", offset));
    end
    status_check("vclk resets against commits");

    // a completed commit survives vclk resets before and after its first field
    for (int k = 0; k < 2; k++) begin
      commit_set(sets[k]);
      vclk_reset_pulse(8);
      send(field_of(video, 80 + 2 * k, 2));
      wait_idle();
      vclk_reset_pulse(8);
      send(field_of(video, 81 + 2 * k, 2));
      wait_idle();
      check_set_used($sformatf("vclk resets after commit %0d", k));
    end

    // both resets together, as at power-up, return vclk to the reset set
    cfg_reset_assert();
    vclk_rst_n = 0;
    repeat (6) @(posedge cfg_clk);
    @(posedge vclk);
    #(vclk_period_ns / 4.0);
    vclk_rst_n = 1;
    cfg_reset_release();
    send(field_of(video, 90, 3));
    wait_idle();
    if (log_set[resolved_floor] != dei_registers::reset_set()) fail("the field after both resets did not use the reset set");
    for (int addr = 0; addr < 'h30; addr++) reg_check(addr);
    status_check("after both resets");
    both_reset_count = power_ups;
    active = -1;

    // Both resets over a commit written in a vclk reset, released vclk first or cfg_clk first.
    // The commit is dropped and vclk returns to the reset set. Between 0 and 3 commits come
    // before it, so the dropped request stands at each step of its phase.
    for (int k = 0; k < 8; k++) begin
      string where;
      dei_field first;
      int pending;
      where = $sformatf("both resets over commit %0d pending, %s released first", k / 2 + 1, first_released(k % 2 == 0));
      commit_to_step(k / 2, sets, active);
      if (active >= 0) begin
        send(field_of(video, 100 + 4 * k, k % 4));
        wait_idle();
        check_set_used(where);
      end

      @(posedge vclk);
      #(vclk_period_ns / 4.0);
      vclk_rst_n = 0;
      vclk_cycles(8);
      pending = (active + 1) % 2;
      set_write(sets[pending]);
      reg_write(REG_COMMIT, 1);
      reg_check(REG_COMMIT);
      reg_write(REG_MOTION, ~regfile[REG_MOTION]);
      reg_check(REG_STATUS);

      cfg_reset_assert();
      repeat ((k % 2 == 0) ? 4 : 3) @(posedge cfg_clk);
      first = field_of(video, 101 + 4 * k, 2);
      sets_apart(first, sets, where);
      both_resets_release(k % 2 == 0, first, where);
      active = -1;
      send(field_of(video, 102 + 4 * k, 3));
      wait_idle();
      check_reset_set_used(where);
      status_check(where);

      commit_set(sets[pending]);
      active = pending;
      send(field_of(video, 103 + 4 * k, 1));
      wait_idle();
      check_set_used(where);
    end

    // Both resets after a completed commit, cfg_rst_n first and vclk_rst_n while it is still
    // low, between fields and then in mid-field. The answer stands at 11 and then at 10.
    for (int k = 0; k < 2; k++) begin
      string where;
      dei_field running;
      dei_field first;
      where = $sformatf("both resets after a completed commit, %s released first", first_released(k == 0));
      commit_to_step(k + 2, sets, active);
      send(field_of(video, 140 + 4 * k, 3));
      wait_idle();
      check_set_used(where);

      cfg_reset_assert();
      running = field_of(longer, 20 + k, 1);
      send(running);
      if (k == 0) begin
        wait_idle();
        check_set_used(where);
      end else begin
        while (!(dma_busy && dma_field == running && dma_index >= running.beat.size() / 2)) @(posedge vclk);
      end
      @(posedge vclk);
      #(vclk_period_ns / 4.0);
      vclk_rst_n = 0;
      @(posedge cfg_clk);
      repeat (4) @(posedge cfg_clk);
      first = field_of(video, 141 + 4 * k, 0);
      sets_apart(first, sets, where);
      both_resets_release(k == 0, first, where);
      active = -1;
      send(field_of(longer, 22 + k, 2));
      wait_idle();
      check_reset_set_used(where);
      status_check(where);

      commit_set(sets[k]);
      active = k;
      send(field_of(video, 142 + 4 * k, 1));
      wait_idle();
      check_set_used(where);
    end
    for (int addr = 0; addr < 'h30; addr++) reg_check(addr);
    status_check("after the overlapping resets");
  endtask

  // MAIN
  initial begin : watchdog
    real limit_us;
    limit_us = 150.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    $display("ERROR: watchdog after %0.1f us", limit_us);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  initial begin : sequencer
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ {32'(seed), 32'(seed * 7919)};
    void'(rand32());
    regfile_reset();
    dei_picture::same_index = $test$plusargs("dma_same_index");
    scan_en = 0;
    scan_in = '0;

    // both resets from the start for 6 cfg_clk cycles, which loads the reset set, released apart
    vclk_rst_n = 0;
    cfg_rst_n = 0;
    repeat (6) @(posedge cfg_clk);
    @(posedge vclk);
    #(vclk_period_ns / 4.0);
    vclk_rst_n = 1;
    cfg_reset_release();
    repeat (4) @(posedge cfg_clk);

    note($sformatf("test %s, seed %0d, vclk %0.3f ns", test_name, seed, vclk_period_ns));
    case (test_name)
      "workload": test_workload();
      "ready": test_ready_random();
      "stalls": test_stalls();
      "sources": test_sources();
      "commit": test_commit();
      "resets": test_resets();
      "film": test_film();
      "edges": test_edges();
      "alignment": test_alignment();
      "pauses": test_pauses();
      "gaps": test_gaps();
      "crossings": test_crossings();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_idle(40);
    judge_race_reads();
    if (pairs_checked == 0) fail("no output pair was checked");
    $display("FIGURE cycles %0d", vclk_edges);
    note($sformatf("%0d pairs checked", pairs_checked));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
