// Leaf and done merge, t-max and release path

module rtu_merge
  import rtu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // Tile out queues
  input  logic [TILES-1:0] out_valid,
  input  logic [TILES-1:0] out_done,
  input  logic [TILES-1:0][OUT_DATA_BITS-1:0] out_data,
  output logic [TILES-1:0] out_ready,

  // Leaf port
  output logic leaf_valid,
  input  logic leaf_ready,
  output logic [63:0] leaf_data,

  // Done port
  output logic done_valid,
  input  logic done_ready,
  output logic [31:0] done_id,
  output logic [SLOT_BITS-1:0] done_slot,

  // t-max port
  input  logic tmax_valid,
  input  logic [39:0] tmax_data,

  // Done ID lookup in the ray-state banks
  output logic lookup_valid,
  output logic [2:0] lookup_tile,
  output logic [RAY_BITS-1:0] lookup_ray,
  input  logic [3:0] lookup_now,
  input  logic [3:0][31:0] lookup_id,

  // Updates and releases to the tiles
  output logic [TILES-1:0] tile_tmax_valid,
  output logic [RAY_BITS-1:0] tile_tmax_ray,
  output logic [DIST_BITS-1:0] tile_tmax_value,
  output logic [TILES-1:0] release_valid,
  output logic [RAY_BITS-1:0] release_ray,

  output logic leaves_event,
  output logic rays_done_event
);

  localparam int RECORD_BITS = 1 + 3 + OUT_DATA_BITS;
  localparam int QUEUE_DEPTH = 3;

  logic [2:0] pointer;
  logic [TILES-1:0][1:0] hold;
  logic [TILES-1:0] candidates;
  logic [TILES-1:0] pick;
  logic [2:0] pick_tile;
  logic take;
  logic taken;
  logic [RECORD_BITS-1:0] taken_record;

  logic [QUEUE_DEPTH-1:0][RECORD_BITS-1:0] queue;
  logic [QUEUE_DEPTH-1:0] write_slot;
  logic [QUEUE_DEPTH-1:0] read_slot;
  logic [RECORD_BITS-1:0] head;
  logic queue_read;
  logic [1:0] queue_count;
  logic head_done;
  logic [2:0] head_tile;
  logic [OUT_DATA_BITS-1:0] head_data;
  logic leaf_load;
  logic done_load;
  logic leaf_blocks_done;

  logic pending_valid;
  logic [2:0] pending_tile;
  logic [RAY_BITS-1:0] pending_ray;
  logic pending_found;
  logic lookup_wait;
  logic [31:0] pending_id;
  logic done_load_port;
  logic done_fire;

  logic release_stage_valid;
  logic [SLOT_BITS-1:0] release_stage_slot;
  logic tmax_stage_valid;
  logic [39:0] tmax_stage_data;
  logic [23:0] tmax_converted;
  logic unused_tmax;
  logic unused_tmax_sign;

  // Offer each tile at most once every three cycles, so its next record is in view
  assign taken = |out_ready;
  assign take = ({1'b0, queue_count} + {2'd0, taken} < 3'(QUEUE_DEPTH)) && (|candidates);

  always_comb begin
    logic [2 * TILES - 1:0] doubled;
    logic [2 * TILES - 1:0] ahead;
    for (int t = 0; t < TILES; t++) begin
      candidates[t] = out_valid[t] && (hold[t] == 2'd0);
    end
    doubled = {candidates, candidates};
    ahead = doubled >> pointer;
    pick_tile = '0;
    for (int i = TILES - 1; i >= 0; i--) begin
      if (ahead[i]) begin
        pick_tile = 3'(i) + pointer;
      end
    end

    // Decode through an unsigned index; a size cast of an int stays signed
    pick = '0;
    if (|ahead[TILES-1:0]) begin
      pick[pick_tile] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_ready <= '0;
      hold <= '0;
      pointer <= '0;
    end else begin
      for (int t = 0; t < TILES; t++) begin
        if (take && pick[t]) begin
          out_ready[t] <= 1'b1;
          hold[t] <= 2'd2;
        end else begin
          out_ready[t] <= 1'b0;
          if (hold[t] != 2'd0) begin
            hold[t] <= hold[t] - 2'd1;
          end
        end
      end
      if (take) begin
        pointer <= pick_tile + 3'd1;
      end
    end
  end

  // Take the record a cycle after the pulse, while the tile still holds it
  always_comb begin
    taken_record = '0;
    for (int t = 0; t < TILES; t++) begin
      taken_record = taken_record | ({RECORD_BITS{out_ready[t]}} & {out_done[t], 3'(t), out_data[t]});
    end
    head = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      head = head | ({RECORD_BITS{read_slot[i]}} & queue[i]);
    end
  end

  // Queue the records in the order taken
  assign head_done = head[RECORD_BITS-1];
  assign head_tile = head[OUT_DATA_BITS+2:OUT_DATA_BITS];
  assign head_data = head[OUT_DATA_BITS-1:0];

  // A done record waits while a leaf of its tile is still on the port
  assign leaf_blocks_done = leaf_valid && (leaf_data[7:5] == head_tile) && !leaf_ready;
  assign leaf_load = (queue_count != 2'd0) && !head_done && (!leaf_valid || leaf_ready);
  assign done_load = (queue_count != 2'd0) && head_done && (!pending_valid || done_load_port) && !leaf_blocks_done;
  assign queue_read = leaf_load || done_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      write_slot <= QUEUE_DEPTH'(1);
      read_slot <= QUEUE_DEPTH'(1);
    end else begin
      queue_count <= queue_count + {1'b0, taken} - {1'b0, queue_read};
      if (taken) begin
        write_slot <= {write_slot[QUEUE_DEPTH-2:0], write_slot[QUEUE_DEPTH-1]};
      end
      if (queue_read) begin
        read_slot <= {read_slot[QUEUE_DEPTH-2:0], read_slot[QUEUE_DEPTH-1]};
      end
    end
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (taken && write_slot[i]) begin
        queue[i] <= taken_record;
      end
    end
  end

  // Leaf port, with the tile index put into the slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leaf_valid <= 1'b0;
    end else begin
      leaf_valid <= leaf_load || (leaf_valid && !leaf_ready);
    end
    if (leaf_load) begin
      leaf_data <= {19'd0, head_data[7:0], head_data[10:8], head_data[36:11], head_tile, head_data[41:37]};
    end
  end

  assign leaves_event = leaf_valid && leaf_ready;

  // Look up the done ID
  assign lookup_valid = pending_valid && !pending_found && !lookup_wait;
  assign lookup_tile = pending_tile;
  assign lookup_ray = pending_ray;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_found <= 1'b0;
      lookup_wait <= 1'b0;
    end else begin
      if (done_load) begin
        pending_valid <= 1'b1;
        pending_found <= 1'b0;
      end else if (done_load_port) begin
        pending_valid <= 1'b0;
      end
      if (lookup_wait) begin
        pending_found <= 1'b1;
      end
      lookup_wait <= lookup_now[pending_tile[1:0]];
    end
    if (done_load) begin
      pending_tile <= head_tile;
      pending_ray <= head_data[41:37];
    end
    if (lookup_wait) begin
      pending_id <= lookup_id[pending_tile[1:0]];
    end
  end

  // Done port
  assign done_load_port = pending_valid && pending_found && (!done_valid || done_ready);
  assign done_fire = done_valid && done_ready;
  assign rays_done_event = done_fire;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= done_load_port || (done_valid && !done_ready);
    end
    if (done_load_port) begin
      done_id <= pending_id;
      done_slot <= {pending_tile, pending_ray};
    end
  end

  // Release the slot two stages behind the done transfer, as long as the update path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_stage_valid <= 1'b0;
      release_valid <= '0;
    end else begin
      release_stage_valid <= done_fire;
      for (int t = 0; t < TILES; t++) begin
        release_valid[t] <= release_stage_valid && (release_stage_slot[7:5] == 3'(t));
      end
    end
    if (done_fire) begin
      release_stage_slot <= done_slot;
    end
    release_ray <= release_stage_slot[4:0];
  end

  // Register the update, convert it, send it to its tile
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tmax_stage_valid <= 1'b0;
      tile_tmax_valid <= '0;
    end else begin
      tmax_stage_valid <= tmax_valid;
      for (int t = 0; t < TILES; t++) begin
        tile_tmax_valid[t] <= tmax_stage_valid && (tmax_stage_data[7:5] == 3'(t));
      end
    end
    tmax_stage_data <= tmax_data;
    tile_tmax_ray <= tmax_stage_data[4:0];
    tile_tmax_value <= tmax_converted[22:0];
  end

  assign unused_tmax_sign = tmax_converted[23];

  rtu_fp24_convert #(.ROUND_UP(1'b1)) u_tmax (
    .value(tmax_stage_data[39:8]),
    .result(tmax_converted),
    .parallel(unused_tmax)
  );

endmodule
