// Register file on cfg_clk with the configuration and status crossings to vclk.
module dei_regs
  import dei_pkg::*;
(
  input  logic        cfg_clk,
  input  logic        cfg_rst,
  input  logic        vclk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        field_start,
  output config_t     cfg_active,
  input  logic        status_valid,
  input  status_t     status
);

  // ADDRESSES
  localparam logic [9:0] ADDRESS_ID           = 10'h000;
  localparam logic [9:0] ADDRESS_CTRL         = 10'h001;
  localparam logic [9:0] ADDRESS_COMMIT       = 10'h002;
  localparam logic [9:0] ADDRESS_STATUS       = 10'h003;
  localparam logic [9:0] ADDRESS_MOTION       = 10'h004;
  localparam logic [9:0] ADDRESS_LUMA         = 10'h008;
  localparam logic [9:0] ADDRESS_COEFFICIENT  = 10'h00C;
  localparam logic [9:0] ADDRESS_BLEND        = 10'h010;
  localparam logic [9:0] ADDRESS_COLUMN       = 10'h014;
  localparam logic [9:0] ADDRESS_ROW          = 10'h018;
  localparam logic [9:0] ADDRESS_FD           = 10'h01A;
  localparam logic [9:0] ADDRESS_CADENCE      = 10'h01B;
  localparam logic [9:0] ADDRESS_MARGIN       = 10'h01C;
  localparam logic [9:0] ADDRESS_REGION       = 10'h01D;
  localparam logic [9:0] ADDRESS_FIELD        = 10'h020;
  localparam logic [9:0] ADDRESS_FIELD_FD     = 10'h021;
  localparam logic [9:0] ADDRESS_FIELD_CP     = 10'h022;
  localparam logic [9:0] ADDRESS_FIELD_CN     = 10'h023;
  localparam logic [9:0] ADDRESS_SOURCE       = 10'h024;
  localparam logic [9:0] ADDRESS_FLAGS        = 10'h028;

  localparam logic [31:0] ID_VALUE = {16'hDE10, 8'd1, 8'(DIRECTIONS)};

  // RESET VALUES OF THE SET
  localparam config_t SET_RESET = '{
    film_enable:           1'b1,
    texture_threshold:     8'h10,
    history_threshold:     6'h20,
    history_decay:         6'h08,
    history_spread:        6'h10,
    luma_threshold:        {32'h504B4540, 32'h3B35302B, 32'h2B30353B, 32'h40454B50},
    motion_coefficient:    {5'd16, 5'd16, 5'd16, 5'd16, 5'd16, 5'd16, 5'd16, 5'd16,
                            5'd14, 5'd12, 5'd10, 5'd8, 5'd6, 5'd4, 5'd2, 5'd0},
    film_blend:            {5'd0, 5'd0, 5'd0, 5'd0, 5'd0, 5'd0, 5'd0, 5'd2,
                            5'd4, 5'd6, 5'd8, 5'd10, 5'd12, 5'd14, 5'd16, 5'd16},
    column_bound:          {10'h348, 10'h2D0, 10'h258, 10'h1E0, 10'h168, 10'h0F0, 10'h078},
    row_bound:             {11'h195, 11'h10E, 11'h087},
    cadence_fd_threshold:  32'h00000400,
    comb_threshold:        8'h18,
    lock_threshold:        4'h3,
    comb_margin:           20'h00040,
    region_comb_threshold: 20'h00010
  };

  // Phases of a crossing step through 00, 01, 11, 10, so one bit changes per step.
  function automatic logic [1:0] next_phase(input logic [1:0] phase);
    next_phase = {phase[0], ~phase[1]};
  endfunction

  // CROSSING STATE
  logic [1:0] commit_phase;         // cfg_clk
  logic [1:0] commit_answer_seen;
  logic       vclk_reset_seen;
  logic [1:0] commit_answer;        // vclk
  logic [1:0] commit_request_seen;
  logic       cfg_reset_seen;
  logic       commit_take;
  config_t    pending_set;
  logic       pending_clock;
  logic       active_clock;
  logic [1:0] status_phase;         // vclk
  logic [1:0] status_answer_seen;
  logic       status_waiting;
  logic       status_send;
  logic       hold_clock;
  status_t    status_hold;
  logic [1:0] status_answer;        // cfg_clk
  logic [1:0] status_request_seen;
  logic       status_take;
  logic       copy_clock;
  status_t    status_copy;

  // REGISTER PORT
  // The request is seen at the edge that captures it, and the access (write and
  // read data) completes with reg_ack at the next edge.
  logic        request;
  logic        write;
  logic [9:0]  address;
  logic [31:0] write_data;
  logic        access;
  logic [31:0] register_value;

  always_ff @(posedge cfg_clk) begin
    write      <= reg_we;
    address    <= reg_addr;
    write_data <= reg_wdata;
  end

  assign access = request & ~reg_ack & ~cfg_rst;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      request   <= 1'b0;
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      request <= reg_req;
      if (access) begin
        reg_ack   <= 1'b1;
        reg_rdata <= register_value;
      end else if (~request) begin
        reg_ack   <= 1'b0;
        reg_rdata <= '0;
      end
    end
  end

  // DECODE
  logic       set_address;
  logic       pending;
  logic       set_write;
  logic       commit_write;
  logic       refused;

  always_comb begin
    set_address = 1'b0;
    if (address == ADDRESS_CTRL || address == ADDRESS_MOTION) begin
      set_address = 1'b1;
    end
    if (address >= ADDRESS_LUMA && address <= ADDRESS_REGION) begin
      set_address = 1'b1;
    end
  end

  assign pending      = commit_phase != commit_answer_seen;
  assign set_write    = access & write & set_address & ~pending;
  assign commit_write = access & write & (address == ADDRESS_COMMIT) & write_data[0] & ~pending;
  assign refused      = access & write & pending & (set_address | address == ADDRESS_COMMIT);

  // CONFIGURATION SET
  config_t set_q;
  config_t set_next;
  logic    set_clock;

  always_comb begin
    set_next = set_q;
    unique case (address)
      ADDRESS_CTRL: begin
        set_next.film_enable = write_data[0];
      end
      ADDRESS_MOTION: begin
        set_next.texture_threshold = write_data[7:0];
        set_next.history_threshold = write_data[13:8];
        set_next.history_decay     = write_data[21:16];
        set_next.history_spread    = write_data[29:24];
      end
      ADDRESS_FD: begin
        set_next.cadence_fd_threshold = write_data;
      end
      ADDRESS_CADENCE: begin
        set_next.comb_threshold = write_data[7:0];
        set_next.lock_threshold = write_data[11:8];
      end
      ADDRESS_MARGIN: begin
        set_next.comb_margin = write_data[19:0];
      end
      ADDRESS_REGION: begin
        set_next.region_comb_threshold = write_data[19:0];
      end
      default: begin
      end
    endcase

    for (int index = 0; index < 4; index++) begin
      for (int entry = 0; entry < 4; entry++) begin
        if (address == ADDRESS_LUMA + 10'(index)) begin
          set_next.luma_threshold[4 * index + entry] = write_data[8 * entry +: 8];
        end
        if (address == ADDRESS_COEFFICIENT + 10'(index)) begin
          set_next.motion_coefficient[4 * index + entry] = write_data[8 * entry +: 5];
        end
        if (address == ADDRESS_BLEND + 10'(index)) begin
          set_next.film_blend[4 * index + entry] = write_data[8 * entry +: 5];
        end
      end
    end

    for (int bound = 0; bound < 7; bound++) begin
      if (address == ADDRESS_COLUMN + 10'(bound / 2)) begin
        set_next.column_bound[bound] = write_data[16 * (bound % 2) +: 10];
      end
    end

    for (int bound = 0; bound < 3; bound++) begin
      if (address == ADDRESS_ROW + 10'(bound / 2)) begin
        set_next.row_bound[bound] = write_data[16 * (bound % 2) +: 11];
      end
    end
  end

  dei_clkgate u_set_gate (
    .clk         (cfg_clk),
    .enable      (set_write | cfg_rst),
    .test_enable (scan_en),
    .gated_clk   (set_clock)
  );

  always_ff @(posedge set_clock) begin
    set_q <= cfg_rst ? SET_RESET : set_next;
  end

  // REFUSED WRITES
  logic write_refused;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      write_refused <= 1'b0;
    end else if (refused) begin
      write_refused <= 1'b1;
    end else if (access & write & (address == ADDRESS_STATUS) & write_data[0]) begin
      write_refused <= 1'b0;
    end
  end

  // COMMIT CROSSING, CFG_CLK SIDE
  dei_sync #(.WIDTH(2)) u_commit_answer_sync (
    .clk      (cfg_clk),
    .async_in (commit_answer),
    .sync_out (commit_answer_seen)
  );

  dei_sync u_vclk_reset_sync (
    .clk      (cfg_clk),
    .async_in (rst),
    .sync_out (vclk_reset_seen)
  );

  // Outside a request of its own the phase follows the answer, which also
  // withdraws a request when cfg_clk is reset. The answering side only steps
  // forward, so a withdrawn request is never taken for a new one. While both
  // domains are in reset the phases clear, which also defines them at power-up.
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      commit_phase <= vclk_reset_seen ? 2'b00 : commit_answer_seen;
    end else if (commit_write) begin
      commit_phase <= next_phase(commit_phase);
    end else if (commit_phase != next_phase(commit_answer_seen)) begin
      commit_phase <= commit_answer_seen;
    end
  end

  // COMMIT CROSSING, VCLK SIDE
  dei_sync #(.WIDTH(2)) u_commit_request_sync (
    .clk      (vclk),
    .async_in (commit_phase),
    .sync_out (commit_request_seen)
  );

  dei_sync u_cfg_reset_sync (
    .clk      (vclk),
    .async_in (cfg_rst),
    .sync_out (cfg_reset_seen)
  );

  assign commit_take = ~rst & ~cfg_reset_seen & (commit_request_seen == next_phase(commit_answer));

  // Both domains in reset clear the phases, as at power-up.
  logic both_reset;
  assign both_reset = rst & cfg_reset_seen;

  // A vclk reset alone keeps the answer, so a commit requested before or during that reset
  // stays pending and is taken once the reset ends, instead of being answered unloaded.
  always_ff @(posedge vclk) begin
    if (both_reset) begin
      commit_answer <= 2'b00;
    end else if (commit_take) begin
      commit_answer <= commit_request_seen;
    end
  end

  // PENDING AND ACTIVE SETS
  // The set on cfg_clk is stable while a commit is pending, so it is taken here as a whole.
  // Both sets survive a vclk reset alone and return to the reset set only with both resets.
  dei_clkgate u_pending_gate (
    .clk         (vclk),
    .enable      (commit_take | both_reset),
    .test_enable (scan_en),
    .gated_clk   (pending_clock)
  );

  always_ff @(posedge pending_clock) begin
    pending_set <= both_reset ? SET_RESET : set_q;
  end

  // A cfg_clk reset that shows up within three cycles of a take may have
  // changed the set while it was sampled (vclk slower than cfg_clk), so that
  // copy is never made active.
  logic [1:0] take_age;
  logic       pending_whole;

  always_ff @(posedge vclk) begin
    if (both_reset) begin
      take_age      <= 2'd3;
      pending_whole <= 1'b1;
    end else if (commit_take) begin
      take_age      <= 2'd0;
      pending_whole <= 1'b1;
    end else begin
      if (take_age != 2'd3) begin
        take_age <= take_age + 2'd1;
      end
      if (cfg_reset_seen & (take_age != 2'd3)) begin
        pending_whole <= 1'b0;
      end
    end
  end

  dei_clkgate u_active_gate (
    .clk         (vclk),
    .enable      ((field_start & pending_whole) | both_reset),
    .test_enable (scan_en),
    .gated_clk   (active_clock)
  );

  always_ff @(posedge active_clock) begin
    cfg_active <= both_reset ? SET_RESET : pending_set;
  end

  // STATUS CROSSING, VCLK SIDE
  dei_sync #(.WIDTH(2)) u_status_answer_sync (
    .clk      (vclk),
    .async_in (status_answer),
    .sync_out (status_answer_seen)
  );

  // A status that arrives while a transfer is out is sent once the answer is
  // back. The cadence unit keeps its status output until its next walk, so
  // the newest status is still on the port then.
  assign status_send = ~rst & (status_phase == status_answer_seen) & (status_valid | status_waiting);

  always_ff @(posedge vclk) begin
    if (rst) begin
      status_phase   <= cfg_reset_seen ? 2'b00 : status_answer_seen;
      status_waiting <= 1'b0;
    end else begin
      if (status_send) begin
        status_phase <= next_phase(status_phase);
      end else if (status_phase != next_phase(status_answer_seen)) begin
        status_phase <= status_answer_seen;
      end
      status_waiting <= (status_valid | status_waiting) & ~status_send;
    end
  end

  // The holding register has no reset: cfg_clk may still be copying it when vclk is reset.
  dei_clkgate u_hold_gate (
    .clk         (vclk),
    .enable      (status_send),
    .test_enable (scan_en),
    .gated_clk   (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    status_hold <= status;
  end

  // STATUS CROSSING, CFG_CLK SIDE
  dei_sync #(.WIDTH(2)) u_status_request_sync (
    .clk      (cfg_clk),
    .async_in (status_phase),
    .sync_out (status_request_seen)
  );

  assign status_take = ~cfg_rst & ~vclk_reset_seen & (status_request_seen == next_phase(status_answer));

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      status_answer <= vclk_reset_seen ? 2'b00 : status_request_seen;
    end else if (status_take) begin
      status_answer <= status_request_seen;
    end
  end

  dei_clkgate u_copy_gate (
    .clk         (cfg_clk),
    .enable      (status_take | cfg_rst),
    .test_enable (scan_en),
    .gated_clk   (copy_clock)
  );

  always_ff @(posedge copy_clock) begin
    status_copy <= cfg_rst ? '0 : status_hold;
  end

  // READ
  always_comb begin
    register_value = '0;
    unique case (address)
      ADDRESS_ID: begin
        register_value = ID_VALUE;
      end
      ADDRESS_CTRL: begin
        register_value[0] = set_q.film_enable;
      end
      ADDRESS_COMMIT: begin
        register_value[0] = pending;
      end
      ADDRESS_STATUS: begin
        register_value[0] = write_refused;
      end
      ADDRESS_MOTION: begin
        register_value[7:0]   = set_q.texture_threshold;
        register_value[13:8]  = set_q.history_threshold;
        register_value[21:16] = set_q.history_decay;
        register_value[29:24] = set_q.history_spread;
      end
      ADDRESS_FD: begin
        register_value = set_q.cadence_fd_threshold;
      end
      ADDRESS_CADENCE: begin
        register_value[7:0]  = set_q.comb_threshold;
        register_value[11:8] = set_q.lock_threshold;
      end
      ADDRESS_MARGIN: begin
        register_value[19:0] = set_q.comb_margin;
      end
      ADDRESS_REGION: begin
        register_value[19:0] = set_q.region_comb_threshold;
      end
      ADDRESS_FIELD: begin
        register_value[1:0]  = status_copy.source;
        register_value[2]    = status_copy.cut;
        register_value[3]    = status_copy.padded;
        register_value[15:8] = status_copy.walks;
      end
      ADDRESS_FIELD_FD: begin
        register_value[28:0] = status_copy.fd;
      end
      ADDRESS_FIELD_CP: begin
        register_value[24:0] = status_copy.cp;
      end
      ADDRESS_FIELD_CN: begin
        register_value[24:0] = status_copy.cn;
      end
      default: begin
      end
    endcase

    for (int index = 0; index < 4; index++) begin
      for (int entry = 0; entry < 4; entry++) begin
        if (address == ADDRESS_LUMA + 10'(index)) begin
          register_value[8 * entry +: 8] = set_q.luma_threshold[4 * index + entry];
        end
        if (address == ADDRESS_COEFFICIENT + 10'(index)) begin
          register_value[8 * entry +: 5] = set_q.motion_coefficient[4 * index + entry];
        end
        if (address == ADDRESS_BLEND + 10'(index)) begin
          register_value[8 * entry +: 5] = set_q.film_blend[4 * index + entry];
        end
      end
      if (address == ADDRESS_SOURCE + 10'(index)) begin
        register_value[16:8] = status_copy.state[index][16:8];
        register_value[6:0]  = status_copy.state[index][6:0];
      end
      if (address == ADDRESS_FLAGS + 10'(index)) begin
        register_value = status_copy.flags[index];
      end
    end

    for (int bound = 0; bound < 7; bound++) begin
      if (address == ADDRESS_COLUMN + 10'(bound / 2)) begin
        register_value[16 * (bound % 2) +: 10] = set_q.column_bound[bound];
      end
    end

    for (int bound = 0; bound < 3; bound++) begin
      if (address == ADDRESS_ROW + 10'(bound / 2)) begin
        register_value[16 * (bound % 2) +: 11] = set_q.row_bound[bound];
      end
    end
  end

endmodule
