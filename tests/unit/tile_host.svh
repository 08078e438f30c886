// Top's side of the tile interface

  // The including bench declares clk and rays, and defines complain() and
  // take_record().

  localparam int NODE_SLOTS = 16384;
  localparam int LANE = 64;
  localparam logic [22:0] TMAX_LARGEST = 23'h7f7fff;

  // Bench cycles from a start until the ray shows in req_root. The
  // specification gives no figure, so this is a generous bound on the input
  // and output registers of the tile.
  localparam int START_CYCLES = 6;

  // Reset timing as the top drives it: the port rises at cycle 8, and the top's own logic, one
  // reset register further on, first drives the tile two cycles later
  localparam int RESET_END = 8;
  localparam int FIRST_DRIVE = 2;
  localparam int LOAD_BEATS = 4;

  logic rst_n = 1'b0;

  // Run settings
  int slots = rtu_pkg::RAYS_PER_TILE;
  int latency = 5;
  int miss_percent = 0;
  int mismatch_percent = 0;
  int ready_percent = 100;
  int grant_percent = 100;
  int update_mode = 0;
  int seed = 1;
  int spread = 0;
  int early = 0;
  int reset_at = 0;
  int ray_count;
  int root_address;

  // Tile ports
  logic scan_en = 1'b0;
  logic [3:0] scan_in = 4'd0;
  logic [3:0] scan_out;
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

  rtu_tile dut (.*);

  // Node image, one node a word
  logic [511:0] node_mem [NODE_SLOTS];

  // Host state
  int cycle = 0;
  int next_ray = 0;
  int finished = 0;
  int slot_ray [32];
  int slot_started [32];
  int update_slot = -1;
  logic [22:0] update_value;
  logic [31:0] slot_busy = '0;
  logic [31:0] slot_releasing = '0;
  int release_at [32];
  int release_sent [32];
  logic [31:0] root_waiting = '0;
  logic [1:0] last_kind = 2'd0;
  bit grant_pending = 1'b0;
  int grant_cycle = 0;
  logic [7:0] seen_mask = '0;
  logic seen_root = 1'b0;
  logic seen_fetch = 1'b0;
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
  int hold = 0;
  int bursts = 0;
  bit released;

  // Stack bank, read data held until the next access
  logic [63:0] stack_mem [256];

  initial begin
    for (int i = 0; i < LANE; i++) begin
      lane_valid[i] = 1'b0;
      lane_rs[i] = 1'b0;
    end
    for (int i = 0; i < 256; i++) begin
      stack_mem[i] = '0;
    end
  end

  always @(posedge clk) begin
    if (stk_en) begin
      stk_rdata <= stack_mem[stk_addr];
      if (stk_we) begin
        stack_mem[stk_addr] <= stk_wdata;
      end
    end
  end

  task automatic read_settings();
    void'($value$plusargs("latency=%d", latency));
    void'($value$plusargs("miss=%d", miss_percent));
    void'($value$plusargs("mismatch=%d", mismatch_percent));
    void'($value$plusargs("ready=%d", ready_percent));
    void'($value$plusargs("grant=%d", grant_percent));
    void'($value$plusargs("update=%d", update_mode));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("slots=%d", slots));
    void'($value$plusargs("spread=%d", spread));
    void'($value$plusargs("early=%d", early));
    void'($value$plusargs("reset=%d", reset_at));
    void'($urandom(seed));
  endtask

  function automatic logic [511:0] node_at(input int address);
    return node_mem[(address >> 6) % NODE_SLOTS];
  endfunction

  // Reset the tile and the host for another case once every ray is free
  task automatic restart_host();
    rst_n <= 1'b0;
    cycle <= 0;
    next_ray = 0;
    finished = 0;
    update_slot = -1;
    slot_busy = '0;
    slot_releasing = '0;
    root_waiting = '0;
    grant_pending = 1'b0;
    seen_mask = '0;
    seen_root = 1'b0;
    seen_fetch = 1'b0;
    fill_ray.delete();
    fill_addr.delete();
    fill_time.delete();
    hold = 0;
    for (int i = 0; i < LANE; i++) begin
      lane_valid[i] = 1'b0;
      lane_rs[i] = 1'b0;
    end
  endtask

  // First cycle of starts and grants; with +early=1 the root copy loads from the first cycle
  // that the top can drive after the reset, and the first ray starts right after it
  function automatic int start_cycle();
    return early != 0 ? RESET_END + FIRST_DRIVE + LOAD_BEATS : 25;
  endfunction

  // Open a cycle: clear last cycle's pulses, end the reset and load the root copy
  task automatic begin_cycle();
    int load_at;
    cycle <= cycle + 1;
    start_valid <= 1'b0;
    tmax_valid <= 1'b0;
    release_valid <= 1'b0;
    grant_valid <= 1'b0;
    out_ready <= 1'b0;
    if (cycle == RESET_END) begin
      rst_n <= 1'b1;
    end
    load_at = early != 0 ? RESET_END + FIRST_DRIVE : 12;
    if (cycle == load_at) begin
      send_burst(cycle + 1, 2'd2, 0, node_at(root_address));
    end
  endtask

  // Lower the t-max of the ray started in the last cycle
  task automatic lower_started_tmax(output bit lowered);
    lowered = update_slot >= 0;
    if (lowered) begin
      tmax_valid <= 1'b1;
      tmax_ray <= 5'(update_slot);
      tmax_value <= update_value;
      update_slot = -1;
    end
  endtask

  // Start the next ray in three cycles of four, in the lowest free slot or,
  // with +spread=1, in the first free slot from a random one
  task automatic start_next_ray(output int slot);
    int first;
    slot = -1;
    if (cycle >= start_cycle() && next_ray < ray_count && ((early != 0 && cycle == start_cycle()) || ($urandom % 4) != 0)) begin
      first = spread != 0 ? int'($urandom % slots) : 0;
      for (int step = 0; step < slots; step++) begin
        int s;
        s = (first + step) % slots;
        if (!slot_busy[s]) begin
          slot_busy[s] = 1'b1;
          slot_ray[s] = next_ray;
          slot_started[s] = cycle;
          root_waiting[s] = 1'b1;
          start_valid <= 1'b1;
          start_ray <= 5'(s);
          start_tmax <= rays[next_ray][169:147];
          next_ray++;
          slot = s;
          break;
        end
      end
    end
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
      bursts++;
    end
  endtask

  task automatic send_miss(input int at, input int ray_slot);
    lane_valid[at % LANE] = 1'b1;
    lane_first[at % LANE] = 1'b1;
    lane_kind[at % LANE] = 2'd3;
    lane_ray[at % LANE] = 5'(ray_slot);
    lane_data[at % LANE] = '0;
  endtask

  // Grant once a frame, a kind that was requested; a fill takes the frame
  // first. The requests are read a cycle ahead, at the earliest edge after the
  // last grant at which the interface specification lets the top read them.
  task automatic grant_frame();
    if (cycle % 4 == 3) begin
      seen_mask = req_mask;
      seen_root = req_root;
      seen_fetch = req_fetch;
    end
    if (cycle % 4 == 0 && cycle >= start_cycle() && int'($urandom % 100) < grant_percent) begin
      if (fill_ray.size() != 0 && fill_time[0] <= cycle) begin
        send_burst(cycle + 3 + latency, 2'd0, fill_ray[0], node_at(fill_addr[0]));
        void'(fill_ray.pop_front());
        void'(fill_addr.pop_front());
        void'(fill_time.pop_front());
      end else if (seen_mask != 8'd0 || seen_root || seen_fetch) begin
        int choice;
        choice = int'($urandom % 3);
        if (seen_mask != 8'd0 && (choice != 0 || (!seen_root && !seen_fetch))) begin
          int bank;
          bank = int'($urandom % 8);
          while (!seen_mask[bank]) begin
            bank = (bank + 1) % 8;
          end
          grant_kind <= 2'd0;
          grant_bank <= 3'(bank);
          last_kind = 2'd0;
        end else if (seen_root && (choice == 1 || !seen_fetch)) begin
          grant_kind <= 2'd1;
          last_kind = 2'd1;
        end else begin
          grant_kind <= 2'd2;
          last_kind = 2'd2;
        end
        grant_valid <= 1'b1;
        grant_pending = 1'b1;
        grant_cycle = cycle;
      end
    end
  endtask

  // Serve the answer to a grant: a burst, a miss, a burst of another node on
  // the same line, a root test or a fill queued for a later frame
  task automatic serve_answer();
    if (grant_pending && !req_valid && cycle == grant_cycle + 3) begin
      complain($sformatf("grant of kind %0d not answered", last_kind));
    end
    if (req_valid && cycle > 12) begin
      if (!grant_pending) begin
        complain("answer with no grant");
      end else if (cycle != grant_cycle + 3) begin
        complain($sformatf("answer %0d cycles after its grant", cycle - grant_cycle));
      end
      grant_pending = 1'b0;
      if (!slot_busy[req_ray]) begin
        complain($sformatf("answer for idle slot %0d", req_ray));
      end
      if (last_kind == 2'd0) begin
        if (req_addr[2:0] != grant_bank) begin
          complain($sformatf("read of bank %0d answered with address %07x", grant_bank, req_addr));
        end
        if (int'($urandom % 100) < miss_percent) begin
          send_miss(cycle + latency, int'(req_ray));
        end else if (int'($urandom % 100) < mismatch_percent) begin
          // The address differs above bit 14
          logic [511:0] other;
          other = node_at(int'(req_addr) << 6);
          other[64 + 15] = !other[64 + 15];
          send_burst(cycle + latency, 2'd0, int'(req_ray), other);
        end else begin
          send_burst(cycle + latency, 2'd0, int'(req_ray), node_at(int'(req_addr) << 6));
        end
      end else if (last_kind == 2'd1) begin
        root_waiting[req_ray] = 1'b0;
        if (int'(req_addr) != root_address >> 6) begin
          complain($sformatf("root test answered with address %07x", req_addr));
        end
        send_burst(cycle + latency, 2'd1, int'(req_ray), '0);
      end else begin
        fill_ray.push_back(int'(req_ray));
        fill_addr.push_back(int'(req_addr) << 6);
        fill_time.push_back(cycle + 8 + int'($urandom % 24));
      end
    end
  endtask

  task automatic drive_lane();
    xbar_valid <= lane_valid[(cycle + 1) % LANE];
    xbar_first <= lane_first[(cycle + 1) % LANE];
    xbar_kind <= lane_kind[(cycle + 1) % LANE];
    xbar_ray <= lane_ray[(cycle + 1) % LANE];
    xbar_data <= lane_data[(cycle + 1) % LANE];
    rs_valid <= lane_rs[(cycle + 1) % LANE];
    rs_data <= lane_terms[(cycle + 1) % LANE];
    lane_valid[cycle % LANE] = 1'b0;
    lane_rs[cycle % LANE] = 1'b0;
  endtask

  // A started ray waits for its first root test until a root grant takes
  // it. The hold-back lowers all three requests together, so while a read or
  // fetch request is up req_root must be up for such a ray too.
  task automatic check_root_request();
    if (req_root || (req_mask == 8'd0 && !req_fetch)) begin
      return;
    end
    for (int s = 0; s < 32; s++) begin
      if (root_waiting[s] && cycle >= slot_started[s] + START_CYCLES) begin
        complain($sformatf("slot %0d waits for its root test since cycle %0d, but req_root is low with req_mask %02x, req_fetch %0d",
                           s, slot_started[s], req_mask, req_fetch));
        return;
      end
    end
  endtask

  // Serve the tile for one cycle after the bench's starts and updates
  task automatic serve_tile();
    grant_frame();
    serve_answer();
    check_root_request();
    drive_lane();
    take_records();
    release_rays();
  endtask

  // Take records as the top's merge does: acknowledge, then wait two cycles
  task automatic take_records();
    if (hold > 0) begin
      hold--;
    end else if (out_valid && cycle > 12 && int'($urandom % 100) < ready_percent) begin
      take_record(out_done, out_data);
      out_ready <= 1'b1;
      hold = 2;
    end
  endtask

  // A done record releases its slot after a random wait
  task automatic schedule_release(input int slot);
    slot_releasing[slot] = 1'b1;
    release_at[slot] = cycle + 1 + int'($urandom % 8);
  endtask

  // Release finished rays, one a cycle, and check that each comes back free
  task automatic release_rays();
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
        complain($sformatf("free of slot %0d not three bench cycles after its release", free_ray));
      end
      slot_releasing[free_ray] = 1'b0;
      slot_busy[free_ray] = 1'b0;
    end
  endtask
