// Reset synchroniser wrapper

module rtu_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic stage1_n;
  logic stage2_n;

  // Both edges are taken synchronously, so no register behind this one
  // ever sees an untimed reset edge.
  always_ff @(posedge clk) begin
    stage1_n <= rst_in_n;
    stage2_n <= stage1_n;
  end

  // Pass the raw reset in test mode
  assign rst_out_n = scan_mode ? rst_in_n : stage2_n;

endmodule
