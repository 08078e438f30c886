// Node bank miter behind a reordering of its words

module bank_order_miter (
  input enable,
  input write,
  input [7:0] address,
  input [127:0] write_data,
  output differ
);

  reg clk = 1'b0;
  wire [7:0] order;
  wire [127:0] gold_data;
  wire [127:0] gate_data;
  wire [127:0] gold_beat;
  wire [127:0] gate_beat;

  // Toggle the clock at every solver step
  always @($global_clock) clk <= !clk;

  // Give the gate bank the word order of the mutant: bit 4 inverted on even beats
`ifdef READS_ONLY
  assign order = address ^ {3'd0, !write && !address[0], 4'd0};
`else
  assign order = address ^ {3'd0, !address[0], 4'd0};
`endif

  rtu_sram_256x128 gold_bank (
    .clk(clk), .enable(enable), .write(write), .address(address), .write_data(write_data), .read_data(gold_data)
  );

  rtu_sram_256x128 gate_bank (
    .clk(clk), .enable(enable), .write(write), .address(order), .write_data(write_data), .read_data(gate_data)
  );

  rtu_node_read gold_read (
    .clk(clk), .scan_en(1'b0), .bank_enable(enable), .bank_write(write), .bank_data(gold_data), .read_data(gold_beat)
  );

  rtu_node_read gate_read (
    .clk(clk), .scan_en(1'b0), .bank_enable(enable), .bank_write(write), .bank_data(gate_data), .read_data(gate_beat)
  );

  assign differ = gold_data != gate_data || gold_beat != gate_beat;

endmodule
