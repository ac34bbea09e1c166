`timescale 1ns/1ps

module sru_xcheck_tb;
  import sru_pkg::*;

  localparam real CLK_PERIOD = 0.847;
  localparam real REG_CLK_PERIOD = 10.0;
  localparam int SETTLE_CYCLES = 4;
  localparam int CLK_RESET_CYCLES = 8;
  localparam int REG_RESET_CYCLES = 5;
  localparam int INIT_LIMIT = 2000;
  localparam int RESPONSE_LIMIT = 64;
  localparam int REG_LIMIT = 200;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n;
  logic reg_rst_n;

  // idle masters, ready to take any response
  logic lookup0_req_valid = 1'b0;
  logic lookup1_req_valid = 1'b0;
  logic lookup2_req_valid = 1'b0;
  logic lookup3_req_valid = 1'b0;
  logic [LOOKUP_REQ_W-1:0] lookup0_req_data = '0;
  logic [LOOKUP_REQ_W-1:0] lookup1_req_data = '0;
  logic [LOOKUP_REQ_W-1:0] lookup2_req_data = '0;
  logic [LOOKUP_REQ_W-1:0] lookup3_req_data = '0;
  logic lookup0_rsp_ready = 1'b1;
  logic lookup1_rsp_ready = 1'b1;
  logic lookup2_rsp_ready = 1'b1;
  logic lookup3_rsp_ready = 1'b1;
  logic replay_ready = 1'b1;
  logic fill_req_valid = 1'b0;
  logic [L2_REQ_W-1:0] fill_req_data = '0;
  logic fill_rsp_ready = 1'b1;
  logic probe_req_valid = 1'b0;
  logic [L2_REQ_W-1:0] probe_req_data = '0;
  logic probe_rsp_ready = 1'b1;
  logic evict_req_valid = 1'b0;
  logic [EVICT_REQ_W-1:0] evict_req_data = '0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic scan_en = 1'b0;
  logic [11:0] scan_in = '0;

  logic lookup0_req_ready;
  logic lookup1_req_ready;
  logic lookup2_req_ready;
  logic lookup3_req_ready;
  logic lookup0_rsp_valid;
  logic lookup1_rsp_valid;
  logic lookup2_rsp_valid;
  logic lookup3_rsp_valid;
  logic [LOOKUP_RSP_W-1:0] lookup0_rsp_data;
  logic [LOOKUP_RSP_W-1:0] lookup1_rsp_data;
  logic [LOOKUP_RSP_W-1:0] lookup2_rsp_data;
  logic [LOOKUP_RSP_W-1:0] lookup3_rsp_data;
  logic replay_valid;
  logic [REPLAY_W-1:0] replay_data;
  logic fill_req_ready;
  logic fill_rsp_valid;
  logic [FILL_RSP_W-1:0] fill_rsp_data;
  logic probe_req_ready;
  logic probe_rsp_valid;
  logic [PROBE_RSP_W-1:0] probe_rsp_data;
  logic evict_req_ready;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [11:0] scan_out;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(REG_CLK_PERIOD / 2) reg_clk = ~reg_clk;

  sru u_sru (.*);

  // sampling

  bit clk_checked = 1'b0;
  bit reg_checked = 1'b0;
  int samples = 0;
  int unknowns = 0;

  function automatic void check(string name, logic [11:0] value);
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= 20) begin
        $display("XCHECK unknown %s = %b at %0.3f ns", name, value, $realtime);
      end
    end
  endfunction

  always @(negedge clk) begin
    if (clk_checked) begin
      samples++;
      check("lookup0_req_ready", lookup0_req_ready);
      check("lookup1_req_ready", lookup1_req_ready);
      check("lookup2_req_ready", lookup2_req_ready);
      check("lookup3_req_ready", lookup3_req_ready);
      check("lookup0_rsp_valid", lookup0_rsp_valid);
      check("lookup1_rsp_valid", lookup1_rsp_valid);
      check("lookup2_rsp_valid", lookup2_rsp_valid);
      check("lookup3_rsp_valid", lookup3_rsp_valid);
      check("replay_valid", replay_valid);
      check("fill_req_ready", fill_req_ready);
      check("fill_rsp_valid", fill_rsp_valid);
      check("probe_req_ready", probe_req_ready);
      check("probe_rsp_valid", probe_rsp_valid);
      check("evict_req_ready", evict_req_ready);
      check("scan_out[10:0]", scan_out[10:0]);
    end
    // chain 11 is stitched on reg_clk, so its output settles with that domain
    if (reg_checked) begin
      check("reg_ack", reg_ack);
      check("scan_out[11]", scan_out[11]);
    end
  end

  // stimulus

  bit failed = 1'b0;
  string failure = "";

  function automatic void fail(string message);
    if (!failed) begin
      failure = message;
    end
    failed = 1'b1;
  endfunction

  function automatic bit all_ready();
    return lookup0_req_ready === 1'b1 && lookup1_req_ready === 1'b1 && lookup2_req_ready === 1'b1
        && lookup3_req_ready === 1'b1 && fill_req_ready === 1'b1 && probe_req_ready === 1'b1
        && evict_req_ready === 1'b1;
  endfunction

  initial begin
    int waited;

    // Both resets fall at time zero, from unknown, so that the synchronizers
    // see a falling edge before the first clock edge.
    rst_n = 1'b0;
    reg_rst_n = 1'b0;

    fork
      begin
        repeat (SETTLE_CYCLES) @(posedge clk);
        clk_checked = 1'b1;
      end
      begin
        repeat (SETTLE_CYCLES) @(posedge reg_clk);
        reg_checked = 1'b1;
      end
    join

    // release, clk domain first
    repeat (CLK_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (REG_RESET_CYCLES) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;

    // init
    waited = 0;
    while (!all_ready() && waited < INIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (!all_ready()) begin
      fail($sformatf("request ports not ready %0d cycles after reset", INIT_LIMIT));
    end else begin
      $display("XCHECK init done after %0d cycles", waited);
    end

    // one lookup through port 0
    @(negedge clk);
    lookup0_req_valid = 1'b1;
    lookup0_req_data = {16'h0001, 42'h0000_0001_040};
    @(posedge clk);
    while (lookup0_req_ready !== 1'b1) begin
      @(posedge clk);
    end
    @(negedge clk);
    lookup0_req_valid = 1'b0;
    waited = 0;
    while (lookup0_rsp_valid !== 1'b1 && waited < RESPONSE_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (lookup0_rsp_valid !== 1'b1) begin
      fail("no lookup response");
    end

    // STATUS read through the register port
    @(negedge reg_clk);
    reg_addr = 12'h008;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < REG_LIMIT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      fail("no reg_ack for a STATUS read");
    end
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < REG_LIMIT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b0) begin
      fail("reg_ack stays high");
    end

    repeat (32) @(negedge clk);

    if (unknowns > 0) begin
      failure = failed ? $sformatf("%0d unknown control output values, and %s", unknowns, failure)
                       : $sformatf("%0d unknown control output values", unknowns);
      failed = 1'b1;
    end
    if (failed) begin
      $display("XCHECK FAIL: %s (%0d samples)", failure, samples);
      $error("x check failed");
    end else begin
      $display("XCHECK PASS: %0d samples, no control output unknown", samples);
    end
    $finish;
  end

endmodule
