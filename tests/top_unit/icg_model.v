// Behavioural model of the kit's ICG cell for the smoke test
module ICGx1_ASAP7_75t_R (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);
  reg enable_latched;
  always @(negedge CLK) enable_latched <= ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
