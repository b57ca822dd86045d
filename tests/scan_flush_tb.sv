// Scan flush through every chain of the stitched netlist

`timescale 1ns/1ps

module scan_flush_tb;

  `include "scan_chains.svh"

  localparam real PERIOD_NS = 10.0;
  localparam int PATTERN_LENGTH = 128;
  localparam int REPORTED_ERRORS = 5;

  // Shift clocks, in phase

  logic clk = 1'b0;
  logic axi_clk = 1'b0;

  always begin
    #(PERIOD_NS / 2.0);
    clk = ~clk;
    axi_clk = ~axi_clk;
  end

  // Device under test, in shift mode with both resets inactive

  logic rst_n = 1'b1;
  logic axi_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic trv_valid = 1'b0;
  logic trv_ready;
  logic [3:0] trv_lane_valid = '0;
  logic [303:0] trv_result = '0;
  logic seq_valid = 1'b0;
  logic seq_ready;
  logic [1:0] seq_kind = '0;
  logic [5:0] seq_wave = '0;
  logic [31:0] seq_pc = '0;
  logic [31:0] seq_mask = '0;
  logic seq_applied;
  logic [5:0] seq_applied_wave;
  logic iss_valid;
  logic iss_ready = 1'b0;
  logic [5:0] iss_wave;
  logic [31:0] iss_pc;
  logic [31:0] iss_mask;
  logic iss_swap;
  logic [5:0] iss_partner;
  logic wb_valid;
  logic [5:0] wb_wave;
  logic [1:0] wb_group;
  logic [7:0] wb_lane_mask;
  logic [47:0] wb_home;
  logic [511:0] wb_data;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  ararat_wm dut (.*);

  // Pattern
  // Every chain gets 0011 repeated, then a one and then a zero walk across
  // the chains, so that a chain of the wrong length or a swapped pair of
  // chains shows up as well as a stuck bit.

  function automatic logic pattern(int step, int chain);
    int phase = step % PATTERN_LENGTH;
    if (phase < 64)
      return phase % 4 >= 2;
    if (phase < 96)
      return (phase - 64) % SCAN_CHAINS == chain;
    return (phase - 96) % SCAN_CHAINS != chain;
  endfunction

  // Shift and compare
  // scan_in changes on the falling edge, and scan_out is sampled there
  // before it does. After rising edge n, scan_out of a chain of length L
  // carries the bit shifted in at edge n - L + 1.

  // Tester rule of shift mode
  // The multicycle path from scan_en to scan_out in shift mode holds only if
  // scan_out is sampled at least one whole shift cycle after scan_en rose.

  realtime scan_en_rise = 0.0;

  always @(posedge scan_en)
    scan_en_rise = $realtime;

  int longest = 0;
  int errors [SCAN_CHAINS];
  int compared [SCAN_CHAINS];
  int failed = 0;
  int flops = 0;
  int bits = 0;

  initial begin
    foreach (SCAN_LENGTH[chain]) begin
      longest = SCAN_LENGTH[chain] > longest ? SCAN_LENGTH[chain] : longest;
      errors[chain] = 0;
      compared[chain] = 0;
    end

    for (int step = 0; step < longest + PATTERN_LENGTH; step++) begin
      for (int chain = 0; chain < SCAN_CHAINS; chain++)
        scan_in[chain] = pattern(step, chain);
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        logic expected;
        if (step < SCAN_LENGTH[chain] - 1)
          continue;
        if (scan_en !== 1'b1 || $realtime - scan_en_rise < PERIOD_NS)
          $fatal(1, "scan_out sampled at %0t, less than one shift cycle after scan_en rose at %0t", $realtime, scan_en_rise);
        expected = pattern(step - SCAN_LENGTH[chain] + 1, chain) ^ SCAN_INVERTS[chain];
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          errors[chain]++;
          if (errors[chain] <= REPORTED_ERRORS)
            $display("chain %0d: shift %0d, scan_out %b, expected %b", chain, step, scan_out[chain], expected);
        end
      end
    end

    // Result per chain
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      $display("chain %2d: %s, %0d flops, %s, %0d bits compared, %0d wrong", chain,
               errors[chain] == 0 && compared[chain] > 0 ? "PASS" : "FAIL", SCAN_LENGTH[chain],
               SCAN_INVERTS[chain] ? "inverting" : "not inverting", compared[chain], errors[chain]);
      failed += errors[chain] != 0 || compared[chain] == 0;
      flops += SCAN_LENGTH[chain];
      bits += compared[chain];
    end
    $display("SUMMARY %0d chains, %0d flops, %0d shifts, %0d bits compared", SCAN_CHAINS, flops,
             longest + PATTERN_LENGTH, bits);
    if (failed != 0) begin
      $display("SCAN FLUSH FAIL");
      $fatal(1, "%0d of %0d chains failed", failed, SCAN_CHAINS);
    end
    $display("SCAN FLUSH PASS");
    $finish;
  end

endmodule
