`timescale 1ns/1ps

module reset_tb;

  localparam int VCLK_RESET_EDGES = 8;
  localparam int CFG_RESET_EDGES = 4;
  localparam int IDLE_CYCLES = 600;     // vclk cycles watched after the vclk reset
  localparam int CLOSED_CYCLES = 200;   // the last of them, in which the root gate must stay shut

  // CLOCKS
  logic vclk = 0;
  logic fclk = 0;
  logic cfg_clk = 0;

  always begin
    #0.455 vclk = 1;
    #0.454 vclk = 0;
  end

  always #0.5 fclk = ~fclk;
  always #2.5 cfg_clk = ~cfg_clk;

  // PORTS
  // Every input but the clocks stays at 0, scan_en included, so the clock gates follow their
  // functional enables.
  logic vclk_rst_n = 0;
  logic cfg_rst_n = 0;
  wire dma_ready;
  wire scl_valid;
  wire [91:0] scl_data;
  wire scl_sof;
  wire scl_eol;
  wire scl_eof;
  wire [1:0] scl_src;
  wire [287:0] pt_out_data;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [15:0] scan_out;

  dei_top dut (
    .vclk        (vclk),
    .fclk        (fclk),
    .cfg_clk     (cfg_clk),
    .vclk_rst_n  (vclk_rst_n),
    .cfg_rst_n   (cfg_rst_n),
    .dma_valid   (1'b0),
    .dma_ready   (dma_ready),
    .dma_data    (172'b0),
    .dma_sof     (1'b0),
    .dma_eol     (1'b0),
    .dma_eof     (1'b0),
    .dma_src     (2'b0),
    .dma_bottom  (1'b0),
    .scl_valid   (scl_valid),
    .scl_ready   (1'b0),
    .scl_data    (scl_data),
    .scl_sof     (scl_sof),
    .scl_eol     (scl_eol),
    .scl_eof     (scl_eof),
    .scl_src     (scl_src),
    .pt_in_data  (288'b0),
    .pt_out_data (pt_out_data),
    .reg_req     (1'b0),
    .reg_we      (1'b0),
    .reg_addr    (10'b0),
    .reg_wdata   (32'b0),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (1'b0),
    .scan_in     (16'b0),
    .scan_out    (scan_out)
  );

  // ROOT CLOCK GATE
`ifdef NETLIST
  wire root_clk = dut.\u_root_gate.u_icg .GCLK;
`else
  wire root_clk = dut.u_root_gate.gated_clk;
`endif

  // RESETS
  bit vclk_released = 0;
  bit cfg_released = 0;
  int errors = 0;

  initial begin
    repeat (VCLK_RESET_EDGES) @(posedge vclk);
    @(negedge vclk);
    vclk_rst_n = 1;
    vclk_released = 1;
    $display("vclk_rst_n released at %0.3f ns after %0d edges", $realtime, VCLK_RESET_EDGES);
  end

  initial begin
    repeat (CFG_RESET_EDGES) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1;
    cfg_released = 1;
    $display("cfg_rst_n released at %0.3f ns after %0d edges", $realtime, CFG_RESET_EDGES);
  end

  // A CUT FIELD AT RESET
  // With CUT_AT_RESET the input unit's field_cut is held at 1 through the vclk reset, as when a
  // reset comes in the walk of a cut field. No source may leave the reset with since at 7.
`ifdef CUT_AT_RESET
  initial begin
`ifdef NETLIST
    force dut.\u_in.field_cut$_SDFFE_PP0P_ .QN = 1'b0;
`else
    force dut.u_in.field_cut = 1'b1;
`endif
    $display("field_cut held at 1 through the vclk reset");
    // held past the two synchronizer stages, so that the last reset edge sees it too
    wait (vclk_released);
    repeat (4) @(posedge vclk);
`ifdef NETLIST
    release dut.\u_in.field_cut$_SDFFE_PP0P_ .QN;
`else
    release dut.u_in.field_cut;
`endif
  end

`ifdef NETLIST
  wire [11:0] since_low = {
    dut.\u_cadence.gen_source[0].value[4]$_SDFF_PP0_ .QN, dut.\u_cadence.gen_source[0].value[5]$_SDFF_PP0_ .QN,
    dut.\u_cadence.gen_source[0].value[6]$_SDFF_PP0_ .QN, dut.\u_cadence.gen_source[1].value[4]$_SDFF_PP0_ .QN,
    dut.\u_cadence.gen_source[1].value[5]$_SDFF_PP0_ .QN, dut.\u_cadence.gen_source[1].value[6]$_SDFF_PP0_ .QN,
    dut.\u_cadence.gen_source[2].value[4]$_SDFF_PP0_ .QN, dut.\u_cadence.gen_source[2].value[5]$_SDFF_PP0_ .QN,
    dut.\u_cadence.gen_source[2].value[6]$_SDFF_PP0_ .QN, dut.\u_cadence.gen_source[3].value[4]$_SDFF_PP0_ .QN,
    dut.\u_cadence.gen_source[3].value[5]$_SDFF_PP0_ .QN, dut.\u_cadence.gen_source[3].value[6]$_SDFF_PP0_ .QN};
  wire [11:0] since_bits = ~since_low;
`else
  wire [11:0] since_bits = {dut.u_cadence.gen_source[0].value[6:4], dut.u_cadence.gen_source[1].value[6:4],
                            dut.u_cadence.gen_source[2].value[6:4], dut.u_cadence.gen_source[3].value[6:4]};
`endif
`endif

  // KNOWN OUTPUTS
  // Outputs are sampled in the middle of each cycle of their clock. From the third vclk edge of
  // the reset, dma_ready and scl_valid are low. From the release on, every control output is
  // known, and those that the interface gives a value while idle hold it.
  function automatic void wrong(string name, string what);
    errors++;
    if (errors <= 20) $error("%s is %s at %0.3f ns", name, what, $realtime);
  endfunction

  int reset_edges = 0;

  always @(posedge vclk) begin
    if (!vclk_rst_n) reset_edges++;
  end

  always @(negedge vclk) begin
    if (!vclk_rst_n && reset_edges >= 3) begin
      if (dma_ready !== 1'b0) wrong("dma_ready", "not low in reset");
      if (scl_valid !== 1'b0) wrong("scl_valid", "not low in reset");
    end
    if (vclk_released) begin
      if ($isunknown(dma_ready)) wrong("dma_ready", "unknown");
      if ($isunknown(scl_valid)) wrong("scl_valid", "unknown");
      if ($isunknown(scl_sof)) wrong("scl_sof", "unknown");
      if ($isunknown(scl_eol)) wrong("scl_eol", "unknown");
      if ($isunknown(scl_eof)) wrong("scl_eof", "unknown");
      if ($isunknown(scl_src)) wrong("scl_src", "unknown");
      if ($isunknown(scl_data)) wrong("scl_data", "unknown");
      if (scl_valid === 1'b1) wrong("scl_valid", "high without a transfer");
      if (!$isunknown({scl_data, scl_sof, scl_eol, scl_eof, scl_src}) && {scl_data, scl_sof, scl_eol, scl_eof, scl_src} != '0) begin
        wrong("scl_data or framing", "not at its reset value 0");
      end
    end
  end

  int cfg_reset_edges = 0;

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) cfg_reset_edges++;
  end

  // The bus is held at address 0, the ID, so a read-back not gated by the reset shows here.
  always @(negedge cfg_clk) begin
    if (!cfg_rst_n && cfg_reset_edges >= 3 && reg_rdata !== '0) wrong("reg_rdata", "not 0 in reset");
    if (cfg_released) begin
      if ($isunknown(reg_ack)) wrong("reg_ack", "unknown");
      if ($isunknown(reg_rdata)) wrong("reg_rdata", "unknown");
      if (reg_ack === 1'b1) wrong("reg_ack", "high without a request");
      if (reg_rdata !== '0 && !$isunknown(reg_rdata)) wrong("reg_rdata", "not 0 without an access");
    end
  end

  // IDLE WITH THE GATES CLOSED
  int root_edges = 0;
  bit counting = 0;

  always @(posedge root_clk) begin
    if (counting) root_edges++;
  end

  initial begin
    wait (vclk_released && cfg_released);
    @(negedge vclk);
    repeat (IDLE_CYCLES - CLOSED_CYCLES) @(negedge vclk);
    counting = 1;
    repeat (CLOSED_CYCLES) @(negedge vclk);
    counting = 0;
    if (root_edges != 0) begin
      errors++;
      $error("root clock gate passed %0d edges in the last %0d idle cycles", root_edges, CLOSED_CYCLES);
    end
    if ($isunknown(root_clk)) begin
      errors++;
      $error("root gated clock is unknown while idle");
    end
`ifdef CUT_AT_RESET
    if (since_bits !== '0) begin
      errors++;
      $error("since of the four sources is %b after a reset with field_cut at 1", since_bits);
    end
`endif
    if (errors == 0) begin
      $display("RESET PASS: outputs known and at their idle values for %0d vclk cycles after reset, root gate closed for the last %0d",
               IDLE_CYCLES, CLOSED_CYCLES);
    end else begin
      $display("RESET FAIL: %0d wrong samples", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #5000;
    $error("watchdog: the run did not end by 5000 ns");
    $finish;
  end

endmodule
