// Arithmetic unit testbench

module arith_tb;

  localparam int LIMIT = 1 << 20;

  logic clk = 1'b0;
  logic [151:0] vectors [LIMIT];
  logic [23:0] sub_a;
  logic [23:0] sub_b;
  logic [23:0] mul_a;
  logic [23:0] mul_b;
  logic [23:0] plane_d;
  logic [23:0] plane_s;
  logic [7:0] plane_q;
  logic [7:0] offset_q;
  logic [15:0] mul_mant;
  logic [17:0] mul_triple;
  logic [23:0] difference;
  logic [23:0] product;
  logic [23:0] near;
  logic [23:0] far;

  logic [15:0] step_mant;
  logic [17:0] step_triple;
  logic step_zero;
  logic [26:0] start_aligned;
  logic start_sticky;
  logic [4:0] product_shift;
  logic subtract;
  logic start_sign;
  logic step_sign;
  logic [9:0] exp_base;
  logic [23:0] start_value;
  logic [15:0] setup_mant;
  logic [17:0] setup_triple;
  logic setup_zero;
  logic [3:0] setup_trailing;
  logic [3:0] step_trailing;
  logic [26:0] setup_aligned;
  logic setup_sticky;
  logic [4:0] setup_shift;
  logic setup_subtract;
  logic [9:0] setup_exp_base;

  logic [4:0] shift_1;
  logic [26:0] aligned_1;
  logic sticky_1;
  logic subtract_1;
  logic start_sign_1;
  logic step_sign_1;
  logic [26:0] aligned_2;
  logic sticky_2;
  logic subtract_2;
  logic start_sign_2;
  logic step_sign_2;
  logic [4:1][9:0] exp_base_late;
  logic [4:1][23:0] start_value_late;

  int count;
  int out;
  string vector_file;
  string result_file;

  always #1 clk = !clk;

  rtu_fp24_sub u_sub (
    .clk(clk),
    .a(sub_a),
    .b(sub_b),
    .difference(difference)
  );

  rtu_fp24_mul u_mul (
    .clk(clk),
    .a(mul_a),
    .b(mul_b),
    .b_triple(mul_triple),
    .product(product)
  );

  assign mul_mant = {mul_b[22:15] != 8'd0, mul_b[14:0]};
  assign mul_triple = {2'b00, mul_mant} + {1'b0, mul_mant, 1'b0};

  rtu_plane_setup u_setup (
    .start(plane_d),
    .step(plane_s),
    .step_mant(setup_mant),
    .step_triple(setup_triple),
    .step_zero(setup_zero),
    .step_trailing(setup_trailing),
    .start_aligned(setup_aligned),
    .start_sticky(setup_sticky),
    .product_shift(setup_shift),
    .subtract(setup_subtract),
    .exp_base(setup_exp_base)
  );

  // Hold the axis constants, as the box tester does once a node
  always_ff @(posedge clk) begin
    step_mant <= setup_mant;
    step_triple <= setup_triple;
    step_zero <= setup_zero;
    step_trailing <= setup_trailing;
    start_aligned <= setup_aligned;
    start_sticky <= setup_sticky;
    product_shift <= setup_shift;
    subtract <= setup_subtract;
    start_sign <= plane_d[23];
    step_sign <= plane_s[23];
    exp_base <= setup_exp_base;
    start_value <= plane_d;
  end

  // Carry the axis constants down the plane pipeline, as the box tester does
  always_ff @(posedge clk) begin
    offset_q <= plane_q;
    shift_1 <= product_shift;
    aligned_1 <= start_aligned;
    sticky_1 <= start_sticky;
    subtract_1 <= subtract;
    start_sign_1 <= start_sign;
    step_sign_1 <= step_sign;
    aligned_2 <= aligned_1;
    sticky_2 <= sticky_1;
    subtract_2 <= subtract_1;
    start_sign_2 <= start_sign_1;
    step_sign_2 <= step_sign_1;
    exp_base_late <= {exp_base_late[3:1], exp_base};
    start_value_late <= {start_value_late[3:1], start_value};
  end

  rtu_plane #(.ROUND_UP(1'b0)) u_near (
    .clk(clk),
    .offset(offset_q),
    .step_mant(step_mant),
    .step_triple(step_triple),
    .step_zero(step_zero),
    .step_trailing(step_trailing),
    .early_shift(product_shift),
    .product_shift(shift_1),
    .start_aligned(aligned_2),
    .start_sticky(sticky_2),
    .subtract(subtract_2),
    .start_sign(start_sign_2),
    .step_sign(step_sign_2),
    .exp_base(exp_base_late[4]),
    .start_value(start_value_late[4]),
    .distance(near)
  );

  rtu_plane #(.ROUND_UP(1'b1)) u_far (
    .clk(clk),
    .offset(offset_q),
    .step_mant(step_mant),
    .step_triple(step_triple),
    .step_zero(step_zero),
    .step_trailing(step_trailing),
    .early_shift(product_shift),
    .product_shift(shift_1),
    .start_aligned(aligned_2),
    .start_sticky(sticky_2),
    .subtract(subtract_2),
    .start_sign(start_sign_2),
    .step_sign(step_sign_2),
    .exp_base(exp_base_late[4]),
    .start_value(start_value_late[4]),
    .distance(far)
  );

  // Apply a vector a cycle and write each result when it leaves its pipeline
  initial begin
    if (!$value$plusargs("vectors=%s", vector_file) || !$value$plusargs("results=%s", result_file)
        || !$value$plusargs("count=%d", count) || count > LIMIT) begin
      $fatal(1, "usage: +vectors=FILE +count=N +results=FILE");
    end
    $readmemh(vector_file, vectors);
    out = $fopen(result_file, "w");
    for (int cycle = 0; cycle < count + 7; cycle++) begin
      {sub_a, sub_b, mul_a, mul_b, plane_d, plane_s, plane_q} = cycle < count ? vectors[cycle] : '0;
      @(posedge clk);
      #0.5;
      if (cycle >= 2 && cycle - 2 < count) begin
        $fwrite(out, "D %0d %06x\n", cycle - 2, difference);
      end
      if (cycle >= 1 && cycle - 1 < count) begin
        $fwrite(out, "M %0d %06x\n", cycle - 1, product);
      end
      if (cycle >= 5 && cycle - 5 < count) begin
        $fwrite(out, "P %0d %06x %06x\n", cycle - 5, near, far);
      end
    end
    $fclose(out);
    $finish;
  end

endmodule
