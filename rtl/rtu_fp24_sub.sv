// FP24 difference, rounded toward zero

module rtu_fp24_sub (
  input  logic clk,
  input  logic [23:0] a,
  input  logic [23:0] b,
  output logic [23:0] difference
);

  logic [15:0] mant_a;
  logic [15:0] mant_b;
  logic a_larger;
  logic [7:0] exp_large;
  logic [15:0] mant_large;
  logic [15:0] mant_small;
  logic sign_large;
  logic sign_small;
  logic [7:0] delta_a;
  logic [7:0] delta_b;
  logic [7:0] delta;
  logic far;
  logic [17:0] shifted_a;
  logic [17:0] shifted_b;
  logic [17:0] shifted;
  logic [4:0] trailing_a;
  logic [4:0] trailing_b;
  logic [4:0] trailing_small;

  logic [17:0] large_q;
  logic [17:0] small_q;
  logic sticky_q;
  logic subtract_q;
  logic sign_1_q;
  logic [7:0] exp_1_q;

  logic [17:0] sum;
  logic [4:0] zeros;

  logic [17:0] sum_q;
  logic [4:0] zeros_q;
  logic sign_2_q;
  logic [7:0] exp_2_q;

  logic [14:0] fraction;
  logic signed [9:0] biased;

  // Order the operands by magnitude
  assign mant_a = {a[22:15] != 8'd0, a[14:0]};
  assign mant_b = {b[22:15] != 8'd0, b[14:0]};
  assign a_larger = a[22:0] >= b[22:0];
  assign exp_large = a_larger ? a[22:15] : b[22:15];
  assign mant_large = a_larger ? mant_a : mant_b;
  assign mant_small = a_larger ? mant_b : mant_a;
  assign sign_large = a_larger ? a[23] : !b[23];
  assign sign_small = a_larger ? !b[23] : a[23];
  assign delta_a = a[22:15] - b[22:15];
  assign delta_b = b[22:15] - a[22:15];
  assign delta = a_larger ? delta_a : delta_b;

  // Align the smaller one with a guard bit, shifting both ways before the
  // compare is known; the bits shifted out are nonzero when the trailing
  // zeros fall short of the shift
  assign far = delta >= 8'd18;
  assign shifted_b = 18'(({1'b0, mant_b, 18'd0} >> delta_a[4:0]) >> 17);
  assign shifted_a = 18'(({1'b0, mant_a, 18'd0} >> delta_b[4:0]) >> 17);
  assign shifted = a_larger ? shifted_b : shifted_a;

  always_comb begin
    trailing_a = 5'd16;
    trailing_b = 5'd16;
    for (int i = 15; i >= 0; i--) begin
      if (mant_a[i]) begin
        trailing_a = 5'(i);
      end
      if (mant_b[i]) begin
        trailing_b = 5'(i);
      end
    end
  end

  assign trailing_small = a_larger ? trailing_b : trailing_a;

  always_ff @(posedge clk) begin
    large_q <= {1'b0, mant_large, 1'b0};
    small_q <= far ? 18'd0 : shifted;
    sticky_q <= mant_small != 16'd0 && (far || 8'(trailing_small) + 8'd2 <= delta);
    subtract_q <= sign_large != sign_small;
    sign_1_q <= sign_large;
    exp_1_q <= exp_large;
  end

  // Add or subtract; the sticky bit borrows one unit, so the truncated
  // result is the floor of the exact one
  assign sum = subtract_q ? large_q - small_q - 18'(sticky_q) : large_q + small_q;

  always_comb begin
    zeros = 5'd18;
    for (int i = 0; i < 18; i++) begin
      if (sum[i]) begin
        zeros = 5'(17 - i);
      end
    end
  end

  always_ff @(posedge clk) begin
    sum_q <= sum;
    zeros_q <= zeros;
    sign_2_q <= sign_1_q;
    exp_2_q <= exp_1_q;
  end

  // Normalise, truncate and check the range
  assign fraction = 15'((sum_q << zeros_q) >> 2);
  assign biased = 10'(exp_2_q) + 10'sd1 - 10'(zeros_q);

  always_ff @(posedge clk) begin
    if (zeros_q == 5'd18 || biased <= 10'sd0) begin
      difference <= 24'd0;
    end else if (biased >= 10'sd255) begin
      difference <= {sign_2_q, 8'd254, 15'h7fff};
    end else begin
      difference <= {sign_2_q, biased[7:0], fraction};
    end
  end

endmodule
