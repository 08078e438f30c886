// Sequential cells for the scan flush

// The kit's own models of these cells are built on UDPs that update their
// outputs in the active region. Behind a gated or buffered clock, which
// reaches its flops a few delta cycles late, a flop would then capture the
// value that its neighbour launched in the same edge. These models update
// through non-blocking assignments, so every flop samples before any flop
// changes. Each kit cell is mapped onto one of them by its name.

// SDFH: scan flop on the rising edge, with QN only
module scan_flush_sdfh (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

// SDFL: scan flop on the falling edge
module scan_flush_sdfl (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(negedge CLK) QN <= ~(SE ? SI : D);
endmodule

// DFFHQN: flop on the rising edge
module scan_flush_dffhqn (QN, D, CLK);
  output reg QN;
  input D, CLK;
  always @(posedge CLK) QN <= ~D;
endmodule

// DFFLQN: flop on the falling edge
module scan_flush_dfflqn (QN, D, CLK);
  output reg QN;
  input D, CLK;
  always @(negedge CLK) QN <= ~D;
endmodule

// DLL: latch open while CLK is low
module scan_flush_dll (Q, D, CLK);
  output reg Q;
  input D, CLK;
  always @(D or CLK) if (!CLK) Q <= D;
endmodule

// DHL: latch open while CLK is high
module scan_flush_dhl (Q, D, CLK);
  output reg Q;
  input D, CLK;
  always @(D or CLK) if (CLK) Q <= D;
endmodule

// ICG: clock gate with its enable latched while CLK is low
module scan_flush_icg (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enabled;
  always @(ENA or SE or CLK) if (!CLK) enabled <= ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
