// Root copy loader

module rtu_root_loader (
  input  logic clk,
  input  logic rst_n,
  input  logic [1:0] phase,

  // From the register domain
  input  logic enable,
  input  logic root_dirty,
  input  logic axi_rst_n,

  input  logic rays_active,
  input  logic [1:0] entry_free,
  input  logic load_done,
  output logic load_start,
  output logic root_loaded
);

  logic loading;
  logic stale;
  logic clear;

  // ROOT written, ENABLE written 0, or the register domain in reset
  assign clear = root_dirty || !axi_rst_n;

  // Load only with both fill entries free and no ray in flight
  assign load_start = !loading && enable && !root_loaded && !rays_active && (entry_free == 2'b11) && (phase == 2'd1) && !clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading <= 1'b0;
      stale <= 1'b0;
      root_loaded <= 1'b0;
    end else begin
      if (load_start) begin
        loading <= 1'b1;
        stale <= 1'b0;
      end else if (loading && clear) begin
        stale <= 1'b1;
      end
      if (load_done) begin
        loading <= 1'b0;
      end

      // A load overtaken by a clear ends without setting the flag, and starts again
      if (clear) begin
        root_loaded <= 1'b0;
      end else if (load_done && !stale) begin
        root_loaded <= 1'b1;
      end
    end
  end

endmodule
