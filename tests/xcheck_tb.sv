// Control outputs known after reset, from an all-X start

`timescale 1ns/1ps

module xcheck_tb;

  localparam int RESET_CYCLES = 10;
  localparam int RUN_CYCLES = 50;
  localparam int FIRST_CHECKED = 4;
  localparam int REPORTED_ERRORS = 10;

  // Clocks in func mode, axi_clk at half the core rate with rising edges aligned

  real period_ns = 0.8695;
  logic clk = 1'b0;
  logic axi_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Device under test with every input idle

  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic scan_en = 1'b0;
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
  logic iss_ready = 1'b1;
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
  logic s_axi_bready = 1'b1;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b1;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  ararat_wm dut (.*);

  // Control outputs

  localparam int CONTROLS = 10;
  localparam string CONTROL_NAME [CONTROLS] = '{
    "trv_ready", "seq_ready", "seq_applied", "iss_valid", "wb_valid",
    "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid"
  };

  wire [CONTROLS-1:0] controls = {
    s_axi_rvalid, s_axi_arready, s_axi_bvalid, s_axi_wready, s_axi_awready,
    wb_valid, iss_valid, seq_applied, seq_ready, trv_ready
  };

  // Reset, release and checks
  // Both resets are released together after the falling edge, and cycle 1 is
  // the first rising edge after the release. Every rising edge of clk is
  // also one of axi_clk or falls between two of them, so checking at clk
  // covers both domains.

  int cycle = 0;
  int edges = 0;
  int errors = 0;

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;

    for (cycle = 1; cycle <= RUN_CYCLES; cycle++) begin
      @(posedge clk);
      if (cycle < FIRST_CHECKED)
        continue;
      edges++;
      for (int index = 0; index < CONTROLS; index++)
        if ($isunknown(controls[index])) begin
          errors++;
          if (errors <= REPORTED_ERRORS)
            $display("cycle %0d: %s is %b", cycle, CONTROL_NAME[index], controls[index]);
        end
      for (int chain = 0; chain < 16; chain++)
        if ($isunknown(scan_out[chain])) begin
          errors++;
          if (errors <= REPORTED_ERRORS)
            $display("cycle %0d: scan_out[%0d] is %b", cycle, chain, scan_out[chain]);
        end
    end

    $display("SUMMARY %0d control outputs at %0d edges, %0d unknown", CONTROLS + 16, edges, errors);
    if (errors != 0) begin
      $display("XCHECK FAIL");
      $fatal(1, "control outputs unknown after reset");
    end
    $display("XCHECK PASS");
    $finish;
  end

endmodule
