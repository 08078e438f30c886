// Frame matcher of tiles and banks

module rtu_matcher
  import rtu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [1:0] phase,

  // Tile requests
  input  logic [TILES-1:0][BANKS-1:0] req_mask,
  input  logic [TILES-1:0] req_root,
  input  logic [TILES-1:0] req_fetch,

  // Tile answers
  input  logic [TILES-1:0] req_valid,
  input  logic [TILES-1:0][RAY_BITS-1:0] req_ray,
  input  logic [TILES-1:0][NODE_ADDR_BITS-1:0] req_addr,

  // Fill chosen for the next frame
  input  logic fill_valid,
  input  logic fill_root,
  input  logic [2:0] fill_tile,
  input  logic [2:0] fill_bank,
  input  logic [1:0] entry_free,

  // Grants to the tiles
  output logic [TILES-1:0] grant_valid,
  output logic [TILES-1:0][1:0] grant_kind,
  output logic [TILES-1:0][2:0] grant_bank,

  // Frame plan, held from phase 0 to phase 3
  output logic [TILES-1:0] plan_read,
  output logic [TILES-1:0] plan_root,
  output logic plan_fetch,
  output logic [2:0] plan_fetch_tile,
  output logic [TILES-1:0] plan_fetch_select,
  output logic plan_fetch_entry,

  // Answers, held from phase 3 to phase 2
  output logic [TILES-1:0] answer_valid,
  output logic [TILES-1:0][RAY_BITS-1:0] answer_ray,
  output logic [TILES-1:0][NODE_ADDR_BITS-1:0] answer_addr
);

  localparam int STATE_BITS = TILES * BANKS + TILES + BANKS;

  logic [2:0] rotation;
  logic [2:0] fetch_pointer;

  logic [TILES-1:0] row_block;
  logic [BANKS-1:0] column_block;
  logic fetch_open;
  logic [TILES-1:0] fetch_now;
  logic [TILES-1:0] fetch_candidates;
  logic [TILES-1:0] fetch_pick;
  logic [TILES-1:0] fetch_next;

  // Requests of every cycle, and the exclusions of phase 2
  logic [2:0] sample_rotation;
  logic [TILES-1:0][BANKS-1:0] masks;
  logic [TILES-1:0][BANKS-1:0] sample_q;
  logic [TILES-1:0] excluded_q;
  logic [BANKS-1:0] usable_q;
  logic [TILES-1:0] root_q;
  logic [TILES-1:0] fetch_q;
  logic fetch_entry_q;

  // Draft of the next frame
  logic [TILES-1:0][BANKS-1:0] granted_q;
  logic [TILES-1:0][BANKS-1:0] early;
  logic [TILES-1:0][BANKS-1:0] carried;
  logic [TILES-1:0][BANKS-1:0] draft_q;
  logic [BANKS-1:0] open_q;
  logic [BANKS-1:0] reach_q;
  logic [BANKS-1:0] scarce_q;
  logic [TILES-1:0][BANKS-1:0] wave_match;
  logic [BANKS-1:0] wave_open;
  logic [BANKS-1:0] wave_reach;
  logic [TILES-1:0][BANKS-1:0] augmented;
  logic [BANKS-1:0] early_open;
  logic [BANKS-1:0] early_reach;
  logic [BANKS-1:0] scarce;

  // Matching of the frame
  logic [TILES-1:0][BANKS-1:0] final_match;
  logic [TILES-1:0] matched;
  logic [TILES-1:0][2:0] bank;
  logic [2:0] fetch_tile_next;
  logic answer_clk;

  // Match along wrapped diagonals, from a given state of rows and columns
  function automatic logic [STATE_BITS-1:0] wavefront(
    input logic [TILES-1:0][BANKS-1:0] request,
    input int first,
    input int steps,
    input logic [STATE_BITS-1:0] state
  );
    logic [TILES-1:0][BANKS-1:0] result;
    logic [TILES-1:0] row_free;
    logic [BANKS-1:0] column_free;
    {result, row_free, column_free} = state;
    for (int d = first; d < first + steps; d++) begin
      for (int t = 0; t < TILES; t++) begin
        logic [2:0] k;
        k = 3'(t + d);
        if (request[t][k] && row_free[t] && column_free[k]) begin
          result[t][k] = 1'b1;
          row_free[t] = 1'b0;
          column_free[k] = 1'b0;
        end
      end
    end
    return {result, row_free, column_free};
  endfunction

  function automatic logic [7:0] first_one(input logic [7:0] bits);
    logic [7:0] below;
    for (int i = 0; i < 8; i++) begin
      below[i] = (bits & ((8'd1 << i) - 8'd1)) != '0;
    end
    return bits & ~below;
  endfunction

  function automatic logic [7:0][7:0] transpose(input logic [7:0][7:0] matrix);
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        transpose[j][i] = matrix[i][j];
      end
    end
  endfunction

  // Count set bits in a tree of counters that stop at three
  function automatic logic at_least_three(input logic [7:0] bits);
    logic [3:0][1:0] pairs;
    logic [1:0][1:0] quads;
    logic [2:0] sum;
    for (int i = 0; i < 4; i++) begin
      pairs[i] = {bits[2 * i] & bits[2 * i + 1], bits[2 * i] ^ bits[2 * i + 1]};
    end
    for (int i = 0; i < 2; i++) begin
      sum = {1'b0, pairs[2 * i]} + {1'b0, pairs[2 * i + 1]};
      quads[i] = (sum > 3'd3) ? 2'd3 : sum[1:0];
    end
    sum = {1'b0, quads[0]} + {1'b0, quads[1]};
    return sum >= 3'd3;
  endfunction

  // Columns held by any of the given rows
  function automatic logic [BANKS-1:0] held_by(
    input logic [TILES-1:0][BANKS-1:0] match,
    input logic [TILES-1:0] rows
  );
    logic [BANKS-1:0][TILES-1:0] columns;
    columns = transpose(match);
    for (int k = 0; k < BANKS; k++) begin
      held_by[k] = (columns[k] & rows) != '0;
    end
  endfunction

  // Columns whose holder could move to a free one
  function automatic logic [BANKS-1:0] movable(
    input logic [TILES-1:0][BANKS-1:0] request,
    input logic [TILES-1:0][BANKS-1:0] match,
    input logic [BANKS-1:0] open
  );
    logic [TILES-1:0] can_move;
    for (int t = 0; t < TILES; t++) begin
      can_move[t] = (request[t] & open) != '0;
    end
    return held_by(match, can_move);
  endfunction

  // Serve the first row that asks but holds no column, with a free column
  // or over three edges: it takes a held column whose holder moves to a free
  // one. The reachable columns may be out of date, since a holder that can
  // no longer move just loses its column, but the free ones must be exact.
  function automatic logic [TILES-1:0][BANKS-1:0] augment(
    input logic [TILES-1:0][BANKS-1:0] request,
    input logic [TILES-1:0][BANKS-1:0] match,
    input logic [BANKS-1:0] open,
    input logic [BANKS-1:0] reach
  );
    logic [TILES-1:0][BANKS-1:0] route;
    logic [TILES-1:0] waiting;
    logic [TILES-1:0] chosen;
    logic [BANKS-1:0] target;
    logic [TILES-1:0][BANKS-1:0] result;
    for (int t = 0; t < TILES; t++) begin
      route[t] = first_one(request[t] & reach);
      waiting[t] = (match[t] == '0) && (request[t] != '0);
    end
    chosen = first_one(waiting);
    target = held_by(route, chosen);
    for (int t = 0; t < TILES; t++) begin
      if (chosen[t]) begin
        result[t] = route[t];
      end else if ((match[t] & target) != '0) begin
        result[t] = first_one(request[t] & open);
      end else begin
        result[t] = match[t];
      end
    end
    return result;
  endfunction

  // Block the tile and bank of the next fill, or every tile for a root load
  always_comb begin
    row_block = '0;
    column_block = '0;
    if (fill_valid && fill_root) begin
      row_block = '1;
    end else if (fill_valid) begin
      row_block[fill_tile] = 1'b1;
      column_block[3'(fill_bank - rotation)] = 1'b1;
    end
  end

  // Grant the fetch picked a frame ago if its tile still asks, and pick the next one round robin
  assign fetch_open = (entry_free != 2'b00) && !(fill_valid && fill_root);
  assign fetch_now = fetch_next & req_fetch & ~req_root & ~row_block & {TILES{fetch_open}};
  assign fetch_candidates = req_fetch & ~req_root & ~row_block & ~fetch_now;

  always_comb begin
    logic [2 * TILES - 1:0] doubled;
    logic [2 * TILES - 1:0] ahead;
    logic [2:0] fetch_tile;
    doubled = {fetch_candidates, fetch_candidates};
    ahead = doubled >> fetch_pointer;
    fetch_tile = '0;
    for (int i = TILES - 1; i >= 0; i--) begin
      if (ahead[i]) begin
        fetch_tile = 3'(i) + fetch_pointer;
      end
    end

    // Decode through an unsigned index; a size cast of an int stays signed
    fetch_pick = '0;
    if (|ahead[TILES-1:0]) begin
      fetch_pick[fetch_tile] = 1'b1;
    end
  end

  // Sample the requests every cycle, in the bank order of the frame they serve
  assign sample_rotation = (phase == 2'd3) ? rotation + 3'd1 : rotation;

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      logic [2 * BANKS - 1:0] doubled;
      doubled = {req_mask[t], req_mask[t]};
      masks[t] = BANKS'(doubled >> sample_rotation);
    end
  end

  always_ff @(posedge clk) begin
    sample_q <= masks;
  end

  // Take out the tiles that test the root, fetch or receive a fill
  // A root test or a fetch takes its tile ahead of reads, which leaves the banks to the others.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      excluded_q <= '0;
      root_q <= '0;
      fetch_q <= '0;
      fetch_next <= '0;
    end else if (phase == 2'd2) begin
      excluded_q <= row_block | req_root | fetch_now;
      root_q <= req_root & ~row_block;
      fetch_q <= fetch_now;
      fetch_next <= fetch_pick;
    end
    if (phase == 2'd2) begin
      usable_q <= ~column_block;
      fetch_entry_q <= !entry_free[0];
    end
  end

  // Draft the next frame's matching from phase 3 to phase 2.
  // A tile drops a granted ray from its mask two cycles after the grant,
  // which leaves a single cycle to match the fresh requests of phase 2. The
  // draft works instead on the requests of earlier cycles less the reads of
  // the frame before, and each phase takes the newest sample, because a mask
  // only gains banks until the tile's next grant. Phase 3 keeps what the
  // fresh requests still allow.
  always_comb begin
    logic [TILES-1:0][BANKS-1:0] partial_match;
    logic [TILES-1:0] partial_rows;
    logic [BANKS-1:0] partial_open;
    logic [TILES-1:0] unused_rows;
    for (int t = 0; t < TILES; t++) begin
      early[t] = sample_q[t] & ~{granted_q[t][0], granted_q[t][BANKS-1:1]};
      carried[t] = sample_q[t] & ~draft_q[t];
      carried[t] = {carried[t][0], carried[t][BANKS-1:1]};
    end

    // Phase 3: wavefront over this frame's requests less its draft, in the next frame's order
    // The draft stands in for this frame's grants, which are ready only at
    // the end of the phase. The movable columns are taken after six of the
    // eight diagonals to save time.
    {partial_match, partial_rows, partial_open} = wavefront(carried, 0, BANKS - 2, {{(TILES * BANKS){1'b0}}, {TILES{1'b1}}, {BANKS{1'b1}}});
    {wave_match, unused_rows, wave_open} = wavefront(carried, BANKS - 2, 2, {partial_match, partial_rows, partial_open});
    wave_reach = wave_open | movable(carried, partial_match, partial_open);

    // Phases 0 and 2: serve one waiting row
    augmented = augment(early, draft_q, open_q, reach_q);

    // Phase 1: free and movable columns
    early_open = ~held_by(draft_q, '1);
    early_reach = early_open | movable(early, draft_q, early_open);
  end

  // Find the banks that at most two tiles want
  always_comb begin
    logic [BANKS-1:0][TILES-1:0] wanted_by;
    wanted_by = transpose(early);
    for (int k = 0; k < BANKS; k++) begin
      scarce[k] = !at_least_three(wanted_by[k]);
    end
  end

  always_ff @(posedge clk) begin
    case (phase)
      2'd3: begin
        draft_q <= wave_match;
        open_q <= wave_open;
        reach_q <= wave_reach;
      end
      2'd0: draft_q <= augmented;
      2'd1: begin
        open_q <= early_open;
        reach_q <= early_reach;
      end
      default: begin
        draft_q <= augmented;
        scarce_q <= scarce;
      end
    endcase
  end

  // Keep the draft where the fresh requests allow it, then move one tile to
  // a free bank: the first tile without a bank that asks for one, or else
  // the first tile on a bank that few tiles want that asks for a free bank
  // that more want. The second move leaves idle, while a tile tests the
  // root, a bank that would otherwise run dry.
  always_comb begin
    logic [TILES-1:0][BANKS-1:0] fresh;
    logic [TILES-1:0][BANKS-1:0] keep;
    logic [TILES-1:0] kept;
    logic [TILES-1:0] waiting;
    logic [TILES-1:0] moving;
    logic [BANKS-1:0] open;
    logic [TILES-1:0][BANKS-1:0] step;
    logic [TILES-1:0] has_step;
    logic [TILES-1:0] mover;
    logic [BANKS-1:0][2:0] bank_of_column;
    logic [TILES-1:0][2:0] kept_bank;
    logic [TILES-1:0][2:0] step_bank;
    for (int t = 0; t < TILES; t++) begin
      fresh[t] = sample_q[t] & usable_q & {BANKS{!excluded_q[t]}};
      keep[t] = draft_q[t] & fresh[t];
      kept[t] = keep[t] != '0;
      waiting[t] = !kept[t] && (fresh[t] != '0);
    end
    open = usable_q & ~held_by(keep, '1);
    for (int t = 0; t < TILES; t++) begin
      step[t] = first_one(fresh[t] & open);
      has_step[t] = step[t] != '0;
      moving[t] = ((keep[t] & scarce_q) != '0) && ((step[t] & ~scarce_q) != '0);
    end
    mover = ((waiting & has_step) != '0) ? first_one(waiting & has_step) : first_one(moving);

    // Encode both candidate banks ahead of the choice
    for (int k = 0; k < BANKS; k++) begin
      bank_of_column[k] = 3'(k) + rotation;
    end
    for (int t = 0; t < TILES; t++) begin
      kept_bank[t] = '0;
      step_bank[t] = '0;
      for (int k = 0; k < BANKS; k++) begin
        kept_bank[t] = kept_bank[t] | ({3{keep[t][k]}} & bank_of_column[k]);
        step_bank[t] = step_bank[t] | ({3{step[t][k]}} & bank_of_column[k]);
      end
      final_match[t] = mover[t] ? step[t] : keep[t];
      bank[t] = mover[t] ? step_bank[t] : kept_bank[t];
      matched[t] = kept[t] || mover[t];
    end

    fetch_tile_next = '0;
    for (int t = 0; t < TILES; t++) begin
      fetch_tile_next = fetch_tile_next | ({3{fetch_q[t]}} & 3'(t));
    end
  end

  // Issue the grants at the end of phase 3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= '0;
      plan_read <= '0;
      plan_root <= '0;
      plan_fetch <= 1'b0;
      plan_fetch_select <= '0;
      rotation <= '0;
      fetch_pointer <= '0;
    end else begin
      grant_valid <= '0;
      if (phase == 2'd3) begin
        grant_valid <= matched | root_q | fetch_q;
        plan_read <= matched;
        plan_root <= root_q;
        plan_fetch <= |fetch_q;
        plan_fetch_select <= fetch_q;
        rotation <= rotation + 3'd1;
        if (|fetch_q) begin
          fetch_pointer <= fetch_tile_next + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 2'd3) begin
      for (int t = 0; t < TILES; t++) begin
        if (root_q[t]) begin
          grant_kind[t] <= GRANT_ROOT;
        end else if (fetch_q[t]) begin
          grant_kind[t] <= GRANT_FETCH;
        end else begin
          grant_kind[t] <= GRANT_READ;
        end
      end
      grant_bank <= bank;
      granted_q <= final_match;
      plan_fetch_tile <= fetch_tile_next;
      plan_fetch_entry <= fetch_entry_q;
    end
  end

  // Capture the answers at the end of phase 2
  rtu_clock_gate u_answer_gate (
    .clk(clk),
    .enable(phase == 2'd2),
    .scan_en(scan_en),
    .gated_clk(answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    answer_valid <= req_valid;
    answer_ray <= req_ray;
    answer_addr <= req_addr;
  end

endmodule
