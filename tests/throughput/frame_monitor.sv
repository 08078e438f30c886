// Tile frame monitor

module rtu_frame_monitor
  import rtu_pkg::*;
(
  input logic clk,
  input logic axi_clk,
  input logic top_rst_n,
  input logic [1:0] phase,
  input logic [TILES-1:0][BANKS-1:0] req_mask,
  input logic [TILES-1:0] req_root,
  input logic [TILES-1:0] req_fetch,
  input logic [TILES-1:0] grant_valid,
  input logic [TILES-1:0][1:0] grant_kind,
  input logic [TILES-1:0] xbar_valid,
  input logic [TILES-1:0] xbar_first,
  input logic [TILES-1:0][1:0] xbar_kind,
  input logic s_axi_arvalid,
  input logic s_axi_arready
);

  // Classes in priority order
  localparam int CARRIED_READ = 0;
  localparam int CARRIED_ROOT = 1;
  localparam int CARRIED_FILL = 2;
  localparam int MISS_BURST = 3;
  localparam int MISMATCH_BURST = 4;
  localparam int ROOT_LOAD = 5;
  localparam int FETCH_GRANT = 6;
  localparam int GRANT_UNANSWERED = 7;
  localparam int BANK_UNPAIRED = 8;
  localparam int BANKS_TAKEN = 9;
  localparam int FETCH_WAITING = 10;
  localparam int QUEUE_HOLD = 11;
  localparam int NO_RAY_EMPTY = 12;
  localparam int NO_RAY_BUSY = 13;
  localparam int UNEXPLAINED = 14;

  localparam logic [2:0] RUN_NONE = 3'd0;
  localparam logic [2:0] RUN_READ = 3'd1;
  localparam logic [2:0] RUN_ROOT = 3'd2;
  localparam logic [2:0] RUN_FILL = 3'd3;
  localparam logic [2:0] RUN_LOAD = 3'd4;

  localparam int DELAYS = 16;

  // Tile state behind the requests
  logic [TILES-1:0][RAYS_PER_TILE-1:0] waiting;
  logic [TILES-1:0][RAYS_PER_TILE-1:0] chosen;
  logic [TILES-1:0][RAYS_PER_TILE-1:0] in_flight;
  logic [TILES-1:0] room;

  for (genvar t = 0; t < TILES; t++) begin : g_probe
    for (genvar r = 0; r < RAYS_PER_TILE; r++) begin : g_ray
      assign in_flight[t][r] = g_tile[t].u_tile.u_tracker.state[r] != 3'd0
                               && g_tile[t].u_tile.u_tracker.state[r] != 3'd6;
    end
    assign waiting[t] = g_tile[t].u_tile.u_scheduler.waiting_read
                        | g_tile[t].u_tile.u_scheduler.waiting_root
                        | g_tile[t].u_tile.u_scheduler.waiting_fetch;
    assign chosen[t] = g_tile[t].u_tile.u_scheduler.chosen;
    assign room[t] = g_tile[t].u_tile.room;
  end

  // Records of the decision frames in flight, by frame number modulo 4
  logic [3:0][TILES-1:0] st_waiting;
  logic [3:0][TILES-1:0] st_room;
  logic [3:0][TILES-1:0] st_in_flight;
  logic [3:0][TILES-1:0][4:0] st_waiting_count;
  logic [3:0][TILES-1:0][BANKS-1:0] rq_early;
  logic [3:0][TILES-1:0][BANKS-1:0] rq_mask;
  logic [3:0][TILES-1:0] rq_fetch;
  logic [3:0][TILES-1:0] dc_matched;
  logic [3:0][TILES-1:0][2:0] dc_bank;
  logic [3:0][TILES-1:0][BANKS-1:0] dc_draft;
  logic [3:0][TILES-1:0] dc_root;
  logic [3:0][TILES-1:0] dc_fetch;
  logic [3:0][TILES-1:0] dc_excluded;
  logic [3:0][TILES-1:0][BANKS-1:0] dc_fresh;
  logic [3:0][TILES-1:0][BANKS-1:0] dc_held;
  logic [3:0][TILES-1:0] gr_valid;
  logic [3:0][TILES-1:0][1:0] gr_kind;
  logic [3:0][TILES-1:0][2:0] an_run;
  logic [3:0][TILES-1:0][1:0] ln_kind;
  logic [3:0][TILES-1:0] ln_test;
  logic [3:0][1:0] dc_stuck;
  logic [3:0] rec_reset;

  real period_ns = 1.0;
  longint frame = 0;
  int lane_phase = -1;
  int trace;
  string trace_name;
  longint errors = 0;
  longint tests_seen = 0;
  longint tally [DELAYS];
  bit [DELAYS-1:0] delay_ok = '1;
  longint compared = 0;
  longint settle = 0;
  longint address_edge = -1;

  function automatic logic [BANKS-1:0] unrotate(input logic [BANKS-1:0] columns, input logic [2:0] rotation);
    logic [BANKS-1:0] banks;
    for (int k = 0; k < BANKS; k++) begin
      banks[3'(k + int'(rotation))] = columns[k];
    end
    return banks;
  endfunction

  // Number edges as the testbench does
  function automatic longint edge_now();
    return longint'($realtime / period_ns);
  endfunction

  // Flag an augment step that serves the first waiting row while only a later one has a route
  function automatic logic augment_stuck(
    input logic [TILES-1:0][BANKS-1:0] early,
    input logic [TILES-1:0][BANKS-1:0] draft,
    input logic [BANKS-1:0] reach
  );
    logic [TILES-1:0] waiting;
    logic [TILES-1:0] routable;
    for (int t = 0; t < TILES; t++) begin
      waiting[t] = draft[t] == '0 && early[t] != '0;
      routable[t] = (early[t] & reach) != '0;
    end
    for (int t = 0; t < TILES; t++) begin
      if (waiting[t]) return !routable[t] && (waiting & routable) != '0;
    end
    return 1'b0;
  endfunction

  function automatic int count_ones(input logic [RAYS_PER_TILE-1:0] bits);
    int n = 0;
    for (int r = 0; r < RAYS_PER_TILE; r++) n += int'(bits[r]);
    return n;
  endfunction

  // Open the trace
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    if (!$value$plusargs("frame_trace=%s", trace_name)) trace_name = "frames.trace";
    trace = $fopen(trace_name, "w");
    if (trace == 0) $fatal(1, "frame monitor: cannot open %s", trace_name);
    foreach (tally[d]) tally[d] = 0;
    rec_reset = '1;
  end

  // Step the frame pipeline
  // Every value is read at a rising edge before the design's registers
  // take their next state, so a branch for phase p sees the cycle in which
  // phase is p.
  always @(posedge clk) begin
    int d;
    int slot;
    logic [2:0] rotation;
    logic [BANKS-1:0] held_all;
    logic [BANKS-1:0] column_banks;
    longint edge_index;
    edge_index = edge_now();
    d = int'(frame % 4);

    // Mark frames that see a core reset
    if (!top_rst_n) rec_reset = '1;

    case (phase)

      // Take the grants and the first augment step
      2'd0: begin
        dc_stuck[d] = {1'b0, augment_stuck(u_matcher.early, u_matcher.draft_q, u_matcher.reach_q)};
        for (int t = 0; t < TILES; t++) begin
          gr_valid[(d + 3) % 4][t] = grant_valid[t];
          gr_kind[(d + 3) % 4][t] = grant_kind[t];
        end
      end

      // Sample the state that the tile's phase 2 requests come from
      2'd1: begin
        rec_reset[d] = !top_rst_n;
        for (int t = 0; t < TILES; t++) begin
          st_waiting[d][t] = (waiting[t] & ~chosen[t]) != '0;
          st_waiting_count[d][t] = 5'(count_ones(waiting[t] & ~chosen[t]));
          st_room[d][t] = room[t];
          st_in_flight[d][t] = in_flight[t] != '0;
          rq_early[d][t] = req_mask[t];
        end
      end

      // Take the phase 2 requests and the second augment step
      2'd2: begin
        dc_stuck[d] = dc_stuck[d] + 2'(augment_stuck(u_matcher.early, u_matcher.draft_q, u_matcher.reach_q));
        for (int t = 0; t < TILES; t++) begin
          rq_mask[d][t] = req_mask[t];
          rq_fetch[d][t] = req_fetch[t];
          if ((req_mask[t] != '0 || req_root[t] || req_fetch[t]) != (st_room[d][t] && st_waiting[d][t])) begin
            errors++;
            if (errors <= 10) $display("[%0d] frame monitor: tile %0d requests do not follow its waiting rays and room", edge_index, t);
          end
        end
      end

      // Take the matcher's plan for the next frame
      default: begin
        rotation = u_matcher.rotation;
        column_banks = unrotate(u_matcher.usable_q, rotation);
        held_all = '0;
        for (int t = 0; t < TILES; t++) begin
          held_all = held_all | unrotate(u_matcher.final_match[t], rotation);
        end
        for (int t = 0; t < TILES; t++) begin
          dc_matched[d][t] = u_matcher.matched[t];
          dc_bank[d][t] = u_matcher.bank[t];
          dc_draft[d][t] = unrotate(u_matcher.draft_q[t], rotation);
          dc_root[d][t] = u_matcher.root_q[t];
          dc_fetch[d][t] = u_matcher.fetch_q[t];
          dc_excluded[d][t] = u_matcher.excluded_q[t];
          dc_fresh[d][t] = u_matcher.excluded_q[t] ? '0 : unrotate(u_matcher.sample_q[t], rotation) & column_banks;
          dc_held[d][t] = (held_all & ~unrotate(u_matcher.final_match[t], rotation)) | ~column_banks;
          if (unrotate(u_matcher.sample_q[t], rotation) != rq_mask[d][t]) begin
            errors++;
            if (errors <= 10) $display("[%0d] frame monitor: tile %0d matcher sample differs from its phase 2 mask", edge_index, t);
          end
        end

        // Take the bursts that the answers of the last frame start
        for (int t = 0; t < TILES; t++) begin
          an_run[(d + 3) % 4][t] = u_xbar.run_next[t];
        end
      end
    endcase

    // Watch the lanes of the frame decided two frames ago
    slot = (d + 2) % 4;
    for (int t = 0; t < TILES; t++) begin
      if (phase == 2'd0) begin
        ln_test[slot][t] = 1'b0;
        ln_kind[slot][t] = '0;
      end
      if (xbar_valid[t] && xbar_first[t]) begin
        if (lane_phase < 0) lane_phase = int'(phase);
        if (int'(phase) != lane_phase) begin
          errors++;
          if (errors <= 10) $display("[%0d] frame monitor: tile %0d burst starts in phase %0d, not %0d", edge_index, t, phase, lane_phase);
        end
        ln_kind[slot][t] = xbar_kind[t];
      end
      if (u_xbar.node_test[t]) begin
        ln_test[slot][t] = 1'b1;
        tests_seen++;
      end
    end

    // Classify the slot once its first beat has passed
    if (phase == 2'd3) begin
      for (int t = 0; t < TILES; t++) begin
        int c;
        logic [BANKS-1:0] fresh;
        fresh = dc_fresh[slot][t];
        if (ln_test[slot][t]) begin
          c = an_run[slot][t] == RUN_ROOT ? CARRIED_ROOT : an_run[slot][t] == RUN_FILL ? CARRIED_FILL : CARRIED_READ;
        end else if (an_run[slot][t] == RUN_READ && ln_kind[slot][t] == XBAR_MISS) begin
          c = MISS_BURST;
        end else if (an_run[slot][t] == RUN_READ) begin
          c = MISMATCH_BURST;
        end else if (an_run[slot][t] == RUN_LOAD) begin
          c = ROOT_LOAD;
        end else if (an_run[slot][t] != RUN_NONE) begin
          c = UNEXPLAINED;
        end else if (gr_valid[slot][t] && gr_kind[slot][t] == GRANT_FETCH) begin
          c = FETCH_GRANT;
        end else if (gr_valid[slot][t]) begin
          c = GRANT_UNANSWERED;
        end else if (dc_excluded[slot][t]) begin
          c = UNEXPLAINED;
        end else if (fresh != '0 && (fresh & ~dc_held[slot][t]) != '0) begin
          c = BANK_UNPAIRED;
        end else if (rq_mask[slot][t] != '0) begin
          c = BANKS_TAKEN;
        end else if (rq_fetch[slot][t]) begin
          c = FETCH_WAITING;
        end else if (st_waiting[slot][t]) begin
          c = QUEUE_HOLD;
        end else if (st_in_flight[slot][t]) begin
          c = NO_RAY_BUSY;
        end else begin
          c = NO_RAY_EMPTY;
        end
        if (gr_valid[slot][t] != (dc_matched[slot][t] || dc_root[slot][t] || dc_fetch[slot][t])) begin
          errors++;
          if (errors <= 10) $display("[%0d] frame monitor: tile %0d grant differs from the matcher's plan", edge_index, t);
        end
        if (!rec_reset[slot]) begin
          $fwrite(trace, "F %0d %0d %0d %0d %0d %0d %02h %0d %02h %02h %0d\n", frame - 2, edge_index - 3 + lane_phase, t,
                  c, dc_matched[slot][t], dc_bank[slot][t], fresh, st_waiting_count[slot][t], rq_early[slot][t],
                  dc_draft[slot][t], dc_stuck[slot]);
        end
      end
      frame = frame + 1;
    end
  end

  // Check NODES against the node tests at every edge, for each delay
  always @(posedge clk) begin
    longint count;
    if (!u_regs.rst_n) begin
      foreach (tally[i]) tally[i] = 0;
      settle = DELAYS;
    end else begin
      count = tally[0];
      for (int i = DELAYS - 1; i > 0; i--) tally[i] = tally[i - 1];
      tally[0] = count + longint'(lane_tests());
      if (settle > 0) begin
        settle--;
      end else begin
        compared++;
        for (int i = 1; i < DELAYS; i++) begin
          if (longint'(u_regs.nodes_count) != tally[i]) delay_ok[i] = 1'b0;
        end
      end
    end
  end

  function automatic int lane_tests();
    int n = 0;
    for (int t = 0; t < TILES; t++) n += int'(u_xbar.node_test[t]);
    return n;
  endfunction

  // Log each NODES sample that a register read returns
  always @(posedge axi_clk) begin
    if (s_axi_arvalid && s_axi_arready) address_edge = edge_now();
    if (u_regs.state == 3'd5 && u_regs.read_word == 10'h006) begin
      $fwrite(trace, "S %0d %0d %0d\n", edge_now(), u_regs.nodes_count, address_edge);
    end
  end

  // Report the totals
  final begin
    int delay = -1;
    for (int i = 1; i < DELAYS; i++) begin
      if (delay_ok[i] && delay < 0) delay = i;
    end
    if (delay < 0 || compared == 0) begin
      errors++;
      $display("frame monitor: NODES matches the node tests at no fixed delay");
    end
    $fwrite(trace, "D %0d %0d\n", delay, lane_phase);
    $fwrite(trace, "E %0d\n", errors);
    $fclose(trace);
    $display("frame monitor: %0d node tests seen, NODES follows them by %0d edges, bursts start in phase %0d, %0d errors",
             tests_seen, delay, lane_phase, errors);
  end

endmodule

bind rtu rtu_frame_monitor u_frame_monitor (
  .clk(clk),
  .axi_clk(axi_clk),
  .top_rst_n(top_rst_n),
  .phase(phase),
  .req_mask(req_mask),
  .req_root(req_root),
  .req_fetch(req_fetch),
  .grant_valid(grant_valid),
  .grant_kind(grant_kind),
  .xbar_valid(xbar_valid),
  .xbar_first(xbar_first),
  .xbar_kind(xbar_kind),
  .s_axi_arvalid(s_axi_arvalid),
  .s_axi_arready(s_axi_arready)
);
