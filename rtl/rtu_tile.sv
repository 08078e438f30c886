// Waterline-RTU hardened tile

module rtu_tile
  import rtu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // Scan
  input  logic scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0] scan_out,

  // Start, update and release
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

  // Requests and grants
  output logic [BANKS-1:0] req_mask,
  output logic req_root,
  output logic req_fetch,
  input  logic grant_valid,
  input  logic [1:0] grant_kind,
  input  logic [2:0] grant_bank,
  output logic req_valid,
  output logic [RAY_BITS-1:0] req_ray,
  output logic [NODE_ADDR_BITS-1:0] req_addr,

  // Node lane and ray terms
  input  logic xbar_valid,
  input  logic xbar_first,
  input  logic [1:0] xbar_kind,
  input  logic [RAY_BITS-1:0] xbar_ray,
  input  logic [BEAT_BITS-1:0] xbar_data,
  input  logic rs_valid,
  input  logic [RAY_TERMS_BITS-1:0] rs_data,

  // Stack bank
  output logic stk_en,
  output logic stk_we,
  output logic [7:0] stk_addr,
  output logic [STACK_WORD_BITS-1:0] stk_wdata,
  input  logic [STACK_WORD_BITS-1:0] stk_rdata,

  // Leaf and done records
  output logic out_valid,
  input  logic out_ready,
  output logic out_done,
  output logic [OUT_DATA_BITS-1:0] out_data
);

  // Out queue of 16 records
  localparam int QUEUE_POINTER_BITS = 4;

  // Input registers
  logic rst_n_q;
  logic start_valid_q;
  logic [4:0] start_ray_q;
  logic [22:0] start_tmax_q;
  logic tmax_valid_q;
  logic [4:0] tmax_ray_q;
  logic [22:0] tmax_value_q;
  logic release_valid_q;
  logic [4:0] release_ray_q;
  logic grant_valid_q;
  logic [1:0] grant_kind_q;
  logic [2:0] grant_bank_q;
  logic xbar_valid_q;
  logic xbar_first_q;
  logic [1:0] xbar_kind_q;
  logic [4:0] xbar_ray_q;
  logic [127:0] xbar_data_q;
  logic rs_valid_q;
  logic [146:0] rs_data_q;
  logic [63:0] stk_rdata_q;
  logic out_ready_q;

  logic rst;

  // Lane
  logic [1:0] beat_next;
  logic [1:0] beat_index;
  logic lane_node;
  logic lane_root_test;
  logic lane_load;
  logic lane_miss;
  logic [95:0] decoded;
  logic [95:0] root_beat;
  logic [25:0] root_address;
  logic mismatch;
  logic miss_valid;
  logic lane_miss_q;
  logic lane_node_q;

  logic beat_valid_q;
  logic [1:0] beat_index_q;
  logic [95:0] beat_data_q;
  logic node_ok;
  logic [25:0] node_next_q;
  logic [4:0] node_ray_q;
  logic [25:0] node_address_q;
  logic [22:0] node_tmax_q;
  logic node_restarted_q;
  logic [22:0] node_threshold_q;

  // Tracker
  logic [25:0] probe_next;
  logic [22:0] probe_tmax;
  logic probe_restarted;
  logic [22:0] probe_threshold;
  logic [RAYS_PER_TILE-1:0] wait_read;
  logic [RAYS_PER_TILE-1:0] wait_root;
  logic [RAYS_PER_TILE-1:0] wait_fetch;
  logic [RAYS_PER_TILE-1:0] wait_pop;
  logic [RAYS_PER_TILE-1:0][25:0] next_address;
  logic [RAYS_PER_TILE-1:0] read_select;
  logic [30:0] core;
  logic [25:0] bottom;
  logic [25:0] ancestor;
  logic [RAYS_PER_TILE-1:0] write_select;
  logic write_wait;
  logic write_root;
  logic write_defer;
  logic write_done;
  logic [30:0] write_core;
  logic write_bottom;
  logic write_ancestor;
  logic write_restart;
  logic write_descend;
  logic [25:0] write_owner;
  logic [22:0] write_threshold;
  logic [25:0] write_next;

  // Scheduler
  logic [RAYS_PER_TILE-1:0] take;
  logic pop_allowed;
  logic pop_any;
  logic pop_valid;
  logic [RAYS_PER_TILE-1:0] pop_pick;
  logic [4:0] pop_ray;
  logic room;

  // Box tester results
  logic result_valid;
  logic [4:0] result_ray;
  logic [25:0] result_address;
  logic [25:0] result_base;
  logic [3:0] result_hit;
  logic [3:0][1:0] result_index;
  logic [3:0] result_internal;
  logic [3:0][22:0] result_entry;
  logic decision_in_3;
  logic decision_in_5;

  // Records
  logic record_valid;
  logic [43:0] record;
  logic dequeue;

  // Register every input port
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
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
    stk_rdata_q <= stk_rdata;
    out_ready_q <= out_ready;
  end

  assign rst = !rst_n_q;

  // Chains are stitched by the flow
  assign scan_out = 4'd0;

  // Count the beats of a burst
  assign beat_index = xbar_first_q ? 2'd0 : beat_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_next <= 2'd0;
    end else if (xbar_valid_q) begin
      beat_next <= beat_index + 2'd1;
    end
  end

  assign lane_node = xbar_valid_q && xbar_kind_q == XBAR_NODE;
  assign lane_root_test = xbar_valid_q && xbar_kind_q == XBAR_ROOT_TEST;
  assign lane_load = xbar_valid_q && xbar_kind_q == XBAR_ROOT_LOAD;
  assign lane_miss = xbar_valid_q && xbar_kind_q == XBAR_MISS;

  // Decode a node beat: beat 0 to base and child types, beat 1 to FP24
  // origins and exponents, beats 2 and 3 to the two children's offsets
  always_comb begin
    decoded = {xbar_data_q[111:64], xbar_data_q[47:0]};
    if (beat_index == 2'd0) begin
      decoded = '0;
      decoded[25:0] = xbar_data_q[31:6];
      for (int c = 0; c < 4; c++) begin
        decoded[26 + c] = xbar_data_q[32 + 8 * c +: 8] == CHILD_NODE;
        decoded[30 + c] = xbar_data_q[32 + 8 * c +: 8] == CHILD_LEAF;
      end
    end else if (beat_index == 2'd1) begin
      decoded[95:72] = xbar_data_q[119:96];
      for (int a = 0; a < 3; a++) begin
        if (xbar_data_q[32 * a + 23 +: 8] == 8'd0) begin
          decoded[24 * a +: 24] = 24'd0;
        end else if (xbar_data_q[32 * a + 23 +: 8] == 8'd255) begin
          decoded[24 * a +: 24] = {xbar_data_q[32 * a + 31], 8'd254, 15'h7fff};
        end else begin
          decoded[24 * a +: 24] = xbar_data_q[32 * a + 8 +: 24];
        end
      end
    end
  end

  rtu_root_copy u_root_copy (
    .clk(clk),
    .scan_en(scan_en),
    .load_valid(lane_load),
    .load_index(beat_index),
    .load_data(decoded),
    .load_address(xbar_data_q[95:70]),
    .read_index(beat_index),
    .read_data(root_beat),
    .address(root_address)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid_q <= 1'b0;
      lane_miss_q <= 1'b0;
    end else begin
      beat_valid_q <= lane_node || lane_root_test;
      lane_miss_q <= lane_miss;
    end
    lane_node_q <= lane_node;
    beat_index_q <= beat_index;
    beat_data_q <= lane_root_test ? root_beat : decoded;
    node_ray_q <= xbar_ray_q;
    node_address_q <= lane_root_test ? root_address : xbar_data_q[95:70];
    node_next_q <= probe_next;
    node_tmax_q <= probe_tmax;
    node_restarted_q <= probe_restarted;
    node_threshold_q <= probe_threshold;
  end

  // A node burst whose own address is not the ray's is ignored, and the
  // ray waits to fetch
  assign mismatch = beat_valid_q && lane_node_q && beat_index_q == 2'd0 && node_address_q != node_next_q;
  assign node_ok = !mismatch;
  assign miss_valid = lane_miss_q || mismatch;

  rtu_tracker u_tracker (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .start_valid(start_valid_q),
    .start_ray(start_ray_q),
    .start_tmax(start_tmax_q),
    .tmax_valid(tmax_valid_q),
    .tmax_ray(tmax_ray_q),
    .tmax_value(tmax_value_q),
    .release_valid(release_valid_q),
    .release_ray(release_ray_q),
    .take(take),
    .pick(pop_pick),
    .miss_valid(miss_valid),
    .miss_ray(node_ray_q),
    .write_select(write_select),
    .write_wait(write_wait),
    .write_root(write_root),
    .write_defer(write_defer),
    .write_done(write_done),
    .write_core(write_core),
    .write_bottom(write_bottom),
    .write_ancestor(write_ancestor),
    .write_restart(write_restart),
    .write_descend(write_descend),
    .write_owner(write_owner),
    .write_threshold(write_threshold),
    .write_next(write_next),
    .read_select(read_select),
    .core(core),
    .bottom(bottom),
    .ancestor(ancestor),
    .probe_ray(xbar_ray_q),
    .probe_next(probe_next),
    .probe_tmax(probe_tmax),
    .probe_restarted(probe_restarted),
    .probe_threshold(probe_threshold),
    .wait_read(wait_read),
    .wait_root(wait_root),
    .wait_fetch(wait_fetch),
    .wait_pop(wait_pop),
    .next_address(next_address)
  );

  // Free a released ray in the next cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      free_valid <= 1'b0;
    end else begin
      free_valid <= release_valid_q;
    end
    free_ray <= release_ray_q;
  end

  rtu_scheduler u_scheduler (
    .clk(clk),
    .rst(rst),
    .wait_read(wait_read),
    .wait_root(wait_root),
    .wait_fetch(wait_fetch),
    .wait_pop(wait_pop),
    .next_address(next_address),
    .root_address(root_address),
    .grant_valid(grant_valid_q),
    .grant_kind(grant_kind_q),
    .grant_bank(grant_bank_q),
    .room(room),
    .req_mask(req_mask),
    .req_root(req_root),
    .req_fetch(req_fetch),
    .req_valid(req_valid),
    .req_ray(req_ray),
    .req_addr(req_addr),
    .take(take),
    .pop_allowed(pop_allowed),
    .pop_any(pop_any),
    .pop_valid(pop_valid),
    .pop_pick(pop_pick),
    .pop_ray(pop_ray)
  );

  rtu_box_tester u_box_tester (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .beat_valid(beat_valid_q),
    .beat_index(beat_index_q),
    .beat_data(beat_data_q),
    .node_ok(node_ok),
    .node_ray(node_ray_q),
    .node_address(node_address_q),
    .node_tmax(node_tmax_q),
    .node_restarted(node_restarted_q),
    .node_threshold(node_threshold_q),
    .rs_valid(rs_valid_q),
    .rs_data(rs_data_q),
    .result_valid(result_valid),
    .result_ray(result_ray),
    .result_address(result_address),
    .result_base(result_base),
    .result_hit(result_hit),
    .result_index(result_index),
    .result_internal(result_internal),
    .result_entry(result_entry),
    .decision_in_3(decision_in_3),
    .decision_in_5(decision_in_5)
  );

  rtu_descent #(
    .QUEUE_ENTRIES(1 << QUEUE_POINTER_BITS)
  ) u_descent (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .result_valid(result_valid),
    .result_ray(result_ray),
    .result_address(result_address),
    .result_base(result_base),
    .result_hit(result_hit),
    .result_index(result_index),
    .result_internal(result_internal),
    .result_entry(result_entry),
    .decision_in_3(decision_in_3),
    .decision_in_5(decision_in_5),
    .root_address(root_address),
    .pop_allowed(pop_allowed),
    .pop_any(pop_any),
    .pop_valid(pop_valid),
    .pop_pick(pop_pick),
    .pop_ray(pop_ray),
    .read_select(read_select),
    .core(core),
    .bottom(bottom),
    .ancestor(ancestor),
    .write_select(write_select),
    .write_wait(write_wait),
    .write_root(write_root),
    .write_defer(write_defer),
    .write_done(write_done),
    .write_core(write_core),
    .write_bottom(write_bottom),
    .write_ancestor(write_ancestor),
    .write_restart(write_restart),
    .write_descend(write_descend),
    .write_owner(write_owner),
    .write_threshold(write_threshold),
    .write_next(write_next),
    .stk_en(stk_en),
    .stk_we(stk_we),
    .stk_addr(stk_addr),
    .stk_wdata(stk_wdata),
    .stk_rdata(stk_rdata_q),
    .record_valid(record_valid),
    .record(record),
    .grant_valid(grant_valid_q),
    .miss_valid(miss_valid),
    .dequeue(dequeue),
    .room(room)
  );

  rtu_out_queue #(
    .POINTER_BITS(QUEUE_POINTER_BITS)
  ) u_out_queue (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .record_valid(record_valid),
    .record(record),
    .dequeue(dequeue),
    .out_valid(out_valid),
    .out_done(out_done),
    .out_data(out_data),
    .out_ready(out_ready_q)
  );

endmodule
