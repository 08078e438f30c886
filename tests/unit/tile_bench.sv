// Tile sign-off bench

`timescale 1ns / 1ps

module tile_bench;

  localparam int SLOTS = 16384;
  localparam int MAX_RAYS = 256;
  localparam int MAX_RECORDS = 4096;
  localparam int LANE = 64;
  localparam int WATCHDOG = 60000;
  localparam logic [22:0] TMAX_LARGEST = 23'h7f7fff;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  real period_ns = 1.0;

  // Case contents
  logic [511:0] node_mem [SLOTS];
  logic [169:0] rays [MAX_RAYS];
  logic [39:0] expect_mem [MAX_RECORDS];
  logic [31:0] first_record [MAX_RAYS];
  logic [31:0] info [3];
  string case_name;
  int ray_count;
  int root_address;

  // Run settings
  int slots;
  int latency;
  int miss_percent;
  int mismatch_percent;
  int ready_percent;
  int grant_percent;
  int update_mode;
  int seed;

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
  logic scan_en = 1'b0;
  logic [3:0] scan_in = 4'd0;

  // Bench state
  int cycle;
  int next_ray;
  int finished;
  int errors;
  int leaf_records;
  int slot_ray [32];
  int slot_started [32];
  logic [31:0] slot_busy;
  logic [31:0] slot_releasing;
  int release_at [32];
  int release_sent [32];
  int seen [MAX_RAYS];
  logic [1:0] last_kind;
  logic grant_pending;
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
  int update_slot;
  logic [22:0] update_value;
  bit released;
  bit tmax_taken;

  always begin
    #(period_ns / 2.0) clk = 1'b1;
    #(period_ns / 2.0) clk = 1'b0;
  end

  rtu_tile dut (.*);

  // Stack bank, read data held until the next access
  logic [63:0] stack_mem [256];

  always @(posedge clk) begin
    if (stk_en) begin
      stk_rdata <= stack_mem[stk_addr];
      if (stk_we) begin
        stack_mem[stk_addr] <= stk_wdata;
      end
    end
  end

  function automatic logic [511:0] node_at(input int address);
    return node_mem[(address >> 6) % SLOTS];
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %s: cycle %0d: %s", case_name, cycle, message);
    $finish;
  endtask

  // Place a burst on the lane, with the ray's terms somewhere in its window
  task automatic send_burst(input int at, input logic [1:0] kind, input int ray_slot, input logic [511:0] beats);
    int terms_at;
    for (int b = 0; b < 4; b++) begin
      lane_valid[(at + b) % LANE] = 1'b1;
      lane_first[(at + b) % LANE] = b == 0;
      lane_kind[(at + b) % LANE] = kind;
      lane_ray[(at + b) % LANE] = 5'(ray_slot);
      lane_data[(at + b) % LANE] = kind == 2'd1 ? 128'd0 : beats[128 * b +: 128];
    end
    if (kind != 2'd2) begin
      terms_at = at - 2 + int'($urandom % 4);
      lane_rs[terms_at % LANE] = 1'b1;
      lane_terms[terms_at % LANE] = rays[slot_ray[ray_slot]][146:0];
    end
  endtask

  task automatic send_miss(input int at, input int ray_slot);
    lane_valid[at % LANE] = 1'b1;
    lane_first[at % LANE] = 1'b1;
    lane_kind[at % LANE] = 2'd3;
    lane_ray[at % LANE] = 5'(ray_slot);
    lane_data[at % LANE] = '0;
  endtask

  // Check one record against the model's
  task automatic check_record(input logic done, input logic [41:0] data);
    int slot;
    int ray;
    int index;
    logic [39:0] want;
    slot = int'(data[41:37]);
    if (!slot_busy[slot] || slot_releasing[slot]) begin
      fail($sformatf("record for idle slot %0d", slot));
      return;
    end
    ray = slot_ray[slot];
    index = int'(first_record[ray]) + seen[ray];
    if (index >= (ray + 1 < ray_count ? int'(first_record[ray + 1]) : int'(info[2]))) begin
      fail($sformatf("ray %0d: record beyond its done record", ray));
      return;
    end
    want = expect_mem[index];
    seen[ray]++;
    if (done != want[37]) begin
      fail($sformatf("ray %0d record %0d: done %0d, expected %0d (leaf %07x %0d %02x)", ray, seen[ray] - 1, done,
                     want[37], want[36:11], want[10:8], want[7:0]));
    end else if (!done && data[36:0] != want[36:0]) begin
      fail($sformatf("ray %0d record %0d: leaf %07x %0d %02x, expected %07x %0d %02x", ray, seen[ray] - 1,
                     data[36:11], data[10:8], data[7:0], want[36:11], want[10:8], want[7:0]));
    end else if (done) begin
      slot_releasing[slot] = 1'b1;
      release_at[slot] = cycle + 1 + int'($urandom % 8);
      finished++;
    end else begin
      leaf_records++;
    end
  endtask

  // Load the case and the run's settings
  initial begin
    cycle = 0;
    next_ray = 0;
    finished = 0;
    errors = 0;
    leaf_records = 0;
    slot_busy = '0;
    slot_releasing = '0;
    hold = 0;
    update_slot = -1;
    grant_pending = 1'b0;
    last_kind = 2'd0;
    for (int i = 0; i < LANE; i++) begin
      lane_valid[i] = 1'b0;
      lane_rs[i] = 1'b0;
    end
    for (int i = 0; i < MAX_RAYS; i++) begin
      seen[i] = 0;
    end
    for (int i = 0; i < 256; i++) begin
      stack_mem[i] = '0;
    end

    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("case=%s", case_name)) begin
      $display("BENCH FAIL no +case given");
      $finish;
    end
    slots = rtu_pkg::RAYS_PER_TILE;
    latency = 5;
    miss_percent = 0;
    mismatch_percent = 0;
    ready_percent = 100;
    grant_percent = 100;
    update_mode = 0;
    seed = 1;
    void'($value$plusargs("latency=%d", latency));
    void'($value$plusargs("miss=%d", miss_percent));
    void'($value$plusargs("mismatch=%d", mismatch_percent));
    void'($value$plusargs("ready=%d", ready_percent));
    void'($value$plusargs("grant=%d", grant_percent));
    void'($value$plusargs("update=%d", update_mode));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    info[1] = 32'hffffffff;
    $readmemh({"tests/cases/", case_name, "/info.hex"}, info);
    $readmemh({"tests/cases/", case_name, "/nodes.hex"}, node_mem);
    $readmemh({"tests/cases/", case_name, "/rays.hex"}, rays);
    $readmemh({"tests/cases/", case_name, "/expect.hex"}, expect_mem);
    $readmemh({"tests/cases/", case_name, "/index.hex"}, first_record);
    if (info[1] == 32'hffffffff || info[1] > MAX_RAYS || info[2] > MAX_RECORDS) begin
      $display("BENCH FAIL case %s is missing or too large", case_name);
      $finish;
    end
    root_address = int'(info[0]);
    ray_count = int'(info[1]);
    $display("case %s: %0d rays, %0d records, %0d slots, latency %0d, miss %0d%%, mismatch %0d%%, ready %0d%%, update %0d",
             case_name, ray_count, info[2], slots, latency, miss_percent, mismatch_percent, ready_percent, update_mode);
  end

  // Play the top's side, registered like the top's logic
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
    end

    // Lower the t-max of the ray started in the last cycle
    tmax_taken = update_slot >= 0;
    if (update_slot >= 0) begin
      tmax_valid <= 1'b1;
      tmax_ray <= 5'(update_slot);
      tmax_value <= update_value;
      update_slot = -1;
    end else if ((update_mode & 4) != 0 && cycle > 24 && ($urandom % 8) == 0) begin
      // Raise a running ray's t-max, which the tile must ignore
      int slot;
      slot = int'($urandom % slots);
      if (slot_busy[slot] && cycle > slot_started[slot] + 4) begin
        logic [22:0] limit;
        tmax_taken = 1'b1;
        limit = rays[slot_ray[slot]][169:147];
        tmax_valid <= 1'b1;
        tmax_ray <= 5'(slot);
        tmax_value <= limit == TMAX_LARGEST ? limit : limit + 23'(1 + $urandom % (TMAX_LARGEST - limit));
      end
    end

    // Start rays into free slots
    if (cycle > 24 && next_ray < ray_count && ($urandom % 4) != 0) begin
      for (int s = 0; s < slots; s++) begin
        if (!slot_busy[s]) begin
          slot_busy[s] = 1'b1;
          slot_ray[s] = next_ray;
          slot_started[s] = cycle;
          start_valid <= 1'b1;
          start_ray <= 5'(s);
          start_tmax <= rays[next_ray][169:147];
          if ((update_mode & 1) != 0 && next_ray % 2 == 0) begin
            // Start at the largest t-max and lower it in the next cycle
            update_slot = s;
            update_value = rays[next_ray][169:147];
            start_tmax <= TMAX_LARGEST;
          end else if ((update_mode & 2) != 0 && next_ray % 2 == 1 && !tmax_taken) begin
            // An update of the same ray in the start's cycle is cancelled
            tmax_valid <= 1'b1;
            tmax_ray <= 5'(s);
            tmax_value <= 23'(($urandom % 2) == 0 ? 0 : $urandom % 23'h400000);
          end
          next_ray++;
          break;
        end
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
        choice = int'($urandom % 3);
        if (req_mask != 8'd0 && (choice != 0 || (!req_root && !req_fetch))) begin
          int bank;
          bank = int'($urandom % 8);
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
        grant_pending = 1'b1;
      end
    end

    // Serve the answer
    if (req_valid && cycle > 12) begin
      if (!grant_pending) begin
        fail("answer with no grant");
      end
      grant_pending = 1'b0;
      if (!slot_busy[req_ray]) begin
        fail($sformatf("answer for idle slot %0d", req_ray));
      end
      if (last_kind == 2'd0) begin
        if (req_addr[2:0] != grant_bank) begin
          fail($sformatf("read of bank %0d answered with address %07x", grant_bank, req_addr));
        end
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
        if (int'(req_addr) != root_address >> 6) begin
          fail($sformatf("root test answered with address %07x", req_addr));
        end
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
    end else if (out_valid && cycle > 12 && int'($urandom % 100) < ready_percent) begin
      check_record(out_done, out_data);
      out_ready <= 1'b1;
      hold = 2;
    end

    // Release finished rays and check that each comes back
    released = 1'b0;
    for (int s = 0; s < 32; s++) begin
      if (slot_releasing[s] && release_at[s] <= cycle && !released) begin
        released = 1'b1;
        release_valid <= 1'b1;
        release_ray <= 5'(s);
        release_sent[s] = cycle;
        release_at[s] = 32'h7fffffff;
      end
    end
    if (free_valid && cycle > 12) begin
      if (!slot_releasing[free_ray] || cycle - release_sent[free_ray] != 3) begin
        fail($sformatf("free of slot %0d not three bench cycles after its release", free_ray));
      end
      slot_releasing[free_ray] = 1'b0;
      slot_busy[free_ray] = 1'b0;
    end

    // Finish when every ray is done and freed
    if (finished == ray_count && next_ray == ray_count && slot_busy == '0) begin
      $display("case %s: %0d rays, %0d leaf records checked in %0d cycles", case_name, finished, leaf_records, cycle);
      if (errors == 0) begin
        $display("BENCH PASS");
      end
      $finish;
    end
    if (cycle > WATCHDOG) begin
      fail($sformatf("watchdog with %0d of %0d rays finished", finished, ray_count));
    end
  end

endmodule
