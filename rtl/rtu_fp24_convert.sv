// FP32 to FP24 conversion

module rtu_fp24_convert #(
  parameter bit ROUND_UP = 1'b0,
  parameter bit INVERSE = 1'b0
) (
  input  logic [31:0] value,
  output logic [23:0] result,
  output logic parallel
);

  localparam logic [23:0] ONE = {1'b0, 8'd127, 15'd0};

  logic sign;
  logic [7:0] exponent;
  logic [22:0] fraction;
  logic sticky;
  logic [22:0] raised;

  assign sign = value[31];
  assign exponent = value[30:23];
  assign fraction = value[22:0];

  // Round the magnitude up on any discarded bit
  assign sticky = |fraction[7:0];
  assign raised = {exponent, fraction[22:8]} + {22'd0, sticky};

  always_comb begin
    parallel = 1'b0;
    if (ROUND_UP && sign) begin
      result = 24'd0;
    end else if (exponent == 8'd0) begin
      result = 24'd0;
    end else if (exponent == 8'hFF) begin
      if (INVERSE) begin
        result = ONE;
        parallel = 1'b1;
      end else begin
        result = {sign, 8'hFE, 15'h7FFF};
      end
    end else if (ROUND_UP) begin
      // A carry into exponent 255 is too large, so saturate
      if (raised[22:15] == 8'hFF) begin
        result = {1'b0, 8'hFE, 15'h7FFF};
      end else begin
        result = {1'b0, raised};
      end
    end else begin
      result = {sign, exponent, fraction[22:8]};
    end
  end

endmodule
