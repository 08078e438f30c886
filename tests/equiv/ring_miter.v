// Box tester ring miter on the frame grid

module ring_miter (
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
  input [1:0] grid_start,
  output differ
);

  reg clk = 1'b0;
  reg [1:0] frame = 2'd0;
  wire beat_grid;
  wire [111:0] gold_read;
  wire [111:0] gate_read;
  wire [41:0] gold_tag;
  wire [41:0] gate_tag;
  wire [1:0] gold_next;
  wire [1:0] gate_next;

  // Toggle the clock at every solver step
  always @($global_clock) clk <= !clk;

  // Count frames from any phase after a reset, since the top's frame counter restarts with it
  always @(posedge clk) frame <= rst ? grid_start : frame + 2'd1;

`ifdef ANY_CYCLE
  assign beat_grid = beat_valid;
`else
  // Let beat 0 arrive only at the start of a frame, as every burst of the top does
  assign beat_grid = beat_valid && (beat_index != 2'd0 || frame == 2'd0);
`endif

  rtu_box_tester gold (
    .clk(clk), .rst(rst), .scan_en(1'b0),
    .beat_valid(beat_grid), .beat_index(beat_index), .beat_data(beat_data),
    .node_ok(node_ok), .node_ray(node_ray), .node_address(node_address), .node_tmax(node_tmax),
    .node_restarted(node_restarted), .node_threshold(node_threshold),
    .rs_valid(rs_valid), .rs_data(rs_data),
    .result_valid(), .result_ray(), .result_address(), .result_base(), .result_hit(), .result_index(),
    .result_internal(), .result_entry(), .decision_in_3(), .decision_in_5(),
    .node_tmax_q(gold_read[22:0]), .node_internal_q(gold_read[26:23]), .node_leaf_q(gold_read[30:27]),
    .node_restarted_q(gold_read[31]), .node_threshold_q(gold_read[54:32]), .node_ray_q(gold_read[59:55]),
    .node_address_q(gold_read[85:60]), .node_base_q(gold_read[111:86]), .tag(gold_tag), .next_tag(gold_next)
  );

  rtu_box_tester_gate gate (
    .clk(clk), .rst(rst), .scan_en(1'b0),
    .beat_valid(beat_grid), .beat_index(beat_index), .beat_data(beat_data),
    .node_ok(node_ok), .node_ray(node_ray), .node_address(node_address), .node_tmax(node_tmax),
    .node_restarted(node_restarted), .node_threshold(node_threshold),
    .rs_valid(rs_valid), .rs_data(rs_data),
    .result_valid(), .result_ray(), .result_address(), .result_base(), .result_hit(), .result_index(),
    .result_internal(), .result_entry(), .decision_in_3(), .decision_in_5(),
    .node_tmax_q(gate_read[22:0]), .node_internal_q(gate_read[26:23]), .node_leaf_q(gate_read[30:27]),
    .node_restarted_q(gate_read[31]), .node_threshold_q(gate_read[54:32]), .node_ray_q(gate_read[59:55]),
    .node_address_q(gate_read[85:60]), .node_base_q(gate_read[111:86]), .tag(gate_tag), .next_tag(gate_next)
  );

  // Compare what the rest of the tester reads of the ring and the tags: the node's facts taken
  // from the ring, and bit 0 of every tag, which picks the plane bank
  assign differ = gold_read != gate_read || gold_next[0] != gate_next[0] ||
                  (gold_tag & {21{2'b01}}) != (gate_tag & {21{2'b01}});

endmodule
