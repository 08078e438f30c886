// Waterline-RTU top level

module rtu
  import rtu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic axi_clk,
  input  logic axi_rst_n,

  // Ray stream
  input  logic ray_in_valid,
  output logic ray_in_ready,
  input  logic [255:0] ray_in_data,

  // Node fetch
  output logic node_req_valid,
  input  logic node_req_ready,
  output logic [31:0] node_req_addr,
  output logic [7:0] node_req_tag,
  input  logic node_rsp_valid,
  input  logic [127:0] node_rsp_data,
  input  logic [7:0] node_rsp_tag,
  output logic node_rsp_credit,

  // Leaf requests
  output logic leaf_valid,
  input  logic leaf_ready,
  output logic [63:0] leaf_data,

  // Ray done
  output logic done_valid,
  input  logic done_ready,
  output logic [31:0] done_id,
  output logic [7:0] done_slot,

  // t-max updates
  input  logic tmax_valid,
  input  logic [39:0] tmax_data,

  // Registers
  input  logic s_axi_awvalid,
  output logic s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic s_axi_wvalid,
  output logic s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0] s_axi_wstrb,
  output logic s_axi_bvalid,
  input  logic s_axi_bready,
  output logic [1:0] s_axi_bresp,
  input  logic s_axi_arvalid,
  output logic s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic s_axi_rvalid,
  input  logic s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0] s_axi_rresp,

  // Scan
  input  logic scan_en,
  input  logic scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int PAIRS = TILES / 2;

  // Resets
  logic core_rst_sync_n;
  logic axi_rst_sync_n;
  (* keep *) logic top_rst_stage_n;
  logic top_rst_n;

  // Frame
  logic [1:0] phase;

  // Tile ports
  logic [TILES-1:0][3:0] tile_scan_in;
  logic [TILES-1:0][3:0] tile_scan_out;
  logic [TILES-1:0] start_valid;
  logic [RAY_BITS-1:0] start_ray;
  logic [DIST_BITS-1:0] start_tmax;
  logic [TILES-1:0] tile_tmax_valid;
  logic [RAY_BITS-1:0] tile_tmax_ray;
  logic [DIST_BITS-1:0] tile_tmax_value;
  logic [TILES-1:0] release_valid;
  logic [RAY_BITS-1:0] release_ray;
  logic [TILES-1:0] free_valid;
  logic [TILES-1:0][RAY_BITS-1:0] free_ray;
  logic [TILES-1:0][BANKS-1:0] req_mask;
  logic [TILES-1:0] req_root;
  logic [TILES-1:0] req_fetch;
  logic [TILES-1:0] grant_valid;
  logic [TILES-1:0][1:0] grant_kind;
  logic [TILES-1:0][2:0] grant_bank;
  logic [TILES-1:0] req_valid;
  logic [TILES-1:0][RAY_BITS-1:0] req_ray;
  logic [TILES-1:0][NODE_ADDR_BITS-1:0] req_addr;
  logic [TILES-1:0] xbar_valid;
  logic [TILES-1:0] xbar_first;
  logic [TILES-1:0][1:0] xbar_kind;
  logic [TILES-1:0][RAY_BITS-1:0] xbar_ray;
  logic [TILES-1:0][BEAT_BITS-1:0] xbar_data;
  logic [TILES-1:0] rs_valid;
  logic [TILES-1:0] stk_en;
  logic [TILES-1:0] stk_we;
  logic [TILES-1:0][7:0] stk_addr;
  logic [TILES-1:0][STACK_WORD_BITS-1:0] stk_wdata;
  logic [TILES-1:0][STACK_WORD_BITS-1:0] stk_rdata;
  logic [TILES-1:0] out_valid;
  logic [TILES-1:0] out_ready;
  logic [TILES-1:0] out_done;
  logic [TILES-1:0][OUT_DATA_BITS-1:0] out_data;

  // Frame plan and answers
  logic [TILES-1:0] plan_read;
  logic [TILES-1:0] plan_root;
  logic plan_fetch;
  logic [2:0] plan_fetch_tile;
  logic [TILES-1:0] plan_fetch_select;
  logic plan_fetch_entry;
  logic [TILES-1:0] answer_valid;
  logic [TILES-1:0][RAY_BITS-1:0] answer_ray;
  logic [TILES-1:0][NODE_ADDR_BITS-1:0] answer_addr;

  // Fills
  logic [1:0] entry_free;
  logic pick_valid;
  logic pick_root;
  logic [2:0] pick_tile;
  logic [2:0] pick_bank;
  logic [5:0] pick_line;
  logic fill_valid;
  logic fill_root;
  logic [2:0] fill_tile;
  logic [RAY_BITS-1:0] fill_ray;
  logic [2:0] fill_bank;
  logic [5:0] fill_line;
  logic [BEAT_BITS-1:0] fill_write_data;
  logic [BEAT_BITS-1:0] fill_lane_data;
  logic load_start;
  logic load_done;

  // Node buffer
  logic [BANKS-1:0] node_enable;
  logic [BANKS-1:0] node_write;
  logic [BANKS-1:0][7:0] node_address;
  logic [BANKS-1:0][BEAT_BITS-1:0] node_read_data;
  logic [BANKS-1:0][BEAT_BITS-1:0] node_beat;
  logic [BANKS-1:0] bank_hit;

  // Ray state
  logic [PAIRS-1:0] lower_terms;
  logic [PAIRS-1:0][RAY_BITS-1:0] lower_ray;
  logic [PAIRS-1:0] upper_terms;
  logic [PAIRS-1:0][RAY_BITS-1:0] upper_ray;
  logic [PAIRS-1:0] ray_state_enable;
  logic [PAIRS-1:0] ray_state_write;
  logic [PAIRS-1:0][5:0] ray_state_address;
  logic [PAIRS-1:0][RAY_WORD_BITS-1:0] ray_state_read_data;
  logic [PAIRS-1:0] write_now;
  logic [PAIRS-1:0] lookup_now;
  logic [PAIRS-1:0][31:0] lookup_id;
  logic write_valid;
  logic [2:0] write_tile;
  logic [RAY_BITS-1:0] write_ray;
  logic [178:0] write_word;
  logic lookup_valid;
  logic [2:0] lookup_tile;
  logic [RAY_BITS-1:0] lookup_ray;

  // Control and status
  logic enable;
  logic [NODE_ADDR_BITS-1:0] root_address;
  logic root_dirty;
  logic root_loaded;
  logic rays_active;
  logic [8:0] rays_in_flight;
  logic rays_in_event;
  logic rays_done_event;
  logic [3:0] nodes_event;
  logic leaves_event;
  logic fetches_event;
  logic unused_ray_state;

  // Synchronise both edges of each reset
  rtu_reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_in_n(rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(core_rst_sync_n)
  );

  rtu_reset_sync u_axi_reset_sync (
    .clk(axi_clk),
    .rst_in_n(axi_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(axi_rst_sync_n)
  );

  // Give the top two reset registers, as each tile has, so all leave reset together
  (* keep *) always_ff @(posedge clk) begin
    top_rst_stage_n <= core_rst_sync_n;
  end

  always_ff @(posedge clk) begin
    top_rst_n <= top_rst_stage_n;
  end

  // Count the four cycles of a frame
  always_ff @(posedge clk) begin
    if (!top_rst_n) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // Tiles and their stack banks
  for (genvar t = 0; t < TILES; t++) begin : g_tile
    // Keep one reset register for each tile, placed beside it
    (* keep *) logic tile_rst_n;

    (* keep *) always_ff @(posedge clk) begin
      tile_rst_n <= core_rst_sync_n;
    end

    rtu_tile u_tile (
      .clk(clk),
      .rst_n(tile_rst_n),
      .scan_en(scan_en),
      .scan_in(tile_scan_in[t]),
      .scan_out(tile_scan_out[t]),
      .start_valid(start_valid[t]),
      .start_ray(start_ray),
      .start_tmax(start_tmax),
      .tmax_valid(tile_tmax_valid[t]),
      .tmax_ray(tile_tmax_ray),
      .tmax_value(tile_tmax_value),
      .release_valid(release_valid[t]),
      .release_ray(release_ray),
      .free_valid(free_valid[t]),
      .free_ray(free_ray[t]),
      .req_mask(req_mask[t]),
      .req_root(req_root[t]),
      .req_fetch(req_fetch[t]),
      .grant_valid(grant_valid[t]),
      .grant_kind(grant_kind[t]),
      .grant_bank(grant_bank[t]),
      .req_valid(req_valid[t]),
      .req_ray(req_ray[t]),
      .req_addr(req_addr[t]),
      .xbar_valid(xbar_valid[t]),
      .xbar_first(xbar_first[t]),
      .xbar_kind(xbar_kind[t]),
      .xbar_ray(xbar_ray[t]),
      .xbar_data(xbar_data[t]),
      .rs_valid(rs_valid[t]),
      .rs_data(ray_state_read_data[t % PAIRS][RAY_TERMS_BITS-1:0]),
      .stk_en(stk_en[t]),
      .stk_we(stk_we[t]),
      .stk_addr(stk_addr[t]),
      .stk_wdata(stk_wdata[t]),
      .stk_rdata(stk_rdata[t]),
      .out_valid(out_valid[t]),
      .out_ready(out_ready[t]),
      .out_done(out_done[t]),
      .out_data(out_data[t])
    );

    rtu_sram_256x64 u_stack_bank (
      .clk(clk),
      .enable(stk_en[t]),
      .write(stk_we[t]),
      .address(stk_addr[t]),
      .write_data(stk_wdata[t]),
      .read_data(stk_rdata[t])
    );
  end

  // Scan chain k runs through two chains of tile k mod 8
  for (genvar k = 0; k < 2 * TILES; k++) begin : g_scan
    localparam int TILE = k % TILES;
    localparam int CHAIN = 2 * (k / TILES);

    assign tile_scan_in[TILE][CHAIN] = scan_in[k];
    assign tile_scan_in[TILE][CHAIN + 1] = tile_scan_out[TILE][CHAIN];
    assign scan_out[k] = tile_scan_out[TILE][CHAIN + 1];
  end

  // Matcher
  rtu_matcher u_matcher (
    .clk(clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .phase(phase),
    .req_mask(req_mask),
    .req_root(req_root),
    .req_fetch(req_fetch),
    .req_valid(req_valid),
    .req_ray(req_ray),
    .req_addr(req_addr),
    .fill_valid(pick_valid),
    .fill_root(pick_root),
    .fill_tile(pick_tile),
    .fill_bank(pick_bank),
    .entry_free(entry_free),
    .grant_valid(grant_valid),
    .grant_kind(grant_kind),
    .grant_bank(grant_bank),
    .plan_read(plan_read),
    .plan_root(plan_root),
    .plan_fetch(plan_fetch),
    .plan_fetch_tile(plan_fetch_tile),
    .plan_fetch_select(plan_fetch_select),
    .plan_fetch_entry(plan_fetch_entry),
    .answer_valid(answer_valid),
    .answer_ray(answer_ray),
    .answer_addr(answer_addr)
  );

  // Node buffer
  rtu_node_buffer u_node_buffer (
    .clk(clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .phase(phase),
    .plan_read(plan_read),
    .plan_bank(grant_bank),
    .answer_valid(answer_valid),
    .answer_addr(answer_addr),
    .fill_valid(fill_valid),
    .fill_root(fill_root),
    .fill_bank(fill_bank),
    .fill_line(fill_line),
    .pick_valid(pick_valid),
    .pick_root(pick_root),
    .pick_bank(pick_bank),
    .pick_line(pick_line),
    .bank_enable(node_enable),
    .bank_write(node_write),
    .bank_address(node_address),
    .bank_hit(bank_hit)
  );

  for (genvar b = 0; b < BANKS; b++) begin : g_node_bank
    rtu_sram_256x128 u_node_bank (
      .clk(clk),
      .enable(node_enable[b]),
      .write(node_write[b]),
      .address(node_address[b]),
      .write_data(fill_write_data),
      .read_data(node_read_data[b])
    );

    rtu_node_read u_read (
      .clk(clk),
      .scan_en(scan_en),
      .bank_enable(node_enable[b]),
      .bank_write(node_write[b]),
      .bank_data(node_read_data[b]),
      .read_data(node_beat[b])
    );
  end

  // Fetches and fills
  rtu_fill u_fill (
    .clk(clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .phase(phase),
    .node_req_valid(node_req_valid),
    .node_req_ready(node_req_ready),
    .node_req_addr(node_req_addr),
    .node_req_tag(node_req_tag),
    .node_rsp_valid(node_rsp_valid),
    .node_rsp_data(node_rsp_data),
    .node_rsp_tag(node_rsp_tag),
    .node_rsp_credit(node_rsp_credit),
    .plan_fetch(plan_fetch),
    .plan_fetch_tile(plan_fetch_tile),
    .plan_fetch_select(plan_fetch_select),
    .plan_fetch_entry(plan_fetch_entry),
    .answer_valid(answer_valid),
    .answer_ray(answer_ray),
    .answer_addr(answer_addr),
    .entry_free(entry_free),
    .load_start(load_start),
    .root_address(root_address),
    .load_done(load_done),
    .pick_valid(pick_valid),
    .pick_root(pick_root),
    .pick_tile(pick_tile),
    .pick_bank(pick_bank),
    .pick_line(pick_line),
    .plan_valid(fill_valid),
    .plan_root(fill_root),
    .plan_tile(fill_tile),
    .plan_ray(fill_ray),
    .plan_bank(fill_bank),
    .plan_line(fill_line),
    .write_data(fill_write_data),
    .lane_data(fill_lane_data),
    .fetch_accepted(fetches_event)
  );

  rtu_root_loader u_root_loader (
    .clk(clk),
    .rst_n(top_rst_n),
    .phase(phase),
    .enable(enable),
    .root_dirty(root_dirty),
    .axi_rst_n(axi_rst_sync_n),
    .rays_active(rays_active),
    .entry_free(entry_free),
    .load_done(load_done),
    .load_start(load_start),
    .root_loaded(root_loaded)
  );

  // Crossbar and lanes
  rtu_xbar u_xbar (
    .clk(clk),
    .rst_n(top_rst_n),
    .phase(phase),
    .plan_read(plan_read),
    .plan_root(plan_root),
    .plan_bank(grant_bank),
    .answer_valid(answer_valid),
    .answer_ray(answer_ray),
    .answer_addr(answer_addr),
    .fill_valid(fill_valid),
    .fill_root(fill_root),
    .fill_tile(fill_tile),
    .fill_ray(fill_ray),
    .bank_hit(bank_hit),
    .bank_data(node_beat),
    .fill_data(fill_lane_data),
    .xbar_valid(xbar_valid),
    .xbar_first(xbar_first),
    .xbar_kind(xbar_kind),
    .xbar_ray(xbar_ray),
    .xbar_data(xbar_data),
    .rs_valid(rs_valid),
    .lower_terms(lower_terms),
    .lower_ray(lower_ray),
    .upper_terms(upper_terms),
    .upper_ray(upper_ray),
    .nodes_event(nodes_event)
  );

  // Ray-state banks, one for tiles p and p + 4
  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    rtu_ray_state #(.PAIR(p)) u_ray_state (
      .clk(clk),
      .rst_n(top_rst_n),
      .phase(phase),
      .lower_read(lower_terms[p]),
      .lower_ray(lower_ray[p]),
      .upper_read(upper_terms[p]),
      .upper_ray(upper_ray[p]),
      .write_valid(write_valid),
      .write_tile(write_tile),
      .write_ray(write_ray),
      .write_now(write_now[p]),
      .lookup_valid(lookup_valid),
      .lookup_tile(lookup_tile),
      .lookup_ray(lookup_ray),
      .lookup_now(lookup_now[p]),
      .bank_enable(ray_state_enable[p]),
      .bank_write(ray_state_write[p]),
      .bank_address(ray_state_address[p])
    );

    rtu_sram_64x256 u_ray_state_bank (
      .clk(clk),
      .enable(ray_state_enable[p]),
      .write(ray_state_write[p]),
      .address(ray_state_address[p]),
      .write_data({77'd0, write_word}),
      .read_data(ray_state_read_data[p])
    );

    assign lookup_id[p] = ray_state_read_data[p][178:147];
  end

  assign unused_ray_state = ^{ray_state_read_data[0][255:179], ray_state_read_data[1][255:179], ray_state_read_data[2][255:179], ray_state_read_data[3][255:179]};

  // Intake
  rtu_intake u_intake (
    .clk(clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .intake_open(enable && root_loaded),
    .ray_in_valid(ray_in_valid),
    .ray_in_ready(ray_in_ready),
    .ray_in_data(ray_in_data),
    .free_valid(free_valid),
    .free_ray(free_ray),
    .write_valid(write_valid),
    .write_tile(write_tile),
    .write_ray(write_ray),
    .write_word(write_word),
    .write_done(|write_now),
    .start_valid(start_valid),
    .start_ray(start_ray),
    .start_tmax(start_tmax),
    .rays_in_flight(rays_in_flight),
    .rays_active(rays_active),
    .ray_accepted(rays_in_event)
  );

  // Merge
  rtu_merge u_merge (
    .clk(clk),
    .rst_n(top_rst_n),
    .out_valid(out_valid),
    .out_done(out_done),
    .out_data(out_data),
    .out_ready(out_ready),
    .leaf_valid(leaf_valid),
    .leaf_ready(leaf_ready),
    .leaf_data(leaf_data),
    .done_valid(done_valid),
    .done_ready(done_ready),
    .done_id(done_id),
    .done_slot(done_slot),
    .tmax_valid(tmax_valid),
    .tmax_data(tmax_data),
    .lookup_valid(lookup_valid),
    .lookup_tile(lookup_tile),
    .lookup_ray(lookup_ray),
    .lookup_now(lookup_now),
    .lookup_id(lookup_id),
    .tile_tmax_valid(tile_tmax_valid),
    .tile_tmax_ray(tile_tmax_ray),
    .tile_tmax_value(tile_tmax_value),
    .release_valid(release_valid),
    .release_ray(release_ray),
    .leaves_event(leaves_event),
    .rays_done_event(rays_done_event)
  );

  // Registers
  rtu_regs u_regs (
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_sync_n),
    .clk(clk),
    .rst_n(top_rst_n),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .enable(enable),
    .root_address(root_address),
    .root_dirty(root_dirty),
    .busy(rays_in_flight != 9'd0),
    .root_loaded(root_loaded),
    .rays_in_flight(rays_in_flight),
    .rays_in_event(rays_in_event),
    .rays_done_event(rays_done_event),
    .nodes_event(nodes_event),
    .leaves_event(leaves_event),
    .fetches_event(fetches_event)
  );

endmodule
