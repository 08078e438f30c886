// Tile smoke testbench: plays the top's side of the tile interface

module tile_tb;

  localparam int SLOTS = 16384;
  localparam int MAX_RAYS = 4096;
  localparam int LANE = 64;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  // Test inputs
  logic [511:0] node_mem [SLOTS];
  logic [169:0] rays [MAX_RAYS];
  int ray_count;
  int root_address;
  int latency;
  int miss_percent;
  int mismatch_percent;
  int ready_percent;
  int grant_percent;
  int update_mode;
  int seed;
  int timeout;
  int slots;
  int trace;
  string node_file;
  string ray_file;
  string result_file;
  int out;

  // Tile ports
  logic start_valid;
  logic [4:0] start_ray;
  logic [22:0] start_tmax;
  logic tmax_valid;
  logic [4:0] tmax_ray;
  logic [22:0] tmax_value;
  logic release_valid;
  logic [4:0] release_ray;
  logic free_valid;
  logic [4:0] free_ray;
  logic [7:0] req_mask;
  logic req_root;
  logic req_fetch;
  logic grant_valid;
  logic [1:0] grant_kind;
  logic [2:0] grant_bank;
  logic req_valid;
  logic [4:0] req_ray;
  logic [25:0] req_addr;
  logic xbar_valid;
  logic xbar_first;
  logic [1:0] xbar_kind;
  logic [4:0] xbar_ray;
  logic [127:0] xbar_data;
  logic rs_valid;
  logic [146:0] rs_data;
  logic stk_en;
  logic stk_we;
  logic [7:0] stk_addr;
  logic [63:0] stk_wdata;
  logic [63:0] stk_rdata;
  logic out_valid;
  logic out_ready;
  logic out_done;
  logic [41:0] out_data;
  logic [3:0] scan_out;

  // Bench state
  int cycle;
  int next_ray;
  int finished;
  int slot_ray [32];
  logic [31:0] slot_busy;
  logic [31:0] slot_releasing;
  int release_at [32];
  int release_sent [32];
  logic [1:0] last_kind;
  int last_grant;
  logic lane_valid [LANE];
  logic lane_first [LANE];
  logic [1:0] lane_kind [LANE];
  logic [4:0] lane_ray [LANE];
  logic [127:0] lane_data [LANE];
  logic lane_rs [LANE];
  logic [146:0] lane_terms [LANE];
  int fill_ray [$];
  int fill_addr [$];
  int fill_time [$];
  int hold;
  int bursts;
  int first_start;
  int last_done;
  int update_slot;
  int window_frames;
  int window_requests;
  logic [22:0] update_value;
  bit released;

  always #1 clk = !clk;

  rtu_tile u_tile (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(4'd0),
    .scan_out(scan_out),
    .start_valid(start_valid),
    .start_ray(start_ray),
    .start_tmax(start_tmax),
    .tmax_valid(tmax_valid),
    .tmax_ray(tmax_ray),
    .tmax_value(tmax_value),
    .release_valid(release_valid),
    .release_ray(release_ray),
    .free_valid(free_valid),
    .free_ray(free_ray),
    .req_mask(req_mask),
    .req_root(req_root),
    .req_fetch(req_fetch),
    .grant_valid(grant_valid),
    .grant_kind(grant_kind),
    .grant_bank(grant_bank),
    .req_valid(req_valid),
    .req_ray(req_ray),
    .req_addr(req_addr),
    .xbar_valid(xbar_valid),
    .xbar_first(xbar_first),
    .xbar_kind(xbar_kind),
    .xbar_ray(xbar_ray),
    .xbar_data(xbar_data),
    .rs_valid(rs_valid),
    .rs_data(rs_data),
    .stk_en(stk_en),
    .stk_we(stk_we),
    .stk_addr(stk_addr),
    .stk_wdata(stk_wdata),
    .stk_rdata(stk_rdata),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_done(out_done),
    .out_data(out_data)
  );

  rtu_sram_256x64 u_stack (
    .clk(clk),
    .enable(stk_en),
    .write(stk_we),
    .address(stk_addr),
    .write_data(stk_wdata),
    .read_data(stk_rdata)
  );

  function automatic logic [511:0] node_at(input int address);
    return node_mem[address >> 6];
  endfunction

  // Put a burst on the lane, with the ray's terms somewhere in its window
  task automatic send_burst(input int at, input logic [1:0] kind, input int ray_slot, input logic [511:0] beats);
    int rs_at;
    for (int b = 0; b < 4; b++) begin
      lane_valid[(at + b) % LANE] = 1'b1;
      lane_first[(at + b) % LANE] = b == 0;
      lane_kind[(at + b) % LANE] = kind;
      lane_ray[(at + b) % LANE] = 5'(ray_slot);
      lane_data[(at + b) % LANE] = kind == 2'd1 ? 128'd0 : beats[128 * b +: 128];
    end
    if (kind != 2'd2) begin
      rs_at = at - 2 + ($urandom % 4);
      lane_rs[rs_at % LANE] = 1'b1;
      lane_terms[rs_at % LANE] = rays[slot_ray[ray_slot]][146:0];
    end
    bursts++;
  endtask

  task automatic send_miss(input int at, input int ray_slot);
    lane_valid[at % LANE] = 1'b1;
    lane_first[at % LANE] = 1'b1;
    lane_kind[at % LANE] = 2'd3;
    lane_ray[at % LANE] = 5'(ray_slot);
    lane_data[at % LANE] = '0;
  endtask

  initial begin
    if (!$value$plusargs("nodes=%s", node_file) || !$value$plusargs("rays=%s", ray_file)
        || !$value$plusargs("count=%d", ray_count) || !$value$plusargs("root=%h", root_address)
        || !$value$plusargs("results=%s", result_file)) begin
      $fatal(1, "usage: +nodes +rays +count +root +results [+latency +miss +mismatch +ready +grant +update +seed]");
    end
    latency = 5;
    miss_percent = 0;
    mismatch_percent = 0;
    ready_percent = 100;
    grant_percent = 100;
    update_mode = 0;
    seed = 1;
    timeout = 2000000;
    slots = 32;
    trace = 0;
    void'($value$plusargs("latency=%d", latency));
    void'($value$plusargs("miss=%d", miss_percent));
    void'($value$plusargs("mismatch=%d", mismatch_percent));
    void'($value$plusargs("ready=%d", ready_percent));
    void'($value$plusargs("grant=%d", grant_percent));
    void'($value$plusargs("update=%d", update_mode));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("timeout=%d", timeout));
    void'($value$plusargs("slots=%d", slots));
    void'($value$plusargs("trace=%d", trace));
    void'($urandom(seed));
    $readmemh(node_file, node_mem);
    $readmemh(ray_file, rays);
    out = $fopen(result_file, "w");
  end

  // The top's side, registered like the top's logic
  always @(posedge clk) begin
    cycle <= cycle + 1;
    start_valid <= 1'b0;
    tmax_valid <= 1'b0;
    release_valid <= 1'b0;
    grant_valid <= 1'b0;
    out_ready <= 1'b0;

    if (cycle == 8) begin
      rst_n <= 1'b1;
    end

    // Load the root copy once out of reset
    if (cycle == 12) begin
      send_burst(cycle + 1, 2'd2, 0, node_at(root_address));
      bursts--;
    end

    // Lower the t-max of the ray started in the last cycle
    if (update_slot >= 0) begin
      tmax_valid <= 1'b1;
      tmax_ray <= 5'(update_slot);
      tmax_value <= update_value;
      update_slot = -1;
    window_frames = 0;
    window_requests = 0;
    end

    // Start rays into free slots, one a cycle
    if (cycle > 24 && next_ray < ray_count && ($urandom % 4) != 0) begin
      for (int s = 0; s < slots; s++) begin
        if (!slot_busy[s]) begin
          slot_busy[s] = 1'b1;
          slot_ray[s] = next_ray;
          start_valid <= 1'b1;
          start_ray <= 5'(s);
          start_tmax <= rays[next_ray][169:147];
          if (first_start == 0) begin
            first_start = cycle;
          end
          // Start at the largest t-max and lower it in the next cycle
          if (update_mode != 0) begin
            update_slot = s;
            update_value = rays[next_ray][169:147];
            start_tmax <= 23'h7f7fff;
          end
          next_ray++;
          break;
        end
      end
    end

    // Count the frames in which the tile asks for work while rays are still
    // being fed to it
    if (cycle % 4 == 0 && first_start != 0 && cycle > first_start + 200 && next_ray < ray_count) begin
      window_frames++;
      if (req_mask != 8'd0 || req_root || req_fetch || (fill_ray.size() != 0 && fill_time[0] <= cycle)) begin
        window_requests++;
      end
    end

    // Grant once a frame, a kind that was requested
    if (cycle % 4 == 0 && cycle > 24 && int'($urandom % 100) < grant_percent) begin
      if (fill_ray.size() != 0 && fill_time[0] <= cycle) begin
        // A fill takes the tile's frame
        send_burst(cycle + 3 + latency, 2'd0, fill_ray[0], node_at(fill_addr[0]));
        void'(fill_ray.pop_front());
        void'(fill_addr.pop_front());
        void'(fill_time.pop_front());
      end else if (req_mask != 8'd0 || req_root || req_fetch) begin
        int choice;
        choice = $urandom % 3;
        if (req_mask != 8'd0 && (choice != 0 || (!req_root && !req_fetch))) begin
          int bank;
          bank = $urandom % 8;
          while (!req_mask[bank]) begin
            bank = (bank + 1) % 8;
          end
          grant_kind <= 2'd0;
          grant_bank <= 3'(bank);
          last_kind = 2'd0;
        end else if (req_root && (choice == 1 || !req_fetch)) begin
          grant_kind <= 2'd1;
          last_kind = 2'd1;
        end else begin
          grant_kind <= 2'd2;
          last_kind = 2'd2;
        end
        grant_valid <= 1'b1;
        last_grant = cycle;
      end
    end

    // Serve the answer
    if (req_valid) begin
      if (last_kind == 2'd0) begin
        if (int'($urandom % 100) < miss_percent) begin
          send_miss(cycle + latency, int'(req_ray));
        end else if (int'($urandom % 100) < mismatch_percent) begin
          // Another node on the same line: the address differs above bit 14
          logic [511:0] other;
          other = node_at(int'(req_addr) << 6);
          other[64 + 15] = !other[64 + 15];
          send_burst(cycle + latency, 2'd0, int'(req_ray), other);
        end else begin
          send_burst(cycle + latency, 2'd0, int'(req_ray), node_at(int'(req_addr) << 6));
        end
      end else if (last_kind == 2'd1) begin
        send_burst(cycle + latency, 2'd1, int'(req_ray), '0);
      end else begin
        fill_ray.push_back(int'(req_ray));
        fill_addr.push_back(int'(req_addr) << 6);
        fill_time.push_back(cycle + 8 + int'($urandom % 24));
      end
    end

    // Drive the lane
    xbar_valid <= lane_valid[(cycle + 1) % LANE];
    xbar_first <= lane_first[(cycle + 1) % LANE];
    xbar_kind <= lane_kind[(cycle + 1) % LANE];
    xbar_ray <= lane_ray[(cycle + 1) % LANE];
    xbar_data <= lane_data[(cycle + 1) % LANE];
    rs_valid <= lane_rs[(cycle + 1) % LANE];
    rs_data <= lane_terms[(cycle + 1) % LANE];
    lane_valid[cycle % LANE] = 1'b0;
    lane_rs[cycle % LANE] = 1'b0;

    // Take records as the top's merge does: acknowledge, then wait two cycles
    if (hold > 0) begin
      hold--;
    end else if (out_valid && int'($urandom % 100) < ready_percent) begin
      int ray;
      ray = slot_ray[out_data[41:37]];
      if (out_done) begin
        $fwrite(out, "D %0d\n", ray);
        slot_releasing[out_data[41:37]] = 1'b1;
        release_at[out_data[41:37]] = cycle + 1 + int'($urandom % 8);
        finished++;
        last_done = cycle;
      end else begin
        $fwrite(out, "L %0d %07x %0d %02x\n", ray, out_data[36:11], out_data[10:8], out_data[7:0]);
      end
      out_ready <= 1'b1;
      hold = 2;
    end

    // Optional trace of the box tester's results
    if (trace != 0 && u_tile.result_valid) begin
      $fwrite(out, "T %0d %07x", slot_ray[u_tile.result_ray], u_tile.result_base);
      for (int p = 0; p < 4; p++) begin
        $fwrite(out, " %0d:%0d:%0d:%06x", u_tile.result_hit[p], u_tile.result_index[p], u_tile.result_internal[p],
                u_tile.result_entry[p]);
      end
      $fwrite(out, "\n");
    end

    // Release finished rays and check that each comes back
    released = 1'b0;
    for (int s = 0; s < 32; s++) begin
      if (slot_releasing[s] && release_at[s] <= cycle && !released) begin
        released = 1'b1;
        slot_releasing[s] = 1'b0;
        release_valid <= 1'b1;
        release_ray <= 5'(s);
        release_sent[s] = cycle;
      end
    end
    if (free_valid) begin
      if (cycle - release_sent[free_ray] > 5) begin
        $fwrite(out, "E free of slot %0d after %0d cycles\n", free_ray, cycle - release_sent[free_ray]);
      end
      slot_busy[free_ray] = 1'b0;
    end

    if (finished == ray_count && next_ray == ray_count && slot_busy == '0) begin
      $fwrite(out, "C %0d %0d %0d %0d\n", last_done - first_start, bursts, window_frames, window_requests);
      $fclose(out);
      $finish;
    end
    if (cycle > timeout) begin
      $fwrite(out, "E timeout with %0d of %0d rays finished\n", finished, ray_count);
      $fclose(out);
      $finish;
    end
  end

  initial begin
    cycle = 0;
    next_ray = 0;
    finished = 0;
    slot_busy = '0;
    slot_releasing = '0;
    hold = 0;
    bursts = 0;
    first_start = 0;
    last_done = 0;
    update_slot = -1;
    window_frames = 0;
    window_requests = 0;
    for (int i = 0; i < LANE; i++) begin
      lane_valid[i] = 1'b0;
      lane_rs[i] = 1'b0;
    end
  end

endmodule
