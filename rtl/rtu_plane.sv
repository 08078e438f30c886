// Plane distance unit

module rtu_plane #(
  parameter bit ROUND_UP = 1'b0
) (
  input  logic clk,

  // Offset of the child's plane
  input  logic [7:0] offset,

  // Axis constants of the multiply stage
  input  logic [15:0] step_mant,
  input  logic [17:0] step_triple,
  input  logic step_zero,
  input  logic [3:0] step_trailing,
  input  logic [4:0] early_shift,

  // Axis constants of the alignment stage
  input  logic [4:0] product_shift,

  // Axis constants of the add stage
  input  logic [26:0] start_aligned,
  input  logic start_sticky,
  input  logic subtract,
  input  logic start_sign,
  input  logic step_sign,

  // Axis constants of the rounding stage
  input  logic [9:0] exp_base,
  input  logic [23:0] start_value,

  output logic [23:0] distance
);

  logic [3:0][23:0] rows;
  logic [1:0][23:0] level1;
  logic [1:0][23:0] level2;
  logic [2:0] offset_trailing;

  logic [1:0][23:0] partial_q;
  logic product_sticky_1_q;
  logic pass_1_q;

  logic [23:0] product;

  logic [26:0] shifted_q;
  logic product_sticky_2_q;
  logic pass_2_q;

  logic [26:0] addend;
  logic [26:0] half_sum;
  logic [26:0] carry_generate;
  logic [26:0] carry;
  logic [26:0] sum_plain;
  logic [26:0] sum_plus;
  logic larger_d;

  logic [26:0] plain_q;
  logic [26:0] plus_q;
  logic larger_d_q;
  logic subtract_q;
  logic product_sticky_3_q;
  logic start_sticky_q;
  logic start_sign_q;
  logic step_sign_q;
  logic pass_3_q;

  logic [26:0] sum;
  logic sticky;
  logic sign;
  logic [4:0] zeros;
  logic [25:0] normal;
  logic inexact;
  logic away;

  logic [14:0] fraction_q;
  logic away_q;
  logic carry_out_q;
  logic [4:0] zeros_q;
  logic zero_q;
  logic sign_4_q;
  logic pass_4_q;

  logic signed [9:0] biased;
  logic signed [9:0] biased_up;
  logic [7:0] exp_final;

  function automatic logic [1:0][23:0] compress(input logic [23:0] x, input logic [23:0] y, input logic [23:0] z);
    compress[0] = x ^ y ^ z;
    compress[1] = ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // Multiply q by the step mantissa in radix 4, to two rows
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      case (offset[2 * i +: 2])
        2'd0: rows[i] = 24'd0;
        2'd1: rows[i] = 24'(step_mant) << (2 * i);
        2'd2: rows[i] = 24'(step_mant) << (2 * i + 1);
        default: rows[i] = 24'(step_triple) << (2 * i);
      endcase
    end
  end

  assign level1 = compress(rows[0], rows[1], rows[2]);
  assign level2 = compress(level1[0], level1[1], rows[3]);

  // The product's trailing zeros are those of q and of the mantissa, so
  // the bits that the alignment drops are known before the product
  always_comb begin
    offset_trailing = 3'd7;
    for (int i = 7; i >= 0; i--) begin
      if (offset[i]) begin
        offset_trailing = 3'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    partial_q <= level2;
    product_sticky_1_q <= 6'(offset_trailing) + 6'(step_trailing) + 6'd1 < 6'(early_shift);
    pass_1_q <= offset == 8'd0 || step_zero;
  end

  // Add the rows, place the product one guard bit up and shift it under d
  assign product = partial_q[0] + partial_q[1];

  always_ff @(posedge clk) begin
    shifted_q <= {2'b00, product, 1'b0} >> product_shift;
    product_sticky_2_q <= product_sticky_1_q;
    pass_2_q <= pass_1_q;
  end

  // Add d and the product, or d and its complement, with a compound adder
  // that gives both the sum and the sum plus one
  assign addend = subtract ? ~shifted_q : shifted_q;
  assign half_sum = start_aligned ^ addend;
  assign carry_generate = start_aligned & addend;

  always_comb begin
    logic [26:0] group_g;
    logic [26:0] group_p;
    group_g = carry_generate;
    group_p = half_sum;
    for (int span = 1; span < 27; span = span * 2) begin
      for (int i = 26; i >= span; i--) begin
        group_g[i] = group_g[i] | (group_p[i] & group_g[i - span]);
        group_p[i] = group_p[i] & group_p[i - span];
      end
    end
    carry = {group_g[25:0], 1'b0};
    sum_plain = half_sum ^ carry;
    sum_plus = half_sum ^ (carry | {group_p[25:0], 1'b1});
    larger_d = group_g[26];
  end

  always_ff @(posedge clk) begin
    plain_q <= sum_plain;
    plus_q <= sum_plus;
    larger_d_q <= larger_d;
    subtract_q <= subtract;
    product_sticky_3_q <= product_sticky_2_q;
    start_sticky_q <= start_sticky;
    start_sign_q <= start_sign;
    step_sign_q <= step_sign;
    pass_3_q <= pass_2_q;
  end

  // Pick the floor of the exact magnitude; the operand carrying a sticky
  // bit gives up one unit
  always_comb begin
    sticky = product_sticky_3_q || start_sticky_q;
    if (!subtract_q) begin
      sum = plain_q;
      sign = start_sign_q;
    end else if (larger_d_q) begin
      sum = product_sticky_3_q ? plain_q : plus_q;
      sign = start_sign_q;
    end else begin
      sum = start_sticky_q ? ~plus_q : ~plain_q;
      sign = step_sign_q;
    end
  end

  // Normalise, and decide the rounding ahead of the last stage
  always_comb begin
    zeros = 5'd27;
    for (int i = 0; i < 27; i++) begin
      if (sum[i]) begin
        zeros = 5'(26 - i);
      end
    end
  end

  assign normal = 26'(sum << zeros);
  assign inexact = normal[10:0] != 11'd0 || sticky;
  assign away = inexact && (ROUND_UP ? !sign : sign);

  always_ff @(posedge clk) begin
    fraction_q <= normal[25:11];
    away_q <= away;
    carry_out_q <= away && normal[25:11] == 15'h7fff;
    zeros_q <= zeros;
    zero_q <= sum == 27'd0;
    sign_4_q <= sign;
    pass_4_q <= pass_3_q;
  end

  // Round away from zero where the mode asks for it, then check the range
  assign biased = exp_base - 10'(zeros_q);
  assign biased_up = biased + 10'sd1;
  assign exp_final = carry_out_q ? biased_up[7:0] : biased[7:0];

  always_ff @(posedge clk) begin
    if (pass_4_q) begin
      distance <= start_value;
    end else if (zero_q || (carry_out_q ? biased_up <= 10'sd0 : biased <= 10'sd0)) begin
      distance <= 24'd0;
    end else if (carry_out_q ? biased_up >= 10'sd255 : biased >= 10'sd255) begin
      distance <= {sign_4_q, 8'd254, 15'h7fff};
    end else begin
      distance <= {sign_4_q, exp_final, fraction_q + 15'(away_q)};
    end
  end

endmodule
