// Ancestor tracker and per-ray state

module rtu_tracker
  import rtu_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // Start, update and release
  input  logic start_valid,
  input  logic [4:0] start_ray,
  input  logic [22:0] start_tmax,
  input  logic tmax_valid,
  input  logic [4:0] tmax_ray,
  input  logic [22:0] tmax_value,
  input  logic release_valid,
  input  logic [4:0] release_ray,

  // Rays taken by a grant or by a deferred pop, and misses
  input  logic [RAYS_PER_TILE-1:0] take,
  input  logic [RAYS_PER_TILE-1:0] pick,
  input  logic miss_valid,
  input  logic [4:0] miss_ray,

  // Decision write: wait for a node (or the root), defer a pop, finish,
  // or else wait for a pop's data; each field group has its own enable
  input  logic [RAYS_PER_TILE-1:0] write_select,
  input  logic write_wait,
  input  logic write_root,
  input  logic write_defer,
  input  logic write_done,
  input  logic [30:0] write_core,
  input  logic write_bottom,
  input  logic write_ancestor,
  input  logic write_restart,
  input  logic write_descend,
  input  logic [25:0] write_owner,
  input  logic [22:0] write_threshold,
  input  logic [25:0] write_next,

  // Decision read: {R, lost, count, pointer}, bottom owner, restart ancestor
  input  logic [RAYS_PER_TILE-1:0] read_select,
  output logic [30:0] core,
  output logic [25:0] bottom,
  output logic [25:0] ancestor,

  // Beat 0 read
  input  logic [4:0] probe_ray,
  output logic [25:0] probe_next,
  output logic [22:0] probe_tmax,
  output logic probe_restarted,
  output logic [22:0] probe_threshold,

  // Scheduler view
  output logic [RAYS_PER_TILE-1:0] wait_read,
  output logic [RAYS_PER_TILE-1:0] wait_root,
  output logic [RAYS_PER_TILE-1:0] wait_fetch,
  output logic [RAYS_PER_TILE-1:0] wait_pop,
  output logic [RAYS_PER_TILE-1:0][25:0] next_address
);

  localparam int RAYS = RAYS_PER_TILE;

  // Ray states
  localparam logic [2:0] FREE = 3'd0;
  localparam logic [2:0] WAIT_READ = 3'd1;
  localparam logic [2:0] WAIT_ROOT = 3'd2;
  localparam logic [2:0] WAIT_FETCH = 3'd3;
  localparam logic [2:0] BUSY = 3'd4;
  localparam logic [2:0] WAIT_POP = 3'd5;
  localparam logic [2:0] DONE = 3'd6;

  logic [RAYS-1:0][2:0] state;
  logic [RAYS-1:0] fresh;
  logic [RAYS-1:0][30:0] cores;
  logic [RAYS-1:0][25:0] bottoms;
  logic [RAYS-1:0][25:0] ancestors;
  logic [RAYS-1:0] restarted;
  logic [RAYS-1:0][22:0] thresholds;
  logic [RAYS-1:0][25:0] nexts;
  logic [RAYS-1:0][22:0] tmax;
  logic [22:0] tmax_current;
  logic lower_q;
  logic [RAYS-1:0] lower_select_q;
  logic [22:0] lower_value_q;
  logic [2:0] write_state;
  logic read_fresh;

  // Read the t-max of an update's ray as it stands after this cycle: a
  // lowering of the cycle before is written only at the end of this one,
  // so it stands in for the stored value
  always_comb begin
    tmax_current = '0;
    for (int r = 0; r < RAYS; r++) begin
      if (tmax_ray == 5'(r)) begin
        tmax_current = (lower_q && lower_select_q[r]) ? lower_value_q : tmax[r];
      end
    end
  end

  // Lower the t-max a cycle later; a start of the same ray in the cycle of
  // the update comes after it, so it cancels the update
  always_ff @(posedge clk) begin
    if (rst) begin
      lower_q <= 1'b0;
    end else begin
      lower_q <= tmax_valid && tmax_value < tmax_current && !(start_valid && start_ray == tmax_ray);
    end
    for (int r = 0; r < RAYS; r++) begin
      lower_select_q[r] <= tmax_ray == 5'(r);
    end
    lower_value_q <= tmax_value;
  end

  always_comb begin
    if (write_wait) begin
      write_state = write_root ? WAIT_ROOT : WAIT_READ;
    end else if (write_defer) begin
      write_state = WAIT_POP;
    end else if (write_done) begin
      write_state = DONE;
    end else begin
      write_state = BUSY;
    end
  end

  for (genvar r = 0; r < RAYS; r++) begin : g_ray
    logic start_here;
    logic update_here;
    logic write_here;
    logic core_clk;
    logic bottom_clk;
    logic ancestor_clk;
    logic threshold_clk;
    logic next_clk;
    logic tmax_clk;
    logic [30:0] core_stored;
    logic [25:0] bottom_stored;
    logic [25:0] ancestor_stored;
    logic [22:0] threshold_stored;
    logic [25:0] next_stored;
    logic [22:0] tmax_stored;

    assign start_here = start_valid && start_ray == 5'(r);
    assign update_here = lower_q && lower_select_q[r];
    assign write_here = write_select[r];

    // Follow the ray's state
    always_ff @(posedge clk) begin
      if (rst) begin
        state[r] <= FREE;
      end else if (start_here) begin
        state[r] <= WAIT_ROOT;
      end else if (release_valid && release_ray == 5'(r)) begin
        state[r] <= FREE;
      end else if (write_here) begin
        state[r] <= write_state;
      end else if (miss_valid && miss_ray == 5'(r)) begin
        state[r] <= WAIT_FETCH;
      end else if (take[r] || pick[r]) begin
        state[r] <= BUSY;
      end
    end

    // A started ray reads as an empty trace, not restarted, until its
    // first decision
    always_ff @(posedge clk) begin
      if (start_here) begin
        fresh[r] <= 1'b1;
      end else if (write_here) begin
        fresh[r] <= 1'b0;
      end
    end

    // Decision fields, each group written only when a decision changes it
    rtu_clock_gate u_core_gate (
      .clk(clk),
      .enable(write_here),
      .scan_en(scan_en),
      .gated_clk(core_clk)
    );

    rtu_clock_gate u_bottom_gate (
      .clk(clk),
      .enable(write_here && write_bottom),
      .scan_en(scan_en),
      .gated_clk(bottom_clk)
    );

    rtu_clock_gate u_ancestor_gate (
      .clk(clk),
      .enable(write_here && write_ancestor),
      .scan_en(scan_en),
      .gated_clk(ancestor_clk)
    );

    rtu_clock_gate u_threshold_gate (
      .clk(clk),
      .enable(write_here && write_restart),
      .scan_en(scan_en),
      .gated_clk(threshold_clk)
    );

    rtu_clock_gate u_next_gate (
      .clk(clk),
      .enable(write_here && write_descend),
      .scan_en(scan_en),
      .gated_clk(next_clk)
    );

    always_ff @(posedge core_clk) begin
      core_stored <= write_core;
    end

    always_ff @(posedge bottom_clk) begin
      bottom_stored <= write_owner;
    end

    always_ff @(posedge ancestor_clk) begin
      ancestor_stored <= write_owner;
    end

    always_ff @(posedge threshold_clk) begin
      threshold_stored <= write_threshold;
    end

    always_ff @(posedge next_clk) begin
      next_stored <= write_next;
    end

    // The restarted flag is set by the first restart and cleared by a start
    always_ff @(posedge clk) begin
      if (start_here) begin
        restarted[r] <= 1'b0;
      end else if (write_here && write_restart) begin
        restarted[r] <= 1'b1;
      end
    end

    // t-max; a start in the same cycle as a delayed update comes after it
    rtu_clock_gate u_tmax_gate (
      .clk(clk),
      .enable(start_here || update_here),
      .scan_en(scan_en),
      .gated_clk(tmax_clk)
    );

    always_ff @(posedge tmax_clk) begin
      tmax_stored <= start_here ? start_tmax : lower_value_q;
    end

    assign cores[r] = core_stored;
    assign bottoms[r] = bottom_stored;
    assign ancestors[r] = ancestor_stored;
    assign thresholds[r] = threshold_stored;
    assign nexts[r] = next_stored;
    assign tmax[r] = tmax_stored;

    assign wait_read[r] = state[r] == WAIT_READ;
    assign wait_root[r] = state[r] == WAIT_ROOT;
    assign wait_fetch[r] = state[r] == WAIT_FETCH;
    assign wait_pop[r] = state[r] == WAIT_POP;
  end

  assign next_address = nexts;

  // Decision read
  always_comb begin
    core = '0;
    bottom = '0;
    ancestor = '0;
    read_fresh = 1'b0;
    for (int r = 0; r < RAYS; r++) begin
      core = core | (read_select[r] ? cores[r] : 31'd0);
      bottom = bottom | (read_select[r] ? bottoms[r] : 26'd0);
      ancestor = ancestor | (read_select[r] ? ancestors[r] : 26'd0);
      read_fresh = read_fresh | (read_select[r] && fresh[r]);
    end
    if (read_fresh) begin
      core = '0;
    end
  end

  // Beat 0 read
  always_comb begin
    probe_next = '0;
    probe_tmax = '0;
    probe_restarted = 1'b0;
    probe_threshold = '0;
    for (int r = 0; r < RAYS; r++) begin
      if (probe_ray == 5'(r)) begin
        probe_next = nexts[r];
        probe_tmax = tmax[r];
        probe_restarted = restarted[r];
        probe_threshold = thresholds[r];
      end
    end
  end

endmodule
