// FP24 product, rounded toward zero

module rtu_fp24_mul (
  input  logic clk,
  input  logic [23:0] a,
  input  logic [23:0] b,
  input  logic [17:0] b_triple,
  output logic [23:0] product
);

  logic [15:0] mant_a;
  logic [15:0] mant_b;
  logic [7:0][31:0] rows;
  logic [1:0][31:0] level1_a;
  logic [1:0][31:0] level1_b;
  logic [1:0][31:0] level2_a;
  logic [1:0][31:0] level2_b;
  logic [1:0][31:0] level3;
  logic [1:0][31:0] level4;

  logic [1:0][31:0] partial_q;
  logic signed [9:0] exp_q;
  logic zero_q;
  logic sign_q;

  logic [16:0] upper;
  logic signed [9:0] biased;

  function automatic logic [1:0][31:0] compress(input logic [31:0] x, input logic [31:0] y, input logic [31:0] z);
    compress[0] = x ^ y ^ z;
    compress[1] = ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  assign mant_a = {a[22:15] != 8'd0, a[14:0]};
  assign mant_b = {b[22:15] != 8'd0, b[14:0]};

  // Form radix-4 partial products from the digits of a
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      case (mant_a[2 * i +: 2])
        2'd0: rows[i] = 32'd0;
        2'd1: rows[i] = 32'(mant_b) << (2 * i);
        2'd2: rows[i] = 32'(mant_b) << (2 * i + 1);
        default: rows[i] = 32'(b_triple) << (2 * i);
      endcase
    end
  end

  // Reduce eight rows to two
  assign level1_a = compress(rows[0], rows[1], rows[2]);
  assign level1_b = compress(rows[3], rows[4], rows[5]);
  assign level2_a = compress(level1_a[0], level1_a[1], level1_b[0]);
  assign level2_b = compress(level1_b[1], rows[6], rows[7]);
  assign level3 = compress(level2_a[0], level2_a[1], level2_b[0]);
  assign level4 = compress(level3[0], level3[1], level2_b[1]);

  always_ff @(posedge clk) begin
    partial_q <= level4;
    exp_q <= 10'(a[22:15]) + 10'(b[22:15]) - 10'sd127;
    zero_q <= a[22:15] == 8'd0 || b[22:15] == 8'd0;
    sign_q <= a[23] ^ b[23];
  end

  // Add, normalise by one place and truncate
  assign upper = 17'((partial_q[0] + partial_q[1]) >> 15);
  assign biased = exp_q + 10'(upper[16]);

  always_ff @(posedge clk) begin
    if (zero_q || biased <= 10'sd0) begin
      product <= 24'd0;
    end else if (biased >= 10'sd255) begin
      product <= {sign_q, 8'd254, 15'h7fff};
    end else if (upper[16]) begin
      product <= {sign_q, biased[7:0], upper[15:1]};
    end else begin
      product <= {sign_q, biased[7:0], upper[14:0]};
    end
  end

endmodule
