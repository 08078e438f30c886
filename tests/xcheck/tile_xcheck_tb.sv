// Four-state reset check of the tile

`timescale 1ns / 1ps

module tile_xcheck_tb;

  // The tile's reset is the core reset, registered by the top, so it is low
  // for the same minimum pulse
  localparam int PULSE = 5;
  localparam int CHECK_CYCLES = 200;
  localparam string LEVEL = "rtu_tile";

  reg clk = 1'b0;
  reg rst_n = 1'b1;

  // Inputs, all known from the start
  reg scan_en = 1'b0;
  reg [3:0] scan_in = 4'd0;
  reg start_valid = 1'b0;
  reg [4:0] start_ray = 5'd0;
  reg [22:0] start_tmax = 23'd0;
  reg tmax_valid = 1'b0;
  reg [4:0] tmax_ray = 5'd0;
  reg [22:0] tmax_value = 23'd0;
  reg release_valid = 1'b0;
  reg [4:0] release_ray = 5'd0;
  reg grant_valid = 1'b0;
  reg [1:0] grant_kind = 2'd0;
  reg [2:0] grant_bank = 3'd0;
  reg xbar_valid = 1'b0;
  reg xbar_first = 1'b0;
  reg [1:0] xbar_kind = 2'd0;
  reg [4:0] xbar_ray = 5'd0;
  reg [127:0] xbar_data = 128'd0;
  reg rs_valid = 1'b0;
  reg [146:0] rs_data = 147'd0;
  reg [63:0] stk_rdata = 64'd0;
  reg out_ready = 1'b0;

  wire [3:0] scan_out;
  wire free_valid;
  wire [4:0] free_ray;
  wire [7:0] req_mask;
  wire req_root;
  wire req_fetch;
  wire req_valid;
  wire [4:0] req_ray;
  wire [25:0] req_addr;
  wire stk_en;
  wire stk_we;
  wire [7:0] stk_addr;
  wire [63:0] stk_wdata;
  wire out_valid;
  wire out_done;
  wire [41:0] out_data;

  rtu_tile dut (.*);

  always #0.5 clk = !clk;

  `include "verdict.svh"

  reg checked = 1'b0;

  // Sample the control outputs in the middle of each cycle once the reset acts
  always @(negedge clk) begin
    if (checked) begin
      samples = samples + 1;
      report("free_valid", ^free_valid === 1'bx);
      report("req_mask", ^req_mask === 1'bx);
      report("req_root", ^req_root === 1'bx);
      report("req_fetch", ^req_fetch === 1'bx);
      report("req_valid", ^req_valid === 1'bx);
      report("stk_en", ^stk_en === 1'bx);
      report("stk_we", ^stk_we === 1'bx);
      report("out_valid", ^out_valid === 1'bx);
      if (stk_en === 1'b1) report("stk_addr", ^stk_addr === 1'bx);
      if (req_valid === 1'b1) report("req_ray, req_addr", ^{req_ray, req_addr} === 1'bx);
      if (out_valid === 1'b1) report("out_done", ^out_done === 1'bx);
    end
  end

  initial begin
    $display("xcheck rtu_tile: inputs known, reset high for 4 cycles");
    repeat (4) @(posedge clk);
    #0.25;
    rst_n = 1'b0;
    $display("xcheck rtu_tile: rst_n low for %0d cycles", PULSE);
    repeat (PULSE) @(posedge clk);
    checked = 1'b1;
    #0.25;
    rst_n = 1'b1;
    $display("xcheck rtu_tile: reset released, checking %0d cycles", CHECK_CYCLES);
    repeat (CHECK_CYCLES) @(posedge clk);
    @(negedge clk);
    finish_check();
  end

endmodule
