// Top-level smoke test with behavioural tiles

`timescale 1ns / 1ps

module top_smoke_tb;

  import rtu_pkg::*;

  localparam int RAYS = 48;
  localparam int SECOND_RAYS = 8;
  localparam int THROUGHPUT_RAYS = 768;
  localparam int WINDOW = 512;
  localparam logic [31:0] ROOT_A = 32'h0000_1000;
  localparam logic [31:0] ROOT_B = 32'h0000_3000;

  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;

  logic ray_in_valid;
  logic ray_in_ready;
  logic [255:0] ray_in_data;
  logic node_req_valid;
  logic node_req_ready;
  logic [31:0] node_req_addr;
  logic [7:0] node_req_tag;
  logic node_rsp_valid;
  logic [127:0] node_rsp_data;
  logic [7:0] node_rsp_tag;
  logic node_rsp_credit;
  logic leaf_valid;
  logic leaf_ready;
  logic [63:0] leaf_data;
  logic done_valid;
  logic done_ready;
  logic [31:0] done_id;
  logic [7:0] done_slot;
  logic tmax_valid;
  logic [39:0] tmax_data;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic [15:0] scan_out;

  rtu dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .ray_in_valid(ray_in_valid),
    .ray_in_ready(ray_in_ready),
    .ray_in_data(ray_in_data),
    .node_req_valid(node_req_valid),
    .node_req_ready(node_req_ready),
    .node_req_addr(node_req_addr),
    .node_req_tag(node_req_tag),
    .node_rsp_valid(node_rsp_valid),
    .node_rsp_data(node_rsp_data),
    .node_rsp_tag(node_rsp_tag),
    .node_rsp_credit(node_rsp_credit),
    .leaf_valid(leaf_valid),
    .leaf_ready(leaf_ready),
    .leaf_data(leaf_data),
    .done_valid(done_valid),
    .done_ready(done_ready),
    .done_id(done_id),
    .done_slot(done_slot),
    .tmax_valid(tmax_valid),
    .tmax_data(tmax_data),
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
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // Clocks with rising edges aligned, 1 ns and 2 ns
  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #0.5;
      clk = 1'b1;
      axi_clk = 1'b1;
      #0.5;
      clk = 1'b0;
      #0.5;
      clk = 1'b1;
      axi_clk = 1'b0;
      #0.5;
      clk = 1'b0;
    end
  end

  int cycle;
  int errors;
  int visits;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $error("%s", message);
    end
  endtask

  // Reference conversion: 0 round toward zero, 1 inverse direction, 2 t-max
  function automatic logic [23:0] to_fp24(input logic [31:0] value, input int mode);
    logic [23:0] magnitude;
    if (mode == 2 && value[31]) begin
      return 24'd0;
    end
    if (value[30:23] == 8'd0) begin
      return 24'd0;
    end
    if (value[30:23] == 8'hFF) begin
      return (mode == 1) ? 24'h3F8000 : {value[31], 23'h7F7FFF};
    end
    if (mode != 2) begin
      return {value[31], value[30:8]};
    end
    magnitude = {1'b0, value[30:8]};
    if (value[7:0] != 8'd0) begin
      magnitude = magnitude + 24'd1;
    end
    if (magnitude[22:15] == 8'hFF) begin
      magnitude = 24'h7F7FFF;
    end
    return magnitude;
  endfunction

  // L1 image
  logic [127:0] memory [int];

  task automatic put_node(input logic [31:0] address, input logic [31:0] child_base, input logic [31:0] salt);
    memory[int'(address >> 4)] = {32'd0, address, 8'd2, 8'd2, 8'd1, 8'd1, child_base};
    memory[int'(address >> 4) + 1] = {8'd0, 24'h010203, salt, salt ^ 32'h1111_1111, salt ^ 32'h2222_2222};
    memory[int'(address >> 4) + 2] = {16'd0, 48'h0A0B0C0D0E0F, 16'd0, 48'h101112131415};
    memory[int'(address >> 4) + 3] = {16'd0, 48'h202122232425, 16'd0, 48'h303132333435};
  endtask

  function automatic logic [31:0] child_of(input logic [31:0] node);
    return 32'h0004_0000 + ((node & 32'h0000_FFC0) << 4);
  endfunction

  // L1: accepts fetches, answers with beats while it holds credits
  typedef struct {
    logic [31:0] address;
    logic [7:0] tag;
    int beat;
    int ready_at;
  } fetch_t;

  fetch_t fetches [$];
  int credits;
  int fetch_count;
  int credit_grants;
  logic [31:0] fetched [$];

  // Signals are sampled and driven at the falling edge, between the DUT's edges
  always @(negedge clk) begin
    if (!rst_n) begin
      fetches.delete();
      credits = 0;
      node_rsp_valid = 1'b0;
      node_req_ready = 1'b0;
    end else begin
      int ready_list [$];
      ready_list.delete();
      if (node_rsp_credit) begin
        credits++;
        credit_grants++;
        check(credits <= 8, "more than 8 credits");
      end
      node_req_ready = ($urandom % 4) != 0;
      if (node_req_valid && node_req_ready) begin
        fetch_t fetch;
        fetch.address = node_req_addr;
        fetch.tag = node_req_tag;
        fetch.beat = 0;
        fetch.ready_at = cycle + 4 + ($urandom % 16);
        check(node_req_addr[5:0] == 6'd0, "unaligned fetch");
        foreach (fetches[i]) begin
          check(fetches[i].tag != node_req_tag, "two fetches with one tag");
        end
        fetches.push_back(fetch);
        check(fetches.size() <= 2, "more than two fetches outstanding");
        fetch_count++;
        fetched.push_back(node_req_addr);
        if ($test$plusargs("trace")) $display("%0t fetch %h tag %h", $time, node_req_addr, node_req_tag);
      end
      node_rsp_valid = 1'b0;
      foreach (fetches[i]) begin
        if (fetches[i].ready_at <= cycle) begin
          ready_list.push_back(i);
        end
      end
      if (credits > 0 && ready_list.size() > 0) begin
        int pick;
        pick = ready_list[$urandom % ready_list.size()];
        check(memory.exists(int'(fetches[pick].address >> 4)), $sformatf("fetch of unknown node %h", fetches[pick].address));
        node_rsp_valid = 1'b1;
        node_rsp_tag = fetches[pick].tag;
        node_rsp_data = memory[int'(fetches[pick].address >> 4) + fetches[pick].beat];
        credits--;
        fetches[pick].beat++;
        if (fetches[pick].beat == 4) begin
          fetches.delete(pick);
        end
      end
    end
  end

  // Triangle unit: takes leaves and done records, sends t-max updates
  logic [63:0] slot_leaves [256][$];
  logic [31:0] slot_update [256];
  int leaves_seen;
  int done_count;
  bit ray_finished [int];
  int tmax_checks [$];
  int tmax_check_at [$];
  logic [31:0] ray_tmax_fp32 [int];
  logic [31:0] expect_leaf_base [int];
  int same_cycle_updates;
  logic update_next;
  logic [39:0] update_next_data;
  int slot_of_ray [int];

  always @(negedge clk) begin
    if (!rst_n) begin
      leaf_ready = 1'b0;
      done_ready = 1'b0;
      tmax_valid = 1'b0;
      update_next = 1'b0;
      for (int s = 0; s < 256; s++) begin
        slot_leaves[s].delete();
        slot_update[s] = 32'h7F80_0000;
      end
    end else begin
      tmax_valid = update_next;
      tmax_data = update_next_data;
      update_next = 1'b0;
      leaf_ready = ($urandom % 3) != 0;
      done_ready = ($urandom % 3) != 0;

      // Send an update in the very cycle of some done transfers
      if (done_valid && !tmax_valid && ($urandom % 3) == 0) begin
        logic [31:0] update;
        update = 32'h3E80_0000 + ($urandom % 32'h0080_0000);
        done_ready = 1'b1;
        tmax_valid = 1'b1;
        tmax_data = {update, done_slot};
        same_cycle_updates++;
      end
      if (tmax_valid && tmax_data[39:8] < slot_update[tmax_data[7:0]]) begin
        slot_update[tmax_data[7:0]] = tmax_data[39:8];
      end

      if (leaf_valid && leaf_ready) begin
        check(leaf_data[63:45] == '0, "leaf request with upper bits set");
        slot_leaves[leaf_data[7:0]].push_back(leaf_data);
        leaves_seen++;
        if (($urandom % 2) == 0) begin
          update_next = 1'b1;
          update_next_data = {32'h3F00_0000 + ($urandom % 32'h0080_0000), leaf_data[7:0]};
        end
      end
      if (done_valid && done_ready) begin
        int ray;
        logic [7:0] slot;
        slot = done_slot;
        ray = int'(done_id[15:0]);
        check(done_id[31:16] == 16'hC0DE, $sformatf("done ID %h", done_id));
        check(!ray_finished.exists(ray), $sformatf("ray %0d done twice", ray));
        ray_finished[ray] = 1'b1;
        check(slot_leaves[slot].size() == 1, $sformatf("ray %0d done after %0d leaves", ray, slot_leaves[slot].size()));
        if (slot_leaves[slot].size() == 1) begin
          logic [63:0] leaf;
          leaf = slot_leaves[slot][0];
          check(leaf[33:8] == expect_leaf_base[ray][31:6], $sformatf("ray %0d leaf base %h, expected %h", ray, {leaf[33:8], 6'd0}, expect_leaf_base[ray]));
          check(leaf[36:34] == 3'd1 && leaf[44:37] == 8'd0, $sformatf("ray %0d leaf fields", ray));
        end
        slot_leaves[slot].delete();
        done_count++;
        slot_of_ray[ray] = int'(slot);
        tmax_checks.push_back(ray);
        tmax_check_at.push_back(cycle + 6);
        ray_tmax_fp32[ray] = slot_update[slot];
        slot_update[slot] = 32'h7F80_0000;
      end
    end
  end

  // Ray records and their expected terms
  logic [255:0] rays [int];

  function automatic logic [255:0] make_ray(input int index);
    logic [31:0] origin_x;
    logic [31:0] origin_y;
    logic [31:0] origin_z;
    logic [31:0] inverse_x;
    logic [31:0] inverse_y;
    logic [31:0] inverse_z;
    logic [31:0] tmax;
    int k;
    k = index % 8;
    origin_x = (k == 0) ? 32'h0000_0000 : {1'b0, 8'(126 + $clog2(k + 1)), 23'(k << (24 - $clog2(k + 1)))};
    origin_y = (index % 11 == 3) ? 32'hFF80_0000 : (index % 13 == 5) ? 32'h0000_0123 : 32'hC123_4567 ^ 32'(index * 977);
    origin_z = 32'h4100_0000 + 32'(index * 12345);
    inverse_x = (index % 5 == 0) ? 32'h7F80_0000 : 32'hBF80_00FF + 32'(index * 3);
    inverse_y = (index % 7 == 0) ? 32'h7FC0_0001 : 32'h3E00_0000 + 32'(index * 76543);
    inverse_z = (index % 9 == 2) ? 32'h8000_0000 : 32'h4200_0000 + 32'(index);
    if (index % 6 == 3) begin
      tmax = 32'hC000_0000;
    end else if (index % 9 == 4) begin
      tmax = 32'h7F80_0000;
    end else if (index % 10 == 7) begin
      tmax = 32'h7F7F_FFFF;
    end else begin
      tmax = 32'h4280_0000 + 32'(index * 7);
    end
    return {tmax, inverse_z, inverse_y, inverse_x, origin_z, origin_y, origin_x, 16'hC0DE, 16'(index)};
  endfunction

  function automatic logic [146:0] expected_terms(input logic [255:0] ray);
    logic [2:0] parallel;
    parallel[0] = ray[158:151] == 8'hFF;
    parallel[1] = ray[190:183] == 8'hFF;
    parallel[2] = ray[222:215] == 8'hFF;
    return {parallel, to_fp24(ray[223:192], 1), to_fp24(ray[191:160], 1), to_fp24(ray[159:128], 1), to_fp24(ray[127:96], 0), to_fp24(ray[95:64], 0), to_fp24(ray[63:32], 0)};
  endfunction

  function automatic logic [31:0] target_node(input logic [31:0] root, input int index);
    int k;
    logic [31:0] base;
    k = index % 8;
    base = child_of(root);
    if (visits > 1) begin
      return base + 32'(64 * ((k + visits - 1) % 8));
    end
    return (k < 4) ? base + 32'(64 * k) : base + 32'h8000 + 32'(64 * (k - 4));
  endfunction

  // Read a tile model's ray state by tile index
  function automatic logic [DIST_BITS + RAY_TERMS_BITS - 1:0] tile_ray(input int tile, input int ray);
    case (tile)
      0: return {dut.g_tile[0].u_tile.ray_tmax[ray], dut.g_tile[0].u_tile.ray_terms[ray]};
      1: return {dut.g_tile[1].u_tile.ray_tmax[ray], dut.g_tile[1].u_tile.ray_terms[ray]};
      2: return {dut.g_tile[2].u_tile.ray_tmax[ray], dut.g_tile[2].u_tile.ray_terms[ray]};
      3: return {dut.g_tile[3].u_tile.ray_tmax[ray], dut.g_tile[3].u_tile.ray_terms[ray]};
      4: return {dut.g_tile[4].u_tile.ray_tmax[ray], dut.g_tile[4].u_tile.ray_terms[ray]};
      5: return {dut.g_tile[5].u_tile.ray_tmax[ray], dut.g_tile[5].u_tile.ray_terms[ray]};
      6: return {dut.g_tile[6].u_tile.ray_tmax[ray], dut.g_tile[6].u_tile.ray_terms[ray]};
      default: return {dut.g_tile[7].u_tile.ray_tmax[ray], dut.g_tile[7].u_tile.ray_terms[ray]};
    endcase
  endfunction

  function automatic logic [511:0] tile_root(input int tile);
    case (tile)
      0: return dut.g_tile[0].u_tile.root_copy;
      1: return dut.g_tile[1].u_tile.root_copy;
      2: return dut.g_tile[2].u_tile.root_copy;
      3: return dut.g_tile[3].u_tile.root_copy;
      4: return dut.g_tile[4].u_tile.root_copy;
      5: return dut.g_tile[5].u_tile.root_copy;
      6: return dut.g_tile[6].u_tile.root_copy;
      default: return dut.g_tile[7].u_tile.root_copy;
    endcase
  endfunction

  function automatic int tile_errors();
    return dut.g_tile[0].u_tile.errors + dut.g_tile[1].u_tile.errors + dut.g_tile[2].u_tile.errors + dut.g_tile[3].u_tile.errors + dut.g_tile[4].u_tile.errors + dut.g_tile[5].u_tile.errors + dut.g_tile[6].u_tile.errors + dut.g_tile[7].u_tile.errors;
  endfunction

  // Check each ray's terms and final t-max a few cycles after its done transfer
  always @(negedge clk) begin
    while (tmax_check_at.size() > 0 && tmax_check_at[0] <= cycle) begin
      int ray;
      int slot;
      logic [DIST_BITS + RAY_TERMS_BITS - 1:0] seen;
      logic [23:0] start;
      logic [23:0] update;
      logic [23:0] final_tmax;
      ray = tmax_checks.pop_front();
      void'(tmax_check_at.pop_front());
      slot = slot_of_ray[ray];
      seen = tile_ray(slot / 32, slot % 32);
      check(seen[RAY_TERMS_BITS-1:0] == expected_terms(rays[ray]), $sformatf("ray %0d terms %h, expected %h", ray, seen[RAY_TERMS_BITS-1:0], expected_terms(rays[ray])));
      start = to_fp24(rays[ray][255:224], 2);
      update = to_fp24(ray_tmax_fp32[ray], 2);
      final_tmax = (update < start) ? update : start;
      check(seen[RAY_TERMS_BITS +: DIST_BITS] == final_tmax[22:0], $sformatf("ray %0d t-max %h, expected %h", ray, seen[RAY_TERMS_BITS +: DIST_BITS], final_tmax[22:0]));
    end
  end

  // Dispatcher
  int next_ray;
  int last_ray;
  int rays_on_second_root;
  logic ray_ready_seen;

  always @(negedge clk) begin
    if (!rst_n) begin
      ray_in_valid = 1'b0;
      ray_ready_seen = 1'b0;
    end else begin
      if (ray_in_valid && ray_ready_seen) begin
        logic [511:0] copy;
        if ($test$plusargs("trace")) $display("%0t ray %0d accepted", $time, next_ray);
        copy = tile_root(0);
        expect_leaf_base[next_ray] = child_of(target_node(copy[95:64], next_ray));
        if (copy[95:64] == ROOT_B) begin
          rays_on_second_root++;
        end
        next_ray++;
        ray_in_valid = 1'b0;
      end
      if (!ray_in_valid && next_ray < last_ray && ($urandom % 4) != 0) begin
        ray_in_valid = 1'b1;
        ray_in_data = rays[next_ray];
      end
      ray_ready_seen = ray_in_ready;
    end
  end

  // AXI master, sampling at the falling edge
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    @(negedge axi_clk);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    do begin
      @(negedge axi_clk);
    end while (!(s_axi_awready && s_axi_wready));
    @(negedge axi_clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    do begin
      @(negedge axi_clk);
    end while (!s_axi_bvalid);
    check(s_axi_bresp == 2'b00, "write response not OKAY");
    @(negedge axi_clk);
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge axi_clk);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    do begin
      @(negedge axi_clk);
    end while (!s_axi_arready);
    @(negedge axi_clk);
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    do begin
      @(negedge axi_clk);
    end while (!s_axi_rvalid);
    check(s_axi_rresp == 2'b00, "read response not OKAY");
    data = s_axi_rdata;
    @(negedge axi_clk);
    s_axi_rready = 1'b0;
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input string name);
    logic [31:0] data;
    axi_read(address, data);
    check(data == value, $sformatf("%s reads %h, expected %h", name, data, value));
    $display("  %-10s = 0x%h", name, data);
  endtask

  task automatic wait_loaded(input string what);
    logic [31:0] status;
    int tries;
    tries = 0;
    do begin
      axi_read(12'h004, status);
      tries++;
    end while (!status[1] && tries < 200);
    check(status[1] == 1'b1, $sformatf("root copies not loaded %s", what));
  endtask

  task automatic start_rays(input int count);
    int first;
    first = last_ray;
    for (int i = first; i < first + count; i++) begin
      rays[i] = make_ray(i);
    end
    last_ray = first + count;
  endtask

  task automatic finish_rays();
    while (done_count < last_ray && cycle < 1000000) begin
      @(negedge clk);
    end
    check(done_count == last_ray, $sformatf("%0d of %0d rays done", done_count, last_ray));
    repeat (20) @(negedge clk);
  endtask

  task automatic run_rays(input int count);
    start_rays(count);
    finish_rays();
  endtask

  // Fixed conversion vectors
  task automatic check_conversions();
    logic [23:0] result;
    logic flag;
    result = to_fp24(32'h3F80_0001, 2);
    check(result == 24'h3F8001, "RU of 1 + 2^-23");
    result = to_fp24(32'h7F7F_FFFF, 2);
    check(result == 24'h7F7FFF, "RU saturation");
    result = to_fp24(32'hBF80_0001, 0);
    check(result == 24'hBF8000, "RZ of a negative value");
  endtask

  initial begin
    logic [31:0] data;
    errors = 0;
    cycle = 0;
    next_ray = 0;
    last_ray = 0;
    leaves_seen = 0;
    done_count = 0;
    fetch_count = 0;
    credit_grants = 0;
    same_cycle_updates = 0;
    rays_on_second_root = 0;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    check_conversions();
    node_tests = 0;
    busy_cycles = 0;
    best_window = 0;
    window_sum = 0;
    if (!$value$plusargs("visits=%d", visits)) begin
      visits = 1;
    end

    put_node(ROOT_A, child_of(ROOT_A), 32'hA000_0000);
    put_node(ROOT_B, child_of(ROOT_B), 32'hB000_0000);
    for (int k = 4; k < 8; k++) begin
      put_node(child_of(ROOT_A) + 32'(64 * k), child_of(child_of(ROOT_A) + 32'(64 * k)), 32'(k + 32));
    end
    for (int k = 0; k < 4; k++) begin
      put_node(child_of(ROOT_A) + 32'(64 * k), child_of(child_of(ROOT_A) + 32'(64 * k)), 32'(k));
      put_node(child_of(ROOT_A) + 32'h8000 + 32'(64 * k), child_of(child_of(ROOT_A) + 32'h8000 + 32'(64 * k)), 32'(k + 8));
      put_node(child_of(ROOT_B) + 32'(64 * k), child_of(child_of(ROOT_B) + 32'(64 * k)), 32'(k + 16));
      put_node(child_of(ROOT_B) + 32'h8000 + 32'(64 * k), child_of(child_of(ROOT_B) + 32'h8000 + 32'(64 * k)), 32'(k + 24));
    end

    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (30) @(negedge clk);
    check(credit_grants == 8, $sformatf("%0d credits after reset", credit_grants));

    $display("registers after reset");
    expect_register(12'h000, 32'd0, "CTRL");
    expect_register(12'h004, 32'd0, "STATUS");
    expect_register(12'h008, 32'd0, "ROOT");
    expect_register(12'h00C, 32'd0, "0x00C");
    expect_register(12'h010, 32'd0, "RAYS_IN");
    expect_register(12'h020, 32'd0, "FETCHES");

    $display("root load");
    axi_write(12'h008, ROOT_A | 32'h3F, 4'hF);
    expect_register(12'h008, ROOT_A, "ROOT");
    axi_write(12'h000, 32'hFFFF_FFFF, 4'h1);
    expect_register(12'h000, 32'd1, "CTRL");
    wait_loaded("after ENABLE");
    for (int t = 0; t < TILES; t++) begin
      logic [511:0] copy;
      copy = tile_root(t);
      check(copy == {memory[int'(ROOT_A >> 4) + 3], memory[int'(ROOT_A >> 4) + 2], memory[int'(ROOT_A >> 4) + 1], memory[int'(ROOT_A >> 4)]}, $sformatf("tile %0d root copy", t));
    end
    check(fetched.size() == 1 && fetched[0] == ROOT_A, "root fetch");

    if (visits > 1) begin
      $display("%0d rays of %0d node reads each", THROUGHPUT_RAYS, visits);
      run_rays(THROUGHPUT_RAYS);
      expect_register(12'h018, 32'(THROUGHPUT_RAYS * (visits + 1)), "NODES");
      $display("  %0d node tests in %0d cycles from the first ray to the last done: %0.3f a cycle", node_tests, busy_cycles, real'(node_tests) / real'(busy_cycles));
      $display("  best window of %0d cycles: %0.3f a cycle", WINDOW, real'(best_window) / real'(WINDOW));
      $display("FIGURE nodes_per_cycle %0.3f", real'(best_window) / real'(WINDOW));
    end else begin
      $display("%0d rays, ROOT written while they run", RAYS);
      start_rays(RAYS);
      while (next_ray < RAYS / 2) begin
        @(negedge clk);
      end
      axi_write(12'h008, ROOT_B, 4'hF);
      finish_rays();
      $display("  %0d rays on the second root, %0d leaves, %0d fetches, %0d updates with the done transfer", rays_on_second_root, leaves_seen, fetch_count, same_cycle_updates);
      check(rays_on_second_root > 0 && rays_on_second_root < RAYS, "ROOT write did not split the rays between the roots");
      check(dut.g_tile[0].u_tile.root_loads == 2, "root copies not loaded twice");
      expect_register(12'h004, 32'h0000_0002, "STATUS");
      expect_register(12'h010, 32'(RAYS), "RAYS_IN");
      expect_register(12'h014, 32'(RAYS), "RAYS_DONE");
      expect_register(12'h018, 32'(2 * RAYS), "NODES");
      expect_register(12'h01C, 32'(RAYS), "LEAVES");
      expect_register(12'h020, 32'(fetch_count), "FETCHES");

      $display("register reset");
      @(negedge axi_clk);
      axi_rst_n = 1'b0;
      repeat (4) @(negedge axi_clk);
      axi_rst_n = 1'b1;
      expect_register(12'h000, 32'd0, "CTRL");
      expect_register(12'h008, 32'd0, "ROOT");
      expect_register(12'h004, 32'd0, "STATUS");
      expect_register(12'h010, 32'(RAYS), "RAYS_IN");
      axi_write(12'h008, ROOT_A, 4'hF);
      axi_write(12'h000, 32'd1, 4'h1);
      wait_loaded("after the register reset");
      run_rays(SECOND_RAYS);
      expect_register(12'h010, 32'(RAYS + SECOND_RAYS), "RAYS_IN");
      expect_register(12'h018, 32'(2 * (RAYS + SECOND_RAYS)), "NODES");

      $display("intake closed");
      axi_write(12'h000, 32'd0, 4'h1);
      expect_register(12'h004, 32'd0, "STATUS");
      repeat (10) @(negedge clk);
      check(!ray_in_ready, "intake open with ENABLE clear");

      $display("core reset with rays in flight");
      axi_write(12'h000, 32'd1, 4'h1);
      wait_loaded("before the core reset");
      start_rays(SECOND_RAYS * 2);
      while (next_ray < last_ray - SECOND_RAYS) begin
        @(negedge clk);
      end
      last_ray = next_ray;
      rst_n = 1'b0;
      repeat (6) @(negedge clk);
      check(!ray_in_ready && !node_req_valid && !leaf_valid && !done_valid && !node_rsp_credit, "a port open during the core reset");
      expect_register(12'h004, 32'd0, "STATUS");
      expect_register(12'h010, 32'd0, "RAYS_IN");
      expect_register(12'h000, 32'd1, "CTRL");
      done_count = last_ray;
      credit_grants = 0;
      @(negedge clk);
      rst_n = 1'b1;
      wait_loaded("after the core reset");
      check(credit_grants == 12, $sformatf("%0d credits after the reset and the reload", credit_grants));
      run_rays(SECOND_RAYS);
      expect_register(12'h010, 32'(SECOND_RAYS), "RAYS_IN");
    end

    check(tile_errors() == 0, $sformatf("%0d tile protocol errors", tile_errors()));
    begin
      int hits;
      int fills;
      int misses;
      int mismatches;
      hits = dut.g_tile[0].u_tile.hits + dut.g_tile[1].u_tile.hits + dut.g_tile[2].u_tile.hits + dut.g_tile[3].u_tile.hits + dut.g_tile[4].u_tile.hits + dut.g_tile[5].u_tile.hits + dut.g_tile[6].u_tile.hits + dut.g_tile[7].u_tile.hits;
      fills = dut.g_tile[0].u_tile.fills + dut.g_tile[1].u_tile.fills + dut.g_tile[2].u_tile.fills + dut.g_tile[3].u_tile.fills + dut.g_tile[4].u_tile.fills + dut.g_tile[5].u_tile.fills + dut.g_tile[6].u_tile.fills + dut.g_tile[7].u_tile.fills;
      misses = dut.g_tile[0].u_tile.misses + dut.g_tile[1].u_tile.misses + dut.g_tile[2].u_tile.misses + dut.g_tile[3].u_tile.misses + dut.g_tile[4].u_tile.misses + dut.g_tile[5].u_tile.misses + dut.g_tile[6].u_tile.misses + dut.g_tile[7].u_tile.misses;
      mismatches = dut.g_tile[0].u_tile.mismatches + dut.g_tile[1].u_tile.mismatches + dut.g_tile[2].u_tile.mismatches + dut.g_tile[3].u_tile.mismatches + dut.g_tile[4].u_tile.mismatches + dut.g_tile[5].u_tile.mismatches + dut.g_tile[6].u_tile.mismatches + dut.g_tile[7].u_tile.mismatches;
      $display("bursts: %0d buffer hits, %0d fills, %0d misses, %0d tag mismatches", hits, fills, misses, mismatches);
      check(visits > 1 || (hits > 0 && fills > 0 && misses > 0 && mismatches > 0), "a burst kind was never seen");
    end
    $display("grants per tile: %0d %0d %0d %0d %0d %0d %0d %0d", dut.g_tile[0].u_tile.grants, dut.g_tile[1].u_tile.grants, dut.g_tile[2].u_tile.grants, dut.g_tile[3].u_tile.grants, dut.g_tile[4].u_tile.grants, dut.g_tile[5].u_tile.grants, dut.g_tile[6].u_tile.grants, dut.g_tile[7].u_tile.grants);
    if (errors == 0 && tile_errors() == 0) begin
      $display("SMOKE PASS in %0d cycles", cycle);
    end else begin
      $display("SMOKE FAIL: %0d errors", errors + tile_errors());
    end
    $finish;
  end

  // Trace the register port with +trace
  always @(posedge axi_clk) begin
    if ($test$plusargs("trace")) begin
      $display("%0t axi state=%0d ar=%b%b r=%b%b aw=%b%b w=%b b=%b%b", $time, dut.u_regs.state, s_axi_arvalid, s_axi_arready, s_axi_rvalid, s_axi_rready, s_axi_awvalid, s_axi_awready, s_axi_wvalid, s_axi_bvalid, s_axi_bready);
    end
  end

  // Measure node tests while rays are in flight
  int node_tests;
  int busy_cycles;
  int best_window;
  int window_history [$];
  int window_sum;

  always @(negedge clk) begin
    if (rst_n && dut.rays_in_flight != 0) begin
      node_tests += int'(dut.nodes_event);
      busy_cycles++;
      window_history.push_back(int'(dut.nodes_event));
      window_sum += int'(dut.nodes_event);
      if (window_history.size() > WINDOW) begin
        window_sum -= window_history.pop_front();
      end
      if (window_history.size() == WINDOW && window_sum > best_window) begin
        best_window = window_sum;
      end
    end
  end

  // Watchdog
  initial begin
    #2000000;
    $display("SMOKE FAIL: watchdog");
    $finish;
  end

endmodule
