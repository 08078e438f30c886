// Node-bank read register

module rtu_node_read
  import rtu_pkg::*;
(
  input  logic clk,
  input  logic scan_en,

  // Bank pins and read data
  input  logic bank_enable,
  input  logic bank_write,
  input  logic [BEAT_BITS-1:0] bank_data,

  // Registered beat for the lanes
  output logic [BEAT_BITS-1:0] read_data
);

  logic read_done;
  logic data_clk;

  // Mark the cycles whose SRAM output holds a fresh read
  always_ff @(posedge clk) begin
    read_done <= bank_enable && !bank_write;
  end

  // Register each beat one cycle after the SRAM reads it
  rtu_clock_gate u_gate (
    .clk(clk),
    .enable(read_done),
    .scan_en(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    read_data <= bank_data;
  end

endmodule
