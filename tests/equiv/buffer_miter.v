// Node buffer miter with bank 2's address reordered

module buffer_miter (
  input rst_n,
  input [1:0] phase,
  input [7:0] plan_read,
  input [23:0] plan_bank,
  input [7:0] answer_valid,
  input [207:0] answer_addr,
  input fill_valid,
  input fill_root,
  input [2:0] fill_bank,
  input [5:0] fill_line,
  input pick_valid,
  input pick_root,
  input [2:0] pick_bank,
  input [5:0] pick_line,
  output differ
);

  reg clk = 1'b0;
  wire [7:0] gold_enable;
  wire [7:0] gate_enable;
  wire [7:0] gold_write;
  wire [7:0] gate_write;
  wire [7:0] gold_hit;
  wire [7:0] gate_hit;
  wire [63:0] gold_address;
  wire [63:0] gate_address;
  wire [7:0] gold_order;

  // Toggle the clock at every solver step
  always @($global_clock) clk <= !clk;

  rtu_node_buffer gold (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .phase(phase), .plan_read(plan_read), .plan_bank(plan_bank),
    .answer_valid(answer_valid), .answer_addr(answer_addr), .fill_valid(fill_valid), .fill_root(fill_root),
    .fill_bank(fill_bank), .fill_line(fill_line), .pick_valid(pick_valid), .pick_root(pick_root),
    .pick_bank(pick_bank), .pick_line(pick_line), .bank_enable(gold_enable), .bank_write(gold_write),
    .bank_address(gold_address), .bank_hit(gold_hit)
  );

  rtu_node_buffer_gate gate (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .phase(phase), .plan_read(plan_read), .plan_bank(plan_bank),
    .answer_valid(answer_valid), .answer_addr(answer_addr), .fill_valid(fill_valid), .fill_root(fill_root),
    .fill_bank(fill_bank), .fill_line(fill_line), .pick_valid(pick_valid), .pick_root(pick_root),
    .pick_bank(pick_bank), .pick_line(pick_line), .bank_enable(gate_enable), .bank_write(gate_write),
    .bank_address(gate_address), .bank_hit(gate_hit)
  );

  // Reorder gold's bank 2 words as the mutant's pins see them: bit 4 inverted on even beats
`ifdef PLAIN_ORDER
  assign gold_order = gold_address[23:16];
`else
  assign gold_order = gold_address[23:16] ^ {3'd0, !gold_address[16], 4'd0};
`endif

  assign differ = gold_enable != gate_enable || gold_write != gate_write || gold_hit != gate_hit ||
                  gold_address[15:0] != gate_address[15:0] || gold_address[63:24] != gate_address[63:24] ||
                  gold_order != gate_address[23:16];

endmodule
