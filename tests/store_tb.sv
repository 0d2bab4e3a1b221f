`timescale 1ns/1ps

module store_tb;

  import dei_pkg::W;

  localparam int FLUSH_BEATS = W + 2;
  localparam int MAX_FAILURES = 5;
  localparam int SHORT_FIELDS = 150;
  localparam int RESET_PERCENT = 3;        // chance of a reset in a line
  localparam int PAD_PERCENT = 10;         // chance that a line is padded

  // STIMULUS
  // The stimulus changes at the falling edge of clk and the checks sample at the rising edge.
  // This keeps both clear of the gated front clock, whose edge some simulators order after the
  // macros' update.
  logic        rst = 1'b1;
  logic        beat = 1'b0;
  logic [9:0]  read_pair = '0;
  logic        flush = 1'b0;          // this beat is a flush beat
  logic        load = 1'b0;           // stage 1 takes the head pair at this tick
  logic [39:0] head_data = '0;
  int          beat_count = 0;        // pair index of the next beat, not wrapped
  int          line_pairs = 0;
  int          line_index = 0;
  bit          line_checked = 0;

  // CLOCKS
  // The front clock is gated from clk as by the block's clock gate, with the enable latched
  // while clk is low.
  logic clk = 0;
  logic front_clk;
  logic gate_open;

  always #0.5 clk = ~clk;

  always_latch begin
    if (!clk) gate_open = rst || beat;
  end

  assign front_clk = clk && gate_open;

  // STAGE 1
  logic        write;
  logic [39:0] write_data;

  always_ff @(posedge front_clk) begin
    if (rst) begin
      write <= 1'b0;
    end else begin
      write <= !flush;
    end
    if (load) begin
      write_data <= head_data;
    end
  end

  // STORES
  logic [39:0] released_data;
  logic [39:0] wide_data;

  dei_linestore_released u_released (
    .clk        (clk),
    .front_clk  (front_clk),
    .rst        (rst),
    .beat       (beat),
    .read_pair  (read_pair),
    .write      (write),
    .write_data (write_data),
    .read_data  (released_data)
  );

  dei_linestore u_wide (
    .clk        (clk),
    .front_clk  (front_clk),
    .rst        (rst),
    .beat       (beat),
    .read_pair  (read_pair),
    .write      (write),
    .write_data (write_data),
    .read_data  (wide_data)
  );

  // RANDOM NUMBERS
  int seed = 1;
  bit [63:0] random_state;

  function automatic int unsigned rand32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'(rand32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return rand_range(0, 99) < percent;
  endfunction

  // LINE LENGTHS
  const int short_lengths[3] = '{32, 33, 34};
  const int long_lengths[4] = '{959, 960, 1023, 1024};

  // COUNTS
  int beats = 0;
  int compared = 0;
  int lines = 0;
  int resets = 0;
  int failures = 0;
  int stalls_in_word = 0;
  int stalls_between_words = 0;
  int stalls_at_line_end = 0;
  int stalls_in_flush = 0;
  int stalls_between_lines = 0;
  int adjoining_lines = 0;            // lines that follow a beat of the line before
  int adjoining_fields = 0;
  bit after_beat = 0;                 // the last cycle was a beat
  int checked_lines[int];             // by line length

  task automatic finish_run();
    if (failures > 0) begin
      $display("STORE FAIL: %0d failures in %0d reads compared, seed %0d", failures, compared, seed);
    end
    $finish;
  endtask

  // REFERENCE AND CHECKS
  // The window head takes pair x at beat x + 1, so both stores must then give the pair that the
  // line before wrote at x. Stage 1 holds pair x - 1 at beat x, which is recorded here.
  logic [39:0] written[2][1024];
  bit          newer = 0;             // line being written

  task automatic check(int pair);
    logic [39:0] expected;
    string problem;

    expected = written[!newer][pair];
    compared++;
    if ($isunknown(expected)) begin
      problem = "the bench holds no reference";
    end else if ($isunknown(wide_data)) begin
      problem = "read data of the 256x128 store is unknown";
    end else if ($isunknown(released_data)) begin
      problem = "read data of the released store is unknown";
    end else if (wide_data !== released_data) begin
      problem = "the stores differ";
    end else if (wide_data !== expected) begin
      problem = "both stores differ from the reference";
    end else begin
      return;
    end

    failures++;
    $display("FAIL at %0.3f ns: line %0d, pair %0d of %0d: %s (released %h, 256x128 %h, reference %h)",
             $realtime, line_index, pair, line_pairs, problem, released_data, wide_data, expected);
    if (failures >= MAX_FAILURES) finish_run();
  endtask

  always @(posedge clk) begin
    if (!rst && beat) begin
      beats++;
      if (line_checked && beat_count >= 1 && beat_count <= line_pairs) begin
        check(beat_count - 1);
      end
      if (write) begin
        written[newer][read_pair - 10'd1] = write_data;
      end
      if (beat_count == line_pairs + FLUSH_BEATS - 1) begin
        newer = !newer;
      end
    end
  end

  // CYCLES
  task automatic stall_cycle(int count, int pairs);
    rst  <= 1'b0;
    beat <= 1'b0;
    read_pair  <= 10'(count);
    beat_count <= count;
    @(negedge clk);
    after_beat = 0;

    if (count == 0) stalls_between_lines++;
    else if (count < pairs && count % 2 == 1) stalls_in_word++;
    else if (count < pairs) stalls_between_words++;
    else if (count == pairs) stalls_at_line_end++;
    else stalls_in_flush++;
  endtask

  task automatic beat_cycle(int count, int pairs, int real_pairs);
    rst  <= 1'b0;
    beat <= 1'b1;
    read_pair  <= 10'(count);
    beat_count <= count;
    flush      <= count >= pairs;
    load       <= count < real_pairs;
    head_data  <= {rand32(), 8'(rand32())};
    @(negedge clk);
    after_beat = 1;
  endtask

  // A reset can come with the beat of its first cycle, because the input unit clears its
  // advance flag only at the end of that cycle.
  task automatic reset_cycles(int count, bit with_beat);
    int cycles;

    cycles = rand_range(1, 3);
    for (int i = 0; i < cycles; i++) begin
      rst  <= 1'b1;
      beat <= with_beat && i == 0;
      read_pair  <= 10'(count);
      beat_count <= count;
      flush      <= 1'b0;
      load       <= chance(50);
      head_data  <= {rand32(), 8'(rand32())};
      @(negedge clk);
    end
    after_beat = 0;
  endtask

  // LINES
  // Stalls come at a rate drawn for each line, and a line drawn with none runs back to back
  // with the one before.
  task automatic run_line(input int pairs, input bit checked, input bit reset_allowed, output bit interrupted);
    int real_pairs;
    int stall_percent;
    int longest_stall;
    int reset_at;

    real_pairs = pairs;
    if (checked && chance(PAD_PERCENT)) real_pairs = rand_range(1, pairs - 1);

    case (rand_range(0, 3))
      0: stall_percent = 0;
      1: stall_percent = 5;
      2: stall_percent = 25;
      default: stall_percent = 60;
    endcase
    longest_stall = rand_range(1, 4);

    reset_at = -1;
    if (reset_allowed && chance(RESET_PERCENT)) reset_at = rand_range(0, pairs + FLUSH_BEATS - 1);

    line_index   <= lines;
    line_pairs   <= pairs;
    line_checked <= checked;
    lines++;
    interrupted = 0;

    for (int count = 0; count < pairs + FLUSH_BEATS; count++) begin
      if (chance(stall_percent)) begin
        repeat (rand_range(1, longest_stall)) stall_cycle(count, pairs);
      end
      if (count == reset_at) begin
        reset_cycles(count, chance(50));
        resets++;
        interrupted = 1;
        return;
      end
      if (count == 0 && after_beat) begin
        adjoining_lines++;
        if (!checked) adjoining_fields++;
      end
      beat_cycle(count, pairs, real_pairs);
    end

    if (checked) checked_lines[pairs]++;
  endtask

  // FIELDS
  // A first line of the longest length leaves known data in every word, so a word that a store
  // fails to write later shows as wrong data, not as the macros' unknown start. Long fields have
  // three lines and take a reset only in the last, so each of their lengths is compared at least
  // once.
  task automatic run_fields();
    int lengths[$];
    int pairs;
    int line_count;
    bit long_line;
    bit interrupted;

    foreach (long_lengths[i]) lengths.push_back(long_lengths[i]);
    repeat (SHORT_FIELDS) begin
      if (chance(85)) lengths.push_back(short_lengths[rand_range(0, 2)]);
      else lengths.push_back(rand_range(35, 300));
    end

    for (int i = lengths.size() - 1; i > 0; i--) begin
      int j;
      j = rand_range(0, i);
      pairs = lengths[i];
      lengths[i] = lengths[j];
      lengths[j] = pairs;
    end

    run_line(1024, 0, 0, interrupted);
    foreach (lengths[i]) begin
      pairs = lengths[i];
      long_line = pairs > 900;
      line_count = long_line ? 3 : rand_range(2, 8);
      for (int line = 0; line < line_count; line++) begin
        run_line(pairs, line > 0, !long_line || line == line_count - 1, interrupted);
        if (interrupted) break;
      end
    end
  endtask

  // COVERAGE
  task automatic check_coverage();
    int required[$];

    required = {short_lengths[0], short_lengths[1], short_lengths[2], long_lengths[0],
                long_lengths[1], long_lengths[2], long_lengths[3]};
    foreach (required[i]) begin
      if (!checked_lines.exists(required[i])) begin
        $display("FAIL: no line of %0d pairs was compared", required[i]);
        failures++;
      end
    end
    if (stalls_in_word == 0 || stalls_between_words == 0 || stalls_at_line_end == 0 ||
        stalls_in_flush == 0 || stalls_between_lines == 0) begin
      $display("FAIL: a phase of the line had no stall");
      failures++;
    end
    if (adjoining_lines == 0 || adjoining_fields == 0) begin
      $display("FAIL: no line or no field followed the one before without a gap");
      failures++;
    end
    if (resets == 0) begin
      $display("FAIL: no reset came in a line");
      failures++;
    end
  endtask

  // RUN
  initial begin
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
    repeat (4) void'(rand32());

    repeat (4) @(negedge clk);
    run_fields();
    beat <= 1'b0;
    repeat (4) @(negedge clk);

    check_coverage();
    $display("stall cycles: %0d in words, %0d between words, %0d at line ends, %0d in flushes, %0d between lines",
             stalls_in_word, stalls_between_words, stalls_at_line_end, stalls_in_flush, stalls_between_lines);
    $display("without a gap: %0d lines, %0d of them first in a field", adjoining_lines, adjoining_fields);
    if (failures > 0) finish_run();
    $display("STORE PASS: seed %0d, %0d lines, %0d beats, %0d reads compared, %0d resets",
             seed, lines, beats, compared, resets);
    $finish;
  end

endmodule
