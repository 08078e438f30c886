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

  localparam int EARLY_STEPS = 2;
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
  logic [TILES-1:0][BANKS-1:0] masks;

  logic [TILES-1:0][BANKS-1:0] early_first;
  logic [TILES-1:0] early_rows_first;
  logic [BANKS-1:0] early_columns_first;
  logic [TILES-1:0][BANKS-1:0] early_second;
  logic [TILES-1:0] early_rows_second;
  logic [BANKS-1:0] early_columns_second;

  logic [TILES-1:0][BANKS-1:0] mask_q;
  logic [TILES-1:0] asked_q;
  logic [TILES-1:0] root_q;
  logic [TILES-1:0] fetch_q;
  logic fetch_entry_q;
  logic [TILES-1:0][BANKS-1:0] early_first_q;
  logic [TILES-1:0] early_rows_first_q;
  logic [BANKS-1:0] early_columns_first_q;
  logic [TILES-1:0][BANKS-1:0] early_second_q;
  logic [TILES-1:0] early_rows_second_q;
  logic [BANKS-1:0] early_columns_second_q;

  logic [TILES-1:0][BANKS-1:0] match_first;
  logic [TILES-1:0][BANKS-1:0] match_second;
  logic [TILES-1:0] served_first;
  logic [TILES-1:0] served_second;
  logic [TILES-1:0][2:0] bank_first;
  logic [TILES-1:0][2:0] bank_second;
  logic take_second;
  logic [TILES-1:0] matched;
  logic [2:0] fetch_tile_next;
  logic answer_clk;

  // Match along wrapped diagonals, starting where an earlier pass stopped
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

  // Rotate the bank order and take out tiles that test the root, fetch or receive a fill
  // A root test or a fetch takes its tile ahead of reads, which leaves the banks to the others.
  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      logic [2 * BANKS - 1:0] doubled;
      doubled = {req_mask[t], req_mask[t]};
      masks[t] = BANKS'(doubled >> rotation);
      if (row_block[t] || req_root[t] || fetch_now[t]) begin
        masks[t] = '0;
      end
    end
    {early_first, early_rows_first, early_columns_first} = wavefront(masks, 0, EARLY_STEPS, {{(TILES * BANKS){1'b0}}, {TILES{1'b1}}, ~column_block});
    {early_second, early_rows_second, early_columns_second} = wavefront(masks, BANKS / 2, EARLY_STEPS, {{(TILES * BANKS){1'b0}}, {TILES{1'b1}}, ~column_block});
  end

  // Sample in phase 2, running the first diagonals of both orders already
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_q <= '0;
      asked_q <= '0;
      root_q <= '0;
      fetch_q <= '0;
      fetch_next <= '0;
      early_first_q <= '0;
      early_second_q <= '0;
    end else if (phase == 2'd2) begin
      mask_q <= masks;
      for (int t = 0; t < TILES; t++) begin
        asked_q[t] <= |masks[t];
      end
      root_q <= req_root & ~row_block;
      fetch_q <= fetch_now;
      fetch_next <= fetch_pick;
      early_first_q <= early_first;
      early_second_q <= early_second;
    end
    if (phase == 2'd2) begin
      early_rows_first_q <= early_rows_first;
      early_columns_first_q <= early_columns_first;
      early_rows_second_q <= early_rows_second;
      early_columns_second_q <= early_columns_second;
      fetch_entry_q <= !entry_free[0];
    end
  end

  // Finish both orders and keep the second only when it alone serves every tile that asked
  always_comb begin
    logic [TILES-1:0] rows;
    logic [BANKS-1:0] unused_columns;
    logic [BANKS-1:0][2:0] bank_of_column;
    {match_first, rows, unused_columns} = wavefront(mask_q, EARLY_STEPS, BANKS - EARLY_STEPS, {early_first_q, early_rows_first_q, early_columns_first_q});
    served_first = ~rows;
    {match_second, rows, unused_columns} = wavefront(mask_q, BANKS / 2 + EARLY_STEPS, BANKS - EARLY_STEPS, {early_second_q, early_rows_second_q, early_columns_second_q});
    served_second = ~rows;
    for (int k = 0; k < BANKS; k++) begin
      bank_of_column[k] = 3'(k) + rotation;
    end
    for (int t = 0; t < TILES; t++) begin
      bank_first[t] = '0;
      bank_second[t] = '0;
      for (int k = 0; k < BANKS; k++) begin
        bank_first[t] = bank_first[t] | ({3{match_first[t][k]}} & bank_of_column[k]);
        bank_second[t] = bank_second[t] | ({3{match_second[t][k]}} & bank_of_column[k]);
      end
    end
    take_second = ((asked_q & ~served_first) != '0) && ((asked_q & ~served_second) == '0);
    matched = take_second ? served_second : served_first;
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
      grant_bank <= take_second ? bank_second : bank_first;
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
