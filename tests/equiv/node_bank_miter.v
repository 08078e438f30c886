// Node buffer and bank 2 miter

module node_bank_miter (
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
  input [127:0] write_data,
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
  wire [127:0] gold_data;
  wire [127:0] gate_data;
  wire [127:0] gold_beat;
  wire [127:0] gate_beat;

  // Toggle the clock at every solver step
  always @($global_clock) clk <= !clk;

  rtu_node_buffer gold (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .phase(phase), .plan_read(plan_read), .plan_bank(plan_bank),
    .answer_valid(answer_valid), .answer_addr(answer_addr), .fill_valid(fill_valid), .fill_root(fill_root),
    .fill_bank(fill_bank), .fill_line(fill_line), .pick_valid(pick_valid), .pick_root(pick_root),
    .pick_bank(pick_bank), .pick_line(pick_line), .bank_enable(gold_enable), .bank_write(gold_write),
    .bank_address(gold_address), .bank_hit(gold_hit)
  );

  `GATE_BUFFER gate (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .phase(phase), .plan_read(plan_read), .plan_bank(plan_bank),
    .answer_valid(answer_valid), .answer_addr(answer_addr), .fill_valid(fill_valid), .fill_root(fill_root),
    .fill_bank(fill_bank), .fill_line(fill_line), .pick_valid(pick_valid), .pick_root(pick_root),
    .pick_bank(pick_bank), .pick_line(pick_line), .bank_enable(gate_enable), .bank_write(gate_write),
    .bank_address(gate_address), .bank_hit(gate_hit)
  );

  rtu_sram_256x128 gold_bank (
    .clk(clk), .enable(gold_enable[2]), .write(gold_write[2]), .address(gold_address[23:16]),
    .write_data(write_data), .read_data(gold_data)
  );

  rtu_sram_256x128 gate_bank (
    .clk(clk), .enable(gate_enable[2]), .write(gate_write[2]), .address(gate_address[23:16] ^ (`PIN_MASK)),
    .write_data(write_data), .read_data(gate_data)
  );

  rtu_node_read gold_read (
    .clk(clk), .scan_en(1'b0), .bank_enable(gold_enable[2]), .bank_write(gold_write[2]),
    .bank_data(gold_data), .read_data(gold_beat)
  );

  rtu_node_read gate_read (
    .clk(clk), .scan_en(1'b0), .bank_enable(gate_enable[2]), .bank_write(gate_write[2]),
    .bank_data(gate_data), .read_data(gate_beat)
  );

  // Compare everything the rest of the top sees: bank controls, hits, the other banks'
  // addresses and bank 2's registered beat
  assign differ = gold_enable != gate_enable || gold_write != gate_write || gold_hit != gate_hit ||
                  gold_address[15:0] != gate_address[15:0] || gold_address[63:24] != gate_address[63:24] ||
                  gold_beat != gate_beat;

endmodule
