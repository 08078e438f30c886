// Node crossbar and lane control

module rtu_xbar
  import rtu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [1:0] phase,

  // Frame plan and answers
  input  logic [TILES-1:0] plan_read,
  input  logic [TILES-1:0] plan_root,
  input  logic [TILES-1:0][2:0] plan_bank,
  input  logic [TILES-1:0] answer_valid,
  input  logic [TILES-1:0][RAY_BITS-1:0] answer_ray,
  input  logic [TILES-1:0][NODE_ADDR_BITS-1:0] answer_addr,

  // Fill of this frame
  input  logic fill_valid,
  input  logic fill_root,
  input  logic [2:0] fill_tile,
  input  logic [RAY_BITS-1:0] fill_ray,

  // Lane sources
  input  logic [BANKS-1:0] bank_hit,
  input  logic [BANKS-1:0][BEAT_BITS-1:0] bank_data,
  input  logic [BEAT_BITS-1:0] fill_data,

  // Lanes to the tiles
  output logic [TILES-1:0] xbar_valid,
  output logic [TILES-1:0] xbar_first,
  output logic [TILES-1:0][1:0] xbar_kind,
  output logic [TILES-1:0][RAY_BITS-1:0] xbar_ray,
  output logic [TILES-1:0][BEAT_BITS-1:0] xbar_data,
  output logic [TILES-1:0] rs_valid,

  // Ray-state reads, for lower tiles in phase 3 and upper tiles in phase 0
  output logic [TILES/2-1:0] lower_terms,
  output logic [TILES/2-1:0][RAY_BITS-1:0] lower_ray,
  output logic [TILES/2-1:0] upper_terms,
  output logic [TILES/2-1:0][RAY_BITS-1:0] upper_ray,

  output logic [3:0] nodes_event
);

  localparam logic [2:0] RUN_NONE = 3'd0;
  localparam logic [2:0] RUN_READ = 3'd1;
  localparam logic [2:0] RUN_ROOT = 3'd2;
  localparam logic [2:0] RUN_FILL = 3'd3;
  localparam logic [2:0] RUN_LOAD = 3'd4;
  localparam int FILL_SOURCE = BANKS;

  logic [TILES-1:0][2:0] run_next;
  logic [TILES-1:0][2:0] run;
  logic [TILES-1:0][2:0] run_bank;
  logic [TILES-1:0][RAY_BITS-1:0] run_ray_next;
  logic [TILES-1:0][RAY_BITS-1:0] run_ray;
  logic [TILES-1:0] live;
  logic [TILES-1:0][BANKS:0] lane_source;
  logic [TILES-1:0] node_test;
  logic [TILES-1:0] node_test_q;
  logic [TILES-1:0] address_match;

  // Decide each tile's burst for the coming frame
  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      run_next[t] = RUN_NONE;
      run_ray_next[t] = answer_ray[t];
      if (fill_valid && fill_root) begin
        run_next[t] = RUN_LOAD;
      end else if (fill_valid && fill_tile == 3'(t)) begin
        run_next[t] = RUN_FILL;
        run_ray_next[t] = fill_ray;
      end else if (plan_read[t] && answer_valid[t]) begin
        run_next[t] = RUN_READ;
      end else if (plan_root[t] && answer_valid[t]) begin
        run_next[t] = RUN_ROOT;
      end
    end
    for (int p = 0; p < TILES / 2; p++) begin
      lower_terms[p] = (run_next[p] == RUN_READ) || (run_next[p] == RUN_ROOT) || (run_next[p] == RUN_FILL);
      lower_ray[p] = run_ray_next[p];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= '0;
    end else if (phase == 2'd3) begin
      run <= run_next;
    end
    if (phase == 2'd3) begin
      run_ray <= run_ray_next;
      run_bank <= plan_bank;
    end
  end

  // A burst is live unless its read found the line invalid
  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      live[t] = ((run[t] == RUN_READ) && bank_hit[run_bank[t]]) || (run[t] == RUN_ROOT) || (run[t] == RUN_FILL);
    end
    for (int p = 0; p < TILES / 2; p++) begin
      upper_terms[p] = (run[p + TILES / 2] == RUN_READ) || (run[p + TILES / 2] == RUN_ROOT) || (run[p + TILES / 2] == RUN_FILL);
      upper_ray[p] = run_ray[p + TILES / 2];
    end
  end

  // Start the lane at the end of phase 1, when the banks' read registers
  // hold beat 0, and step it through the burst
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xbar_valid <= '0;
      lane_source <= '0;
    end else begin
      for (int t = 0; t < TILES; t++) begin
        if (phase == 2'd1) begin
          xbar_valid[t] <= run[t] != RUN_NONE;
          lane_source[t] <= '0;
          if (run[t] == RUN_READ && bank_hit[run_bank[t]]) begin
            lane_source[t][4'(run_bank[t])] <= 1'b1;
          end
          if (run[t] == RUN_FILL || run[t] == RUN_LOAD) begin
            lane_source[t][FILL_SOURCE] <= 1'b1;
          end
        end else if (xbar_kind[t] == XBAR_MISS) begin
          xbar_valid[t] <= 1'b0;
        end
      end
    end
    for (int t = 0; t < TILES; t++) begin
      if (phase == 2'd1) begin
        xbar_first[t] <= 1'b1;
        xbar_ray[t] <= (run[t] == RUN_LOAD) ? '0 : run_ray[t];
        case (run[t])
          RUN_READ: xbar_kind[t] <= bank_hit[run_bank[t]] ? XBAR_NODE : XBAR_MISS;
          RUN_ROOT: xbar_kind[t] <= XBAR_ROOT_TEST;
          RUN_LOAD: xbar_kind[t] <= XBAR_ROOT_LOAD;
          default: xbar_kind[t] <= XBAR_NODE;
        endcase
      end else begin
        xbar_first[t] <= 1'b0;
      end
    end
  end

  // Send the ray terms a cycle ahead of beat 0 to lower tiles and with
  // beat 0 to upper tiles, inside the window that the tile allows
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rs_valid <= '0;
    end else begin
      for (int t = 0; t < TILES; t++) begin
        if (t < TILES / 2) begin
          rs_valid[t] <= (phase == 2'd0) && live[t];
        end else begin
          rs_valid[t] <= (phase == 2'd1) && live[t];
        end
      end
    end
  end

  // Select each lane's beat from the banks' read registers
  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      xbar_data[t] = {BEAT_BITS{lane_source[t][FILL_SOURCE]}} & fill_data;
      for (int b = 0; b < BANKS; b++) begin
        xbar_data[t] = xbar_data[t] | ({BEAT_BITS{lane_source[t][b]}} & bank_data[b]);
      end
    end
  end

  // Count root tests, fills and reads that found their node
  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      address_match[t] = xbar_data[t][95:70] == answer_addr[t];
      node_test[t] = xbar_valid[t] && xbar_first[t] && ((xbar_kind[t] == XBAR_ROOT_TEST) || ((xbar_kind[t] == XBAR_NODE) && (lane_source[t][FILL_SOURCE] || address_match[t])));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_test_q <= '0;
      nodes_event <= '0;
    end else begin
      logic [3:0] sum;
      sum = '0;
      for (int t = 0; t < TILES; t++) begin
        sum = sum + {3'd0, node_test_q[t]};
      end
      node_test_q <= node_test;
      nodes_event <= sum;
    end
  end

endmodule
