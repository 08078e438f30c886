// Ray intake and slot allocator

module rtu_intake
  import rtu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic intake_open,

  // Ray stream
  input  logic ray_in_valid,
  output logic ray_in_ready,
  input  logic [255:0] ray_in_data,

  // Slots freed by the tiles
  input  logic [TILES-1:0] free_valid,
  input  logic [TILES-1:0][RAY_BITS-1:0] free_ray,

  // Ray-state write
  output logic write_valid,
  output logic [2:0] write_tile,
  output logic [RAY_BITS-1:0] write_ray,
  output logic [178:0] write_word,
  input  logic write_done,

  // Ray start, to every tile
  output logic [TILES-1:0] start_valid,
  output logic [RAY_BITS-1:0] start_ray,
  output logic [DIST_BITS-1:0] start_tmax,

  // Status
  output logic [8:0] rays_in_flight,
  output logic rays_active,
  output logic ray_accepted
);

  localparam int COUNT_BITS = $clog2(RAYS_PER_TILE + 1);
  localparam int RAY_SLOTS = 1 << RAY_BITS;

  logic [TILES-1:0][RAYS_PER_TILE-1:0] free_mask;
  logic [TILES-1:0][COUNT_BITS-1:0] tile_count;
  logic [TILES-1:0][RAY_BITS-1:0] lowest_free;
  logic [TILES-1:0] tile_open;

  logic [TILES-1:0] best_tile;
  logic [TILES-1:0] choice_tile;
  logic [TILES-1:0][RAY_BITS-1:0] choice_ray;
  logic [2:0] pick_tile;
  logic [RAY_BITS-1:0] pick_ray;

  logic accept;
  logic accepted;
  logic held_valid;
  logic [2:0] held_tile;
  logic [RAY_BITS-1:0] held_ray;
  logic [255:0] held_data;
  logic held_clk;

  logic [23:0] origin_x;
  logic [23:0] origin_y;
  logic [23:0] origin_z;
  logic [23:0] inverse_x;
  logic [23:0] inverse_y;
  logic [23:0] inverse_z;
  logic [23:0] tmax_value;
  logic [2:0] parallel;
  logic [2:0] unused_origin_flags;
  logic unused_flags;
  logic unused_tmax_sign;

  // Find the lowest free ray of each tile with a tree of pairs
  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      logic [RAY_SLOTS-1:0] found;
      logic [RAY_SLOTS-1:0][RAY_BITS-1:0] index;
      found = RAY_SLOTS'(free_mask[t]);
      index = '0;
      for (int level = 0; level < RAY_BITS; level++) begin
        for (int i = 0; i < (RAY_SLOTS >> (level + 1)); i++) begin
          logic take_high;
          take_high = !found[2 * i];
          index[i] = take_high ? index[2 * i + 1] : index[2 * i];
          index[i][level] = take_high;
          found[i] = found[2 * i] || found[2 * i + 1];
        end
      end
      lowest_free[t] = index[0];
      tile_open[t] = tile_count[t] != COUNT_BITS'(RAYS_PER_TILE);
    end
  end

  // Pick the least loaded tile, lowest index on a tie, comparing every pair at once
  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      best_tile[t] = 1'b1;
      for (int u = 0; u < TILES; u++) begin
        if (u < t) begin
          best_tile[t] = best_tile[t] && (tile_count[t] < tile_count[u]);
        end else if (u > t) begin
          best_tile[t] = best_tile[t] && (tile_count[t] <= tile_count[u]);
        end
      end
    end
  end

  // Hold the choice for the next accept
  always_ff @(posedge clk) begin
    choice_tile <= best_tile;
    choice_ray <= lowest_free;
  end

  always_comb begin
    pick_tile = '0;
    pick_ray = '0;
    for (int t = 0; t < TILES; t++) begin
      pick_tile = pick_tile | ({3{choice_tile[t]}} & 3'(t));
      pick_ray = pick_ray | ({RAY_BITS{choice_tile[t]}} & choice_ray[t]);
    end
  end

  assign accept = ray_in_valid && ray_in_ready;
  assign ray_accepted = accepted;

  // Offer a slot only with a fresh choice, so accepts are three cycles apart
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ray_in_ready <= 1'b0;
      accepted <= 1'b0;
    end else begin
      ray_in_ready <= intake_open && !accept && !accepted && (|tile_open) && !(held_valid && !write_done);
      accepted <= accept;
    end
  end

  // Take the slot a cycle after the accept, which keeps the port off these paths
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int t = 0; t < TILES; t++) begin
        free_mask[t] <= '1;
        tile_count[t] <= '0;
      end
    end else begin
      for (int t = 0; t < TILES; t++) begin
        logic taken;
        taken = accepted && (held_tile == 3'(t));
        if (taken) begin
          free_mask[t][held_ray] <= 1'b0;
        end
        if (free_valid[t]) begin
          free_mask[t][free_ray[t]] <= 1'b1;
        end
        if (taken && !free_valid[t]) begin
          tile_count[t] <= tile_count[t] + 1'b1;
        end else if (!taken && free_valid[t]) begin
          tile_count[t] <= tile_count[t] - 1'b1;
        end
      end
    end
  end

  // Count rays in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rays_in_flight <= '0;
    end else begin
      logic [8:0] sum;
      sum = '0;
      for (int t = 0; t < TILES; t++) begin
        sum = sum + 9'(tile_count[t]);
      end
      rays_in_flight <= sum;
    end
  end

  // Count a ray as active from the cycle in which it can be accepted,
  // since tile_count takes it only at the edge after the accept and a
  // root load must not start beside it
  assign rays_active = (|tile_count) || accepted || ray_in_ready;

  // Capture the ray record while a ray can be accepted
  rtu_clock_gate u_held_gate (
    .clk(clk),
    .enable(ray_in_ready),
    .scan_en(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_data <= ray_in_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= accept || (held_valid && !write_done);
    end
    if (accept) begin
      held_tile <= pick_tile;
      held_ray <= pick_ray;
    end
  end

  // Convert the ray terms
  rtu_fp24_convert u_origin_x (.value(held_data[63:32]), .result(origin_x), .parallel(unused_origin_flags[0]));
  rtu_fp24_convert u_origin_y (.value(held_data[95:64]), .result(origin_y), .parallel(unused_origin_flags[1]));
  rtu_fp24_convert u_origin_z (.value(held_data[127:96]), .result(origin_z), .parallel(unused_origin_flags[2]));
  rtu_fp24_convert #(.INVERSE(1'b1)) u_inverse_x (.value(held_data[159:128]), .result(inverse_x), .parallel(parallel[0]));
  rtu_fp24_convert #(.INVERSE(1'b1)) u_inverse_y (.value(held_data[191:160]), .result(inverse_y), .parallel(parallel[1]));
  rtu_fp24_convert #(.INVERSE(1'b1)) u_inverse_z (.value(held_data[223:192]), .result(inverse_z), .parallel(parallel[2]));
  rtu_fp24_convert #(.ROUND_UP(1'b1)) u_tmax (.value(held_data[255:224]), .result(tmax_value), .parallel(unused_flags));

  assign unused_tmax_sign = tmax_value[23];

  // Write the converted ray straight from the port register
  assign write_valid = held_valid;
  assign write_tile = held_tile;
  assign write_ray = held_ray;
  assign write_word = {held_data[31:0], parallel, inverse_z, inverse_y, inverse_x, origin_z, origin_y, origin_x};

  // Start the ray once its word is written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_valid <= '0;
    end else begin
      for (int t = 0; t < TILES; t++) begin
        start_valid[t] <= write_done && (write_tile == 3'(t));
      end
    end
    if (write_done) begin
      start_ray <= held_ray;
      start_tmax <= tmax_value[22:0];
    end
  end

endmodule
