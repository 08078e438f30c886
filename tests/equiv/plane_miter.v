// Far-plane unit miter

module plane_miter (
  input clk,
  input [23:0] start_in,
  input [23:0] step_in,
  input [7:0] offset,
  output differ
);

  reg loaded = 1'b0;
  reg [23:0] start = 24'd0;
  reg [23:0] step = 24'd0;
  wire [15:0] step_mant;
  wire [17:0] step_triple;
  wire step_zero;
  wire [3:0] step_trailing;
  wire [26:0] start_aligned;
  wire start_sticky;
  wire [4:0] product_shift;
  wire subtract;
  wire [9:0] exp_base;
  wire [23:0] gold_distance;
  wire [23:0] gate_distance;

  // Take d and s in the first cycle and hold them, as the box tester holds a node's axis
  // constants while the offsets of its four children pass
  always @(posedge clk) begin
    if (!loaded) begin
      start <= start_in;
      step <= step_in;
    end
    loaded <= 1'b1;
  end

  rtu_plane_setup setup (
    .start(start), .step(step), .step_mant(step_mant), .step_triple(step_triple), .step_zero(step_zero),
    .step_trailing(step_trailing), .start_aligned(start_aligned), .start_sticky(start_sticky),
    .product_shift(product_shift), .subtract(subtract), .exp_base(exp_base)
  );

  rtu_plane gold (
    .clk(clk), .offset(offset), .step_mant(step_mant), .step_triple(step_triple), .step_zero(step_zero),
    .step_trailing(step_trailing), .early_shift(product_shift), .product_shift(product_shift),
    .start_aligned(start_aligned), .start_sticky(start_sticky), .subtract(subtract), .start_sign(start[23]),
    .step_sign(step[23]), .exp_base(exp_base), .start_value(start), .distance(gold_distance)
  );

  rtu_plane_gate gate (
    .clk(clk), .offset(offset), .step_mant(step_mant), .step_triple(step_triple), .step_zero(step_zero),
    .step_trailing(step_trailing), .early_shift(product_shift), .product_shift(product_shift),
    .start_aligned(start_aligned), .start_sticky(start_sticky), .subtract(subtract), .start_sign(start[23]),
    .step_sign(step[23]), .exp_base(exp_base), .start_value(start), .distance(gate_distance)
  );

  assign differ = gold_distance != gate_distance;

endmodule
