// Box tester miter

module box_tester_miter (
  input rst,
  input beat_valid,
  input [1:0] beat_index,
  input [95:0] beat_data,
  input node_ok,
  input [4:0] node_ray,
  input [25:0] node_address,
  input [22:0] node_tmax,
  input node_restarted,
  input [22:0] node_threshold,
  input rs_valid,
  input [146:0] rs_data,
  output differ
);

  reg clk = 1'b0;
  wire [167:0] gold_out;
  wire [167:0] gate_out;

  // Toggle the clock at every solver step
  always @($global_clock) clk <= !clk;

  rtu_box_tester gold (
    .clk(clk), .rst(rst), .scan_en(1'b0),
    .beat_valid(beat_valid), .beat_index(beat_index), .beat_data(beat_data),
    .node_ok(node_ok), .node_ray(node_ray), .node_address(node_address), .node_tmax(node_tmax),
    .node_restarted(node_restarted), .node_threshold(node_threshold),
    .rs_valid(rs_valid), .rs_data(rs_data),
    .result_valid(gold_out[0]), .result_ray(gold_out[5:1]), .result_address(gold_out[31:6]),
    .result_base(gold_out[57:32]), .result_hit(gold_out[61:58]), .result_index(gold_out[69:62]),
    .result_internal(gold_out[73:70]), .result_entry(gold_out[165:74]),
    .decision_in_3(gold_out[166]), .decision_in_5(gold_out[167])
  );

  rtu_box_tester_gate gate (
    .clk(clk), .rst(rst), .scan_en(1'b0),
    .beat_valid(beat_valid), .beat_index(beat_index), .beat_data(beat_data),
    .node_ok(node_ok), .node_ray(node_ray), .node_address(node_address), .node_tmax(node_tmax),
    .node_restarted(node_restarted), .node_threshold(node_threshold),
    .rs_valid(rs_valid), .rs_data(rs_data),
    .result_valid(gate_out[0]), .result_ray(gate_out[5:1]), .result_address(gate_out[31:6]),
    .result_base(gate_out[57:32]), .result_hit(gate_out[61:58]), .result_index(gate_out[69:62]),
    .result_internal(gate_out[73:70]), .result_entry(gate_out[165:74]),
    .decision_in_3(gate_out[166]), .decision_in_5(gate_out[167])
  );

  assign differ = gold_out != gate_out;

endmodule
