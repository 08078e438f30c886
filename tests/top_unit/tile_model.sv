// Behavioural tile for the top-level smoke test

// Each ray takes a root test, then reads one child chosen by its origin x
// (k below 4: child k; otherwise child k - 4 of the aliased block 0x8000
// above), emits one leaf request with that node's child base and finishes.
// With +visits=N a ray reads children k, k + 1, ... (mod 8) in turn, N in
// all, and emits its leaf request after the last.
// Every port is registered on both sides, and the tile checks the protocol
// of grants, bursts and ray terms as it goes.

module rtu_tile
  import rtu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out,
  input  logic start_valid,
  input  logic [RAY_BITS-1:0] start_ray,
  input  logic [DIST_BITS-1:0] start_tmax,
  input  logic tmax_valid,
  input  logic [RAY_BITS-1:0] tmax_ray,
  input  logic [DIST_BITS-1:0] tmax_value,
  input  logic release_valid,
  input  logic [RAY_BITS-1:0] release_ray,
  output logic free_valid,
  output logic [RAY_BITS-1:0] free_ray,
  output logic [BANKS-1:0] req_mask,
  output logic req_root,
  output logic req_fetch,
  input  logic grant_valid,
  input  logic [1:0] grant_kind,
  input  logic [2:0] grant_bank,
  output logic req_valid,
  output logic [RAY_BITS-1:0] req_ray,
  output logic [NODE_ADDR_BITS-1:0] req_addr,
  input  logic xbar_valid,
  input  logic xbar_first,
  input  logic [1:0] xbar_kind,
  input  logic [RAY_BITS-1:0] xbar_ray,
  input  logic [BEAT_BITS-1:0] xbar_data,
  input  logic rs_valid,
  input  logic [RAY_TERMS_BITS-1:0] rs_data,
  output logic stk_en,
  output logic stk_we,
  output logic [7:0] stk_addr,
  output logic [STACK_WORD_BITS-1:0] stk_wdata,
  input  logic [STACK_WORD_BITS-1:0] stk_rdata,
  output logic out_valid,
  input  logic out_ready,
  output logic out_done,
  output logic [OUT_DATA_BITS-1:0] out_data
);

  typedef enum int {
    IDLE,
    WAIT_ROOT,
    ROOT_ISSUED,
    WAIT_NODE,
    READ_ISSUED,
    WAIT_FETCH,
    FETCH_ISSUED,
    FINISHING,
    FREEING
  } ray_state_t;

  // Input registers
  logic rst_q;
  logic start_valid_q;
  logic [RAY_BITS-1:0] start_ray_q;
  logic [DIST_BITS-1:0] start_tmax_q;
  logic tmax_valid_q;
  logic [RAY_BITS-1:0] tmax_ray_q;
  logic [DIST_BITS-1:0] tmax_value_q;
  logic release_valid_q;
  logic [RAY_BITS-1:0] release_ray_q;
  logic grant_valid_q;
  logic [1:0] grant_kind_q;
  logic [2:0] grant_bank_q;
  logic xbar_valid_q;
  logic xbar_first_q;
  logic [1:0] xbar_kind_q;
  logic [RAY_BITS-1:0] xbar_ray_q;
  logic [BEAT_BITS-1:0] xbar_data_q;
  logic rs_valid_q;
  logic [RAY_TERMS_BITS-1:0] rs_data_q;
  logic out_ready_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
    start_valid_q <= start_valid;
    start_ray_q <= start_ray;
    start_tmax_q <= start_tmax;
    tmax_valid_q <= tmax_valid;
    tmax_ray_q <= tmax_ray;
    tmax_value_q <= tmax_value;
    release_valid_q <= release_valid;
    release_ray_q <= release_ray;
    grant_valid_q <= grant_valid;
    grant_kind_q <= grant_kind;
    grant_bank_q <= grant_bank;
    xbar_valid_q <= xbar_valid;
    xbar_first_q <= xbar_first;
    xbar_kind_q <= xbar_kind;
    xbar_ray_q <= xbar_ray;
    xbar_data_q <= xbar_data;
    rs_valid_q <= rs_valid;
    rs_data_q <= rs_data;
    out_ready_q <= out_ready;
  end

  // Ray state, visible to the bench
  ray_state_t state [RAYS_PER_TILE];
  logic [NODE_ADDR_BITS-1:0] node_addr [RAYS_PER_TILE];
  logic [DIST_BITS-1:0] ray_tmax [RAYS_PER_TILE];
  logic [RAY_TERMS_BITS-1:0] ray_terms [RAYS_PER_TILE];
  int free_timer [RAYS_PER_TILE];
  int visit [RAYS_PER_TILE];
  int visits;
  logic [3:0][BEAT_BITS-1:0] root_copy;
  bit reset_seen;
  int reset_cycles;
  int errors;
  int grants;
  int root_loads;
  int hits;
  int fills;
  int misses;
  int mismatches;

  // Burst in progress
  int cycle;
  int last_grant;
  int burst_beat;
  int burst_start;
  logic [1:0] burst_kind;
  logic [RAY_BITS-1:0] burst_ray;
  logic [3:0][BEAT_BITS-1:0] burst_data;
  int last_terms_cycle;
  logic [RAY_BITS-1:0] last_terms_ray;
  logic [RAY_TERMS_BITS-1:0] last_terms;
  logic [OUT_DATA_BITS:0] records [$];

  assign scan_out = '0;
  assign stk_en = 1'b0;
  assign stk_we = 1'b0;
  assign stk_addr = '0;
  assign stk_wdata = '0;

  function automatic int fp24_to_int(input logic [23:0] value);
    int exponent;
    int mantissa;
    exponent = int'(value[22:15]);
    mantissa = int'({1'b1, value[14:0]});
    if (exponent == 0) begin
      return 0;
    end
    if (exponent < 127) begin
      return 0;
    end
    return mantissa >>> (15 - (exponent - 127));
  endfunction

  function automatic logic [NODE_ADDR_BITS-1:0] next_node(input logic [RAY_TERMS_BITS-1:0] terms, input int step);
    int k;
    logic [NODE_ADDR_BITS-1:0] base;
    k = fp24_to_int(terms[23:0]);
    base = root_copy[0][31:6];
    if (visits > 1) begin
      return base + NODE_ADDR_BITS'((k + step) % 8);
    end
    if (k < 4) begin
      return base + NODE_ADDR_BITS'(k);
    end
    return base + 26'h200 + NODE_ADDR_BITS'(k - 4);
  endfunction

  task automatic fail(input string message);
    errors++;
    $error("tile %m: %s", message);
  endtask

  always @(posedge clk) begin
    cycle++;
    free_valid <= 1'b0;
    req_valid <= 1'b0;
    if (rst_q !== 1'b1 || !reset_seen) begin
      // Trust the reset only once the top's reset pipeline has flushed
      reset_cycles = (rst_q === 1'b0) ? reset_cycles + 1 : 0;
      reset_seen = reset_seen || (reset_cycles >= 5);
      for (int r = 0; r < RAYS_PER_TILE; r++) begin
        state[r] = IDLE;
        free_timer[r] = 0;
      end
      burst_beat = 4;
      last_grant = -100;
      last_terms_cycle = -100;
      records.delete();
      req_mask <= '0;
      req_root <= 1'b0;
      req_fetch <= 1'b0;
      out_valid <= 1'b0;
      out_done <= 1'b0;
      out_data <= '0;
    end else begin
      // Update, release, start
      if (tmax_valid_q && state[tmax_ray_q] != IDLE && tmax_value_q < ray_tmax[tmax_ray_q]) begin
        ray_tmax[tmax_ray_q] = tmax_value_q;
      end
      if (release_valid_q) begin
        if (state[release_ray_q] != FINISHING) begin
          fail($sformatf("release of ray %0d in state %s", release_ray_q, state[release_ray_q].name()));
        end
        state[release_ray_q] = FREEING;
        free_timer[release_ray_q] = 2;
      end
      if (start_valid_q) begin
        if (state[start_ray_q] != IDLE) begin
          fail($sformatf("start of busy ray %0d", start_ray_q));
        end
        state[start_ray_q] = WAIT_ROOT;
        if ($test$plusargs("trace")) begin
          $display("%0t %m start ray %0d", $time, start_ray_q);
        end
        ray_tmax[start_ray_q] = start_tmax_q;
        ray_terms[start_ray_q] = '0;
      end

      // Free released rays
      for (int r = 0; r < RAYS_PER_TILE; r++) begin
        if (state[r] == FREEING) begin
          free_timer[r]--;
          if (free_timer[r] <= 0) begin
            state[r] = IDLE;
            free_valid <= 1'b1;
            free_ray <= RAY_BITS'(r);
            break;
          end
        end
      end

      // Ray terms
      if (rs_valid_q) begin
        last_terms_cycle = cycle;
        last_terms_ray = 'x;
        last_terms = rs_data_q;
      end

      // Lane
      if (xbar_valid_q && xbar_first_q) begin
        if (burst_beat < 3) begin
          fail("burst cut short");
        end
        burst_beat = 0;
        burst_start = cycle;
        burst_kind = xbar_kind_q;
        burst_ray = xbar_ray_q;
        burst_data[0] = xbar_data_q;
        if (xbar_kind_q == XBAR_MISS) begin
          burst_beat = 4;
          if (state[xbar_ray_q] != READ_ISSUED) begin
            fail($sformatf("miss for ray %0d in state %s", xbar_ray_q, state[xbar_ray_q].name()));
          end
          state[xbar_ray_q] = WAIT_FETCH;
          misses++;
        end
        if (xbar_kind_q == XBAR_ROOT_LOAD && xbar_ray_q != '0) begin
          fail("root load with a ray");
        end
      end else if (xbar_valid_q) begin
        if (burst_beat >= 3) begin
          fail("beat outside a burst");
        end else begin
          burst_beat++;
          burst_data[burst_beat] = xbar_data_q;
          if (xbar_kind_q != burst_kind || xbar_ray_q != burst_ray) begin
            fail("burst changed kind or ray");
          end
        end
      end else if (burst_beat < 3) begin
        fail("gap in a burst");
        burst_beat = 4;
      end

      // Terms must come from two cycles before beat 0 to beat 1
      if (xbar_valid_q && burst_beat == 1 && (burst_kind == XBAR_NODE || burst_kind == XBAR_ROOT_TEST)) begin
        if (last_terms_cycle < burst_start - 2 || last_terms_cycle > burst_start + 1) begin
          fail($sformatf("no ray terms for the burst of ray %0d", burst_ray));
        end
        ray_terms[burst_ray] = last_terms;
        if (last_terms[144] && last_terms[95:72] != {1'b0, 8'd127, 15'd0}) begin
          fail("parallel axis without a unit inverse direction");
        end
      end

      // Complete a burst
      if (xbar_valid_q && burst_beat == 3) begin
        burst_beat = 4;
        case (burst_kind)
          XBAR_ROOT_LOAD: begin
            root_copy = burst_data;
            root_loads++;
          end
          XBAR_ROOT_TEST: begin
            if (state[burst_ray] != ROOT_ISSUED) begin
              fail($sformatf("root test for ray %0d in state %s", burst_ray, state[burst_ray].name()));
            end
            visit[burst_ray] = 0;
            node_addr[burst_ray] = next_node(ray_terms[burst_ray], 0);
            if ($test$plusargs("trace")) begin
              $display("%0t %m ray %0d root test, origin x %h, next node %h", $time, burst_ray, ray_terms[burst_ray][23:0], {node_addr[burst_ray], 6'd0});
            end
            state[burst_ray] = WAIT_NODE;
          end
          XBAR_NODE: begin
            if (state[burst_ray] != READ_ISSUED && state[burst_ray] != FETCH_ISSUED) begin
              fail($sformatf("node for ray %0d in state %s", burst_ray, state[burst_ray].name()));
            end else if (burst_data[0][95:70] != node_addr[burst_ray]) begin
              if (state[burst_ray] == FETCH_ISSUED) begin
                fail("fill of another node");
              end
              state[burst_ray] = WAIT_FETCH;
              mismatches++;
            end else begin
              if (state[burst_ray] == FETCH_ISSUED) begin
                fills++;
              end else begin
                hits++;
              end
              visit[burst_ray]++;
              if (visit[burst_ray] < visits) begin
                node_addr[burst_ray] = next_node(ray_terms[burst_ray], visit[burst_ray]);
                state[burst_ray] = WAIT_NODE;
              end else begin
                records.push_back({1'b0, burst_ray, burst_data[0][31:6], 3'd1, 8'd0});
                records.push_back({1'b1, burst_ray, 37'd0});
                state[burst_ray] = FINISHING;
              end
            end
          end
          default: begin
          end
        endcase
      end

      // Grants: at most one a frame, for a ray that waits
      if (grant_valid_q) begin
        bit found;
        grants++;
        found = 0;
        if (cycle - last_grant < 4) begin
          fail("two grants in one frame");
        end
        last_grant = cycle;
        for (int r = 0; r < RAYS_PER_TILE && !found; r++) begin
          if (grant_kind_q == GRANT_READ && state[r] == WAIT_NODE && node_addr[r][2:0] == grant_bank_q) begin
            state[r] = READ_ISSUED;
            found = 1;
          end else if (grant_kind_q == GRANT_ROOT && state[r] == WAIT_ROOT) begin
            state[r] = ROOT_ISSUED;
            found = 1;
          end else if (grant_kind_q == GRANT_FETCH && state[r] == WAIT_FETCH) begin
            state[r] = FETCH_ISSUED;
            found = 1;
          end
          if (found) begin
            req_valid <= 1'b1;
            req_ray <= RAY_BITS'(r);
            req_addr <= (grant_kind_q == GRANT_ROOT) ? root_copy[0][95:70] : node_addr[r];
          end
        end
        if (!found) begin
          fail($sformatf("grant of kind %0d bank %0d with nothing waiting", grant_kind_q, grant_bank_q));
        end
      end

      // Requests
      begin
        logic [BANKS-1:0] mask;
        logic root;
        logic fetch;
        mask = '0;
        root = 1'b0;
        fetch = 1'b0;
        for (int r = 0; r < RAYS_PER_TILE; r++) begin
          if (state[r] == WAIT_NODE) begin
            mask[node_addr[r][2:0]] = 1'b1;
          end
          root = root || (state[r] == WAIT_ROOT);
          fetch = fetch || (state[r] == WAIT_FETCH);
        end
        req_mask <= mask;
        req_root <= root;
        req_fetch <= fetch;
      end

      // Out queue: a record leaves when the registered ready meets it
      if (out_ready_q && out_valid) begin
        void'(records.pop_front());
      end
      if (records.size() > 0) begin
        out_valid <= 1'b1;
        out_done <= records[0][OUT_DATA_BITS];
        out_data <= records[0][OUT_DATA_BITS-1:0];
      end else begin
        out_valid <= 1'b0;
      end
    end
  end

  initial begin
    reset_seen = 0;
    reset_cycles = 0;
    if (!$value$plusargs("visits=%d", visits)) begin
      visits = 1;
    end
    errors = 0;
    grants = 0;
    root_loads = 0;
    hits = 0;
    fills = 0;
    misses = 0;
    mismatches = 0;
    cycle = 0;
  end

endmodule
