// Plane constants of one axis

module rtu_plane_setup (
  input  logic [23:0] start,
  input  logic [23:0] step,
  output logic [15:0] step_mant,
  output logic [17:0] step_triple,
  output logic step_zero,
  output logic [3:0] step_trailing,
  output logic [26:0] start_aligned,
  output logic start_sticky,
  output logic [4:0] product_shift,
  output logic subtract,
  output logic [9:0] exp_base
);

  logic zero_d;
  logic [15:0] mant_d;
  logic signed [9:0] delta;
  logic anchor_d;
  logic signed [9:0] excess;
  logic [9:0] right;
  logic [41:0] wide;

  assign zero_d = start[22:15] == 8'd0;
  assign mant_d = {!zero_d, start[14:0]};
  assign step_zero = step[22:15] == 8'd0;
  assign step_mant = {!step_zero, step[14:0]};
  assign step_triple = {2'b00, step_mant} + {1'b0, step_mant, 1'b0};

  always_comb begin
    step_trailing = 4'd15;
    for (int i = 15; i >= 0; i--) begin
      if (step_mant[i]) begin
        step_trailing = 4'(i);
      end
    end
  end
  assign subtract = start[23] != step[23];

  // Anchor the window on d when q * s stays two places below it
  assign delta = 10'(start[22:15]) - 10'(step[22:15]);
  assign anchor_d = !zero_d && !step_zero && delta > 10'sd9;
  assign excess = delta - 10'sd9;
  assign product_shift = !anchor_d ? 5'd0 : (excess > 10'sd31 ? 5'd31 : excess[4:0]);
  assign exp_base = anchor_d ? 10'(start[22:15]) + 10'd1 : 10'(step[22:15]) + 10'd10;

  // Place d in the window; bits that fall below it leave a sticky bit
  assign right = 10'sd9 - delta;
  assign wide = {mant_d, 26'd0} >> right[4:0];

  always_comb begin
    if (zero_d) begin
      start_aligned = 27'd0;
      start_sticky = 1'b0;
    end else if (anchor_d) begin
      start_aligned = {1'b0, mant_d, 10'd0};
      start_sticky = 1'b0;
    end else if (right >= 10'd26) begin
      start_aligned = 27'd0;
      start_sticky = 1'b1;
    end else begin
      start_aligned = {1'b0, wide[41:16]};
      start_sticky = wide[15:0] != 16'd0;
    end
  end

endmodule
