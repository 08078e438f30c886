// Slot occupancy monitor

module rtu_slot_monitor
  import rtu_pkg::*;
(
  input logic clk
);

  logic [TILES-1:0][RAYS_PER_TILE-1:0] held;
  logic [TILES-1:0][RAYS_PER_TILE-1:0] traversing;

  for (genvar t = 0; t < TILES; t++) begin : g_probe
    for (genvar r = 0; r < RAYS_PER_TILE; r++) begin : g_ray
      assign held[t][r] = !u_intake.free_mask[t][r];
      assign traversing[t][r] = g_tile[t].u_tile.u_tracker.state[r] != 3'd0
                                && g_tile[t].u_tile.u_tracker.state[r] != 3'd6;
    end
  end

  int trace;
  string trace_name;
  real period_ns = 1.0;
  int last_held = -1;
  int last_traversing = -1;

  function automatic int count_ones(input logic [TILES-1:0][RAYS_PER_TILE-1:0] bits);
    int n = 0;
    for (int t = 0; t < TILES; t++) begin
      for (int r = 0; r < RAYS_PER_TILE; r++) n += int'(bits[t][r]);
    end
    return n;
  endfunction

  // Open the trace
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    if (!$value$plusargs("slot_trace=%s", trace_name)) trace_name = "slots.trace";
    trace = $fopen(trace_name, "w");
    if (trace == 0) $fatal(1, "slot monitor: cannot open %s", trace_name);
    $fwrite(trace, "N %0d\n", TILES * RAYS_PER_TILE);
  end

  // Log the held slots and the rays still traversing whenever either changes
  always @(posedge clk) begin
    int now_held;
    int now_traversing;
    now_held = count_ones(held);
    now_traversing = count_ones(traversing);
    if (now_held != last_held || now_traversing != last_traversing) begin
      $fwrite(trace, "H %0d %0d %0d\n", longint'($realtime / period_ns), now_held, now_traversing);
      last_held = now_held;
      last_traversing = now_traversing;
    end
  end

  final $fclose(trace);

endmodule

bind rtu rtu_slot_monitor u_slot_monitor (.clk(clk));
