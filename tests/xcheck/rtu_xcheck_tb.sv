// Four-state reset check of the top level

`timescale 1ns / 1ps

module rtu_xcheck_tb;

  // Minimum reset pulses of the interface specification, in cycles of each clock
  localparam int CORE_PULSE = 5;
  localparam int AXI_PULSE = 3;
  localparam int CHECK_CYCLES = 200;
  localparam string LEVEL = "rtu";

  reg clk = 1'b0;
  reg axi_clk = 1'b0;
  reg rst_n = 1'b1;
  reg axi_rst_n = 1'b1;

  // Inputs, all known from the start
  reg ray_in_valid = 1'b0;
  reg [255:0] ray_in_data = 256'd0;
  reg node_req_ready = 1'b0;
  reg node_rsp_valid = 1'b0;
  reg [127:0] node_rsp_data = 128'd0;
  reg [7:0] node_rsp_tag = 8'd0;
  reg leaf_ready = 1'b0;
  reg done_ready = 1'b0;
  reg tmax_valid = 1'b0;
  reg [39:0] tmax_data = 40'd0;
  reg s_axi_awvalid = 1'b0;
  reg [11:0] s_axi_awaddr = 12'd0;
  reg s_axi_wvalid = 1'b0;
  reg [31:0] s_axi_wdata = 32'd0;
  reg [3:0] s_axi_wstrb = 4'd0;
  reg s_axi_bready = 1'b0;
  reg s_axi_arvalid = 1'b0;
  reg [11:0] s_axi_araddr = 12'd0;
  reg s_axi_rready = 1'b0;
  reg scan_en = 1'b0;
  reg scan_mode = 1'b0;
  reg [15:0] scan_in = 16'd0;

  wire ray_in_ready;
  wire node_req_valid;
  wire [31:0] node_req_addr;
  wire [7:0] node_req_tag;
  wire node_rsp_credit;
  wire leaf_valid;
  wire [63:0] leaf_data;
  wire done_valid;
  wire [31:0] done_id;
  wire [7:0] done_slot;
  wire s_axi_awready;
  wire s_axi_wready;
  wire s_axi_bvalid;
  wire [1:0] s_axi_bresp;
  wire s_axi_arready;
  wire s_axi_rvalid;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire [15:0] scan_out;

  rtu dut (.*);

  always #0.5 clk = !clk;
  always @(posedge clk) axi_clk <= !axi_clk;

  `include "verdict.svh"

  reg core_checked = 1'b0;
  reg axi_checked = 1'b0;

  // Sample the control outputs in the middle of each core cycle once a reset acts
  always @(negedge clk) begin
    if (core_checked) begin
      samples = samples + 1;
      report("ray_in_ready", ^ray_in_ready === 1'bx);
      report("node_req_valid", ^node_req_valid === 1'bx);
      report("node_rsp_credit", ^node_rsp_credit === 1'bx);
      report("leaf_valid", ^leaf_valid === 1'bx);
      report("done_valid", ^done_valid === 1'bx);
      if (node_req_valid === 1'b1) report("node_req_addr, tag", ^{node_req_addr, node_req_tag} === 1'bx);
    end
    if (axi_checked) begin
      report("s_axi_awready", ^s_axi_awready === 1'bx);
      report("s_axi_wready", ^s_axi_wready === 1'bx);
      report("s_axi_bvalid", ^s_axi_bvalid === 1'bx);
      report("s_axi_arready", ^s_axi_arready === 1'bx);
      report("s_axi_rvalid", ^s_axi_rvalid === 1'bx);
      report("s_axi_bresp, rresp", ^{s_axi_bresp, s_axi_rresp} === 1'bx);
      if (s_axi_rvalid === 1'b1) report("s_axi_rdata", ^s_axi_rdata === 1'bx);
    end
  end

  // Apply both resets for their minimum pulses, starting together on a shared edge
  initial begin
    $display("xcheck rtu: inputs known, resets high for 4 core cycles");
    repeat (4) @(posedge axi_clk);
    #0.25;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    $display("xcheck rtu: rst_n low for %0d clk cycles, axi_rst_n low for %0d axi_clk cycles", CORE_PULSE, AXI_PULSE);
    fork
      begin
        repeat (CORE_PULSE - 1) @(posedge clk);
        // The core reset acts from the fifth edge sampled low
        @(posedge clk);
        core_checked = 1'b1;
        #0.25;
        rst_n = 1'b1;
      end
      begin
        repeat (AXI_PULSE - 1) @(posedge axi_clk);
        @(posedge axi_clk);
        axi_checked = 1'b1;
        #0.25;
        axi_rst_n = 1'b1;
      end
    join
    $display("xcheck rtu: resets released, checking %0d core cycles", CHECK_CYCLES);

    // Read STATUS once the register reset has ended
    repeat (8) @(posedge axi_clk);
    #0.25;
    s_axi_araddr = 12'h004;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    @(posedge axi_clk);
    while (s_axi_arready !== 1'b1) @(posedge axi_clk);
    #0.25;
    s_axi_arvalid = 1'b0;
    @(posedge axi_clk);
    while (s_axi_rvalid !== 1'b1) @(posedge axi_clk);
    $display("xcheck rtu: STATUS reads 0x%08h", s_axi_rdata);
    if (s_axi_rdata !== 32'd0) begin
      failures = failures + 1;
      $display("XCHECK FAIL rtu: STATUS reads 0x%08h after reset, expected 0", s_axi_rdata);
    end
    #0.25;
    s_axi_rready = 1'b0;

    repeat (CHECK_CYCLES) @(posedge clk);
    @(negedge clk);
    finish_check();
  end

endmodule
