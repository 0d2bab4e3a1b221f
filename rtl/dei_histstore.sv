// Updated history of the previous output line, four pairs to a macro word.
module dei_histstore
  import dei_pkg::*;
(
  input  logic        clk,
  input  logic        front_clk,
  input  logic        rst,
  input  logic        beat,
  // verilator lint_off UNUSEDSIGNAL
  input  sideband_t   live_side,     // stage 1, enters the window head at this beat
  input  sideband_t   enter_side,    // enters the window center at this beat
  input  logic        advance,
  input  logic        valid12,
  input  sideband_t   side12,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [11:0] hupd12,
  output logic [11:0] hv,            // window center
  output logic        busy
);

  // READ
  // Word w is read in the cycle after pair 4w reaches the window head, so the read never
  // waits on the beat decision and still lands before the pair reaches the center.
  logic       reading;
  logic [7:0] read_word;
  logic       read_done;
  logic [3:0][11:0] word_next;
  logic [3:0][11:0] word_now;
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0] read_data;
  // verilator lint_on UNUSEDSIGNAL

  always_ff @(posedge clk) begin
    if (rst) begin
      reading   <= 1'b0;
      read_done <= 1'b0;
    end else begin
      reading   <= beat && live_side.emit && live_side.pair[1:0] == 2'd0;
      read_done <= reading;
    end
  end

  always_ff @(posedge clk) begin
    if (beat) begin
      read_word <= live_side.pair[9:2];
    end
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      word_next <= read_data[47:0];
    end
  end

  // CENTER HISTORY
  always_ff @(posedge front_clk) begin
    if (enter_side.pair[1:0] == 2'd0) begin
      word_now <= word_next;
    end

    if (enter_side.first_line) begin
      hv <= '0;
    end else if (enter_side.pair[1:0] == 2'd0) begin
      hv <= word_next[0];
    end else begin
      hv <= word_now[enter_side.pair[1:0]];
    end
  end

  // WRITE COLLECTION
  logic             taking;
  logic             word_full;
  logic [3:0][11:0] gather;
  logic [3:0][11:0] gather_next;

  assign taking    = advance && valid12 && side12.emit;
  assign word_full = side12.pair[1:0] == 2'd3 || side12.last_pair;

  always_comb begin
    gather_next = gather;
    gather_next[side12.pair[1:0]] = hupd12;
  end

  always_ff @(posedge clk) begin
    if (taking) begin
      gather <= gather_next;
    end
  end

  // WRITE QUEUE
  // Two entries, because the short last word of a line can complete one item after the
  // word before it while a read holds the port.
  logic [1:0]       queue_valid;
  logic [1:0][7:0]  queue_word;
  logic [1:0][47:0] queue_data;
  logic             push;
  logic             pop;

  assign push = taking && word_full;
  assign pop  = queue_valid[0] && !reading;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= '0;
    end else if (pop && push) begin
      queue_valid <= 2'b01 | {queue_valid[1], 1'b0};
    end else if (pop) begin
      queue_valid <= {1'b0, queue_valid[1]};
    end else if (push) begin
      queue_valid <= {queue_valid[0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      queue_word[0] <= queue_valid[1] ? queue_word[1] : side12.pair[9:2];
      queue_data[0] <= queue_valid[1] ? queue_data[1] : gather_next;
      queue_word[1] <= side12.pair[9:2];
      queue_data[1] <= gather_next;
    end else if (push && !queue_valid[0]) begin
      queue_word[0] <= side12.pair[9:2];
      queue_data[0] <= gather_next;
    end else if (push) begin
      queue_word[1] <= side12.pair[9:2];
      queue_data[1] <= gather_next;
    end
  end

  // MACRO
  dei_sram u_sram (
    .clk   (clk),
    .ce    (reading || pop),
    .we    (pop),
    .addr  (reading ? read_word : queue_word[0]),
    .wdata ({16'd0, queue_data[0]}),
    .rdata (read_data)
  );

  assign busy = reading || read_done || queue_valid != 2'b00;

  // QUEUE CHECK
  // Reads come at most one in four cycles and words complete at most two in a row, so two
  // entries never overflow. A word pushed into a full queue would be lost.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push && !pop && queue_valid[1])) else $error("history write queue overflow");
    end
  end

endmodule
